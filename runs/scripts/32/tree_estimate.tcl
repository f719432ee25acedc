# Clock arrivals of a tree on the placement estimate

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "tree estimate: FAIL $name is not set"
        exit 1
    }
    return $default
}

source [file join [setting RELEASE] flow config.tcl]
set_thread_count 1

# Read the tree step's database at the slow corner, as the tree step times it
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db [setting DB]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
cd [setting RELEASE]
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Print the spread of the registers and the two sinks
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
puts [format "tree estimate: %d registers, mid arrival %.1f to %.1f ps, skew %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
    puts [format "tree estimate: %.2f ps at %s" {*}$entry]
}
foreach name [list [setting EARLY_SINK] [setting LATE_SINK]] {
    set pin [get_pins $name]
    puts [format "tree estimate: %.2f ps at %s" \
        [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] $name]
}
