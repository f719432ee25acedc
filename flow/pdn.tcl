# Robin-BTB power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the core origin and the SRAMs
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set sram_cells {}
set sram_widths {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "pdn: SRAM [$inst getName] is not upright"
    }
    lappend sram_cells [$master getName]
    lappend sram_widths [expr {double([$master getWidth]) / $dbu}]
}
set sram_cells [lsort -unique $sram_cells]
set sram_widths [lsort -unique -real $sram_widths]
if {[llength $sram_widths] != 1} {
    error "pdn: SRAM widths differ: $sram_widths"
}
set sram_width [lindex $sram_widths 0]

# The chip grid feeds the block from bumps every 50 um, starting 25 um from
# the die origin. Each bump row and column gets one VDD and one VSS strap on
# M8 and M9, one on either side of it, and the pairs repeat eight times a bump.
set bump_pitch 50.0
set bump_first 25.0
set top_width 2.0
set top_spacing 1.0
set top_pitch [expr {$bump_pitch / 8}]
set top_first [expr {$bump_first - ($top_width + $top_spacing) / 2}]

# Rails, straps over the core and the top straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset [expr {fmod($top_first - $core_bottom, $top_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset [expr {fmod($top_first - $core_left, $top_pitch)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the via rules do, because the rule
# deck's cut spacing is larger than the LEF's.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give the SRAMs their own grid from the M4 pins to M8. It takes no halo, so
# that the core straps reach the rows beside the SRAM halos.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cells \
    -orient {R0 MY} -halo {0 0 0 0}

# Put one VDD and VSS pair of M5 and of M7 on the centre line of each SRAM
# and one pair 5.4 um to either side. The drop analysis draws an SRAM's
# current from the middle of its M4 pins.
set sram_pitch 5.4
set m5_width 0.408
set m5_spacing 0.12
set m7_width 0.544
set m7_spacing 0.192
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_pitch \
    -offset [expr {$sram_width / 2 - $sram_pitch - ($m5_width + $m5_spacing) / 2}]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M7 -width $m7_width -spacing $m7_spacing -pitch $sram_pitch \
    -offset [expr {$sram_width / 2 - $sram_pitch - ($m7_width + $m7_spacing) / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
