# Robin-BTB metal-only revision

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the base layout at the slow corner for setup and the fast one for hold
set fast_libs [string map {_SS_ _FF_} $slow_libs]
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $::env(BASE_DB)
set scan_enable_built [keep_scan_enable_tree]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
define_process_corner -ext_model_index 0 X

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

proc wire_sign {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    list [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Read the patch, a JSON file, into dicts and lists. The layout tool has no
# JSON package, and the patch holds only objects, arrays and strings.
set json_token {"(?:[^"\\]|\\.)*"|-?[0-9][0-9.eE+-]*|true|false|null|[][{}:,]}

proc json_value {tokens name} {
    upvar $name index
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
        "\{" - "\[" {
            set object [expr {$token eq "\{"}]
            set close [expr {$object ? "\}" : "\]"}]
            set value {}
            if {[lindex $tokens $index] eq $close} {
                incr index
                return $value
            }
            while {1} {
                if {$object} {
                    lappend value [json_value $tokens index]
                    if {[lindex $tokens $index] ne ":"} {
                        error "meco: the patch has no ':' after key [lindex $value end]"
                    }
                    incr index
                }
                lappend value [json_value $tokens index]
                set token [lindex $tokens $index]
                incr index
                if {$token eq $close} {
                    return $value
                }
                if {$token ne ","} {
                    error "meco: the patch has '$token' where ',' or '$close' belongs"
                }
            }
        }
        true {
            return 1
        }
        false - null {
            return 0
        }
        default {
            if {[string index $token 0] eq "\""} {
                return [subst -nocommands -novariables [string range $token 1 end-1]]
            }
            if {[string is double -strict $token]} {
                return $token
            }
            error "meco: the patch has '$token' where a value belongs"
        }
    }
}

set patch_file $::env(PATCH)
set file [open $patch_file]
set text [read $file]
close $file
if {[string trim [regsub -all $json_token $text ""]] ne ""} {
    error "meco: $patch_file holds text that is not JSON"
}
set tokens [regexp -all -inline $json_token $text]
set index 0
set patch [json_value $tokens index]
if {$index != [llength $tokens]} {
    error "meco: $patch_file holds more than one value"
}
foreach key [dict keys $patch] {
    if {$key ni {flops gates rewire}} {
        error "meco: unknown key $key in $patch_file"
    }
}
foreach key {flops gates rewire} {
    if {![dict exists $patch $key]} {
        dict set patch $key {}
    }
}
puts "meco: patch $patch_file with [llength [dict get $patch flops]] flops,\
    [llength [dict get $patch gates]] gates and [llength [dict get $patch rewire]] rewired pins"

# Record every cell of the base, fill included, and the supply wires
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

proc supply_wires {} {
    set boxes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend boxes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $boxes]
}
set base_supply [supply_wires]
puts "meco: base has [dict size $base] cells with fill, [llength $base_supply] supply wire shapes"

# Find the clock nets and hold them, as the ECO revision does: dont_touch,
# and wire type FIXED, which the router leaves as it is
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] [list [$net getWireType] [wire_data $net]]
    }
}
if {![dict size $clock_nets]} {
    error "meco: the base layout has no clock net"
}
set_dont_touch [get_nets [dict keys $clock_nets]]
puts "meco: [dict size $clock_nets] clock nets held"

