# Robin-BTB ECO revision

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the base layout at the slow corner for setup and the fast one for hold
set fast_libs [string map {_SS_ _FF_} $slow_libs]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $::env(BASE_DB)
pad_spare_flops
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
define_process_corner -ext_model_index 0 X

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

proc read_parasitics {} {
    global out_dir design
    read_spef -corner slow $out_dir/$design.spef
    read_spef -corner fast $out_dir/$design.spef
}

proc extract {} {
    global out_dir design platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$design.spef
    read_parasitics
}

proc report_timing_summary {stage} {
    puts [format "eco: %s setup %.1f ps, tns %.1f ps at SS, hold %.1f ps, tns %.1f ps at FF" $stage \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# Print the worst setup and hold slack of each port group
proc report_port_groups {stage} {
    foreach channel {update0 update1 predict0 predict1} {
        foreach direction {input output} {
            set ports [get_ports -filter "direction == $direction" ${channel}_*]
            set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
            set setup [get_property [lindex [find_timing_paths $from_to $ports -path_delay max \
                -corner slow] 0] slack]
            set hold [get_property [lindex [find_timing_paths $from_to $ports -path_delay min \
                -corner fast] 0] slack]
            puts [format "eco: %s %-8s %-6s setup %6.1f ps at SS, hold %6.1f ps at FF" \
                $stage $channel $direction $setup $hold]
        }
    }
}

# Record the base cells and count the fill
set base [dict create]
set base_fill 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        incr base_fill
        continue
    }
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers

# Read the ECO constraints on the extracted wires, so that the port budgets
# count from the register nearest the mean clock arrival of the routed tree.
# The parasitics are read once more because the port loads are set after them.
extract
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set scan_enable_built [keep_scan_enable_tree]
read_parasitics
report_timing_summary "base"
report_port_groups "base"

# Find the clock tree: every net of clock type, the cells that drive them and
# the registers and SRAMs that they clock
set clock_nets {}
set clock_cells {}
set clock_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [[$iterm getInst] getName]
        } else {
            lappend clock_sinks [[$iterm getInst] getName]
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
set clock_sinks [lsort -unique $clock_sinks]
if {![llength $clock_cells]} {
    error "eco: the base layout has no clock net"
}
puts "eco: [llength $clock_nets] clock nets, [llength $clock_cells] clock cells,\
    [llength $clock_sinks] clocked cells"

# Keep the tree as it is. The clocked cells stay too, so that no clock pin
# load changes under the frozen tree.
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells [concat $clock_cells $clock_sinks]]

# Hold the clock wires too. The router moves wires under dont_touch to make
# way for new routes, but it leaves a net of wire type FIXED as it is.
set clock_wires [dict create]
foreach name $clock_nets {
    set net [$block findNet $name]
    dict set clock_wires $name [list [$net getWireType] [wire_data $net]]
    $net setWireType FIXED
}

# Route changed nets with blockages on the free tracks beside every clock
# wire, so that no new wire runs beside a clock wire on its own layer. The
# router may still move other nets' wires to make way, and those keep out of
# the blockages too.
proc route_changed {names drc_report} {
    set guards [guard_clock_wires $names]
    puts "eco: [llength $names] nets to route, [llength $guards] blockages beside the clock wires"
    global_route -end_incremental
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    release_clock_wires $guards
}

global_route -start_incremental

# Move the update pins 60 um east on their own layer, which keeps their order
# and puts each on the M5 track 1,250 pitches from its old one
set pin_shift 60.0
set update_pins {}
foreach bterm [$block getBTerms] {
    if {[string match {update[01]_*} [$bterm getName]]} {
        lappend update_pins $bterm
    }
}
if {[llength $update_pins] != 212} {
    error "eco: [llength $update_pins] update pins found, not 212"
}
set moved_nets {}
set west inf
set east -inf
foreach bterm $update_pins {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + round($pin_shift * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list [um $x] [um $y]] \
        -force_to_die_boundary
    set new_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {([$new_box xMin] + [$new_box xMax]) / 2 != $x || [$new_box yMin] != [$box yMin]} {
        error "eco: [$bterm getName] went to [um [$new_box xMin]] [um [$new_box yMin]], not [um $x]"
    }
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
    if {[$bterm getNet] ne "NULL"} {
        lappend moved_nets [$bterm getNet]
    }
}
puts "eco: [llength $update_pins] update pins moved by $pin_shift um, now at [um $west] to [um $east] um"

