# Outline and starting utilization of the final database. The starting cell area is that of the
# netlist as the floorplan received it, after the scan swap and before any buffer was added.
set aspect 1.4
set utilization 0.53

proc fail {message} {
  puts "OUTLINE FAIL: $message"
  exit 1
}

foreach file [list $::env(FINAL_DB) $::env(START_DB)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

proc microns2 {block dx dy} {
  set unit [$block getDbUnitsPerMicron]
  return [expr {double($dx) / $unit * double($dy) / $unit}]
}

# starting cell and macro area
set database [ord::get_db]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set block [[$start getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [microns2 $block [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macro_area == 0.0} {
  fail "$::env(START_DB) holds no cells or no macros"
}

# final outline
read_db $::env(FINAL_DB)
if {[info exists ::env(OUTLINE_EXTRA)]} {
  source $::env(OUTLINE_EXTRA)
}
set final [ord::get_db_block]
set die [$final getDieArea]
set core [$final getCoreArea]
set unit [$final getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
set ratio [expr {max($width, $height) / min($width, $height)}]
set core_area [microns2 $final [$core dx] [$core dy]]
set starting [expr {($cell_area + $macro_area) / $core_area}]

puts [format "die %.2f x %.2f um, %.3f:1; core %.2f x %.2f um" $width $height $ratio \
  [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}]]
puts [format "starting cells %d, %.0f um2, macros %.0f um2, starting utilization %.1f%%" $cells $cell_area \
  $macro_area [expr {100 * $starting}]]

# rectangular, 1.4:1 to the die's placement grid, and 53% to half a point
set problems {}
if {abs($ratio - $aspect) > 0.005} {
  lappend problems [format "outline %.3f:1, not %.1f:1" $ratio $aspect]
}
if {abs($starting - $utilization) > 0.005} {
  lappend problems [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $starting}] [expr {100 * $utilization}]]
}
if {[llength $problems]} {
  fail [join $problems "; "]
}
puts [format "OUTLINE PASS: %.3f:1 outline, %.1f%% starting utilization" $ratio [expr {100 * $starting}]]
