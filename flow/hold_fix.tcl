# Robin-BTB hold repair on the routed design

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
pad_spare_flops
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set scan_enable_built [keep_scan_enable_tree]
set_max_transition 60 -clock_path [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {} {
    global out_dir design platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$design.spef
    read_spef -corner slow $out_dir/$design.spef
    read_spef -corner fast $out_dir/$design.spef
}

proc report_timing_summary {stage} {
    puts [format "hold fix: %s setup %.1f ps at SS, hold %.1f ps, tns %.1f ps at FF" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# Time the routed wires
extract
report_timing_summary routed

# Routing leaves a few ends short of hold, because route-stage repair pads
# no end that meets hold on global routes. Mend those alone, with delay
# cells, and route their nets again. Hold cells may not take a path below
# 30 ps of setup. The floor was 55 ps after two hold cells went on an
# SRAM's write data, but under the ECO budgets at 1.2 GHz the update ready
# registers keep 72 ps and a delay cell takes about 30, so 55 ps left them
# 2.6 ps short of hold.
set hold_floor 8.0
set setup_floor 30.0
set changed {}
if {[worst_slack -min -corner fast] < $hold_floor} {
    set base [dict create]
    foreach inst [$block getInsts] {
        dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getPlacementStatus]]
    }
    set_dont_use $dont_use_cells
    set_dont_use $slvt_cells
    global_route -start_incremental
    repair_hold [list -hold_margin $hold_floor -hold_missed_only -skip_pin_swap -setup_margin $setup_floor] \
        [list $dont_use_cells $slvt_cells]

    # Put one buffer in front of each pin that repair left under the floor,
    # where its setup can pay for the cell. Under the ECO budgets at 1.2 GHz
    # repair left both update ready registers at 2.6 ps (RSZ-0064). The
    # smallest delay cell took 66 ps of their setup at SS for the 5.5 ps of
    # hold that they lacked, so a plain buffer serves.
    set delay_cell BUFx2_ASAP7_75t_L
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor \
            -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        if {$setup < $setup_floor + 25.0} {
            puts [format "hold fix: %s left at %.1f ps of hold, its setup of %.1f ps pays for no cell" \
                $name [get_property $path slack] $setup]
            continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $name -buffer_name hold_pin -net_name hold_pin
        puts [format "hold fix: %s at %.1f ps of hold and %.1f ps of setup gets a %s" \
            $name [get_property $path slack] $setup $delay_cell]
    }

    # Find the cells that repair added, resized or moved
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} {
            lappend changed $inst
            continue
        }
        set was [dict get $base $name]
        if {[lindex $was 0] ne [[$inst getMaster] getName] || [lrange $was 1 2] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }

    # Legalize only the changed cells
    set changed_names [dict create]
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $changed_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base $name]} {
            $inst setPlacementStatus [lindex [dict get $base $name] 3]
        }
    }
    global_connect
    check_placement

    # Route the nets of the changed cells again. No clock net may be among them.
    set rerouted [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                error "hold fix: [$inst getName] changed on clock net [$net getName]"
            }
            dict set rerouted [$net getName] $net
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "hold fix: [llength $changed] cells changed, [dict size $rerouted] nets routed again"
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
puts "hold fix: $violations router DRC violations"

# Keep the spare flops from later steps, now that the chains, the tree and
# hold repair have connected them
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
check_spares "hold fix" 1
check_scan_enable_tree "hold fix" $scan_enable_built

# Save the design before extraction, which drops the router's patches
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Time the repaired design on extracted wires
extract
set report $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 -corner fast >> $report
report_timing_summary repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$violations > 0} {
    error "hold fix: $violations router DRC violations are left"
}
