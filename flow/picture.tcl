source flow/common.tcl

load_stage place

# one highlight colour for each kind of fence; free cells in the pair gaps get their own
proc colour_of {group} {
  switch -glob $group {
    west_strip {return 0}
    east_strip {return 1}
    spine {return 2}
    clock_root {return 7}
    saturation_channel_* {return 4}
    range_channel_* {return 5}
    default {return 3}
  }
}

# cells, macros and keep-outs without the supply grid, small enough for the README
set picture $::env(PICTURE)
gui::show "
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::set_display_controls {Misc/Instances/Pins} visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Blockages/Placement} visible true
  foreach inst \[\[block\] getInsts\] {
    if {!\[is_macro \$inst\]} {
      set group \[\$inst getGroup\]
      gui::highlight_inst \[\$inst getName\] \[colour_of \[expr {\$group eq {NULL} ? {} : \[\$group getName\]}\]\]
    }
  }
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $picture
" false
if {![file exists $picture]} {
  error "no picture written to $picture"
}
if {[file size $picture] > $::env(PICTURE_LIMIT)} {
  error "$picture has [file size $picture] bytes, over $::env(PICTURE_LIMIT)"
}
