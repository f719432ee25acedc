# Robin-BTB clock tree

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the placement at the slow corner for setup and the fast one for hold
set fast_libs [string map {_SS_ _FF_} $slow_libs]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $::env(PLACE_DB)
pad_spare_flops
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, where the trunk and branches are routed
set_wire_rc -clock -layer M5

# Build the tree to the clock slew limit at the slow corner
set clock_slew_limit 60
set_max_transition $clock_slew_limit -clock_path [all_clocks]

set block [ord::get_db_block]

proc is_slvt {inst} {
    string match $::slvt_cells [[$inst getMaster] getName]
}

# Print the slow-corner latency spread of the registers and of the SRAMs
proc report_latencies {} {
    set registers {}
    set srams {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell]} {
            lappend srams $arrival
        } elseif {![string match ICG* $cell]} {
            lappend registers $arrival
        }
    }
    foreach group {registers srams} {
        set values [set $group]
        if {![llength $values]} {
            error "cts: no clocked $group found"
        }
        puts [format "cts: %s latency %.1f to %.1f ps, mean %.1f ps, over %d pins" $group \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
}

# Pick the LVT buffers and inverters for the tree
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set clock_cells {}
foreach pattern {BUFx*_ASAP7_75t_L INVx*_ASAP7_75t_L} {
    foreach cell [get_lib_cells */$pattern] {
        set name [get_name $cell]
        if {![string match *xp* $name] && [lsearch $clock_cells $name] < 0} {
            lappend clock_cells $name
        }
    }
}
puts "cts: tree cells $clock_cells"

# Give far groups of a clock gate's registers copies of the gate
if {$gate_copies} {
    source [file join [file dirname [info script]] gate_copies.tcl]
}

# Build the tree from the north pin. The skew bound is an option of the tree
# builder's own, so it comes with the tool's command line in CTS_ARGS. The
# SRAM clock pins stay on the clock net, because this tree builder balances
# them with the registers, as the run record "Clock tree and the SRAM clock
# pins" shows.
if {![info exists ::env(CTS_ARGS)] || [string trim $::env(CTS_ARGS)] eq ""} {
    error "cts: CTS_ARGS is empty and gives the tree no skew bound"
}
set tree_options $::env(CTS_ARGS)
puts "cts: tree options $tree_options"

estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_cells \
    -apply_ndr full {*}$tree_options

# Hang the spare flops of each clock buffer that drives spare flops alone on
# the nearest ungated leaf that clocks flops too, and take the buffer
# out, with any buffer above it that then drives nothing. At 1.2 GHz the
# tree builder gave five such buffers, each a branch of its own in the tree.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_tree_cell {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
proc is_spare_flop {inst} {
    string match spare_*_flop* [$inst getName]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc ungated_clock_nets {} {
    set found {}
    set nets [list [[$::block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set lone_nets {}
set register_leaves {}
foreach net [ungated_clock_nets] {
    set spares 0
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_tree_cell $inst]} {
            continue
        }
        if {[is_spare_flop $inst]} {
            incr spares
        } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
        continue
    }
    if {$spares && !$registers} {
        lappend lone_nets $net
    } elseif {$registers} {
        lappend register_leaves [list $net {*}[centre $driver]]
    }
}
foreach net $lone_nets {
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set flop [$iterm getInst]
        lassign [centre $flop] x y
        set best {}
        set best_distance inf
        foreach leaf $register_leaves {
            lassign $leaf leaf_net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "cts: %s hung on %s, %.1f um from its driver" [$flop getName] [$best getName] \
            [expr {$best_distance / double([$block getDefUnits])}]]
    }
    while {$driver ne "NULL" && [is_tree_cell $driver]} {
        set output [[$driver findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            break
        }
        set input [[$driver findITerm A] getNet]
        puts "cts: [$driver getName] taken out"
        odb::dbInst_destroy $driver
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        set driver [net_driver $input]
        if {[llength [$input getITerms]] > 1} {
            break
        }
    }
}
puts "cts: [llength $lone_nets] clock buffers of spare flops alone taken out"

# Give the leaf nets double spacing too, which the tree builder leaves off.
# Every clock wire then keeps a later route one track further away.
create_ndr -name clock_leaf_spacing -spacing [list [string map {- :} $clock_layers] *2]
set leaf_nets 0
set ruled_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_leaf_spacing -net [$net getName]
        incr leaf_nets
    } else {
        incr ruled_nets
    }
}
puts "cts: $ruled_nets clock nets with the tree's rule, $leaf_nets leaf nets given double spacing"

# Order the chains again now that the tree stands, so that each hop runs
# between flops of one clock leaf where it can. A hop across leaves or gates
# pays their skew and the variation of their own branches, and that cost one
# hold buffer a hop when the chains followed location alone.
source [file join [file dirname [info script]] scan_order.tcl]

# Find the leaves of the scan_en tree and their enable pins
set leaves {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins]} {
        lappend leaves [list $net {*}[centre $driver] $pins]
    }
}

