# Clock comparison of a revision with its base

proc fail {message} {
    puts "clock compare: FAIL $message"
    exit 1
}

if {$argc != 5} {
    fail "usage: tclsh flow/clock_compare.tcl BASE_DIR LAYOUT_DIR BASE_DEF LAYOUT_DEF BOUND_PS"
}
lassign $argv base_dir layout_dir base_def layout_def bound
if {![string is double -strict $bound] || $bound <= 0} {
    fail "bound '$bound' is not a positive number of ps"
}
foreach path [list $base_dir/clock_report.log $base_dir/clock_latency.tsv \
        $layout_dir/clock_report.log $layout_dir/clock_latency.tsv $base_def $layout_def] {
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

proc normalize {text} {
    regsub -all {\s+} [string trim $text] " "
}

# List the keys of one dictionary that the other lacks
proc absent {from other} {
    set names {}
    foreach name [dict keys $from] {
        if {![dict exists $other $name]} {
            lappend names $name
        }
    }
    return $names
}

# Read the clock nets, components, vias and routing rules of a DEF
proc read_layout {path} {
    set nets [dict create]
    set cells [dict create]
    set vias [dict create]
    set rules [dict create]
    set units ""
    set section ""
    set statement ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^(VIAS|NONDEFAULTRULES|COMPONENTS|NETS) \d+ ;} $line -> section]} {
                continue
            }
            regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
            continue
        }
        if {[regexp {^END (VIAS|NONDEFAULTRULES|COMPONENTS|NETS)\s*$} $line]} {
            if {$statement ne ""} {
                close $file
                fail "$path ends its $section section inside a statement"
            }
            set section ""
            continue
        }
        append statement $line "\n"
        if {[string index [string trimright $line] end] ne ";"} {
            continue
        }
        if {![regexp {^\s*- (\S+)} $statement -> name]} {
            close $file
            fail "cannot read the statement '[string range [normalize $statement] 0 80]' of $path"
        }
        switch $section {
            VIAS {dict set vias $name [normalize $statement]}
            NONDEFAULTRULES {dict set rules $name [normalize $statement]}
            COMPONENTS {dict set cells $name [normalize $statement]}
            NETS {
                if {[string first "+ USE CLOCK" $statement] >= 0} {
                    dict set nets $name [normalize $statement]
                }
            }
        }
        set statement ""
    }
    close $file
    if {$units eq "" || ![dict size $nets] || ![dict size $cells]} {
        fail "$path has no units, no clock net or no components"
    }
    dict create units $units nets $nets cells $cells vias $vias rules $rules
}

# Quote the words around the first difference
proc first_difference {base layout} {
    set base_words [split $base " "]
    set layout_words [split $layout " "]
    set index 0
    set end [expr {max([llength $base_words], [llength $layout_words])}]
    while {$index < $end && [lindex $base_words $index] eq [lindex $layout_words $index]} {
        incr index
    }
    set from [expr {max(0, $index - 3)}]
    set to [expr {$index + 3}]
    list $index "base '[join [lrange $base_words $from $to]]', layout '[join [lrange $layout_words $from $to]]'"
}

puts "clock compare: $layout_dir against $base_dir, bound $bound ps"
set base_layout [read_layout $base_def]
set layout [read_layout $layout_def]
if {[dict get $base_layout units] != [dict get $layout units]} {
    fail "$base_def and $layout_def have different units"
}

# Compare the clock nets word for word
set base_nets [dict get $base_layout nets]
set layout_nets [dict get $layout nets]
set base_cells [dict get $base_layout cells]
set layout_cells [dict get $layout cells]
set changes 0
set missing [absent $base_nets $layout_nets]
set added [absent $layout_nets $base_nets]
if {[llength $missing] || [llength $added]} {
    puts "clock compare: [llength $missing] clock nets of the base are missing, [llength $added] are new:\
        [join [lrange [concat $missing $added] 0 4] {, }]"
    incr changes [expr {[llength $missing] + [llength $added]}]
}
set clock_cells [dict create]
set used_vias [dict create]
set used_rules [dict create]
dict for {name text} $base_nets {
    set routing [string first " + ROUTED " $text]
    set head [expr {$routing < 0 ? $text : [string range $text 0 $routing]}]
    foreach {- cell} [regexp -all -inline {\( (\S+) \S+ \)} $head] {
        if {$cell ne "PIN"} {
            dict set clock_cells $cell 1
        }
    }
    foreach word [split $text " "] {
        if {[dict exists $base_layout vias $word]} {
            dict set used_vias $word 1
        }
    }
    if {[regexp {\+ NONDEFAULTRULE (\S+)} $text -> rule]} {
        dict set used_rules $rule 1
    }
    if {![dict exists $layout_nets $name] || [dict get $layout_nets $name] eq $text} {
        continue
    }
    incr changes
    lassign [first_difference $text [dict get $layout_nets $name]] index where
    set part [expr {$routing < 0 || $index < [llength [split $head " "]] ? "connections" : "wires or vias"}]
    if {$changes <= 10} {
        puts "clock compare: the $part of clock net $name differ: $where"
    }
}

