set core_period 833
source constraints/sbu_slice.sdc

# MODE
# Functional operation: scan shift is off, and the reset reaches the flops through its register.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sbu_slice_ports.sdc

# SCAN PINS
# The tester reads the scan pins only in shift, which times them at its budget. Here they take the
# whole period, so the last flop of each chain still meets its output.
set_input_delay {*}$outside -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
