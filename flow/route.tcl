source flow/common.tcl
load_stage $results/4_cts.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# DRIVER SIZING FOR SLEW
# Sizes up, one step within its family and threshold, the driver of each signal net whose loads see a
# slew within margin (ps) of the limit. Clock nets and hardened blocks are left alone. Returns the count.
proc size_slew_drivers {margin} {
  set block [ord::get_db_block]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.*)x[0-9]+p?[0-9]*[a-z]*(_ASAP7_75t_[A-Z]+)$} $name all family vt] && ![string match *xp* $name]} {
        dict lappend sizes $family$vt [list [$master getWidth] $name]
      }
    }
  }
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match clk* [$inst getName]]} continue
    set worst 1e30
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slack [expr {[sta::max_slew_check_limit $pin max] - [get_property $pin slew_max]}]
      set worst [expr {min($worst, $slack)}]
    }
    if {$worst >= $margin} continue
    if {![regexp {^(.*)x[0-9]+p?[0-9]*[a-z]*(_ASAP7_75t_[A-Z]+)$} [$master getName] all family vt]} continue
    set width [$master getWidth]
    set bigger ""
    foreach entry [lsort -integer -index 0 [dict get $sizes $family$vt]] {
      if {[lindex $entry 0] > $width} {
        set bigger [lindex $entry 1]
        break
      }
    }
    if {$bigger eq ""} continue
    puts "[$inst getName] [$master getName] -> $bigger (load slew slack [format %.1f $worst] ps)"
    replace_cell [$inst getName] $bigger
    incr sized
  }
  return $sized
}

# GLOBAL ROUTE
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# A level with hardened blocks skips the second design repair, which takes every net over a block for one
# that needs sharper edges: at the top it buffered 21,225 nets (run 17). Timing repair there can still
# hang large buffers on a small driver; such drivers are sized up afterwards.
if {$::env(FLOW_BLOCK_LIBS_SS) eq ""} {
  repair_design
}
repair_timing -setup
# At a level with hardened blocks hold repair also pads ends that already meet the margin, most of
# them on input-pin paths whose registers the tree clocks early at SS and late at FF; the padding
# cost those paths their setup (run 18). There only missed ends are repaired.
set hold_options {}
if {$::env(FLOW_BLOCK_LIBS_SS) ne ""} {
  lappend hold_options -hold_missed_only
}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) {*}$hold_options
# Drivers whose loads come within 30 ps of their slew limit are sized up at both levels: at the
# slice, hold and timing repair after repair_design left three nets over the limit once routed
# (run 28, up to 247.8 ps against 200).
for {set round 1} {$round <= 3} {incr round} {
  set sized [size_slew_drivers 30]
  puts "slew drivers sized in round $round: $sized"
  if {$sized == 0} break
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
save_stage 5_1_global_route
report_stage 5_1_global_route

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
save_stage 5_route
