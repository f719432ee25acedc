# Robin-BTB functional mode

# The grade's period in ps: 909.09 at 1.1 GHz, 833.33 at 1.2 GHz. The two
# grades share these files, and the flow and each sign-off configuration
# select the grade by the variable BTB_PERIOD.
if {![info exists ::env(BTB_PERIOD)]} {
    error "btb_func.sdc: BTB_PERIOD is not set; give the grade's period in ps (909.09 or 833.33)"
}
set period $::env(BTB_PERIOD)

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off so that the core clock times the capture paths and the clock
# gates pass their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Give the SRAMs twice the cell derate, because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, 25% of the 1.1 GHz cycle at both grades, because the budget is the
# top level's and is given in ps
set_input_delay {*}$outside -max 227.3 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan pins while the core clock runs, 40% of the 1.1 GHz cycle at both
# grades
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 363.7 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 363.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Lookup requests
set lookup_inputs [get_ports {lookup0_valid lookup0_addr[*] lookup1_valid lookup1_addr[*]}]
set lookup_outputs [get_ports {lookup0_ready lookup1_ready}]
set_input_delay {*}$outside -max 364 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max 364 $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# Prediction responses
set predict_inputs [get_ports {predict0_ready predict1_ready}]
set predict_outputs [get_ports {predict0_valid predict0_addr[*] predict0_hit predict0_taken
    predict0_slot[*] predict0_type[*] predict0_conf[*] predict0_status[*] predict0_kind
    predict1_valid predict1_addr[*] predict1_hit predict1_taken
    predict1_slot[*] predict1_type[*] predict1_conf[*] predict1_status[*] predict1_kind}]
set_input_delay {*}$outside -max 364 $predict_inputs
set_input_delay {*}$outside -min 0 $predict_inputs
set_output_delay {*}$outside -max 364 $predict_outputs
set_output_delay {*}$outside -min 0 $predict_outputs

# Branch updates
set update_inputs [get_ports {update0_valid update0_kind update0_addr[*] update0_start[*]
    update0_type[*] update0_taken update0_target[*]
    update1_valid update1_kind update1_addr[*] update1_start[*]
    update1_type[*] update1_taken update1_target[*]}]
set update_outputs [get_ports {update0_ready update1_ready}]
set_input_delay {*}$outside -max 409 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 409 $update_outputs
set_output_delay {*}$outside -min 0 $update_outputs

# Flush
set_input_delay {*}$outside -max 409 [get_ports flush_valid]
set_input_delay {*}$outside -min 0 [get_ports flush_valid]
set_output_delay {*}$outside -max 409 [get_ports flush_ready]
set_output_delay {*}$outside -min 0 [get_ports flush_ready]
