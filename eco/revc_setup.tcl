# the routed database and parasitics to start from, revision B's unless the stage names another,
# timed with revision B's constraints
set start $::env(REVC_START)
if {![info exists input]} {
  set input $start/final
  set input_name "revision B"
}
read_physical
read_libraries
read_db $input.odb
source flow/wire_rc.tcl
set ::clock_tree_built 1
source_sdc $::env(SDC_FUNC)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dlygate* */sg13g2_antennanp}]
foreach corner {slow fast} {
  read_spef -corner $corner ${input}_$corner.spef
}
set block [block]
set started [clock seconds]
set stages {}

# the record registers' reflectivity and clipped bits, whose logic the ECO changes
set lanes {0 1 2 3}
set record_bits {1 16 17 18 19 20 21 22 23}
proc record_pins {} {
  set pins {}
  foreach lane $::lanes {
    foreach bit $::record_bits {
      lappend pins [get_pins "g_lane_${lane}_.u_output.record\\\[$bit\\\]_reg/D"]
    }
  }
  return $pins
}
proc record_line {stage} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1 -to [record_pins]] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -sort_by_slack -group_path_count 1 -to [record_pins]] 0] slack]
  return [format "%-32s records' reflectivity and clipped: setup %7.3f ns (slow), hold %7.3f ns (fast)" $stage $setup $hold]
}
lappend stages [timing_line "$input_name, extracted"]
lappend stages [record_line "$input_name, extracted"]

# revision B's cells and their places, and the wiring of every clock net, also kept in a database of
# their own for the routing
set previous [odb::dbDatabase_create]
odb::read_db $previous $start/final.odb
set previous_block [[$previous getChip] getBlock]
set before [dict create]
foreach inst [$previous_block getInsts] {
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
foreach net [$previous_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wires [$net getName] [wire_signature $net]
  }
}

# Names as the database keeps them, with each bracket escaped.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Every cell that was there before keeps its place and size, and the new and resized cells keep at least 1 um off the
# clock wiring on Metal1 to Metal3, which stands as an obstruction in detailed routing and would
# otherwise block their pins.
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
        lappend guards [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  odb::delete_dbWirePathItr $shapes
}
proc legalize_new_cells {{kept ""}} {
  if {$kept eq ""} {
    set kept $::before
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [lindex [dict get $kept $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set blockages [lmap box $::guards {odb::dbBlockage_create $::block {*}$box}]
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
