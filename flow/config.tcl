# Robin-BTB layout settings

set design btb
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# Platform views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram_256x128.lef]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# Slow corner, LVT and SLVT
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Cells that no step may choose. The fractional drives crowd the pins,
# DFFHQx4 has no scan twin, and clock gates come only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL*}
set slvt_cells {*_ASAP7_75t_SL}

# Delay cells for hold repair alone. They are fractional drives too, but
# they have two pins, so the reason above does not hold for them. Hold
# repair takes the smallest cell that it may use, so the plain buffers are
# barred while it runs, and HB1 and HB2, which delay no more than a buffer.
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {options barred} {
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold {*}$options
    unset_dont_use [get_lib_cells */BUF*]
    set_dont_use [get_lib_cells $::hold_cells]
    foreach cells $barred {
        set_dont_use $cells
    }
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
set core_utilization 0.62
set core_aspect 0.5
set core_margin_x 1.728
set core_margin_y 1.62
set macro_halo 2.0
set tap_distance 25
set pin_layer M5
set south_pin_pitch 0.192
set eco_pin_room 70.0
set north_pin_pitch 0.96

# Core width and height in um once the RTL is frozen; empty, the outline
# follows the synthesized area. The frozen core is the one that the area of
# the frozen RTL gives at 62% (44,363 cells, 7,043 um2 with scan flops).
set frozen_core {277.776 138.780}

# Fetch unit's pin order along the south edge, west to east, each bus LSB first
set south_pin_order {
    lookup0 {valid addr ready}
    lookup1 {valid addr ready}
    predict0 {valid ready addr hit taken slot type conf status kind}
    predict1 {valid ready addr hit taken slot type conf status kind}
    update0 {valid ready kind addr start type taken target}
    update1 {valid ready kind addr start type taken target}
    flush {valid ready}
}

# Placement
set place_density 0.6

# Clock tree: copy a clock gate for each far group of its registers before
# the tree is built. Off, because the copies do not pay at the revisions.
# At 1.2 GHz they gave the base 43.8 ps of setup at its final stage against
# 36.1 ps, but the metal-only patch against the patched RTL, which has no
# copies, grew from 5 to 9 nets and missed setup by 505 ps, and the I/O
# ECO changed 3.88% of the cells (run record "Clock gate copies by
# region").
set gate_copies 0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Scan
set scan_chains 8
set scan_flop_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# Spare modules: the gates and scan flops of one module by role, the reach
# that every placed cell must keep to a module, and the closer reach for the
# registers of the units that late changes touch most
set spare_gates {
    inv0 INVx2_ASAP7_75t_L
    inv1 INVx2_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    ao21 AO21x1_ASAP7_75t_L
    oa21 OA21x2_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
}
set spare_flops {flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L}
set spare_reach 25.0
set spare_hot_reach 16.0
set spare_hot_units {u_config.* u_queue.* u_port?.l* u_bank*.ms_*}
set spare_flop_reach 15.0
set spare_flop_margin 7.0
set spare_flop_cell_reach 136.0

# Hold that both ECO stages keep at FF, in ps. The flow's extracted timing
# read 2.7 ps more hold than sign-off in 1.3 (8.2 against 5.5 ps), so this
# is the flow's figure for the 5.4 ps target at sign-off.
set eco_hold_target 8.1

# Distance beyond which the extraction gives a wire no coupling capacitance
# to its neighbour on the same layer, as measured in the run record "Clock
# trace", section "Reach of the extraction"
set clock_coupling_reach {M2 0.180 M3 0.144 M4 0.240 M5 0.240 M6 0.288 M7 0.288}

# Guard around the clock wires while an ECO routes: on M2 and M3 the
# distance at which the extraction's coupling ends (clock trace, reach of the
# extraction), and on M4 to M7 the end of the distance tables, where the
# fringe to ground still moves. Each blockage keeps room along its track from
# the end of any other shape (line-end keep-out, line-end spacing and corner
# rules) and beside a wide shape. M2 and M3 have no wide-metal rule.
set clock_guard [dict merge [dict filter $clock_coupling_reach key M2 M3] {M4 0.288 M5 0.288 M6 0.288 M7 0.288}]
set guard_end_room {M2 0.056 M3 0.056 M4 0.070 M5 0.070 M6 0.090 M7 0.090}
set guard_wide_room {M2 0.018 M3 0.018 M4 0.072 M5 0.072 M6 0.072 M7 0.072}
set guard_stacked_layers {M4 M5 M6 M7}

# Leave M2 and M3 open around a changed net's own pins, across the tracks
# and along them. Three pitches across let the net land a via on the pin,
# keep a minimum-length M2 stub with its line-end room and climb on an M3
# track nearby. Along M3 the window reaches two M4 pitches past the M4 guard
# distance, because a pin under an M4 clock trunk can climb to M4 only
# beyond that trunk's blockages.
set guard_pin_window {M2 {0.108 0.108} M3 {0.108 0.384}}

# Block, while an ECO routes, the free track stretches on which a new wire
# would couple to a clock wire, and return the blockages: on every guarded
# layer those within its guard distance of a clock wire of the same layer,
# and on M4 to M7 also the track directly over or under a clock wire two
# layers away. Each blockage keeps the rules to the shapes around it as a
# wire of the layer's width on that track would, because a blockage over or
# too near a held shape is a violation that the router cannot mend. The
# stretches within the pin window of a changed net stay open on M2 and M3,
# where blockages would otherwise close the pins of the nets being routed.
proc guard_clock_wires {changed_nets} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tech [$block getTech]

    # Find the tracks of each guarded layer
    set layers [dict create]
    foreach {name distance} $::clock_guard {
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set lines [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
        dict set layers $name [list $layer $horizontal $lines [expr {round($distance * $dbu)}] \
            [expr {round([dict get $::guard_end_room $name] * $dbu)}] [expr {[$layer getWidth] / 2}] \
            [$layer getSpacing] [$layer getWidth] [expr {round([dict get $::guard_wide_room $name] * $dbu)}]]
    }

    # Pair each clock layer with the guarded layers that its wires reach
    set targets [dict create]
    foreach name [dict keys $layers] {
        dict lappend targets $name [list $name beside]
    }
    foreach name $::guard_stacked_layers {
        set level [[$tech findLayer $name] getRoutingLevel]
        foreach other [list [expr {$level - 2}] [expr {$level + 2}]] {
            set source [$tech findRoutingLayer $other]
            if {$source ne "NULL"} {
                dict lappend targets [$source getName] [list $name stacked]
            }
        }
    }

    # Give the indices of the track lines from low to high
    proc line_range {lines low high} {
        set first [expr {[lsearch -integer -sorted -bisect $lines [expr {$low - 1}]] + 1}]
        set last [lsearch -integer -sorted -bisect $lines $high]
        list $first $last
    }

    # Collect the wanted stretch of every track line beside, over or under a
    # clock wire, vias included
    set wanted [dict create]
    set spans [dict create]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set sources [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set sources [list [[$shape getTechLayer] getName]]
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach source $sources {
                if {![dict exists $targets $source]} {
                    continue
                }
                foreach target [dict get $targets $source] {
                    lassign $target name kind
                    lassign [dict get $layers $name] layer horizontal lines reach end_room half
                    lassign $box x0 y0 x1 y1
                    lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high start end
                    if {$kind eq "beside"} {
                        lassign [line_range $lines [expr {$low - $reach}] [expr {$high + $reach}]] first last
                        set span [list [expr {$start - $reach}] [expr {$end + $reach}]]
                    } else {
                        lassign [line_range $lines [expr {$low - $half + 1}] [expr {$high + $half - 1}]] first last
                        set span [list $start $end]
                    }
                    for {set index $first} {$index <= $last} {incr index} {
                        set line [lindex $lines $index]
                        dict set wanted $name $line 1
                        dict lappend spans [list $name $line] $span
                    }
                }
            }
        }
    }
    dict for {name marks} $wanted {
        dict set wanted $name [lsort -integer [dict keys $marks]]
    }

    # Collect the room that every shape on those lines needs: wires and vias
    # of every net, the clock included, supply shapes, ports, and the pins and
    # obstructions of cells and macros
    set taken [dict create]
    proc take {name x0 y0 x1 y1} {
        upvar taken taken layers layers wanted wanted
        if {![dict exists $wanted $name]} {
            return
        }
        lassign [dict get $layers $name] layer horizontal lines reach end_room half spacing width wide_room
        lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high start end
        set wide [expr {$high - $low > $width}]
        set margin [expr {$half + max($spacing, $end_room, $wide_room)}]
        set candidates [dict get $wanted $name]
        lassign [line_range $candidates [expr {$low - $margin}] [expr {$high + $margin}]] first last
        for {set index $first} {$index <= $last} {incr index} {
            set line [lindex $candidates $index]
            set near_low [expr {$line + $half + $spacing > $low}]
            set near_high [expr {$line - $half - $spacing < $high}]
            if {$near_low && $near_high} {
                dict lappend taken [list $name $line] [list [expr {$start - $end_room}] [expr {$end + $end_room}]]
            } elseif {$wide && $line + $half + $wide_room > $low && $line - $half - $wide_room < $high} {
                dict lappend taken [list $name $line] [list [expr {$start - $wide_room}] [expr {$end + $wide_room}]]
            } elseif {$line + $half + $end_room > $low && $line - $half - $end_room < $high} {
                dict lappend taken [list $name $line] [list [expr {$start - $end_room}] [expr {$start + $end_room}]]
                dict lappend taken [list $name $line] [list [expr {$end - $end_room}] [expr {$end + $end_room}]]
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                        take $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    }
                } else {
                    take [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # Find the shapes of each master on the guarded layers once, then place
    # them with each instance. The memories block only M1 to M4, so that a
    # clock wire over one still gets its blockages on M5 to M7.
    set cell_shapes [dict create]
    foreach lib [[$block getDataBase] getLibs] {
        foreach master [$lib getMasters] {
            set boxes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
            }
            set kept {}
            foreach box $boxes {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
                    lappend kept [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {[llength $kept]} {
                dict set cell_shapes [$master getName] $kept
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $cell_shapes [$master getName]]} {
            continue
        }
        set transform [$inst getTransform]
        foreach item [dict get $cell_shapes [$master getName]] {
            lassign $item name x0 y0 x1 y1
            set rect [odb::Rect]
            $rect init $x0 $y0 $x1 $y1
            $transform apply $rect
            take $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }

    # Leave the changed nets' pin windows open on M2 and M3
    set pins 0
    foreach net_name $changed_nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "guard: no net $net_name"
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        foreach box $boxes {
            incr pins
            dict for {name window} $::guard_pin_window {
                if {![dict exists $wanted $name]} {
                    continue
                }
                lassign [dict get $layers $name] layer horizontal lines reach end_room half
                lassign [lmap value $window {expr {round($value * $dbu)}}] across along
                lassign [expr {$horizontal ? [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] \
                    : [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]}] low high start end
                set candidates [dict get $wanted $name]
                lassign [line_range $candidates [expr {$low - $across}] [expr {$high + $across}]] first last
                for {set index $first} {$index <= $last} {incr index} {
                    dict lappend taken [list $name [lindex $candidates $index]] \
                        [list [expr {$start - $along}] [expr {$end + $along}]]
                }
            }
        }
    }
    rename take {}
    rename line_range {}

    # Block the free stretches of each wanted line
    set guards {}
    set counts [dict create]
    dict for {key wanted_spans} $spans {
        lassign $key name line
        lassign [dict get $layers $name] layer horizontal lines reach end_room half
        set blocked [expr {[dict exists $taken $key] ? [lsort -integer -index 0 [dict get $taken $key]] : {}}]

        # Join the wanted spans, then cut out every taken stretch
        set joined {}
        foreach span [lsort -integer -index 0 $wanted_spans] {
            lassign $span from to
            if {[llength $joined] && $from <= [lindex $joined end 1]} {
                lset joined end 1 [expr {max([lindex $joined end 1], $to)}]
            } else {
                lappend joined [list $from $to]
            }
        }
        foreach span $joined {
            lassign $span from to
            set cursor $from
            set free {}
            foreach interval $blocked {
                lassign $interval left right
                if {$right <= $cursor || $left >= $to} {
                    continue
                }
                if {$left - $cursor >= $end_room} {
                    lappend free [list $cursor $left]
                }
                set cursor [expr {max($cursor, $right)}]
            }
            if {$to - $cursor >= $end_room} {
                lappend free [list $cursor $to]
            }
            foreach stretch $free {
                lassign $stretch start end
                if {$horizontal} {
                    set box [list $start [expr {$line - $half}] $end [expr {$line + $half}]]
                } else {
                    set box [list [expr {$line - $half}] $start [expr {$line + $half}] $end]
                }
                set guard [odb::dbObstruction_create $block $layer {*}$box]
                $guard setEffectiveWidth [$layer getWidth]
                lappend guards $guard
                dict incr counts $name
            }
        }
    }
    set summary {}
    foreach name [dict keys $layers] {
        lappend summary "$name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]"
    }
    puts "guard: [llength $guards] blockages ([join $summary {, }]), $pins pins of [llength $changed_nets] changed nets left open"
    return $guards
}

proc release_clock_wires {guards} {
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
}

# Keep a free site on each side of every spare flop. Detailed placement
# holds padding only within the session that sets it.
proc pad_spare_flops {} {
    set flops [get_cells -quiet spare_*_flop*]
    if {[llength $flops]} {
        set_placement_padding -instances $flops -left 1 -right 1
    }
}

# Stop when a step has changed a spare cell. Every one keeps its master and
# stays FIXED, the gates and ties are dont_touch throughout, and the flops
# from the hold stage on, once their pins are connected.
proc check_spares {stage {flops_kept 0}} {
    set masters [dict create {*}$::spare_gates {*}$::spare_flops tie [lindex $::tie_low 0]]
    set gates [concat [dict keys [dict create {*}$::spare_gates]] tie]
    set modules [dict create]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> module role]} {
            continue
        }
        dict lappend modules $module $role
        set kept [expr {$role in $gates || $flops_kept}]
        if {![dict exists $masters $role] || [dict get $masters $role] ne [[$inst getMaster] getName]
                || [$inst getPlacementStatus] ni {FIRM LOCKED} || ($kept && ![$inst isDoNotTouch])} {
            lappend changed [$inst getName]
        }
    }
    dict for {module roles} $modules {
        if {[llength $roles] != [dict size $masters]} {
            lappend changed "spare_${module} ([llength $roles] cells)"
        }
    }
    puts "$stage: [dict size $modules] spare modules checked, [llength $changed] changed"
    if {![dict size $modules] || [llength $changed]} {
        error "$stage: spare cells missing or changed: [lrange $changed 0 9]"
    }
}

# The scan_en tree: every buffer reached from the port through buffers
# alone, one line each with its master and its input and output nets,
# root first. The enable pins below the leaves are not listed, because the
# tree step moves them between leaves.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_en tree: no scan_en port or net"
    }
    set lines {}
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
                [$net getITerms]] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend lines [list [$inst getName] [[$inst getMaster] getName] [$net getName] \
                [expr {$output eq "NULL" ? "-" : [$output getName]}]]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $lines
}

