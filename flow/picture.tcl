# A picture of a stage's DEF, taken in OpenROAD's viewer without a window.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set power [expr {$::env(PICTURE_POWER) eq "1" ? "true" : "false"}]
save_image -width $::env(PICTURE_WIDTH) \
  -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power] \
  $::env(PICTURE_PNG)
