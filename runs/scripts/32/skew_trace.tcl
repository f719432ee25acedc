# Clock path trace of two sinks

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "skew trace: FAIL $name is not set"
        exit 1
    }
    return $default
}

source [file join [setting RELEASE] flow config.tcl]
set_thread_count [setting THREADS 1]

# Read the layout, one corner's views and its parasitics
set corner [setting CORNER SS]
set libs [setting LIBS [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs]]
set out_dir [setting OUT_DIR]
file mkdir $out_dir
suppress_message STA 1212
foreach lib $libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [setting DEF]
source $platform_dir/setRC.tcl

# Take the extracted wires, or estimate them on the placement as the tree step does
set spef [setting SPEF]
proc load_parasitics {spef} {
    if {$spef eq "estimate"} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
}
load_parasitics $spef
set ::clock_tree_built 1
cd [setting RELEASE]
read_sdc [setting SDC]
cd $out_dir
set_propagated_clock [all_clocks]
load_parasitics $spef
puts "skew trace: [setting DEF] at $corner"

set block [ord::get_db_block]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return NaN
    }
    format %.2f $value
}

# Midpoint of the early and late arrival of one edge, as the sink figure takes it
proc arrival {name edge} {
    set pin [get_pins [string map {\\ ""} $name]]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    list [ps $early] [ps $late] [ps [expr {($early + $late) / 2}]] [ps [get_property $pin slew_max_$edge]]
}

# Find the clock input of a tree cell: the pin whose net is a clock net
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc db_iterm {pin} {
    [sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]
}

# Walk from a sink pin up to the clock port
proc trace_up {name} {
    set iterm [db_iterm [get_pins $name]]
    set levels {}
    while {1} {
        set net [$iterm getNet]
        set driver [net_driver $net]
        lappend levels [list $iterm $net $driver]
        if {$driver eq "NULL"} {
            break
        }
        set iterm [clock_input [$driver getInst]]
        if {$iterm eq "NULL"} {
            puts "skew trace: FAIL no clock input on [[$driver getInst] getName]"
            exit 1
        }
    }
    lreverse $levels
}

# Count the register, gate and SRAM pins below a net
proc sinks_below {net} {
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                incr count
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $count
}

proc ndr_name {net} {
    set rule [$net getNonDefaultRule]
    expr {$rule eq "NULL" ? "-" : [$rule getName]}
}

# Write each level of both paths
set early_sink [setting EARLY_SINK]
set late_sink [setting LATE_SINK]
set file [open $out_dir/paths.tsv w]
puts $file "path\tlevel\tnet\tndr\tdriver\tcell\tfanout\tsinks_below\tdriver_x_um\tdriver_y_um\tin_edge\tin_min_ps\tin_max_ps\tin_mid_ps\tin_slew_ps\tout_pin\tout_mid_ps\tload_pin\tload_mid_ps\tload_slew_ps"
set dbu [$block getDefUnits]
foreach {label sink} [list early $early_sink late $late_sink] {
    set level 0
    set parity 0
    set levels [trace_up $sink]
    # Count inverters below each level to know which edge it carries
    set inversions {}
    set count 0
    foreach entry [lreverse $levels] {
        lappend inversions $count
        lassign $entry load net driver
        if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            incr count
        }
    }
    set inversions [lreverse $inversions]
    foreach entry $levels inverted $inversions {
        lassign $entry load net driver
        set edge [expr {$inverted % 2 ? "fall" : "rise"}]
        set fanout [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
        if {$driver eq "NULL"} {
            set cell port
            set driver_name [[lindex [$net getBTerms] 0] getName]
            set in {- - - -}
            set out_pin $driver_name
            set x -
            set y -
        } else {
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            set driver_name [$inst getName]
            set input [clock_input $inst]
            set in_edge [expr {[string match INV* $cell] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
            set in [arrival [pin_name $input] $in_edge]
            set out_pin [pin_name $driver]
            lassign [$inst getLocation] x y
            set x [format %.2f [expr {double($x) / $dbu}]]
            set y [format %.2f [expr {double($y) / $dbu}]]
        }
        set out [expr {$driver eq "NULL" ? {- - - -} : [arrival $out_pin $edge]}]
        set at_load [arrival [pin_name $load] $edge]
        puts $file [join [list $label $level [$net getName] [ndr_name $net] $driver_name $cell $fanout [sinks_below $net] \
            $x $y [expr {$driver eq "NULL" ? "-" : $in_edge}] {*}$in $out_pin [lindex $out 2] [pin_name $load] \
            [lindex $at_load 2] [lindex $at_load 3]] \t]
        incr level
    }
}
close $file

# Write every sink with its leaf net and the leaf's driver
set file [open $out_dir/sinks.tsv w]
puts $file "pin\tkind\tmid_ps\tleaf_net\tleaf_driver\tleaf_cell\tleaf_fanout\tx_um\ty_um"
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set iterm [db_iterm $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "sram" : ([string match ICG* [$master getName]] ? "gate" : "register")}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [net_driver $net]
    set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    set driver_cell [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
    lassign [$inst getLocation] x y
    puts $file [join [list $name $kind [lindex [arrival $name rise] 2] [$net getName] $driver_name $driver_cell \
        [expr {[llength [$net getITerms]] - 1}] [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] \t]
}
close $file

# Write every clock net with its driver, rule and loads
set file [open $out_dir/clock_nets.tsv w]
puts $file "net\tndr\tdriver\tcell\tfanout\tsinks_below\tin_mid_ps\tout_mid_ps"
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        puts $file [join [list [$net getName] [ndr_name $net] port port [llength [$net getITerms]] [sinks_below $net] - -] \t]
        continue
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    set in_mid [expr {$input eq "NULL" ? "-" : [lindex [arrival [pin_name $input] rise] 2]}]
    puts $file [join [list [$net getName] [ndr_name $net] [$inst getName] [[$inst getMaster] getName] \
        [expr {[llength [$net getITerms]] - 1}] [sinks_below $net] $in_mid [lindex [arrival [pin_name $driver] rise] 2]] \t]
}
close $file
puts "skew trace: wrote paths.tsv, sinks.tsv and clock_nets.tsv in $out_dir"
