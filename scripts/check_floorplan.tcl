source [file join [file dirname [info script]] check_common.tcl]

# Every rule runs in its own catch, so that a rule that cannot be judged
# fails on its own line and the others still report.
proc check_rule {rule script} {
  if {[catch {uplevel #0 $script} message]} {
    check_result 0 $rule "cannot check: $message"
  }
}

# GEOMETRY

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rects_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The parts of the rectangles in pieces that no rectangle in cover covers.
proc rects_uncovered {pieces cover} {
  foreach hole $cover {
    lassign $hole hx0 hy0 hx1 hy1
    set left {}
    foreach piece $pieces {
      if {![rects_overlap $piece $hole]} {
        lappend left $piece
        continue
      }
      lassign $piece x0 y0 x1 y1
      if {$y0 < $hy0} { lappend left [list $x0 $y0 $x1 $hy0] }
      if {$hy1 < $y1} { lappend left [list $x0 $hy1 $x1 $y1] }
      set ylo [expr {max($y0, $hy0)}]
      set yhi [expr {min($y1, $hy1)}]
      if {$x0 < $hx0} { lappend left [list $x0 $ylo $hx0 $yhi] }
      if {$hx1 < $x1} { lappend left [list $hx1 $ylo $x1 $yhi] }
    }
    set pieces $left
  }
  return $pieces
}

# The die edge that a pin box lies on, or none.
proc edge_of {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set edges {}
  if {$x0 <= $dx0} { lappend edges west }
  if {$x1 >= $dx1} { lappend edges east }
  if {$y0 <= $dy0} { lappend edges south }
  if {$y1 >= $dy1} { lappend edges north }
  if {[llength $edges] == 1} {
    return [lindex $edges 0]
  }
  return none
}

# The macro edge that holds all of its signal pins, or mixed.
proc macro_pin_side {inst} {
  set union {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [rect_of [$iterm getBBox]]
    if {$union eq {}} {
      set union $box
    } else {
      lassign $union ux0 uy0 ux1 uy1
      lassign $box x0 y0 x1 y1
      set union [list [expr {min($ux0, $x0)}] [expr {min($uy0, $y0)}] [expr {max($ux1, $x1)}] [expr {max($uy1, $y1)}]]
    }
  }
  if {$union eq {}} {
    return none
  }
  lassign $union ux0 uy0 ux1 uy1
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$ux1 - $ux0 < $width / 4 && $ux0 - $x0 < $width / 4} { return west }
  if {$ux1 - $ux0 < $width / 4 && $x1 - $ux1 < $width / 4} { return east }
  if {$uy1 - $uy0 < $height / 4 && $uy0 - $y0 < $height / 4} { return south }
  if {$uy1 - $uy0 < $height / 4 && $y1 - $uy1 < $height / 4} { return north }
  return mixed
}

# SCAN TRACING

proc is_passthrough {master} {
  set name [$master getName]
  if {[info exists ::passthrough($name)]} {
    return $::passthrough($name)
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  set ::passthrough($name) [expr {![check_is_flop $master] && ![$master isBlock] && $inputs == 1 && $outputs == 1}]
  return $::passthrough($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan loads of a net, through buffers, inverters and lockup latches: the SI
# pin of a flop, a scan_out port, or a block's scan_in pin.
proc scan_loads {net depth} {
  set loads {}
  if {$net eq "NULL" || $depth > 16} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[check_is_flop $master]} {
      if {$pin eq "SI"} {
        lappend loads [list flop $inst]
      }
    } elseif {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend loads [list block $iterm]
      }
    } elseif {[is_passthrough $master]} {
      lappend loads {*}[scan_loads [output_net $inst] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

# The port at the root of a clock net, through buffers and clock gates.
proc clock_root {net} {
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::clock_root($name)]} {
      set root $::clock_root($name)
      break
    }
    lappend seen $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set root "undriven net $name"
      break
    }
    set master [$driver getMaster]
    if {[check_is_flop $master] || [$master isBlock]} {
      set root "generated by [$driver getName]"
      break
    }
    set next NULL
    set signal_inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend signal_inputs [$iterm getNet]
      }
    }
    if {$next eq "NULL" && [llength $signal_inputs] == 1} {
      set next [lindex $signal_inputs 0]
    }
    if {$next eq "NULL"} {
      set root "logic at [$driver getName]"
      break
    }
    set net $next
  }
  if {$net eq "NULL"} {
    set root "unconnected"
  }
  foreach name $seen {
    set ::clock_root($name) $root
  }
  return $root
}

