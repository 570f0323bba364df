# Chains by location after global placement. Each clock domain owns a range of scan pins (set by the
# level as scan_domains: clock port, first and last index). Its flops are cut into one vertical strip
# a chain, in order of x; a chain climbs the west half of its strip and comes down the east half, so
# that it starts and ends at the south edge. A synchronizer's first stage never ends a chain.
set block [ord::get_db_block]

# The clock port behind a pin, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A tie cell left without loads goes with its net.
proc free_net {net} {
  foreach bterm [$net getBTerms] {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $port $inst
}

set chain_file [open $reports/scan_chains_stitched.txt w]
foreach {port first last} $scan_domains {
  if {![dict exists $flops $port]} {
    error "no scan flop is clocked from $port"
  }
  set members [dict get $flops $port]
  set count [expr {$last - $first + 1}]
  set length [expr {int(ceil([llength $members] / double($count)))}]
  if {$length > $::env(FLOW_SCAN_LENGTH)} {
    error "$port: [llength $members] flops need chains of $length, over $::env(FLOW_SCAN_LENGTH)"
  }

  # chains in order of their scan_in pin along the south edge
  set chains {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend chains [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
  }
  set chains [lmap pair [lsort -integer -index 1 $chains] { lindex $pair 0 }]

  set placed [lmap inst $members { list $inst {*}[$inst getLocation] }]
  set placed [lsort -integer -index 1 $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $placed [expr {$strip * [llength $placed] / $count}] [expr {($strip + 1) * [llength $placed] / $count - 1}]]
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]

    # The last flop that is no synchronizer's first stage moves to the end.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match {*.first$*} [[lindex $order $last] getName]]} break
    }
    if {$last < 0} {
      error "chain $strip of $port holds only first stages of synchronizers"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set index [lindex $chains $strip]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si connect $previous
      set previous [output_net $flop]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
      free_net $old
    }
    puts $chain_file [list $index $port {*}[lmap flop $order { $flop getName }]]
  }
}
close $chain_file
