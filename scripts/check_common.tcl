# RESULTS

set ::check_passed 0
set ::check_failed 0

proc check_result {ok rule message} {
  if {$ok} {
    puts "PASS $rule: $message"
    incr ::check_passed
  } else {
    puts "FAIL $rule: $message"
    incr ::check_failed
  }
}

proc check_finish {name} {
  puts "$name: $::check_passed passed, $::check_failed failed"
  if {$::check_failed > 0} {
    exit 1
  }
  exit 0
}

proc check_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A few named objects are enough to explain a failure.
proc check_some {names {count 5}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "and [expr {[llength $names] - $count}] more"
  }
  return [join $shown ", "]
}

proc check_um {dbu} {
  return [format %.3f [expr {double($dbu) / $::check_dbu}]]
}

# LOAD THE DESIGN

# CHECK_DB is a DEF or a database; CHECK_NETLIST with CHECK_TOP reads a
# Verilog netlist instead. CHECK_LEFS adds LEFs, such as a block's abstract.
proc check_load {} {
  set lef_dir [check_env CHECK_LEF_DIR [file join [check_env FLOW_HOME /opt/orfs/flow] platforms asap7 lef]]
  set database [check_env CHECK_DB ""]
  set netlist [check_env CHECK_NETLIST ""]

  if {$database eq "" && $netlist eq ""} {
    error "neither CHECK_DB nor CHECK_NETLIST is set"
  }
  foreach path [concat $database $netlist] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                  fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
      read_lef [file join $lef_dir $name.lef]
    }
    foreach path [check_env CHECK_LEFS ""] {
      if {![file readable $path]} {
        error "cannot read LEF $path"
      }
      read_lef $path
    }
    if {$database ne ""} {
      if {[catch {read_def $database} message]} {
        error "cannot read $database ($message)"
      }
    } else {
      read_verilog $netlist
      link_design [check_env CHECK_TOP ""]
    }
  }

  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "no design was read"
  }
  set ::check_dbu [$block getDbUnitsPerMicron]
  return $block
}

# SETTINGS

# The flow's settings are make includes or Tcl files. Both are read as text
# and never run: assignments give settings by name, and the flow's routing
# commands give the top signal layer as ROUTING_TOP_LAYERS.
proc check_read_settings {paths} {
  set settings [dict create]
  set top_layers {}
  foreach path $paths {
    if {![file readable $path]} {
      error "cannot read settings $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*)$} $line -> name value]
          || [regexp {^set\s+(?:::)?(?:env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.*)$} $line -> name value]} {
        regexp {^"(.*)"$} $value -> value
        regexp {^\{(.*)\}$} $value -> value
        dict set settings $name $value
      }
      if {[regexp {^set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> layer]
          || [regexp {\s-top_routing_layer\s+(\S+)} $line -> layer]} {
        lappend top_layers $layer
      }
    }
  }
  if {[llength $top_layers] > 0} {
    dict set settings ROUTING_TOP_LAYERS $top_layers
  }
  return $settings
}

# The first of the names that the settings give, as a name and value pair.
proc check_setting {settings names} {
  foreach name $names {
    if {[dict exists $settings $name]} {
      return [list $name [dict get $settings $name]]
    }
  }
  return {}
}

# CELL KINDS

proc check_is_physical {master} {
  return [expr {[string match CORE_SPACER [$master getType]] || [string match CORE_WELLTAP [$master getType]]
                || [string match ENDCAP* [$master getType]] || [string match CORE_ANTENNACELL [$master getType]]}]
}

proc check_is_flop {master} {
  return [regexp {^(S?DFF|SDF)} [$master getName]]
}
