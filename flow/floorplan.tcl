# Robin-BTB floorplan

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the synthesized netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Odb escapes the brackets of flattened names
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Measure the cells with every flop counted as its scan twin
set twin_of [dict create {*}$scan_flop_twins]
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width [um [$master getWidth]]
        set height [um [$master getHeight]]
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) \
            - $width * $height}]
        lappend macros $inst
        continue
    }
    if {[dict exists $twin_of [$master getName]]} {
        set master [$db findMaster [dict get $twin_of [$master getName]]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2 in %d instances" \
    $cell_area $macro_area [llength $macros]]

# Sort the macros into columns of one target word's height, bank by bank
# from west to east: ways 0 and 1 stacked, the target word, ways 2 and 3
set banks [dict create]
foreach inst $macros {
    set name [plain_name $inst]
    if {![regexp {^u_bank\[(\d+)\]} $name -> bank]} {
        error "macro $name belongs to no bank"
    }
    if {[regexp {u_way\[(\d+)\]} $name -> way]} {
        dict set banks $bank way$way $inst
    } else {
        dict set banks $bank target $inst
    }
}
if {[dict size $banks] != 4} {
    error "expected four banks of macros, found [dict size $banks]"
}
set columns {}
foreach bank [lsort -integer [dict keys $banks]] {
    foreach group {{way0 way1} {target} {way2 way3}} {
        lappend columns [lmap slot $group { dict get $banks $bank $slot }]
    }
}
set column_width 0.0
set column_height 0.0
foreach column $columns {
    set height 0.0
    foreach inst $column {
        set master [$inst getMaster]
        set column_width [expr {max($column_width, [um [$master getWidth]])}]
        set height [expr {$height + [um [$master getHeight]]}]
    }
    set column_height [expr {max($column_height, $height)}]
}
set pairs [expr {[llength $columns] / 2}]

# Step macros by 8 sites (0.432 um), a multiple of both the site and the M5 pitch
set macro_step [expr {$site_width * 8}]

# Size the core from the measured area at the starting utilization, and no
# narrower than the columns with channels of 8 um
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set columns_width [expr {[llength $columns] * $column_width + ($pairs - 1) * 2 * $macro_halo}]
set core_width [expr {max($core_width, $columns_width + $pairs * 8.0)}]
set core_width [snap_up $core_width $macro_step]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]

# Take the outline frozen with the RTL, which must still hold the columns
set area_width $core_width
set area_height $core_height
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
    if {$core_width < $columns_width + $pairs * 8.0} {
        error "frozen core is narrower than the macro columns and their channels"
    }
}
puts [format "floorplan: outline from the area %.3f x %.3f um, used %.3f x %.3f um, starting utilization %.1f%%" \
    $area_width $area_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep a strip of rows along the north edge for the reset register and the
# ends of the scan chains, and at least 20 um at the south edge for the port
# pipelines and the update queue
set north_strip [snap_up [expr {$macro_halo + 4.0}] $row_height]
set stack [expr {$north_strip + $column_height + $macro_halo + 20.0}]
if {$core_height < $stack} {
    if {[llength $frozen_core]} {
        error "frozen core is lower than the macro columns and their strips"
    }
    set core_height [snap_up $stack $row_height]
}

# Share the rest of the width out to one channel a facing pair
set channel [snap_down [expr {($core_width - $columns_width) / $pairs}] $site_width]
set free_area [expr {$core_width * $core_height - $macro_area - $halo_area}]
set density [expr {$cell_area / $free_area}]
puts [format "floorplan: core %.3f x %.3f um, %d columns, channels %.2f um, south strip %.2f um, density %.2f" \
    $core_width $core_height [llength $columns] $channel \
    [expr {$core_height - $north_strip - $column_height}] $density]

# Make the die, rows and tracks
set core_x $core_margin_x
set core_y $core_margin_y
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the offset from a pin centre to the next track of a layer, in dbu
proc track_offset {layer direction pin} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    return [expr {($pin - [lindex $tracks 0]) % $pitch}]
}

