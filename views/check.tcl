# Robin-BTB view checks

source [file join [file dirname [info script]] .. flow config.tcl]
set views $::env(VIEWS)
set corners {SS TT FF}
set failures 0

proc expect {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check views: ok   $message"
    } else {
        puts "check views: FAIL $message"
        incr failures
    }
}

# Read the pins of the final DEF, in um
set def [open $::env(DEF)]
set pin ""
while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
        set die [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {[regexp {^\s+- (\S+) \+ NET \S+ .*\+ USE (\S+)} $line -> pin use]} {
        set def_use($pin) $use
        set def_shapes($pin) {}
    } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        lappend def_shapes($pin) [list $layer $x1 $y1 $x2 $y2]
    } elseif {$pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {$orient ne "N"} {
            error "check views: pin $pin is turned $orient"
        }
        set def_shapes($pin) [lmap shape $def_shapes($pin) {
            lassign $shape layer x1 y1 x2 y2
            list $layer {*}[lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
                format %.3f [expr {$value / 1000.0}]}]
        }]
    }
}
close $def

# Read the pins of the LEF abstract
set lef [open $views/btb.lef]
set pin ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s+SIZE (\S+) BY (\S+) ;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
        set lef_use($pin) ""
        set lef_shapes($pin) {}
    } elseif {[regexp {^  (END |OBS)} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {USE (\S+) ;} $line -> use]} {
        set lef_use($pin) $use
    } elseif {$pin ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
        continue
    } elseif {$pin ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        lappend lef_shapes($pin) [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]]
    }
}
close $lef

# Compare outline and pins
puts "check views: LEF outline $size um, die $die um"
expect {$size == {281.232 142.02} && $size == $die} "LEF outline equals the die of 281.232 by 142.02 um"
set signals [lsort [lmap pin [array names def_use] {expr {$def_use($pin) eq "SIGNAL" ? $pin : [continue]}}]]
set lef_signals [lsort [lmap pin [array names lef_use] {expr {$lef_use($pin) eq "SIGNAL" ? $pin : [continue]}}]]
expect {[llength $lef_signals] == 455 && $lef_signals eq $signals} \
    "LEF has the DEF's [llength $signals] signal pins ([llength $lef_signals])"
set misplaced 0
foreach pin $signals {
    set shapes [expr {[info exists lef_shapes($pin)] ? $lef_shapes($pin) : {}}]
    if {[lsort $shapes] ne [lsort $def_shapes($pin)] || [lsort -unique [lmap shape $shapes {lindex $shape 0}]] ne "M5"} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "check views: $pin is $shapes in the LEF, $def_shapes($pin) in the DEF"
        }
    }
}
expect {$misplaced == 0} "every signal pin is on M5 at the DEF's position ($misplaced differ)"
foreach {supply use} {VDD POWER VSS GROUND} {
    set shapes [expr {[info exists lef_shapes($supply)] ? $lef_shapes($supply) : {}}]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    expect {[info exists lef_use($supply)] && $lef_use($supply) eq $use && $layers eq "M9"
        && [lsort $shapes] eq [lsort $def_shapes($supply)]} \
        "$supply is a $use pin of [llength $shapes] straps on $layers, as in the DEF"
}

# Read the kit's libraries and the models, one corner each
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $views/btb_$corner.lib
    puts "check views: read btb_$corner.lib"
}

# Time the ports from the clock port, as the models count them. The
# constraints are read before any clock is propagated, so that their port
# delays take no reference pin.
proc time_ports {} {
    global views corners
    read_sdc $views/btb_model.sdc
    set_propagated_clock [all_clocks]
    set figures {}
    foreach corner $corners {
        foreach input {update0_valid lookup0_valid predict0_ready flush_valid} {
            foreach {side name} {max setup min hold} {
                set path_end [find_timing_paths -from [get_ports $input] -path_delay $side -corner $corner]
                if {![llength $path_end]} {
                    error "check views: no $name path from $input at $corner"
                }
                dict set figures $corner "$name slack $input" [sta::time_sta_ui [$path_end slack]]
            }
        }
        foreach output {predict0_valid update0_ready lookup0_ready} {
            foreach {side name} {max late min early} {
                set path_end [find_timing_paths -to [get_ports $output] -path_delay $side -corner $corner]
                if {![llength $path_end]} {
                    error "check views: no $name path to $output at $corner"
                }
                dict set figures $corner "$name arrival $output" [sta::time_sta_ui [$path_end data_arrival_time]]
            }
        }
    }
    return $figures
}

# Wrap the model in a top with the block's ports. The wrapper is linked
# before the netlist is read, because a module of the same name would
# stand in for the model's cell.
set netlist [open $views/btb.v]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(?:input|output)\s.*?(\S+);} $line -> name]} {
        lappend declarations $line
        lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $netlist
set wrapper [open $views/btb_wrapper.v w]
puts $wrapper "module btb_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "btb u_btb ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $views/btb_wrapper.v
link_design btb_wrapper
set model [time_ports]

# Time the flat block on the parasitics of each corner
read_verilog $views/btb.v
link_design btb
foreach corner $corners {
    read_spef -corner $corner $views/btb_$corner.spef
}
set flat [time_ports]

# Compare the ports of each model with the block's
set ports [lmap port [get_ports *] {get_full_name $port}]
foreach corner $corners {
    set pins [lmap pin [get_lib_pins btb_$corner/btb/*] {get_full_name $pin}]
    set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    expect {[llength $ports] == 455 && ![llength $missing]} \
        "btb_$corner.lib has every one of the block's [llength $ports] ports ([llength $missing] missing)"
}

# Compare the model with the flat block
set tolerance 3.0
foreach corner $corners {
    dict for {figure value} [dict get $flat $corner] {
        set model_value [dict get $model $corner $figure]
        expect {abs($model_value - $value) <= $tolerance} [format "%s %-30s flat %7.1f ps, model %7.1f ps" \
            $corner $figure $value $model_value]
    }
}

# See that the fast model did not take the slow clock-to-output
set slow [dict get $model SS "late arrival predict0_valid"]
set fast [dict get $model FF "late arrival predict0_valid"]
expect {$fast < 0.8 * $slow} [format "clock-to-output of predict0_valid is %.1f ps at FF, %.1f ps at SS" $fast $slow]

if {$failures} {
    puts "check views: FAIL, $failures checks failed"
    exit 1
}
puts "check views: PASS"
