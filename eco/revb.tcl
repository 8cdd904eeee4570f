source flow/common.tcl

# revision A's routed database and parasitics, timed with revision B's constraints
set start $::env(REVB_START)
read_physical
read_libraries
read_db $start/final.odb
source flow/wire_rc.tcl
set ::clock_tree_built 1
source_sdc $::env(SDC_FUNC)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dlygate* */sg13g2_antennanp}]
foreach corner {slow fast} {
  read_spef -corner $corner $start/final_$corner.spef
}
set block [block]
set started [clock seconds]
set stages {}

# worst setup at the slow corner and hold at the fast one, for each interface that the ECO touches
set interfaces [dict create \
  points [list -from [get_ports {pt_valid pt_mask[*] pt_data[*]}]] \
  records [list -to [get_ports {rec_valid[*] rec_data[*]}]] \
  credits [list -from [get_ports {rec_credit[*]}]]]
proc worst_slack {side corner selection} {
  set path [lindex [find_timing_paths -path_delay $side -scene $corner -sort_by_slack -group_path_count 1 {*}$selection] 0]
  return [get_property $path slack]
}
proc interface_lines {stage {names {points records credits}}} {
  set lines {}
  foreach name $names {
    set selection [dict get $::interfaces $name]
    lappend lines [format "%-32s %-8s setup %7.3f ns (slow); hold %7.3f ns (fast), %7.3f ns (slow)" $stage $name \
      [worst_slack max slow $selection] [worst_slack min fast $selection] [worst_slack min slow $selection]]
  }
  return $lines
}
lappend stages [timing_line "revision A, extracted"]
lappend stages {*}[interface_lines "revision A, extracted"]

# cells and their places before the edits, and the wiring of every clock net
set before [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend entries [$wire getOpcode $i] [$wire getData $i]
  }
  return $entries
}
set clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wires [$net getName] [wire_signature $net]
  }
}

# fill cells come out before any routing and go back at the end
remove_fillers

# The global router follows every edit from here on, with the routing stage's layers and adjustments.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# Revision B's point budget leaves the slowest point paths of revision A with little slack. The
# buffers on each point path under REVB_POINT_MARGIN at the slow corner get the next larger size, one
# size a round, and a size is taken back where the port's hold at the fast corner would fall under
# ECO_HOLD_MARGIN.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set point_ports [get_ports {pt_valid pt_mask[*] pt_data[*]}]
set point_resized {}
for {set round 0} {$round < 3} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -from $point_ports -path_delay max -scene slow -sort_by_slack -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $::env(REVB_POINT_MARGIN)] {
    set port [get_full_name [get_property $path startpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend candidates [list $port [get_full_name [get_cells -of_objects $pin]]]
      }
    }
  }
  set changed 0
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate port name
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![dict exists $larger $master]} {
      continue
    }
    replace_cell $cell [dict get $larger $master]
    set hold [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay min -scene fast] 0] slack]
    if {$hold < $::env(ECO_HOLD_MARGIN)} {
      replace_cell $cell $master
    } else {
      lappend point_resized $name
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
lappend stages "point path buffers upsized: [join [lsort -unique $point_resized] {, }]"

# each record and credit port with the register behind it, through the port buffers
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {[$bterm getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[is_register $inst]} {
        return $inst
      }
      set next [expr {[$bterm getIoType] eq "OUTPUT" ? [$inst findITerm A] : [$inst findITerm X]}]
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "no register found behind port [$bterm getName]"
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match rec_* [$bterm getName]]} {
    lassign [[port_register $bterm] getLocation] x y
    lappend ports [list [$bterm getName] $x $y]
  }
}
set ports [lsort -integer -index 2 $ports]
set ports [lsort -integer -index 1 $ports]

# The rec_ pins go on the north edge from 60% of the die width to the east end of the core, in the
# order of their registers from west to east, on the Metal4 track grid.
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_layer [[ord::get_db_tech] findLayer Metal4]
set track [microns [$pin_layer getPitch]]
set first_x [expr {$track * ceil(0.6 * [microns [$die xMax]] / $track + 0.5)}]
set last_x [microns [$core xMax]]
set pin_pitch [expr {$track * floor(($last_x - $first_x) / ([llength $ports] - 1) / $track)}]
if {$pin_pitch < 2 * $track} {
  error "north pin pitch $pin_pitch um is under two Metal4 tracks"
}
set north_y [microns [$die yMax]]
set pin_x [dict create]
set x $first_x
foreach port $ports {
  set name [lindex $port 0]
  place_pin -pin_name $name -layer Metal4 -location [list $x $north_y] -pin_size {0.2 0.8} -force_to_die_boundary
  dict set pin_x $name $x
  set x [expr {$x + $pin_pitch}]
}
lappend stages [format "%d rec_ pins on the north edge, Metal4, x %.2f to %.2f um at a %.2f um pitch" \
  [llength $ports] $first_x [expr {$x - $pin_pitch}] $pin_pitch]

