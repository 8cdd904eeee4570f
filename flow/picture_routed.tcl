source flow/common.tcl

load_stage final

# signal routing on Metal2 to Metal5 over the cells, without supply nets and fill
set picture $::env(PICTURE)
gui::show "
  gui::set_display_controls {Layers/*} visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls \"Layers/\$layer\" visible true
  }
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Misc/Instances/Pins} visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible false
  gui::set_display_controls {Shape Types/Fills} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $picture
" false
if {![file exists $picture]} {
  error "no picture written to $picture"
}
if {[file size $picture] > $::env(PICTURE_LIMIT)} {
  error "$picture has [file size $picture] bytes, over $::env(PICTURE_LIMIT)"
}
