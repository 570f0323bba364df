set core_period 10000
source constraints/sbu_top.sdc

# MODE
# Scan shift: every flop takes its scan input, and the tester drives the reset pins straight to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sbu_top_ports.sdc

# SCAN PINS
# Each chain's pins count from its own clock, so the shift paths stay inside one clock and the
# crossing bound between the clocks is left to the real crossings.
scan_budget 4000
