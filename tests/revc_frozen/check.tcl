set failures 0
set items 0

proc fail {message} {
  puts "REVC FROZEN FAIL: $message"
  exit 1
}

foreach name {FROZEN_START FROZEN_FINAL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set start_path $::env(FROZEN_START)
set final_path $::env(FROZEN_FINAL)
set limit 1500
if {[info exists ::env(FROZEN_LIMIT)]} {
  set limit $::env(FROZEN_LIMIT)
}
if {![string is digit -strict $limit]} {
  fail "FROZEN_LIMIT '$limit' is not a cell count"
}

proc item {name problems message {details {}} {shown_limit 5}} {
  incr ::items
  if {[llength $problems]} {
    incr ::failures
    set shown [lrange $problems 0 [expr {$shown_limit - 1}]]
    if {[llength $problems] > $shown_limit} {
      lappend shown "[expr {[llength $problems] - $shown_limit}] more"
    }
    puts "FAIL  $name: [join $shown {; }]"
  } else {
    puts "PASS  $name: $message"
  }
  foreach line $details {
    puts "      $line"
  }
}

proc load {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "database $path is missing or empty"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} error]} {
    fail "database $path cannot be read: $error"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "database $path holds no block"
  }
  return [$chip getBlock]
}

# what is missing on one side or the other, by name
proc differences {before after what} {
  set problems {}
  foreach name [lsort [dict keys $before]] {
    if {![dict exists $after $name]} {
      lappend problems "$what $name missing"
    } elseif {[dict get $before $name] ne [dict get $after $name]} {
      lappend problems "$what $name was [dict get $before $name], is [dict get $after $name]"
    }
  }
  foreach name [lsort [dict keys $after]] {
    if {![dict exists $before $name]} {
      lappend problems "$what $name added"
    }
  }
  return $problems
}

proc place {inst} {
  set unit [[$inst getBlock] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [format "%s at (%.3f, %.3f) um %s" [[$inst getMaster] getName] [expr {double($x) / $unit}] \
    [expr {double($y) / $unit}] [$inst getOrient]]
}

proc flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
      dict set found [$inst getName] 1
    }
  }
  return $found
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [place $inst]
    }
  }
  return $found
}

proc supply_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict set found [$net getName] [$net getSigType]
    }
  }
  return $found
}

# every special wire and via of a supply net, by layer or via name and box
proc supply_shapes {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

# every wire segment, via and patch of a net's routing, by layer or via name and box
set wire_path [odb::new_dbWirePath]
set wire_shape [odb::new_dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $::wire_path]} {
    while {[$iterator getNextShape $::wire_shape]} {
      set box [$::wire_shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes "via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  odb::delete_dbWirePathItr $iterator

  # The path iterator skips the router's patches (RECT), so the decoder reads them. Their corners
  # are offsets from the last point, stored as the four entries from the patch's own index on.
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
      set corners [list [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] [expr {$x + max($x1, $x2)}] \
        [expr {$y + max($y1, $y2)}]]
      lappend shapes "[[$decoder getLayer] getName] patch $corners"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [lsort $shapes]
}

proc clock_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# the cell pins and ports on a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}

# The register port logic is the bridge hierarchy and every cell on a reg_* port's net: the port
# buffers and antenna diodes.
proc register_port_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_bridge[./]} [$inst getName]]} {
      dict set found [$inst getName] [place $inst]
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      dict set found [$inst getName] [place $inst]
    }
  }
  return $found
}

# every shape of every block pin, by layer and box
proc pin_shapes {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set found [$bterm getName] [lsort $shapes]
  }
  return $found
}

# master, location and orientation of every cell but the fill cells
proc cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $master]} {
      dict set found [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}

# The reflectivity (record bits 16 to 23) and clipped (bit 1) registers of each lane's output stage.
# The database keeps the brackets of a flattened name escaped.
proc record_registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_lane_(\d+)_[./]u_output[./]record\\?\[(\d+)\\?\]_reg$} [$inst getName] -> lane bit]
        && ($bit == 1 || ($bit >= 16 && $bit <= 23))} {
      dict lappend found $lane $inst
    }
  }
  return $found
}

