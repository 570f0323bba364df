source [file join [file dirname [info script]] check_common.tcl]

# The simulator's netlist of the level and the length and polarity of each
# chain, traced from scan_in[i] over SI and QN to scan_out[i]. At the top a
# chain may pass through a slice, whose own traced chains give its part.

# CELLS ON A SCAN PATH

proc scan_stage {master} {
  set name [$master getName]
  if {[regexp {^SDF[HL]x} $name]} { return flop }
  if {[regexp {^(INV|CKINVDC)x} $name]} { return inverter }
  if {[regexp {^(BUF|HB[0-9])x} $name]} { return buffer }
  if {[regexp {^D[HL]Lx} $name]} { return latch }
  if {[$master isBlock]} { return block }
  return other
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan loads of a net, through buffers, inverters and lockup latches, each
# as a kind, an object and the inversions on the way.
proc scan_loads {net parity depth} {
  set loads {}
  if {$depth > 64} {
    error "buffer loop at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [scan_stage [$inst getMaster]] {
      flop {
        if {$pin eq "SI"} {
          lappend loads [list flop $inst $parity]
        }
      }
      inverter {
        lappend loads {*}[scan_loads [signal_output $inst] [expr {!$parity}] [expr {$depth + 1}]]
      }
      buffer {
        lappend loads {*}[scan_loads [signal_output $inst] $parity [expr {$depth + 1}]]
      }
      latch {
        if {$pin eq "D"} {
          lappend loads {*}[scan_loads [signal_output $inst] $parity [expr {$depth + 1}]]
        }
      }
      block {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend loads [list block $iterm $parity $index]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend loads [list port $bterm $parity $index]
    }
  }
  return $loads
}

# SETTINGS

set block [check_load]
set netlist [check_env SCAN_NETLIST ""]
set chain_file [check_env SCAN_CHAINS_OUT ""]
set member_file [check_env SCAN_MEMBERS_OUT ""]
set flow_chains [check_env SCAN_FLOW_CHAINS ""]
if {$netlist eq "" || $chain_file eq ""} {
  error "SCAN_NETLIST and SCAN_CHAINS_OUT must be set"
}

# Traced chains of the hardened blocks: master name and chain file in pairs.
set block_chains [dict create]
foreach {master path} [check_env SCAN_BLOCK_CHAINS ""] {
  if {![file readable $path]} {
    error "cannot read the chains of $master in $path"
  }
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign $line index length inverted
    dict set block_chains $master $index [list $length $inverted]
  }
  close $handle
}

# NETLIST
# Taps and fill carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[check_is_physical $master] || [string match TAPCELL* [$master getName]]
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

# TRACE
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins [list $index $bterm]
  }
}
set scan_ins [lsort -integer -index 0 $scan_ins]
if {[llength $scan_ins] == 0} {
  error "the level has no scan_in port"
}

set problems {}
set chains {}
set members [dict create]
foreach entry $scan_ins {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set parity 0
  set order {}
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      lappend problems "chain $index is open after $length flops"
      break
    }
    set loads [scan_loads $net $parity 0]
    if {[llength $loads] != 1} {
      lappend problems "chain $index has [llength $loads] scan loads on [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object parity port_index
    switch $kind {
      flop {
        lappend order [$object getName]
        incr length
        if {$length > 100000} {
          error "chain $index does not end"
        }
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
          set output [$object findITerm Q]
        } else {
          set parity [expr {!$parity}]
        }
        set net [$output getNet]
      }
      block {
        set master [[[$object getInst] getMaster] getName]
        if {![dict exists $block_chains $master $port_index]} {
          lappend problems "chain $index enters [[$object getInst] getName], whose chain $port_index is not traced"
          break
        }
        lassign [dict get $block_chains $master $port_index] part part_inverted
        incr length $part
        set parity [expr {$parity ^ $part_inverted}]
        lappend order "[[$object getInst] getName]/chain$port_index"
        set output [[$object getInst] findITerm "scan_out\[$port_index\]"]
        if {$output eq "NULL"} {
          lappend problems "chain $index enters [[$object getInst] getName], which has no scan_out\[$port_index\]"
          break
        }
        set net [$output getNet]
      }
      port {
        set end $port_index
      }
    }
  }
  if {$end eq ""} continue
  if {$end != $index} {
    lappend problems "chain $index ends at scan_out\[$end\]"
    continue
  }
  lappend chains [list $index $length $parity]
  dict set members $index $order
}

# Every flop of the level, scan flop or not, so that one left out shows.
set flops 0
foreach inst [$block getInsts] {
  if {[check_is_flop [$inst getMaster]]} {
    incr flops
  }
}

# THE FLOW'S OWN RECORD
# The stitcher's list holds one chain a line: its index, clock port and flops
# in shift order. Every traced chain that holds flops of the level must be in
# it, with the same flops in the same order. A chain that runs through a
# slice alone has no line in the top's list.
set compared 0
if {$flow_chains ne ""} {
  if {![file readable $flow_chains]} {
    error "cannot read the stitched chains in $flow_chains"
  }
  set listed {}
  set handle [open $flow_chains]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} words] || $words < 3 || ![string is integer -strict [lindex $line 0]]} {
      lappend problems "cannot read the stitcher's list at '[string range $line 0 60]'"
      continue
    }
    set index [lindex $line 0]
    set names [lrange $line 2 end]
    dict set listed $index 1
    if {![dict exists $members $index]} {
      lappend problems "chain $index of the stitcher's list was not traced"
      continue
    }
    set traced [dict get $members $index]
    if {$traced ne $names} {
      set position 0
      while {[lindex $traced $position] eq [lindex $names $position]} {
        incr position
      }
      lappend problems "chain $index holds [llength $traced] flops against [llength $names] in the stitcher's list,\
                        first difference at position $position"
    }
    incr compared
  }
  close $handle
  dict for {index order} $members {
    if {[llength [lsearch -all -not $order */chain*]] > 0 && ![dict exists $listed $index]} {
      lappend problems "chain $index is not in the stitcher's list"
    }
  }
  if {$compared == 0} {
    lappend problems "no chain of the stitcher's list $flow_chains was compared"
  }
}

# RESULTS
set handle [open $chain_file w]
foreach chain $chains {
  puts $handle [join $chain " "]
}
close $handle
if {$member_file ne ""} {
  set handle [open $member_file w]
  dict for {index order} $members {
    puts $handle "$index [join $order " "]"
  }
  close $handle
}

set lengths [lmap chain $chains { lindex $chain 1 }]
set inverted [llength [lsearch -all -index 2 $chains 1]]
set on_chains 0
dict for {index order} $members {
  incr on_chains [llength [lsearch -all -not $order */chain*]]
}
if {[llength $chains] > 0} {
  puts "SCAN TRACE [llength $chains] chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
        $inverted inverted, $on_chains of $flops own flops on them, $compared compared with the stitcher's list"
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 9] {
    puts "SCAN TRACE problem: $problem"
  }
  puts "SCAN TRACE failed: [llength $problems] problems"
  exit 1
}
exit 0
