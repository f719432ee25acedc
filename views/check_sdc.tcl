# Robin-BTB stand-alone constraints check

source [file join [file dirname [info script]] .. flow config.tcl]
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set tolerance 1.0

# Read one corner
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}

proc load_block {} {
    global views corner
    read_verilog $views/btb.v
    link_design btb
    read_spef $views/btb_$corner.spef
}

# Find the worst setup and hold slack of each port group, or "none" where
# a group has no timed path
proc port_groups {} {
    set figures {}
    foreach {group pattern direction} {
        "reset" rst_n input
        "scan inputs" {scan_en scan_in*} input
        "scan outputs" scan_out* output
        "lookup inputs" lookup* input
        "lookup outputs" lookup* output
        "predict inputs" predict* input
        "predict outputs" predict* output
        "update inputs" update* input
        "update outputs" update* output
        "flush input" flush* input
        "flush output" flush* output
    } {
        set ports [get_ports -filter "direction == $direction" $pattern]
        if {![llength $ports]} {
            error "check sdc: no ports for $group"
        }
        set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {side name} {max setup min hold} {
            set path_end [find_timing_paths $from_to $ports -path_delay $side]
            if {[llength $path_end]} {
                dict set figures "$group $name" [sta::time_sta_ui [$path_end slack]]
            } else {
                dict set figures "$group $name" none
            }
        }
    }
    return $figures
}

# Time the stand-alone constraints, which take the corner by name
puts "check sdc: $corner $mode, $::env(SDC) against $::env(PROJECT_SDC)"
load_block
set ::corner $corner
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $views/btb_$corner.spef
set alone [port_groups]

# Time the project's constraints on the same block, after the tree as
# sign-off reads them. They come second, because the helper that they
# source keeps state of its own across a new link.
load_block
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $views/btb_$corner.spef
set project [port_groups]

# Compare each group. Every group must have a timed path in both files, the
# scan ports in scan shift included.
set failures 0
set timed 0
dict for {figure value} $project {
    set other [dict get $alone $figure]
    if {$value eq "none" || $other eq "none"} {
        set same 0
        set text "project $value, stand-alone $other"
    } else {
        incr timed
        set same [expr {abs($value - $other) <= $tolerance}]
        set text [format "project %7.2f ps, stand-alone %7.2f ps" $value $other]
    }
    puts [format "check sdc: %s %s %-5s %-22s %s" [expr {$same ? "ok  " : "FAIL"}] $corner $mode $figure $text]
    if {!$same} {
        incr failures
    }
}
if {$timed < [dict size $project]} {
    puts "check sdc: FAIL, only $timed of [dict size $project] figures timed"
    exit 1
}
if {$failures} {
    puts "check sdc: FAIL, $failures figures differ by more than $tolerance ps"
    exit 1
}
puts "check sdc: PASS, $timed figures within $tolerance ps"
