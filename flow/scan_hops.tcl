# Scan hop hold reading

source [file join [file dirname [info script]] config.tcl]

proc fail {message} {
    puts "scan hops: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the routed layout with the views of one corner
set corner [setting CORNER FF]
set def [setting DEF ""]
set spef [setting SPEF ""]
set sdc [setting SDC constraints/btb_func.sdc]
set out [setting OUT scan_hops.tsv]
foreach file [list $def $spef $sdc] {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read '$file' (set DEF, SPEF and SDC)"
    }
}
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# Name the clock cell that drives a register and the clock gate above it
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_gate {leaf} {
    set inst $leaf
    while {$inst ne "NULL"} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return root
        }
        set driver NULL
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set inst $driver
    }
    return root
}

# Count the cells between a scan input and the register that drives it
proc hop_cells {iterm} {
    set cells 0
    while 1 {
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [$driver findITerm SI] ne "NULL"} {
            return $cells
        }
        incr cells
        set iterm [$driver findITerm A]
    }
}

# Time every scan hop at its hold check
set si_pins [get_pins */SI]
if {![llength $si_pins]} {
    fail "no scan input found"
}
set uncertainty 8.0

# Take every figure from the path ends first, because a later query of a
# pin's arrival may run the timer again and free them
set ends {}
foreach path_end [find_timing_paths -path_delay min -to $si_pins -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    lappend ends [list [sta::sta_to_db_inst [get_cells -of_objects $start]] \
        [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]] \
        [expr {[$path_end slack] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}] \
        [expr {[$path_end data_required_time] * 1e12}] [expr {[$path_end margin] * 1e12}] \
        [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}
set clock_pins {}
foreach pin [get_pins */CLK] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_min_rise]
}

set rows {}
foreach end $ends {
    lassign $end launch_inst capture_inst slack capture_clock required margin output input
    if {[$launch_inst findITerm CLK] eq "NULL"} {
        continue
    }
    set launch_clock [dict get $clock_pins [string map {\\ {}} [$launch_inst getName]]]
    set crpr [expr {$capture_clock + $uncertainty + $margin - $required}]
    set launch_leaf [clock_driver $launch_inst]
    set capture_leaf [clock_driver $capture_inst]
    if {$launch_leaf eq $capture_leaf} {
        set relation leaf
    } elseif {[clock_gate $launch_leaf] eq [clock_gate $capture_leaf]} {
        set relation gate
    } else {
        set relation apart
    }
    lappend rows [list [$capture_inst getName] [$launch_inst getName] $relation \
        [hop_cells [$capture_inst findITerm SI]] $slack $launch_clock $capture_clock $crpr $margin \
        [expr {$output - $launch_clock}] [expr {$input - $output}]]
}
if {![llength $rows]} {
    fail "no scan hop timed"
}

# Write the table and a summary for each clock relation
set file [open $out w]
puts $file "capture\tlaunch\trelation\thop_cells\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps\tcrpr_ps\thold_ps\tclock_to_qn_ps\thop_delay_ps"
foreach row $rows {
    puts $file [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
}
close $file
puts "scan hops: [llength $rows] hops at $corner from $def"
puts "scan hops: relation count with_cells cells skew_less_crpr hold clock_to_qn hop_delay slack slack_without_cells (ps, means)"
foreach relation {leaf gate apart} {
    set group [lsearch -all -inline -index 2 $rows $relation]
    if {![llength $group]} {
        puts "scan hops: $relation 0"
        continue
    }
    set count [llength $group]
    set with 0
    set cells 0
    set sums {0 0 0 0 0 0}
    foreach row $group {
        lassign $row capture launch - hop slack launch_clock capture_clock crpr margin to_qn delay
        if {$hop > 0} {
            incr with
        }
        incr cells $hop
        set values [list [expr {$capture_clock - $launch_clock - $crpr}] $margin $to_qn $delay $slack \
            [expr {$slack - $delay}]]
        set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    }
    puts "scan hops: $relation $count $with $cells [join [lmap sum $sums {format %.1f [expr {$sum / $count}]}] { }]"
}
