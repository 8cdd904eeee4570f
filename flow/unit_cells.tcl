source flow/common.tcl

# the synthesized netlist, or a stage's database
set stage $::env(UNIT_STAGE)
if {$stage eq "synth"} {
  read_physical
  read_verilog $out/synth.v
  link_design $design
} else {
  read_db $out/$stage.odb
}

# The unit is the first level of the instance name, which synthesis keeps. Cells
# that the back end adds carry the names that each stage gives them and are
# counted by kind.
proc unit_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_tie*" $master]} {
    return "ties"
  }
  if {[regexp {^(g_lane|g_bank)_\d+_\.} $name -> group]} {
    return $group
  }
  if {[regexp {^u_gate_} $name]} {
    return "clock gates"
  }
  if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^_\d+_$} $name] || [regexp {^[a-z_]+_reg$} $name]} {
    return "rcal top level"
  }
  if {[regexp {^(clkbuf|clkload|clock_)} $name]} {
    return "clock tree"
  }
  if {[regexp {^reset_tree_} $name]} {
    return "core reset tree"
  }
  if {[regexp {^hold\d} $name]} {
    return "hold buffers"
  }
  if {[regexp {^(input|output|scan_in_buffer|scan_out_buffer)} $name]} {
    return "port buffers"
  }
  if {[regexp {^ANTENNA} $name]} {
    return "antenna diodes"
  }
  return "slew, load and timing repair"
}

set counts [dict create]
set areas [dict create]
set total_count 0
set total_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  }
  set unit [unit_of $inst]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  incr total_count
  set total_area [expr {$total_area + $area}]
}

set report [open $reports/unit_cells_$stage.tsv w]
puts $report "unit\tcells\tarea_um2"
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%s\t%d\t%.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts $report [format "total\t%d\t%.0f" $total_count $total_area]
close $report
puts [read [open $reports/unit_cells_$stage.tsv]]