# Find the nets by their names in the database. A name from a netlist may
# carry escaped brackets, or lack them.
proc find_net {name} {
    foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc find_inst {name} {
    foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc is_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

# Find the spare cells by master. A spare is free while its data inputs are
# on a tie and, for a gate, its output is open.
set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
if {![dict size $spares]} {
    error "meco: the base layout has no spare cells"
}

proc is_flop {master} {
    expr {[$master isSequential]}
}

proc data_inputs {master} {
    if {[is_flop $master]} {
        return D
    }
    signal_pins $master INPUT
}

# Leave out the spare cells whose pins the router could not reach in an
# earlier attempt
set avoid {}
if {[info exists ::env(AVOID)] && [file exists $::env(AVOID)]} {
    set file [open $::env(AVOID)]
    set avoid [split [string trim [read $file]]]
    close $file
    puts "meco: [llength $avoid] spare cells left out after an earlier attempt: [join $avoid {, }]"
}

proc is_free {inst} {
    if {[lsearch -exact $::avoid [$inst getName]] >= 0} {
        return 0
    }
    set master [$inst getMaster]
    foreach pin [data_inputs $master] {
        if {![is_tie [[$inst findITerm $pin] getNet]]} {
            return 0
        }
    }
    if {![is_flop $master]} {
        foreach pin [signal_pins $master OUTPUT] {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                return 0
            }
        }
    }
    return 1
}

dict for {master insts} $spares {
    if {![llength [data_inputs [[ord::get_db] findMaster $master]]]} {
        dict unset spares $master
        continue
    }
    set free {}
    foreach inst $insts {
        if {[is_free $inst]} {
            lappend free $inst
        }
    }
    dict set spares $master $free
    puts "meco: [llength $free] of [llength $insts] spare $master free"
}

# Check every patch item against its master, and find the driver of each
# new net. Items without an id are named by their place in the patch.
set items {}
set drivers [dict create]
foreach kind {flops gates} {
    set count 0
    foreach item [dict get $patch $kind] {
        foreach key {cell inputs outputs} {
            if {![dict exists $item $key]} {
                error "meco: a patch item has no $key: $item"
            }
        }
        if {![dict exists $item id]} {
            dict set item id [string index $kind 0]$count
        }
        incr count
        set id [dict get $item id]
        if {[dict exists $items $id]} {
            error "meco: the patch holds two items $id"
        }
        set master [[ord::get_db] findMaster [dict get $item cell]]
        if {$master eq "NULL"} {
            error "meco: $id needs [dict get $item cell], which no library holds"
        }
        if {[is_flop $master] != ($kind eq "flops")} {
            error "meco: $id of the patch's $kind is a [dict get $item cell]"
        }
        set outputs [expr {[is_flop $master] ? "QN" : [signal_pins $master OUTPUT]}]
        if {[lsort [dict keys [dict get $item inputs]]] ne [data_inputs $master]} {
            error "meco: $id connects [lsort [dict keys [dict get $item inputs]]], not the inputs\
                [data_inputs $master] of [dict get $item cell]"
        }
        if {[lsort [dict keys [dict get $item outputs]]] ne $outputs} {
            error "meco: $id connects [lsort [dict keys [dict get $item outputs]]], not the output $outputs"
        }
        dict for {pin name} [dict get $item outputs] {
            if {![string match meco_* $name]} {
                error "meco: $id drives $name, which is not a new meco_ net"
            }
            if {[dict exists $drivers $name]} {
                error "meco: $name has two drivers, [dict get $drivers $name] and $id"
            }
            dict set drivers $name $id
        }
        lappend items $id $item
    }
}

# Check each net that the patch names: a new one must have a driver in the
# patch, an existing one must exist and carry no clock
proc check_net {name user} {
    if {[string match meco_* $name]} {
        if {![dict exists $::drivers $name]} {
            error "meco: $user reads $name, which no patch item drives"
        }
        return
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "meco: $user reads $name, which the base layout does not hold"
    }
    if {[$net getSigType] ne "SIGNAL"} {
        error "meco: $user reads $name, a [string tolower [$net getSigType]] net"
    }
}
dict for {id item} $items {
    dict for {pin name} [dict get $item inputs] {
        check_net $name "$id/$pin"
    }
}

# Check the rewired pins: base inputs that are no clock pins and sit on no
# clock net
set rewires {}
foreach rewire [dict get $patch rewire] {
    foreach key {inst pin net} {
        if {![dict exists $rewire $key]} {
            error "meco: a rewire has no $key: $rewire"
        }
    }
    set inst [find_inst [dict get $rewire inst]]
    if {$inst eq "NULL"} {
        error "meco: rewired cell [dict get $rewire inst] is not in the base layout"
    }
    set pin [dict get $rewire pin]
    set iterm [$inst findITerm $pin]
    set where "[$inst getName]/$pin"
    if {$iterm eq "NULL"} {
        error "meco: rewired pin $where does not exist"
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        error "meco: rewired pin $where is no data input"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && ([$old getSigType] ne "SIGNAL" || [dict exists $clock_nets [$old getName]])} {
        error "meco: rewired pin $where is on the [string tolower [$old getSigType]] net [$old getName]"
    }
    if {[string match spare_* [$inst getName]]} {
        error "meco: rewired pin $where belongs to a spare cell"
    }
    check_net [dict get $rewire net] "rewire $where"
    lappend rewires [list $inst $iterm [dict get $rewire net]]
}

# The pin positions that an item connects to: the drivers of the existing
# nets that it reads, the rewired pins on the net that it drives, and the
# items already mapped on either side
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [inst_center [$iterm getInst]]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return {}
}

