set core_period 833
source constraints/sbu_slice.sdc

# PORT BUDGETS
source constraints/sbu_slice_ports.sdc

# SCAN
# Synthesis and layout run with scan_en and test_mode free, so that the shift paths get hold repair
# at the functional clock. The scan pins take the flow's share outside the slice.
set_input_delay {*}$outside -max [expr {$scan_in_share * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_out_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en and test_mode change only between test steps, while the tester holds the clock. Like the
# other test pins they are bounded to 4 ns, and hold is not checked because no clock edge launches them.
# The timer counts a pin as constrained only behind a clocked start, so both get an input delay of 0
# at the clock's source as well, with no reference pin, which would add the tree's latency. The
# maximum delay still sets the bound.
set_input_delay 0 -clock core_clk [get_ports {scan_en test_mode}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
