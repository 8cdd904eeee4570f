source flow/common.tcl

read_physical
read_libraries
read_verilog $out/synth.v
link_design $design
source_sdc $::env(SDC_FUNC)

# synthesis buffers go; repair_design buffers placed wires later
remove_buffers

set block [block]
set tech [[ord::get_db] getTech]
set site_width 0.48
set row_height 3.78
set track_x 0.48
set track_y 0.42

# cell areas after scan swap, by unit
set macros {}
set cell_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]

  # a tie is copied for each of its loads further down
  if {[string match sg13g2_tie* $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set area [expr {$area * max($loads, 1)}]
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [unit_region [$inst getName]]
  regsub {_[0-9]+$} $unit {} unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
if {[llength $macros] != 16} {
  error "expected 16 SRAM macros, found [llength $macros]"
}

# outline 1.4:1 at the starting utilization; margins of whole rows and sites
set utilization $::env(UTILIZATION)
set aspect $::env(ASPECT)
set margin_x 10.08
set margin_y 11.34
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {$row_height * round($core_height / $row_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$site_width * round($aspect * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $margin_x}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] -site CoreSite
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro column stack: 40 um halos, 80 um channels, the rest shared by the gaps between pairs
set halo 40.0
set channel 80.0
set pair_height [expr {2 * $macro_height + $channel}]
set stack_fixed [expr {4 * $pair_height + 2 * $halo}]
set pair_gap [expr {($core_height - $stack_fixed) / 3.0}]
if {$pair_gap < 30.0} {
  error [format "pair gap %.2f um is under 30 um: core height %.2f um holds no four pairs" $pair_gap $core_height]
}

# strip widths from their cell area at equal density
set column_width [expr {$macro_width + 2 * $halo}]
set free_width [expr {$core_width - 2 * $column_width}]
set strip_area [expr {[dict get $unit_area west_strip] + [dict get $unit_area spine] + [dict get $unit_area east_strip]}]
set strip_density [expr {$strip_area / ($free_width * $core_height)}]
set west_width [expr {$site_width * ceil([dict get $unit_area west_strip] / ($strip_density * $core_height) / $site_width)}]
set east_width [expr {$site_width * ceil([dict get $unit_area east_strip] / ($strip_density * $core_height) / $site_width)}]
set spine_width [expr {$free_width - $west_width - $east_width}]

# Columns go on the Metal2 track, rounded away from the strips so that no halo is cut short; the
# strip and spine fences then stop on a site at least a halo away from the macros.
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}
proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}
set west_x1 [expr {$core_x0 + $west_width}]
set east_x0 [expr {$core_x1 - $east_width}]
set west_column_x [snap_up [expr {$west_x1 + $halo}] $track_x]
set east_column_x [snap_down [expr {$east_x0 - $halo - $macro_width}] $track_x]
set spine_x0 [snap_up [expr {$west_column_x + $macro_width + $halo}] $site_width]
set spine_x1 [snap_down [expr {$east_column_x - $halo}] $site_width]
set spine_width [expr {$spine_x1 - $spine_x0}]

# set 0 R0 on top with its pins down, set 1 MX below with its pins up; pin edges face across the channel
proc place_pair {inst_top inst_bottom x top_y channel} {
  $inst_top setOrient R0
  $inst_top setLocation [dbu $x] [dbu $top_y]
  $inst_top setPlacementStatus FIRM
  set height [microns [[$inst_bottom getMaster] getHeight]]
  $inst_bottom setOrient MX
  $inst_bottom setLocation [dbu $x] [dbu [expr {$top_y - $channel - $height}]]
  $inst_bottom setPlacementStatus FIRM
}

set pairs [dict create]
foreach inst $macros {
  if {![regexp {^g_bank_([0-9])_\.u_(saturation|range)_bank\.u_set([01])\.} [$inst getName] -> bank table set]} {
    error "macro [$inst getName] is no table bank's set"
  }
  dict set pairs $table,$bank,$set $inst
}
set channels {}
set tops {}
for {set bank 0} {$bank < 4} {incr bank} {
  set top_y [expr {$core_y0 + $halo + $bank * ($pair_height + $pair_gap) + $macro_height + $channel}]
  set top_y [expr {$core_y0 + $row_height * round(($top_y - $core_y0) / $row_height)}]
  if {$bank == 0} {
    while {$top_y - $channel - $macro_height < $core_y0 + $halo} {
      set top_y [expr {$top_y + $row_height}]
    }
  }
  if {$bank == 3} {
    while {$top_y + $macro_height > $core_y1 - $halo} {
      set top_y [expr {$top_y - $row_height}]
    }
  }
  foreach table {saturation range} x [list $west_column_x $east_column_x] {
    place_pair [dict get $pairs $table,$bank,0] [dict get $pairs $table,$bank,1] $x $top_y $channel
    lappend channels ${table}_channel_$bank [list $x [expr {$top_y - $channel}] [expr {$x + $macro_width}] $top_y]
  }
  lappend tops $top_y
}

# pair gaps, free of fences; repair buffers on wires across a column are legalized into them
set pair_gaps {}
foreach table {saturation range} x [list $west_column_x $east_column_x] {
  for {set bank 1} {$bank < 4} {incr bank} {
    set gap_y0 [expr {[lindex $tops [expr {$bank - 1}]] + $macro_height}]
    set gap_y1 [expr {[lindex $tops $bank] - $channel - $macro_height}]
    lappend pair_gaps ${table}_gap_$bank [list $x $gap_y0 [expr {$x + $macro_width}] $gap_y1]
  }
}
set column_y0 [expr {[lindex $tops 0] - $channel - $macro_height}]
set column_y1 [expr {[lindex $tops 3] + $macro_height}]

# macro checks: inside the core, on the grid, apart, pins across the channel
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [dbu $core_x0] || [$box yMin] < [dbu $core_y0] || [$box xMax] > [dbu $core_x1] || [$box yMax] > [dbu $core_y1]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set expected [expr {[string match *.u_set0.* [$inst getName]] ? "down" : "up"}]
  set facing [expr {[$pin_box yMin] < $centre ? "down" : "up"}]
  if {$facing ne $expected} {
    error "macro [$inst getName] has its pins facing $facing"
  }
}