# Loads of the scan_en tree that are neither its buffers nor enable pins
proc scan_enable_strays {tree} {
    set block [ord::get_db_block]
    set buffers [dict create]
    foreach line $tree {
        dict set buffers [lindex $line 0] 1
    }
    set strays {}
    foreach net [concat [list [[$block findBTerm scan_en] getNet]] \
            [lmap line $tree {$block findNet [lindex $line 3]}]] {
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $buffers [$inst getName]]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ni {SE}} {
                lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $strays
}

# Keep the scan_en tree from repair. The layout tool's repair removes and
# rebuilds buffers that a script placed unless the timer's dont_touch holds
# them, and in 1.3 setup repair at placement took out the port buffer at the
# root and put a BUFx2 in its place.
proc keep_scan_enable_tree {} {
    set tree [scan_enable_tree]
    set_dont_touch [get_cells [lmap line $tree {lindex $line 0}]]
    set_dont_touch [get_nets [concat scan_en [lmap line $tree {lindex $line 3}]]]
    return $tree
}

# Stop when a step has changed the scan_en tree that it was given
proc check_scan_enable_tree {stage before} {
    set after [scan_enable_tree]
    set changed {}
    foreach line [concat $before $after] {
        if {($line in $before) != ($line in $after)} {
            lappend changed [lindex $line 0]
        }
    }
    set strays [scan_enable_strays $after]
    puts "$stage: scan_en tree of [llength $after] buffers, [llength [lsort -unique $changed]] changed,\
        [llength $strays] other loads"
    if {[llength $changed] || [llength $strays]} {
        error "$stage: scan_en tree changed: [lrange [lsort -unique $changed] 0 9] [lrange $strays 0 9]"
    }
}
