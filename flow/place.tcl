source flow/common.tcl
load_stage $results/2_floorplan.odb

set density $::env(FLOW_PLACE_DENSITY)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density
save_stage 3_1_global_place

# SCAN CHAINS
set scan_domains $::env(FLOW_SCAN_DOMAINS)
source flow/scan_stitch.tcl
global_connect

# REPAIR
# repair_design also builds the scan_en tree, held to the fanout limit of the constraints.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
save_stage 3_place

# REPORTS
estimate_parasitics -placement
report_stage 3_place
