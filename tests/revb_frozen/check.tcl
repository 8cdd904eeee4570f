set start_path $::env(FROZEN_START)
set final_path $::env(FROZEN_FINAL)
set failures 0
set items 0

proc fail {message} {
  puts "REVB FROZEN FAIL: $message"
  exit 1
}

proc item {name problems message {limit 5}} {
  incr ::items
  if {[llength $problems]} {
    incr ::failures
    set shown [lrange $problems 0 [expr {$limit - 1}]]
    if {[llength $problems] > $limit} {
      lappend shown "[expr {[llength $problems] - $limit}] more"
    }
    puts "FAIL  $name: [join $shown {; }]"
  } else {
    puts "PASS  $name: $message"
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

set start [load $start_path]
set final [load $final_path]
puts "revision A $start_path"
puts "revision B $final_path"

# flops
set before [flops $start]
set after [flops $final]
set problems [differences $before $after flop]
if {[dict size $before] == 0} {
  set problems [list "no flops in revision A" {*}$problems]
}
item flops $problems "[dict size $after] in both, the same names"

# macros
set before [macros $start]
set after [macros $final]
set problems [differences $before $after macro]
if {[dict size $before] == 0} {
  set problems [list "no macros in revision A" {*}$problems]
}
item macros $problems "[dict size $after] in both, each at the same location and orientation"

# supply wiring
foreach name {VDD VSS} {
  set before [supply_shapes $start $name]
  set after [supply_shapes $final $name]
  set problems {}
  if {[llength $before] == 0} {
    lappend problems "no special wiring of $name in revision A"
  }
  if {$before ne $after} {
    set missing [lmap shape $before {expr {[lsearch -sorted -exact $after $shape] < 0 ? $shape : [continue]}}]
    set added [lmap shape $after {expr {[lsearch -sorted -exact $before $shape] < 0 ? $shape : [continue]}}]
    lappend problems "[llength $before] shapes in revision A, [llength $after] in B, [llength $missing] missing, [llength $added] added"
    foreach shape [lrange $missing 0 1] {
      lappend problems "missing $shape"
    }
    foreach shape [lrange $added 0 1] {
      lappend problems "added $shape"
    }
  }
  item "supply $name" $problems "[llength $after] special wires and vias, identical"
}

# clock wiring, shape for shape, of every net that is a clock net in revision A
set problems {}
set clock_nets 0
set shape_count 0
set changed 0
set unwired {}
foreach net [$start getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    lappend unwired "$name has no wiring in revision A"
    continue
  }
  set other [$final findNet $name]
  if {$other eq "NULL"} {
    incr changed
    lappend problems "$name missing in revision B"
    continue
  }
  set before [wire_shapes [$net getWire]]
  set after {}
  if {[$other getWire] ne "NULL"} {
    set after [wire_shapes [$other getWire]]
  }
  incr shape_count [llength $before]
  if {$before eq $after} {
    continue
  }
  set balance [dict create]
  foreach shape $before {
    dict incr balance $shape
  }
  foreach shape $after {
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
  incr changed
  lappend problems "$name $missing of its shapes missing, $added added"
}
set problems [lsort $problems]
if {$changed > 0} {
  set problems [list "$changed of $clock_nets clock nets with changed wiring" {*}$problems]
}
lappend problems {*}$unwired
if {$clock_nets == 0} {
  set problems [list "no clock nets in revision A" {*}$problems]
}
item "clock wiring" $problems "$clock_nets clock nets, all $shape_count wires, vias and patches identical" 6

# register port logic
set before [register_port_cells $start]
set after [register_port_cells $final]
set problems [differences $before $after cell]
if {[dict size $before] == 0} {
  set problems [list "no register port cells in revision A" {*}$problems]
}
item "register port cells" $problems "[dict size $after] cells, the same masters, locations and orientations"

# record pins, eastern 40% of the north edge
set die [$final getDieArea]
set west_limit [expr {[$die xMin] + int(ceil(0.6 * [$die dx]))}]
set unit [$final getDbUnitsPerMicron]
set count_before 0
foreach bterm [$start getBTerms] {
  if {[string match rec_* [$bterm getName]]} {
    incr count_before
  }
}
set problems {}
set count 0
foreach bterm [$final getBTerms] {
  set name [$bterm getName]
  if {![string match rec_* $name]} {
    continue
  }
  incr count
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend problems "$name is not placed"
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend problems "$name has no pin shape"
  }
  foreach box $boxes {
    if {[$box yMax] != [$die yMax]} {
      lappend problems [format "%s at (%.2f, %.2f) um is off the north edge" $name \
        [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]]
    } elseif {[$box xMin] < $west_limit} {
      lappend problems [format "%s at x %.2f um is west of %.2f um" $name [expr {double([$box xMin]) / $unit}] \
        [expr {double($west_limit) / $unit}]]
    }
  }
}
if {$count == 0} {
  lappend problems "no rec_ pins in revision B"
}
if {$count != $count_before} {
  lappend problems "$count rec_ pins in revision B, $count_before in revision A"
}
item "record pins" $problems [format "%d rec_ pins on the north edge at x %.2f um or more" $count \
  [expr {double($west_limit) / $unit}]]

if {$failures > 0} {
  puts "REVB FROZEN FAIL: $failures of $items items"
  exit 1
}
puts "REVB FROZEN PASS: $items items"
