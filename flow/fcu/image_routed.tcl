# Routed unit picture from the final DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)

# Show the signal wires of M2 to M7 over the tiles and SRAMs, without the supply grid
# The fill cells, vias and pins would hide the routing at this scale.
set options [list -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Pins} false} -display_option {{Misc/Detailed view} true}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" || ([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7)} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution 0.63 {*}$options $::env(IMAGE_FILE)