# Move enable pins that are now over 40 um from their leaf to the nearest
# leaf. The tree builder moves clock gates towards their registers, far from
# the scan_en leaf that was chosen for them at stitching. The leaf nets are
# freed from dont_touch while their pins move, and the tree is held again
# below.
set leaf_reach [expr {40 * [$block getDefUnits]}]
set moved 0
foreach leaf $leaves {
    [lindex $leaf 0] setDoNotTouch 0
}
foreach leaf $leaves {
    lassign $leaf net x y pins
    foreach pin $pins {
        lassign [centre [$pin getInst]] pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) <= $leaf_reach} {
            continue
        }
        set nearest $net
        set distance inf
        foreach other $leaves {
            lassign $other other_net other_x other_y
            set d [expr {abs($pin_x - $other_x) + abs($pin_y - $other_y)}]
            if {$d < $distance} {
                set distance $d
                set nearest $other_net
            }
        }
        if {$nearest ne $net} {
            $pin disconnect
            $pin connect $nearest
            incr moved
        }
    }
}
puts "cts: [llength $leaves] scan_en leaves, $moved enable pins moved to a nearer leaf"

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $clock_slew_limit -clock_path [all_clocks]
set scan_enable_built [keep_scan_enable_tree]
estimate_parasitics -placement

# Report the tree before repair
report_latencies
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Keep the tree as built: repair may not resize or swap its cells
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_cells [$iterm getInst]
        }
    }
}
set tree_names [lmap inst $tree_cells {$inst getName}]
set_dont_touch [get_cells $tree_names]

# Repair setup, then hold, with SLVT allowed
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup
# Hold repair pads every end that meets hold narrowly unless its margin is
# under 0. That padding cost over 1,000 cells a stage, so it is left out
# here and after global routing, and the misses of the routed wires are
# mended in the hold stage.
repair_hold {-hold_margin -0.1} [list $dont_use_cells]
detailed_placement
global_connect
check_placement
unset_dont_touch [get_cells $tree_names]

# Report timing and the tree after repair
estimate_parasitics -placement
set report $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 -corner slow > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 -corner fast >> $report
report_latencies
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage -verbose > $out_dir/cells.rpt

# Count cells, SLVT cells and clock cells
set cells 0
set slvt 0
set clock_slvt 0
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
foreach inst $tree_cells {
    if {[is_slvt $inst]} {
        incr clock_slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cts: %d cells, %d SLVT (%.1f%%), %d clock cells, %d of them SLVT" \
    $cells $slvt $slvt_share [llength $tree_cells] $clock_slvt]

# Save the tree
check_spares cts
check_scan_enable_tree cts $scan_enable_built
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

if {$slvt_share > 25.0} {
    error "cts: SLVT share $slvt_share% is over 25%"
}
if {$clock_slvt > 0} {
    error "cts: $clock_slvt clock cells are SLVT"
}
