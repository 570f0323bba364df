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

# BUFFERS FOR SLEW
# Puts a buffer midway between the driver and the loads of each signal net whose loads see a slew
# within margin (ps) of the limit, driving those loads alone: sizing the driver does not help where
# the wire's own resistance makes the slew. Clock nets, nets of ports and of hardened blocks are left
# alone. Returns the count.
proc buffer_slew_loads {margin cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match clk* [$inst getName]]} continue
    set late {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {[sta::max_slew_check_limit $pin max] - [get_property $pin slew_max] < $margin} {
        lappend late $pin
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $late]} continue
    lassign [$inst getLocation] x y
    set mid_x [expr {($x + $sum_x / [llength $late]) / 2.0 / $micron}]
    set mid_y [expr {($y + $sum_y / [llength $late]) / 2.0 / $micron}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $late -location [list $mid_x $mid_y] \
      -buffer_name slew_buffer -net_name slew_net]
    puts "[$net getName]: [llength $late] loads behind a $cell at ([format %.1f $mid_x], [format %.1f $mid_y])"
    incr added
  }
  return $added
}
