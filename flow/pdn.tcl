# Robin-BTB power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps over the core and the top straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the via rules do, because the rule
# deck's cut spacing is larger than the LEF's.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAM supply pins on M4 to the straps that cross them: M6 over
# turned macros, whose pins then run north to south, and M5 over upright ones
set sram_cells {}
set turned 0
set upright 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_cells [[$inst getMaster] getName]
        if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
            incr turned
        } else {
            incr upright
        }
    }
}
set sram_cells [lsort -unique $sram_cells]
set sram_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {$turned} {
    define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $sram_cells \
        -orient {R90 R270 MXR90 MYR90} -halo $sram_halo
    add_pdn_connect -grid sram_turned -layers {M4 M6}
}
if {$upright} {
    define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells $sram_cells \
        -orient {R0 R180 MX MY} -halo $sram_halo
    add_pdn_connect -grid sram_upright -layers {M4 M5}
}

pdngen
