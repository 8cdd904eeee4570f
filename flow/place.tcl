source flow/common.tcl
source flow/legalize.tcl

set start [clock seconds]
load_stage global_place
source flow/wire_rc.tcl
source_sdc $::env(SDC_FUNC)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dlygate* */sg13g2_antennanp}]
set block [block]
set areas [placement_areas]
set stages {}

# The functional SDC holds scan_en and test_mode at 0, which would leave their nets unbuffered (repair
# skips constant nets) and the shift paths without hold repair. They are held only for setup repair
# and the functional reports.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins

proc functional_line {stage} {
  set_case_analysis 0 $::test_pins
  estimate_parasitics -placement
  set line [timing_line $stage]
  unset_case_analysis $::test_pins
  puts $line
  return $line
}

proc legalize {} {
  set joined [join_fences $::areas]
  legalize_in_fences
  estimate_parasitics -placement
  return $joined
}

lappend stages [functional_line "global placement"]

# Core reset tree. The core reset clears some 5,500 registers across the die and is timed by their
# recovery checks. Fanout repair builds it as long strings of small buffers, so it is built here
# instead: the loads are split by position into groups of at most eight, each group gets a buffer
# at its centre, and the buffers are grouped the same way up to the driver. Long wires on the upper
# levels are left to repair_design.
proc split_by_position {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set first [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$first - 1}]] $limit] [split_by_position [lrange $sorted $first end] $limit]]
}
set reset_net ""
set most 0
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  if {$count > $most} {
    set most $count
    set reset_net $net
  }
}
if {$most < 1000} {
  error "no core reset net found: the largest reset fanout is $most"
}
set points {}
set reset_driver ""
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_driver $iterm
    continue
  }
  lassign [$iterm getAvgXY] - x y
  lappend points [list $iterm $x $y]
}
set reset_buffers 0
set level 0
while {[llength $points] > 8} {
  incr level
  set cell [expr {$level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
  set next {}
  foreach group [split_by_position $points 8] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    set name reset_tree_${level}_[incr reset_buffers]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $reset_net
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    join_nearest_fence $inst $x $y $areas
    lappend next [list [$inst findITerm A] $x $y]
  }
  set points $next
}
puts "core reset tree: $most registers, $level levels, $reset_buffers buffers below [[$reset_driver getInst] getName]"
legalize
lappend stages [functional_line "core reset tree"]

# Buffer long wires and high fanout, then legalize; new cells join the fence nearest to them. Legalizing
# can stretch a buffer's wire to an SRAM pin past its slew limit, so repair and legalizing repeat.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  puts "repair pass $pass: [legalize] new cells joined fences"
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "repair pass $pass leaves $violations slew, capacitance and fanout violations"
  if {$violations == 0} {
    break
  }
}
lappend stages [functional_line "repair_design"]
set stage_time [dict create repair_design [expr {[clock seconds] - $start}]]

# setup repair in functional mode; the slow corner binds
set setup_start [clock seconds]
set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
legalize
unset_case_analysis $test_pins
lappend stages [functional_line "repair_timing setup"]

