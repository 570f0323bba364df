source flow/common.tcl
load_stage $results/2_2_tapcell.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails along the rows and M5 and M6 straps in the strips, M7 straps over the whole die,
# slices included, M8 straps at the M7 pitch, and M9 straps at the bumps' 50 um pitch. The supply pins
# are the M9 straps. With M8 at 50 um as well, each slice's current ran up to 25 um along the thin M7
# straps to reach M8, and the drop at the slices was 15% (run 15). The bias macros draw 7.4 mW each
# from a corner of the west strip, so its M6 straps stand at half the M7 pitch.
# pdngen's vias between M6 and M7 and between M8 and M9 would stand closer than the kit's via
# spacing, so those connections get a wider cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 50 -offset 10
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The slices' M6 supply straps meet the top's M7 straps above them. The strips' straps and their
# via stacks keep the rows' distance from a slice's edge (2.16 um at its sides), so that the router
# reaches every pin on it.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells sbu_slice -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# BIAS MACROS
# M5 straps across the macros' M4 supply rails, joined to the strip's M6 straps. At 1.08 um they
# take a macro's current off its rails at two and a half times as many points as at 2.7 um.
define_pdn_grid -name bias -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_stripe -grid bias -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid bias -layers {M4 M5}
add_pdn_connect -grid bias -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