# Find the items on paths that go on through base logic in the same cycle:
# those that drive a rewired pin of a gate, and those that drive such items
# through gates. The rest end at a register's data pin within the cycle, so
# they have most of it to spare.
set critical [dict create]
foreach rewire $rewires {
    lassign $rewire inst iterm name
    if {![regexp {^(SDF|DFF|fakeram)} [[$inst getMaster] getName]]} {
        dict set critical [dict get $drivers $name] 1
    }
}
set grown 1
while {$grown} {
    set grown 0
    dict for {id item} $items {
        if {![dict exists $critical $id] || [dict exists $item register]} {
            continue
        }
        foreach name [dict values [dict get $item inputs]] {
            if {[dict exists $drivers $name] && ![dict exists $critical [dict get $drivers $name]]} {
                dict set critical [dict get $drivers $name] 1
                set grown 1
            }
        }
    }
}
puts "meco: [dict size $critical] of [dict size $items] items on paths through base logic: [lsort [dict keys $critical]]"

# The positions that an item connects to: the drivers of the existing nets
# that it reads, the rewired pins on the net that it drives, and the items
# already mapped on either side. An item on a path through base logic looks
# only at what lies on such paths. A new register waits until what it drives
# is mapped, and goes beside it if that lies on such a path. At 1.2 GHz the
# port off flops, placed by their inputs, drove 80 um of wire to the gates
# that they hold, and one inverter, placed between its loads, sent a bank
# request 50 um west and back (166 to 193 ps short).
set mapped [dict create]
proc anchors {id item} {
    set points {}
    set output [lindex [dict values [dict get $item outputs]] 0]
    set critical [dict exists $::critical $id]
    foreach rewire $::rewires {
        lassign $rewire inst iterm name
        if {$name eq $output && (!$critical || ![regexp {^(SDF|DFF|fakeram)} [[$inst getMaster] getName]])} {
            lappend points [inst_center $inst]
        }
    }
    dict for {other other_item} $::items {
        if {[dict exists $::mapped $other] && $output in [dict values [dict get $other_item inputs]]
                && (!$critical || [dict exists $::critical $other])} {
            lappend points [inst_center [dict get $::mapped $other]]
        }
    }
    if {[dict exists $item register]} {
        if {![llength $points] && !$::flop_inputs} {
            return {}
        }
        if {$critical && [llength $points]} {
            return $points
        }
    }
    return [concat [input_anchors $item] $points]
}

proc input_anchors {item} {
    set points {}
    dict for {pin name} [dict get $item inputs] {
        if {[string match meco_* $name]} {
            set driver [dict get $::drivers $name]
            if {[dict exists $::mapped $driver]} {
                lappend points [inst_center [dict get $::mapped $driver]]
            }
        } else {
            lappend points {*}[driver_point [find_net $name]]
        }
    }
    return $points
}

# Map each item onto the nearest free spare of its master, items with pins
# in the base first, then those that only new nets tie to mapped neighbours.
# Modules are spread so that every cell lies within 25 um of one, so a spare
# beyond 60 um means that the modules near the change are used up.
set reach [expr {60.0 * $dbu}]
set report [open $out_dir/spares.tsv w]
puts $report "item\tcell\tspare\tx_um\ty_um\tcentroid_um"
set pending [dict keys $items]
set flop_inputs 0
while {[llength $pending]} {
    set waiting {}
    foreach id $pending {
        set item [dict get $items $id]
        set points [anchors $id $item]
        if {![llength $points]} {
            lappend waiting $id
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set cell [dict get $item cell]
        set best NULL
        set best_distance inf
        foreach inst [expr {[dict exists $spares $cell] ? [dict get $spares $cell] : {}}] {
            lassign [inst_center $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "meco: no free spare $cell is left for $id"
        }
        if {$best_distance > $reach} {
            error "meco: the nearest free spare $cell for $id, [$best getName], lies [um $best_distance] um from\
                its pins at [um $x] [um $y], beyond [um $reach] um"
        }
        dict set mapped $id $best
        dict set spares $cell [lsearch -all -inline -not -exact [dict get $spares $cell] $best]
        lassign [inst_center $best] spare_x spare_y
        set label $id
        if {[dict exists $item register]} {
            append label " ([dict get $item register])"
        }
        puts "meco: spare $label $cell on [$best getName] at [um $spare_x] [um $spare_y] um,\
            [um $best_distance] um from its pins"
        puts $report "$id\t$cell\t[$best getName]\t[um $spare_x]\t[um $spare_y]\t[um $best_distance]"
    }
    if {[llength $waiting] == [llength $pending]} {
        if {!$flop_inputs} {
            set flop_inputs 1
            continue
        }
        error "meco: [join $waiting {, }] connect to no base pin and no mapped item"
    }
    set pending $waiting
}
close $report

# List the flops taken into use, which must stay on their scan chains
set file [open $out_dir/spare_flops.txt w]
dict for {id inst} $mapped {
    if {[is_flop [$inst getMaster]]} {
        puts $file [$inst getName]
    }
}
close $file

global_route -start_incremental

# Create the new nets. A flop drives its new net through the QN net that it
# already has, because that net carries the scan chain on to the next flop.
set changed [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] $net
    }
}

