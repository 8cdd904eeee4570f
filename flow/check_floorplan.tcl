if {![info exists ::env(CHECK_DB)]} {
  puts "FAIL  database          CHECK_DB names no database"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set failures 0

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The strip density is a target of the first placement, before the tree and the repairs fill the
# strips, so on a routed database (CHECK_ROUTED=1) it is printed as not judged.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]

# A check's script returns {passed text}. An error means it could not run, which fails too.
proc check {name script} {
  if {$::routed && $name eq "strip density"} {
    puts [format "%-4s  %-17s %s" "OUT" $name "not judged on a routed database, judged on the global placement in make ci"]
    return
  }
  try {
    lassign [uplevel #0 $script] passed text
  } on error {message} {
    set passed 0
    set text "cannot run: $message"
  }
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s  %-17s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# a flow setting from the environment that make exports, else from the Makefile's default
set makefile [file join [file dirname [info script]] .. Makefile]

proc flow_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  set file [open $::makefile]
  set text [read $file]
  close $file
  if {![regexp -line "^$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "neither the environment nor the Makefile sets $name"
  }
  return $value
}

# standard cells, without fill, antenna diodes, taps and end caps
proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# macros by table, bank and set
set macro_problem ""
set macros [dict create]
set found 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^g_bank(?:_|\\?\[)([0-3])(?:_|\\?\])[./]u_(saturation|range)_bank[./]u_set([01])[./]u_macro$} $name -> bank table set]} {
    set macro_problem "macro $name is no table bank's"
    break
  }
  if {[dict exists $macros $table $bank $set]} {
    set macro_problem "two macros for $table bank $bank set $set"
    break
  }
  dict set macros $table $bank $set $inst
  incr found
}
if {$macro_problem eq "" && $found != 16} {
  set macro_problem "$found of 16 macros found"
}

proc macro {table bank set} {
  if {$::macro_problem ne ""} {
    error $::macro_problem
  }
  return [dict get $::macros $table $bank $set]
}

proc table_macros {tables} {
  set insts {}
  foreach table $tables {
    foreach bank {0 1 2 3} {
      foreach set {0 1} {
        lappend insts [macro $table $bank $set]
      }
    }
  }
  return $insts
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the bounding box of a column's eight macros
proc column {table} {
  set boxes [lmap inst [table_macros $table] {box_of $inst}]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x1 core_y1 core_x2 core_y2
set core_height [expr {$core_y2 - $core_y1}]

# specification's figures
set target_utilization 0.53
set target_aspect 1.4
set halo 40.0
set channel 80.0
set least_pair_gap 30.0
set target_density 0.50
set top_signal_layer Metal5
set grid_layers {Metal5 TopMetal1}

check "flow settings" {
  set utilization [flow_setting UTILIZATION]
  set aspect [flow_setting ASPECT]
  list [expr {abs($utilization - $target_utilization) <= 0.01 && abs($aspect - $target_aspect) < 1e-6}] \
    "UTILIZATION $utilization (target 0.53 within 0.01), ASPECT $aspect (target 1.4)"
}

check "outline" {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  list [expr {abs($aspect / $target_aspect - 1) <= 0.01}] \
    [format "die %.2f by %.2f um, %.3f to 1 (1.4 within 1%%)" $width $height $aspect]
}

check "utilization" {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set start 0.0
  set now 0.0
  foreach inst [concat [logic_cells] [table_macros {saturation range}]] {
    set area [area_of $inst]
    set now [expr {$now + $area}]
    # the resizer marks the buffers it adds
    if {[$inst getSourceType] ne "TIMING"} {
      set start [expr {$start + $area}]
    }
  }
  if {$start == 0} {
    error "no instances"
  }
  list [expr {abs($start / $core_area - $target_utilization) <= 0.01}] \
    [format "%.1f%% of the core at the start (53%% within a point), %.1f%% with the resizer's buffers" \
      [expr {100 * $start / $core_area}] [expr {100 * $now / $core_area}]]
}

check "macro placement" {
  set problems {}
  foreach table {saturation range} {
    set x [lindex [box_of [macro $table 0 0]] 0]
    set below ""
    foreach bank {0 1 2 3} {
      set upper [macro $table $bank 0]
      set lower [macro $table $bank 1]
      if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
        lappend problems "$table bank $bank is [$upper getOrient] over [$lower getOrient]"
      }
      lassign [box_of $upper] upper_x upper_y
      lassign [box_of $lower] lower_x lower_y lower_x2 lower_top
      if {$upper_y < $lower_top} {
        lappend problems "$table bank $bank set 0 is not above set 1"
      }
      if {abs($upper_x - $x) > 0.001 || abs($lower_x - $x) > 0.001} {
        lappend problems "$table bank $bank leaves its column"
      }
      if {$below ne "" && $lower_y < $below} {
        lappend problems "$table bank $bank is not north of bank [expr {$bank - 1}]"
      }
      set below [lindex [box_of $upper] 3]
    }
  }
  lassign [column saturation] saturation_x1 - saturation_x2
  lassign [column range] range_x1
  if {$saturation_x2 > $range_x1} {
    lappend problems "the saturation column is not west of the range column"
  }
  list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [some $problems] : "set 0 R0 over set 1 MX in 8 pairs, saturation west, range east, bank 0 south"}]
}