# Check that the update pins stay west of the flush pins
foreach name {flush_valid flush_ready} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= $east} {
        error "eco: the update pins reach $name at [um [$box xMin]] um"
    }
}

# Route the moved pins' nets again
foreach net $moved_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
route_changed [lmap net $moved_nets {$net getName}] $out_dir/drc_pins.rpt

# Time the moved pins on extracted wires
extract
report_timing_summary "moved pins"
report_port_groups "moved pins"

# Repair slew and load, then setup where it is under 48 ps and hold where it
# is under the ECO hold target, on the extracted wires. The tighter budgets
# leave the base's worst update or prediction path below the revision's
# 45 ps target at sign-off, which read 1.9 ps above the flow in 1.3. Hold
# repair pads only the endpoints under the target, because without
# -hold_missed_only it keeps margin at every endpoint that meets hold
# narrowly (1,075 buffers on the 1.4 base), far from the pin move. Setup
# repair leaves out its last gasp, which may change the clock tree. SLVT is
# allowed, and pins and logic cones stay as they are, so that the logic
# stays frozen.
set_dont_use $dont_use_cells
global_route -start_incremental

# Lock the clock cells and the cells they clock. Repair makes room for its
# buffers by shifting neighbours a site or two, and dont_touch does not stop
# that.
foreach name [concat $clock_cells $clock_sinks] {
    [$block findInst $name] setPlacementStatus LOCKED
}
set setup_floor 48.0

# Trade the base's hold cells on the moved update inputs' paths for plain
# buffers, and take out the buffers that the hold stage put in front of
# single pins, wherever hold at FF keeps the ECO target without them. The
# pins moved 60 um, and the longer wires give those paths hold that the
# base's cells no longer need, while a delay cell costs about 60 ps of
# setup at SS. At 1.2 GHz these cells left the moved update inputs at
# +3.5 ps after setup repair, which only resized cells.
proc hold_at {pin} {
    set worst inf
    foreach path [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 20 \
            -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
set update_inputs [get_ports -filter "direction == input" {update0_* update1_*}]
set hold_cells_seen {}
foreach path [find_timing_paths -from $update_inputs -path_delay max -corner slow -slack_max $setup_floor \
        -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set inst [get_cells -of_objects [get_property $point pin]]
        set name [get_full_name $inst]
        if {([string match HB* [get_property $inst ref_name]] || [string match hold_pin* $name])
                && $name ni $hold_cells_seen} {
            lappend hold_cells_seen $name
        }
    }
}
set traded 0
set removed 0
foreach name $hold_cells_seen {
    if {[string match hold_pin* $name]} {
        set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
            get_full_name $pin
        }]
        remove_buffers [list $name]
        if {[hold_at [get_pins $loads]] < $eco_hold_target} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name hold_pin -net_name hold_pin
        } else {
            incr removed
        }
        continue
    }
    set master [get_property [get_cells $name] ref_name]
    replace_cell $name BUFx2_ASAP7_75t_L
    if {[hold_at [get_pins $name/Y]] < $eco_hold_target} {
        replace_cell $name $master
    } else {
        incr traded
    }
}
puts "eco: [llength $hold_cells_seen] hold cells on the update inputs' paths under $setup_floor ps, $traded\
    made plain buffers, $removed pin buffers taken out"

repair_design
if {[worst_slack -max -corner slow] < $setup_floor} {
    repair_timing -setup -setup_margin $setup_floor -skip_pin_swap -skip_last_gasp
}
if {[worst_slack -min -corner fast] < $eco_hold_target} {
    repair_timing -hold -hold_margin $eco_hold_target -hold_missed_only -skip_pin_swap
}

# Find the cells that the repair added, resized or moved
set changed {}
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
puts "eco: repair changed [llength $changed] cells"

# Legalize only the changed cells, then give every base cell its own status back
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
        $inst setPlacementStatus [lindex [dict get $base $name] 4]
    }
}
global_connect
check_placement