set nets [dict create]
set created 0
dict for {name id} $drivers {
    set inst [dict get $mapped $id]
    set pin [lindex [dict keys [dict get $items $id outputs]] 0]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[is_flop [$inst getMaster]] && $net ne "NULL"} {
        puts "meco: $name is [$net getName], the scan net of [$inst getName]"
    } else {
        if {$net ne "NULL"} {
            $inst setDoNotTouch 0
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                puts "meco: removing the open net [$net getName] of [$inst getName]/$pin"
                odb::dbNet_destroy $net
            }
        }
        if {[$block findNet $name] ne "NULL"} {
            error "meco: the base layout already has a net $name"
        }
        set net [odb::dbNet_create $block $name]
        incr created
    }
    dict set nets $name $net
}

proc net_of {name} {
    if {[string match meco_* $name]} {
        return [dict get $::nets $name]
    }
    find_net $name
}

# Connect the spares: cut each used input from its tie and put it on its
# net. The database refuses to connect pins of a dont_touch cell, so the
# used spares lose dont_touch until they are connected. A module's tie net
# keeps its wire, and only the pieces that lead to its cut pins go.
proc is_spare_tie {net} {
    expr {[string match spare_*_low [$net getName]] && [is_tie $net]}
}

proc pin_boxes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $box
            lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set cut_pins [dict create]
set cut_count [dict create]
proc reconnect {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach each [list $old $net] {
        if {$each ne "NULL" && [$each isDoNotTouch]} {
            $each setDoNotTouch 0
            lappend held $each
        }
    }
    if {$old ne "NULL" && [is_spare_tie $old]} {
        dict lappend ::cut_pins [$old getName] {*}[pin_boxes $iterm]
        dict incr ::cut_count [$old getName]
    } else {
        touch $old
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach each $held {
        $each setDoNotTouch 1
    }
    touch $net
}

dict for {id inst} $mapped {
    $inst setDoNotTouch 0
    set item [dict get $items $id]
    dict for {pin name} [dict get $item inputs] {
        reconnect [$inst findITerm $pin] [net_of $name]
    }
    dict for {pin name} [dict get $item outputs] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            reconnect $iterm [net_of $name]
        }
        touch [$iterm getNet]
    }
}

# Move the rewired pins onto their nets
foreach rewire $rewires {
    lassign $rewire inst iterm name
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    reconnect $iterm [net_of $name]
    $inst setDoNotTouch $held
}

# Give the used spares dont_touch back
dict for {id inst} $mapped {
    $inst setDoNotTouch 1
}

# Trim the tie nets of the used modules instead of routing them again.
# Each wire is decoded into segments, vias and patches, and every piece
# that touches a cut pin goes, with every piece that then leads nowhere.
# What is left must still join the tie cell to every pin that stays on it.
# The trimmed wire keeps wire type ROUTED, so the router may move it to make
# way. Held as FIXED it covered the only free M2 track over the cut pins of
# spare_24_inv0, and the router found no way into them.
proc wire_items {wire} {
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
    while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch -- $opcode {
            PATH {
                set layer [$decoder getLayer]
                set type [$decoder getWireType]
                set point {}
            }
            POINT {
                set next [$decoder getPoint]
                if {[llength $point]} {
                    lappend items [list segment [$layer getName] $type {*}$point {*}$next]
                }
                set point $next
            }
            TECH_VIA {
                set via [$decoder getTechVia]
                lappend items [list via [$layer getName] $type {*}$point [$via getName]]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            RECT {
                lappend items [list rect [$layer getName] $type {*}$point {*}[$decoder getRect]]
            }
            default {
                error "the wire holds a $opcode item, which the trim does not read"
            }
        }
    }
    return $items
}

