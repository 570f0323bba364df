source [file join [file dirname [info script]] check_common.tcl]

# Collar rules of the MBIST requirement, on a level's placed or final database.
#
# Every signal is taken through buffers and inverters (BUF, HB, INV, CKINVDC)
# back to its root: a flop, a port, a tie cell, a macro or a logic gate. The
# test path is a root flop or port whose name matches CHECK_COLLAR_TEST
# (default *bist*), which covers the command registers of both levels.
#
# A macro input pin passes when its root gate, alone or together with
# two-input gates in front of some of its inputs, computes s ? a : b of three
# roots, with the select s and exactly one of a and b on the test path. These
# forms count as that one 2:1 multiplexer:
#   AO22, AOI22, OA22, OAI22 with the select and its inverse on two inputs
#   NAND2 fed by two NAND2, NOR2 fed by two NOR2
#   AO21, AOI21, OA21, OAI21 or a two-input gate, fed by AND2, NAND2, OR2 or
#   NOR2 (the test term of a bus is often one gate shared by every bit)
# The root of the functional input must not take the test path again, so two
# collar levels fail. A pin whose root is on the test path alone (its
# functional side folded to a constant by synthesis) passes and is counted. A
# pin with no test path in front of it, an open or tied pin, and a gate of any
# other kind that takes the test path fail. The write masks must be tied.
#
# A macro read-data pin passes when every load that it reaches through
# buffers and inverters is the D or SI pin of a flop, and there is one.

# SETTINGS
set macro_masters [check_env CHECK_COLLAR_MACROS "fakeram7_64x256 fakeram_256x64 fakeregfile_64x64"]
set input_pins [check_env CHECK_COLLAR_INPUTS "ce_in we_in addr_in wd_in ren_in raddr_in wen_in waddr_in wdata_in"]
set tied_pins [check_env CHECK_COLLAR_TIED "wmask_in"]
set output_pins [check_env CHECK_COLLAR_OUTPUTS "rd_out rdata_out"]
set clock_pins [check_env CHECK_COLLAR_CLOCKS "clk wclk rclk"]
set hardened_blocks [check_env CHECK_COLLAR_BLOCKS "sbu_slice"]
set test_patterns [check_env CHECK_COLLAR_TEST "*bist*"]

proc check_rule {rule script} {
  if {[catch {uplevel #0 $script} message]} {
    check_result 0 $rule "cannot check: $message"
  }
}

# CELL KINDS

# NAND2xp5_ASAP7_75t_R gives NAND2, BUFx12f_ASAP7_75t_SL gives BUF.
proc family {master} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
  return [regsub {x[0-9]*p?[0-9]*[a-zA-Z]*$} $name ""]
}

proc passes {family} {
  return [expr {$family in {BUF HB1 HB2 HB3 HB4 INV CKINVDC}}]
}

proc inverts {family} {
  return [expr {$family in {INV CKINVDC}}]
}

# Functions of the gates that a collar can be built from, over their pin names.
set gate_function {
  AND2  {(A && B)}
  NAND2 {!(A && B)}
  OR2   {(A || B)}
  NOR2  {!(A || B)}
  AO21  {((A1 && A2) || B)}
  AOI21 {!((A1 && A2) || B)}
  OA21  {((A1 || A2) && B)}
  OAI21 {!((A1 || A2) && B)}
  AO22  {((A1 && A2) || (B1 && B2))}
  AOI22 {!((A1 && A2) || (B1 && B2))}
  OA22  {((A1 || A2) && (B1 || B2))}
  OAI22 {!((A1 || A2) && (B1 || B2))}
}
set front_gates {AND2 NAND2 OR2 NOR2}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_test {name} {
  foreach pattern $::test_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ROOTS
# The root of a net as kind, name, inversions on the way and instance:
# flop, port, tie, macro, gate or open.
proc root_of {net} {
  if {$net eq "NULL"} {
    return [list open "" 0 NULL]
  }
  set name [$net getName]
  if {[info exists ::root_cache($name)]} {
    return $::root_cache($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list port [$bterm getName] 0 NULL]
    }
  }
  if {$root eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root [list open $name 0 NULL]
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set kind [family $master]
      if {[passes $kind]} {
        lassign [root_of [[lindex [signal_inputs $inst] 0] getNet]] kind root_name parity root_inst
        set root [list $kind $root_name [expr {$parity ^ [inverts [family $master]]}] $root_inst]
      } elseif {[check_is_flop $master]} {
        set root [list flop [$inst getName] 0 $inst]
      } elseif {[$master isBlock]} {
        set root [list macro [$inst getName] 0 $inst]
      } elseif {$kind in {TIEHI TIELO}} {
        set root [list tie $kind 0 $inst]
      } else {
        set root [list gate [$inst getName] 0 $inst]
      }
    }
  }
  set ::root_cache($name) $root
  return $root
}

