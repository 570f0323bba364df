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
# buffer_ports leaves out inputs that a constraint holds constant, such as test_mode under case
# analysis in the layout's constraints, though they switch in test: those get their buffer here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set pins [$net getITerms]
  if {[llength $pins] == 0} continue
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_[$bterm getName]]
  puts "PORT BUFFER [$bterm getName]: [llength $pins] loads behind one buffer"
}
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