# no pin touches a supply shape on its own layer
set spacing [microns [$pin_layer getSpacing]]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $pin_layer || [microns [$box yMax]] < $north_y - 0.8 - $spacing} {
        continue
      }
      error "supply shape of [$net getName] at [microns [$box xMin]] [microns [$box yMin]] lies within spacing of the north pins"
    }
  }
}

# Cells can go only where the top row is free of the halo keep-outs: the strips and the spine.
set top_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] end]
set row_box [$top_row getBBox]
set free [list [list [$row_box xMin] [$row_box xMax]]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} {
    continue
  }
  set cut {}
  foreach span $free {
    lassign $span x0 x1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      lappend cut $span
      continue
    }
    if {[$box xMin] > $x0} {
      lappend cut [list $x0 [$box xMin]]
    }
    if {[$box xMax] < $x1} {
      lappend cut [list [$box xMax] $x1]
    }
  }
  set free $cut
}
set free [lmap span $free {lmap value $span {microns $value}}]
set top_y [microns [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]
proc free_span {x} {
  foreach span $::free {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return $span
    }
  }
  return ""
}
lappend stages "top row free at x [join [lmap span $::free {format {%.2f to %.2f} {*}$span}] {, }] um"

# Each record and credit wire gets a buffer near its pin, in the free span of the top row under the
# pin or nearest to it, and a wire from the east strip to a buffer in the spine gets one more in the
# strip. The climb from the port buffer gets repeaters at most REVB_REPEATER_SPAN apart, and a record
# wire starts at a repeater beside its port buffer, whose single drive is too weak for the climb. The
# port buffers and registers on the register side stay where they are, so the registers' own nets and
# the scan paths from them are not touched.
set span $::env(REVB_REPEATER_SPAN)
set inset 4.0
set plans {}
set top_stops [dict create]
foreach port $ports {
  set name [lindex $port 0]
  set bterm [$block findBTerm $name]
  set xp [dict get $pin_x $name]
  set end_cell ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      set end_cell [$iterm getInst]
    }
  }
  lassign [$end_cell getLocation] sx sy
  set sx [microns $sx]
  set sy [microns $sy]
  set home [free_span $sx]
  if {$home eq ""} {
    error "the port buffer of $name lies outside every free span"
  }
  set pin_span [free_span $xp]
  if {$pin_span eq ""} {
    set best ""
    foreach candidate $free {
      set distance [expr {min(abs($xp - [lindex $candidate 0]), abs($xp - [lindex $candidate 1]))}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set pin_span $candidate
      }
    }
  }
  set stops {}
  if {$pin_span ne $home} {
    lappend stops [list top $home]
  }
  lappend stops [list top $pin_span]
  foreach stop $stops {
    dict lappend top_stops [lindex $stop 1] [list $xp $name [lsearch -exact $stops $stop]]
  }
  lappend plans [list $name $sx $sy $stops]
}

# The buffers of each span are spread on a grid at its top, in the order of their pins from west to
# east, each given about 100 um2 of rows so that the rows they join fill by about 15% more. The spine
# takes its grid at its east end, nearest the pins.
set buffer_area 100.0
set targets [dict create]
dict for {row_span stops} $top_stops {
  lassign $row_span x0 x1
  set width [expr {min($x1 - $x0 - 2 * $inset, 150.0)}]
  set west [expr {$x1 - $inset - $width}]
  set count [llength $stops]
  set height [expr {$buffer_area * $count / $width}]
  set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set k 0
  foreach stop [lsort -real -index 0 $stops] {
    lassign $stop xp name index
    set column [expr {$k / $rows}]
    set row [expr {$k % $rows}]
    dict set targets $name,$index [list [expr {$west + ($column + 0.5) * $width / $columns}] \
      [expr {$top_y - $row * $height / $rows}]]
    incr k
  }
}

# Inserted on the port's net, each buffer goes between the last one and the pin for an output and
# between the pin and the last one for an input, so both are inserted from the register side. The
# port's net is looked up each time, because an insertion can hand the old net to the far side.
set added 0
foreach plan $plans {
  lassign $plan name sx sy stops
  set bterm [$block findBTerm $name]
  set kind [expr {[$bterm getIoType] eq "OUTPUT" ? "record" : "credit"}]
  set locations {}
  for {set index 0} {$index < [llength $stops]} {incr index} {
    lappend locations [dict get $targets $name,$index]
  }
  lassign [lindex $locations 0] fx fy
  set count [expr {int(ceil((abs($fx - $sx) + $fy - $sy) / $span)) - 1}]
  set repeaters {}
  if {$kind eq "record"} {
    lappend repeaters [list $sx $sy]
  }
  for {set i 1} {$i <= $count} {incr i} {
    lappend repeaters [list $sx [expr {$sy + ($fy - $sy) * $i / ($count + 1)}]]
  }
  foreach location [concat $repeaters $locations] {
    incr added
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] -location $location \
      -buffer_name ${kind}_north_$added -net_name ${kind}_north_net_$added
  }
}
lappend stages "$added buffers on the record and credit wires"

