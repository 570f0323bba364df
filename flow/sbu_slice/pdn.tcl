source flow/common.tcl
load_stage $results/2_2_tapcell.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails along the rows, M5 and M6 straps above them. The M6 straps are the slice's
# supply pins, which the top's M7 straps meet.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# M5 straps across the macros' M4 supply rails, joined to the core's M6 straps. The check-bit register
# file draws twice an SRAM's power through a quarter of its width, so its straps stand at 1.08 um:
# at the SRAMs' 2.7 um the static drop there was 1.2% (run 15).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {1 1 1 1}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name register_file -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {1 1 1 1}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
