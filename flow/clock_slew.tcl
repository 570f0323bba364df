# Clock-pin slew of the final layout at the typical corner, in a session of its own.
# Sign-off bars clock-pin slew at typical (60 ps on ASAP7), a corner that the other stages don't load;
# run 27 reached sign-off with one register at 69.7 ps. FLOW_CLOCK_SLEW_PS is the flow's bar, below
# sign-off's by a margin. FLOW_CLOCK_SLEW_ODB names another database, to try the check on a bad input.
set corners {typical TT}
source flow/common.tcl

set odb $results/6_final.odb
if {[info exists ::env(FLOW_CLOCK_SLEW_ODB)]} {
  set odb $::env(FLOW_CLOCK_SLEW_ODB)
}
set limit_ps $::env(FLOW_CLOCK_SLEW_PS)
load_stage $odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The extracted wires are written and read back, as sign-off reads them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_clock_slew.spef
read_spef $results/6_clock_slew.spef

# The clock pins of every register, SRAM and block.
set pins 0
set over {}
set worst_ps 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew_ps [get_property $pin slew_max]
  incr pins
  if {$slew_ps > $worst_ps} {
    set worst_ps $slew_ps
    set worst_pin [get_full_name $pin]
  }
  if {$slew_ps > $limit_ps} {
    lappend over [list $slew_ps [get_full_name $pin]]
  }
}
if {$pins == 0} {
  error "no clock pins found"
}

set report [open $reports/6_clock_slew.rpt w]
puts $report [format "clock-pin slew at TT: %d pins, worst %.1f ps at %s, bar %.1f ps, %d over" \
  $pins $worst_ps $worst_pin $limit_ps [llength $over]]
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts $report [format "%8.1f  %s" {*}$entry]
}
close $report
puts [format "clock-pin slew at TT: %d pins, worst %.1f ps at %s, bar %.1f ps, %d over" \
  $pins $worst_ps $worst_pin $limit_ps [llength $over]]
if {[llength $over]} {
  error "[llength $over] clock pins over $limit_ps ps at TT; see $reports/6_clock_slew.rpt"
}