check "macro keep-outs" {
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set problems {}
  set channels {}
  foreach table {saturation range} {
    foreach bank {0 1 2 3} {
      set opening [expr {[lindex [box_of [macro $table $bank 0]] 1] - [lindex [box_of [macro $table $bank 1]] 3]}]
      lappend channels $opening
      if {$opening < $channel - 0.001 || $opening > $channel + $row_height} {
        lappend problems [format "%s bank %d channel %.2f um" $table $bank $opening]
      }
    }
  }
  set bands {}
  foreach table {saturation range} {
    lassign [column $table] x1 y1 x2 y2
    lappend bands [list x [expr {$x1 - $halo}] [expr {$y1 - $halo}] $x1 [expr {$y2 + $halo}]]
    lappend bands [list x $x2 [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    lappend bands [list y $x1 [expr {$y1 - $halo}] $x2 $y1]
    lappend bands [list y $x1 $y2 $x2 [expr {$y2 + $halo}]]
  }
  set intruders {}
  set buffers 0
  set deepest 0.0
  foreach inst [logic_cells] {
    lassign [box_of $inst] x1 y1 x2 y2
    foreach band $bands {
      lassign $band axis band_x1 band_y1 band_x2 band_y2
      # a thousandth of a micron for rounding, below the manufacturing grid
      if {$x1 < $band_x2 - 0.001 && $x2 > $band_x1 + 0.001 && $y1 < $band_y2 - 0.001 && $y2 > $band_y1 + 0.001} {
        lappend intruders [$inst getName]
        incr buffers [expr {[$inst getSourceType] eq "TIMING"}]
        set depth [expr {$axis eq "x" ? min($x2, $band_x2) - max($x1, $band_x1) : min($y2, $band_y2) - max($y1, $band_y1)}]
        set deepest [expr {max($deepest, $depth)}]
        break
      }
    }
  }
  if {[llength $intruders]} {
    lappend problems [format "%d cells up to %.2f um into a 40 um halo, %d of them the resizer's (%s)" \
      [llength $intruders] $deepest $buffers [some $intruders]]
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems] : [format \
    "channels %.2f to %.2f um (80 um), no cell within 40 um of a column" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]}]
}

