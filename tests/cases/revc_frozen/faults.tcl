set start $::env(FROZEN_START)
set original $::env(FROZEN_FINAL)
set folder $::env(FROZEN_FAULTS)
set check [file normalize [file join [file dirname [info script]] .. .. revc_frozen check.tcl]]
file mkdir $folder
set failures 0

proc run_check {start final {limit 1500}} {
  set ::env(FROZEN_START) $start
  set ::env(FROZEN_FINAL) $final
  set ::env(FROZEN_LIMIT) $limit
  try {
    set output [exec openroad -no_splash -exit -threads 4 $::check 2>@1]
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

# cells for the faults
proc first_cell {block pattern masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] getName] in $masters} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] == 0} {
    error "no cell of [join $masters {, }] matching $pattern"
  }
  return [$block findInst [lindex [lsort $found] 0]]
}

proc ingress_flop {block} {
  return [first_cell $block {^u_ingress[./]} {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]
}

proc ingress_gate {block} {
  return [first_cell $block {^u_ingress[./]} {sg13g2_nand2_1}]
}

# the D net of lane 0's first reflectivity register, a net of its rounding cone
proc cone_net {block} {
  set register [$block findInst {g_lane_0_.u_output.record\[16\]_reg}]
  if {$register eq "NULL"} {
    error "no register g_lane_0_.u_output.record\[16\]_reg"
  }
  return [[$register findITerm D] getNet]
}

proc new_cell {block master name location} {
  set inst [odb::dbInst_create $block [[$block getDataBase] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# faults
proc flop_renamed {block} {
  [ingress_flop $block] rename renamed_flop_reg
}

proc flop_added {block} {
  set flop [ingress_flop $block]
  new_cell $block [[$flop getMaster] getName] extra_flop_reg [$flop getLocation]
}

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

# the ingress gate's output net marked as a clock net
proc clock_net_added {block} {
  [[[ingress_gate $block] findITerm Y] getNet] setSigType CLOCK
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

# pt_valid's pin one track along the west edge
proc pin_shape_moved {block} {
  set bterm [$block findBTerm pt_valid]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set step [$layer getPitch]
      set moved [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$moved
      return
    }
  }
  error "pt_valid has no pin shape"
}

proc gate_resized {block} {
  [ingress_gate $block] swapMaster [[$block getDataBase] findMaster sg13g2_nand2_2]
}

proc gate_removed {block} {
  odb::dbInst_destroy [ingress_gate $block]
}

# one input of the ingress gate moved to a cone net, with no cell changed
proc gate_rewired {block} {
  set pin [[ingress_gate $block] findITerm A]
  $pin disconnect
  $pin connect [cone_net $block]
}

# A buffer between the ingress gate and its first load keeps every signal, but lies away from the
# cones.
proc buffer_away {block} {
  set gate [ingress_gate $block]
  set net [[$gate findITerm Y] getNet]
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set buffer [new_cell $block sg13g2_buf_2 away_buffer [$gate getLocation]]
  set output [odb::dbNet_create $block away_buffer_net]
  $load disconnect
  $load connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

# A buffer fed from a cone net takes over one input of the ingress gate, so that the gate reads
# another signal.
proc buffer_wrong_load {block} {
  set net [cone_net $block]
  set gate [ingress_gate $block]
  set buffer [new_cell $block sg13g2_buf_2 wrong_buffer [$gate getLocation]]
  set output [odb::dbNet_create $block wrong_buffer_net]
  set pin [$gate findITerm A]
  $pin disconnect
  $pin connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

# A buffer from a cone input register to the scan input that the register also drives, as a hold
# repair would place it, must pass.
proc repair_buffer {block} {
  set queue [list [cone_net $block]]
  set seen {}
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set scan [lmap pin [$net getITerms] {expr {[[$pin getMTerm] getName] eq "SCD" ? $pin : [continue]}}]
      if {[$inst findITerm CLK] ne "NULL" && [llength $scan]} {
        set buffer [new_cell $block sg13g2_buf_1 repair_buffer [$inst getLocation]]
        set output [odb::dbNet_create $block repair_buffer_net]
        [lindex $scan 0] disconnect
        [lindex $scan 0] connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        return
      }
      if {[$inst findITerm CLK] eq "NULL"} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  error "no cone input register that drives a scan input"
}

# three antenna diodes on a cone net
proc diodes_added {block} {
  set net [cone_net $block]
  set location [[[lindex [$net getITerms] 0] getInst] getLocation]
  for {set i 1} {$i <= 3} {incr i} {
    [[new_cell $block sg13g2_antennanp extra_diode_$i $location] findITerm A] connect $net
  }
}

# The copy of each edit is compared with the original's verdicts. The diode fault's limit is the
# original's count plus two, so that its three diodes alone put it over.
lassign [run_check $start $original] status baseline
set before [verdicts $baseline]
puts "original: exit $status, [lindex [regexp -inline -line {^REVC FROZEN .*$} $baseline] 0]"
if {$status != 0 || ![regexp -line {^PASS  ECO size: (\d+) cells .*, (\d+) without} $baseline -> total without]} {
  puts $baseline
  puts "REVC FROZEN FAULTS FAIL: the check does not pass on $original"
  exit 1
}

set faults [list \
  flop_renamed {flops {clock wiring} {ECO cells}} 1500 \
  flop_added {flops {ECO cells}} 1500 \
  macro_moved {macros {ECO cells}} 1500 \
  supply_stripe_moved {{supply wiring}} 1500 \
  clock_wire_shifted {{clock wiring}} 1500 \
  clock_net_added {{clock wiring}} 1500 \
  bridge_cell_moved {{register port cells} {ECO cells}} 1500 \
  pin_shape_moved {{pin shapes}} 1500 \
  gate_resized {{ECO cells}} 1500 \
  gate_removed {{ECO cells}} 1500 \
  gate_rewired {{ECO cells}} 1500 \
  buffer_away {{ECO cells}} 1500 \
  buffer_wrong_load {{ECO cells}} 1500 \
  repair_buffer {} 1500 \
  diodes_added {{ECO size}} [expr {$total + 2}]]

# Each fault must turn exactly its target items from pass to fail and leave the others.
foreach {edit targets limit} $faults {
  set database [odb::dbDatabase_create]
  odb::read_db $database $original
  $edit [[$database getChip] getBlock]
  set copy [file join $folder $edit.odb]
  odb::write_db $database $copy
  odb::dbDatabase_destroy $database

  lassign [run_check $start $copy $limit] status output
  set after [verdicts $output]
  set changed [lmap name [dict keys $before] {
    expr {[dict exists $after $name] && [dict get $after $name] eq [dict get $before $name] ? [continue] : $name}
  }]
  set failed [lmap name $changed {expr {[dict exists $after $name] && [dict get $after $name] eq "FAIL" ? $name : [continue]}}]
  if {[llength $targets] == 0} {
    set caught [expr {$status == 0 && [llength $changed] == 0 && [regexp -line {^REVC FROZEN PASS: } $output]}]
  } else {
    set caught [expr {$status != 0 && [lsort $changed] eq [lsort $targets] && [lsort $failed] eq [lsort $targets]
      && [regexp -line {^REVC FROZEN FAIL: } $output]}]
  }
  if {$caught} {
    puts "PASS  $edit: exit $status, [expr {[llength $targets] ? "fails [join $targets {, }]" : "passes"}]"
    foreach target $targets {
      regexp -line "^FAIL  $target: .*$" $output line
      puts "      $line"
    }
  } else {
    puts "FAIL  $edit: exit $status, items changed: [join $changed {, }], expected: [join $targets {, }]"
    incr failures
  }
}

# The original without edits, with a limit under its count with antenna diodes and at or above its
# count without them, when it has diodes.
if {$total > $without} {
  lassign [run_check $start $original [expr {$total - 1}]] status output
  set after [verdicts $output]
  set changed [lmap name [dict keys $before] {
    expr {[dict exists $after $name] && [dict get $after $name] eq [dict get $before $name] ? [continue] : $name}
  }]
  if {$status != 0 && $changed eq {{ECO size}} && [regexp -line {^FAIL  ECO size: .*$} $output line]} {
    puts "PASS  limit_under_diodes: exit $status, limit [expr {$total - 1}]"
    puts "      $line"
  } else {
    puts "FAIL  limit_under_diodes: exit $status, items changed: [join $changed {, }]"
    incr failures
  }
} else {
  puts "SKIP  limit_under_diodes: the original has no antenna diodes among its changes, diodes_added stands for it"
}

# inputs on which the check cannot run, or finds nothing to compare
proc expect_failure {name start final pattern {limit 1500}} {
  lassign [run_check $start $final $limit] status output
  if {$status != 0 && [regexp -line $pattern $output line] && ![regexp -line {^REVC FROZEN PASS} $output]} {
    puts "PASS  $name: exit $status, $line"
  } else {
    puts "FAIL  $name: exit $status without /$pattern/"
    incr ::failures
  }
}

expect_failure missing_database $start [file join $folder missing.odb] {^REVC FROZEN FAIL: database .* is missing or empty$}
set empty [file join $folder empty.odb]
close [open $empty w]
expect_failure empty_database $start $empty {^REVC FROZEN FAIL: database .* is missing or empty$}
expect_failure empty_start $empty $original {^REVC FROZEN FAIL: database .* is missing or empty$}

set unreadable [file join $folder unreadable.odb]
set file [open $unreadable w]
puts $file "no database"
close $file
expect_failure unreadable_database $start $unreadable {^REVC FROZEN FAIL: database .* cannot be read: .*$}

# the original cut to half its length
set truncated [file join $folder truncated.odb]
set source [open $original rb]
set file [open $truncated wb]
puts -nonewline $file [read $source [expr {[file size $original] / 2}]]
close $file
close $source
expect_failure truncated_database $start $truncated {^REVC FROZEN FAIL: database .* cannot be read: .*$}

expect_failure limit_not_a_count $start $original {^REVC FROZEN FAIL: FROZEN_LIMIT .* is not a cell count$} many

# the original without its block, and with a block of no cells, wires or pins on both sides
set database [odb::dbDatabase_create]
odb::read_db $database $original
set chip [$database getChip]
odb::dbBlock_destroy [$chip getBlock]
set no_block [file join $folder no_block.odb]
odb::write_db $database $no_block
odb::dbBlock_create $chip bare
set bare [file join $folder bare.odb]
odb::write_db $database $bare
odb::dbDatabase_destroy $database
expect_failure no_block $start $no_block {^REVC FROZEN FAIL: database .* holds no block$}
expect_failure bare_block $bare $bare {^REVC FROZEN FAIL: 8 of 8 items$}

if {$failures > 0} {
  puts "REVC FROZEN FAULTS FAIL: $failures cases not caught, copies kept in $folder"
  exit 1
}
file delete -force $folder
puts "REVC FROZEN FAULTS PASS"
