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
set scan_enable [port_net scan_en]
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

    set previous [port_net "scan_in\[$chain\]"]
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

    # Free scan_out from its tie and drive it from the chain
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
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
