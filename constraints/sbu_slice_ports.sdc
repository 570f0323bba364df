source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every signal between the top and a slice runs from a flop on one side to a flop on the other, and its
# wire takes a whole cycle. The top side takes 0.45 of the period, which leaves the slice 0.55 for the
# pin buffer, the wire to its boundary flop and that flop's setup. Flat timing (run 13) found the top
# using up to 0.58 beyond the dispatch inputs; a slice built against 0.60 did not route (run 14), so
# the budget stays at 0.45 and the gap stands open in signoff/pending.
set boundary [expr {0.45 * $core_period}]

# WEST: DISPATCH, SNOOP, SNOOP RESPONSE, H2D RESPONSE
set west_inputs [get_ports {disp_valid disp_payload[*] snp_valid snp_payload[*] snp_rsp_credit h2d_credit}]
set west_outputs [get_ports {disp_credit snp_credit snp_rsp_valid snp_rsp_payload[*] h2d_valid h2d_payload[*]}]
set_input_delay {*}$outside -max $boundary $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $boundary $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST: EGRESS AND COMPLETION
set east_inputs [get_ports {egr_credit cpl_valid cpl_payload[*]}]
set east_outputs [get_ports {egr_valid egr_flit[*] cpl_credit}]
set_input_delay {*}$outside -max $boundary $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $boundary $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SOUTH: RESET, STATUS AND MBIST
# core_rst_n comes from the top's reset synchronizer and is registered again here, so it is timed like data.
set south_inputs [get_ports {core_rst_n slice_id[*] ecc_inject[*] bist_cmd[*]}]
set south_outputs [get_ports {ecc_corrected ecc_poisoned stray_cpl idle bist_fail[*]}]
set_input_delay {*}$outside -max $boundary $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $boundary $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

