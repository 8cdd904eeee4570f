# Every clock net steps out of detailed routing. Its wires, vias and patches turn into routing
# obstructions, which the router keeps clear of and never rips up, and its pins are let go so that
# the router has nothing of it to route. Revision B's wire and the pins come back after routing.
# Left in routing, a clock net that a new wire crossed was ripped up with it and laid down on
# another path. The nets of the clk and regclk ports stay in, since the router stops on a port whose
# net has lost its pins.
proc clock_boxes {wire} {
  set boxes {}
  set iterator [odb::new_dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $::path]} {
    while {[$iterator getNextShape $::shape]} {
      set box [$::shape cget -shape]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        set point [$::shape cget -point]
        foreach part [$via getBoxes] {
          lappend boxes [list [$part getTechLayer] [expr {[$point getX] + [$part xMin]}] [expr {[$point getY] + [$part yMin]}] \
            [expr {[$point getX] + [$part xMax]}] [expr {[$point getY] + [$part yMax]}]]
        }
      } else {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
      lappend boxes [list [$decoder getLayer] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
        [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $boxes
}
proc route_again {} {
  capture $::reports/revc_${::result}_detailed.txt [list detailed_route -output_drc $::reports/revc_${::result}_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  set markers 0
  if {[file exists $::reports/revc_${::result}_drc.rpt]} {
    set file [open $::reports/revc_${::result}_drc.rpt]
    set markers [llength [lsort -unique [regexp -all -inline -line {bbox = .*$} [read $file]]]]
    close $file
  }
  set messages [capture $::reports/revc_${::result}_antenna.txt {check_antennas -verbose}]
  set antennas unknown
  regexp {Found (\d+) net violations} $messages -> antennas
  return [list $markers $antennas]
}
proc route_and_repair {stage} {
  lassign [route_again] markers antennas
  lappend ::stages "$stage, round 0: $markers router markers, $antennas antenna violations"
  for {set round 1} {$antennas ne "0" && $round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    lassign [route_again] markers antennas
    lappend ::stages "$stage, round $round: $markers router markers, $antennas antenna violations"
  }
  return [list $markers $antennas]
}
proc route_clear_of_clocks {stage} {
  set obstructions {}
  set clock_pins [dict create]
  foreach name [dict keys $::clock_wires] {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach box [clock_boxes $wire] {
      lappend obstructions [odb::dbObstruction_create $::block {*}$box]
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    dict set clock_pins $name [$net getITerms]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
  set kept [lmap name [dict keys $::clock_wires] {expr {[dict exists $clock_pins $name] ? [continue] : $name}}]
  lappend ::stages "$stage: [dict size $clock_pins] clock nets out of detailed routing under [llength $obstructions] obstructions, [join $kept {, }] kept in"

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set result [route_and_repair $stage]

  # clock nets back from revision B
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  dict for {name iterms} $clock_pins {
    set net [$::block findNet $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$::previous_block findNet $name] getWire]
  }
  return $result
}
lassign [route_clear_of_clocks "detailed route"] markers antennas

set placement_errors [capture $reports/revc_${result}_check_placement.txt {check_placement -verbose}]
if {[string trim $placement_errors] ne ""} {
  error "check_placement: [lindex [split [string trim $placement_errors] \n] 0]"
}

# cells added, resized, moved and removed since revision B, antenna diodes included
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $before $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    dict incr counts resized
  } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}
lappend stages "cells added [dict get $counts added], resized [dict get $counts resized], moved [dict get $counts moved], removed [dict get $counts removed]"

# the clock nets keep their wiring
set changed [lmap {name signature} $clock_wires {
  expr {[wire_signature [$block findNet $name]] eq $signature ? [continue] : $name}
}]
lappend stages "[llength $changed] of [dict size $clock_wires] clock nets with changed wiring [join [lrange $changed 0 9] {, }]"

# Database, DEF and hand-off views are written before extraction, which drops the router's patches.
write_db $out/$result.odb
write_def $out/$result.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/$result.v
write_sdc -no_timestamp $out/$result.sdc

# parasitics at both corners, scaled as in the finishing stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/$result.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $out/$result.spef > $out/${result}_$corner.spef
  read_spef -corner $corner $out/${result}_$corner.spef
}
lappend stages [timing_line "$result_name, extracted"]
lappend stages [record_line "$result_name, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -fields {slew cap fanout} \
  -to [record_pins] > $reports/revc_${result}_records.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 -fields {slew cap fanout} \
  -to [record_pins] > $reports/revc_${result}_records_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/revc_${result}_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/revc_${result}_electrical.txt
lappend stages [format "slew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# The whole ECO, antenna diodes counted, stays within the specification's 1,500 cells.
set eco_cells [tcl::mathop::+ {*}[dict values $counts]]
set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -sort_by_slack -group_path_count 1 -to [record_pins]] 0] slack]
set file [open $reports/revc_$result.txt w]
foreach line $stages {
  puts $file $line
}
puts $file "ECO cells with antenna diodes: $eco_cells"
puts $file [format "stage %d s" [expr {[clock seconds] - $started}]]
close $file
if {$markers > 0 || $antennas ne "0"} {
  error "the ECO left $markers router markers and $antennas antenna nets, see $reports/revc_${result}_drc.rpt"
}
if {$eco_cells > $::env(REVC_CELL_LIMIT)} {
  error "the ECO changed $eco_cells cells, over $::env(REVC_CELL_LIMIT)"
}
if {[llength $changed] > 0} {
  error "[llength $changed] clock nets changed their wiring"
}
if {$hold < $::env(ECO_HOLD_MARGIN)} {
  error [format "hold into the record registers is %.3f ns at the fast corner, under %.3f ns" $hold $::env(ECO_HOLD_MARGIN)]
}