# no rows under the macros, and one row kept clear along their top and bottom edges for pin access
cut_rows -halo_width_x $halo -halo_width_y 4

# pins by interface side
proc bus_order {names} {
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - index_a
    regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - index_b
    if {$base_a ne $base_b} {
      return 0
    }
    return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
  }}} $names]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[bus_order [lsort $group]]
  }
  return $names
}

proc place_pin_row {names edge layer first pitch} {
  set die [[block] getDieArea]
  set position $first
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]; set size {0.8 0.2}}
      east {set location [list [microns [$die xMax]] $position]; set size {0.8 0.2}}
      south {set location [list $position 0]; set size {0.2 0.8}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc pin_pitch {count span track widest} {
  set pitch [expr {$track * floor($span / $count / $track)}]
  return [expr {min($pitch, $widest * $track)}]
}

set west_pins [ports_matching {pt_valid pt_ready pt_mask* pt_data*}]
set pitch [pin_pitch [llength $west_pins] [expr {$core_height - 80}] $track_y 4]
set first [expr {$track_y * round(($die_height / 2 - $pitch * ([llength $west_pins] - 1) / 2.0) / $track_y)}]
place_pin_row $west_pins west Metal3 $first $pitch

set east_pins [ports_matching {rec_valid* rec_credit* rec_data*}]
set north_half [expr {$core_height / 2 - 40}]
set pitch [pin_pitch [llength $east_pins] $north_half $track_y 8]
set first [expr {$track_y * round(($die_height * 0.75 - $pitch * ([llength $east_pins] - 1) / 2.0) / $track_y)}]
place_pin_row $east_pins east Metal3 $first $pitch

set clock_x [expr {$track_x * round(($spine_x0 + $spine_x1) / 2 / $track_x)}]
set south_west_pins [ports_matching {scan_in* temp_valid temp_data* test_mode rst_n scan_en}]
set south_east_pins [ports_matching {regclk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* scan_out*}]
set widest [llength $south_east_pins]
set pitch [pin_pitch $widest [expr {($spine_x1 - $spine_x0) / 2 - 20}] $track_x 6]
place_pin_row [list clk] south Metal2 $clock_x $pitch
place_pin_row $south_west_pins south Metal2 [expr {$clock_x - $pitch * [llength $south_west_pins]}] $pitch
place_pin_row $south_east_pins south Metal2 [expr {$clock_x + $pitch}] $pitch
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin side"
  }
}

# Every cell is fenced: the strips, the spine round the clock root, the clock root and the eight channels.
# The gaps between pairs lie outside every fence and take only the repair buffers of wires that cross a
# column. (Soft blockages would keep logic out of them too, but the global placer then counts those
# against each fence's area.)
lassign [list [expr {$clock_x - 60}] [expr {$core_y0 + 7.56}] [expr {$clock_x + 60}] [expr {$core_y0 + 41.58}]] root_x0 root_y0 root_x1 root_y1
set region_boxes [dict create \
  west_strip [list [list $core_x0 $core_y0 $west_x1 $core_y1]] \
  east_strip [list [list $east_x0 $core_y0 $core_x1 $core_y1]] \
  clock_root [list [list $root_x0 $root_y0 $root_x1 $root_y1]] \
  spine [list [list $spine_x0 $core_y0 $root_x0 $core_y1] [list $root_x1 $core_y0 $spine_x1 $core_y1] \
    [list $root_x0 $root_y1 $root_x1 $core_y1] [list $root_x0 $core_y0 $root_x1 $root_y0]]]
