# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc plain {name} {
    string map {[ _ ] {}} $name
}

# Place a buffer centred on a point inside the core, between two nets. It is
# kept from repair, whose buffer removal took the scan_en tree apart.
proc add_buffer {name cell input output x y} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no buffer cell $cell"
    }
    set buffer [odb::dbInst_create $::block $master $name]
    set core [$::block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set left [expr {min(max(round($x - $width / 2.0), [$core xMin]), [$core xMax] - $width)}]
    set bottom [expr {min(max(round($y - $height / 2.0), [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $left $bottom
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setDoNotTouch 1
    return $buffer
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# Return the net behind a port's own input buffer, which is placed at the
# port. buffer_ports passes over the scan ports, so any buffer behind one
# comes from the placer's timing repair and is taken out first, also where
# it shares the port's net with other loads. In 1.3 such a BUFx2 in the
# middle of the die became the root of the scan_en tree, and at 1.2 GHz one
# beside the enable pins on the port's net stayed a stray load of the tree.
proc first_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc port_input {name cell} {
    set net [port_net $name]
    while {[set buffer [first_buffer $net]] ne "NULL"} {
        set buffer_name [$buffer getName]
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbNet_destroy $output
        }
        puts "scan stitch: $buffer_name taken out behind $name"
    }
    set iterms [$net getITerms]
    set buffered [odb::dbNet_create $::block "[plain $name]_buffered"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered
    }
    lassign [centre [[$::block findBTerm $name] getBBox]] x y
    add_buffer "[plain $name]_buffer" $cell $net $buffered $x $y
    incr ::port_buffers
    return $buffered
}

# Measure every scan flop from the middle of the scan pins
set west [[$block findBTerm "scan_in\[0\]"] getBBox]
set east [[$block findBTerm "scan_out\[[expr {$scan_chains - 1}]\]"] getBBox]
set origin_x [expr {([lindex [centre $west] 0] + [lindex [centre $east] 0]) / 2}]
set origin_y [lindex [centre $west] 1]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    lassign [centre [$inst getBBox]] x y
    set angle [expr {atan2($origin_y - $y, $x - $origin_x)}]
    set radius [expr {hypot($x - $origin_x, $origin_y - $y)}]
    lappend flops [list $inst $angle $radius]
}
set count [llength $flops]

# Take the flops nearest the scan pins as the chains' ends, two a chain from
# west to east, so that every chain starts and ends beside its pins wherever
# the macros leave room for flops near the north edge
set flops [lsort -real -increasing -index 2 $flops]
set ends [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {2 * $scan_chains - 1}]]]
set flops [lrange $flops [expr {2 * $scan_chains}] end]

# Cut the half plane below the scan pins into wedges of equal flop count, one
# chain a wedge from west to east. Each wedge is cut again into an even number
# of thin slices that the chain runs out and back along.
set flops [lsort -real -decreasing -index 1 $flops]
set body_count [llength $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $body_count / $scan_chains}]
    set wedge [lrange $flops $first [expr {$last - 1}]]
    set first $last
    set slices [expr {max(2, 2 * round([llength $wedge] / 256.0))}]
    set order {}
    for {set slice 0} {$slice < $slices} {incr slice} {
        set part [lrange $wedge [expr {$slice * [llength $wedge] / $slices}] \
            [expr {($slice + 1) * [llength $wedge] / $slices - 1}]]
        if {$slice % 2 == 0} {
            lappend order {*}[lsort -real -increasing -index 2 $part]
        } else {
            lappend order {*}[lsort -real -decreasing -index 2 $part]
        }
    }

    # Begin and end at the chain's two end flops, west one first
    set pair [lrange $ends [expr {2 * $chain}] [expr {2 * $chain + 1}]]
    set order [concat [lrange $pair 0 0] $order [lrange $pair 1 1]]
    lappend chains [lmap flop $order { lindex $flop 0 }]
}

# Connect the chains: scan_in, SI, QN to the next SI, and the last QN to scan_out
set port_cell BUFx2_ASAP7_75t_L
set port_buffers 0
set scan_enable [port_input scan_en BUFx4_ASAP7_75t_L]
set tie_net [$block findNet scan_tie_low]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]

    # End on a flop whose output drives no port
    for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
        set net [[[lindex $flops $index] findITerm QN] getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} {
            break
        }
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set previous [port_input "scan_in\[$chain\]" $port_cell]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $scan_enable
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # Free scan_out from its tie and drive it from the chain through a buffer
    set port "scan_out\[$chain\]"
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    set port_name $port
    if {[$block findNet $port_name] ne "NULL"} {
        set port_name "[plain $port]_port"
    }
    set output [odb::dbNet_create $block $port_name]
    $bterm connect $output
    lassign [centre [$bterm getBBox]] x y
    add_buffer "[plain $port]_buffer" $port_cell $previous $output $x $y
    incr port_buffers
    lappend lengths [llength $flops]
}