proc sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Combinational cells in the fan-in of the given pins, back to registers, clock gates, macros and
# ports, and every net that they and the pins read.
proc fanin_cone {pins} {
  set cells {}
  set nets {}
  set queue {}
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet]
    }
  }
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $cells [$inst getName]] || [sequential [$inst getMaster]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the first driver of a net that is not a buffer, as cell/pin or port
proc signal_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "nothing"
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          return "port [$bterm getName]"
        }
      }
      return "nothing"
    }
    set inst [$iterm getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a loop of buffers"
}

# signal sources of one revision's nets, looked up once a net
proc net_source {revision net} {
  if {$net eq "NULL"} {
    return "nothing"
  }
  set key $revision,[$net getName]
  if {![info exists ::sources($key)]} {
    set ::sources($key) [signal_source $net]
  }
  return $::sources($key)
}

# A changed buffer outside the cones is a repair buffer when its input comes from a net of the cones,
# directly or through other changed buffers, and every pin of an older cell that it drives is driven
# from the same source, through buffers, as in the other revision. The first problem found is
# returned, and nothing for a repair buffer.
proc repair_buffer_problem {inst cone_nets changed other} {
  set net [[$inst findITerm A] getNet]
  set reached 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[dict exists $cone_nets [$net getName]]} {
      set reached 1
      break
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      break
    }
    set up [$iterm getInst]
    if {![dict exists $changed [$up getName]] || ![is_buffer [[$up getMaster] getName]]} {
      break
    }
    set net [[$up findITerm A] getNet]
  }
  if {!$reached} {
    return "buffer whose input is not on a cone net"
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return ""
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [[$load getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set twin [$other findInst [$load getName]]
    if {$twin eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set twin_pin [$twin findITerm $pin]
    if {$twin_pin eq "NULL"} {
      return "buffer driving [$load getName]/$pin, a pin that the other revision lacks"
    }
    set now [signal_source [$iterm getNet]]
    set then [signal_source [$twin_pin getNet]]
    if {$now ne $then} {
      return "buffer driving [$load getName]/$pin from $now, from $then in the other revision"
    }
  }
  foreach bterm [$output getBTerms] {
    set twin [$other findBTerm [$bterm getName]]
    if {$twin eq "NULL" || [$twin getNet] eq "NULL"} {
      continue
    }
    set now [signal_source $output]
    set then [signal_source [$twin getNet]]
    if {$now ne $then} {
      return "buffer driving port [$bterm getName] from $now, from $then in the other revision"
    }
  }
  return ""
}

set start [load $start_path]
set final [load $final_path]
puts "revision B $start_path"
puts "revision C $final_path"

# flops
set before [flops $start]
set after [flops $final]
set problems [differences $before $after flop]
if {[dict size $before] == 0} {
  set problems [list "no flops in revision B" {*}$problems]
}
item flops $problems "[dict size $after] in both, the same names"

# macros
set before [macros $start]
set after [macros $final]
set problems [differences $before $after macro]
if {[dict size $before] == 0} {
  set problems [list "no macros in revision B" {*}$problems]
}
item macros $problems "[dict size $after] in both, each with the same master, location and orientation"

# supply wiring
set before [supply_nets $start]
set after [supply_nets $final]
set problems [differences $before $after "supply net"]
if {[dict size $before] == 0} {
  set problems [list "no supply nets in revision B" {*}$problems]
}
set figures {}
foreach name [lsort [dict keys $before]] {
  set shapes_before [supply_shapes $start $name]
  set shapes_after [supply_shapes $final $name]
  lappend figures "$name [llength $shapes_after]"
  if {[llength $shapes_before] == 0} {
    lappend problems "no special wiring of $name in revision B"
  }
  if {$shapes_before ne $shapes_after} {
    set missing [lmap shape $shapes_before {expr {[lsearch -sorted -exact $shapes_after $shape] < 0 ? $shape : [continue]}}]
    set added [lmap shape $shapes_after {expr {[lsearch -sorted -exact $shapes_before $shape] < 0 ? $shape : [continue]}}]
    lappend problems "$name has [llength $shapes_before] shapes in revision B, [llength $shapes_after] in C, [llength $missing] missing, [llength $added] added"
    foreach shape [lrange $missing 0 1] {
      lappend problems "$name missing $shape"
    }
    foreach shape [lrange $added 0 1] {
      lappend problems "$name added $shape"
    }
  }
}
item "supply wiring" $problems "special wires and vias identical, [join $figures {, }]"

# clock wiring, shape for shape, and the pins of every clock net
set before [clock_nets $start]
set after [clock_nets $final]
set problems {}
set changed 0
set shape_count 0
foreach name [lsort [dict keys $before]] {
  set net [dict get $before $name]
  if {[$net getWire] eq "NULL"} {
    lappend problems "$name has no wiring in revision B"
    continue
  }
  if {![dict exists $after $name]} {
    incr changed
    lappend problems "$name is no clock net in revision C"
    continue
  }
  set other [dict get $after $name]
  set shapes_before [wire_shapes [$net getWire]]
  set shapes_after {}
  if {[$other getWire] ne "NULL"} {
    set shapes_after [wire_shapes [$other getWire]]
  }
  incr shape_count [llength $shapes_before]
  set pins_before [net_pins $net]
  set pins_after [net_pins $other]
  if {$shapes_before eq $shapes_after && $pins_before eq $pins_after} {
    continue
  }
  incr changed
  if {$shapes_before ne $shapes_after} {
    set balance [dict create]
    foreach shape $shapes_before {
      dict incr balance $shape
    }
    foreach shape $shapes_after {
      dict incr balance $shape -1
    }
    set missing 0
    set added 0
    foreach count [dict values $balance] {
      if {$count > 0} {
        incr missing $count
      } else {
        incr added [expr {-$count}]
      }
    }
    lappend problems "$name $missing of its shapes missing, $added added"
  }
  if {$pins_before ne $pins_after} {
    set lost [lmap pin $pins_before {expr {$pin in $pins_after ? [continue] : $pin}}]
    set gained [lmap pin $pins_after {expr {$pin in $pins_before ? [continue] : $pin}}]
    lappend problems "$name lost pins {[join [lrange $lost 0 2] {, }]}, gained {[join [lrange $gained 0 2] {, }]}"
  }
}
foreach name [lsort [dict keys $after]] {
  if {![dict exists $before $name]} {
    incr changed
    lappend problems "$name is a clock net in revision C only"
  }
}
if {$changed > 0} {
  set problems [list "$changed of [dict size $before] clock nets changed" {*}$problems]
}
if {[dict size $before] == 0} {
  set problems [list "no clock nets in revision B" {*}$problems]
}
item "clock wiring" $problems "[dict size $before] clock nets in both, the same pins, all $shape_count wires, vias and patches identical" {} 6

# register port logic
set before [register_port_cells $start]
set after [register_port_cells $final]
set problems [differences $before $after cell]
if {[dict size $before] == 0} {
  set problems [list "no register port cells in revision B" {*}$problems]
}
item "register port cells" $problems "[dict size $after] cells, the same masters, locations and orientations"

# pin shapes
set before [pin_shapes $start]
set after [pin_shapes $final]
set problems [differences $before $after pin]
set shape_count 0
foreach name [dict keys $before] {
  if {[llength [dict get $before $name]] == 0} {
    lappend problems "pin $name has no shape in revision B"
  }
  incr shape_count [llength [dict get $before $name]]
}
if {[dict size $before] == 0} {
  set problems [list "no pins in revision B" {*}$problems]
}
item "pin shapes" $problems "[dict size $after] pins in both, all $shape_count shapes on the same layers and boxes"

# the rounding cones of revision C, and of revision B for the cells that it loses
set problems {}
set cones {}
foreach {revision block} [list B $start C $final] {
  set registers [record_registers $block]
  dict set cones $revision lane {}
  if {[dict size $registers] == 0} {
    lappend problems "no reflectivity or clipped record registers in revision $revision"
  }
  set pins {}
  dict for {lane insts} $registers {
    if {[llength $insts] != 9} {
      lappend problems "lane $lane has [llength $insts] of its 9 record registers in revision $revision"
    }
    set lane_pins {}
    foreach inst $insts {
      set pin [$inst findITerm D]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        lappend problems "[$inst getName] has no connected D pin in revision $revision"
      } else {
        lappend lane_pins $pin
      }
    }
    dict set cones $revision lane $lane [dict size [lindex [fanin_cone $lane_pins] 0]]
    lappend pins {*}$lane_pins
  }
  dict set cones $revision lanes [lsort -integer [dict keys $registers]]
  lassign [fanin_cone $pins] cone_cells cone_nets
  dict set cones $revision cells $cone_cells
  dict set cones $revision nets $cone_nets
}
if {[dict get $cones B lanes] ne [dict get $cones C lanes]} {
  lappend problems "lanes [join [dict get $cones B lanes] {, }] in revision B, [join [dict get $cones C lanes] {, }] in C"
}

# cells added, resized, moved and removed, fill cells aside
set before [cells $start]
set after [cells $final]
set kinds {}
dict for {name now} $after {
  if {![dict exists $before $name]} {
    dict set kinds $name added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    dict set kinds $name resized
  } elseif {[lrange [dict get $before $name] 1 3] ne [lrange $now 1 3]} {
    dict set kinds $name moved
  }
}
set removed {}
dict for {name then} $before {
  if {![dict exists $after $name]} {
    dict set kinds $name removed
    dict set removed $name 1
  }
}
set kept [dict filter $kinds script {name kind} {expr {$kind ne "removed"}}]

# a reason for each change: in a cone, an antenna diode or a repair buffer
set reasons {}
set outside {}
dict for {name kind} $kinds {
  if {$kind eq "removed"} {
    set revision B
    set block $start
    set other $final
    set changed_here $removed
  } else {
    set revision C
    set block $final
    set other $start
    set changed_here $kept
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $cones $revision cells $name]} {
    dict set reasons $name cone
    continue
  }
  if {$master eq "sg13g2_antennanp"} {
    dict set reasons $name "antenna diode"
  } elseif {[is_buffer $master] && ($kind ne "resized" || [is_buffer [lindex [dict get $before $name] 0]])} {
    set problem [repair_buffer_problem $inst [dict get $cones $revision nets] $changed_here $other]
    dict set reasons $name [expr {$problem eq "" ? "repair buffer" : "no reason, $problem"}]
  } elseif {$kind eq "resized"} {
    dict set reasons $name "no reason, [lindex [dict get $before $name] 0] to $master"
  } else {
    dict set reasons $name "no reason, $master"
  }
  lappend outside $name
}

