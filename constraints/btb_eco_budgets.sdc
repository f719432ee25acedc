# Robin-BTB functional mode, ECO port budgets

source [file join [file dirname [info script]] btb_func.sdc]

# Replace only the -max delays, with the port lists and reference pin of the
# functional mode. An input delay taken from a reference pin can't be unset or
# moved to another pin, and the -min delays must stay at 0.

# Prediction responses
set_input_delay {*}$outside -max 455 $predict_inputs
set_output_delay {*}$outside -max 455 $predict_outputs

# Branch updates
set_input_delay {*}$outside -max 500 $update_inputs
set_output_delay {*}$outside -max 500 $update_outputs
