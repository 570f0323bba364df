source flow/common.tcl
load_stage $results/2_floorplan.odb

set density $::env(FLOW_PLACE_DENSITY)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density
save_stage 3_1_global_place

# SCAN CHAINS
set scan_domains $::env(FLOW_SCAN_DOMAINS)
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches meets a buffer first, the scan pins too, so that the neighbour at either
# level sees one known pin. Clocks are left to the tree.
# The buffers are kept from repair, which would otherwise take some out again, and so are the nets
# between port and buffer: repair at the top's routing hung a second buffer on test_mode's port net
# (run 19), and the port then met two cells.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    [[lindex $pins 0] getInst] setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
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
