# One view of a level a session: its LEF, or the Liberty of one corner. The views are written
# without the input driver, which would else be counted into every arc.
set view $::env(ABSTRACT_VIEW)
set abstract_view 1
if {$view ne "lef"} {
  set corners [dict create $view [dict get {slow SS typical TT fast FF} $view]]
}
source flow/common.tcl

set source $::env(ABSTRACT_SOURCE)
read_db $results/$source.odb

# ABSTRACT
# The LEF is geometry alone, so it needs neither constraints nor parasitics.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  # A block that has no Liberty at this corner would be a black box, and every path through it
  # would drop out of the model without a message.
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    }
  }
  foreach block [dict keys $blocks] {
    if {![llength [get_lib_cells -quiet */$block]]} {
      puts "Error: no Liberty view of $block at the $view corner"
      exit 1
    }
  }

  # The tree exists from the clock stage on, and the port budgets then follow it.
  set routed [expr {$source in {5_route 6_final}}]
  set clock_tree_built [expr {$source ni {3_place}}]
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }

  write_timing_model -corner $view -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib
}
