set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices [expr {[info exists ::env(FLAT_SLICES)] ? $::env(FLAT_SLICES) : "u_slice_0 u_slice_1 u_slice_2 u_slice_3"}]
set report $::env(FLAT_REPORT)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# LIBRARIES
# Standard cells of the three threshold flavours at the corner. The macros have a typical view only,
# which serves at every corner.
set lib_dir $::env(FLAT_LIB_DIR)
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
  foreach {family date} $families {
    set base $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$date.lib
    set file [lindex [glob -nocomplain $base $base.gz] 0]
    if {$file eq "" || [catch {read_liberty $file}]} { fail "cannot read the $family $flavour library: $base" }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  if {[catch {read_liberty $lib_dir/$macro.lib}]} { fail "cannot read $lib_dir/$macro.lib" }
}

# NETLISTS
set top_out $::env(FLAT_TOP_OUT)
set slice_out $::env(FLAT_SLICE_OUT)
foreach netlist [list $top_out/layout/final.v $slice_out/layout/final.v] {
  if {![file readable $netlist] || [catch {read_verilog $netlist} message]} { fail "cannot read $netlist" }
}
if {[catch {link_design -no_black_boxes sbu_top} linked] || $linked == 0} {
  fail "sbu_top does not link from the two netlists and the libraries"
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || [get_property $cell ref_name] ne "sbu_slice"} { fail "$slice is no instance of sbu_slice" }
}

# PARASITICS
# The slice's file is read once for each copy.
proc read_parasitics {file args} {
  if {![file readable $file] || [catch {read_spef {*}$args $file}]} { fail "cannot read $file [join $args]" }
}
read_parasitics $top_out/parasitics/$corner.spef
foreach slice $slices { read_parasitics $slice_out/parasitics/$corner.spef -path $slice }

