# Clock gate copies by region

# A gate's registers lie in one region when they are within the reach below
# (Manhattan, in um) of the median point of them all. Those beyond it are
# grouped in turn. The far register nearest the median point of the far
# registers takes every far register within the same reach, and this
# repeats until none is left. Each far group of at least gate_copy_fewest
# registers gets a copy of the gate at its centre. A smaller group stays on
# the gate, because a copy would add a load to the enable net for a few
# registers.
set gate_copy_reach 60.0
set gate_copy_fewest 8

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($gate_copy_reach * $dbu)}]

proc median_point {sinks} {
    set count [llength $sinks]
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    list [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]]
}

proc split_sinks {sinks x y reach} {
    set near {}
    set far {}
    foreach sink $sinks {
        if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) <= $reach} {
            lappend near $sink
        } else {
            lappend far $sink
        }
    }
    list $near $far
}

# List the gates before any copy is made
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
set moved 0
foreach gate $gates {
    set gate_name [$gate getName]

    # Collect the clock pins behind the gate, through its buffers
    set sinks {}
    set buffers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
                continue
            }
            set box [$inst getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {![llength $sinks]} {
        error "gate copies: $gate_name drives no clock pin"
    }

    # Split off the main group, then group the far registers
    lassign [median_point $sinks] main_x main_y
    lassign [split_sinks $sinks $main_x $main_y $reach] main far
    set groups {}
    while {[llength $far]} {
        lassign [median_point $far] x y
        set seed [lindex $far 0]
        foreach sink $far {
            if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)
                    < abs([lindex $seed 1] - $x) + abs([lindex $seed 2] - $y)} {
                set seed $sink
            }
        }
        lassign [split_sinks $far [lindex $seed 1] [lindex $seed 2] $reach] group far
        if {[llength $group] >= $gate_copy_fewest} {
            lappend groups $group
        }
    }
    if {![llength $groups]} {
        continue
    }

    # Free the gate's nets while the copies join them. The scan_en leaves are
    # dont_touch from placement on, and a dont_touch net takes no new pin.
    set shared_nets [lmap pin {CLK ENA SE} {[$gate findITerm $pin] getNet}]
    set held {}
    foreach net $shared_nets {
        if {$net eq "NULL"} {
            error "gate copies: $gate_name has an unconnected input"
        }
        if {[$net isDoNotTouch]} {
            lappend held $net
            $net setDoNotTouch 0
        }
    }

    # Place each copy at its group's centre and move the group's pins to it
    set index 0
    foreach group $groups {
        incr index
        set count [llength $group]
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
        set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy$index]
        set output [odb::dbNet_create $block ${gate_name}_copy${index}_gclk]
        foreach pin {CLK ENA SE} net $shared_nets {
            [$copy findITerm $pin] connect $net
        }
        [$copy findITerm GCLK] connect $output
        set master [$gate getMaster]
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        set distance [expr {(abs($x - $main_x) + abs($y - $main_y)) / double($dbu)}]
        puts [format "gate copies: %s -> %s, %d of %d registers, %.1f um from the main group" \
            $gate_name [$copy getName] $count [llength $sinks] $distance]
        incr copies
        incr moved $count
    }
    foreach net $held {
        $net setDoNotTouch 1
    }

    # Remove buffers that the moves left without loads
    foreach buffer [lreverse $buffers] {
        set net [[$buffer findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
}
puts "gate copies: $copies copies of [llength $gates] gates, $moved clock pins moved"

# Legalize the copies
if {$copies} {
    detailed_placement
    check_placement
}
