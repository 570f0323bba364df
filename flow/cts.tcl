source flow/common.tcl
load_stage $results/3_place.odb

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers that
# read them. Their clock pins leave the clock net for the build and are driven beside the leaf of
# the nearest register after it, so that they share the registers' latency.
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

# Each SRAM clock pin takes its latency from the nearest register leaf, but not its net: an SRAM
# clock pin loads a net like 40 registers, and a register beyond it on the same wire saw 69.7 ps of
# clock slew at TT (run 27, against 60). The SRAM pins near one leaf get a buffer of their own, a
# sibling of that leaf's buffer: the same input net and place, the strongest size.
foreach inst $leaf_registers {
  set leaf [[$inst findITerm CLK] getNet]
  lappend leaf_sites($leaf) [$inst getLocation]
}

set sram_leaves {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf [array names leaf_sites] {
    foreach site $leaf_sites($leaf) {
      lassign $site fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $leaf
      }
    }
  }
  if {$nearest eq ""} {
    error "no register leaf of $macro_clock for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict lappend sram_leaves [$nearest getName] $iterm
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$nearest getName]\
    ([format %.1f [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]] um from its nearest register)"
}

set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {name pins} $sram_leaves {
  set leaf [$block findNet $name]
  set driver [[$leaf getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "leaf $name is driven by [[$driver getMaster] getName], not a buffer"
  }
  set branch [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$name"]
  set net [odb::dbNet_create $block "clknet_sram_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [$driver getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  puts "clkbuf_sram_$name (BUFx16f) beside [$driver getName] drives [llength $pins] SRAM clock pins"
}
global_connect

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
