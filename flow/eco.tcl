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

# TIMING ON THE ROUTED WIRES
# The slew slack is kept 10 ps in hand, as sign-off's extraction can read a long wire worse.
proc eco_slacks {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[sta::max_slew_check_slack] - 10.0}]]
}
lassign [eco_slacks] setup hold slew
puts [format "ECO before: setup %.1f ps, hold %.1f ps, slew %.1f ps over a 10 ps margin" $setup $hold $slew]

# SLICE INPUT BUDGETS
# A slice input over its share of the period gets a maximum delay that makes it a setup miss of the
# same size, and the rounds below repair it with the rest (flow/slice_budgets.tcl).
set budget_inputs {}
if {[info exists ::env(ECO_SLICE_CLOCK)]} {
  source flow/slice_budgets.tcl
  set budget_inputs [constrain_slice_inputs $::env(ECO_SLICE_PORTS) $::env(ECO_SLICE_CLOCK) \
    [get_property [get_clocks core_clk] period] $::env(ECO_BUDGET_MARGIN)]
  if {[llength $budget_inputs]} {
    lassign [eco_slacks] setup hold slew
    puts [format "ECO with the input budgets: setup %.1f ps, hold %.1f ps" $setup $hold]
  }
}

# ROUNDS
# A round repairs on the extracted wires and routes again the nets whose cells were added, sized,
# moved or removed. Routing those nets again costs a few ps against the estimate that the repair
# aimed at (run 19: a 2 ps margin came back as -3.1 ps), so a round that leaves a miss is followed
# by another with a wider setup margin, up to three.
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
file delete -force $reports/5_eco_drc.rpt
set round 0
foreach setup_margin {2 8 14} {
  if {$setup >= 0 && $hold >= 0 && $slew >= 0} break
  incr round
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [signal_nets $inst]]
  }

  # REPAIR
  # Setup first, by sizing only, since the failing input paths carry hold buffers; then the hold
  # ends under 6 ps, each to that margin; then loads that see a slew within 10 ps of the limit get a
  # buffer of their own midway along the wire (run 27: a 76 um wire between two setup buffers read
  # 214.8 ps here and 201.8 ps at sign-off, against 200; buffering by repair_design there changed
  # 5,668 nets and cost 166 ps of setup); then drivers whose loads come within 30 ps of the slew
  # limit on the extracted wires. Flat timing with the slices' own netlists and wires read hold up
  # to 5 ps worse at the top's input-port registers than this level does with the slices' views
  # (run 20: -3.1 ps flat against +2.1 ps here at a 2 ps margin).
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 6 -hold_missed_only
  if {$slew < 0} {
    puts "ECO round $round: slew buffers added: [buffer_slew_loads 10 BUFx4_ASAP7_75t_R]"
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set sized [size_slew_drivers 30]
    puts "ECO round $round: slew drivers sized in pass $pass: $sized"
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
  puts "ECO round $round: [array size before] cells removed, $rerouted nets to route again"
  array unset before
  global_route -end_incremental

  # DETAILED ROUTE
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
  lassign [eco_slacks] setup hold slew
  puts [format "ECO round %d (setup margin %d ps): setup %.1f ps, hold %.1f ps, slew %.1f ps over a 10 ps margin" \
    $round $setup_margin $setup $hold $slew]
}

# LEFTOVER ROUTING VIOLATIONS
# Nets routed again beside a slice's corner can end in a short that the router's own search does
# not clear (run 22: two M7 shorts on slice 0's disp_payload pins, at its north-west corner). The
# signal nets that a marker names lose their wires and are routed afresh, at most twice.
proc marker_nets {file} {
  set names {}
  if {![file exists $file]} { return $names }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $handle
  return [dict keys $names]
}
for {set pass 1} {$round > 0 && $pass <= 2} {incr pass} {
  set nets {}
  foreach name [marker_nets $reports/5_eco_drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} break
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ECO clean-up $pass: [llength $nets] nets in routing markers to route again"
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
}
if {$round > 0} {
  lassign [eco_slacks] setup hold slew
}

# SLICE OUTPUT BUDGETS
# Each slice output is judged against its share of the period outside the slice, as flat timing
# judges it, and the top's cells on a path over that share less a margin take a faster threshold
# flavour of the same footprint (flow/slice_budgets.tcl). The margin covers the difference between
# this estimate and flat timing (3.5 ps at run 23's worst egr_flit bit).
if {[info exists ::env(ECO_SLICE_CLOCK)]} {
  source flow/slice_budgets.tcl
  set period [get_property [get_clocks core_clk] period]
  lassign [repair_slice_outputs $::env(ECO_SLICE_PORTS) $::env(ECO_SLICE_CLOCK) $period \
    $::env(ECO_SETUP_UNCERTAINTY) $::env(ECO_BUDGET_MARGIN) $::env(FLOW_HOLD_MARGIN)] swaps over
  if {[llength $over]} {
    puts "WARNING: [llength $over] slice outputs stay over their share, such as [lindex $over 0]"
  }
  if {$swaps > 0} {
    lassign [eco_slacks] setup hold
  }
}

if {[llength $budget_inputs]} {
  constrain_slice_inputs $::env(ECO_SLICE_PORTS) $::env(ECO_SLICE_CLOCK) [get_property [get_clocks core_clk] period] \
    $::env(ECO_BUDGET_MARGIN)
}

save_stage 5_route
puts [format "ECO after %d rounds: setup %.1f ps, hold %.1f ps, slew %.1f ps over a 10 ps margin" $round $setup $hold $slew]
