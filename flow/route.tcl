source flow/common.tcl
load_stage $results/4_cts.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# A level with hardened blocks skips the second design repair, which takes every net over a block for one
# that needs sharper edges: at the top it buffered 21,225 nets (run 17).
if {$::env(FLOW_BLOCK_LIBS_SS) eq ""} {
  repair_design
}
repair_timing -setup
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental
save_stage 5_1_global_route
report_stage 5_1_global_route

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
save_stage 5_route