foreach {name box} $channels {
  dict set region_boxes $name [list $box]
}
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  odb::dbGroup_create $region $name
}

# halo keep-outs: hard placement blockages from each column to the next fence or the core edge
set keep_outs {}
foreach x0 [list $west_column_x $east_column_x] west_edge [list $west_x1 $spine_x1] east_edge [list $spine_x0 $east_x0] {
  set x1 [expr {$x0 + $macro_width}]
  lappend keep_outs [list $west_edge $core_y0 $x0 $core_y1] [list $x1 $core_y0 $east_edge $core_y1] \
    [list $x0 $core_y0 $x1 $column_y0] [list $x0 $column_y1 $x1 $core_y1]
}
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 < $halo - 0.001 || $y1 - $y0 < $halo - 0.001} {
    error [format "keep-out %.2f %.2f %.2f %.2f is narrower than the %.0f um halo" $x0 $y0 $x1 $y1 $halo]
  }
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# registers at a port go to its side; gates and enable registers to the clock root
proc port_side {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set die [[block] getDieArea]
      if {[$box xMin] <= [$die xMin]} {
        return west_strip
      }
      if {[$box xMax] >= [$die xMax]} {
        return east_strip
      }
      return spine
    }
  }
  return ""
}

# one tie for each constant pin
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

set unit_of [dict create]
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set region [unit_region $name]
  if {$master eq "sg13g2_slgcp_1" || ([is_register $inst] && [string match *_enable_q* [lindex [split $name .] end]])} {
    set region clock_root
  } elseif {[is_register $inst]} {
    set side [port_side [[$inst findITerm D] getNet]]
    if {$side ne ""} {
      set region $side
    }
  }
  dict set unit_of $name $region
}

# ties serve one load each, so they join its region
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set region spine
    foreach iterm [[[$inst findITerm [expr {[string match *tielo* [[$inst getMaster] getName]] ? "L_LO" : "L_HI"}]] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        if {[is_macro $load]} {
          set region [unit_region [$load getName]]
        } elseif {[dict exists $unit_of [$load getName]]} {
          set region [dict get $unit_of [$load getName]]
        }
        break
      }
    }
    dict set unit_of [$inst getName] $region
  }
}

dict for {name region} $unit_of {
  [$block findGroup $region] addInst [$block findInst $name]
}

# routing layers
set_routing_layers -signal Metal2-Metal5

# derived figures for later stages and the report
set unit_density {}
foreach unit {west_strip spine east_strip} width [list $west_width $spine_width $east_width] {
  lappend unit_density $unit [expr {[dict get $unit_area $unit] / ($width * $core_height)}]
}
set figures [dict create \
  core_width $core_width core_height $core_height die_width $die_width die_height $die_height \
  cell_area_scan $cell_area macro_area $macro_area utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
  west_width $west_width spine_width $spine_width east_width $east_width strip_density $strip_density \
  pair_gap $pair_gap spine_x0 $spine_x0 spine_x1 $spine_x1 west_column_x $west_column_x east_column_x $east_column_x \
  clock_x $clock_x]
dict for {name box} $pair_gaps {
  dict set figures $name $box
}
set file [open $out/floorplan.tsv w]
dict for {key value} $figures {
  puts $file "$key\t[list $value]"
}
close $file

set file [open $reports/floorplan.txt w]
puts $file [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts $file [format "cells after scan swap %.0f um2, macros %.0f um2, starting utilization %.1f%%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $file [format "west strip %.2f um, spine %.2f um, east strip %.2f um at %.1f%% density" $west_width $spine_width $east_width [expr {100 * $strip_density}]]
foreach {unit density} $unit_density {
  puts $file [format "  %-11s %9.0f um2  %.1f%%" $unit [dict get $unit_area $unit] [expr {100 * $density}]]
}
foreach unit {saturation_channel range_channel clock_root} {
  if {[dict exists $unit_area $unit]} {
    puts $file [format "  %-18s %9.0f um2" $unit [dict get $unit_area $unit]]
  }
}
puts $file [format "pair gap %.2f um (at least 30), channels %.0f um, halos %.0f um" $pair_gap $channel $halo]
puts $file [format "halos to the fences: west strip %.2f, spine %.2f and %.2f, east strip %.2f um" \
  [expr {$west_column_x - $west_x1}] [expr {$spine_x0 - $west_column_x - $macro_width}] \
  [expr {$east_column_x - $spine_x1}] [expr {$east_x0 - $east_column_x - $macro_width}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts $file [format "  %-48s %s %9.2f %9.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $file
puts [read [open $reports/floorplan.txt]]

write_db $out/floorplan.odb
