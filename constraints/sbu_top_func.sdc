set core_period 833
source constraints/sbu_top.sdc

# MODE
# Functional operation: scan shift is off, and each reset reaches its flops through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sbu_top_ports.sdc

# SCAN PINS
# The tester reads the scan pins only in shift, which times them at its budget. Here they take the
# whole period, so the last flop of each chain still meets its output.
port_budget $core_outside 0 {scan_in[*]} {scan_out[*]}
