# Robin-BTB port budget reference

source [file join [file dirname [info script]] config.tcl]
set views $::env(VIEWS)
set corner $::env(CORNER)

# Read one corner and the flat block
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# Read the project's constraints after the tree, as sign-off does. The
# parasitics are read once more because the port loads are set after them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

# See that the clock reaches every register, so that the mean counts them
# all. A mode that holds the clock gates' test enable at 1 stops the clock
# at every gate in OpenSTA.
set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    error "views: [llength $unclocked] of [llength $registers] register clock pins have no clock arrival,\
        such as [lindex $unclocked 0]"
}
puts "views: clock arrival at all [llength $registers] register clock pins"

# Record the register that the port budgets count from, its clock pin's
# early and late arrival and the mean arrival of the registers
set reference [dict get [at_mean_arrival clk] -reference_pin]
with_output_to_variable report [list report_arrival -digits 4 $reference]
if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    error "views: no rising clock arrival at [get_full_name $reference]: $report"
}
set record [list corner $corner pin [get_full_name $reference] early $early late $late mean [mean_clock_arrival clk]]
set file [open $::env(OUT) w]
puts $file $record
close $file
puts "views: $record"
