# Libraries, corners and parasitics, read at the start of every stage.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set design $::env(FLOW_DESIGN)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

set_thread_count $::env(FLOW_THREADS)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}

# CORNERS
# slow sets setup and fast sets hold. A stage that writes one corner's view names its corner first.
# The macros have one typical view, read at every corner.
if {![info exists corners]} {
  set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(FLOW_BLOCK_LIBS_$tag)]} {
    foreach lib $::env(FLOW_BLOCK_LIBS_$tag) {
      read_liberty -corner $corner $lib
    }
  }
}

# Cells that synthesis barred stay barred in repair; the scan flops may be sized, the clock gates not.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICG*}

# Load a stage's database with its constraints.
proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
}

# Database and DEF after each stage.
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Timing, area and threshold mix of a stage, with one line of figures for the run table.
proc report_stage {name} {
  set file $::reports/$name
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $file.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.drv.rpt

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER* $master_name]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $master_name] || [$master isBlock]} continue
    incr cells
    if {[string match *_SL $master_name]} {
      incr slvt
    }
  }
  set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / ($dbu * $dbu)}]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set figures [open $file.figures w]
  puts $figures [format "stage=%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f cells=%d slvt_pct=%.1f area_um2=%.0f utilization_pct=%.1f" \
    $name $wns $tns $hold $cells [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * $area / $core_area}]]
  close $figures
}

# CLOCK PIN CHECK
# Traces a clock pin back to its port through single-input cells. Returns an empty string when the
# path holds only buffers and an even number of inverters from the named port, else what is wrong.
proc clock_path_fault {iterm port} {
  set net [$iterm getNet]
  set inverters 0
  set cells {}
  while {1} {
    if {$net eq "NULL"} {
      return "unconnected after [join $cells { <- }]"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set name [[lindex $bterms 0] getName]
      if {$name ne $port} {
        return "reaches port $name, not $port"
      }
      if {$inverters % 2} {
        return "inverted on the way from $port"
      }
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells "[$inst getName] ($master)"
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return "driven through $master: [join $cells { <- }]"
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$input getNet]
      }
    }
  }
}

# Clock pins of the SRAM macros.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
