source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every signal between the top and a slice runs from a flop on one side to a flop on the other, and its
# wire takes a whole cycle. Each port group's share of the period outside the slice is derived from
# flat timing across both levels: the worst delay that the top takes beyond the slice's boundary over
# the four copies and the three modes at the slow corner (run 15), rounded up to the next 0.05 of the
# period with at least 0.02 (17 ps) to spare. signoff/sbu_slice.toml states the same budgets.
#
#   group                 measured in / out   budget in / out
#   dispatch              0.59 / 0.37         0.65 / 0.40
#   snoop, snoop response 0.59 / 0.51         0.65 / 0.55
#   H2D response          0.39 / 0.52         0.45 / 0.55
#   egress                0.42 / 0.42         0.45 / 0.45
#   completion            0.51 / 0.24         0.55 / 0.30
#   reset, status         0.47 / 0.45         0.50 / 0.50
#   MBIST                 0.35 / 0.36         0.40 / 0.40
#   scan (func, mbist)    0.48 / 0.61         0.55 / 0.65
#
# Each valid input runs from one top register to one slice and enables the whole payload register
# behind it, so it has its own budget. Measured at the top's global route on the slice's views (run 17),
# disp_valid takes at most 0.25 of the period outside, snp_valid 0.21 and cpl_valid 0.35, and each gets
# 0.40. With its group's share, disp_valid could not reach the clock gate of the dispatch register, which
# the tree clocks about 210 ps ahead of the registers' mean, and cpl_valid missed by 2 ps.
# Where a mode or the flow sets uniform_share, it stands for every group's share.
proc slice_budget {in_share out_share inputs outputs} {
  if {[info exists ::uniform_share]} {
    set in_share $::uniform_share
    set out_share $::uniform_share
  }
  if {[llength $inputs] > 0} {
    set inputs [get_ports $inputs]
    set_input_delay {*}$::outside -max [expr {$in_share * $::core_period}] $inputs
    set_input_delay {*}$::outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set outputs [get_ports $outputs]
    set_output_delay {*}$::outside -max [expr {$out_share * $::core_period}] $outputs
    set_output_delay {*}$::outside -min 0 $outputs
  }
}

# WEST: DISPATCH, SNOOP, SNOOP RESPONSE, H2D RESPONSE
slice_budget 0.40 0.40 {disp_valid snp_valid cpl_valid} {}
slice_budget 0.65 0.40 {disp_payload[*]} {disp_credit}
slice_budget 0.65 0.55 {snp_payload[*] snp_rsp_credit} {snp_credit snp_rsp_valid snp_rsp_payload[*]}
slice_budget 0.45 0.55 {h2d_credit} {h2d_valid h2d_payload[*]}

# EAST: EGRESS AND COMPLETION
slice_budget 0.45 0.45 {egr_credit} {egr_valid egr_flit[*]}
slice_budget 0.55 0.30 {cpl_payload[*]} {cpl_credit}

# SOUTH: RESET, STATUS AND MBIST
# core_rst_n comes from the top's reset synchronizer and is registered again here, so it is timed like data.
slice_budget 0.50 0.50 {core_rst_n slice_id[*] ecc_inject[*]} {ecc_corrected ecc_poisoned stray_cpl idle}
slice_budget 0.40 0.40 {bist_cmd[*]} {bist_fail[*]}

# SCAN (the mode files set these pins' budgets)
set scan_in_share 0.55
set scan_out_share 0.65
if {[info exists uniform_share]} {
  set scan_in_share $uniform_share
  set scan_out_share $uniform_share
}