proc root_is_test {root} {
  return [expr {[lindex $root 0] in {flop port} && [is_test [lindex $root 1]]}]
}

# The roots of a gate's inputs.
proc input_roots {inst} {
  return [lmap iterm [signal_inputs $inst] { root_of [$iterm getNet] }]
}

# MULTIPLEXER TEST
# A gate's function as an expression over numbered variables, with the gates
# of its inputs named in expand taken in as well.
proc gate_expression {inst expand variables_name} {
  upvar $variables_name variables
  set mapping {}
  foreach iterm [signal_inputs $inst] {
    set pin [[$iterm getMTerm] getName]
    set root [root_of [$iterm getNet]]
    lassign $root kind name parity root_inst
    if {$kind eq "gate" && $name in $expand} {
      set term [gate_expression $root_inst {} variables]
    } else {
      if {![dict exists $variables $name]} {
        dict set variables $name [list [dict size $variables] $root]
      }
      set term "\$value([lindex [dict get $variables $name] 0])"
    }
    if {$parity} {
      set term "(!$term)"
    }
    lappend mapping $pin $term
  }
  # Longer pin names first, so that A1 is not taken for A.
  set mapping [lsort -stride 2 -decreasing $mapping]
  return [string map $mapping [dict get $::gate_function [family [$inst getMaster]]]]
}

# The variables (select, chosen at 0, chosen at 1) for which the three-variable
# expression is a 2:1 multiplexer, or nothing.
proc mux_roles {expression} {
  set table {}
  for {set row 0} {$row < 8} {incr row} {
    for {set bit 0} {$bit < 3} {incr bit} {
      set value($bit) [expr {($row >> $bit) & 1}]
    }
    lappend table [expr $expression]
  }
  foreach {select low high} {0 1 2 0 2 1 1 0 2 1 2 0 2 0 1 2 1 0} {
    foreach low_inverted {0 1} {
      foreach high_inverted {0 1} {
        set match 1
        for {set row 0} {$row < 8 && $match} {incr row} {
          if {($row >> $select) & 1} {
            set want [expr {(($row >> $high) & 1) ^ $high_inverted}]
          } else {
            set want [expr {(($row >> $low) & 1) ^ $low_inverted}]
          }
          set match [expr {[lindex $table $row] == $want}]
        }
        if {$match} {
          return [list $select $low $high]
        }
      }
    }
  }
  return {}
}

# The multiplexer at a gate, as its form and the roots of select, test and
# functional input, or the reason why there is none.
proc find_mux {inst} {
  set gate [family [$inst getMaster]]
  if {![dict exists $::gate_function $gate]} {
    return [list none "$gate is no collar form"]
  }
  set candidates {}
  foreach root [input_roots $inst] {
    lassign $root kind name parity root_inst
    if {$kind eq "gate" && [family [$root_inst getMaster]] in $::front_gates && $name ni $candidates} {
      lappend candidates $name
    }
  }
  set reason "[$inst getName] ($gate) is no 2:1 multiplexer of three signals"
  for {set subset 0} {$subset < (1 << [llength $candidates])} {incr subset} {
    set expand {}
    for {set index 0} {$index < [llength $candidates]} {incr index} {
      if {($subset >> $index) & 1} {
        lappend expand [lindex $candidates $index]
      }
    }
    set variables [dict create]
    set expression [gate_expression $inst $expand variables]
    if {[dict size $variables] != 3} continue
    set roles [mux_roles $expression]
    if {$roles eq {}} continue

    set roots {}
    dict for {name entry} $variables {
      lset roots [lindex $entry 0] [lindex $entry 1]
    }
    lassign $roles select low high
    set select_root [lindex $roots $select]
    set low_root [lindex $roots $low]
    set high_root [lindex $roots $high]
    if {![root_is_test $select_root]} {
      set reason "[$inst getName] ($gate) is selected by [lindex $select_root 1], not by the test path"
      continue
    }
    if {[root_is_test $low_root] == [root_is_test $high_root]} {
      set reason "[$inst getName] ($gate) selects between [lindex $low_root 1] and [lindex $high_root 1]"
      continue
    }
    set form [join [concat $gate [lsort [lmap name $expand { family [[[ord::get_db_block] findInst $name] getMaster] }]]] "+"]
    if {[root_is_test $low_root]} {
      return [list mux $form $select_root $low_root $high_root]
    }
    return [list mux $form $select_root $high_root $low_root]
  }
  return [list none $reason]
}