# Every input pin of an older cell outside the cones, and every output port, must read the signal
# that it read in revision B, through buffers, except the cone registers' D pins.
set roots {}
foreach inst [concat {*}[dict values [record_registers $final]]] {
  dict set roots "[$inst getName]/D" 1
}
set rewired {}
set roots_rewired 0
foreach inst [$final getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $kinds $name] || [dict exists $cones C cells $name] || [string match sg13g2_fill_* $master]
      || $master eq "sg13g2_antennanp"} {
    continue
  }
  set twin [$start findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set now [net_source C [$iterm getNet]]
    set then [net_source B [[$twin findITerm [[$iterm getMTerm] getName]] getNet]]
    if {$now eq $then} {
      continue
    }
    if {[dict exists $roots $pin]} {
      incr roots_rewired
    } else {
      lappend rewired "$pin reads $now, $then in revision B"
    }
  }
}
foreach bterm [$final getBTerms] {
  set twin [$start findBTerm [$bterm getName]]
  if {[$bterm getIoType] ne "OUTPUT" || $twin eq "NULL"} {
    continue
  }
  set now [signal_source [$bterm getNet]]
  set then [signal_source [$twin getNet]]
  if {$now ne $then} {
    lappend rewired "port [$bterm getName] reads $now, $then in revision B"
  }
}
foreach line $rewired {
  lappend problems "rewired outside the cones: $line"
}