# CONSTRAINTS
# Clocks are propagated, and the port budgets count from the mean arrival of the built tree. The top's
# ports count from the register that the top's own sign-off chose, since in the flat netlist the
# mean would also take in the slices' registers. Its constraints as that run applied them are in ns.
set ::clock_tree_built 1
set effective $top_out/timing/$mode/$corner/effective.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
} elseif {[file exists $top_out/report.json]} {
  set sdc $effective
  if {![file readable $sdc]} { fail "the top's sign-off run left no $sdc" }
} else {
  set sdc constraints/sbu_top_$mode.sdc
  puts "NOTE: no sign-off run of the top, so its port delays count from the flat netlist's mean clock arrival"
}
if {$sdc eq $effective} { set_cmd_units -time ns -capacitance fF }
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
if {$sdc eq $effective} { set_cmd_units -time ps -capacitance fF }
puts "constraints: $sdc"
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# A core period given in FLAT_CORE_PERIOD_NS replaces the SDC's, for trying a faster clock. The port
# delays stay as the SDC gives them.
if {[info exists ::env(FLAT_CORE_PERIOD_NS)] && $::env(FLAT_CORE_PERIOD_NS) ne ""} {
  create_clock -name core_clk -period [expr {$::env(FLAT_CORE_PERIOD_NS) * 1000}] [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
}
set period [get_property [get_clocks core_clk] period]

# The SDC sets port loads after the timer has reduced the nets to find the tree's arrival, and a
# reduced net keeps its old load. Reading the top's parasitics again brings the loads in.
read_parasitics $top_out/parasitics/$corner.spef

# ANNOTATION
# Drivers without a net or without a load need no parasitics. Any other must have its extracted net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} { fail "[llength $bare] loaded drivers have no parasitics, such as [lindex $bare 0]" }

# SLACK
proc figure {command args} {
  with_output_to_variable text { $command {*}$args -digits 4 }
  return [lindex $text end]
}
set setup_wns [figure report_worst_slack -max]
set setup_tns [figure report_tns -max]
set hold_wns [figure report_worst_slack -min]
set hold_tns [figure report_tns -min]

set file [open $report w]
puts $file "FLAT TIMING: mode $mode, corner $corner, core_clk period $period ps\n"
puts $file "setup: worst slack $setup_wns ps, total negative slack $setup_tns ps"
puts $file "hold:  worst slack $hold_wns ps, total negative slack $hold_tns ps\n"
close $file

# PATHS
# The worst paths overall, then those that enter or leave a slice.
set inputs {}
set outputs {}
foreach slice $slices {
  lappend inputs {*}[get_pins -quiet $slice/* -filter "direction == input"]
  lappend outputs {*}[get_pins -quiet $slice/* -filter "direction == output"]
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 4 >> $report
  report_checks -path_delay $side -through $inputs -group_path_count 2 -format full_clock_expanded -digits 4 >> $report
  report_checks -path_delay $side -through $outputs -group_path_count 2 -format full_clock_expanded -digits 4 >> $report
}

# SLICE PORT BUDGETS
# The slice's own constraints count its port delays from the mean clock arrival at its registers.
# Here each copy's mean is measured, and the delay outside the slice is read off each boundary pin:
# the latest arrival at an input, and for an output the period less the setup uncertainty and the
# latest required time there. Each port keeps its worst bit over the four copies.
# A boundary pin that is tied or left open inside has no timing, and gives nothing.
proc clock_times {command pin} {
  if {[catch {with_output_to_variable text { $command -digits 4 $pin }}]} { return {} }
  set times {}
  foreach {-> rise_early rise_late fall_early fall_late} [regexp -all -inline \
      {\(core_clk \^\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)} [string map {---:--- nan:nan} $text]] {
    lappend times $rise_early $rise_late $fall_early $fall_late
  }
  return [lmap time $times { if {$time eq "nan"} continue; set time }]
}

if {[info exists ::env(FLAT_BUDGETS)] && $::env(FLAT_BUDGETS)} {
  set uncertainty $::env(FLAT_SETUP_UNCERTAINTY)
  set worst {}
  foreach slice $slices {
    set sum 0.0
    set count 0
    foreach clock_pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
      if {![string match $slice/* [get_full_name $clock_pin]]} continue
      with_output_to_variable text { report_arrival -digits 4 $clock_pin }
      if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      }
    }
    if {!$count} { fail "no register of $slice is clocked by core_clk" }
    set mean [expr {$sum / $count}]
    puts "$slice: mean clock arrival $mean ps over $count registers"

    foreach pin [concat [get_pins -quiet $slice/* -filter "direction == input"] [get_pins -quiet $slice/* -filter "direction == output"]] {
      set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $slice/] end] {}]
      if {[get_property $pin direction] eq "input"} {
        set times [lmap {rise_early rise_late fall_early fall_late} [clock_times report_arrival $pin] { expr {max($rise_late, $fall_late)} }]
        set direction in
        if {![llength $times]} continue
        set outside [expr {[tcl::mathfunc::max {*}$times] - $mean}]
      } else {
        set times [lmap {rise_early rise_late fall_early fall_late} [clock_times report_required $pin] { expr {min($rise_late, $fall_late)} }]
        set direction out
        if {![llength $times]} continue
        set outside [expr {$period + $mean - $uncertainty - [tcl::mathfunc::min {*}$times]}]
      }
      set key [list $port $direction]
      if {![dict exists $worst $key] || $outside > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $outside [get_full_name $pin]]
      }
    }
  }
  if {![dict size $worst]} { fail "no boundary pin of the slices has a timed path" }
  set file [open $report a]
  puts $file "\nSLICE PORT BUDGETS: worst delay outside each port, from the slice's mean clock arrival\n"
  puts $file [format "%-16s %-4s %10s %9s  %s" port dir "outside ps" "of period" "worst pin"]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] outside pin
    puts $file [format "%-16s %-4s %10.1f %9.4f  %s" {*}$key $outside [expr {$outside / $period}] $pin]
    puts "BUDGET $mode $corner [join $key] [format %.1f $outside] [format %.4f [expr {$outside / $period}]] $period $pin"
  }
  close $file
}

# VERDICT
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
set line [format "FLAT TIMING %s %s %s: setup WNS %s TNS %s, hold WNS %s TNS %s (ps)" \
  $mode $corner [expr {$passed ? "PASS" : "FAIL"}] $setup_wns $setup_tns $hold_wns $hold_tns]
puts $line
set file [open $report a]
puts $file "\n$line"
close $file
exit [expr {!$passed}]
