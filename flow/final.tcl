# Robin-BTB final layout

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the routed design at the slow corner for setup and the fast one for hold
set fast_libs [string map {_SS_ _FF_} $slow_libs]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set scan_enable_built [keep_scan_enable_tree]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Fill every gap in the rows with the filler cells of each threshold flavour.
# Decap cells are left out, because after routing they can break the
# spacing to wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
puts "final: fillers $fillers"
filler_placement $fillers
global_connect
check_placement

# Save the final design before extraction, which drops the router's patches
check_spares final 1
check_scan_enable_tree final $scan_enable_built
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# List the views that the GDS merge reads: the kit's LEFs and the GDS of
# each cell library. The SRAMs have no GDS and stay black boxes.
set views [open $out_dir/views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $views "lef $lef"
}
foreach lef $cell_lefs {
    set gds [file join $platform_dir gds [string map {_1x_ _} [file rootname [file tail $lef]]].gds]
    if {![file readable $gds]} {
        error "final: no GDS $gds for $lef"
    }
    puts $views "gds $gds"
}
close $views

# Count the cells by kind
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[string match FILLER* [$master getName]]} {
        dict incr counts filler
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts tap
    } else {
        dict incr counts cell
    }
}
puts "final: [dict get $counts cell] cells, [dict get $counts tap] taps,\
    [dict get $counts filler] fillers, [dict get $counts macro] macros"

# Time the final design on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef
set report $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 -corner fast >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts [format "final: setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
report_design_area
