source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

proc port_budget {outside budget inputs outputs} {
  set_input_delay {*}$outside -max $budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# WEST: LINK LAYER
port_budget $core_outside 330 {d2h_req_valid d2h_req_payload[*] d2h_data_valid d2h_data_payload[*] h2d_rsp_ready} \
  {d2h_req_ready d2h_data_ready h2d_rsp_valid h2d_rsp_payload[*]}

# NORTH: COHERENCE ENGINE
port_budget $core_outside 380 {snp_req_valid snp_req_payload[*] snp_rsp_ready} \
  {snp_req_ready snp_rsp_valid snp_rsp_payload[*]}

# EAST: MESH STOP
port_budget $core_outside 420 {mesh_tx_credit mesh_cpl_valid mesh_cpl_payload[*]} \
  {mesh_tx_valid mesh_tx_flit[*] mesh_cpl_ready}

# SOUTH: APB
port_budget $apb_outside 4000 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# SCAN PINS
# The last scan bit carries the apb_clk chain and the others carry core_clk chains, so each scan pin
# is timed against the clock of its own chain. Budgeted against core_clk, the apb_clk chain's pins
# were held to the crossing bound below, which no 10 ns shift cycle can meet, and its scan input lost
# its hold check to the crossing's false path.
set apb_scan_bit [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < $apb_scan_bit} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set apb_scan_inputs "scan_in\[$apb_scan_bit\]"
set apb_scan_outputs "scan_out\[$apb_scan_bit\]"

proc scan_budget {budget} {
  port_budget $::core_outside $budget $::core_scan_inputs $::core_scan_outputs
  port_budget $::apb_outside $budget $::apb_scan_inputs $::apb_scan_outputs
}

# RESETS
# core_rst_n and apb_rst_n are asynchronous and each enters a two-flop synchronizer of its own domain.
# Their paths are bounded to one functional core period in every mode, and hold is not checked
# because no clock launches them.
set crossing_bound 833
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB BRIDGE CROSSINGS
# Only the request and acknowledge are synchronized. Address, data and status are held from before
# the request until after the acknowledge, at least two cycles of the receiving clock, so each path
# between the clocks needs only to be shorter than one core period. Hold between the unrelated
# clocks is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
