set core_period 833
source constraints/sbu_top.sdc

# MODE
# Functional operation: scan shift is off, and each reset reaches its flops through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sbu_top_ports.sdc

# SCAN PINS
# The tester uses the scan pins only in shift, which times them at its own budget. Here they hold still,
# so they get a nominal 10 ps and their wires to the south edge keep the rest of the period. The budget
# counts from the mean clock arrival, where the sign-off takes a maximum of 0 for no budget at all.
# The minimum stays 0, the most that the sign-off allows. A first scan flop in a slice whose clock comes
# later than the mean then needs hold buffers on its scan input, which the layout's hold repair adds.
scan_budget 10
