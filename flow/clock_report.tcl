# Clock tree report

source [file join [file dirname [info script]] config.tcl]

proc fail {message} {
    puts "clock report: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the layout with the views of one corner
set corner [setting CORNER TT]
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
puts "clock report: $def at $corner, slew limit $slew_limit ps"

# Extract routed wires, or estimate them on a placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Keep coupling down to 0.001 fF. The extractor grounds coupling under
# 0.1 fF by default, and that hid most of the short pieces of changed wire
# that the geometry check lists beside the clock.
set coupling_threshold 0.001
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold $coupling_threshold
    write_spef $out_dir/clock_report.spef
    read_spef $out_dir/clock_report.spef
    puts "clock report: parasitics extracted from the routed wires, coupling kept down to $coupling_threshold fF"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from the placement"
}

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Collect the pins of every clock tree: each net from a clock port down
# through buffers, inverters and clock gates to the register clock pins
proc clock_source_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$::block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "clock [get_name $clock] has no net at [get_full_name $source]"
            }
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

set tree_pins {}
set sink_pins {}
set visited [dict create]
set pending [clock_source_nets]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $name
        if {![$iterm isInputSignal]} {
            continue
        }
        set gate [string match ICG* [$master getName]]
        if {[$master isBlock]} {
            lappend sink_pins [list $name sram]
            continue
        }
        if {[$master isSequential] && !$gate} {
            lappend sink_pins [list $name register]
            continue
        }
        if {$gate} {
            lappend sink_pins [list $name gate]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
if {![llength $sink_pins]} {
    fail "no register clock pin found behind the clock ports"
}

# Write the insertion delay at every register, clock gate and SRAM clock pin
# to the femtosecond, so that a comparison with another layout can resolve
# 0.01 ps, and print the skew between the registers. The label goes in front
# of each summary figure.
proc write_latencies {path label} {
    set registers {}
    set gates {}
    set srams {}
    set unclocked 0
    foreach sink $::sink_pins {
        lassign $sink name kind
        set pin [get_pins [string map {\\ ""} $name]]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        lappend ${kind}s [list [get_full_name $pin] $arrival]
    }
    if {$unclocked} {
        fail "${label}$unclocked clock pins get no clock arrival"
    }
    set latencies [lmap entry $registers {lindex $entry 1}]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

    set file [open $path w]
    puts $file "pin\tkind\tlatency_ps\tfrom_mean_ps"
    foreach kind {register gate sram} entries [list $registers $gates $srams] {
        foreach entry $entries {
            lassign $entry name arrival
            puts $file [format "%s\t%s\t%.3f\t%+.3f" $name $kind $arrival [expr {$arrival - $mean}]]
        }
    }
    close $file
    puts [format "clock report: %s%d register clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps" \
        $label [llength $registers] $earliest $latest $mean]
    puts [format "clock report: %sskew %.1f ps between the earliest and the latest register" \
        $label [expr {$latest - $earliest}]]
    if {[llength $gates]} {
        set gate_latencies [lmap entry $gates {lindex $entry 1}]
        puts [format "clock report: %s%d clock gate pins, insertion delay %.1f to %.1f ps" $label [llength $gates] \
            [tcl::mathfunc::min {*}$gate_latencies] [tcl::mathfunc::max {*}$gate_latencies]]
    }
    if {[llength $srams]} {
        set sram_latencies [lmap entry $srams {lindex $entry 1}]
        puts [format "clock report: %s%d SRAM clock pins, insertion delay %.1f to %.1f ps" $label [llength $srams] \
            [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
    }
}

write_latencies $out_dir/clock_latency.tsv ""

# Slew at every pin of the clock trees, against the limit
set worst_pin ""
set worst_slew 0.0
set over 0
set file [open $out_dir/clock_slew.tsv w]
puts $file "pin\tslew_ps"
foreach name [lsort -unique $tree_pins] {
    set pin [get_pins [string map {\\ ""} $name]]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at $name"
    }
    puts $file [format "%s\t%.1f" [get_full_name $pin] $slew]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
        incr over
        if {$over <= 10} {
            puts [format "clock report: slew %.1f ps at %s is over %s ps" $slew [get_full_name $pin] $slew_limit]
        }
    }
}
close $file
puts [format "clock report: %d clock tree pins, worst slew %.1f ps at %s" \
    [llength [lsort -unique $tree_pins]] $worst_slew $worst_pin]
if {$over} {
    fail "$over clock tree pins have a slew over $slew_limit ps at $corner"
}

# Time the clock again with every coupling capacitance doubled, for a
# neighbour that switches against the clock edge. Only the clock nets' own
# capacitance enters a clock arrival, so doubling every coupling is the same
# as doubling each clock net's coupling to every other net. The extraction
# itself is scaled, because read_spef -coupling_reduction_factor grounds the
# coupling at one times for any factor above zero in this OpenROAD (0.5, 1.5,
# 2 and 100 gave the same net capacitance and arrivals on the 1.4 base).
if {$routed} {
    adjust_rc -cc_factor 2
    write_spef $out_dir/clock_report_x2.spef
    read_spef $out_dir/clock_report_x2.spef
    puts "clock report: parasitics read again with every coupling capacitance doubled"
} else {
    puts "clock report: an estimate holds no coupling, so the latencies at twice the coupling are the same"
}
write_latencies $out_dir/clock_latency_x2.tsv "at twice the coupling, "
puts "clock report: PASS"
