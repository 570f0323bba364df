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

# REGISTERS AT SLICE PINS
# A slice port has a fixed share of the period outside the slice. The placer draws a top register
# towards the logic around it, which for slice 3 is up to 220 um from the slice's pin: completion
# credit took 0.35 of the period against 0.30 (run 17), and the valid and credit inputs of slice 3
# took 0.45 against 0.40 (cpl_valid), 0.48 against 0.45 (h2d_credit) and 0.40 against 0.40
# (disp_valid, run 18). Each such register is held to a small region beside its own slice's pin,
# on the slice's outer side of that pin; the long wire moves to the register's other side, which
# lies inside the top and has the whole cycle.
# The third field is the region's column away from the slice: disp_credit's pin lies less than a
# region's height above disp_valid's, so its register takes the next column out. disp_credit took 0.44 of the period
# against 0.40 (run 19) once the three input registers had moved.
set pinned_registers {
  cpl_credit  u_completion_router.cpl_credit_q            0
  cpl_valid   u_completion_router.cpl_valid               0
  disp_valid  u_dispatch.disp_valid                       0
  h2d_credit  u_h2d_merge.g_queue[%d].u_queue.credit      0
  disp_credit u_dispatch.disp_credit_q                    1
}
set slice_index 0
foreach name $slices {
  set slice [$block findInst $name]
  set slice_box [$slice getBBox]
  set slice_centre [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
  foreach {pin register column} $pinned_registers {
    # A name with %d numbers the instance; one without numbers the bit.
    if {[string first %d $register] >= 0} {
      set prefix "[format $register $slice_index]\$"
    } else {
      set prefix "$register\[$slice_index\]\$"
    }
    set pin_box [[$slice findITerm $pin] getBBox]
    set registers [lmap inst [$block getInsts] {
      set plain [string map {\\ {}} [$inst getName]]
      if {[string first $prefix $plain] != 0} continue
      set inst
    }]
    if {[llength $registers] != 1} {
      error "expected one register $prefix for $name/$pin, found [llength $registers]"
    }
    set step [expr {$column * [um 9.72]}]
    if {[$pin_box xMin] > $slice_centre} {
      set x [expr {[$pin_box xMax] + [um 2.16] + $step}]
    } else {
      set x [expr {[$pin_box xMin] - [um 2.16] - [um 8.64] - $step}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set region [odb::dbRegion_create $block "${pin}_$slice_index"]
    odb::dbBox_create $region $x [expr {$y - [um 3.24]}] [expr {$x + [um 8.64]}] [expr {$y + [um 3.24]}]
    set group [odb::dbGroup_create $region "${pin}_$slice_index"]
    $group addInst [lindex $registers 0]
    puts "[[lindex $registers 0] getName] held beside $name/$pin"
  }
  incr slice_index
}

# MACRO COLLARS
# Each bias macro's wrapper holds its collar: the test term, the functional term and the OR that
# joins them in front of every macro input. Placement's timing repair rebuilt five functional terms
# into AND3 cells that took in the logic in front of the wrapper (we_in, run 18), so the collar was no
# longer one 2:1 mux of its own. The wrappers' cells are kept as synthesis wrote them; the nets
# between them may still take buffers. The slice's final netlist kept every collar without this
# (run 18) and is left as it is.
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string first / [$inst getName]] < 0} continue
  set wrapper [string range [$inst getName] 0 [string last / [$inst getName]]]
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if {$cell eq $inst || [string first $wrapper $name] != 0} continue
    if {[string first / [string range $name [string length $wrapper] end]] >= 0} continue
    $cell setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "no collar cells found beside the macros"
}
puts "MACRO COLLARS $kept cells kept in the wrappers of the bias macros"

save_stage 2_1_floorplan