# Compare the cells on the clock nets, the clocked ones included
dict for {cell -} $clock_cells {
    if {![dict exists $base_cells $cell]} {
        fail "clock net cell $cell is not among the components of $base_def"
    }
    set text [dict get $base_cells $cell]
    if {[dict exists $layout_cells $cell] && [dict get $layout_cells $cell] eq $text} {
        continue
    }
    incr changes
    if {$changes <= 10} {
        if {[dict exists $layout_cells $cell]} {
            puts "clock compare: clock cell $cell differs: [lindex [first_difference $text [dict get $layout_cells $cell]] 1]"
        } else {
            puts "clock compare: clock cell $cell is missing"
        }
    }
}

# Compare the vias and rules that the clock nets name
foreach {kind used} [list vias $used_vias rules $used_rules] {
    dict for {name -} $used {
        set base_text [dict get $base_layout $kind $name]
        if {[dict exists $layout $kind $name] && [dict get $layout $kind $name] eq $base_text} {
            continue
        }
        incr changes
        puts "clock compare: the definition of [string trimright $kind s] $name differs or is missing"
    }
}
puts "clock compare: [dict size $base_nets] clock nets, [dict size $clock_cells] clock cells,\
    [dict size $used_vias] generated vias and [dict size $used_rules] routing rules compared, $changes differ"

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
        fail "the report in $dir did not pass"
    }
    foreach name {"register insertion earliest" "register insertion latest" "register insertion mean"
            "register skew" "SRAM insertion earliest" "SRAM insertion latest"} {
        if {![dict exists $figures $name]} {
            fail "no $name in $dir/clock_report.log"
        }
    }
    return $figures
}

set base_figures [read_summary $base_dir]
set layout_figures [read_summary $layout_dir]
dict for {name value} $base_figures {
    set other [dict get $layout_figures $name]
    puts [format "clock compare: %s %s ps, base %s ps (%+.1f)" $name $other $value [expr {$other - $value}]]
}

# Read the kind and latency of each clock pin
proc read_latencies {dir} {
    set latencies [dict create]
    set lines [split [string trimright [read_file $dir/clock_latency.tsv] \n] \n]
    if {[lindex $lines 0] ne "pin\tkind\tlatency_ps\tfrom_mean_ps"} {
        fail "$dir/clock_latency.tsv has no header with pin kinds"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4 || [lindex $fields 1] ni {register gate sram}
                || ![string is double -strict [lindex $fields 2]]} {
            fail "cannot read the line '$line' of $dir/clock_latency.tsv"
        }
        dict set latencies [lindex $fields 0] [lrange $fields 1 2]
    }
    if {![dict size $latencies]} {
        fail "$dir/clock_latency.tsv lists no pin"
    }
    return $latencies
}

# Check that the clock pins and their kinds are the same
set base_latencies [read_latencies $base_dir]
set layout_latencies [read_latencies $layout_dir]
set missing [absent $base_latencies $layout_latencies]
set added [absent $layout_latencies $base_latencies]
set pin_changes [expr {[llength $missing] + [llength $added]}]
if {$pin_changes} {
    puts "clock compare: [llength $missing] clock pins of the base are missing, [llength $added] are new:\
        [join [lrange [concat $missing $added] 0 4] {, }]"
}
set kinds [dict create register 0 gate 0 sram 0]
dict for {pin entry} $base_latencies {
    dict incr kinds [lindex $entry 0]
    if {[dict exists $layout_latencies $pin] && [lindex [dict get $layout_latencies $pin] 0] ne [lindex $entry 0]} {
        incr pin_changes
        puts "clock compare: $pin is a [lindex $entry 0] pin in the base, a\
            [lindex [dict get $layout_latencies $pin] 0] pin in the layout"
    }
}

# Check every latency move against the bound
set moves {}
dict for {pin entry} $base_latencies {
    if {![dict exists $layout_latencies $pin]} {
        continue
    }
    lassign $entry kind latency
    set other [lindex [dict get $layout_latencies $pin] 1]
    set change [expr {$other - $latency}]
    lappend moves [list $pin $kind $latency $other $change [expr {abs($change)}]]
}
set moves [lsort -real -decreasing -index 5 $moves]
set moved 0
set over 0
foreach move $moves {
    set size [lindex $move 5]
    if {$size > 0.01 + $rounding} {
        incr moved
    }
    if {$size > $bound + $rounding} {
        incr over
    }
}
puts "clock compare: [dict size $base_latencies] clock pins ([dict get $kinds register] register,\
    [dict get $kinds gate] clock gate, [dict get $kinds sram] SRAM), $moved moved by more than 0.01 ps,\
    $over by more than the bound of $bound ps"
foreach move [lrange $moves 0 9] {
    lassign $move pin kind latency other change size
    if {$size == 0} {
        break
    }
    puts [format "clock compare: %s pin %s moved %+.3f ps, %.3f to %.3f ps" $kind $pin $change $latency $other]
}

set reasons {}
if {$changes} {
    lappend reasons "$changes clock nets, cells, vias or rules differ"
}
if {$pin_changes} {
    lappend reasons "$pin_changes clock pins differ"
}
if {$over} {
    lappend reasons "$over clock pins moved by more than $bound ps"
}
if {[llength $reasons]} {
    fail [join $reasons ", "]
}
puts "clock compare: PASS"
