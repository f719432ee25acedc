# Clock pin slew

source [file join [file dirname [info script]] config.tcl]

proc fail {message} {
    puts "clock pin slew: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Check the settings and inputs
set corner [setting CORNER SS]
set slew_limit [setting CLOCK_SLEW_LIMIT 60]
set def [setting DEF ""]
set sdc [setting SDC constraints/btb_func.sdc]
set out_dir [setting OUT_DIR .]
if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS, TT and FF"
}
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
    fail "slew limit '$slew_limit' is not a positive number of ps"
}
foreach file [list $def $sdc] {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read '$file' (set DEF and SDC)"
    }
}
if {![file isdirectory $out_dir] || ![file writable $out_dir]} {
    fail "cannot write to '$out_dir'"
}

# Read the layout with the views of one corner
set libs [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs]
foreach lib $libs {
    if {![file readable $lib]} {
        fail "cannot read $lib"
    }
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
source $platform_dir/setRC.tcl
puts "clock pin slew: $def at $corner, slew limit $slew_limit ps"

# Extract the routed wires. A placement alone has no clock wires to judge.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    fail "$def has no routed wires"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/clock_pin_slew.spef
read_spef $out_dir/clock_pin_slew.spef

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sort the clock pins into registers, clock gates and SRAMs. The timer does
# not count the clock gates among the registers, so their pins are added.
set groups {registers gates srams}
set labels {registers register gates "clock gate" srams SRAM}
foreach group $groups {
    set pins($group) {}
}
set gate_pins [get_pins -of_objects [get_cells -filter {ref_name =~ ICG*} *] -filter {is_clock == 1}]
foreach pin [concat [all_registers -edge_triggered -clock_pins] $gate_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
        set group srams
    } elseif {[string match ICG* $cell]} {
        set group gates
    } else {
        set group registers
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock reaches [get_full_name $pin]"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin]"
    }
    lappend pins($group) [list [get_full_name $pin] $slew]
}
if {![llength $pins(registers)]} {
    fail "no register clock pin found"
}

# Judge every pin against the limit, the slowest first
set over {}
set file [open $out_dir/clock_pin_slew.tsv w]
puts $file "pin\tgroup\tslew_ps"
foreach group $groups {
    set entries [lsort -real -decreasing -index 1 $pins($group)]
    foreach entry $entries {
        lassign $entry name slew
        puts $file [format "%s\t%s\t%.1f" $name $group $slew]
        if {$slew > $slew_limit} {
            lappend over [list $name $slew]
        }
    }
    if {[llength $entries]} {
        lassign [lindex $entries 0] worst_pin worst_slew
        set slews [lmap entry $entries {lindex $entry 1}]
        puts [format "clock pin slew: %d %s clock pins, %.1f to %.1f ps, mean %.1f ps, worst at %s" \
            [llength $entries] [dict get $labels $group] [lindex $slews end] $worst_slew \
            [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] $worst_pin]
    } else {
        puts "clock pin slew: no [dict get $labels $group] clock pins"
    }
}
close $file

foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lassign $entry name slew
    puts [format "clock pin slew: %.1f ps at %s is over %s ps" $slew $name $slew_limit]
}
if {[llength $over]} {
    fail "[llength $over] clock pins have a slew over $slew_limit ps at $corner"
}
puts "clock pin slew: PASS"
