source flow/common.tcl
load_stage $results/3_place.odb

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers that
# read them. Their clock pins leave the clock net for the build and join the leaf net of the
# nearest register after it, so that they share the registers' latency.
set block [ord::get_db_block]
set sram_pins [macro_clock_pins]
foreach iterm $sram_pins {
  $iterm disconnect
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

# Only a leaf that core_clk reaches through buffers and inverters alone may take an SRAM. Leaves
# behind a clock gate are the nearest for some SRAMs (the dispatch queue's entries), and would stop
# their clock whenever that entry holds its value.
set macro_clock core_clk
set free_leaves {}
set leaf_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [[$clock_pin getNet] getName]
  if {![dict exists $free_leaves $leaf]} {
    dict set free_leaves $leaf [expr {[clock_path_fault $clock_pin $macro_clock] eq ""}]
  }
  if {[dict get $free_leaves $leaf]} {
    lappend leaf_registers $inst
  }
}

# Each SRAM clock pin goes to the nearest leaf that still has room for it under the constraints'
# fanout limit, counted with the pins that the leaf already drives. The nearest leaf is often full,
# since the tree builder packs its leaves to the limit.
foreach inst $leaf_registers {
  set leaf [[$inst findITerm CLK] getNet]
  lappend leaf_sites($leaf) [$inst getLocation]
}
proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}
set any_leaf [lindex [array names leaf_sites] 0]
set leaf_driver [[$any_leaf getFirstOutput] getInst]
set fanout_limit [sta::max_fanout_check_limit [get_pins [$leaf_driver getName]/Y] max]
if {$fanout_limit <= 0} {
  error "the constraints set no fanout limit for the clock leaves"
}
puts "clock leaf fanout limit $fanout_limit"

set sram_leaves {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach leaf [array names leaf_sites] {
    set distance 1e30
    foreach site $leaf_sites($leaf) {
      lassign $site fx fy
      set distance [expr {min($distance, abs($fx - $x) + abs($fy - $y))}]
    }
    lappend ranked [list $distance $leaf]
  }
  set chosen ""
  foreach entry [lsort -real -index 0 $ranked] {
    set leaf [lindex $entry 1]
    if {[leaf_sinks $leaf] + 1 <= $fanout_limit} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "no clock leaf has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $chosen
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$chosen getName]\
    ([leaf_sinks $chosen] pins, [format %.1f [expr {[lindex $entry 0] / double([$block getDbUnitsPerMicron])}]] um from its nearest register)"
  dict set sram_leaves [$chosen getName] $chosen
}

# An SRAM clock pin loads its leaf like 40 registers, which the leaf buffer was not sized for, and the
# slew at its registers then passes the limit. Those leaf buffers take the strongest size.
dict for {name leaf} $sram_leaves {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        error "leaf $name with SRAM clocks is driven by [[$driver getMaster] getName], not a buffer"
      }
      replace_cell [$driver getName] BUFx16f_ASAP7_75t_L
      puts "[$driver getName] drives SRAM clocks on $name, now BUFx16f"
    }
  }
}

# Every SRAM clock pin must reach core_clk through buffers and inverters alone.
set faults 0
foreach iterm [macro_clock_pins] {
  set fault [clock_path_fault $iterm $macro_clock]
  if {$fault ne ""} {
    puts "SRAM clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $fault"
    incr faults
  }
}
if {$faults} {
  error "$faults SRAM clock pins are not on an ungated leaf of $macro_clock"
}

# SCAN ORDER
source flow/scan_reorder.tcl

# PORT BUDGETS BEHIND THE TREE
# With the tree built the port delays count from the registers' mean clock arrival.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
# The chains' new last flops drive their scan-out port buffers across the die, so the nets are
# repaired again for slew and length before timing.
estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup
# At a level with hardened blocks hold repair also pads ends that already meet the margin, most of
# them on input-pin paths whose registers the tree clocks early at SS and late at FF; the padding
# cost those paths their setup (run 18). There only missed ends are repaired.
set hold_options {}
if {$::env(FLOW_BLOCK_LIBS_SS) ne ""} {
  lappend hold_options -hold_missed_only
}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) {*}$hold_options
detailed_placement
check_placement
save_stage 4_cts

estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_stage 4_cts
