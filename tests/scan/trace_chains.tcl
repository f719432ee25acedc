# Scan chain trace

source [file join [file dirname [info script]] .. .. flow config.tcl]
set netlist $::env(NETLIST)
set chains $scan_chains
set failures 0

proc fail {message} {
    puts "scan trace: FAIL $message"
    incr ::failures
}

proc plain {name} {
    return [string trim [string trimleft [string trim $name] \\]]
}

# Read the instances and their pin connections
set file [open $netlist]
set text [read $file]
close $file
set loads [dict create]
set pins_of [dict create]
set cell_of [dict create]
set instances 0
foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        dict lappend loads [plain $right] [list assign $left Y]
        dict set cell_of assign BUF
        continue
    }
    if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)$} $statement -> cell name body]} {
        continue
    }
    if {$cell in {module wire input output inout}} {
        continue
    }
    set name [plain $name]
    dict set cell_of $name $cell
    incr instances
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        if {[string match "\{*" [string trim $net]]} {
            continue
        }
        set net [plain $net]
        if {$net eq ""} {
            continue
        }
        dict set pins_of $name $pin $net
        dict lappend loads $net [list $name $pin]
    }
}
puts "scan trace: read $instances instances from $netlist"

# Buffers and inverters that a scan hop may pass through
proc passes {cell} {
    if {[regexp {^(BUF|HB)} $cell]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
        return 1
    }
    return -1
}

# Follow a net through buffers and inverters to every pin it reaches.
# Each hit is {instance pin inversions}, or {port name inversions}.
proc reach {net inversions} {
    set hits {}
    set pending [list [list $net $inversions]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend hits [list port $net $inversions]
        }
        if {![dict exists $::loads $net]} {
            continue
        }
        foreach load [dict get $::loads $net] {
            lassign $load inst pin
            if {$inst eq "assign"} {
                lappend pending [list $pin $inversions]
                continue
            }
            set cell [dict get $::cell_of $inst]
            set invert [passes $cell]
            if {$invert >= 0 && $pin eq "A"} {
                set output [dict get $::pins_of $inst]
                if {[dict exists $output Y]} {
                    lappend pending [list [dict get $output Y] [expr {$inversions + $invert}]]
                }
            } else {
                lappend hits [list $inst $pin $inversions]
            }
        }
    }
    return $hits
}

# Find the scan flops
set scan_flops [dict create]
dict for {name pins} $pins_of {
    if {[dict exists $pins SI] && [dict exists $pins SE]} {
        dict set scan_flops $name 0
    }
}
puts "scan trace: [dict size $scan_flops] scan flops"

# Check that scan_en reaches every scan flop and clock gate unchanged
set enable_pins [dict create]
foreach hit [reach scan_en 0] {
    lassign $hit inst pin inversions
    if {$pin eq "SE"} {
        dict set enable_pins $inst $inversions
    }
}
set gates 0
dict for {name pins} $pins_of {
    if {![dict exists $pins SE]} {
        continue
    }
    if {![dict exists $enable_pins $name]} {
        fail "$name ([dict get $cell_of $name]) has SE on [dict get $pins SE], not on scan_en"
    } elseif {[dict get $enable_pins $name] % 2} {
        fail "$name ([dict get $cell_of $name]) has an inverted scan_en on SE"
    }
    if {![dict exists $pins SI]} {
        incr gates
    }
}
puts "scan trace: scan_en reaches [dict size $enable_pins] SE pins, $gates of them on clock gates"

# Walk each chain from scan_in to scan_out
set results {}
set positions [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set inversions 0
    set length 0
    set hop_cells 0
    set ending ""
    while {$ending eq ""} {
        set next {}
        foreach hit [reach $net $inversions] {
            lassign $hit inst pin hit_inversions
            if {$inst eq "port"} {
                lappend next $hit
            } elseif {$pin eq "SI"} {
                lappend next $hit
            }
        }
        if {[llength $next] != 1} {
            set ending "$net reaches [llength $next] scan inputs or outputs ([join [lmap hit $next {lrange $hit 0 1}] {, }])"
            break
        }
        lassign [lindex $next 0] inst pin inversions
        if {$inst eq "port"} {
            if {$pin ne "scan_out\[$chain\]"} {
                set ending "ends on $pin"
            } else {
                set ending done
            }
            break
        }
        if {![dict exists $scan_flops $inst]} {
            set ending "reaches SI of $inst, which is no scan flop"
            break
        }
        if {[dict get $scan_flops $inst]} {
            set ending "passes $inst twice"
            break
        }
        dict set scan_flops $inst [expr {$chain + 1}]
        incr length
        dict set positions $inst $length
        set pins [dict get $pins_of $inst]
        if {[dict exists $pins QN]} {
            set net [dict get $pins QN]
            incr inversions
        } elseif {[dict exists $pins Q]} {
            set net [dict get $pins Q]
        } else {
            set ending "$inst drives no output"
            break
        }
    }
    if {$ending ne "done"} {
        fail "chain $chain after $length flops: $ending"
    }
    set invert [expr {$inversions % 2}]
    set extra [expr {$inversions - $length}]
    puts "scan trace: chain $chain: $length flops, [expr {$invert ? {inverted} : {not inverted}}]\
        at scan_out\[$chain\] ($inversions inversions, $extra of them outside the flops)"
    lappend results $chain $length $invert
}

# Every scan flop must sit on exactly one chain, and the chains within one flop
set lost [llength [lmap {name chain} $scan_flops { if {$chain} continue; set name }]]
if {$lost} {
    fail "$lost scan flops are on no chain"
}
set lengths [lmap {chain length invert} $results { set length }]

# Find the flops that must be on a chain, such as spares taken into use
if {[info exists ::env(REQUIRED_FLOPS)] && $::env(REQUIRED_FLOPS) ne ""} {
    if {![file readable $::env(REQUIRED_FLOPS)]} {
        fail "cannot read the list of flops $::env(REQUIRED_FLOPS)"
    } else {
        set file [open $::env(REQUIRED_FLOPS)]
        set required [lsearch -all -inline -not [split [read $file] \n] {}]
        close $file
        if {![llength $required]} {
            fail "the list of flops $::env(REQUIRED_FLOPS) is empty"
        }
        foreach name $required {
            if {![dict exists $scan_flops $name]} {
                fail "$name is no scan flop"
            } elseif {![dict get $scan_flops $name]} {
                fail "$name is on no chain"
            } else {
                puts "scan trace: $name is flop [dict get $positions $name] of chain\
                    [expr {[dict get $scan_flops $name] - 1}]"
            }
        }
    }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths [join $lengths {, }] differ by more than one flop"
}

# Hand the lengths and polarities to the testbench
set plusargs [list +chains=$chains]
foreach {chain length invert} $results {
    lappend plusargs +length$chain=$length +invert$chain=$invert
}
set out [open $::env(CHAIN_ARGS) w]
puts $out [join $plusargs " "]
close $out

if {$failures} {
    puts "scan trace: FAIL with $failures errors"
    exit 1
}
puts "scan trace: PASS, chains of [join $lengths {, }] flops"
