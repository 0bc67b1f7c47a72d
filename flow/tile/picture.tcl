# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed tile
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_IN)

# Supply straps hide the cells, so only the cells and the pins' layer are drawn
save_image -resolution 0.06 \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TILE_PICTURE)
