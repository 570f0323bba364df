# Synthesis of one level, driven by the variables that tools.mk exports.
set top $::env(SYNTH_TOP)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner of all three thresholds; the first file sets the units (ps, fF), so the macros come last.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120} {
    lassign [split $group _] kind date
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Every flop must have a scan twin (SDFH has only QN, so DFFHQx4 is barred), and scan flops and clock gates
# come only from the layout's scan step and the RTL. Latches and flops with asynchronous pins have no twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDFH* SDFL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and polarity, so that constraints, scan and equivalence can name them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# HIERARCHY
# The macro wrappers stay whole, so that each collar stays one selection in front of its macro pin and no
# functional logic merges into it.
set_keep_hierarchy -in_place {sbu_ram_* sbu_rf_*}

# DESIGN
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)]} {
  lappend stage_options -stages $::env(SYNTH_STAGES)
}
synthesize -effort medium {*}$stage_options

# RESULTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