# rcal design review, R8: the halos and channels are fixed, and the three pair gaps share the rest of the core height
check "stack fit" {
  set macro_height [microns [[[macro saturation 0 0] getMaster] getHeight]]
  set stack [expr {8 * $macro_height + 4 * $channel + 2 * $halo}]
  set gap [expr {($core_height - $stack) / 3}]
  set problems {}
  if {$gap < $least_pair_gap} {
    lappend problems [format "core height %.2f um leaves pair gaps of %.2f um" $core_height $gap]
  }
  set gaps {}
  foreach table {saturation range} {
    lassign [column $table] - bottom - top
    if {$bottom - $core_y1 < $halo - 0.001 || $core_y2 - $top < $halo - 0.001} {
      lappend problems [format "%s column %.2f um from the core's south edge and %.2f um from its north edge" \
        $table [expr {$bottom - $core_y1}] [expr {$core_y2 - $top}]]
    }
    foreach bank {1 2 3} {
      set between [expr {[lindex [box_of [macro $table $bank 1]] 1] - [lindex [box_of [macro $table [expr {$bank - 1}] 0]] 3]}]
      lappend gaps $between
      if {$between < $least_pair_gap - 0.001} {
        lappend problems [format "%s gap below bank %d is %.2f um" $table $bank $between]
      }
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems] : [format \
    "(%.2f - %.2f) / 3 = %.2f um per pair gap (at least 30), placed gaps %.2f to %.2f um" $core_height $stack $gap \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]}]
}

check "strip density" {
  lassign [column saturation] saturation_x1 - saturation_x2
  lassign [column range] range_x1 - range_x2
  set strips [list \
    west [list $core_x1 [expr {$saturation_x1 - $halo}]] \
    spine [list [expr {$saturation_x2 + $halo}] [expr {$range_x1 - $halo}]] \
    east [list [expr {$range_x2 + $halo}] $core_x2]]
  set used [dict create west 0.0 spine 0.0 east 0.0]
  foreach inst [logic_cells] {
    lassign [box_of $inst] x1 - x2
    set middle [expr {($x1 + $x2) / 2}]
    dict for {strip span} $strips {
      if {$middle >= [lindex $span 0] && $middle < [lindex $span 1]} {
        dict set used $strip [expr {[dict get $used $strip] + [area_of $inst]}]
      }
    }
  }
  set passed 1
  set figures {}
  dict for {strip span} $strips {
    set width [expr {[lindex $span 1] - [lindex $span 0]}]
    if {$width <= 0} {
      error "the $strip strip has no room outside the halos"
    }
    set density [expr {[dict get $used $strip] / ($width * $core_height)}]
    lappend figures [format "%s %.0f%%" $strip [expr {100 * $density}]]
    if {abs($density - $target_density) > 0.10} {
      set passed 0
    }
  }
  list $passed "[join $figures {, }] of each strip outside the halos (50% within 10 points)"
}

# pins by edge, from their shapes
proc pin_box {bterm} {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "[$bterm getName] is not placed"
  }
  set box [$bterm getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_edge {bterm} {
  lassign [pin_box $bterm] x1 y1 x2 y2
  set die [$::block getDieArea]
  if {$x1 <= [microns [$die xMin]]} {
    return west
  }
  if {$x2 >= [microns [$die xMax]]} {
    return east
  }
  if {$y1 <= [microns [$die yMin]]} {
    return south
  }
  if {$y2 >= [microns [$die yMax]]} {
    return north
  }
  return inside
}

# records and credits on the east edge, or in revision B on the eastern 40% of the north edge
set record_edge [expr {[info exists ::env(RECORD_EDGE)] ? $::env(RECORD_EDGE) : "east"}]

check "pin sides" {
  lassign [column saturation] - - spine_x1
  lassign [column range] spine_x2
  set spine_middle [expr {($spine_x1 + $spine_x2) / 2}]
  set die_middle [expr {[microns [expr {[$die yMin] + [$die yMax]}]] / 2}]
  set problems {}
  set west_y {}
  set counts [dict create west 0 east 0 north 0 south 0]
  set record_x_least [expr {[microns [$die xMin]] + 0.6 * [microns [expr {[$die xMax] - [$die xMin]}]]}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    lassign [pin_box $bterm] x1 y1 x2 y2
    if {[string match pt_* $name]} {
      set wanted west
      lappend west_y $y1 $y2
    } elseif {[string match rec_* $name]} {
      set wanted $::record_edge
      if {$wanted eq "east" && $y1 < $die_middle} {
        lappend problems "$name is south of the east edge's middle"
      }
      if {$wanted eq "north" && $x1 < $record_x_least} {
        lappend problems [format "%s at x %.2f, west of 60%% of the width (%.2f)" $name $x1 $record_x_least]
      }
    } else {
      set wanted south
      if {$x1 < $spine_x1 || $x2 > $spine_x2} {
        lappend problems "$name is not under the spine"
      }
    }
    dict incr counts $wanted
    if {$edge ne $wanted} {
      lappend problems "$name is on the $edge edge, not $wanted"
    }
  }
  if {![llength $west_y]} {
    error "no pt_ pins"
  }
  set west_middle [expr {([tcl::mathfunc::min {*}$west_y] + [tcl::mathfunc::max {*}$west_y]) / 2}]
  if {abs($west_middle - $die_middle) > 0.01 * $core_height} {
    lappend problems [format "pt_ pins centred at y %.1f, the edge's middle is %.1f" $west_middle $die_middle]
  }
  lassign [pin_box [$block findBTerm clk]] clk_x1 - clk_x2
  set clk_x [expr {($clk_x1 + $clk_x2) / 2}]
  if {abs($clk_x - $spine_middle) > 0.01 * ($spine_x2 - $spine_x1)} {
    lappend problems [format "clk at x %.1f, the spine's centre is %.1f" $clk_x $spine_middle]
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems] : [format \
    "%d pt_ west centred at y %.1f (middle %.1f), %d rec_ %s, %d south under the spine, clk %.1f um off its centre" \
    [dict get $counts west] $west_middle $die_middle [dict get $counts $::record_edge] \
    [expr {$::record_edge eq "east" ? "east in the north half" : "north east of 60% of the width"}] \
    [dict get $counts south] [expr {abs($clk_x - $spine_middle)}]]}]
}

