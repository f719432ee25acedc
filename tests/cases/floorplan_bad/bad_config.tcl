# Floorplan settings off target

source [file join [file dirname [info script]] .. .. .. flow config.tcl]

# Move every setting that the check holds to a target
set core_utilization 0.70
set macro_halo 3.0
set signal_layers M1-M7
set supply_layers {M7 M8}
set scan_chains 4
