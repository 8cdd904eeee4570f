source flow/common.tcl
set result routed
set result_name "routed, unsized"
source eco/revc_setup.tcl

# The rounding module as synthesized for the ECO: each cell's master and the net on each of its pins.
set file [open $::env(REVC_ROUND)]
set netlist [read $file]
close $file
set round_cells {}
foreach statement [split $netlist ";"] {
  if {![regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s()]+)\s*\)} $body] {
    if {[regexp {^\d+'} $net]} {
      error "rounding cell $name ties $pin to the constant $net"
    }
    lappend pins $pin $net
  }
  lappend round_cells [list $name $master $pins]
}
if {[llength $round_cells] == 0 || [regexp {\massign\M} $netlist]} {
  error "$::env(REVC_ROUND) holds no cells, or an assignment that the ECO cannot place"
}

# each port of the rounding module and the output stage's net that the patched RTL connects to it
set file [open $::env(REVC_OUTPUT_RTL)]
set output_rtl [read $file]
close $file
if {![regexp {rcal_round\s+u_round\s*\(([^;]*)\);} $output_rtl -> connections]} {
  error "no rcal_round instance in $::env(REVC_OUTPUT_RTL)"
}
set port_net [dict create]
foreach {- port net} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} $connections] {
  dict set port_net $port $net
}
set ports [regexp -all -inline {(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);} $netlist]
foreach {- port} $ports {
  if {![dict exists $port_net $port]} {
    error "port $port of rcal_round is not connected in $::env(REVC_OUTPUT_RTL)"
  }
}

# the cells of every lane, named within the lane's output stage
set patch_cells {}
foreach lane $lanes {
  set scope "g_lane_${lane}_.u_output"
  foreach cell $round_cells {
    lassign $cell name master pins
    set lane_pins {}
    foreach {pin net} $pins {
      if {![regexp {^(\w+)(\[\d+\])?$} $net -> base bit]} {
        error "rounding cell $name has an unexpected net $net"
      }
      if {[dict exists $port_net $base]} {
        set net "$scope.[dict get $port_net $base]$bit"
      } else {
        set net "$scope.u_round.$net"
      }
      lappend lane_pins $pin $net
    }
    lappend patch_cells [list "$scope.u_round.$name" $master $lane_pins]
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

# Revisions A and B named the truncated result reflectivity and clipped. In revision C those names
# belong to the rounded result, and the truncated result takes the names that the patched RTL gives it.
foreach lane $lanes {
  set scope "g_lane_${lane}_.u_output"
  set pairs [list $scope.clipped $scope.truncated_clipped]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pairs "$scope.reflectivity\[$bit\]" "$scope.truncated\[$bit\]"
  }
  foreach {old new} $pairs {
    set net [$block findNet [odb_name $old]]
    if {$net eq "NULL"} {
      error "revision B has no net $old"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || ![string match *.record*_reg [[[lindex $sinks 0] getInst] getName]]} {
      error "$old drives [llength $sinks] registers, not one record register"
    }
    $net rename [odb_name $new]
    [lindex $sinks 0] disconnect
  }
}

# Each lane's rounding cells start at the middle of its record register bits and are legalized
# from there, so that they form one cluster beside the registers. The density of the rows around that
# point is read first, since revision B's record buffers share the east strip.
set window [dbu $::env(REVC_WINDOW)]
set start_point [dict create]
foreach lane $lanes {
  set xs {}
  set ys {}
  foreach bit $record_bits {
    lassign [[$block findInst [odb_name "g_lane_${lane}_.u_output.record\[$bit\]_reg"]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set x0 [expr {$cx - $window / 2}]
  set y0 [expr {$cy - $window / 2}]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set w [expr {min([$box xMax], $x0 + $window) - max([$box xMin], $x0)}]
    set h [expr {min([$box yMax], $y0 + $window) - max([$box yMin], $y0)}]
    if {$w > 0 && $h > 0 && ![is_macro $inst]} {
      set used [expr {$used + double($w) * $h}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set w [expr {min([$box xMax], $x0 + $window) - max([$box xMin], $x0)}]
    set h [expr {min([$box yMax], $y0 + $window) - max([$box yMin], $y0)}]
    if {$w > 0 && $h > 0} {
      set rows [expr {$rows + double($w) * $h}]
    }
  }
  lappend stages [format "lane %d: record bits at %.1f, %.1f um; rows within %.0f um filled to %.1f%%" $lane \
    [microns $cx] [microns $cy] $::env(REVC_WINDOW) [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]]
  dict set start_point $lane [list $cx $cy]
}

# new cells and nets
set new_nets [dict create]
proc patch_net {name} {
  set net [$::block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [odb_name $name]]
    dict set ::new_nets $name $net
  }
  return $net
}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  regexp {^g_lane_(\d+)_} $name -> lane
  $inst setLocation {*}[dict get $start_point $lane]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
}
foreach lane $lanes {
  foreach bit $record_bits {
    set d [[$block findInst [odb_name "g_lane_${lane}_.u_output.record\[$bit\]_reg"]] findITerm D]
    set name [expr {$bit == 1 ? "g_lane_${lane}_.u_output.clipped" : "g_lane_${lane}_.u_output.reflectivity\[[expr {$bit - 16}]\]"}]
    set net [$block findNet [odb_name $name]]
    if {$net eq "NULL" || ![dict exists $new_nets $name]} {
      error "$name is not driven by the rounding cells"
    }
    $d connect $net
  }
}
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "new net $name has $drivers drivers and $loads loads"
  }
}
lappend stages "[llength $patch_cells] rounding cells added on [dict size $new_nets] new nets"

# Each new cell moves to the weighted mean place of the cells that it connects to, new ones
# included, over some passes. A net of n pins weighs 1 / (n - 1), so that the product bits, which
# also reach the old shifter, pull less than the short nets to the record register.
for {set pass 0} {$pass < 40} {incr pass} {
  foreach cell $patch_cells {
    set inst [$block findInst [lindex $cell 0]]
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] {$other getInst}] $inst]
      set weight [expr {1.0 / max(1, [llength $others])}]
      foreach other $others {
        lassign [$other getLocation] x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
    }
    $inst setLocation [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]
  }
}

