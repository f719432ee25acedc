# Robin-BTB port budget trial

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
read_db $::env(LAYOUT_DB)
source $platform_dir/setRC.tcl

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef

# Read the constraints on the extracted wires, so that the port budgets count
# from the register nearest the mean clock arrival of the routed tree. The
# parasitics are read once more because the port loads are set after them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef
puts "eco trial: $::env(SDC) on $::env(LAYOUT_DB), budgets from [get_full_name [lindex $outside end]]"

# Report the whole design
puts [format "eco trial: all setup %.1f ps, tns %.1f ps at SS, hold %.1f ps, tns %.1f ps at FF" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# Split a path into its arrival at the startpoint, cell delay and wire delay.
# A step that ends on a load pin is wire, any other step is a cell arc.
proc path_summary {path_end} {
    set cells 0.0
    set wires 0.0
    set previous ""
    foreach point [$path_end points] {
        set arrival [sta::time_sta_ui [$point arrival]]
        if {$previous eq ""} {
            set start $arrival
        } elseif {[[$point pin] is_load]} {
            set wires [expr {$wires + $arrival - $previous}]
        } else {
            set cells [expr {$cells + $arrival - $previous}]
        }
        set previous $arrival
    }
    format "%s -> %s, start %.1f, cells %.1f, wires %.1f, arrival %.1f, required %.1f ps" \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] \
        $start $cells $wires $previous [sta::time_sta_ui [$path_end required]]
}

# Report the worst slack, the failing endpoints and the worst path of each
# way through a port group, and write the three worst paths in full
proc report_port_paths {channel way direction corner ports} {
    global out_dir
    set label "$channel $way"
    set min_max [expr {$direction eq "max" ? "setup" : "hold"}]
    set from_to [expr {$way eq "in" ? "-from" : "-to"}]
    set path_ends [find_timing_paths $from_to $ports -path_delay $direction -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        error "eco trial: $label has no $min_max path"
    }
    set total 0.0
    set failing 0
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set worst [lindex $path_ends 0]
    puts [format "eco trial: %-12s %-5s %7.1f ps, tns %8.1f ps, %d of %d endpoints failing" \
        $label $min_max [get_property $worst slack] $total $failing [llength $path_ends]]
    puts "eco trial:   [path_summary $worst]"
    foreach path_end [lrange $path_ends 0 [expr {min($failing, 20) - 1}]] {
        puts [format "eco trial:   failing %7.1f ps at %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    if {$failing > 20} {
        puts "eco trial:   and [expr {$failing - 20}] more failing endpoints"
    }
    report_checks $from_to $ports -path_delay $direction -corner $corner -group_path_count 3 \
        -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 >> $out_dir/ports_$min_max.rpt
}

# Report the update and prediction channels, inputs to registers and registers
# to outputs, setup at SS and hold at FF
file delete $out_dir/ports_setup.rpt $out_dir/ports_hold.rpt
foreach channel {update0 update1 predict0 predict1} {
    set inputs [get_ports -filter "direction == input" ${channel}_*]
    set outputs [get_ports -filter "direction == output" ${channel}_*]
    report_port_paths $channel in max slow $inputs
    report_port_paths $channel out max slow $outputs
    report_port_paths $channel in min fast $inputs
    report_port_paths $channel out min fast $outputs
}

# Write the worst paths of the whole design
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 -corner slow > $out_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 -corner fast >> $out_dir/timing.rpt
report_design_area
