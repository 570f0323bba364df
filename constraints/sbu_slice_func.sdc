set core_period 833
source constraints/sbu_slice.sdc

# MODE
# Functional operation: scan shift is off, and the reset reaches the flops through its register.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sbu_slice_ports.sdc

# SCAN PINS
# The scan pins run flop to flop through the top like every other slice signal, so they take the same
# share of the period outside. The sign-off takes a maximum of 0 from the mean clock arrival for no
# budget at all.
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