proc flop_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "unconnected"
  }
  return [clock_root [$iterm getNet]]
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# LOAD

if {[catch {check_load} block]} {
  check_result 0 load $block
  check_finish check_floorplan
}
set tech [[ord::get_db] getTech]
set level [check_env CHECK_LEVEL [$block getName]]
if {$level ni {sbu_slice sbu_top}} {
  check_result 0 load "level '$level' is neither sbu_slice nor sbu_top (set CHECK_LEVEL)"
  check_finish check_floorplan
}
if {[catch {check_read_settings [check_env CHECK_SETTINGS ""]} settings]} {
  check_result 0 settings $settings
  check_finish check_floorplan
}
set die [rect_of [$block getDieArea]]
set die_text "[check_um [expr {[lindex $die 2] - [lindex $die 0]}]] x [check_um [expr {[lindex $die 3] - [lindex $die 1]}]] um"
puts "INFO $level from [check_env CHECK_DB [check_env CHECK_NETLIST {}]], die $die_text"

set slice_master [check_env CHECK_SLICE_MASTER sbu_slice]
set macros {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
  } else {
    lappend macros $inst
  }
}

# UTILIZATION

# Cells, taps and macros over the core, as the specification counts it.
# Fill and decap are left out. The target is 62% and the flow may land
# within two points of it.
if {$level eq "sbu_slice"} {
  check_rule utilization {
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set unplaced {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $check_dbu / $check_dbu}]
      if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
      }
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
      } elseif {![check_is_physical $master]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core [rect_of [$block getCoreArea]]
    set core_area [expr {double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) / $check_dbu / $check_dbu}]
    if {$core_area <= 0} {
      error "the core has no area (no rows)"
    }
    set minimum [check_env CHECK_UTIL_MIN 60.0]
    set maximum [check_env CHECK_UTIL_MAX 64.0]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set text [format "%.1f%% of the %.1f um2 core (cells %.1f, taps %.1f, macros %.1f um2), allowed %.0f to %.0f%%" \
      $utilization $core_area $cell_area $tap_area $macro_area $minimum $maximum]
    if {[llength $unplaced] > 0} {
      check_result 0 utilization "$text, but [llength $unplaced] instances are not placed: [check_some $unplaced]"
    } else {
      check_result [expr {$utilization >= $minimum && $utilization <= $maximum}] utilization $text
    }
  }
}

# RECTANGLE

if {$level eq "sbu_slice"} {
  check_rule rectangle {
    if {[[$block getDieAreaPolygon] isRect]} {
      check_result 1 rectangle "die is a rectangle of $die_text"
    } else {
      check_result 0 rectangle "die outline is a polygon, not a rectangle"
    }
  }
}

# CHANNELS BETWEEN SLICES

if {$level eq "sbu_top"} {
  check_rule channels {
    set expected [check_env CHECK_SLICES 4]
    set limit [expr {round([check_env CHECK_CHANNEL_MAX 12.0] * $check_dbu)}]
    if {[llength $slices] != $expected} {
      error "found [llength $slices] instances of $slice_master, expected $expected"
    }
    set problems {}
    set widths {}
    foreach axis {y x} {
      set key [expr {$axis eq "y" ? 1 : 0}]
      set sorted [lsort -command [list apply {{key a b} {
        expr {[lindex [rect_of [$a getBBox]] $key] - [lindex [rect_of [$b getBBox]] $key]}
      }} $key] $slices]
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set lower [rect_of [[lindex $sorted [expr {$i - 1}]] getBBox]]
        set upper [rect_of [[lindex $sorted $i] getBBox]]
        set across [expr {$axis eq "y" ? 0 : 1}]
        if {[lindex $lower [expr {$across + 2}]] <= [lindex $upper $across] || [lindex $upper [expr {$across + 2}]] <= [lindex $lower $across]} {
          continue
        }
        set gap [expr {[lindex $upper $key] - [lindex $lower [expr {$key + 2}]]}]
        set pair "[[lindex $sorted [expr {$i - 1}]] getName] to [[lindex $sorted $i] getName]"
        lappend widths "[check_um $gap]"
        if {$gap < 0} {
          lappend problems "$pair overlap"
        } elseif {$gap > $limit} {
          lappend problems "$pair channel [check_um $gap] um"
        }
      }
    }
    if {[llength $widths] != $expected - 1} {
      lappend problems "the slices do not stand in one row or column ([llength $widths] channels)"
    }
    if {[llength $problems] == 0} {
      check_result 1 channels "$expected slices, channels [join $widths {, }] um (at most [check_um $limit])"
    } else {
      check_result 0 channels [check_some $problems]
    }
  }
}