# layers that a net's routed wire uses, once for each net
proc wire_layers {net} {
  if {[info exists ::wire_layers([$net getId])]} {
    return $::wire_layers([$net getId])
  }
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $paths} {
        lappend layers [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      }
    }
  }
  set ::wire_layers([$net getId]) [lsort -unique $layers]
  return $::wire_layers([$net getId])
}

check "routing layers" {
  set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set problems {}
  set setting [$block getMaxRoutingLayer]
  if {$setting > $top} {
    lappend problems "the database's top routing layer is level $setting"
  }
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {!$pins} {
    error "no signal pin shapes"
  }
  set wires 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      incr guides
      if {[[$guide getLayer] getRoutingLevel] > $top} {
        lappend problems "[$net getName] guided on [[$guide getLayer] getName]"
      }
    }
    if {[$net getWire] ne "NULL"} {
      incr wires
      foreach layer [wire_layers $net] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
          lappend problems "[$net getName] routed on $layer"
        }
      }
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems] : \
    "$pins pin shapes, $guides guides and $wires routed nets on Metal5 or below"}]
}

check "power grid" {
  set problems {}
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          dict incr counts followpins
          continue
        }
        dict incr counts $layer
        if {$layer ni $grid_layers} {
          lappend problems "[$net getName] [string tolower [$box getWireShapeType]] on $layer"
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  foreach layer $grid_layers {
    if {![dict exists $counts $layer]} {
      lappend problems "no straps on $layer"
    }
  }
  if {![dict exists $counts followpins]} {
    lappend problems "no Metal1 followpins"
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some [lsort -unique $problems]] : \
    "[join [lmap layer $grid_layers {format {%d %s} [dict get $counts $layer] $layer}] { and }] shapes, [dict get $counts followpins] Metal1 followpins"}]
}

check "TopMetal2 empty" {
  set layer [$tech findLayer TopMetal2]
  set cut [$tech findLayer TopVia2]
  if {$layer eq "NULL" || $cut eq "NULL"} {
    error "the technology has no TopMetal2 or TopVia2"
  }
  set found {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getTopLayer] getName] eq "TopMetal2"} {
            lappend found "[$net getName] via"
          }
        } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend found "[$net getName] strap"
        }
      }
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "TopMetal2"} {
        lappend found "[$net getName] guide"
      }
    }
    if {"TopMetal2" in [wire_layers $net]} {
      lappend found "[$net getName] wire"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend found "pin [$bterm getName]"
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {TopMetal2 TopVia2}} {
      lappend found "an obstruction"
    }
  }
  list [expr {![llength $found]}] [expr {[llength $found] ? [some [lsort -unique $found]] : "no strap, via, wire, guide, pin or obstruction"}]
}