legalize_new_cells

# Timing repair sees only the new logic: every older cell and net is marked do-not-touch, except the
# nets into the new cells. An older gate that was resized would move in legalization and lengthen
# the paths of the truncated result.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set boundary {}
foreach cell $patch_cells {
  foreach iterm [[$block findInst [lindex $cell 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 0
      lappend boundary $net
    }
  }
}


# A register output that feeds several new gates feeds them through one buffer of their own, placed
# beside the register, so that its old loads keep their timing and its old wire hardly grows.
set input_buffers 0
set boundary_nets [dict create]
foreach net $boundary {
  dict set boundary_nets [$net getName] $net
}
foreach name [lsort [dict keys $boundary_nets]] {
  set net [dict get $boundary_nets $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_register [$driver getInst]]} {
    continue
  }
  set loads {}
  set load_iterms {}
  foreach iterm [$net getITerms] {
    if {[string match *.u_round.* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend load_iterms $iterm
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  incr input_buffers
  regexp {^(g_lane_\d+_\.u_output)\.} [$net getName] -> scope
  lassign [$driver getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name $scope.u_round.input_buffer_$input_buffers -net_name $scope.u_round.input_net_$input_buffers

  # Where the register already drove the kit's limit of 8 pins, the buffer would be a ninth, so a scan
  # input moves behind the buffer. Only shift mode uses that pin, and at 25 MHz it has time to spare.
  set buffered [[lindex $load_iterms 0] getNet]
  if {$buffered eq $net} {
    error "insert_buffer left [$net getName] unbuffered"
  }
  set scan_inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
  while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 8 && [llength $scan_inputs]} {
    set iterm [lindex $scan_inputs 0]
    set scan_inputs [lrange $scan_inputs 1 end]
    set flop [$iterm getInst]
    $flop setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $flop setDoNotTouch 1
    lappend stages "[[$iterm getInst] getName]/SCD moved from [$net getName] behind its new buffer"
  }
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 8} {
    error "[$net getName] drives more than 8 pins with its new buffer"
  }
}
lappend stages "$input_buffers buffers between register outputs and the new gates"
foreach net [lsort -unique $boundary] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_register [$driver getInst]]} {
    $net setDoNotTouch 1
  }
}

legalize_new_cells

# Two rounds of repair, each on the legalized cells of the round before. Setup repair strung up to 13
# rebuffer cells one behind another on a boundary net, which legalization then scattered within
# 100 um of the old driver, and that string alone took 1.5 ns once routed. Every new rebuffer cell
# driven by another is removed, so that the first of each string drives its loads, and the round
# then repairs again by sizing alone. The loads move to the removed cell's input net by hand,
# since remove_buffers stops the incremental global router here with GRT-0703.
proc chained_rebuffers {} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] || ![string match rebuffer* $name]} {
      continue
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {![dict exists $::before $driver_name] && [string match rebuffer* $driver_name]} {
      lappend names $name
    }
  }
  return $names
}
proc remove_chained {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set source [$input getNet]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  lappend stages [record_line "round $round, placed, estimate"]
  repair_timing -setup -setup_margin $::env(REVC_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
  lappend stages [record_line "round $round, repaired, estimate"]
  set chained [chained_rebuffers]
  if {[llength $chained] > 0} {
    remove_chained $chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(REVC_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering
    lappend stages [record_line "round $round, [llength $chained] chained rebuffers removed"]
  }
  legalize_new_cells
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# A gate at the end of a long new wire gets an antenna diode beside it before legalization, as in
# revision B's ECO.
set diodes 0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set long_wire [dbu $::env(REVC_DIODE_LENGTH)]
set patch_nets [dict create]
foreach cell $patch_cells {
  foreach iterm [[$block findInst [lindex $cell 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set patch_nets [$net getName] $net
    }
  }
}
dict for {name net} $patch_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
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
    set diode [odb::dbInst_create $block $diode_master rounding_diode_[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
lappend stages "$diodes antenna diodes at gates on new wires over $::env(REVC_DIODE_LENGTH) um"

legalize_new_cells
set farthest 0.0
foreach lane $lanes {
  lassign [[$block findInst [odb_name "g_lane_${lane}_.u_output.record\[23\]_reg"]] getLocation] rx ry
  foreach cell $patch_cells {
    if {[string match "g_lane_${lane}_.*" [lindex $cell 0]]} {
      lassign [[$block findInst [lindex $cell 0]] getLocation] x y
      set farthest [expr {max($farthest, [microns [expr {abs($x - $rx) + abs($y - $ry)}]])}]
    }
  }
}
lappend stages [format "rounding cells legalized at most %.1f um from their lane's record bit 23" $farthest]

# nets of new and changed cells lose their wires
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
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend stages "[llength $touched] cells new, resized or moved; [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/revc_congestion.rpt

# the record paths on the global routes, before detailed routing
estimate_parasitics -global_routing
lappend stages [timing_line "global route, estimate"]
lappend stages [record_line "global route, estimate"]
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 -fields {slew cap fanout} \
  -to [record_pins] > $reports/revc_records_global.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/revc_electrical_global.txt
lappend stages [format "global route: slew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

source eco/revc_route.tcl
