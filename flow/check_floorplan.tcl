# Floorplan and scan check

set config_file [file join [file dirname [info script]] config.tcl]
if {[info exists ::env(FLOORPLAN_CONFIG)] && $::env(FLOORPLAN_CONFIG) ne ""} {
    set config_file $::env(FLOORPLAN_CONFIG)
    puts "check_floorplan: settings from $config_file"
}
source $config_file
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Hold the flow's settings to the targets
result settings.utilization [expr {$core_utilization == 0.62}] "starting utilization $core_utilization"
result settings.halo [expr {$macro_halo == 2.0}] "macro halo $macro_halo um"
result settings.signal_layers [expr {$signal_layers eq "M2-M7"}] "signal layers $signal_layers"
result settings.supply_layers [expr {$supply_layers eq {M8 M9}}] "top supply layers $supply_layers"
result settings.chains [expr {$scan_chains == 8}] "$scan_chains scan chains"

# Outline: about 2:1 with the long edges north and south
set ratio [expr {$core_width / $core_height}]
result outline.aspect [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
    [format "core %.1f x %.1f um, width over height %.2f" $core_width $core_height $ratio]

# Utilization of cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {$used / ($core_width * $core_height)}]
result utilization [expr {$utilization >= $core_utilization - 0.02 && $utilization <= 0.72}] \
    [format "%.1f%% of the core, from %.0f%% at the floorplan" [expr {100 * $utilization}] \
        [expr {100 * $core_utilization}]]

# Macro keep-outs: no cell within the halo of a macro
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [plain_name $inst] lies in the halo of [plain_name $macro]"
            }
        }
    }
}
result macros.halo [expr {$intruders == 0 && [llength $macros] > 0}] \
    "$intruders cells inside the $macro_halo um halos of [llength $macros] macros"

# Offset of a pin centre from the tracks of a layer, in dbu
proc on_track {layer direction pin} {
    set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
    if {$grid eq "NULL"} {
        return 1
    }
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    return [expr {($pin - [lindex $tracks 0]) % $pitch}]
}