# Return the shapes of a wire item as layer and box
proc item_boxes {item} {
    set tech [[ord::get_db] getTech]
    lassign $item kind layer type x y
    switch -- $kind {
        segment {
            lassign [lrange $item 5 6] x2 y2
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
            return [list [list $layer [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
                [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]]
        }
        via {
            set boxes {}
            foreach box [[$tech findVia [lindex $item 5]] getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            return $boxes
        }
        rect {
            lassign [lrange $item 5 8] x1 y1 x2 y2
            return [list [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
        }
    }
}

proc touches {boxes others} {
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        foreach other $others {
            lassign $other other_layer u1 v1 u2 v2
            if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                return 1
            }
        }
    }
    return 0
}

# Return the two nodes of an item, a patch's node twice
proc item_nodes {item} {
    lassign $item kind layer type x y
    switch -- $kind {
        segment {
            return [list "$layer $x $y" "$layer [lindex $item 5] [lindex $item 6]"]
        }
        via {
            set via [[[ord::get_db] getTech] findVia [lindex $item 5]]
            return [list "[[$via getBottomLayer] getName] $x $y" "[[$via getTopLayer] getName] $x $y"]
        }
        rect {
            return [list "$layer $x $y" "$layer $x $y"]
        }
    }
}

# Split each segment at the nodes that lie inside it, so that a branch
# from its middle is seen
proc split_segments {items} {
    set nodes [dict create]
    foreach item $items {
        foreach node [item_nodes $item] {
            dict set nodes $node 1
        }
    }
    set result {}
    foreach item $items {
        lassign $item kind layer type x1 y1 x2 y2
        if {$kind ne "segment"} {
            lappend result $item
            continue
        }
        set stops [list [list $x1 $y1] [list $x2 $y2]]
        foreach node [dict keys $nodes] {
            lassign $node node_layer x y
            if {$node_layer eq $layer && (($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
                    || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)))} {
                lappend stops [list $x $y]
            }
        }
        set stops [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] -unique $stops]
        for {set index 1} {$index < [llength $stops]} {incr index} {
            lappend result [list segment $layer $type {*}[lindex $stops $index-1] {*}[lindex $stops $index]]
        }
    }
    return $result
}

proc group_root {name member} {
    upvar $name group
    while {[dict exists $group $member] && [dict get $group $member] ne $member} {
        set member [dict get $group $member]
    }
    return $member
}

# Return the items of the net's wire that its pins still need, or an error
# when they do not connect every pin that is left
proc trim_items {net cut} {
    set items [split_segments [wire_items [$net getWire]]]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_boxes $iterm]
    }
    set kept {}
    set anchors {}
    foreach item $items {
        set boxes [item_boxes $item]
        if {[touches $boxes $cut]} {
            continue
        }
        set touched {}
        set index 0
        foreach pin $pins {
            if {[touches $boxes $pin]} {
                lappend touched $index
            }
            incr index
        }
        lappend kept $item
        lappend anchors $touched
    }

    # Drop pieces with an open end until none is left. A patch joins
    # nothing, so it stays only where a wire or via of the net ends.
    set changed 1
    while {$changed} {
        set changed 0
        set degree [dict create]
        foreach item $kept {
            if {[lindex $item 0] ne "rect"} {
                foreach node [item_nodes $item] {
                    dict incr degree $node
                }
            }
        }
        set next {}
        set next_anchors {}
        foreach item $kept touched $anchors {
            lassign [item_nodes $item] first second
            if {[lindex $item 0] eq "rect"} {
                set open [expr {![dict exists $degree $first]}]
            } else {
                set open [expr {![llength $touched] && ([dict get $degree $first] == 1 || [dict get $degree $second] == 1)}]
            }
            if {$open} {
                set changed 1
                continue
            }
            lappend next $item
            lappend next_anchors $touched
        }
        set kept $next
        set anchors $next_anchors
    }

    # Check that the pieces left join every pin, through shared nodes or a
    # shared pin
    if {[llength $pins] < 2} {
        return {}
    }
    set group [dict create]
    foreach item $kept touched $anchors {
        set members [item_nodes $item]
        foreach pin $touched {
            lappend members "pin $pin"
        }
        set first [group_root group [lindex $members 0]]
        dict set group $first $first
        foreach member [lrange $members 1 end] {
            set other [group_root group $member]
            dict set group $other $first
        }
    }
    set roots {}
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {![dict exists $group "pin $index"]} {
            set iterm [lindex [$net getITerms] $index]
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no wire left"
        }
        lappend roots [group_root group "pin $index"]
    }
    if {[llength [lsort -unique $roots]] != 1} {
        error "the wire left on [$net getName] falls into [llength [lsort -unique $roots]] parts"
    }
    return $kept
}

proc write_items {wire items} {
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        lassign $item kind layer type x y
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x $y
        switch -- $kind {
            segment {
                $encoder addPoint [lindex $item 5] [lindex $item 6]
            }
            via {
                $encoder addTechVia [$tech findVia [lindex $item 5]]
            }
            rect {
                $encoder addRect {*}[lrange $item 5 8]
            }
        }
    }
    $encoder end
}

