# Rewrites the supply pins of a block's abstract LEF as the landing pads of the level above: each
# M6 strap keeps only the stretches under the top's M7 straps, where the top's via arrays land.
# The rest of the strap stays inside the obstruction.
#
# The drop analysis joins a block's whole current to each of its pin shapes at the point nearest
# the block's centre. On full-length straps that piles each slice's 90 mA onto one point per strap,
# and the strap's own 0.288 um of M6 between that point and the nearest via then dropped 40 mV at
# the top (run 17). On pads the current enters where the top's grid meets the block.
#
# Usage: tclsh flow/supply_pins.tcl LEF. The pads follow the slices grid of flow/sbu_top/pdn.tcl.

set lef_file [lindex $argv 0]

# TOP M7 STRAPS OVER A SLICE
# Left edges from the slice's origin. The grid's offset of 2.0 um sets the centre line of its first
# strap, which is VSS; VDD follows at the width plus the spacing of 0.192 um.
set strap_pitch 10.8
set strap_width 0.544
set strap_offset [dict create VSS [expr {2.0 - 0.544 / 2}] VDD [expr {2.0 + 0.544 / 2 + 0.192}]]
set pin_layer M6

set in [open $lef_file]
set lines [split [read $in] "\n"]
close $in

set out {}
set pin ""
set layer ""
set pads 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line all name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line all name]} {
    set layer $name
  }

  if {![dict exists $strap_offset $pin] || $layer ne $pin_layer
      || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line all x0 y0 x1 y1]} {
    lappend out $line
    continue
  }

  set found 0
  set start [dict get $strap_offset $pin]
  set first [expr {int(ceil(($x0 - $start - $strap_width) / $strap_pitch))}]
  for {set k [expr {max($first, 0)}]} {$start + $k * $strap_pitch < $x1} {incr k} {
    set left [expr {$start + $k * $strap_pitch}]
    set right [expr {$left + $strap_width}]
    if {$left < $x0 || $right > $x1} continue
    lappend out [format "        RECT  %.3f %s %.3f %s ;" $left $y0 $right $y1]
    incr found
  }
  if {!$found} {
    error "$pin strap $x0 $y0 $x1 $y1 on $pin_layer has no landing pad under the top's straps"
  }
  incr pads $found
}

if {$pads == 0} {
  error "no supply pins on $pin_layer in $lef_file"
}
set file [open $lef_file w]
puts -nonewline $file [join $out "\n"]
close $file
puts "supply pins of $lef_file: $pads landing pads"
