# Clock paths of named registers on a routed layout

source [file join [file dirname [info script]] ../../../flow/config.tcl]

# Read the layout with its slow-corner parasitics
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the worst setup path into each register with both clock paths,
# from the clock pin of FROM where it is given
set from {}
if {[info exists ::env(FROM)] && $::env(FROM) ne ""} {
    set from [list -from [get_pins $::env(FROM)/CLK]]
}
foreach register $::env(REGISTERS) {
    puts "clock paths: $register"
    report_checks -path_delay max {*}$from -to [get_pins $register/D] -format full_clock_expanded \
        -fields {fanout} -digits 1
    puts "clock paths: $register/CLK arrival [get_property [get_pins $register/CLK] arrival_max_rise] ps"
}