# Remove the temporary tie
foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
        set tie $inst
    } else {
        error "[$inst getName] still ties a scan pin"
    }
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

puts "scan stitch: $count flops in $scan_chains chains of [join $lengths {, }]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan chains differ by more than one flop"
}
puts "scan stitch: $port_buffers port buffers added"

# Build the scan_en tree by location, because repair alone left the net just
# over the slew limit after routing. Each branch splits its sinks four ways
# by count until a group fits one leaf buffer, and wires over one hop get
# repeaters. Buffers start on a sink's spot, so that none starts on a macro.
set leaf_cell BUFx6f_ASAP7_75t_L
set trunk_cell BUFx4_ASAP7_75t_L
set leaf_sinks 40
set leaf_span [expr {40 * $dbu}]
set hop [expr {80 * $dbu}]

proc span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc halves {sinks} {
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Return the spot of the sink nearest a point
proc nearest {sinks x y} {
    set best {}
    set distance inf
    foreach sink $sinks {
        set d [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [lrange $sink 1 2]
        }
    }
    return $best
}

proc middle {sinks} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks])}]
    nearest $sinks $x $y
}

proc tree_buffer {cell input x y} {
    set index [incr ::tree_buffers]
    set output [odb::dbNet_create $::block "scan_en_$index"]
    add_buffer "scan_en_buffer_$index" $cell $input $output $x $y
    return $output
}

# Carry a net from its driver towards a point, with a repeater every hop,
# first along x, then along y. A repeater that would land on a macro, away
# from every sink, is left for the legalizer to move.
proc reach {net x y to_x to_y} {
    while {[set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]] > $::hop} {
        set along [expr {min($::hop, abs($to_x - $x))}]
        set next_x [expr {$x + ($to_x >= $x ? $along : -$along)}]
        set rest [expr {min($::hop - $along, abs($to_y - $y))}]
        set next_y [expr {$y + ($to_y >= $y ? $rest : -$rest)}]
        lassign [nearest $::tree_sinks $next_x $next_y] x y
        if {abs($to_x - $x) + abs($to_y - $y) > $distance - $::hop / 2} {
            set x $next_x
            set y $next_y
        }
        set net [tree_buffer $::trunk_cell $net $x $y]
    }
    return $net
}

proc branch {net x y sinks} {
    set groups {}
    foreach half [halves $sinks] {
        lappend groups {*}[halves $half]
    }
    foreach group $groups {
        lassign [middle $group] group_x group_y
        set input [reach $net $x $y $group_x $group_y]
        if {[llength $group] <= $::leaf_sinks && [span $group] <= $::leaf_span} {
            set leaf [tree_buffer $::leaf_cell $input $group_x $group_y]
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf
            }
            incr ::tree_leaves
        } else {
            branch [tree_buffer $::trunk_cell $input $group_x $group_y] $group_x $group_y $group
        }
    }
}

# Collect the enable pins behind the port buffer. Buffers that synthesis or
# buffer_ports put on the net are taken out, and their pins join the tree.
set tree_sinks {}
set old_buffers {}
set nets [list $scan_enable]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend tree_sinks [list $iterm {*}[centre [$inst getBBox]]]
        }
    }
}
foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
foreach sink $tree_sinks {
    [lindex $sink 0] disconnect
}
set driver [lindex [lmap iterm [$scan_enable getITerms] \
    {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
lassign [centre [[$driver getInst] getBBox]] root_x root_y

# Build the tree and check that a leaf drives every enable pin
set tree_buffers 0
set tree_leaves 0
branch $scan_enable $root_x $root_y $tree_sinks
set driven 0
foreach sink $tree_sinks {
    set net [[lindex $sink 0] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $leaf_cell} {
            incr driven
        }
    }
}
puts "scan stitch: scan_en tree of $tree_buffers buffers, $tree_leaves leaves, over [llength $tree_sinks] enable pins,\
    [llength $old_buffers] old buffers removed"
if {$driven != [llength $tree_sinks]} {
    error "scan_en tree drives [expr {[llength $tree_sinks] - $driven}] enable pins without a leaf buffer"
}