# KEEP-OUT

# The northwest corner of the top holds the thermal sensor and process
# monitor. Nothing may be placed there and nothing below M8 may be drawn.
if {$level eq "sbu_top"} {
  set keepout_size [expr {round([check_env CHECK_KEEPOUT 50.0] * $check_dbu)}]
  set keepout [list [lindex $die 0] [expr {[lindex $die 3] - $keepout_size}] [expr {[lindex $die 0] + $keepout_size}] [lindex $die 3]]
  set keepout_text "[check_um $keepout_size] um square at ([check_um [lindex $keepout 0]], [check_um [lindex $keepout 1]])"
  set m8_number [[$tech findLayer M8] getNumber]
}

# SHAPES OF EVERY NET

# One pass over all wires serves the keep-out and the layer rules.
set limit_layer [expr {$level eq "sbu_slice" ? "M6" : "M7"}]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set wired_nets 0
set high_nets {}
set keepout_nets {}

proc note_shape {net signal layer_top layer_bottom box} {
  global level limit_level keepout m8_number high_nets keepout_nets
  if {$signal && [$layer_top getRoutingLevel] > $limit_level} {
    dict set high_nets [$net getName] [$layer_top getName]
  }
  if {$level eq "sbu_top" && [$layer_bottom getNumber] < $m8_number && [rects_overlap $box $keepout]} {
    dict set keepout_nets [$net getName] [$layer_bottom getName]
  }
}

check_rule shapes {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    if {!$signal && $level ne "sbu_top"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired_nets $signal
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            note_shape $net $signal [$via getTopLayer] [$via getBottomLayer] [rect_of $shape]
          } else {
            note_shape $net $signal [$shape getTechLayer] [$shape getTechLayer] [rect_of $shape]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          note_shape $net $signal [$via getTopLayer] [$via getBottomLayer] [rect_of $box]
        } else {
          note_shape $net $signal [$box getTechLayer] [$box getTechLayer] [rect_of $box]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          note_shape $net $signal [$box getTechLayer] [$box getTechLayer] [rect_of $box]
        }
      }
    }
  }
}

if {$level eq "sbu_top"} {
  check_rule keepout {
    set cells {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [rects_overlap [rect_of [$inst getBBox]] $keepout]} {
        lappend cells [$inst getName]
      }
    }
    set problems {}
    if {[llength $cells] > 0} {
      lappend problems "[llength $cells] instances inside ([check_some $cells])"
    }
    if {[dict size $keepout_nets] > 0} {
      set named {}
      dict for {name layer} $keepout_nets {
        lappend named "$name on $layer"
      }
      lappend problems "[dict size $keepout_nets] nets drawn below M8 inside ([check_some $named])"
    }
    if {[llength $problems] == 0} {
      check_result 1 keepout "no instance and no shape below M8 in the $keepout_text"
    } else {
      check_result 0 keepout [join $problems "; "]
    }
  }

  check_rule keepout_blockages {
    set placement {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend placement [rect_of [$blockage getBBox]]
      }
    }
    set problems {}
    if {[llength [rects_uncovered [list $keepout] $placement]] > 0} {
      lappend problems "no hard placement blockage covers all of it"
    }
    set open_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getNumber] >= $m8_number} {
        continue
      }
      set cover {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq [$layer getName]} {
          lappend cover [rect_of $box]
        }
      }
      if {[llength [rects_uncovered [list $keepout] $cover]] > 0} {
        lappend open_layers [$layer getName]
      }
    }
    if {[llength $open_layers] > 0} {
      lappend problems "routing blockages leave it open on [join $open_layers {, }]"
    }
    if {[llength $problems] == 0} {
      check_result 1 keepout_blockages "placement and M1 to M7 routing blockages cover the $keepout_text"
    } else {
      check_result 0 keepout_blockages [join $problems "; "]
    }
  }
}