set by_kind {}
set by_reason {}
foreach kind {added resized moved removed} {
  dict set by_kind $kind 0
}
foreach reason {cone "antenna diode" "repair buffer" "no reason"} {
  dict set by_reason $reason 0
}
dict for {name kind} $kinds {
  dict incr by_kind $kind
  set reason [dict get $reasons $name]
  if {[string match "no reason*" $reason]} {
    set reason "no reason"
    lappend problems "$name ($kind) [dict get $reasons $name]"
  }
  dict incr by_reason $reason
}
set details [list \
  "cone cells, revision C: [join [lmap {lane count} [dict get $cones C lane] {expr {"lane $lane $count"}}] {, }]; total [dict size [dict get $cones C cells]] cells on [dict size [dict get $cones C nets]] nets" \
  "cone cells, revision B: [join [lmap {lane count} [dict get $cones B lane] {expr {"lane $lane $count"}}] {, }]; total [dict size [dict get $cones B cells]] cells" \
  "by kind: [join [lmap {kind count} $by_kind {expr {"$kind $count"}}] {, }]" \
  "by reason: [join [lmap {reason count} $by_reason {expr {$reason eq "cone" ? "in the cones $count" : "$reason $count"}}] {, }]" \
  "older cells and ports reading another signal: $roots_rewired cone register D pins, [llength $rewired] elsewhere"]
