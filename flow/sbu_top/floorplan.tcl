source flow/common.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# OUTLINE
# Four slices in one column, south to north, at a pitch of 103.68 um: 12 times 8.64 um, the least
# common step of the rows and the M4 to M7 tracks, so every copy's pins meet the top's tracks.
# That leaves channels of 8.64 um. A west strip (ingress, bias table, dispatch and the merges) and
# an east strip (egress arbiter) of 70.848 um each flank the column, 41 steps of 1.728 um, the
# common x step of the sites and the M3 to M7 tracks.
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbu_slice"} continue
  $inst getName
}]]
set slice_master [[ord::get_db] findMaster sbu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set pitch 103.68
set strip 70.848
set south_margin 17.28
set north_margin 12.96
set inset 1.08
set die_width [expr {2 * $strip + ceil($slice_width / 1.728) * 1.728}]
set die_height [expr {$south_margin + ([llength $slices] - 1) * $pitch + $slice_height + $north_margin}]
puts [format "OUTLINE die %.3f x %.3f um, channels %.2f um" $die_width $die_height [expr {$pitch - $slice_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
set index 0
foreach name $slices {
  place_macro -macro_name $name -location [list $strip [expr {$south_margin + $index * $pitch}]] -orientation R0 -exact
  incr index
}

# BIAS TABLE
# Two columns of four macros against the west edge in the south half of the strip, facing each
# other across a narrow lane of lookup and read-data logic: the western column is mirrored so that
# its pins, on the left edge of the macro, face east. The 24 um between the eastern column and the
# slices stay free for the dispatch bus, which runs north and south to every slice's west edge.
# Dispatch and ingress keep the strip's middle and north.
set bias [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
set ram_width 16.72
set ram_height 42.0
set column_x [list 2.16 29.808]
set first_y 21.6
for {set index 0} {$index < [llength $bias]} {incr index} {
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set y [expr {$first_y + $row * ($ram_height + 2.16)}]
  place_macro -macro_name [lindex $bias $index] -location [list [lindex $column_x $column] $y] \
    -orientation [expr {$column == 0 ? "MY" : "R0"}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUT
# 50 x 50 um in the northwest corner for the thermal sensor and process monitor: no rows, no
# placement and no wire below M8.
set keep_out [list 0 [expr {$die_height - 50}] 50 $die_height]
lassign $keep_out kx1 ky1 kx2 ky2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $ky1] || [$box xMin] >= [um $kx2]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {int(ceil(double([um $kx2]) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
}
create_blockage -region $keep_out
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [um $kx1] [um $ky1] [um $kx2] [um $ky2]
}

# PINS
# Link layer on the west edge, the coherence engine on the north edge east of the keep-out, the
# mesh stop on the east edge beside the arbiter, and APB, clocks, resets and test on the south
# edge. The buses are spread over M4 and M6 on the sides and over M5 and M7 on the ends.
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
set west [ports_matching {d2h_* h2d_*}]
set north [ports_matching {snp_*}]
set east [ports_matching {mesh_*}]
set south {}
foreach name [ports_matching *] {
  if {$name ni $west && $name ni $north && $name ni $east} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region [format "left:2-%.2f" [expr {$ky1 - 2}]]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" [expr {$kx2 + 2}] [expr {$die_width - 2}]]
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
source flow/scan_swap.tcl

# CREDIT RETURN REGISTERS
# A slice's completion credit leaves its east edge 13 um above the slice's base and has 0.30 of the
# period outside the slice. The placer drew all four credit registers to the credit counters near
# slice 1, 210 um from slice 3's pin, which then took 0.35 (run 17). Each register is held to a small
# region beside its own slice's pin; the longer wire moves to the register's output, which has the
# whole cycle to the counter.
set slice_index 0
foreach name $slices {
  set slice [$block findInst $name]
  set pin_box [[$slice findITerm cpl_credit] getBBox]
  set registers [lmap inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "u_completion_router.cpl_credit_q\[$slice_index\]" $plain] != 0} continue
    set inst
  }]
  if {[llength $registers] != 1} {
    error "expected one credit register for $name, found [llength $registers]"
  }
  set x [expr {[$pin_box xMax] + [um 2.16]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set region [odb::dbRegion_create $block "cpl_credit_$slice_index"]
  odb::dbBox_create $region $x [expr {$y - [um 3.24]}] [expr {$x + [um 8.64]}] [expr {$y + [um 3.24]}]
  set group [odb::dbGroup_create $region "cpl_credit_$slice_index"]
  $group addInst [lindex $registers 0]
  puts "[[lindex $registers 0] getName] held beside $name/cpl_credit"
  incr slice_index
}

save_stage 2_1_floorplan
