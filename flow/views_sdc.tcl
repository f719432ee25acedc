# Robin-BTB stand-alone constraints

# The project's constraints source the sign-off helper, which finds the
# register nearest the mean clock arrival and takes port delays from its
# clock pin. This script writes a copy that needs no other file: the port
# delays count from the clock port, plus that register's early or late
# arrival at the corner that the reader names. Without arrival files the
# reference is the clock port itself.

set source_sdc $::env(SDC)
set out $::env(OUT)
set title $::env(TITLE)
set drop [expr {[info exists ::env(DROP)] ? $::env(DROP) : {}}]
set arrival_files [expr {[info exists ::env(ARRIVALS)] ? $::env(ARRIVALS) : {}}]
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : {}}]

# Read the arrival of each corner
set arrivals [dict create]
foreach file $arrival_files {
    set channel [open $file]
    set record [string trim [read $channel]]
    close $channel
    if {[catch {dict get $record corner}] || [catch {dict get $record late}]} {
        error "views sdc: $file holds no arrival record"
    }
    dict set arrivals [dict get $record corner] $record
}

proc reference_lines {} {
    global arrivals
    if {![dict size $arrivals]} {
        return [list \
            "# Count port budgets from the clock port" \
            "set early 0.0" \
            "set late 0.0"]
    }
    set lines {
        "# Port budgets count from the clock arrival at the register nearest the"
        "# mean arrival of the registers, measured on the routed layout at each"
        "# corner. Each entry gives that register's clock pin and its early and"
        "# late arrival, in ps from the clock port. Set corner to the name of the"
        "# corner before you read this file."
    }
    lappend lines "set reference_arrival \{"
    dict for {corner record} $arrivals {
        lappend lines [format "    %s {%.2f %.2f}" $corner [dict get $record early] [dict get $record late]]
    }
    lappend lines "\}"
    dict for {corner record} $arrivals {
        lappend lines [format "# %s: %s, mean arrival %.2f ps" $corner [dict get $record pin] [dict get $record mean]]
    }
    lappend lines \
        "if {!\[info exists ::corner\] || !\[dict exists \$reference_arrival \$::corner\]} \{" \
        "    error \"set corner to one of \[dict keys \$reference_arrival\] before reading this file\"" \
        "\}" \
        "lassign \[dict get \$reference_arrival \$::corner\] early late"
    return $lines
}

# Add the reference to a port delay: the late arrival to -max, the early one
# to -min, and the opposite sign for outputs, whose delay is taken from the
# capturing edge
proc shift_delay {command side value} {
    set arrival [expr {$side eq "max" ? {$late} : {$early}}]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    if {[regexp {^\[expr \{(.*)\}\]$} $value -> inner]} {
        return "\[expr \{$inner $sign $arrival\}\]"
    }
    return "\[expr \{$value $sign $arrival\}\]"
}

# The grade's period as a number, in place of the lines that take it from
# the environment, with the comment above them
proc period_lines {result} {
    global period
    if {![string is double -strict $period] || $period <= 0} {
        error "views sdc: set PERIOD to the grade's period in ps"
    }
    while {[llength $result] && [string match "#*" [lindex $result end]]} {
        set result [lrange $result 0 end-1]
    }
    set grade [format %.1f [expr {1000.0 / $period}]]
    lappend result "# Period of the $grade GHz grade" "set period $period"
    return $result
}

proc flatten {file depth} {
    global drop
    set skip 0
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set result {}
    set first 1
    foreach line $lines {
        # Skip the title of a sourced file
        if {$first} {
            set first 0
            if {$depth > 0 && [string match "# *" $line]} {
                continue
            }
        }
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command in $drop} {
            continue
        }
        if {$skip} {
            set skip [expr {$line ne "\}"}]
            continue
        }
        if {[regexp {^if \{!\[info exists ::env\(BTB_PERIOD\)\]\} \{$} $line]} {
            set skip 1
            continue
        }
        if {[regexp {^set period \$::env\(BTB_PERIOD\)$} $line]} {
            set result [period_lines $result]
            continue
        }
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend result {*}[flatten [file join [file dirname $file] $name] [expr {$depth + 1}]]
        } elseif {[regexp {^\s*source /opt/signoff/sdc\.tcl\s*$} $line]} {
            # Drop the helper's comment with it
            if {[string match "#*" [lindex $result end]]} {
                set result [lrange $result 0 end-1]
            }
        } elseif {[regexp {^\s*set outside \[at_mean_arrival (\S+)\]\s*$} $line -> clock]} {
            lappend result {*}[reference_lines] "set outside {-clock $clock}"
        } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (\[expr \{[^\]]*\}\]|\S+) (.*)$} \
                $line -> indent command side value rest]} {
            lappend result "$indent$command {*}\$outside -$side [shift_delay $command $side $value] $rest"
        } else {
            lappend result $line
        }
    }
    return $result
}

set lines [flatten $source_sdc 0]

# Refuse anything that still needs the helper or another file
foreach line $lines {
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s|info script|::env\(} $line]} {
        error "views sdc: cannot stand alone: $line"
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay) } $line] && ![regexp {\{\*\}\$outside} $line]} {
        error "views sdc: port delay without the reference: $line"
    }
}

set lines [lrange $lines 1 end]
while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
    set lines [lrange $lines 1 end]
}
set channel [open $out w]
puts $channel "# $title\n"
puts $channel [join $lines \n]
close $channel
puts "views sdc: wrote $out from $source_sdc, [dict size $arrivals] corners"
