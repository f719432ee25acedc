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