# Macro grid and pin edges: each pin edge faces a channel free of macros
set off_grid 0
set blocked 0
set near_south 0
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
set depth 6.0
foreach macro $macros {
    set box [$macro getBBox]
    set dx [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu)}]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set dy [on_track M4 y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[$macro getOrient] in {R90 R270 MXR90 MYR90}} {
        incr dy [on_track M5 x [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    } else {
        incr dy [expr {([$box yMin] - [$core yMin]) % round($row_height * $dbu)}]
    }
    if {$dx || $dy} {
        incr off_grid
        puts "  [plain_name $macro] is off the site grid or its pins are off the tracks"
    }
    set edges {west 0 east 0 south 0 north 0}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { dict incr edges west }
        if {[$pin xMax] == [$box xMax]} { dict incr edges east }
        if {[$pin yMin] == [$box yMin]} { dict incr edges south }
        if {[$pin yMax] == [$box yMax]} { dict incr edges north }
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
    set reach [expr {round($depth * $dbu)}]
    switch $edge {
        west  { set face [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
        south { set face [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
        north { set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
    }
    lassign $face fx0 fy0 fx1 fy1
    set free [expr {$fx0 >= [$core xMin] && $fy0 >= [$core yMin] \
        && $fx1 <= [$core xMax] && $fy1 <= [$core yMax]}]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $macro && [$obox xMax] > $fx0 && [$obox xMin] < $fx1 \
                && [$obox yMax] > $fy0 && [$obox yMin] < $fy1} {
            set free 0
        }
    }
    if {!$free} {
        incr blocked
        puts "  [plain_name $macro] has its pins on the $edge edge, against no channel"
    }
    if {[um [expr {[$box yMin] - [$core yMin]}]] < 20.0} {
        incr near_south
        puts "  [plain_name $macro] stands within 20 um of the south pin edge"
    }
}
result macros.grid [expr {$off_grid == 0}] \
    "$off_grid of [llength $macros] macros off the site grid or with pins off the tracks"
result macros.orientation [expr {$blocked == 0}] \
    "$blocked of [llength $macros] macros whose pin edge faces no $depth um channel"
result macros.pin_edge_distance [expr {$near_south == 0}] \
    "$near_south macros within 20 um of the south edge"

# Pin sides: every wide interface south, clock, reset and scan north
set wrong_side 0
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[regexp {^(lookup|predict|update|flush)} $name]} {
        set wanted [$die yMin]
        set actual [$box yMin]
        lappend south [list $name [$box xMin]]
    } elseif {[regexp {^(clk|rst_n|scan_)} $name]} {
        set wanted [$die yMax]
        set actual [$box yMax]
    } else {
        incr wrong_side
        puts "  $name belongs to no interface"
        continue
    }
    if {$actual != $wanted} {
        incr wrong_side
        if {$wrong_side <= 5} {
            puts "  $name is on the wrong edge"
        }
    }
}
result pins.sides [expr {$wrong_side == 0 && [llength $south] > 0}] \
    "$wrong_side of [llength [$block getBTerms]] ports off their edge"

set clock [[$block findBTerm clk] getBBox]
set offset [um [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
result pins.clock_centre [expr {$offset <= 2.0}] [format "clk %.2f um from the north centre" $offset]

# South pins in the fetch unit's order
set south [lsort -integer -index 1 $south]
set expected {}
foreach {prefix fields} $south_pin_order {
    foreach field $fields {
        set name ${prefix}_$field
        if {[$block findBTerm $name] ne "NULL"} {
            lappend expected $name
            continue
        }
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
                lappend bits $bit
            }
        }
        foreach bit [lsort -integer $bits] {
            lappend expected "$name\[$bit\]"
        }
    }
}
set placed [lmap pin $south { lindex $pin 0 }]
set misplaced 0
foreach want $expected have $placed {
    if {$want ne $have} {
        incr misplaced
        if {$misplaced <= 3} {
            puts "  found $have where $want belongs"
        }
    }
}
result pins.order [expr {$misplaced == 0 && [llength $expected] > 0}] \
    "$misplaced of [llength $expected] south pins out of the fetch unit's order"

# Free edge east of the update buses
set last_update -1
for {set index 0} {$index < [llength $south]} {incr index} {
    if {[string match update* [lindex $south $index 0]]} {
        set last_update $index
    }
}
if {$last_update >= 0} {
    set from [lindex $south $last_update 1]
    if {$last_update + 1 < [llength $south]} {
        set to [lindex $south [expr {$last_update + 1}] 1]
    } else {
        set to [$die xMax]
    }
    set room [um [expr {$to - $from}]]
} else {
    set room 0
}
result pins.eco_room [expr {$room >= $eco_pin_room}] \
    [format "%.1f um of free edge east of the update buses" $room]

# Trace each chain from scan_in through SI and QN, buffers and inverters
# included, to scan_out.
proc next_step {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

set scan_flops 0
foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set broken 0
set far 0
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        incr broken
        puts "  scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ends {}
    while {1} {
        lassign [next_step $net] flops ports
        if {[llength $flops] == 1} {
            set flop [lindex $flops 0]
            dict set on_chain $flop 1
            incr length
            if {$length == 1} {
                lappend ends $flop
            }
            set last $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL" || $length > $scan_flops} {
                incr broken
                puts "  chain $chain stops at [plain_name $flop]"
                break
            }
            continue
        }
        if {[llength $flops] == 0 && "scan_out\[$chain\]" in $ports} {
            lappend ends $last
            break
        }
        incr broken
        puts "  chain $chain forks or ends without scan_out\[$chain\] after $length flops"
        break
    }
    incr chained $length
    lappend lengths $length
    foreach flop $ends {
        if {[um [expr {[$die yMax] - [[$flop getBBox] yMax]}]] > 40.0} {
            incr far
            puts "  chain $chain starts or ends at [plain_name $flop], far from the north edge"
        }
    }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan.chains [expr {$broken == 0 && $chained == $scan_flops && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops in chains of [join $lengths {, }]"
result scan.balance [expr {$spread <= 1}] "chain lengths differ by $spread"
result scan.ends [expr {$far == 0}] "$far chain ends more than 40 um from the north edge"

# Spare modules: each holds its cells with their masters, FIXED, with every
# gate input and flop D on the module's own tie and every output but the
# flops' QN open
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set spare_masters [dict create {*}$spare_gates {*}$spare_flops tie [lindex $tie_low 0]]
set spare_gate_roles [dict keys [dict create {*}$spare_gates]]
set modules [dict create]
set spare_flop_cells {}
foreach inst $cells {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> module role]} {
        dict set modules $module $role $inst
        if {[$inst findITerm SI] ne "NULL"} {
            lappend spare_flop_cells $inst
        }
    }
}
set faulty 0
dict for {module members} $modules {
    set faults {}
    set tie_net NULL
    if {[dict exists $members tie]} {
        set tie_net [[dict get $members tie] findITerm [lindex $tie_low 1]]
        set tie_net [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getNet]}]
    }
    dict for {role master} $spare_masters {
        if {![dict exists $members $role]} {
            lappend faults "no $role"
        }
    }
    dict for {role inst} $members {
        set master [[$inst getMaster] getName]
        if {![dict exists $spare_masters $role] || [dict get $spare_masters $role] ne $master} {
            lappend faults "[$inst getName] is $master"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "[$inst getName] is not FIXED"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ($role in $spare_gate_roles || $pin eq "D")
                    && ($tie_net eq "NULL" || [$iterm getNet] ne $tie_net)} {
                lappend faults "[$inst getName]/$pin is off the tie"
            }
            if {[$iterm isOutputSignal] && $role in $spare_gate_roles && [$iterm getNet] ne "NULL"
                    && [llength [[$iterm getNet] getITerms]] > 1} {
                lappend faults "[$inst getName]/$pin drives a load"
            }
        }
    }
    if {[llength $faults]} {
        incr faulty
        if {$faulty <= 5} {
            puts "  spare_$module: [join [lrange $faults 0 2] {, }]"
        }
    }
}
result spares.modules [expr {$faulty == 0 && [dict size $modules] > 0}] \
    "$faulty of [dict size $modules] spare modules incomplete, resized, loose or in use"

