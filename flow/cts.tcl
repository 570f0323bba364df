source flow/common.tcl
load_stage $results/3_place.odb

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers that
# read them. Their clock pins leave the clock net for the build and join the leaf net of the
# nearest register after it, so that they share the registers' latency.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's long wires run, and the tree is built from LVT
# buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -max_skew 30

proc nearest_clock_net {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm CLK] getNet]
    }
  }
  return $best
}
foreach iterm $sram_pins {
  $iterm connect [nearest_clock_net $iterm]
}

# SCAN ORDER
source flow/scan_reorder.tcl

# PORT BUDGETS BEHIND THE TREE
# With the tree built the port delays count from the registers' mean clock arrival.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
check_placement
save_stage 4_cts

estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_stage 4_cts