# Route the nets of the changed cells again. No clock net may be among them.
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            error "eco: [$inst getName] changed on clock net [$net getName]"
        }
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $rerouted] nets of changed cells to route again"
route_changed [dict keys $rerouted] $out_dir/drc.rpt
set violations 0
set file [open $out_dir/drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $file
puts "eco: $violations router DRC violations"

# Fill the rows again with the base's filler cells
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_placement

# Give the clock nets their own wire type back, so that the saved layout
# reads as the base's, and compare their wires
set redrawn {}
dict for {name was} $clock_wires {
    set net [$block findNet $name]
    $net setWireType [lindex $was 0]
    if {[wire_data $net] ne [lindex $was 1]} {
        lappend redrawn $name
    }
}
puts "eco: [llength $redrawn] of [llength $clock_nets] clock nets redrawn"
if {[llength $redrawn]} {
    puts "eco: redrawn clock nets [join [lrange $redrawn 0 4] {, }]"
}

# Save the ECO layout before extraction, which drops the router's patches
check_scan_enable_tree eco $scan_enable_built
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# List the views for the GDS merge, as the base's final stage does
set views [open $out_dir/views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $views "lef $lef"
}
foreach lef $cell_lefs {
    set gds [file join $platform_dir gds [string map {_1x_ _} [file rootname [file tail $lef]]].gds]
    if {![file readable $gds]} {
        error "eco: no GDS $gds for $lef"
    }
    puts $views "gds $gds"
}
close $views

# Compare every cell with the base: added, removed, resized and moved, and
# the clock cells among them
set counts [dict create added 0 removed 0 resized 0 moved 0 clock 0]
set report [open $out_dir/changes.tsv w]
puts $report "cell\tchange\tbase\teco"
set clock_names [lsort [concat $clock_cells $clock_sinks]]
set final_names [dict create]
set fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set final_names $name 1
    if {[is_filler $inst]} {
        incr fill
        continue
    }
    if {![dict exists $base $name]} {
        dict incr counts added
        puts $report "$name\tadded\t\t$now"
        continue
    }
    set was [lrange [dict get $base $name] 0 3]
    set change {}
    if {[lindex $was 0] ne [lindex $now 0]} {
        lappend change resized
    }
    if {[lrange $was 1 3] ne [lrange $now 1 3]} {
        lappend change moved
    }
    foreach kind $change {
        dict incr counts $kind
    }
    if {[llength $change]} {
        puts $report "$name\t[join $change ,]\t$was\t$now"
        if {[lsearch -exact -sorted $clock_names $name] >= 0} {
            dict incr counts clock
        }
    }
}
dict for {name was} $base {
    if {![dict exists $final_names $name]} {
        dict incr counts removed
        puts $report "$name\tremoved\t[lrange $was 0 3]\t"
        if {[lsearch -exact -sorted $clock_names $name] >= 0} {
            dict incr counts clock
        }
    }
}
close $report

# Count the base's cells as its final stage does: no macros, taps or fill
set base_cells 0
dict for {name was} $base {
    set master [lindex $was 0]
    if {![string match TAPCELL* $master] && ![string match fakeram* $master]} {
        incr base_cells
    }
}
set base_clock_nets [dict create]
foreach name $clock_nets {
    dict set base_clock_nets $name 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $base_clock_nets [$net getName]]} {
        dict incr counts clock
    }
}
dict with counts {}
set changed_count [expr {$added + $resized + $moved}]
set share [expr {100.0 * $changed_count / $base_cells}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved,\
    [llength $moved_nets] pin nets and [dict size $rerouted] cell nets routed again"
puts [format "eco: %d changed of the base's %d cells (%.2f%%), %d clock cells or nets changed" \
    $changed_count $base_cells $share $clock]
puts "eco: $fill fill cells, $base_fill in the base"

# Time the ECO layout on extracted wires
extract
set report $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 -corner fast >> $report
report_timing_summary "final"
report_port_groups "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$violations > 0} {
    error "eco: $violations router DRC violations are left"
}
if {$clock > 0} {
    error "eco: $clock clock cells or nets changed"
}
if {[llength $redrawn]} {
    error "eco: [llength $redrawn] clock nets redrawn"
}
if {$share >= 3.0} {
    error [format "eco: %.2f%% of the cells changed, not under 3%%" $share]
}
