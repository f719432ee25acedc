# Spare modules

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the standard-cell regions from the rows, which the floorplan cut
# around the macros and their halos
set macro_bottom [$core yMax]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
        set macro_top [expr {max($macro_top, [$box yMax])}]
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set segments {}
set region_area [dict create south 0.0 channels 0.0 north 0.0]
set channel_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] $row]
    if {[$box yMax] <= $macro_bottom - $halo} {
        set region south
    } elseif {[$box yMin] >= $macro_top + $halo} {
        set region north
    } else {
        set region channels
        if {[$box yMin] >= $macro_bottom && [$box yMax] <= $macro_top} {
            dict set channel_spans [list [$box xMin] [$box xMax]] 1
        }
    }
    dict set region_area $region [expr {[dict get $region_area $region] \
        + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set channels [lmap span [lsort -integer -index 0 [dict keys $channel_spans]] {
    format "%.2f-%.2f" {*}[lmap x $span {expr {double($x) / $dbu}}]
}]
puts [format "spares: rows of %.0f um2 in the south strip, %.0f um2 between the macros, %.0f um2 in the north strip" \
    [dict get $region_area south] [dict get $region_area channels] [dict get $region_area north]]
puts "spares: [llength $channels] channels at x [join $channels {, }] um"

# Sample the rows on a grid of 2.16 um by four rows, and take every second
# sampled row as a place where a module may go
set row_height [[[lindex $segments 0 3] getSite] getHeight]
set site_width [[[lindex $segments 0 3] getSite] getWidth]
set step_x [expr {40 * $site_width}]
set step_y [expr {4 * $row_height}]
set points {}
set grid_cells [dict create]
set candidates {}
foreach segment $segments {
    lassign $segment x0 x1 y
    if {($y - [$core yMin]) % $step_y} {
        continue
    }
    set centre_y [expr {$y + $row_height / 2}]
    for {set x [expr {$x0 + $step_x / 2}]} {$x < $x1} {incr x $step_x} {
        if {($y - [$core yMin]) % (2 * $step_y) == 0} {
            lappend candidates [llength $points]
        }
        dict set grid_cells [list [expr {$x / $step_x}] [expr {($y - [$core yMin]) / $step_y}]] [llength $points]
        lappend points [list $x $centre_y]
    }
}

# Find where the units of likely late changes will lie with a global
# placement whose result is then undone. A row point whose grid cell holds
# one of their registers is hot.
set saved {}
foreach inst [$block getInsts] {
    lappend saved [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
}
global_placement -density $place_density
set hot [lrepeat [llength $points] 0]
set hot_registers 0
set matched 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set name [plain_name $inst]
    foreach pattern $spare_hot_units {
        if {[string match $pattern $name]} {
            incr hot_registers
            lassign [inst_centre $inst] x y
            set cell [list [expr {$x / $step_x}] [expr {($y - [$core yMin]) / $step_y}]]
            if {[dict exists $grid_cells $cell]} {
                lset hot [dict get $grid_cells $cell] 1
                incr matched
            }
            break
        }
    }
}
foreach item $saved {
    lassign $item inst status x y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
puts [format "spares: %d row points, %d of them hot, %d places; %d of %d registers of late-change units on row points" \
    [llength $points] [tcl::mathop::+ {*}$hot] [llength $candidates] $matched $hot_registers]

# List the points that each place reaches, and the places that reach each
# point, through bins of the largest reach
proc reach_lists {point_reach} {
    set bin [tcl::mathfunc::max {*}$point_reach]
    set bins [dict create]
    set index 0
    foreach point $::points {
        lassign $point x y
        dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $index
        incr index
    }
    set ::covers {}
    set ::covered_by [lrepeat [llength $::points] {}]
    foreach candidate $::candidates {
        lassign [lindex $::points $candidate] cx cy
        set reached {}
        set bin_x [expr {$cx / $bin}]
        set bin_y [expr {$cy / $bin}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach point [dict get $bins $key] {
                    lassign [lindex $::points $point] x y
                    set limit [lindex $point_reach $point]
                    if {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy) <= $limit * $limit} {
                        lappend reached $point
                    }
                }
            }
        }
        foreach point $reached {
            lset ::covered_by $point end+1 [llength $::covers]
        }
        lappend ::covers $reached
    }
    set index 0
    foreach slots $::covered_by {
        if {![llength $slots]} {
            error "spares: row point [lindex $::points $index] lies beyond the reach of every place"
        }
        incr index
    }
}

# Return places that reach every point. The open point that the fewest
# places reach is taken first, by the place that reaches the most open
# points, each weighed by one over the number of places that reach it.
# Places that others make redundant are then dropped.
proc choose_places {} {
    set open [lrepeat [llength $::points] 1]
    set weight [lmap slots $::covered_by {expr {1.0 / [llength $slots]}}]
    set gain [lmap reached $::covers {tcl::mathop::+ 0.0 {*}[lmap point $reached {lindex $weight $point}]}]
    set left [llength $::points]
    set chosen {}
    while {$left > 0} {
        set rarest -1
        set fewest inf
        set point 0
        foreach flag $open slots $::covered_by {
            if {$flag && [llength $slots] < $fewest} {
                set fewest [llength $slots]
                set rarest $point
            }
            incr point
        }
        set best -1
        set best_gain 0
        foreach slot [lindex $::covered_by $rarest] {
            if {[lindex $gain $slot] > $best_gain} {
                set best_gain [lindex $gain $slot]
                set best $slot
            }
        }
        lappend chosen $best
        foreach point [lindex $::covers $best] {
            if {![lindex $open $point]} {
                continue
            }
            lset open $point 0
            incr left -1
            set share [lindex $weight $point]
            foreach slot [lindex $::covered_by $point] {
                lset gain $slot [expr {[lindex $gain $slot] - $share}]
            }
        }
    }

    set count [lrepeat [llength $::points] 0]
    foreach slot $chosen {
        foreach point [lindex $::covers $slot] {
            lset count $point [expr {[lindex $count $point] + 1}]
        }
    }
    set kept {}
    foreach slot [lreverse $chosen] {
        set needed 0
        foreach point [lindex $::covers $slot] {
            if {[lindex $count $point] == 1} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $slot
        } else {
            foreach point [lindex $::covers $slot] {
                lset count $point [expr {[lindex $count $point] - 1}]
            }
        }
    }
    return [lmap slot $kept {lindex $::points [lindex $::candidates $slot]}]
}

# Count the modules that the reach alone needs, planned 3 um inside it for
# the sampling grid and for the module's cells around its centre. Then
# choose them with the closer reach at the hot points.
set plan_reach [expr {$spare_reach - 3.0}]
set reach [expr {round($plan_reach * $dbu)}]
set hot_reach [expr {round($spare_hot_reach * $dbu)}]
reach_lists [lrepeat [llength $points] $reach]
set reach_only [llength [choose_places]]
reach_lists [lmap flag $hot {expr {$flag ? $hot_reach : $reach}}]
set chosen [choose_places]

# Number the modules from west to east
set chosen [lsort -integer -index 0 [lsort -integer -index 1 $chosen]]
puts "spares: $reach_only modules reach every row point within $plan_reach um,\
    [llength $chosen] also every hot point within $spare_hot_reach um"

# Index the free sites of each row: the cells placed so far, taps and
# end caps, are taken
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
set rows_at [dict create]
foreach segment $segments {
    dict lappend rows_at [lindex $segment 2] $segment
}

# Return the free x nearest to a wanted x for a line of cells in the rows
# at y, or an empty list
proc free_spot {y want width} {
    set best {}
    set distance inf
    if {![dict exists $::rows_at $y]} {
        return {}
    }
    set used [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
    foreach segment [dict get $::rows_at $y] {
        lassign $segment x0 x1
        set gaps {}
        set start $x0
        foreach interval $used {
            lassign $interval left right
            if {$right <= $x0 || $left >= $x1} {
                continue
            }
            lappend gaps [list $start [expr {min($left, $x1)}]]
            set start [expr {max($start, $right)}]
        }
        lappend gaps [list $start $x1]
        foreach gap $gaps {
            lassign $gap left right
            if {$right - $left < $width} {
                continue
            }
            set x [expr {min(max($want, $left), $right - $width)}]
            set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
            if {$x < $left} {
                incr x $::site_width
            }
            if {$x + $width > $right} {
                continue
            }
            if {abs($x - $want) < $distance} {
                set distance [expr {abs($x - $want)}]
                set best [list $x [lindex $segment 3]]
            }
        }
    }
    return $best
}

# Lay a module's gates out in lines of at most 3.5 um, one line a row, with
# a free site between neighbours. Abutted AND2 and OR2 pins left the router
# no access when a metal-only change used both.
set roles [concat [list tie [lindex $tie_low 0]] $spare_gates]
set line_limit [expr {round(3.5 * $dbu)}]
set lines {}
set line {}
set line_width 0
foreach {role cell} $roles {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell"
    }
    if {$line_width + [$master getWidth] > $line_limit && [llength $line]} {
        lappend lines [list [expr {$line_width - $site_width}] $line]
        set line {}
        set line_width 0
    }
    lappend line $role $master
    incr line_width [expr {[$master getWidth] + $site_width}]
}
lappend lines [list [expr {$line_width - $site_width}] $line]

# Place each module's lines in the rows nearest its centre, FIXED, with
# every gate input and flop D on the module's own tie. The flops' scan pins
# stay open until stitching.
set clock_net [[$block findBTerm clk] getNet]
set gate_roles [dict keys [dict create {*}$spare_gates]]
set module 0
set centres {}
set in_region [dict create south 0 channels 0 north 0]
foreach place $chosen {
    lassign $place cx cy
    if {$cy < $macro_bottom - $halo} {
        dict incr in_region south
    } elseif {$cy > $macro_top + $halo} {
        dict incr in_region north
    } else {
        dict incr in_region channels
    }
    set base_y [expr {[$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height}]
    set tie_net [odb::dbNet_create $block "spare_${module}_low"]
    set used_rows {}
    set box {inf inf -inf -inf}
    foreach item $lines {
        lassign $item width members
        set spot {}
        foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
            set y [expr {$base_y + $offset * $row_height}]
            if {$y in $used_rows} {
                continue
            }
            set spot [free_spot $y [expr {$cx - $width / 2}] $width]
            if {[llength $spot] && abs([lindex $spot 0] - ($cx - $width / 2)) <= 4 * $dbu} {
                break
            }
            set spot {}
        }
        if {![llength $spot]} {
            error [format "spares: no room for module %d at %.2f %.2f um" $module \
                [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        }
        lassign $spot x row
        lappend used_rows $y
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
            [expr {max($x1, $x + $width)}] [expr {max($y1, $y + $row_height)}]]
        foreach {role master} $members {
            set inst [odb::dbInst_create $block $master "spare_${module}_$role"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [expr {[$master getWidth] + $site_width}]
            if {$role eq "tie"} {
                [$inst findITerm [lindex $tie_low 1]] connect $tie_net
                $inst setDoNotTouch 1
            } elseif {$role in $gate_roles} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

    # Leave the flops at the module for now. They move beside ungated clock
    # pins once global placement has put the registers.
    foreach {role cell} $spare_flops {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "spare_${module}_$role"]
        $inst setOrient R0
        $inst setLocation [lindex [lindex $centres end] 0] [lindex [lindex $centres end] 1]
        $inst setPlacementStatus PLACED
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
    }
    $tie_net setDoNotTouch 1
    incr module
}

# Check the modules as placed against the reach of every row point
set limit [expr {$spare_reach * $dbu - hypot($step_x, $step_y) / 2}]
set worst 0.0
foreach point $points {
    lassign $point x y
    set nearest inf
    foreach centre $centres {
        lassign $centre mx my
        set nearest [expr {min($nearest, hypot($x - $mx, $y - $my))}]
    }
    set worst [expr {max($worst, $nearest)}]
}
set cells_per_module [expr {([llength $roles] + [llength $spare_flops]) / 2}]
set module_area 0.0
foreach {role cell} [concat $roles $spare_flops] {
    set master [[ord::get_db] findMaster $cell]
    set module_area [expr {$module_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set area [expr {$module * $module_area}]
puts [format "spares: %d modules of %d cells, %d cells in %.1f um2, farthest row point %.1f um from a module" \
    $module $cells_per_module [expr {$module * $cells_per_module}] $area [expr {$worst / $dbu}]]
puts "spares: [dict get $in_region south] modules in the south strip, [dict get $in_region channels] between the macros,\
    [dict get $in_region north] in the north strip"
if {$worst > $limit} {
    error [format "spares: a row point lies %.1f um from the nearest module" [expr {$worst / $dbu}]]
}
