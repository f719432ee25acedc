# Clock pin moves of a revision against its base

proc fail {message} {
    puts "clock pins: FAIL $message"
    exit 1
}

if {$argc != 3} {
    fail "cannot run: usage tclsh flow/clock_pins.tcl BASE_DIR LAYOUT_DIR BUDGET_PS"
}
lassign $argv base_dir layout_dir budget
if {![string is double -strict $budget] || $budget <= 0} {
    fail "cannot run: budget '$budget' is not a positive number of ps"
}
foreach path [list $base_dir/clock_report.log $base_dir/clock_latency.tsv \
        $layout_dir/clock_report.log $layout_dir/clock_latency.tsv \
        $base_dir/clock_latency_x2.tsv $layout_dir/clock_latency_x2.tsv] {
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
    }
}

# The report writes each latency to 0.001 ps, so a difference of two of them
# is off by at most that much
set rounding 0.001

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Read the summary figures of a report that passed, those at twice the
# coupling behind their label. They are for the record and do not decide.
proc read_summary {dir label} {
    set figures [dict create]
    set passed 0
    set prefix "clock report: $label"
    foreach line [split [read_file $dir/clock_report.log] \n] {
        if {$line eq "clock report: PASS"} {
            set passed 1
            continue
        }
        if {[string first $prefix $line] != 0} {
            continue
        }
        set figure [string range $line [string length $prefix] end]
        if {[regexp {^(\d+) register clock pins, insertion delay (-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps$} \
                $figure -> count earliest latest mean]} {
            dict set figures "register insertion earliest" $earliest
            dict set figures "register insertion latest" $latest
            dict set figures "register insertion mean" $mean
        } elseif {[regexp {^skew (-?[\d.]+) ps between} $figure -> skew]} {
            dict set figures "register skew" $skew
        } elseif {[regexp {^(\d+) SRAM clock pins, insertion delay (-?[\d.]+) to (-?[\d.]+) ps$} \
                $figure -> count earliest latest]} {
            dict set figures "SRAM insertion earliest" $earliest
            dict set figures "SRAM insertion latest" $latest
        }
    }
    if {!$passed} {
        fail "cannot use $dir/clock_report.log, the report did not pass"
    }
    foreach name {"register insertion earliest" "register insertion latest" "register insertion mean"
            "register skew" "SRAM insertion earliest" "SRAM insertion latest"} {
        if {![dict exists $figures $name]} {
            fail "cannot read $dir/clock_report.log: no $label$name"
        }
    }
    return $figures
}

puts "clock pins: $layout_dir against $base_dir, budget $budget ps"
foreach label [list "" "at twice the coupling, "] {
    set base_figures [read_summary $base_dir $label]
    set layout_figures [read_summary $layout_dir $label]
    dict for {name value} $base_figures {
        set other [dict get $layout_figures $name]
        puts [format "clock pins: %s%s %s ps, base %s ps (%+.1f)" $label $name $other $value [expr {$other - $value}]]
    }
}

# Read the kind and latency of each clock pin
proc read_latencies {path} {
    set latencies [dict create]
    set lines [split [string trimright [read_file $path] \n] \n]
    if {[lindex $lines 0] ne "pin\tkind\tlatency_ps\tfrom_mean_ps"} {
        fail "cannot read $path: no header with pin kinds"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4 || [lindex $fields 1] ni {register gate sram}
                || ![string is double -strict [lindex $fields 2]]} {
            fail "cannot read $path: the line '$line'"
        }
        dict set latencies [lindex $fields 0] [lrange $fields 1 2]
    }
    if {![dict size $latencies]} {
        fail "cannot read $path: it lists no pin"
    }
    return $latencies
}

