# SLICE OUTPUT BUDGETS
# The slice's constraints give each output a share of the period outside the slice, counted from the
# mean clock arrival at the slice's registers (constraints/sbu_slice_ports.sdc). The top times a slice
# through its Liberty view, where an output leaves at the slice's own clock-to-output delay, so the
# top's flow saw slack on a path that took more than that share (run 23: egr_flit out of slice 3 took
# 0.4953 of the period in flat timing against 0.45, with 209 ps of slack at this level).
#
# Here each slice output is judged as flat timing judges it:
#   outside = period + mean - setup uncertainty - required time at the pin,
# where mean is the arrival at the slice's clock pin, midway between early and late, plus the slice's
# own mean insertion delay at that pin's slew (flow/clock_mean.tcl, on the slice's routed wires).
# Run 23 at the top read 409.0 ps at egr_flit[143] of slice 3 this way, and flat timing 412.5 ps.
#
# An output over its share less a margin has the top's cells on its worst path moved to a faster
# threshold flavour, the slowest stage first, one step at a time (R to L to SL). A flavour has the
# same footprint and pins, so placement and routing stay as they are. A swap that brings the fast
# corner's hold below the flow's margin on the path is taken back.

proc slice_output_shares {sdc} {
  set shares {}
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {![regexp {^slice_budget\s} $line]} continue
    lassign [lrange $line 1 end] in_share out_share inputs outputs
    foreach pattern $outputs {
      lappend shares $pattern $out_share
    }
  }
  close $handle
  if {![llength $shares]} { error "no slice_budget line in $sdc" }
  return $shares
}

# Rows of 'core_clk slow SLEW MEAN REGISTERS', by rising slew at the clock port.
proc slice_clock_table {file} {
  set table {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 5 && [lindex $line 0] eq "core_clk" && [lindex $line 1] eq "slow"} {
      lappend table [list [lindex $line 2] [lindex $line 3]]
    }
  }
  close $handle
  if {[llength $table] < 2} { error "$file holds no table of mean clock arrival by slew" }
  return [lsort -real -index 0 $table]
}

proc interpolate {table x} {
  set last [lindex $table end]
  if {$x >= [lindex $last 0]} { return [lindex $last 1] }
  set previous [lindex $table 0]
  if {$x <= [lindex $previous 0]} { return [lindex $previous 1] }
  foreach row [lrange $table 1 end] {
    lassign $previous x0 y0
    lassign $row x1 y1
    if {$x <= $x1} { return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}] }
    set previous $row
  }
}

proc rising_times {command pin} {
  with_output_to_variable text { $command -scene slow -digits 4 $pin }
  set times {}
  foreach {-> rise_early rise_late fall_early fall_late} [regexp -all -inline \
      {\(core_clk \^\) r ([-\d.]+|---):([-\d.]+|---) f ([-\d.]+|---):([-\d.]+|---)} $text] {
    lappend times $rise_early $rise_late $fall_early $fall_late
  }
  return $times
}

# The mean clock arrival at each slice's registers, in the top's timing.
proc slice_means {slices table} {
  set means {}
  foreach slice $slices {
    set clock_pin [get_pins $slice/core_clk]
    lassign [rising_times report_arrival $clock_pin] early late
    if {$early eq "" || $early eq "---"} { error "no rising core_clk arrival at $slice/core_clk" }
    with_output_to_variable text { report_slews -scene slow $clock_pin }
    if {![regexp {\^ ([-\d.]+):([-\d.]+)} $text -> slew_early slew_late]} { error "no slew at $slice/core_clk: $text" }
    set mean [expr {($early + $late) / 2 + [interpolate $table $slew_late]}]
    dict set means $slice $mean
    puts [format "slice budgets: %s clock pin at %.1f:%.1f ps, slew %.1f ps, mean register arrival %.1f ps" \
      $slice $early $late $slew_late $mean]
  }
  return $means
}

