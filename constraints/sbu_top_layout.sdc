set core_period 833
source constraints/sbu_top.sdc
source constraints/sbu_top_ports.sdc

# SCAN
# Synthesis and layout run with scan_en and test_mode free, so that the shift paths get hold repair
# at the functional clock. The scan pins take the functional mode's nominal 10 ps, since shift runs
# at 10 ns.
scan_budget 10

# scan_en and test_mode change only between test steps, while the tester holds the clock. Like the
# other test pins they are bounded to 4 ns, and hold is not checked because no clock edge launches them.
# The timer counts a pin as constrained only behind a clocked start, so these and the resets get an
# input delay of 0 at the clock's source as well, with no reference pin, which would add the tree's
# latency. The maximum delays still set the bounds.
set_input_delay 0 -clock core_clk [get_ports {scan_en test_mode core_rst_n}]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