set trimmed [dict create]
dict for {name cut} $cut_pins {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        touch $net
        continue
    }
    if {[catch {
        set count [llength [wire_items $wire]]
        set kept [trim_items $net $cut]
    } reason]} {
        puts "meco: tie net $name routed again, because $reason"
        touch $net
        continue
    }
    if {[llength $kept]} {
        write_items $wire $kept
    } else {
        odb::dbWire_destroy $wire
    }
    dict set trimmed $name [wire_sign $net]
    puts "meco: tie net $name trimmed, [dict get $cut_count $name] pins cut, [llength $kept] of $count\
        wire pieces kept for [llength [$net getITerms]] pins"
}
puts "meco: [dict size $trimmed] tie nets trimmed: [join [lsort [dict keys $trimmed]] {, }]"

# Check that no clock net changed and that every patch pin is connected as
# asked
dict for {name net} $changed {
    if {[dict exists $clock_nets $name] || [$net getSigType] ne "SIGNAL"} {
        error "meco: the patch changes the [string tolower [$net getSigType]] net $name"
    }
}
dict for {id inst} $mapped {
    set item [dict get $items $id]
    dict for {pin name} [dict merge [dict get $item inputs] [dict get $item outputs]] {
        if {[[$inst findITerm $pin] getNet] ne [net_of $name]} {
            error "meco: [$inst getName]/$pin of $id is not on $name"
        }
    }
}
puts "meco: $created nets created, [dict size $changed] nets changed"
puts "meco: changed nets [join [lsort [dict keys $changed]] {, }]"

# Free the signal nets whose M1 to M3 wires pass within 1 um of a used
# spare cell. Other nets hold most of the M2 tracks over a module, so the
# new nets met each other on the last free track there in 1.3, and only
# moving a neighbour makes room. Clock nets stay held.
set spare_boxes {}
dict for {id inst} $mapped {
    set box [$inst getBBox]
    set margin [expr {round(1.0 * $dbu)}]
    lappend spare_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc near_spares {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2 M3}} {
            continue
        }
        foreach box $::spare_boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                return 1
            }
        }
    }
    return 0
}
set freed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $changed $name] || [dict exists $trimmed $name]
            || [dict exists $clock_nets $name] || ![near_spares $net]} {
        continue
    }
    dict set freed $name [wire_sign $net]
}
puts "meco: [dict size $freed] nets near the used spares left free to move"

# Hold every other net but the trimmed ties and the freed nets as it is
# drawn. The router leaves a net of wire type FIXED alone, and it would
# otherwise move wires of the base to make way. Clock nets keep their wire
# data for the comparison, the rest a summary.
set held_nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $name] || [dict exists $trimmed $name]
            || [dict exists $freed $name]} {
        continue
    }
    dict set held_nets $name [list [$net getWireType] [wire_sign $net]]
    $net setWireType FIXED
}

# Lock every cell that is only placed while the router runs
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Route the changed nets again
set layers_before [dict create]
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}
dict for {name net} $changed {
    dict set layers_before $name [wire_layers $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Keep the changed wires out of the clock wires' coupling reach on the
# clock layers, by blockages around every clock wire while they are
# routed. Three times the layers' spacing on the changed nets left 0.8 ps
# of coupling on a clock leaf.
set guards [guard_clock_wires [concat [dict keys $changed] [dict keys $trimmed] [dict keys $freed]]]
puts "meco: [llength $guards] blockages beside the clock wires"
global_route -end_incremental
file delete $out_dir/drc.rpt
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 64 -verbose 1
release_clock_wires $guards
set violations 0
set file [open $out_dir/drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $file
puts "meco: $violations router DRC violations"

# Stop before extraction, which refuses a short, and name the used spare
# cells within 1 um of a violation for the next attempt
if {$violations} {
    set boxes {}
    set file [open $out_dir/drc.rpt]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $file
    set next $avoid
    foreach inst [dict values $mapped] {
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation x1 y1 x2 y2
            if {[um [$box xMin]] - 1.0 <= $x2 && [um [$box xMax]] + 1.0 >= $x1
                    && [um [$box yMin]] - 1.0 <= $y2 && [um [$box yMax]] + 1.0 >= $y1} {
                lappend next [$inst getName]
                break
            }
        }
    }
    set file [open $out_dir/avoid.txt w]
    puts $file [join [lsort -unique $next] " "]
    close $file
    puts "meco: spare cells beside the violations: [join [lsort -unique $next] {, }]"
    error "meco: FAIL $violations router DRC violations"
}


# Give every cell its own status back
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name]} {
        $inst setPlacementStatus [lindex [dict get $base $name] 4]
    }
}