# The delay outside the slice at an output pin, or "" where no clocked path leaves it.
proc slice_outside {pin mean period uncertainty} {
  set required {}
  foreach {rise_early rise_late fall_early fall_late} [rising_times report_required $pin] {
    foreach time [list $rise_late $fall_late] {
      if {$time ne "---"} { lappend required $time }
    }
  }
  if {![llength $required]} { return "" }
  return [expr {$period + $mean - $uncertainty - [tcl::mathfunc::min {*}$required]}]
}

# Every output pin of the slices, with its limit in ps.
proc slice_output_pins {slices shares period} {
  set pins {}
  foreach slice $slices {
    foreach pin [get_pins -quiet $slice/* -filter "direction == output"] {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
      foreach {pattern share} $shares {
        if {[regsub {\[\*\]$} $pattern {}] eq $port} {
          lappend pins [list $slice $pin [expr {$share * $period}]]
          break
        }
      }
    }
  }
  return $pins
}

proc faster_master {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} { return $master }
    }
  }
  return NULL
}

# The top's combinational cells on the worst path out of a pin, slowest stage first.
proc path_stages {pin} {
  set ends [find_timing_paths -through $pin -path_delay max -scene slow -group_path_count 1]
  if {![llength $ends]} { return {} }
  set stages {}
  set after 0
  set previous ""
  foreach point [[lindex $ends 0] points] {
    set point_pin [$point pin]
    if {$after && $previous ne ""} {
      set inst [$point_pin instance]
      set delay [expr {[sta::time_sta_ui [$point arrival]] - $previous}]
      if {[get_property $point_pin direction] eq "output"} {
        set cell [get_property $inst ref_name]
        if {![string match *DFF* $cell] && ![string match *SDF* $cell]} {
          lappend stages [list [get_full_name $inst] $delay]
        }
      }
    }
    if {[get_full_name $point_pin] eq [get_full_name $pin]} { set after 1 }
    set previous [sta::time_sta_ui [$point arrival]]
  }
  return [lsort -real -decreasing -index 1 $stages]
}

proc path_hold_slack {pin} {
  set ends [find_timing_paths -through $pin -path_delay min -scene fast -group_path_count 1]
  if {![llength $ends]} { return 1e9 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc repair_slice_outputs {sdc clock_file period uncertainty margin hold_margin} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sbu_slice"} { lappend slices [$inst getName] }
  }
  set slices [lsort $slices]
  set means [slice_means $slices [slice_clock_table $clock_file]]
  set pins [slice_output_pins $slices [slice_output_shares $sdc] $period]
  set swaps 0
  set over {}
  set worst {}
  foreach entry $pins {
    lassign $entry slice pin limit
    set mean [dict get $means $slice]
    set outside [slice_outside $pin $mean $period $uncertainty]
    if {$outside eq ""} continue
    set name [get_full_name $pin]
    if {$outside > $limit - $margin} {
      set hold [path_hold_slack $pin]
      for {set step 1} {$step <= 16 && $outside > $limit - $margin} {incr step} {
        set swapped 0
        foreach stage [path_stages $pin] {
          set inst [$block findInst [lindex $stage 0]]
          if {$inst eq "NULL"} continue
          set old [$inst getMaster]
          set new [faster_master [$old getName]]
          if {$new eq "NULL"} continue
          $inst swapMaster $new
          set new_hold [path_hold_slack $pin]
          if {$new_hold < $hold_margin && $new_hold < $hold} {
            $inst swapMaster $old
            continue
          }
          set hold $new_hold
          incr swaps
          set swapped 1
          puts [format "slice budgets: %s %s -> %s (stage %.1f ps)" [lindex $stage 0] [$old getName] [$new getName] [lindex $stage 1]]
          break
        }
        if {!$swapped} break
        set outside [slice_outside $pin $mean $period $uncertainty]
      }
    }
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {![dict exists $worst $port] || $outside > [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $outside $limit $name]
    }
    if {$outside > $limit} { lappend over $name }
  }
  foreach port [lsort [dict keys $worst]] {
    lassign [dict get $worst $port] outside limit name
    puts [format "slice budgets: %-16s %7.1f ps outside against %7.1f (%.4f of the period) at %s" \
      $port $outside $limit [expr {$outside / $period}] $name]
  }
  puts "slice budgets: $swaps cells moved to a faster flavour, [llength $over] outputs over their share"
  return [list $swaps $over]
}

# SLICE INPUT BUDGETS
# An input's share is judged as flat timing judges it:
#   outside = latest arrival at the pin - mean.
# The top's Liberty view takes an input at the slice's own setup time, so a path into a slice can
# hold slack here and still take more than its share (run 27: cpl_payload into slice 3 took 0.5576 of
# the period in flat timing against 0.55, with 132.8 ps of slack at this level). An input over its
# share less a margin gets a maximum delay whose slack equals its slack against that share, so that
# the ECO's timing repair sees it as a miss. Where the view's own check is tighter, it stays.
# This estimate read the run-27 worst bit 15.4 ps worse than flat timing (479.8 against 464.4 ps).

proc slice_input_shares {sdc} {
  set shares {}
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {![regexp {^slice_budget\s} $line]} continue
    lassign [lrange $line 1 end] in_share out_share inputs outputs
    foreach pattern $inputs {
      lappend shares $pattern $in_share
    }
  }
  close $handle
  if {![llength $shares]} { error "no slice_budget line in $sdc" }
  return $shares
}

proc slice_input_pins {slices shares period} {
  set pins {}
  foreach slice $slices {
    foreach pin [get_pins -quiet $slice/* -filter "direction == input"] {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
      foreach {pattern share} $shares {
        if {[regsub {\[\*\]$} $pattern {}] eq $port} {
          lappend pins [list $slice $pin [expr {$share * $period}]]
          break
        }
      }
    }
  }
  return $pins
}

# The latest arrival at an input pin, or "" where no clocked path reaches it.
proc slice_input_arrival {pin} {
  set arrival {}
  foreach {rise_early rise_late fall_early fall_late} [rising_times report_arrival $pin] {
    foreach time [list $rise_late $fall_late] {
      if {$time ne "---"} { lappend arrival $time }
    }
  }
  if {![llength $arrival]} { return "" }
  return [tcl::mathfunc::max {*}$arrival]
}

proc pin_setup_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -scene slow -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Judges every budgeted slice input and constrains those over their share less the margin.
# Returns the names of the constrained pins.
proc constrain_slice_inputs {sdc clock_file period margin} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sbu_slice"} { lappend slices [$inst getName] }
  }
  set slices [lsort $slices]
  set means [slice_means $slices [slice_clock_table $clock_file]]
  set constrained {}
  set worst {}
  foreach entry [slice_input_pins $slices [slice_input_shares $sdc] $period] {
    lassign $entry slice pin limit
    # A pin that the view gives no setup check reaches no register inside, and flat timing reads
    # no path through it either.
    set arrival [slice_input_arrival $pin]
    set slack [pin_setup_slack $pin]
    if {$arrival eq "" || $slack eq ""} continue
    set mean [dict get $means $slice]
    set outside [expr {$arrival - $mean}]
    set name [get_full_name $pin]
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {![dict exists $worst $port] || $outside > [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $outside $limit $name]
    }
    if {$outside <= $limit - $margin} continue
    set wanted [expr {$limit - $margin - $outside}]
    if {$slack <= $wanted} continue
    # The slack under a maximum delay grows one for one with its value.
    set_max_delay 0 -to [get_pins $name]
    set offset [pin_setup_slack $pin]
    if {$offset eq ""} { error "no setup path to $name under a maximum delay" }
    set_max_delay [expr {$wanted - $offset}] -to [get_pins $name]
    lappend constrained $name
    puts [format "slice budgets: %s in %.1f ps outside against %.1f, slack %.1f ps now %.1f ps" \
      $name $outside $limit $slack [pin_setup_slack $pin]]
  }
  foreach port [lsort [dict keys $worst]] {
    lassign [dict get $worst $port] outside limit name
    puts [format "slice budgets: %-16s in %7.1f ps outside against %7.1f (%.4f of the period) at %s" \
      $port $outside $limit [expr {$outside / $period}] $name]
  }
  puts "slice budgets: [llength $constrained] inputs over their share less $margin ps get a maximum delay"
  return $constrained
}