# Compare one latency file of the revision with the base's: the same pins of
# the same kinds, and every move within the budget. The label goes in front
# of each line, and the reasons for a failure and the worst move are
# returned.
proc compare {file label} {
    global base_dir layout_dir budget rounding
    set base_latencies [read_latencies $base_dir/$file]
    set layout_latencies [read_latencies $layout_dir/$file]

    # Check that the clock pins and their kinds are the same
    set missing {}
    dict for {pin entry} $base_latencies {
        if {![dict exists $layout_latencies $pin]} {
            lappend missing $pin
        }
    }
    set added {}
    dict for {pin entry} $layout_latencies {
        if {![dict exists $base_latencies $pin]} {
            lappend added $pin
        }
    }
    foreach pin [lrange $missing 0 9] {
        puts "clock pins: ${label}pin $pin of the base is missing from $layout_dir/$file"
    }
    foreach pin [lrange $added 0 9] {
        puts "clock pins: ${label}pin $pin is new in $layout_dir/$file"
    }
    set kinds [dict create register 0 gate 0 sram 0]
    set kind_changes 0
    dict for {pin entry} $base_latencies {
        dict incr kinds [lindex $entry 0]
        if {[dict exists $layout_latencies $pin] && [lindex [dict get $layout_latencies $pin] 0] ne [lindex $entry 0]} {
            incr kind_changes
            puts "clock pins: ${label}$pin is a [lindex $entry 0] pin in the base, a\
                [lindex [dict get $layout_latencies $pin] 0] pin in the revision"
        }
    }

    # Check every move against the budget
    set moves {}
    dict for {pin entry} $base_latencies {
        if {![dict exists $layout_latencies $pin]} {
            continue
        }
        lassign $entry kind latency
        set other [lindex [dict get $layout_latencies $pin] 1]
        lappend moves [list $pin $kind $latency $other [expr {$other - $latency}]]
    }
    set moves [lsort -real -index 4 $moves]
    set over_tenth 0
    set over 0
    set worst 0.0
    foreach move $moves {
        set size [expr {abs([lindex $move 4])}]
        set worst [expr {max($worst, $size)}]
        if {$size > 0.1 + $rounding} {
            incr over_tenth
        }
        if {$size > $budget + $rounding} {
            incr over
        }
    }
    puts "clock pins: ${label}[dict size $base_latencies] clock pins ([dict get $kinds register] register,\
        [dict get $kinds gate] clock gate, [dict get $kinds sram] SRAM), $over_tenth moved by more than 0.1 ps,\
        $over by more than the budget of $budget ps"
    if {[llength $moves]} {
        foreach {position move} [list earliest [lindex $moves 0] latest [lindex $moves end]] {
            lassign $move pin kind latency other change
            puts [format "clock pins: %s%s move %+.3f ps at %s pin %s, %.3f to %.3f ps" \
                $label $position $change $kind $pin $latency $other]
        }
    }
    set shown 0
    foreach move [lsort -real -decreasing -index 5 [lmap move $moves {lappend move [expr {abs([lindex $move 4])}]}]] {
        lassign $move pin kind latency other change size
        if {$size <= $budget + $rounding || [incr shown] > 10} {
            break
        }
        puts [format "clock pins: %s%s pin %s moved %+.3f ps, over the budget" $label $kind $pin $change]
    }

    set reasons {}
    if {$over} {
        lappend reasons [format "%.3f ps over the budget of %s ps at %d pins" $worst $budget $over]
    }
    if {[llength $missing]} {
        lappend reasons "[llength $missing] pins of the base missing"
    }
    if {[llength $added] || $kind_changes} {
        lappend reasons "[expr {[llength $added] + $kind_changes}] pins new or of another kind"
    }
    return [list $reasons $worst [llength $moves]]
}

# Compare at the extracted coupling, then with every coupling doubled
lassign [compare clock_latency.tsv ""] reasons worst pins
lassign [compare clock_latency_x2.tsv "at twice the coupling, "] doubled_reasons doubled_worst doubled_pins
foreach reason $doubled_reasons {
    lappend reasons "$reason at twice the coupling"
}

# Summary
if {[llength $reasons]} {
    fail [join $reasons ", "]
}
puts [format "clock pins: worst move %.3f ps at the extracted coupling, %.3f ps at twice the coupling" \
    $worst $doubled_worst]
puts [format "clock pins: PASS %.3f ps worst move within the budget of %s ps at %d pins" \
    [expr {max($worst, $doubled_worst)}] $budget [expr {min($pins, $doubled_pins)}]]
