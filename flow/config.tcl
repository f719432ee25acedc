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
set spare_flop_cell_reach 50.0

# ECO routes: on each clock layer, the spacing from which the extraction
# rules give two wires no coupling capacitance
set clock_guard {M4 0.24 M5 0.24 M6 0.288 M7 0.288}

# Block the room beside every clock wire on its own layer while an ECO
# routes, and return the blockages. The clock's M1 to M3 pin stubs stay
# open, because their blockages would close the pins of cells beside them.
proc guard_clock_wires {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach [dict create]
    foreach {layer distance} $::clock_guard {
        dict set reach $layer [expr {round($distance * $dbu)}]
    }
    set guards {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {![dict exists $reach [$layer getName]]} {
                continue
            }
            set d [dict get $reach [$layer getName]]
            lappend guards [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $d}] \
                [expr {[$shape yMin] - $d}] [expr {[$shape xMax] + $d}] [expr {[$shape yMax] + $d}]]
        }
    }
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