# Spare flops: each on a scan chain, with SE on the scan_en tree
set off_chain 0
foreach flop $spare_flop_cells {
    set net [[$flop findITerm SE] getNet]
    set steps 0
    while {$net ne "NULL" && [$block findBTerm scan_en] ni [$net getBTerms] && [incr steps] < 64} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {![dict exists $on_chain $flop] || $net eq "NULL" || $steps >= 64} {
        incr off_chain
        if {$off_chain <= 5} {
            puts "  [plain_name $flop] is off the scan chains or the scan_en tree"
        }
    }
}
result spares.chains [expr {$off_chain == 0 && [llength $spare_flop_cells] > 0}] \
    "$off_chain of [llength $spare_flop_cells] spare flops off the scan chains or the scan_en tree"

# The scan_en tree: the buffers, masters and nets that the tree step built,
# with every SE pin of the design on it and no other load
set tree_faults {}
if {![info exists ::env(SCAN_EN_TREE)] || ![file readable $::env(SCAN_EN_TREE)]} {
    lappend tree_faults "no list of the tree that the tree step built (SCAN_EN_TREE)"
} elseif {[catch {scan_enable_tree} tree]} {
    lappend tree_faults $tree
} else {
    set file [open $::env(SCAN_EN_TREE)]
    set built [lmap line [split [string trim [read $file]] \n] {split $line \t}]
    close $file
    if {![llength $built]} {
        lappend tree_faults "empty list $::env(SCAN_EN_TREE)"
    }
    foreach line $built {
        if {$line ni $tree} {
            lappend tree_faults "built [join $line { }], not in the layout"
        }
    }
    foreach line $tree {
        if {$line ni $built} {
            lappend tree_faults "[join $line { }] not built by the tree step"
        }
    }
    foreach stray [scan_enable_strays $tree] {
        lappend tree_faults "$stray on the tree"
    }
    set tree_nets [dict create [[[$block findBTerm scan_en] getNet] getName] 1]
    foreach line $tree {
        dict set tree_nets [lindex $line 3] 1
    }
    set enable_pins 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SE]
        if {$pin eq "NULL"} {
            continue
        }
        incr enable_pins
        if {[$pin getNet] eq "NULL" || ![dict exists $tree_nets [[$pin getNet] getName]]} {
            lappend tree_faults "[plain_name $inst]/SE off the tree"
        }
    }
}
foreach fault [lrange $tree_faults 0 4] {
    puts "  $fault"
}
result scan.enable_tree [expr {[llength $tree_faults] == 0}] \
    [expr {[info exists built] && [info exists enable_pins] ? "[llength $tree_faults] differences from the [llength $built] buffers that the tree step built, $enable_pins SE pins" : [lindex $tree_faults 0]}]

