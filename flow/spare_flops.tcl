# Spare flop places

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the clock pins of the ungated registers, which stay on the clock
# net until the tree is built. The SRAMs' clock pins are left out, because
# the tree builder clusters them apart, and spare flops beside them got
# clock buffers of their own.
set anchors {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]
            || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    lappend anchors [box_centre [$iterm getBBox]]
}
if {![llength $anchors]} {
    error "spare flops: no ungated register on clk"
}

# Find each module's gates and flops
set gate_boxes [dict create]
set module_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> module role]} {
        continue
    }
    if {[dict exists $spare_flops $role]} {
        dict lappend module_flops $module $inst
    } else {
        dict lappend gate_boxes $module [$inst getBBox]
    }
}

# Put each module's flops at the point nearest the module's gates that lies
# within the planned reach of an ungated clock pin. The reach is planned
# 7 um short of the 15 um limit: legalization still moves the flops, and
# at 12 um the tree builder gave two pairs clock buffers of their own.
set flop_reach [expr {$spare_flop_reach * $dbu}]
set plan_reach [expr {($spare_flop_reach - $spare_flop_margin) * $dbu}]
set moved 0
set worst 0.0
dict for {module boxes} $gate_boxes {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set mx [expr {($x0 + $x1) / 2}]
    set my [expr {($y0 + $y1) / 2}]
    set best {}
    set best_gap inf
    foreach anchor $anchors {
        lassign $anchor ax ay
        set distance [expr {hypot($mx - $ax, $my - $ay)}]
        set gap [expr {max(0.0, $distance - $plan_reach)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            if {$distance <= $plan_reach} {
                set best [list $mx $my]
            } else {
                set scale [expr {$plan_reach / $distance}]
                set best [list [expr {$ax + ($mx - $ax) * $scale}] [expr {$ay + ($my - $ay) * $scale}]]
            }
        }
    }
    set worst [expr {max($worst, $best_gap)}]
    lassign $best tx ty
    set flops [dict get $module_flops $module]
    set width [[[lindex $flops 0] getMaster] getWidth]
    set step [expr {$width + 2 * $site_width}]
    set x [expr {round($tx - [llength $flops] * $step / 2.0)}]
    foreach flop $flops {
        $flop setLocation $x [expr {round($ty - [[$flop getMaster] getHeight] / 2.0)}]
        $flop setPlacementStatus PLACED
        incr x $step
        incr moved
    }
}
puts [format "spare flops: %d flops of %d modules put within %.1f um of %d ungated clock pins,\
    farthest %.1f um from its module" $moved [dict size $gate_boxes] [expr {$plan_reach / $dbu}] \
    [llength $anchors] [expr {$worst / $dbu}]]

# Keep one free site on each side of every spare flop for pin access
set_placement_padding -instances [get_cells spare_*_flop*] -left 1 -right 1
