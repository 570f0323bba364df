# After the tree is built each chain keeps its flops and pins but takes them leaf by leaf: flops on
# one clock leaf follow each other, the leaves in the order in which the chain first met them, so
# that only the hops between leaves see the tree's skew and need hold repair.
set block [ord::get_db_block]

# The stitcher's list is read from a file of its own, so that placement run again with an unchanged
# result cannot leave its order in the final list when the tree stage is not run again.
set chain_file [open $reports/scan_chains_stitched.txt]
set chains [split [string trim [read $chain_file]] "\n"]
close $chain_file

set freed {}
set chain_file [open $reports/scan_chains.txt w]
foreach chain $chains {
  set index [lindex $chain 0]
  set port [lindex $chain 1]
  set leaves {}
  foreach name [lrange $chain 2 end] {
    set flop [$block findInst $name]
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves]]

  # The last flop that is no synchronizer's first stage moves to the end.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match {*.first$*} [[lindex $order $last] getName]]} break
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # The chain runs from behind the scan_in port's buffer to ahead of the scan_out port's buffer.
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend freed [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$out getNet]
  set driver [$port_net getFirstOutput]
  if {[llength [$port_net getITerms]] == 1 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
        set out $pin
      }
    }
  }
  lappend freed [$out getNet]
  if {[$out getName] ne "scan_out\[$index\]"} {
    # The port buffer is kept from repair, and is let go only while its input moves.
    [$out getInst] setDoNotTouch 0
    $out disconnect
    $out connect $previous
    [$out getInst] setDoNotTouch 1
  } else {
    $out disconnect
    $out connect $previous
  }
  puts $chain_file [list $index $port {*}[lmap flop $order { $flop getName }]]
}
close $chain_file

# Buffers that served only the old hops go, with their nets.
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} continue
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend freed [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
