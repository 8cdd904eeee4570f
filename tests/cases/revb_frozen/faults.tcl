set start $::env(FROZEN_START)
set original $::env(FROZEN_FINAL)
set folder $::env(FROZEN_FAULTS)
set check [file normalize [file join [file dirname [info script]] .. .. revb_frozen check.tcl]]
file mkdir $folder
set failures 0

proc run_check {start final} {
  set ::env(FROZEN_START) $start
  set ::env(FROZEN_FINAL) $final
  try {
    set output [exec openroad -no_splash -exit $::check 2>@1]
    set status 0
  } trap CHILDSTATUS {output options} {
    set status [lindex [dict get $options -errorcode] 2]
  }
  return [list $status $output]
}

# {item verdict} of each line the check prints
proc verdicts {output} {
  set found {}
  foreach {- verdict name} [regexp -all -inline -line {^(PASS|FAIL)  ([^:]+):} $output] {
    dict set found $name $verdict
  }
  return $found
}

# faults
proc macro_moved {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
      return
    }
  }
  error "no macro to move"
}

# a second flop of the first one's master, placed in the die's corner
proc flop_added {block} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
      set flop [odb::dbInst_create $block $master extra_flop_reg]
      $flop setLocation 0 0
      $flop setPlacementStatus PLACED
      return
    }
  }
  error "no flop to copy"
}

# rec_valid[0] slides along the north edge to half the die width, west of the eastern 40%.
proc pin_west {block} {
  set die [$block getDieArea]
  set bterm [$block findBTerm {rec_valid[0]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set dx [expr {[$die xMin] + [$die dx] / 2 - [$box xMin]}]
      set dy [expr {[$die yMax] - [$box yMax]}]
      set moved [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$moved
    }
  }
}

# one Metal5 stripe of VDD shifted north by 1 um
proc supply_stripe_moved {block} {
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        set shift [$block getDbUnitsPerMicron]
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        set moved [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$moved $shape
        return
      }
    }
  }
  error "no Metal5 stripe of VDD"
}

# a bridge cell one site to the east
proc bridge_cell_moved {block} {
  foreach inst [$block getInsts] {
    if {[regexp {^u_bridge[./]} [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
      return
    }
  }
  error "no bridge cell"
}

# One clock net's wire is decoded and written again, with one straight segment one track of its
# layer to the side. Only nets made of paths, plain points, vias and patches are taken, the entries
# that the replay below writes back.
proc clock_wire_shifted {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set entries {}
    set plain 1
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        lappend entries [list path [$decoder getLayer] [$decoder getWireType]]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lappend entries [list point {*}[$decoder getPoint]]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend entries [list via [$decoder getTechVia]]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lappend entries [list patch {*}[lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}]]
      } else {
        set plain 0
      }
    }
    odb::delete_dbWireDecoder $decoder
    if {!$plain} {
      continue
    }

    # a path of exactly two points on one layer
    set target -1
    for {set i 0} {$i + 2 < [llength $entries]} {incr i} {
      if {[lindex $entries $i 0] eq "path" && [lindex $entries $i+1 0] eq "point" && [lindex $entries $i+2 0] eq "point"
          && ($i + 3 == [llength $entries] || [lindex $entries $i+3 0] eq "path")} {
        set target $i
        break
      }
    }
    if {$target < 0} {
      continue
    }
    set pitch [[lindex $entries $target 1] getPitch]
    lassign [lindex $entries $target+1] - x1 y1
    lassign [lindex $entries $target+2] - x2 y2
    if {$x1 == $x2} {
      lset entries $target+1 [list point [expr {$x1 + $pitch}] $y1]
      lset entries $target+2 [list point [expr {$x2 + $pitch}] $y2]
    } else {
      lset entries $target+1 [list point $x1 [expr {$y1 + $pitch}]]
      lset entries $target+2 [list point $x2 [expr {$y2 + $pitch}]]
    }

    odb::dbWire_destroy $wire
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach entry $entries {
      switch [lindex $entry 0] {
        path {$encoder newPath [lindex $entry 1] [lindex $entry 2]}
        point {$encoder addPoint [lindex $entry 1] [lindex $entry 2]}
        via {$encoder addTechVia [lindex $entry 1]}
        patch {$encoder addRect {*}[lrange $entry 1 4]}
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    return
  }
  error "no clock net with a straight segment to move"
}

set faults {
  macro_moved macros
  flop_added flops
  pin_west {record pins}
  supply_stripe_moved {supply VDD}
  bridge_cell_moved {register port cells}
  clock_wire_shifted {clock wiring}
}

# Each fault must turn an item that passes on the original into a failure, and leave the others.
lassign [run_check $start $original] status baseline
set before [verdicts $baseline]
foreach {edit target} $faults {
  if {![dict exists $before $target] || [dict get $before $target] ne "PASS"} {
    puts "FAIL  $edit: '$target' does not pass on $original"
    incr failures
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $original
  $edit [[$database getChip] getBlock]
  set copy [file join $folder $edit.odb]
  odb::write_db $database $copy
  odb::dbDatabase_destroy $database

  lassign [run_check $start $copy] status output
  set after [verdicts $output]
  set changed [lmap name [dict keys $before] {
    expr {[dict exists $after $name] && [dict get $after $name] eq [dict get $before $name] ? [continue] : $name}
  }]
  if {$status != 0 && $changed eq [list $target] && [regexp -line {^REVB FROZEN FAIL: } $output]} {
    regexp -line "^FAIL  $target: .*$" $output line
    puts "PASS  $edit: exit $status, $line"
  } else {
    puts "FAIL  $edit: exit $status, items changed: [join $changed {, }]"
    incr failures
  }
}

# inputs on which the check cannot run, or finds nothing to compare
proc expect_failure {name start final pattern} {
  lassign [run_check $start $final] status output
  if {$status != 0 && [regexp -line $pattern $output line]} {
    puts "PASS  $name: exit $status, $line"
  } else {
    puts "FAIL  $name: exit $status without /$pattern/"
    incr ::failures
  }
}

expect_failure missing_database $start [file join $folder missing.odb] {^REVB FROZEN FAIL: database .* is missing or empty$}
set empty [file join $folder empty.odb]
close [open $empty w]
expect_failure empty_database $start $empty {^REVB FROZEN FAIL: database .* is missing or empty$}

# the original's block swapped for one with no cells, wires or pins, on both sides
set database [odb::dbDatabase_create]
odb::read_db $database $original
set chip [$database getChip]
odb::dbBlock_destroy [$chip getBlock]
odb::dbBlock_create $chip bare
set bare [file join $folder bare.odb]
odb::write_db $database $bare
odb::dbDatabase_destroy $database
expect_failure bare_block $bare $bare {^REVB FROZEN FAIL: 7 of 7 items$}

if {$failures > 0} {
  puts "REVB FROZEN FAULTS FAIL: $failures cases not caught, copies kept in $folder"
  exit 1
}
file delete -force $folder
puts "REVB FROZEN FAULTS PASS"