# Put a macro on the placement grid with its pins on M4 tracks. The pins lie
# on its west or east edge, 0.288 um apart, so one row step of the right
# size puts them all on tracks.
proc place_on_grid {inst x y orient} {
    global site_width row_height core_x core_y
    set x [expr {$core_x + [snap_down [expr {$x - $core_x}] $site_width]}]
    set y [expr {$core_y + [snap_down [expr {$y - $core_y}] $row_height]}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            break
        }
    }
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set down 0} {$down < 16} {incr down} {
        if {[track_offset M4 y [expr {$pin_y - [dbu [expr {$down * $row_height}]]}]] == 0} {
            break
        }
    }
    if {$down == 16} {
        error "no row puts the pins of [plain_name $inst] on M4 tracks"
    }
    $inst setLocation [dbu $x] [dbu [expr {$y - $down * $row_height}]]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [plain_name $inst] $orient \
        [um [$box xMin]] [um [$box yMin]]]
    return [um [$box yMin]]
}

# Place the columns upright in facing pairs from west to east. MY turns the
# pin edge east and R0 keeps it west, so the two columns of a pair face each
# other across a channel, and neighbouring pairs stand back to back.
set top [expr {$core_y + $core_height - $north_strip}]
set x $core_x
set bottom $top
set channels {}
for {set index 0} {$index < [llength $columns]} {incr index} {
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    set y $top
    foreach inst [lindex $columns $index] {
        set height [um [[$inst getMaster] getHeight]]
        set y [place_on_grid $inst $x [expr {$y - $height}] $orient]
        set bottom [expr {min($bottom, $y)}]
    }
    if {$index % 2} {
        set x [expr {$x + $column_width + 2 * $macro_halo}]
    } else {
        lappend channels [expr {$x + $column_width}]
        set x [expr {$x + $column_width + $channel}]
    }
}

# Keep random logic of the south strip out of the channel mouths
set mouth 6.0
foreach left $channels {
    create_blockage -soft -region [list [expr {$left + $macro_halo}] [expr {$bottom - $mouth}] \
        [expr {$left + $channel - $macro_halo}] [expr {$bottom + $mouth}]]
}

# Cut the rows around the macro halos and insert the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Collect one interface in the fetch unit's order, each bus LSB first.
proc interface_pins {prefix fields} {
    set pins {}
    foreach field $fields {
        set name ${prefix}_$field
        if {[$::block findBTerm $name] ne "NULL"} {
            lappend pins $name
            continue
        }
        set bits {}
        foreach bterm [$::block getBTerms] {
            if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
                lappend bits $bit
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        foreach bit [lsort -integer $bits] {
            lappend pins "$name\[$bit\]"
        }
    }
    return $pins
}

set front_pins {}
set update_pins {}
set flush_pins {}
foreach {prefix fields} $south_pin_order {
    switch -glob $prefix {
        update* { lappend update_pins {*}[interface_pins $prefix $fields] }
        flush { lappend flush_pins {*}[interface_pins $prefix $fields] }
        default { lappend front_pins {*}[interface_pins $prefix $fields] }
    }
}

# Place the wide interfaces on the south edge, west to east, with the lookup
# and prediction pins at the centre of the port pipelines. The update pins
# leave free edge on their east side for the pin move of the ECO.
set span [expr {([llength $front_pins] + [llength $update_pins] + [llength $flush_pins]) \
    * $south_pin_pitch + $eco_pin_room}]
set x [expr {$die_width / 2 - [llength $front_pins] * $south_pin_pitch / 2}]
set x [expr {min($x, $die_width - $core_margin_x - 2.0 - $span)}]
foreach pin [concat $front_pins $update_pins] {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pin_pitch}]
}
set x [expr {$x + $eco_pin_room}]
foreach pin $flush_pins {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pin_pitch}]
}

# Place clock, reset and scan on the north edge with the clock at the centre
set west [concat [interface_pins scan {in}] scan_en rst_n]
set east [interface_pins scan {out}]
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $centre $die_height] -force_to_die_boundary
set x $centre
foreach pin [lreverse $west] {
    set x [expr {$x - $north_pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}
set x $centre
foreach pin $east {
    set x [expr {$x + $north_pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap in the scan flops and build the power grid
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# Save the floorplan
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
