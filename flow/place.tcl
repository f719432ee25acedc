# Robin-BTB placement

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the floorplan and the functional constraints
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Estimate clock wires as M5, which the tree will use, because the
# platform's clock figure has over twice the resistance of M5
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep SLVT for timing repair alone
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Buffer the ports before the cells are spread
buffer_ports -inputs -outputs

# Place the spare modules, which the placer then works around
source [file join [file dirname [info script]] spares.tcl]

# Keep the placer's timing repair off the scan_en net, whose tree the
# stitching builds. At 1.2 GHz it put a tree of inverters behind the port,
# which the stitching cannot take out as it takes out a buffer.
set_dont_touch [get_nets scan_en]

# Spread the cells, weighting nets by slack
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# Put the spare flops beside ungated clock pins
source [file join [file dirname [info script]] spare_flops.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Keep the scan_en tree as built, and list it for the layout checks
set scan_enable_built [keep_scan_enable_tree]
set file [open $out_dir/scan_en_tree.tsv w]
foreach line $scan_enable_built {
    puts $file [join $line \t]
}
close $file

# Legalize, then repair slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Fix the spare flops where legalization put them
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Repair setup with SLVT allowed
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement

# Report timing, cells and threshold mix
estimate_parasitics -placement
set report $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_failing_paths -format tsv -max_count 200 -file $out_dir/failing_paths.tsv
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage -verbose > $out_dir/cells.rpt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
        incr slvt
    }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Save the placement
check_spares place
check_scan_enable_tree place $scan_enable_built
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Probe congestion with a global route of the saved placement
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
