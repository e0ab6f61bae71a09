set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform_dir/lef/$ram.lef
}
read_def $::env(DEF_FILE)

# Cells and macros (their M4 obstruction) are drawn; the grid, which covers half of the die on
# M8 and M9, is hidden.
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.125
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
