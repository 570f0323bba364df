source flow/common.tcl
load_stage $results/2_1_floorplan.odb

# TAPS
# Rows keep 2.16 um from the macros' sides and 1.08 um from their ends; every cell lies within
# 25 um of a tap along its row, under the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 \
  -halo_width_y 1.08

save_stage 2_2_tapcell