# Setup repair can leave long strings of rebuffer cells on a side path that it then fails on. They are
# listed, and removed by name only when some exist: remove_buffers with no name strips every buffer.
proc rebuffer_chains {least} {
  set chains {}
  foreach inst [[block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while 1 {
      set output [lindex [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      set next [lsearch -inline -glob [lmap load $loads {$load getName}] rebuffer*]
      if {$next eq "" || [llength $loads] != 1} {
        break
      }
      set current [$::block findInst $next]
      lappend chain $next
    }
    if {[llength $chain] >= $least} {
      lappend chains $chain
    }
  }
  return $chains
}
set chains [rebuffer_chains $::env(REBUFFER_CHAIN)]
set file [open $reports/rebuffer_chains.txt w]
foreach chain $chains {
  puts $file "[llength $chain] [lindex $chain 0] .. [lindex $chain end]"
}
close $file
set names [concat {*}$chains]
if {[llength $names] > 0} {
  remove_buffers {*}$names
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  legalize
  lappend stages [functional_line "[llength $chains] rebuffer chains removed"]
}
dict set stage_time repair_timing_setup [expr {[clock seconds] - $setup_start}]

# hold repair with the test pins free, so that shift paths are repaired too; the fast corner binds
set hold_start [clock seconds]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize
optimize_mirroring
lappend stages [functional_line "repair_timing hold"]
dict set stage_time repair_timing_hold [expr {[clock seconds] - $hold_start}]

# legality and supplies
global_connect
set placement_errors [capture $reports/check_placement.txt {check_placement -verbose}]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set_case_analysis 0 $test_pins
check_constraints func

# timing at the slow corner, hold at the fast one
estimate_parasitics -placement
set timing $reports/place_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
lassign [timing_figures] setup_wns setup_tns hold_wns hold_tns
set slow_hold [sta::worst_slack -min -scene slow]
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# utilization per fence, over its rows; cells outside every fence are repair buffers in the pair gaps
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [microns $dx] * [microns $dy]}]
    }
  }
  return $area
}
set rows [dict create]
foreach area $areas {
  lassign $area name x0 y0 x1 y1
  if {$name eq ""} {
    set name "outside fences"
  }
  dict set rows $name [expr {([dict exists $rows $name] ? [dict get $rows $name] : 0.0) + [row_area $x0 $y0 $x1 $y1]}]
}
set cells 0
set kept 0
set cell_area 0.0
set used [dict create]
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  if {![regexp {^sg13g2_(buf_|tie|fill|decap)} [$master getName]]} {
    incr kept
  }
  set cell_area [expr {$cell_area + $area}]
  set group [$inst getGroup]
  set name [expr {$group eq "NULL" ? "outside fences" : [$group getName]}]
  dict set used $name [expr {([dict exists $used $name] ? [dict get $used $name] : 0.0) + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area [floorplan_value macro_area]

set file [open $reports/place.txt w]
puts $file [join $stages "\n"]
puts $file [format "setup WNS %.3f ns, TNS %.2f ns (slow corner, 5%% derate)" $setup_wns $setup_tns]
puts $file [format "hold WNS %.3f ns, TNS %.2f ns (fast corner); hold WNS %.3f ns at the slow corner" $hold_wns $hold_tns $slow_hold]
puts $file [format "slew, capacitance and fanout violations: %d, %d, %d" {*}$electrical]
puts $file [format "cells %d, without buffers and ties %d, cell area %.0f um2" $cells $kept $cell_area]
puts $file [format "utilization %.1f%% of the core (cells and macros)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach name [lsort [dict keys $used]] {
  set area [dict get $used $name]
  if {[dict exists $rows $name]} {
    set row_total [dict get $rows $name]
    puts $file [format "  %-22s %9.0f um2 of %9.0f um2 rows  %5.1f%%" $name $area $row_total [expr {100 * $area / $row_total}]]
  } else {
    puts $file [format "  %-22s %9.0f um2" $name $area]
  }
}
puts $file "rebuffer chains of $::env(REBUFFER_CHAIN) or more removed: [llength $chains]"
dict for {stage seconds} $stage_time {
  puts $file [format "runtime %s %d s" $stage $seconds]
}
close $file

if {[string trim $placement_errors] ne ""} {
  error "check_placement: [lindex [split [string trim $placement_errors] \n] 0]"
}
write_db $out/place.odb

# congestion estimate; the database is written first, so the estimate leaves it as placed
if {$::env(ROUTE_ESTIMATE)} {
  set route_start [clock seconds]
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  set messages [capture $reports/global_route.txt [list global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose]]
  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/place_timing_global_route.txt
  set file [open $reports/place.txt a]
  if {[regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> resource demand usage max_h max_v overflow]} {
    puts $file "global route estimate: usage $usage%, overflow $overflow (horizontal $max_h, vertical $max_v at most in one tile)"
  }
  puts $file [timing_line "global route estimate"]
  puts $file [format "runtime global_route_estimate %d s" [expr {[clock seconds] - $route_start}]]
  close $file
}
