source flow/common.tcl
load_stage $results/5_route.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only: decap cells placed after routing can break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS
check_wiring
drt::check_drc -output_file $reports/6_drc.rpt

# M8 and M9 have no resistance in the platform's values, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

save_stage 6_final
write_verilog $results/6_final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
report_stage 6_final
