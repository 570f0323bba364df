set core_period 10000
source constraints/sbu_slice.sdc

# MODE
# Scan shift: every flop takes its scan input, and the tester drives the reset pin straight to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sbu_slice_ports.sdc

# SCAN PINS
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