set listed 40
set unexplained [lmap name $outside {expr {[string match "no reason*" [dict get $reasons $name]] ? $name : [continue]}}]
set explained [lmap name $outside {expr {[string match "no reason*" [dict get $reasons $name]] ? [continue] : $name}}]
foreach name [lrange [concat [lsort $unexplained] [lsort $explained]] 0 [expr {$listed - 1}]] {
  set kind [dict get $kinds $name]
  if {$kind eq "removed"} {
    set master [lindex [dict get $before $name] 0]
  } else {
    set master [lindex [dict get $after $name] 0]
  }
  lappend details "outside the cones: $name, $kind $master, [dict get $reasons $name]"
}
if {[llength $outside] > $listed} {
  lappend details "outside the cones: [expr {[llength $outside] - $listed}] more"
}
item "ECO cells" $problems "[dict size $kinds] changed cells, [dict get $by_reason cone] in the rounding cones, [llength $outside] outside them, each an antenna diode or a repair buffer, no older cell rewired outside the cones" $details

# ECO size, antenna diodes included
set diodes 0
dict for {name kind} $kinds {
  if {[dict get $reasons $name] eq "antenna diode"} {
    incr diodes
  }
}
set total [dict size $kinds]
set figure [format "%d cells added, resized, moved or removed with antenna diodes, %d without (limit %d)" \
  $total [expr {$total - $diodes}] $limit]
set problems {}
if {[dict size $before] == 0} {
  lappend problems "no cells in revision B"
}
if {$total > $limit} {
  lappend problems $figure
}
item "ECO size" $problems $figure

if {$failures > 0} {
  puts "REVC FROZEN FAIL: $failures of $items items"
  exit 1
}
puts "REVC FROZEN PASS: $items items"