# Spare flops: each clocked through buffers and inverters alone from clk,
# and, once the tree is built, from a leaf buffer of it
set clock_port [$block findBTerm clk]
set tree_built [expr {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"}]
if {$tree_built} {
    foreach iterm [[$clock_port getNet] getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set tree_built 0
        }
    }
}
set gated 0
foreach flop $spare_flop_cells {
    set net [[$flop findITerm CLK] getNet]
    set leaf [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    set fault [expr {$net eq "NULL" ? "has no clock" : ""}]
    set steps 0
    while {$fault eq "" && $clock_port ni [$net getBTerms]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [incr steps] > 64} {
            set fault "is not clocked from clk"
        } elseif {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set fault "is clocked through [plain_name $driver] ([[$driver getMaster] getName])"
        } else {
            set net [[lindex [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }] 0] getNet]
            if {$net eq "NULL"} {
                set fault "is not clocked from clk"
            }
        }
    }
    if {$fault eq "" && $tree_built && $leaf eq "NULL"} {
        set fault "hangs from no leaf buffer of the tree"
    }
    if {$fault ne ""} {
        incr gated
        if {$gated <= 5} {
            puts "  [plain_name $flop] $fault"
        }
    }
}
result spares.clock [expr {$gated == 0 && [llength $spare_flop_cells] > 0}] \
    "$gated of [llength $spare_flop_cells] spare flops off an ungated leaf of clk,\
    [expr {$tree_built ? "tree built" : "no tree yet"}]"

