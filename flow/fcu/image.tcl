# Unit picture from a DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)

# Show cells on their M1 rails and the macros, without the straps that would hide them
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$options $::env(IMAGE_FILE)
