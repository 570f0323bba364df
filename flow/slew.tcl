# DRIVER SIZING FOR SLEW
# Sizes up, one step within its family and threshold, the driver of each signal net whose loads see a
# slew within margin (ps) of the limit. Clock nets and hardened blocks are left alone. Returns the count.
proc size_slew_drivers {margin} {
  set block [ord::get_db_block]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.*)x[0-9]+p?[0-9]*[a-z]*(_ASAP7_75t_[A-Z]+)$} $name all family vt] && ![string match *xp* $name]} {
        dict lappend sizes $family$vt [list [$master getWidth] $name]
      }
    }
  }
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match clk* [$inst getName]]} continue
    set worst 1e30
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slack [expr {[sta::max_slew_check_limit $pin max] - [get_property $pin slew_max]}]
      set worst [expr {min($worst, $slack)}]
    }
    if {$worst >= $margin} continue
    if {![regexp {^(.*)x[0-9]+p?[0-9]*[a-z]*(_ASAP7_75t_[A-Z]+)$} [$master getName] all family vt]} continue
    set width [$master getWidth]
    set bigger ""
    foreach entry [lsort -integer -index 0 [dict get $sizes $family$vt]] {
      if {[lindex $entry 0] > $width} {
        set bigger [lindex $entry 1]
        break
      }
    }
    if {$bigger eq ""} continue
    puts "[$inst getName] [$master getName] -> $bigger (load slew slack [format %.1f $worst] ps)"
    replace_cell [$inst getName] $bigger
    incr sized
  }
  return $sized
}
