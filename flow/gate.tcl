source flow/common.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]

# PENDING MISSES
# A row of signoff/pending lets a known miss through: NAME:CHECK or NAME:CHECK:ITEM, * allowed.
# FLOW_PENDING names another list, to try the gate on a bad input.
set pending_path signoff/pending
if {[info exists ::env(FLOW_PENDING)]} {
  set pending_path $::env(FLOW_PENDING)
}
set pending {}
if {[file exists $pending_path]} {
  set pending_file [open $pending_path]
  foreach line [split [read $pending_file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string match #* $key]} continue
    lappend pending $key
  }
  close $pending_file
}

proc is_pending {check item} {
  foreach key $::pending {
    set fields [split $key :]
    set name [lindex $fields 0]
    set listed_check [lindex $fields 1]
    set listed_item [join [lrange $fields 2 end] :]
    if {![string match $name $::design] || $listed_check ne $check} continue
    if {$listed_item eq "" || [string match $listed_item $item]} {
      return 1
    }
  }
  return 0
}

set failures 0
set gate_report [open $reports/5_gate.rpt w]
proc fault {check item message} {
  if {[is_pending $check $item]} {
    set line "PENDING $::design:$check:$item $message"
  } else {
    set line "FAIL    $::design:$check:$item $message"
    incr ::failures
  }
  puts $line
  puts $::gate_report $line
}

# CONSTRAINTS THAT MATCH NOTHING
proc read_constraints {sdc} {
  if {[catch {with_output_to_variable messages { read_sdc $sdc }} error]} {
    fault sdc read "$sdc does not read: $error"
    return
  }
  foreach message [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $message]} {
      fault sdc unmatched "$sdc: [string trim $message]"
    }
  }
}
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# UNCONSTRAINED ENDPOINTS
# The timer lists an input port that nothing reads as an endpoint; such a port is left out here.
check_setup -verbose > $reports/5_gate_constraints.rpt
set constraints_file [open $reports/5_gate_constraints.rpt]
set gaps {}
set kind ""
foreach line [split [read $constraints_file] "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> what]} {
    set kind [string map {" " _} $what]
    dict set gaps $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} continue
    dict lappend gaps $kind $name
  } else {
    set kind ""
  }
}
close $constraints_file
dict for {kind names} $gaps {
  if {[llength $names]} {
    fault constrained $kind "[llength $names] [string map {_ " "} $kind]: [join [lrange $names 0 4] {, }] (reports/5_gate_constraints.rpt)"
  }
}

# MACROS
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault macros placed/$name "$name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault macros inside/$name "$name reaches outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault macros grid/$name "$name at ($x, $y) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault macros orientation/$name "$name is turned [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault macros overlap/[[lindex $macros $i] getName] "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[catch {check_placement -report_file_name $reports/5_gate_placement.rpt} error]} {
  fault macros placement "check_placement: $error"
}

# Every SRAM clock pin must hang on an ungated leaf of core_clk.
foreach iterm [macro_clock_pins] {
  set fault [clock_path_fault $iterm core_clk]
  if {$fault ne ""} {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    fault macros clock/$pin "$pin $fault"
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr unconnected] <= 20} {
        fault grid supply/[$inst getName]/[[$iterm getMTerm] getName] "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -error_file $reports/5_gate_[$net getName].rpt} error]} {
    fault grid [$net getName] "check_power_grid: $error"
  }
}

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {[incr unrouted] <= 20} {
      fault routing unrouted/[$net getName] "[$net getName] has no wires"
    }
  }
}
set opens [check_wiring]
if {$opens} {
  fault routing opens "check_wiring finds $opens faults"
}

# ROUTER DRC
drt::check_drc -output_file $reports/5_gate_drc.rpt
set markers {}
set drc_file [open $reports/5_gate_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> rule]} {
    set rule [string map {" " _} $rule]
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr markers rules/$rule/$layer
  }
}
close $drc_file
dict for {item count} $markers {
  fault routing $item "$count markers (reports/5_gate_drc.rpt)"
}

# PORT BUFFERS
# A port that switches meets one buffer and nothing else. Unread inputs and the clocks are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pins [$net getITerms]
  if {![llength $pins] || [$bterm getName] in $clock_ports} continue
  set masters [lmap pin $pins {[[$pin getInst] getMaster] getName}]
  if {[llength $pins] != 1 || ![string match BUF* [lindex $masters 0]]} {
    fault electrical port_buffers/[$bterm getName] "[$bterm getName] meets [join [lsort -unique $masters] {, }]"
  }
}

# SLACK ON THE EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_gate_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_gate_hold.rpt
if {$setup < 0} {
  fault slack setup [format "WNS %.1f ps, TNS %.1f ps (reports/5_gate_setup.rpt)" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
if {$hold < 0} {
  fault slack hold [format "worst hold %.1f ps (reports/5_gate_hold.rpt)" $hold]
}
report_check_types -max_slew -violators > $reports/5_gate_slew.rpt
if {[sta::max_slew_violation_count] > 0} {
  fault electrical slew [format "%d pins over their slew limit, worst slack %.1f ps (reports/5_gate_slew.rpt)" \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}

# MODE CONSTRAINTS
# The sign-off modes read the same layout, so their names must match it too.
foreach sdc $::env(FLOW_MODE_SDCS) {
  read_constraints $sdc
}

close $gate_report
if {$failures} {
  error "$failures checks fail after routing; see $reports/5_gate.rpt"
}
set figures [open $results/5_gate.ok w]
puts $figures [format "setup_ps=%.1f hold_ps=%.1f" $setup $hold]
close $figures
