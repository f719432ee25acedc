# Placed utilization of the final layout

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    puts "utilization: FAIL, the core of $::env(DEF) is empty"
    exit 1
}

# Add up cells, taps and macros, and leave out fillers and decaps
set area [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
set count [dict create cell 0 tap 0 macro 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]
            || [string match DECAP* $name]} {
        set kind fill
    } else {
        set kind cell
    }
    dict set area $kind [expr {[dict get $area $kind]
        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
}
if {[dict get $count cell] == 0} {
    puts "utilization: FAIL, no standard cells in $::env(DEF)"
    exit 1
}

puts [format "utilization: core %.1f x %.1f um, %.0f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
foreach kind {cell tap macro fill} {
    puts [format "utilization: %-6s %7d instances, %9.1f um2, %5.1f%% of the core" $kind \
        [dict get $count $kind] [dict get $area $kind] [expr {100 * [dict get $area $kind] / $core_area}]]
}
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
puts [format "utilization: placed %.1f%% (cells, taps and macros over the core),\
    starting target %.0f%%" [expr {100 * $used / $core_area}] [expr {100 * $core_utilization}]]
