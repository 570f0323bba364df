set step $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set tag $::env(HANDOFF_CORNER)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(HANDOFF_THREADS)
}

# LIBRARIES
# Standard cells of the three threshold flavours at the corner, then the macros' and blocks' views.
set lib_dir $::env(HANDOFF_LIB_DIR)
foreach flavour {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set base $lib_dir/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_$date.lib
    set file [lindex [glob -nocomplain $base $base.gz] 0]
    if {$file eq "" || [catch {read_liberty $file}]} { fail "cannot read the $family $flavour library: $base" }
  }
}
foreach lib $::env(HANDOFF_LIBS) {
  if {![file readable $lib] || [catch {read_liberty $lib}]} { fail "cannot read $lib" }
}

# NETLISTS AND PARASITICS
# For flat timing the slice's parasitics are read once for each copy.
foreach netlist $::env(HANDOFF_NETLISTS) {
  if {![file readable $netlist] || [catch {read_verilog $netlist}]} { fail "cannot read $netlist" }
}
if {[catch {link_design -no_black_boxes $design} linked] || $linked == 0} {
  fail "$design does not link from [join $::env(HANDOFF_NETLISTS)] and the libraries"
}
proc read_parasitics {file args} {
  if {![file readable $file] || [catch {read_spef {*}$args $file} message]} { fail "cannot read $file [join $args]: $message" }
}
read_parasitics $::env(HANDOFF_SPEF)
set blocks {}
if {[info exists ::env(HANDOFF_BLOCK)]} {
  lassign $::env(HANDOFF_BLOCK) block_cell block_spef
  set blocks [get_cells -quiet -filter "ref_name == $block_cell" *]
  if {![llength $blocks]} { fail "$design holds no instance of $block_cell" }
  foreach block $blocks {
    read_parasitics $block_spef -path [get_full_name $block]
  }
}

proc figure {args} {
  set report [concat $args -digits 4]
  with_output_to_variable text $report
  if {![string is double -strict [lindex $text end]]} { fail "$report gave no figure" }
  return [lindex $text end]
}
proc slack_figures {} {
  return [list setup_wns [figure report_worst_slack -max] setup_tns [figure report_tns -max] \
    hold_wns [figure report_worst_slack -min] hold_tns [figure report_tns -min]]
}

set ::clock_tree_built 1
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
switch $step {
  write {
    # SELF-CONTAINED SDC
    # The mode's files are read as the sign-off reads them, with the tree's latencies from the layout's
    # parasitics, and written out with every variable, procedure and reference pin resolved.
    puts "READ SDC BEGIN"
    set failed [catch {read_sdc $sdc} message]
    puts "READ SDC END"
    if {$failed} { fail "cannot read $sdc: $message" }
    write_sdc -no_timestamp -digits 6 $out
    set file [open $out.slack w]
    puts $file [slack_figures]
    close $file
  }

  readback {
    # The written file alone must give the timing that the mode's own files gave.
    puts "READ SDC BEGIN"
    set failed [catch {read_sdc $sdc} message]
    puts "READ SDC END"
    if {$failed} { fail "cannot read $sdc: $message" }
    set file [open $sdc.slack]
    set expected [read $file]
    close $file
    set found [slack_figures]
    set file [open $out w]
    foreach {name value} $found {
      set written [dict get $expected $name]
      set verdict [expr {abs($value - $written) <= 0.01 ? "same" : "DIFFERENT"}]
      puts $file [format "%-9s %12s ps from the mode's files, %12s ps from %s: %s" $name $written $value [file tail $sdc] $verdict]
      if {$verdict ne "same"} { set mismatch 1 }
    }
    close $file
    if {[info exists mismatch]} { fail "[file tail $sdc] does not time as the mode's own files do, see $out" }
  }

  flat {
    # FLAT FIGURES AT THE PORTS
    # The unit's Liberty is written with every port delay set aside and, for each input, an input
    # delay of 0 at the ideal clock. Here the same is done on the flat netlists. The SDC's port
    # delays are only noted for their clocks as it is read, and each port then gets a delay of 0
    # against its own clock. Uncertainty is set to 0 because the model leaves it out too.
    set port_clocks {}
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::handoff_$command
      proc ::$command {args} {
        set at [lsearch -exact $args -clock]
        set clock [expr {$at < 0 ? "" : [lindex $args $at+1]}]
        foreach port [lindex $args end] {
          dict set ::port_clocks [get_full_name $port] $clock
        }
      }
    }
    set ::abstract_view 1
    if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::handoff_$command ::$command
    }
    if {![dict size $port_clocks]} { fail "$sdc set no port delay that this session could note" }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set_clock_uncertainty 0 [all_clocks]

    # The SDC sets port loads after the timer has reduced the nets to find the tree's arrival, and a
    # reduced net keeps its old load. Reading the top's parasitics again brings the loads in.
    read_parasitics $::env(HANDOFF_SPEF)

    dict for {port clock} $port_clocks {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
      }
    }

    # The groups come from the unit's Liberty: one line a group, with its direction, clock and ports.
    set groups {}
    set file [open $::env(HANDOFF_GROUPS)]
    while {[gets $file line] >= 0} {
      lappend groups [lrange $line 0 2] [lrange $line 3 end]
    }
    close $file

    # Setup and hold at an input, as the model gives them: the capture edge less the slack, and the
    # negative hold slack. At an output, the latest and earliest arrival after the clock edge.
    proc worst_path {args} {
      set report [concat report_checks $args -format full_clock -digits 3]
      with_output_to_variable text $report
      if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
        return {}
      }
      regexp {([-\d.]+)\s+data arrival time} $text -> arrival
      regexp {([-\d.]+)\s+slack} $text -> slack
      set required [string range $text [string first "data arrival time" $text] end]
      if {![regexp {[-\d.]+\s+([-\d.]+)\s+(clock \S+ \((?:rise|fall) edge\)|max_delay|min_delay)} $required -> capture kind]} {
        fail "no capture edge in the path from $start to $end"
      }
      set kind [expr {[string match clock* $kind] ? "clock" : "path_delay"}]
      return [list start $start end $end arrival $arrival slack $slack capture $capture kind $kind]
    }

    set file [open $out w]
    foreach variation {ocv none} {
      if {$variation eq "none"} {
        unset_timing_derate
      }
      foreach {key ports} $groups {
        lassign $key group direction clock
        set objects [get_ports $ports]
        if {$direction eq "in"} {
          set ends [list -from $objects -to [get_clocks $clock]]
          set checks [list setup [worst_path {*}$ends -path_delay max] hold [worst_path {*}$ends -path_delay min]]
        } else {
          set ends [list -from [get_clocks $clock] -to $objects]
          set checks [list late [worst_path {*}$ends -path_delay max] early [worst_path {*}$ends -path_delay min]]
        }
        foreach {check path} $checks {
          if {![llength $path]} {
            puts $file [list $variation $group $direction $clock $check none]
            continue
          }
          switch $check {
            setup { set value [expr {[dict get $path capture] - [dict get $path slack]}] }
            hold { set value [expr {-[dict get $path slack]}] }
            default { set value [dict get $path arrival] }
          }
          set port [expr {$direction eq "in" ? [dict get $path start] : [dict get $path end]}]
          puts $file [list $variation $group $direction $clock $check [format %.1f $value] [dict get $path kind] $port]
        }
      }
    }
    close $file
  }

  default {
    fail "no step $step"
  }
}