# Give the held nets their wire types back and find any that the router
# redrew
set redrawn {}
set clock_redrawn {}
dict for {name was} $held_nets {
    set net [$block findNet $name]
    $net setWireType [lindex $was 0]
    if {[dict exists $clock_nets $name]} {
        if {[wire_data $net] ne [lindex [dict get $clock_nets $name] 1]} {
            lappend clock_redrawn $name
        }
    } elseif {[wire_sign $net] ne [lindex $was 1]} {
        lappend redrawn $name
    }
}
puts "meco: [llength $clock_redrawn] of [dict size $clock_nets] clock nets and [llength $redrawn] other\
    unchanged nets redrawn"
set moved_ties {}
dict for {name sign} $trimmed {
    if {[wire_sign [$block findNet $name]] ne $sign} {
        lappend moved_ties $name
    }
}
puts "meco: [llength $moved_ties] of [dict size $trimmed] trimmed tie nets moved by the router\
    ([join $moved_ties {, }])"
set moved_nets {}
dict for {name sign} $freed {
    if {[wire_sign [$block findNet $name]] ne $sign} {
        lappend moved_nets $name
    }
}
puts "meco: [llength $moved_nets] of [dict size $freed] freed nets moved by the router\
    ([join [lrange $moved_nets 0 9] {, }])"
set file [open $out_dir/moved_nets.txt w]
puts $file [join $moved_nets \n]
close $file

# List the layers of the changed nets' old and new wires
set metals [dict create]
set cuts [dict create]
set unrouted {}
dict for {name net} $changed {
    set after [wire_layers $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![llength $after] && $pins > 1} {
        lappend unrouted $name
    }
    foreach layer [lsort -unique [concat [dict get $layers_before $name] $after]] {
        set type [[[$block getTech] findLayer $layer] getType]
        if {$type eq "CUT"} {
            dict incr cuts $layer
        } else {
            dict incr metals $layer
        }
    }
}
puts "meco: changed nets on metal [lsort [dict keys $metals]], vias [lsort [dict keys $cuts]]"
set supply_hit {}
foreach layer [concat [dict keys $metals] [dict keys $cuts]] {
    if {$layer in {M8 M9 V7 V8}} {
        lappend supply_hit $layer
    }
}

# Compare every cell with the base: none may be added, removed, moved,
# resized, turned or freed from FIXED, fill included
set cell_changes {}
set now_count 0
foreach inst [$block getInsts] {
    incr now_count
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $base $name]} {
        lappend cell_changes "$name added"
    } elseif {[dict get $base $name] ne $now} {
        lappend cell_changes "$name was [dict get $base $name], now $now"
    }
}
if {$now_count != [dict size $base]} {
    lappend cell_changes "[dict size $base] cells in the base, $now_count now"
}
puts "meco: $now_count cells with fill, [llength $cell_changes] changed against the base"
set supply_changed [expr {[supply_wires] ne $base_supply}]

# Save the layout before extraction, which drops the router's patches
check_scan_enable_tree meco $scan_enable_built
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# List the views for the GDS merge, as the base's final stage does
set views [open $out_dir/views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $views "lef $lef"
}
foreach lef $cell_lefs {
    set gds [file join $platform_dir gds [string map {_1x_ _} [file rootname [file tail $lef]]].gds]
    if {![file readable $gds]} {
        error "meco: no GDS $gds for $lef"
    }
    puts $views "gds $gds"
}
close $views

# Write the changed nets with their layers
set report [open $out_dir/nets.tsv w]
puts $report "net\tpins\tlayers_before\tlayers_after"
dict for {name net} $changed {
    puts $report "$name\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]\t[join\
        [dict get $layers_before $name] ,]\t[join [wire_layers $net] ,]"
}
close $report

# Time the layout on extracted wires. The constraints are read first, as
# the base's stages read them: with the parasitics read before them, even
# when read again after, the timer gave the update0_valid input 1.1 ps less
# hold on the 1.4 base.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef
set layout_setup [worst_slack -max -corner slow]
set layout_hold [worst_slack -min -corner fast]
puts [format "meco: setup %.1f ps, tns %.1f ps at SS, hold %.1f ps, tns %.1f ps at FF" \
    $layout_setup [total_negative_slack -max -corner slow] $layout_hold [total_negative_slack -min -corner fast]]
if {[info exists ::env(ECO_HOLD_TARGET)]} {
    set eco_hold_target $::env(ECO_HOLD_TARGET)
}

