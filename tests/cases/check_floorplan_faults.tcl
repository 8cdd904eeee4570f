set original $::env(CHECK_DB)
set check [file normalize [file join [file dirname [info script]] .. .. flow check_floorplan.tcl]]
set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] floorplan_faults_[pid]]
file mkdir $folder
set failures 0

proc run_check {database} {
  set ::env(CHECK_DB) $database
  try {
    set output [exec openroad -no_splash -exit $::check 2>@1]
    set status 0
  } trap CHILDSTATUS {output options} {
    set status [lindex [dict get $options -errorcode] 2]
  }
  return [list $status $output]
}

proc verdict {output name} {
  if {![regexp -line "^(PASS|FAIL)  [string map {. \\.} $name] " $output -> verdict]} {
    return missing
  }
  return $verdict
}

# faults
proc rotate_macro {block} {
  set macro [$block findInst g_bank_0_.u_saturation_bank.u_set0.u_macro]
  set x [[$macro getBBox] xMin]
  set y [[$macro getBBox] yMin]
  set status [$macro getPlacementStatus]
  $macro setPlacementStatus PLACED
  $macro setOrient MX
  lassign [$macro getLocation] origin_x origin_y
  $macro setLocation [expr {$origin_x + $x - [[$macro getBBox] xMin]}] [expr {$origin_y + $y - [[$macro getBBox] yMin]}]
  $macro setPlacementStatus $status
}

proc route_on_top_metal {block} {
  set layer [[$block getTech] findLayer TopMetal2]
  set net [[$block findBTerm pt_valid] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint 200000 200000
  $encoder addPoint 260000 200000
  $encoder end
}

# a record pin moved to the west end of its edge's allowed part
proc misplace_record_pin {block} {
  set pin [lindex [[$block findBTerm "rec_data\[0\]"] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set die [$block getDieArea]
  odb::dbBox_destroy $box
  if {[info exists ::env(RECORD_EDGE)] && $::env(RECORD_EDGE) eq "north"} {
    set x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 2}]
    odb::dbBox_create $pin $layer $x $y1 [expr {$x + $x2 - $x1}] $y2
  } else {
    set y [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 4}]
    odb::dbBox_create $pin $layer $x1 $y $x2 [expr {$y + $y2 - $y1}]
  }
}

proc open_chain {block} {
  [$block findBTerm "scan_out\[3\]"] disconnect
}

set faults {
  rotate_macro {"macro placement"}
  route_on_top_metal {"routing layers" "TopMetal2 empty"}
  open_chain {"scan chains"}
  misplace_record_pin {"pin sides"}
}

# Each fault must turn checks that pass on the original into failures, or it shows nothing.
lassign [run_check $original] status baseline
foreach {edit checks} $faults {
  foreach name $checks {
    if {[verdict $baseline $name] ne "PASS"} {
      puts "FAIL  $edit: '$name' does not pass on $original"
      incr failures
    }
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $original
  $edit [[$database getChip] getBlock]
  set copy [file join $folder $edit.odb]
  odb::write_db $database $copy
  odb::dbDatabase_destroy $database

  lassign [run_check $copy] status output
  set caught [lmap name $checks {expr {[verdict $output $name] eq "FAIL" ? $name : [continue]}}]
  if {$status == 0 || [llength $caught] != [llength $checks]} {
    puts "FAIL  $edit: exit $status, failed [llength $caught] of [join $checks {, }]"
    incr failures
  } else {
    puts "PASS  $edit: exit $status, [join $checks { and }] failed"
  }
}

file delete -force $folder
exit [expr {$failures > 0}]
