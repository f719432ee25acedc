# Robin-BTB constrained endpoints

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $threads
set corner $::env(CORNER)
set mode $::env(MODE)
puts "check endpoints: $corner $mode, $::env(SDC) on $::env(DEF)"

# Read the kit's libraries of one corner and the final layout
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Read the constraints after the tree, as sign-off does. The parasitics are
# read once more because the port loads are set after them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Count the endpoints that no clock and no port delay constrain
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
set listed 0
set kinds [dict create]
foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> unconstrained]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        puts "check endpoints: FAIL, cannot read the line: $line"
        exit 1
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        regsub {x[0-9p]+_ASAP7_75t_S?L$} [get_property [get_cells -of_objects $pin] ref_name] {} cell
        dict incr kinds "$cell/[regsub {\[.*} [get_property $pin lib_pin_name] {}]"
    } else {
        dict incr kinds "port [regsub {\[.*} $name {}]"
    }
}
if {$listed != $unconstrained} {
    puts "check endpoints: FAIL, $listed unconstrained endpoints listed of $unconstrained"
    exit 1
}

# Name what is left out, by cell and pin
dict for {kind count} $kinds {
    puts [format "check endpoints: %s %-5s %6d unconstrained at %s" $corner $mode $count $kind]
}

# Count the register clock pins that the clock does not reach
set registers [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
        incr unclocked
    }
}

set summary "$corner $mode, $unconstrained unconstrained endpoints,\
    $unclocked of [llength $registers] register clock pins without a clock arrival"
if {![llength $registers] || $unconstrained || $unclocked} {
    puts "check endpoints: FAIL $summary"
    exit 1
}
puts "check endpoints: PASS $summary"
