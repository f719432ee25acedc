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
        $layout_dir/clock_report.log $layout_dir/clock_latency.tsv] {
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

# Print the summary figures of both reports, which must have passed. They
# are for the record and do not decide.
proc read_summary {dir} {
    set figures [dict create]
    set passed 0
    foreach line [split [read_file $dir/clock_report.log] \n] {
        if {[regexp {^clock report: (\d+) register clock pins, insertion delay (-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps$} \
                $line -> count earliest latest mean]} {
            dict set figures "register insertion earliest" $earliest
            dict set figures "register insertion latest" $latest
            dict set figures "register insertion mean" $mean
        } elseif {[regexp {^clock report: skew (-?[\d.]+) ps between} $line -> skew]} {
            dict set figures "register skew" $skew
        } elseif {[regexp {^clock report: (\d+) SRAM clock pins, insertion delay (-?[\d.]+) to (-?[\d.]+) ps$} \
                $line -> count earliest latest]} {
            dict set figures "SRAM insertion earliest" $earliest
            dict set figures "SRAM insertion latest" $latest
        } elseif {$line eq "clock report: PASS"} {
            set passed 1
        }
    }
    if {!$passed} {
        fail "cannot use $dir/clock_report.log, the report did not pass"
    }
    foreach name {"register insertion earliest" "register insertion latest" "register insertion mean"
            "register skew" "SRAM insertion earliest" "SRAM insertion latest"} {
        if {![dict exists $figures $name]} {
            fail "cannot read $dir/clock_report.log: no $name"
        }
    }
    return $figures
}

puts "clock pins: $layout_dir against $base_dir, budget $budget ps"
set base_figures [read_summary $base_dir]
set layout_figures [read_summary $layout_dir]
dict for {name value} $base_figures {
    set other [dict get $layout_figures $name]
    puts [format "clock pins: %s %s ps, base %s ps (%+.1f)" $name $other $value [expr {$other - $value}]]
}

# Read the kind and latency of each clock pin
proc read_latencies {dir} {
    set latencies [dict create]
    set lines [split [string trimright [read_file $dir/clock_latency.tsv] \n] \n]
    if {[lindex $lines 0] ne "pin\tkind\tlatency_ps\tfrom_mean_ps"} {
        fail "cannot read $dir/clock_latency.tsv: no header with pin kinds"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4 || [lindex $fields 1] ni {register gate sram}
                || ![string is double -strict [lindex $fields 2]]} {
            fail "cannot read $dir/clock_latency.tsv: the line '$line'"
        }
        dict set latencies [lindex $fields 0] [lrange $fields 1 2]
    }
    if {![dict size $latencies]} {
        fail "cannot read $dir/clock_latency.tsv: it lists no pin"
    }
    return $latencies
}

# Check that the clock pins and their kinds are the same
set base_latencies [read_latencies $base_dir]
set layout_latencies [read_latencies $layout_dir]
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
    puts "clock pins: pin $pin of the base is missing from $layout_dir/clock_latency.tsv"
}
foreach pin [lrange $added 0 9] {
    puts "clock pins: pin $pin is new in $layout_dir/clock_latency.tsv"
}
set kinds [dict create register 0 gate 0 sram 0]
set kind_changes 0
dict for {pin entry} $base_latencies {
    dict incr kinds [lindex $entry 0]
    if {[dict exists $layout_latencies $pin] && [lindex [dict get $layout_latencies $pin] 0] ne [lindex $entry 0]} {
        incr kind_changes
        puts "clock pins: $pin is a [lindex $entry 0] pin in the base, a\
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
puts "clock pins: [dict size $base_latencies] clock pins ([dict get $kinds register] register,\
    [dict get $kinds gate] clock gate, [dict get $kinds sram] SRAM), $over_tenth moved by more than 0.1 ps,\
    $over by more than the budget of $budget ps"
foreach {label move} [list earliest [lindex $moves 0] latest [lindex $moves end]] {
    lassign $move pin kind latency other change
    puts [format "clock pins: %s move %+.3f ps at %s pin %s, %.3f to %.3f ps" $label $change $kind $pin $latency $other]
}
set shown 0
foreach move [lsort -real -decreasing -index 5 [lmap move $moves {lappend move [expr {abs([lindex $move 4])}]}]] {
    lassign $move pin kind latency other change size
    if {$size <= $budget + $rounding || [incr shown] > 10} {
        break
    }
    puts [format "clock pins: %s pin %s moved %+.3f ps, over the budget" $kind $pin $change]
}

# Summary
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
if {[llength $reasons]} {
    fail [join $reasons ", "]
}
puts [format "clock pins: PASS %.3f ps worst move within the budget of %s ps at %d pins" \
    $worst $budget [llength $moves]]
