# Robin-BTB routing

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the clock tree at the slow corner for setup and the fast one for hold
set fast_libs [string map {_SS_ _FF_} $slow_libs]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $::env(CTS_DB)
pad_spare_flops
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set scan_enable_built [keep_scan_enable_tree]
set_max_transition 60 -clock_path [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

proc is_slvt {inst} {
    string match $::slvt_cells [[$inst getMaster] getName]
}

proc report_timing_summary {stage} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts [format "route: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Keep signals on M2 to M7 and the clock on M4 to M7. M8 and M9 carry the
# supply straps alone.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally. The router writes a congestion report only where gcells
# overflow, so an old report must not survive from an earlier run.
file delete $out_dir/congestion.rpt $out_dir/congestion_repaired.rpt
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Time the global routes
estimate_parasitics -global_routing
report_timing_summary "global route"

# Repair setup and hold on the global routes. SLVT stays barred: its share
# was spent at the clock tree. Setup repair aims 40 ps past zero, which left
# 71.6 ps after detailed routing where 20 ps left 46.1 ps on the same tree, and
# hold repair may not take a path below 60 ps, because a hold cell on the
# flush_valid input once cost the clock gates behind it 23 ps.
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 40
repair_hold {-hold_margin 2 -hold_missed_only -setup_margin 60} [list $dont_use_cells $slvt_cells]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

# Judge the global routes before detailed routing
set overflow 0
if {[file exists $out_dir/congestion_repaired.rpt]} {
    set file [open $out_dir/congestion_repaired.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr overflow
        }
    }
    close $file
}
puts "route: $overflow gcells over capacity after repair"
estimate_parasitics -global_routing
set report $out_dir/timing_global.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 -corner fast >> $report
report_timing_summary "repaired global route"
check_placement
write_db $out_dir/${design}_global.odb

# Start detailed routing only without overflow and on timing near met: at
# most 2% of the period may still be missing after repair.
if {$overflow > 0} {
    error "route: $overflow gcells are over capacity, so detailed routing is not started"
}
set setup_floor [expr {-0.02 * [get_property [get_clocks clk] period]}]
if {[worst_slack -max] < $setup_floor} {
    error [format "route: setup slack %.1f ps is below %.1f ps, so detailed routing is not started" \
        [worst_slack -max] $setup_floor]
}

# Route in detail and count the violations left
file delete $out_dir/drc.rpt
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
set file [open $out_dir/drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $file
puts "route: $violations router DRC violations"

# Save the routed design before extraction
check_spares route
check_scan_enable_tree route $scan_enable_built
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Count cells and SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[is_slvt $inst]} {
        incr slvt
    }
}
puts [format "route: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Time the routed design on extracted parasitics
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
report_timing_summary "detailed route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$violations > 0} {
    error "route: $violations router DRC violations are left"
}
