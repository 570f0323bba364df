source [file join [file dirname [info script]] check_common.tcl]

# LOAD

if {[catch {check_load} block]} {
  check_result 0 load $block
  check_finish check_vt
}

# SLVT SHARE

# Cells are counted by master name, so a block, fill, decap and tap cells
# stay out of both counts.
set limit [check_env CHECK_SLVT_MAX 28.0]
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [check_is_physical $master]} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  check_result 0 slvt_share "no standard cell found in [$block getName]"
} else {
  set share [expr {100.0 * $slvt / $total}]
  check_result [expr {$share <= $limit}] slvt_share \
    [format "%.1f%% of %d cells in %s are SLVT (%d), at most %.0f%%" $share $total [$block getName] $slvt $limit]
}

check_finish check_vt