# How many gates behind a gate the test path first enters, up to a limit.
proc test_depth {inst limit} {
  set level [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 1} {$depth <= $limit} {incr depth} {
    set next {}
    foreach gate $level {
      foreach root [input_roots $gate] {
        if {[root_is_test $root]} {
          return $depth
        }
        lassign $root kind name parity root_inst
        if {$kind eq "gate" && ![dict exists $seen $name]} {
          dict set seen $name 1
          lappend next $root_inst
        }
      }
    }
    set level $next
  }
  return ""
}

# One collar input pin: a status (mux, test, fault) and a detail.
proc judge_input {iterm} {
  set root [root_of [$iterm getNet]]
  lassign $root kind name parity inst
  switch $kind {
    open { return [list fault "open"] }
    tie { return [list fault "tied by $name"] }
    macro { return [list fault "driven by macro $name"] }
    flop - port {
      if {[root_is_test $root]} {
        return [list test "from $name alone"]
      }
      return [list fault "no test path, driven by $kind $name"]
    }
  }

  set inputs [input_roots $inst]
  set takes_test 0
  foreach input $inputs {
    set takes_test [expr {$takes_test || [root_is_test $input]}]
  }
  set all_test [expr {[llength $inputs] > 0}]
  foreach input $inputs {
    set all_test [expr {$all_test && [root_is_test $input]}]
  }
  if {$all_test} {
    return [list test "from [family [$inst getMaster]] $name on the test path alone"]
  }

  set mux [find_mux $inst]
  if {[lindex $mux 0] eq "none"} {
    if {$takes_test} {
      return [list fault "test path merged into [lindex $mux 1]"]
    }
    set depth [test_depth $inst 4]
    if {$depth eq ""} {
      return [list fault "no test path within 4 gates of [family [$inst getMaster]] $name"]
    }
    return [list fault "test path $depth gates behind [family [$inst getMaster]] $name"]
  }

  # The functional side must be free of the test path.
  lassign $mux status form select_root test_root function_root
  lassign $function_root function_kind function_name function_parity function_inst
  if {[root_is_test $function_root]} {
    return [list fault "functional input of $name is $function_name of the test path"]
  }
  if {$function_kind eq "gate"} {
    foreach input [input_roots $function_inst] {
      if {[root_is_test $input]} {
        return [list fault "a second gate of the test path, [family [$function_inst getMaster]] $function_name,\
                 feeds collar $form $name"]
      }
    }
  }
  return [list mux $form]
}

# Every load of a read-data net through buffers and inverters, as flop pins
# and other pins.
proc read_loads {net depth flops_name others_name} {
  upvar $flops_name flops
  upvar $others_name others
  if {$net eq "NULL"} return
  if {$depth > 64} {
    error "buffer loop at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[passes [family $master]]} {
      read_loads [signal_output $inst] [expr {$depth + 1}] flops others
    } elseif {[check_is_flop $master] && $pin in {D SI}} {
      incr flops
    } else {
      lappend others "[family $master]/$pin of [$inst getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend others "port [$bterm getName]"
    }
  }
}

# LOAD
if {[catch {check_load} block]} {
  check_result 0 load $block
  check_finish check_collar
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros $inst
  }
}

proc counted {count word} {
  if {$count == 1} {
    return "1 $word"
  }
  return "$count ${word}s"
}

proc base_name {pin} {
  return [regsub {\[[0-9]+\]$} $pin ""]
}