# Paths through the new logic keep the hold target. The base's own paths
# keep it less the clock pin budget of a metal-only change, because new
# wires may move the clock pins by that much and no hold cell can be added.
# On the 1.6 base the worst hold end moved from 8.11 to 8.09 ps.
set meco_clock_budget 0.5
set layout_hold_floor [expr {$eco_hold_target - $meco_clock_budget}]
puts [format "meco: hold %.1f ps at FF against the target of %.1f ps on new paths and %.1f ps elsewhere" \
    $layout_hold $eco_hold_target $layout_hold_floor]

# Give the distance from each used spare to the pins on its output net
dict for {id inst} $mapped {
    lassign [inst_center $inst] x y
    set distances {}
    foreach iterm [[[$inst findITerm [lindex [dict keys [dict get $items $id outputs]] 0]] getNet] getITerms] {
        if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} {
            continue
        }
        lassign [inst_center [$iterm getInst]] load_x load_y
        lappend distances [expr {abs($load_x - $x) + abs($load_y - $y)}]
    }
    if {[llength $distances]} {
        puts "meco: load $id [$inst getName] drives [llength $distances] pins at [um [tcl::mathfunc::min\
            {*}$distances]] to [um [tcl::mathfunc::max {*}$distances]] um"
    } else {
        puts "meco: load $id [$inst getName] drives no pin"
    }
}

# Time the paths through every used spare and rewired pin, setup at SS and
# hold at FF. A flop is timed at its D pin and from its clock.
set paths {}
dict for {id inst} $mapped {
    set name [$inst getName]
    if {[is_flop [$inst getMaster]]} {
        lappend paths "$id $name/D" [list -to [get_pins $name/D]]
        lappend paths "$id $name/QN" [list -from [get_pins $name/CLK]]
    } else {
        foreach pin [dict keys [dict get $items $id outputs]] {
            lappend paths "$id $name/$pin" [list -through [get_pins $name/$pin]]
        }
    }
}
foreach rewire $rewires {
    lassign $rewire inst iterm name
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    lappend paths "rewire $pin" [list -through [get_pins $pin]]
}
set report $out_dir/timing.rpt
set file [open $report w]
close $file
set misses 0
foreach {label options} $paths {
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set path [lindex [find_timing_paths {*}$options -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
            lappend slacks none
            continue
        }
        set slack [get_property $path slack]
        lappend slacks [format %.1f $slack]
        if {$slack < ($delay eq "min" ? $eco_hold_target : 0.0)} {
            incr misses
        }
        report_checks {*}$options -path_delay $delay -corner $corner -format full_clock_expanded \
            -fields {slew capacitance fanout input_pin} -digits 1 >> $report
    }
    puts [format "meco: path %-60s setup %7s ps at SS, hold %7s ps at FF" $label {*}$slacks]
}
if {[info exists ::env(MECO_MAX_SLEW)]} {
    set_max_transition $::env(MECO_MAX_SLEW) [current_design]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "meco: $slew_misses pins over the slew limit, $load_misses over the load limit"

# Fail on anything that a metal-only change must not do
set faults {}
if {[llength $cell_changes]} {
    puts "meco: cell changes [join [lrange $cell_changes 0 9] {; }]"
    lappend faults "[llength $cell_changes] cell changes"
}
if {[llength $clock_redrawn]} {
    puts "meco: redrawn clock nets [join [lrange $clock_redrawn 0 9] {, }]"
    lappend faults "[llength $clock_redrawn] clock nets redrawn"
}
if {[llength $redrawn]} {
    puts "meco: redrawn nets [join [lrange $redrawn 0 9] {, }]"
    lappend faults "[llength $redrawn] unchanged nets redrawn"
}
if {[llength $supply_hit]} {
    lappend faults "changed nets on the supply layers [join $supply_hit {, }]"
}
if {$supply_changed} {
    lappend faults "supply wires changed"
}
if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] changed nets without wires ([join [lrange $unrouted 0 4] {, }])"
}

if {$misses} {
    lappend faults "$misses timing misses on the new paths"
}
if {$slew_misses || $load_misses} {
    lappend faults "$slew_misses pins over the slew limit and $load_misses over the load limit"
}
if {$layout_setup < 0 || $layout_hold < $layout_hold_floor} {
    lappend faults [format "the layout misses timing (setup %.1f ps, hold %.1f ps against %.1f ps)" \
        $layout_setup $layout_hold $layout_hold_floor]
}
if {[llength $faults]} {
    error "meco: FAIL [join $faults {, }]"
}
puts "meco: PASS, [dict size $mapped] spares used, [dict size $changed] nets routed again"
