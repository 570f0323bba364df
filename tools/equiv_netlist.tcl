# Netlist of a routed database for the equivalence check, without the cells that carry no logic.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_db $::env(EQUIV_ODB)

# PORTS
# Ports that the reference leaves out, such as the stitched scan outputs, go from the copy that is written.
set block [ord::get_db_block]
foreach port [expr {[info exists ::env(EQUIV_REMOVE_PORTS)] ? $::env(EQUIV_REMOVE_PORTS) : ""}] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string first "$port\[" $name] == 0} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
}

# PHYSICAL CELLS
# Taps, fillers and decaps have no logic pins; the check would read them as boxes.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
puts "EQUIV removed masters: $physical"
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
