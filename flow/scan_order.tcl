# Scan chain order by clock leaf

set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Read the chains as stitched at placement, from scan_in through the SI
# pins. A hop may pass buffers or inverter pairs that repair put on the
# scan nets.
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

set chains {}
set chain_inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_buffer [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms]
    set input [[[lindex $port_buffer 0] getInst] findITerm Y]
    lappend chain_inputs [$input getNet]
    set flops {}
    set flop [next_flop [$input getNet]]
    while {$flop ne "NULL"} {
        lappend flops $flop
        if {[llength $flops] > 100000} {
            error "scan order: chain $chain does not end"
        }
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    lappend chains $flops
}
set count [tcl::mathop::+ {*}[lmap flops $chains {llength $flops}]]

# Keep each chain's two end flops beside its pins, and group the others by
# the clock cell that drives them
set ends {}
set body {}
foreach flops $chains {
    lappend ends [list [lindex $flops 0] [lindex $flops end]]
    lappend body {*}[lrange $flops 1 end-1]
}
set west [[$block findBTerm "scan_in\[0\]"] getBBox]
set east [[$block findBTerm "scan_out\[[expr {$scan_chains - 1}]\]"] getBBox]
set origin_x [expr {([$west xMin] + [$east xMax]) / 2.0}]
set origin_y [expr {([$west yMin] + [$west yMax]) / 2.0}]
set groups [dict create]
foreach flop $body {
    set leaf [net_driver [[$flop findITerm CLK] getNet]]
    dict lappend groups [$leaf getName] $flop
}

# Place each group by the mean of its flops, in the angle and radius about
# the middle of the scan pins that the stitching used
set placed {}
dict for {leaf flops} $groups {
    set xs [lmap flop $flops {lindex [inst_centre $flop] 0}]
    set ys [lmap flop $flops {lindex [inst_centre $flop] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend placed [list $flops [expr {atan2($origin_y - $y, $x - $origin_x)}] \
        [expr {hypot($x - $origin_x, $origin_y - $y)}]]
}

# Cut the groups, west to east, into wedges of equal flop count. A group on
# a cut is split by the angle of its flops.
set placed [lsort -real -decreasing -index 1 $placed]
set body_count [llength $body]
set wedges {}
set wedge {}
set taken 0
set chain 0
foreach group $placed {
    lassign $group flops angle radius
    while {[llength $flops]} {
        set room [expr {($chain + 1) * $body_count / $scan_chains - $taken}]
        if {[llength $flops] <= $room || $chain == $scan_chains - 1} {
            lappend wedge [list $flops $angle $radius]
            incr taken [llength $flops]
            set flops {}
        } else {
            set sorted [lsort -real -decreasing -index 1 [lmap flop $flops {
                lassign [inst_centre $flop] x y
                list $flop [expr {atan2($::origin_y - $y, $x - $::origin_x)}]
            }]]
            set sorted [lmap item $sorted {lindex $item 0}]
            lappend wedge [list [lrange $sorted 0 [expr {$room - 1}]] $angle $radius]
            incr taken $room
            set flops [lrange $sorted $room end]
        }
        if {$taken == ($chain + 1) * $body_count / $scan_chains && $chain < $scan_chains - 1} {
            lappend wedges $wedge
            set wedge {}
            incr chain
        }
    }
}
lappend wedges $wedge

# Run each chain out and back along thin slices of its wedge, group by
# group, and visit each group's flops nearest first
proc visit {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set distance inf
        set index 0
        foreach flop $flops {
            lassign [inst_centre $flop] flop_x flop_y
            set d [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $index
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        lassign [inst_centre $flop] x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

set orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set wedge [lindex $wedges $chain]
    set flop_count [tcl::mathop::+ {*}[lmap group $wedge {llength [lindex $group 0]}]]
    set slices [expr {max(2, 2 * round($flop_count / 256.0))}]
    set slices [expr {min($slices, 2 * ([llength $wedge] / 2))}]
    set slices [expr {max($slices, 1)}]
    lassign [lindex $ends $chain] first last
    lassign [inst_centre $first] x y
    set order [list $first]
    for {set slice 0} {$slice < $slices} {incr slice} {
        set part [lrange $wedge [expr {$slice * [llength $wedge] / $slices}] \
            [expr {($slice + 1) * [llength $wedge] / $slices - 1}]]
        set part [lsort -real -index 2 [expr {$slice % 2 ? "-decreasing" : "-increasing"}] $part]
        foreach group $part {
            set visited [visit [lindex $group 0] $x $y]
            lappend order {*}$visited
            lassign [inst_centre [lindex $visited end]] x y
        }
    }
    lappend order $last
    lappend orders $order
}

# Connect the new order, from the chain's scan_in net through QN to SI. The
# last flop stays the one that drives the scan_out buffer.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [lindex $chain_inputs $chain]
    foreach flop [lindex $orders $chain] {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    lappend lengths [llength [lindex $orders $chain]]
}

# Take out buffers and inverters that the old hops left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
}

# Count the hops whose two flops share a clock cell
set shared 0
foreach order $orders {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[net_driver [[$from findITerm CLK] getNet]] eq [net_driver [[$to findITerm CLK] getNet]]} {
            incr shared
        }
    }
}
puts "scan order: $count flops in $scan_chains chains of [join $lengths {, }],\
    [dict size $groups] clock leaves, $shared of [expr {$count - $scan_chains}] hops share a leaf,\
    $removed idle buffers removed"
if {[tcl::mathop::+ {*}$lengths] != $count} {
    error "scan order: [tcl::mathop::+ {*}$lengths] flops chained of $count"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan order: chain lengths differ by more than one flop"
}