# Spare flops: each within reach of the clock pin of an ungated register or
# SRAM, and no clock buffer or inverter that drives spare flops alone
proc ungated_net {net} {
    set port [[ord::get_db_block] findBTerm clk]
    for {set steps 0} {$steps < 64} {incr steps} {
        if {$net eq "NULL"} {
            return 0
        }
        if {$port ne "NULL" && $port in [$net getBTerms]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set anchors {}
set ungated_nets [dict create]
foreach inst $cells {
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![dict exists $ungated_nets $net]} {
        dict set ungated_nets $net [ungated_net $net]
    }
    if {[dict get $ungated_nets $net]} {
        lappend anchors [$pin getBBox]
    }
}
foreach macro $macros {
    set pin [$macro findITerm clk]
    if {$pin ne "NULL" && [ungated_net [$pin getNet]]} {
        lappend anchors [$pin getBBox]
    }
}
set far_flops 0
set worst_reach 0.0
foreach flop $spare_flop_cells {
    set box [[$flop findITerm CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    foreach anchor $anchors {
        set d [expr {hypot(([$anchor xMin] + [$anchor xMax]) / 2.0 - $x, ([$anchor yMin] + [$anchor yMax]) / 2.0 - $y)}]
        set nearest [expr {min($nearest, $d)}]
    }
    set nearest [um $nearest]
    set worst_reach [expr {max($worst_reach, $nearest)}]
    if {$nearest > $spare_flop_reach} {
        incr far_flops
        if {$far_flops <= 5} {
            puts [format "  %s lies %.1f um from the nearest ungated clock pin" [plain_name $flop] $nearest]
        }
    }
}
set lone_drivers 0
set spare_clock_nets [dict create]
foreach flop $spare_flop_cells {
    set net [[$flop findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set spare_clock_nets $net 1
    }
}
foreach net [dict keys $spare_clock_nets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        continue
    }
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            incr others
        }
    }
    if {!$others} {
        incr lone_drivers
        if {$lone_drivers <= 5} {
            puts "  [plain_name $driver] drives spare flops alone"
        }
    }
}
result spares.sinks [expr {$far_flops == 0 && $lone_drivers == 0 && [llength $spare_flop_cells] > 0}] \
    [format "%d of %d spare flops beyond %.1f um of an ungated clock pin (farthest %.1f um),\
    %d clock cells drive spare flops alone" $far_flops [llength $spare_flop_cells] $spare_flop_reach \
    $worst_reach $lone_drivers]

# Spare cells: a free site beside each flop, and no two cells of a module
# abutting, so that the router can reach their pins
set row_cells [dict create]
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site [expr {round($site_width * $dbu)}]
set crowded 0
foreach inst $cells {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> module role]} {
        continue
    }
    set box [$inst getBBox]
    set is_flop [expr {$inst in $spare_flop_cells}]
    foreach entry [dict get $row_cells [$box yMin]] {
        lassign $entry x0 x1 other
        if {$other eq $inst || ($is_flop && ($x1 <= [$box xMin] - $site || $x0 >= [$box xMax] + $site))
                || (!$is_flop && ($x1 < [$box xMin] || $x0 > [$box xMax]))} {
            continue
        }
        if {$is_flop || [string match "spare_${module}_*" [$other getName]]} {
            incr crowded
            if {$crowded <= 5} {
                puts "  [plain_name $inst] has no free site beside [plain_name $other]"
            }
        }
    }
}
result spares.access [expr {$crowded == 0 && [llength $spare_flop_cells] > 0}] \
    "$crowded spare cells without a free site beside a flop or a cell of their own module"

# Supply on M8 and M9, and no signal wire outside M2 to M7. Vias and patches
# on the cells' M1 pins are no wires and are passed over.
set supply_layers_found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            dict set supply_layers_found [[$shape getTechLayer] getName] 1
        }
    }
}
result supply.top_layers [expr {[dict exists $supply_layers_found M8] && [dict exists $supply_layers_found M9]}] \
    "supply straps on [lsort [dict keys $supply_layers_found]]"
set wire_layers {}
set def [open $::env(DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+) \( [^)]*\) \(} $line] {
            dict set wire_layers $layer 1
        }
    }
}
close $def
set stray [lmap layer [dict keys $wire_layers] { expr {$layer in {M1 M8 M9} ? $layer : [continue]} }]
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
set bad_pins [lmap layer [dict keys $pin_layers] { expr {$layer in {M1 M8 M9} ? $layer : [continue]} }]
result routing.layers [expr {[llength $stray] == 0 && [llength $bad_pins] == 0}] \
    "signal wires on [expr {[dict size $wire_layers] ? [lsort [dict keys $wire_layers]] : "no layer yet"}], signal pins on [lsort [dict keys $pin_layers]]"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
