set core_period 10000
source constraints/sbu_slice.sdc

# MODE
# Scan shift: every flop takes its scan input, and the tester drives the reset pin straight to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# In shift every port has 0.45 of the 10 ns period outside, 4.5 ns.
set uniform_share 0.45
source constraints/sbu_slice_ports.sdc

# SCAN PINS
# The top's scan pins have 4 ns outside the unit, and its wires to the slice took up to 4.5 ns in flat
# timing (run 15), so the slice's scan pins have 5 ns outside.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
