# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed or routed slice
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $tiles/meq_tile.lef
read_def $::env(SLICE_DEF)

# Cells and macros only: the supply straps would hide the bands
set resolution [expr {[info exists ::env(SLICE_RESOLUTION)] ? $::env(SLICE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(SLICE_IMAGE)