# MACROS
# Each level must hold the macros that its floorplan places, so that a macro
# left out of the netlist, or one of a kind the rules do not know, fails here.
# Every signal pin of a macro must be a collar input, a mask, read data or a
# clock. The slices' macros are judged in the slice, and the slice is the only
# other block at the top.
set level_macros {
  sbu_slice {fakeram7_64x256 4 fakeregfile_64x64 1}
  sbu_top {fakeram_256x64 8}
}
check_rule macros {
  set level [$block getName]
  set expected [check_env CHECK_COLLAR_EXPECT [expr {[dict exists $level_macros $level] ? [dict get $level_macros $level] : ""}]]
  if {$expected eq ""} {
    error "no macro count is known for $level (set CHECK_COLLAR_EXPECT)"
  }
  set counts [dict create]
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  set problems {}
  dict for {master count} $expected {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      lappend problems "$found $master against $count"
    }
  }
  dict for {master count} $counts {
    if {![dict exists $expected $master]} {
      lappend problems "$count $master not expected in $level"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters && [$master getName] ni $hardened_blocks} {
      lappend problems "[$inst getName] is a block of unknown kind [$master getName]"
    }
  }

  set unlisted {}
  foreach master [lsort -unique [lmap inst $macros { $inst getMaster }]] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[base_name [$mterm getName]] ni [concat $input_pins $tied_pins $output_pins $clock_pins]} {
        lappend unlisted "[$master getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $unlisted] > 0} {
    lappend problems "[counted [llength $unlisted] pin] in no list: [check_some $unlisted]"
  }

  set text [join [lmap {master count} $counts { set _ "$count $master" }] ", "]
  if {$text eq ""} {
    set text none
  }
  if {[llength $problems] == 0} {
    check_result 1 macros "[counted [llength $macros] macro] in $level ($text), every signal pin judged"
  } else {
    check_result 0 macros "[join $problems "; "] (found [counted [llength $macros] macro]: $text)"
  }
}

# COLLAR INPUTS
check_rule collar_inputs {
  if {[llength $macros] == 0} {
    error "no macro of $macro_masters in the design"
  }
  set pins 0
  set forms [dict create]
  set test_only 0
  set tied 0
  set faults {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set base [base_name $pin]
      if {$base in $tied_pins} {
        set root [root_of [$iterm getNet]]
        if {[lindex $root 0] eq "tie"} {
          incr tied
        } else {
          lappend faults "$pin of [$inst getName] is not tied"
        }
        continue
      }
      if {$base ni $input_pins} continue
      incr pins
      lassign [judge_input $iterm] status detail
      switch $status {
        mux { dict incr forms $detail }
        test { incr test_only }
        fault { lappend faults "$pin of [$inst getName]: $detail" }
      }
    }
  }
  if {$pins == 0} {
    error "the macros have none of the pins $input_pins"
  }
  set form_text [join [lmap {form count} [lsort -stride 2 -index 1 -integer -decreasing $forms] { set _ "$form $count" }] ", "]
  if {$form_text eq ""} {
    set form_text none
  }
  set text "$pins pins of [counted [llength $macros] macro]: [expr {$pins - [llength $faults] - $test_only}] behind one 2:1 mux\
            ($form_text), $test_only from the test path alone, $tied mask pins tied"
  if {[llength $faults] == 0} {
    check_result 1 collar_inputs $text
  } else {
    check_result 0 collar_inputs "[counted [llength $faults] fault] in $text: [check_some $faults [check_env CHECK_COLLAR_SHOW 4]]"
  }
}

# READ DATA
check_rule read_data {
  if {[llength $macros] == 0} {
    error "no macro of $macro_masters in the design"
  }
  set pins 0
  set flop_pins 0
  set faults {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[base_name $pin] ni $output_pins} continue
      incr pins
      set flops 0
      set others {}
      read_loads [$iterm getNet] 0 flops others
      incr flop_pins $flops
      if {[llength $others] > 0} {
        lappend faults "$pin of [$inst getName] reaches [check_some $others 2]"
      } elseif {$flops == 0} {
        lappend faults "$pin of [$inst getName] reaches no flop"
      }
    }
  }
  if {$pins == 0} {
    error "the macros have none of the pins $output_pins"
  }
  set text "$pins pins of [counted [llength $macros] macro] reach $flop_pins flop D or SI pins"
  if {[llength $faults] == 0} {
    check_result 1 read_data "$text through buffers and inverters only"
  } else {
    check_result 0 read_data "[counted [llength $faults] fault] in $text: [check_some $faults [check_env CHECK_COLLAR_SHOW 4]]"
  }
}

check_finish check_collar