# one input and one output, so a scan path or a clock passes straight through
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[info exists ::repeater([$master getName])]} {
    return $::repeater([$master getName])
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  set ::repeater([$master getName]) [expr {$inputs == 1 && $outputs == 1}]
  return $::repeater([$master getName])
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc has_pin {inst name} {
  return [expr {[[$inst getMaster] findMTerm $name] ne "NULL"}]
}

# the input port that reaches a pin through repeaters and clock gates
proc source_port {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "nothing"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {[has_pin $inst GCLK]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [single_input $inst]
    } else {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return "a loop"
}

# scan data pins and output ports that a net reaches through repeaters and lockup latches
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {[is_repeater $inst] || ($pin eq "D" && ([has_pin $inst GATE] || [has_pin $inst GATE_N]))} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc flop_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# chains from scan_in[i] to scan_out[i], as lists of flops
set chain_count 9
set chains [dict create]
set chain_problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend chain_problems "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    continue
  }
  set flops {}
  set visited [dict create]
  set sinks [scan_sinks [$in_port getNet]]
  while 1 {
    if {[llength $sinks] != 1} {
      set after [expr {[llength $flops] ? "[[lindex $flops end] getName]" : "scan_in\[$chain\]"}]
      lappend chain_problems "chain $chain forks or ends after $after ([llength $sinks] scan loads)"
      break
    }
    lassign [lindex $sinks 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on $item"
      }
      break
    }
    if {[dict exists $visited [$item getId]]} {
      lappend chain_problems "chain $chain loops at [$item getName]"
      break
    }
    dict set visited [$item getId] 1
    lappend flops $item
    set sinks {}
    foreach net [flop_output_nets $item] {
      lappend sinks {*}[scan_sinks $net]
    }
  }
  dict set chains $chain $flops
}

proc chain_flops {} {
  if {[llength $::chain_problems]} {
    error [some $::chain_problems]
  }
  return $::chains
}

check "scan chains" {
  set lengths {}
  set owner [dict create]
  set problems {}
  dict for {chain flops} [chain_flops] {
    lappend lengths [llength $flops]
    if {![llength $flops]} {
      lappend problems "chain $chain holds no flop"
    }
    foreach flop $flops {
      if {[dict exists $owner [$flop getId]]} {
        lappend problems "[$flop getName] is in chains [dict get $owner [$flop getId]] and $chain"
      }
      dict set owner [$flop getId] $chain
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems] : \
    "$chain_count chains from scan_in to scan_out, [join $lengths /] flops"}]
}

check "scan clocks" {
  set problems {}
  set roots {}
  dict for {chain flops} [chain_flops] {
    set clocks [lsort -unique [lmap flop $flops {source_port [$flop findITerm CLK]}]]
    set wanted [expr {$chain < 8 ? "clk" : "regclk"}]
    if {$clocks ne [list $wanted]} {
      lappend problems "chain $chain is clocked by [join $clocks { and }], not $wanted alone"
    }
    lappend roots [join $clocks /]
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems] : \
    "one clock a chain: [join $roots { }]"}]
}

check "scan enable" {
  set problems {}
  set count 0
  dict for {chain flops} [chain_flops] {
    foreach flop $flops {
      incr count
      set source [source_port [$flop findITerm SCE]]
      if {$source ne "scan_en"} {
        lappend problems "[$flop getName] enabled by $source"
      }
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems] : \
    "all $count scan flops shift on scan_en"}]
}

check "full scan" {
  set chained [dict create]
  dict for {chain flops} [chain_flops] {
    foreach flop $flops {
      dict set chained [$flop getId] 1
    }
  }
  set missing {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![has_pin $inst CLK] || [has_pin $inst GCLK] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr flops
    if {![dict exists $chained [$inst getId]]} {
      lappend missing [$inst getName]
    }
  }
  list [expr {![llength $missing] && $flops}] [expr {[llength $missing] ? "[llength $missing] of $flops flops on no chain: [some $missing]" : \
    "all $flops flops on a chain"}]
}

exit [expr {$failures > 0}]
