# Clock report comparison

proc fail {message} {
    puts "clock compare: FAIL $message"
    exit 1
}

if {$argc != 2} {
    fail "usage: tclsh flow/clock_compare.tcl BASE_DIR LAYOUT_DIR"
}
lassign $argv base_dir layout_dir

# The report prints every figure to 0.1 ps, so two equal trees can differ
# by one step of that rounding
set tolerance 0.1
set epsilon 1e-6

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Read the summary figures of one report, which must have passed
proc read_summary {dir} {
    set figures [dict create]
    set passed 0
    foreach line [split [read_file $dir/clock_report.log] \n] {
        if {![string match "clock report: *" $line]} {
            continue
        }
        if {[regexp {^clock report: (\d+) register clock pins, insertion delay (-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps$} \
                $line -> count earliest latest mean]} {
            dict set figures "register pins" $count
            dict set figures "register insertion earliest" $earliest
            dict set figures "register insertion latest" $latest
            dict set figures "register insertion mean" $mean
        } elseif {[regexp {^clock report: skew (-?[\d.]+) ps between} $line -> skew]} {
            dict set figures "register skew" $skew
        } elseif {[regexp {^clock report: (\d+) SRAM clock pins, insertion delay (-?[\d.]+) to (-?[\d.]+) ps$} \
                $line -> count earliest latest]} {
            dict set figures "SRAM pins" $count
            dict set figures "SRAM insertion earliest" $earliest
            dict set figures "SRAM insertion latest" $latest
        } elseif {$line eq "clock report: PASS"} {
            set passed 1
        }
    }
    if {!$passed} {
        fail "the report in $dir did not pass"
    }
    foreach name {"register pins" "register insertion earliest" "register insertion latest"
            "register insertion mean" "register skew" "SRAM pins" "SRAM insertion earliest"
            "SRAM insertion latest"} {
        if {![dict exists $figures $name]} {
            fail "no $name in $dir/clock_report.log"
        }
    }
    return $figures
}

# Read the latency of every clock pin
proc read_latencies {dir} {
    set latencies [dict create]
    set lines [split [string trimright [read_file $dir/clock_latency.tsv] \n] \n]
    if {[lindex $lines 0] ne "pin\tlatency_ps\tfrom_mean_ps"} {
        fail "$dir/clock_latency.tsv has no header"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
            fail "cannot read the line '$line' of $dir/clock_latency.tsv"
        }
        dict set latencies [lindex $fields 0] [lindex $fields 1]
    }
    if {![dict size $latencies]} {
        fail "$dir/clock_latency.tsv lists no pin"
    }
    return $latencies
}

puts "clock compare: $layout_dir against $base_dir, tolerance $tolerance ps"
set base [read_summary $base_dir]
set layout [read_summary $layout_dir]

# Compare the summary figures
set differ 0
dict for {name value} $base {
    set other [dict get $layout $name]
    set change [expr {$other - $value}]
    if {abs($change) > $tolerance + $epsilon} {
        incr differ
        puts [format "clock compare: %s %s, base %s (%+.1f)" $name $other $value $change]
    } else {
        puts "clock compare: $name $other, base $value"
    }
}

# Compare the clock pins themselves, which must be the same set. A pin whose
# latency moved is listed, while only the summary figures above decide.
set base_latencies [read_latencies $base_dir]
set layout_latencies [read_latencies $layout_dir]
set missing {}
foreach pin [dict keys $base_latencies] {
    if {![dict exists $layout_latencies $pin]} {
        lappend missing $pin
    }
}
set added {}
foreach pin [dict keys $layout_latencies] {
    if {![dict exists $base_latencies $pin]} {
        lappend added $pin
    }
}
if {[llength $missing] || [llength $added]} {
    puts "clock compare: [llength $missing] clock pins of the base are missing,\
        [llength $added] are new: [join [lrange [concat $missing $added] 0 4] {, }]"
    incr differ
}
set moved {}
dict for {pin latency} $base_latencies {
    if {![dict exists $layout_latencies $pin]} {
        continue
    }
    set change [expr {[dict get $layout_latencies $pin] - $latency}]
    if {abs($change) > $tolerance + $epsilon} {
        lappend moved [list $pin [expr {abs($change)}] $change]
    }
}
set moved [lsort -real -decreasing -index 1 $moved]
puts "clock compare: [llength $moved] of [dict size $base_latencies] clock pins moved by more than $tolerance ps"
foreach entry [lrange $moved 0 4] {
    puts [format "clock compare: latency at %s moved by %+.1f ps" [lindex $entry 0] [lindex $entry 2]]
}

if {$differ} {
    fail "$differ figures differ from the base's"
}
puts "clock compare: PASS"