# PIN SIDES

check_rule pin_sides {
  if {$level eq "sbu_top"} {
    set rules {
      d2h_* west h2d_* west snp_* north mesh_* east
      apb_* south test_mode south scan_* south core_clk south core_rst_n south
    }
  } else {
    set rules {disp_* west snp_* west h2d_* west egr_* east cpl_* east * south}
  }
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq ""} {
      lappend problems "$name has no side rule"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend problems "$name is not placed"
      continue
    }
    foreach bpin $bpins {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "$name is not placed"
        continue
      }
      foreach box [$bpin getBoxes] {
        set side [edge_of [rect_of $box] $die]
        if {$side ne $wanted} {
          lappend problems "$name on $side, wanted $wanted"
        }
      }
    }
    incr count
  }
  if {[llength $problems] == 0} {
    check_result 1 pin_sides "$count signal pins, each on its side"
  } else {
    check_result 0 pin_sides "[llength $problems] pins off their side: [check_some $problems]"
  }
}

# MACRO ORIENTATION

# MACRO_PIN_SIDES in the flow's settings pairs an instance pattern with the
# macro edge that must face its logic (west, east, north or south) or with an
# orientation. Without it, every column of one kind of macro must share one
# orientation.
set orientation_names {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

check_rule macro_orientation {
  if {[llength $macros] == 0} {
    error "no macro found"
  }
  set problems {}
  set described {}
  set rule_setting [check_setting $settings [list ${level}_MACRO_PIN_SIDES MACRO_PIN_SIDES FLOW_MACRO_PIN_SIDES]]
  if {[llength $rule_setting] > 0} {
    lassign $rule_setting rule_name rules
    if {[llength $rules] % 2 != 0} {
      error "$rule_name is not a list of pattern and side pairs"
    }
    foreach inst $macros {
      set name [$inst getName]
      set wanted ""
      foreach {pattern value} $rules {
        if {[string match $pattern $name]} {
          set wanted $value
          break
        }
      }
      if {[dict exists $orientation_names $wanted]} {
        set wanted [dict get $orientation_names $wanted]
      }
      set side [macro_pin_side $inst]
      set orient [$inst getOrient]
      if {$wanted eq ""} {
        lappend problems "$name has no rule"
      } elseif {$wanted in {west east north south}} {
        if {$side ne $wanted} {
          lappend problems "$name has its pins $side ($orient), wanted $wanted"
        }
      } elseif {$orient ne $wanted} {
        lappend problems "$name is $orient, wanted $wanted"
      }
    }
    set described "[llength $macros] macros against $rule_name"
  } else {
    set columns {}
    foreach inst $macros {
      lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
      set master [[$inst getMaster] getName]
      set placed 0
      dict for {key members} $columns {
        lassign $key column_master column_x0 column_x1
        if {$column_master eq $master && $x0 < $column_x1 && $column_x0 < $x1} {
          dict lappend columns $key $inst
          set placed 1
          break
        }
      }
      if {!$placed} {
        dict set columns [list $master $x0 $x1] [list $inst]
      }
    }
    dict for {key members} $columns {
      lassign $key master x0
      set orients [lsort -unique [lmap inst $members {$inst getOrient}]]
      set where "$master column at x [check_um $x0] ([llength $members] macros)"
      if {[llength $orients] == 1} {
        lappend described "$where $orients"
      } else {
        set each [lmap inst $members {string cat [$inst getName] " " [$inst getOrient]}]
        lappend problems "$where mixes [join $orients {, }]: [check_some $each]"
      }
    }
    set described "no MACRO_PIN_SIDES in the settings, columns agree: [join $described {; }]"
  }
  if {[llength $problems] == 0} {
    check_result 1 macro_orientation $described
  } else {
    check_result 0 macro_orientation [check_some $problems]
  }
}

# The cells on a macro's own nets (read data, collar outputs) must lie on
# its pin side. Nets shared with another macro or with more than eight cells,
# such as the address and the MBIST command, are left out, because they
# spread over the whole die. Each net counts once, at the mean of its cells,
# and the median over the nets decides.
check_rule macro_pins_face_logic {
  if {[llength $macros] == 0} {
    error "no macro found"
  }
  set problems {}
  set nearest {}
  foreach inst $macros {
    set side [macro_pin_side $inst]
    if {$side ni {west east north south}} {
      lappend problems "[$inst getName] has pins on more than one edge"
      continue
    }
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    lassign [dict get {west {-1 0} east {1 0} south {0 -1} north {0 1}} $side] nx ny
    set offsets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set cells {}
      set shared 0
      foreach other [[$iterm getNet] getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[[$cell getMaster] isBlock]} {
          set shared 1
        } elseif {[$cell isPlaced]} {
          lappend cells $cell
        }
      }
      if {$shared || [llength $cells] == 0 || [llength $cells] > 8} {
        continue
      }
      set sum 0.0
      foreach cell $cells {
        lassign [rect_of [$cell getBBox]] cx0 cy0 cx1 cy1
        set sum [expr {$sum + (($cx0 + $cx1 - $x0 - $x1) * $nx + ($cy0 + $cy1 - $y0 - $y1) * $ny) / 2.0}]
      }
      lappend offsets [expr {$sum / [llength $cells]}]
    }
    if {[llength $offsets] == 0} {
      lappend problems "[$inst getName] has no net of its own to a placed cell"
      continue
    }
    set median [lindex [lsort -real $offsets] [expr {[llength $offsets] / 2}]]
    set half [expr {abs($nx) * ($x1 - $x0) / 2.0 + abs($ny) * ($y1 - $y0) / 2.0}]
    set beyond [format %.1f [expr {($median - $half) / $check_dbu}]]
    if {$median <= 0} {
      lappend problems "[$inst getName] faces $side but its cells lie behind it ($beyond um from its pin edge)"
    } else {
      lappend nearest "[$inst getName] $side $beyond"
    }
  }
  if {[llength $problems] == 0} {
    check_result 1 macro_pins_face_logic "[llength $macros] macros with their logic on the pin side (name, side, um beyond the pin edge: [check_some $nearest 8])"
  } else {
    check_result 0 macro_pins_face_logic [check_some $problems]
  }
}

