# The files are laid out as a sign-off run leaves them (OUT/layout/final.v, OUT/parasitics/CORNER.spef),
# so that the flat timing run takes either.
set out $::env(FLAT_EXTRACT_OUT)
set rules $::env(FLAT_EXTRACT_RULES)
set corners [expr {[info exists ::env(FLAT_EXTRACT_CORNERS)] ? $::env(FLAT_EXTRACT_CORNERS) : "SS FF"}]

# READ
if {[catch {
  if {[string match *.odb $::env(FLAT_EXTRACT_DB)]} {
    read_db $::env(FLAT_EXTRACT_DB)
  } else {
    foreach lef $::env(FLAT_EXTRACT_LEFS) { read_lef $lef }
    read_def $::env(FLAT_EXTRACT_DB)
  }
} message]} {
  puts "FAIL: cannot read $::env(FLAT_EXTRACT_DB): $message"
  exit 1
}
set block [ord::get_db_block]
puts "design [$block getName]"

# NETLIST
# Fillers, taps and other cells without signal pins have no timing view, so they stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
  if {![llength $signals]} { lappend physical [$master getName] }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# VIA RESISTANCE
# The extractor takes each cut's resistance from the database, which the routed design leaves at zero.
# These are the platform's per-cut values in ohms, as the RC settings of the flow give them.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_ohms {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut ne "NULL"} { $cut setResistance $ohms }
}

# EXTRACTION
# ASAP7 has a single set of RC rules, so every corner gets the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set first [lindex $corners 0]
write_spef $out/parasitics/$first.spef
foreach corner [lrange $corners 1 end] {
  file copy -force $out/parasitics/$first.spef $out/parasitics/$corner.spef
}
puts "wrote $out/layout/final.v and [join [lmap corner $corners { string cat $out/parasitics/$corner.spef }] { }]"
