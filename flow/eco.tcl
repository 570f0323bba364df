source flow/common.tcl
load_stage $results/5_route_pre_eco.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/slew.tcl

# The last misses after detailed routing are repaired on the routed database: timing is read on the
# extracted wires, as the routing gate reads it, and only the nets whose cells were added, sized,
# moved or removed are routed again.

# CELLS AND NETS BEFORE
proc signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [signal_nets $inst]]
}

# TIMING ON THE ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Setup first, by sizing only, since the failing input paths carry hold buffers; then the missed
# hold ends, each to a margin of 2 ps; then drivers whose loads come within 30 ps of the slew limit
# on the extracted wires.
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
global_route -start_incremental
repair_timing -setup -setup_margin 2 -skip_buffering -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 2 -hold_missed_only
for {set round 1} {$round <= 3} {incr round} {
  set sized [size_slew_drivers 30]
  puts "ECO: slew drivers sized in round $round: $sized"
  if {$sized == 0} break
}
detailed_placement
check_placement

# NETS TO ROUTE AGAIN
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || [lrange $before($name) 0 2] ne $now} {
    foreach net [signal_nets $inst] {
      dict set changed $net 1
    }
  }
  unset -nocomplain before($name)
}
foreach name [array names before] {
  foreach net [lindex $before($name) 3] {
    dict set changed $net 1
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [array size before] cells removed, $rerouted nets to route again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
save_stage 5_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "ECO after: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