# ROUTING LAYERS

check_rule routing_layers {
  set problems {}
  set stated {}
  foreach name [list ${level}_MAX_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_MAX_ROUTING_LAYER ROUTING_TOP_LAYERS] {
    if {![dict exists $settings $name]} {
      continue
    }
    foreach setting [dict get $settings $name] {
      lappend stated "$name $setting"
      set layer [$tech findLayer $setting]
      if {$layer eq "NULL"} {
        lappend problems "$name names no layer ($setting)"
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        lappend problems "$name gives $setting"
      }
    }
  }
  if {[dict size $high_nets] > 0} {
    set named {}
    dict for {name layer} $high_nets {
      lappend named "$name on $layer"
    }
    lappend problems "[dict size $high_nets] signal nets above $limit_layer: [check_some $named]"
  }
  if {$wired_nets == 0 && [llength $stated] == 0} {
    error "no net is routed yet and the settings give no top routing layer"
  }
  set text "no signal wire or pin above $limit_layer ($wired_nets routed nets"
  if {[llength $stated] > 0} {
    append text ", settings: [join $stated {, }]"
  }
  append text ")"
  if {[llength $problems] == 0} {
    check_result 1 routing_layers $text
  } else {
    check_result 0 routing_layers [join $problems "; "]
  }
}

# SCAN CHAINS