# A gate at the end of a long new wire gets an antenna diode beside it before routing, legalized
# with the other new cells clear of the clock wiring. Left to the antenna repair after routing, such
# diodes landed beside clock wires, and the nets that the repair routed again pushed them aside.
set diodes 0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set long_wire [dbu $::env(REVB_DIODE_LENGTH)]
foreach net [$block getNets] {
  if {![regexp {^(record|credit)_north_net_} [$net getName]] && ![string match rec_* [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length <= $long_wire} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set diode [odb::dbInst_create $block $diode_master record_diode_[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
lappend stages "$diodes antenna diodes at gates on new wires over $::env(REVB_DIODE_LENGTH) um"

# Every cell that was there before and kept its size keeps its place, and the new and resized cells
# keep at least 1 um off the clock wiring on Metal1 to Metal3, which stands as an obstruction in
# detailed routing and would otherwise block their pins.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set guards {}
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set margin [dbu 1.0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::new_dbWirePathItr]
  $shapes begin [$net getWire]
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] in {Metal1 Metal2 Metal3}} {
        lappend guards [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  odb::delete_dbWirePathItr $shapes
}
detailed_placement
foreach guard $guards {
  odb::dbBlockage_destroy $guard
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# new, resized and moved cells; their nets, and the nets of the moved pins, lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend touched $inst
  }
}
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach port $ports {
  set net [[$block findBTerm [lindex $port 0]] getNet]
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend stages "[llength $touched] cells new, resized or moved; [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/revb_congestion.rpt

# the record and credit paths on the global routes, before detailed routing
estimate_parasitics -global_routing
lappend stages {*}[interface_lines "global route, estimate" {records credits}]

# Every clock net steps out of detailed routing. Its wires, vias and patches turn into routing
# obstructions, which the router keeps clear of and never rips up, and its pins are let go so that
# the router has nothing of it to route. Revision A's wire and the pins come back after routing.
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
set previous [odb::dbDatabase_create]
odb::read_db $previous $start/final.odb
set previous_block [[$previous getChip] getBlock]
set obstructions {}
set clock_pins [dict create]
foreach name [dict keys $clock_wires] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  foreach box [clock_boxes $wire] {
    lappend obstructions [odb::dbObstruction_create $block {*}$box]
  }
  odb::dbWire_destroy $wire
  $net clearGuides
  dict set clock_pins $name [$net getITerms]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}
set kept [lmap name [dict keys $clock_wires] {expr {[dict exists $clock_pins $name] ? [continue] : $name}}]
lappend stages "[dict size $clock_pins] clock nets out of detailed routing under [llength $obstructions] obstructions, [join $kept {, }] kept in"

# incremental detailed routing, then antenna repair rounds as in the routing stage
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
proc route_again {} {
  capture $::reports/revb_detailed.txt [list detailed_route -output_drc $::reports/revb_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  set markers 0
  if {[file exists $::reports/revb_drc.rpt]} {
    set file [open $::reports/revb_drc.rpt]
    set markers [llength [lsort -unique [regexp -all -inline -line {bbox = .*$} [read $file]]]]
    close $file
  }
  set messages [capture $::reports/revb_antenna.txt {check_antennas -verbose}]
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
lassign [route_and_repair "detailed route"] markers antennas

# clock nets back from revision A
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
dict for {name iterms} $clock_pins {
  set net [$block findNet $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append [[$previous_block findNet $name] getWire]
}

set placement_errors [capture $reports/revb_check_placement.txt {check_placement -verbose}]
if {[string trim $placement_errors] ne ""} {
  error "check_placement: [lindex [split [string trim $placement_errors] \n] 0]"
}

# cells added, resized, moved and removed since revision A, antenna diodes included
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
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v
write_sdc -no_timestamp $out/final.sdc

# parasitics at both corners, scaled as in the finishing stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/final.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $out/final.spef > $out/final_$corner.spef
  read_spef -corner $corner $out/final_$corner.spef
}
lappend stages [timing_line "revision B, extracted"]
lappend stages {*}[interface_lines "revision B, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -fields {slew cap fanout} \
  -to [get_ports {rec_valid[*] rec_data[*]}] > $reports/revb_records.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -fields {slew cap fanout} \
  -from [get_ports {pt_valid pt_mask[*] pt_data[*]}] > $reports/revb_points.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -fields {slew cap fanout} \
  -from [get_ports {rec_credit[*]}] > $reports/revb_credits.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/revb_electrical.txt
lappend stages [format "slew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# The hold of the touched paths at the fast corner stays at ECO_HOLD_MARGIN or more.
set hold [tcl::mathfunc::min {*}[lmap {name selection} $interfaces {worst_slack min fast $selection}]]
set file [open $reports/revb.txt w]
foreach line $stages {
  puts $file $line
}
puts $file [format "stage %d s" [expr {[clock seconds] - $started}]]
close $file
if {$markers > 0 || $antennas ne "0"} {
  error "the ECO left $markers router markers and $antennas antenna nets, see $reports/revb_drc.rpt"
}
if {$hold < $::env(ECO_HOLD_MARGIN)} {
  error [format "hold on the touched paths is %.3f ns at the fast corner, under %.3f ns" $hold $::env(ECO_HOLD_MARGIN)]
}
