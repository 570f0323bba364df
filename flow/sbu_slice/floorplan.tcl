source flow/common.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SIZE
# The core holds the cells at 62% after routing, counting every flop at the area of the scan flop that
# replaces it and the taps at one per 25 um of row. Port, hold and tree buffers and sizing add about 16%
# to the synthesized cell area by then (9,358 to 10,970 um2 in run 14), so the core is sized for that.
# The height, 11 steps of 8.64 um (the least common multiple of the rows and the M4 to M7 pitches),
# leaves the top a channel of one step between copies.
set utilization 0.62
set layout_growth 1.16
set inset 1.08
set die_height 95.04
set core_height [expr {$die_height - 2 * $inset}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQNx([123])_} $name {SDFHx\1_} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_area [expr {($core_height / 0.27) * 0.108 * 0.27 * 10}]   ;# about ten taps and end caps a row
set core_width [expr {($layout_growth * $cell_area + $macro_area + $tap_area) / ($utilization * $core_height)}]
set die_width [expr {ceil(($core_width + 2 * $inset) / 1.728) * 1.728}]
puts [format "SIZE cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Data flow west to east: the two pending-table macros face each other across the compare logic near
# the west side, and the write-buffer macros face each other across ECC and the request builder near
# the east side. Every fakeram pin is on its left edge, so a macro whose logic lies east of it is
# mirrored (MY). The shares split the free width into the west input logic, the compare logic, the
# middle, the ECC logic and the east output logic.
#
# The check-bit register file stands below the east end of the eastern write-buffer macro. Below its
# west end, its pins and the macro's formed one column that the routes into both could not pass.
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}
set pending [macros_of fakeram7_64x256 u_table.*]
set buffer [macros_of fakeram7_64x256 u_buffer.*]
set check [macros_of fakeregfile_64x64 *]
if {[llength $pending] != 2 || [llength $buffer] != 2 || [llength $check] != 1} {
  error "expected 2 pending-table, 2 write-buffer and 1 check-bit macros, found $pending / $buffer / $check"
}

set ram_width 33.25
set ram_height 46.8
set rf_width 8.36
set rf_height 28.0
set free [expr {$die_width - 2 * $inset - 4 * $ram_width}]
set shares {0.22 0.22 0.14 0.20 0.22}

# Macro corners snap to 2.16 um in y (rows and M4 tracks under the pins) and to 0.432 um in x.
proc snap {value step} { expr {round($value / $step) * $step} }
set x [expr {$inset + [lindex $shares 0] * $free}]
set stack [expr {$ram_height + 4.32 + $rf_height}]
set rf_y [snap [expr {($die_height - $stack) / 2}] 2.16]
set ram_y [snap [expr {$rf_y + $rf_height + 4.32}] 2.16]

place_macro -macro_name [lindex $pending 0] -location [list [snap $x 0.432] $ram_y] -orientation MY
set x [expr {$x + $ram_width + [lindex $shares 1] * $free}]
place_macro -macro_name [lindex $pending 1] -location [list [snap $x 0.432] $ram_y] -orientation R0
set x [expr {$x + $ram_width + [lindex $shares 2] * $free}]
place_macro -macro_name [lindex $buffer 0] -location [list [snap $x 0.432] $ram_y] -orientation MY
set x [expr {$x + $ram_width + [lindex $shares 3] * $free}]
place_macro -macro_name [lindex $buffer 1] -location [list [snap $x 0.432] $ram_y] -orientation R0
place_macro -macro_name [lindex $check 0] -location [list [snap [expr {$x + $ram_width - $rf_width}] 0.432] $rf_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PIN EDGES
# The placer packs logic right up to each macro's pin edge, where the global routes into the pins
# then overflow. A soft blockage keeps a strip in front of every pin edge clear until legalization.
set mouth [expr {round(2.16 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $mouth}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $mouth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

# PINS
# Dispatch, snoop and H2D on the west edge, egress and completion on the east edge, and the rest
# (clock, reset, status, MBIST and test) on the south edge. The west and east buses are spread over
# M4 and M6. Each chain's scan pins stand together on M5 at the south end of the strip that the
# chain will cover, strips running west to east in chain order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set west [ports_matching {disp_* snp_* h2d_*}]
set east [ports_matching {egr_* cpl_*}]
set scan [ports_matching {scan_in* scan_out*}]
set south {}
foreach name [ports_matching *] {
  if {$name ni $west && $name ni $east && $name ni $scan} {
    lappend south $name
  }
}

set chains [llength [ports_matching {scan_in*}]]
set strip [expr {($die_width - 2 * $inset) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {0.012 + 0.048 * round(($inset + ($chain + 0.3) * $strip) / 0.048)}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0.5] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.96}] 0.5] -force_to_die_boundary
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
source flow/scan_swap.tcl

save_stage 2_1_floorplan