# Each chain runs from scan_in[i] over SI and QN of scan flops to
# scan_out[i]. At the top a chain may instead pass through exactly one slice,
# whose own chains are checked in the slice's database.
check_rule scan_chains {
  set chain_limit [check_env CHECK_CHAIN_MAX 400]
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[check_is_flop $master]} {
      dict set flops [$inst getName] $inst
      if {![string match SDFH* [$master getName]]} {
        lappend plain [$inst getName]
      }
    }
  }

  # First stages of the synchronizers, known by their register names: a
  # register named first beside one named second in the same instance.
  set second_prefixes {}
  dict for {name inst} $flops {
    if {[regexp {^(.*[./])?second(?:(?:\$|_reg|\[).*)?$} [string map {\\ {}} $name] -> prefix]} {
      dict set second_prefixes $prefix 1
    }
  }
  set first_stages {}
  dict for {name inst} $flops {
    if {[regexp {^(.*[./])?first(?:(?:\$|_reg|\[).*)?$} [string map {\\ {}} $name] -> prefix]
        && [dict exists $second_prefixes $prefix]} {
      dict set first_stages $name 1
    }
  }

  set scan_ins {}
  set scan_outs {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      lappend scan_ins $bterm
    }
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      dict set scan_outs [$bterm getName] 0
    }
  }
  if {[llength $scan_ins] == 0} {
    error "no scan_in port"
  }

  set problems {}
  set on_chain {}
  set longest 0
  set domains {}
  set stitched 0
  set idle {}
  foreach scan_in $scan_ins {
    set start [$scan_in getName]
    set net [$scan_in getNet]
    set members {}
    set passes {}
    set end ""
    while 1 {
      set loads [scan_loads $net 0]
      if {[llength $loads] == 0} {
        if {[llength $members] + [llength $passes] > 0} {
          lappend problems "$start stops after [lindex [concat $passes $members] end]"
        }
        break
      }
      if {[llength $loads] > 1} {
        lappend problems "$start forks after [expr {[llength $members] ? [lindex $members end] : {its port}}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        dict incr scan_outs $end
        break
      }
      if {$kind eq "block"} {
        set slice [$object getInst]
        set pin [[$object getMTerm] getName]
        lappend passes "[$slice getName]/$pin"
        set out [$slice findITerm [string map {scan_in scan_out} $pin]]
        if {$out eq "NULL"} {
          lappend problems "$start enters [$slice getName]/$pin, which has no matching scan_out"
          break
        }
        set net [$out getNet]
        continue
      }
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        lappend problems "$start reaches $name, already on [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $start
      lappend members $name
      set qn [$object findITerm QN]
      set net [expr {$qn eq "NULL" ? "NULL" : [$qn getNet]}]
    }
    if {[llength $members] + [llength $passes] == 0} {
      lappend idle $start
      continue
    }
    incr stitched
    if {$end ne "" && [port_index $end] != [port_index $start]} {
      lappend problems "$start ends at $end"
    }
    if {[llength $members] > $chain_limit} {
      lappend problems "$start holds [llength $members] flops (limit $chain_limit)"
    }
    set longest [expr {max($longest, [llength $members])}]
    if {[llength $passes] > 1 || ([llength $passes] == 1 && [llength $members] > 0)} {
      lappend problems "$start is not closed within one level: [check_some [concat $passes [lrange $members 0 2]]]"
    }
    set roots [lsort -unique [lmap name $members {flop_clock_root [dict get $flops $name]}]]
    if {[llength $roots] > 1} {
      lappend problems "$start mixes clocks [join $roots {, }]"
    } elseif {[llength $roots] == 1} {
      dict incr domains "on [lindex $roots 0]"
    } else {
      dict incr domains "through [lindex [split [lindex $passes 0] /] 0]"
    }
    if {$end ne "" && [llength $members] > 0 && [dict exists $first_stages [lindex $members end]]} {
      lappend problems "$start ends on synchronizer first stage [lindex $members end]"
    }
  }

  if {$stitched == 0} {
    check_result 0 scan_chains "chains not stitched: none of [llength $scan_ins] scan_in ports reaches a scan flop"
  } else {
    if {[llength $idle] > 0} {
      lappend problems "[llength $idle] scan_in ports reach no scan flop: [check_some $idle]"
    }
    set missing {}
    foreach name [dict keys $flops] {
      if {![dict exists $on_chain $name]} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      lappend problems "[llength $missing] flops on no chain: [check_some $missing]"
    }
    if {[llength $plain] > 0} {
      lappend problems "[llength $plain] flops are not SDFH: [check_some $plain]"
    }
    set unreached {}
    dict for {name count} $scan_outs {
      if {$count != 1} {
        lappend unreached $name
      }
    }
    if {[llength $unreached] > 0} {
      lappend problems "[llength $unreached] scan_out ports end no single chain: [check_some $unreached]"
    }
    set domain_text [join [lmap {root count} $domains {string cat "$count $root"}] ", "]
    set text "[llength $scan_ins] chains, [dict size $on_chain] of [dict size $flops] flops, longest [set longest] (limit $chain_limit), $domain_text"
    if {[llength $problems] == 0} {
      check_result 1 scan_chains $text
    } else {
      check_result 0 scan_chains [join [lrange $problems 0 3] "; "]
    }
  }
}

check_finish check_floorplan
