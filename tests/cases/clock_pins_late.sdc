# ECO constraints with one clock pin made late

source [file join [file dirname [info script]] ../../constraints/btb_eco_budgets.sdc]

# Add LATE_PS to the wire delay from the leaf driver to the clock pin LATE_PIN
set late_pin [get_pins $::env(LATE_PIN)]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set late_edge [get_timing_edges -from $late_driver -to $late_pin]
set late_delay [expr {[get_property $late_edge delay_max_rise] + $::env(LATE_PS)}]
set_assigned_delay -net -rise -max -from $late_driver -to $late_pin $late_delay
puts "clock pins test: wire delay to [get_full_name $late_pin] set to $late_delay ps"
