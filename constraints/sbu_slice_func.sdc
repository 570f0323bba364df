set core_period 833
source constraints/sbu_slice.sdc

# MODE
# Functional operation: scan shift is off, and the reset reaches the flops through its register.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sbu_slice_ports.sdc

# SCAN PINS
# The scan pins run flop to flop through the top like every other slice signal, so they have a share of
# the period outside as well.
set_input_delay {*}$outside -max [expr {$scan_in_share * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_out_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
