# The mean clock arrival at a level's registers, counted from its clock port, at the slow corner, on
# the routed wires. The slice's port budgets count from this mean (constraints/sbu_slice_ports.sdc),
# and the top's last layout stage reads it to judge each slice output as flat timing does. The clock
# port has no driving cell here, as in the level's timing views.
set abstract_view 1
set corners {slow SS}
source flow/common.tcl

read_db $results/$::env(CLOCK_MEAN_SOURCE).odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# One row for each rising slew at the clock port, since the top drives the pin through its own tree.
proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach clock_pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    with_output_to_variable text { report_arrival -digits 4 $clock_pin }
    if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    puts "Error: no register of $::design is clocked by core_clk"
    exit 1
  }
  return [list [expr {$sum / $count}] $count]
}
set file [open $results/${design}_slow.clock w]
puts $file "# clock corner slew_ps mean_arrival_ps registers (written by flow/clock_mean.tcl)"
foreach slew {0 10 20 40 60 80} {
  set_input_transition $slew [get_ports core_clk]
  lassign [mean_arrival] mean count
  puts $file [format "core_clk slow %d %.2f %d" $slew $mean $count]
  puts [format "mean core_clk arrival at the slow corner, %d ps slew at the port: %.2f ps over %d registers" $slew $mean $count]
}
close $file
