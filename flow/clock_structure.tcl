# Clock tree of a revision against its base

proc fail {message} {
    puts "clock structure: FAIL $message"
    exit 1
}

if {$argc != 2} {
    fail "cannot run: usage tclsh flow/clock_structure.tcl BASE_DEF LAYOUT_DEF"
}
lassign $argv base_def layout_def
foreach path [list $base_def $layout_def] {
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
    }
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

# Read the clock nets, components, vias and routing rules of a DEF. Every
# section must hold the count of statements that it declares, and the file
# must end with END DESIGN, so that a truncated DEF cannot pass.
proc read_layout {path} {
    set nets [dict create]
    set cells [dict create]
    set vias [dict create]
    set rules [dict create]
    set declared [dict create]
    set units ""
    set section ""
    set statement ""
    set count 0
    set ended 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^(VIAS|NONDEFAULTRULES|COMPONENTS|NETS) (\d+) ;} $line -> section total]} {
                dict set declared $section $total
                set count 0
                continue
            }
            if {[string match "END DESIGN*" $line]} {
                set ended 1
                break
            }
            regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
            continue
        }
        if {[regexp {^END (VIAS|NONDEFAULTRULES|COMPONENTS|NETS)\s*$} $line]} {
            if {$statement ne ""} {
                close $file
                fail "cannot read $path: its $section section ends inside a statement"
            }
            if {$count != [dict get $declared $section]} {
                close $file
                fail "cannot read $path: its $section section holds $count statements, not [dict get $declared $section]"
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
            fail "cannot read $path: the statement '[string range [normalize $statement] 0 80]'"
        }
        incr count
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
    if {$section ne ""} {
        fail "cannot read $path: the file ends inside its $section section"
    }
    if {!$ended} {
        fail "cannot read $path: no END DESIGN, the file is truncated"
    }
    foreach name {COMPONENTS NETS} {
        if {![dict exists $declared $name]} {
            fail "cannot read $path: no $name section"
        }
    }
    if {$units eq "" || ![dict size $nets] || ![dict size $cells]} {
        fail "cannot read $path: no units, no clock net or no components"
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

puts "clock structure: $layout_def against $base_def"
set base_layout [read_layout $base_def]
set layout [read_layout $layout_def]
if {[dict get $base_layout units] != [dict get $layout units]} {
    fail "cannot compare $base_def and $layout_def: their units differ"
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
    puts "clock structure: [llength $missing] clock nets of the base are missing, [llength $added] are new:\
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
        puts "clock structure: the $part of clock net $name differ: $where"
    }
}

# Compare the cells on the clock nets, the clocked ones included
dict for {cell -} $clock_cells {
    if {![dict exists $base_cells $cell]} {
        fail "cannot read $base_def: clock net cell $cell is not among its components"
    }
    set text [dict get $base_cells $cell]
    if {[dict exists $layout_cells $cell] && [dict get $layout_cells $cell] eq $text} {
        continue
    }
    incr changes
    if {$changes <= 10} {
        if {[dict exists $layout_cells $cell]} {
            puts "clock structure: clock cell $cell differs: [lindex [first_difference $text [dict get $layout_cells $cell]] 1]"
        } else {
            puts "clock structure: clock cell $cell is missing"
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
        puts "clock structure: the definition of [string trimright $kind s] $name differs or is missing"
    }
}
puts "clock structure: [dict size $base_nets] clock nets, [dict size $clock_cells] clock cells,\
    [dict size $used_vias] generated vias and [dict size $used_rules] routing rules compared, $changes differ"
if {$changes} {
    fail "$changes clock nets, cells, vias or rules changed"
}
puts "clock structure: PASS 0 clock nets, cells, vias or rules changed"
