# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed or routed tile
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_IN)

# Supply straps hide the cells, so only the cells and the named signal
# layers are drawn
set layers {}
foreach layer $::env(TILE_LAYERS) {
  lappend layers -display_option [list Layers/$layer true]
}
save_image -resolution $::env(TILE_RESOLUTION) \
  -display_option {Layers/* false} \
  {*}$layers \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TILE_PICTURE)
