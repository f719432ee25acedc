# Final netlist for the scan shift run

source [file join [file dirname [info script]] .. .. flow config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Leave out the cells that have no logic: fillers, taps and decaps
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[lsearch -exact $physical $name] >= 0} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name]
            || [string match FILLER* $name] || [string match TAPCELL* $name]} {
        lappend physical $name
    }
}
puts "scan netlist: leaving out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(NETLIST)
puts "scan netlist: wrote $::env(NETLIST)"
