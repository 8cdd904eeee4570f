source flow/common.tcl
set result final
set result_name "revision C"

# The first pass sizes the routed database. Rerouting the resized cells' nets moves neighbouring wires
# too and gave back up to 0.4 ns in the trials, so a pass whose extracted slack falls short of the
# floor is followed by another on its own result and parasitics.
set pass $::env(REVC_SIZE_PASS)
if {$pass == 1} {
  set input $out/routed
  set input_name "routed, unsized"
} else {
  set input $out/final
  set input_name "pass [expr {$pass - 1}]"
}
source eco/revc_setup.tcl
lappend stages "sizing pass $pass"

# Every cell of the routed database and its place, to find the cells that this stage changes.
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# fill cells come out before sizing and routing and go back at the end
remove_fillers

# the global router follows every edit from here on
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# the cells of each row, macros in every row that they cross, to tell whether a larger cell fits
# where the smaller one stands
set rows [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set first_row [lindex $rows 0]
set row_height [expr {[lindex $rows 1] - $first_row}]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y [expr {$first_row + max(0, ([$box yMin] - $first_row + $row_height - 1) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells $y [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set core_right [[$block getCoreArea] xMax]
proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [expr {$left + [$master getWidth]}]
  if {$right > $::core_right} {
    return 0
  }
  foreach entry [dict get $::row_cells [$box yMin]] {
    lassign $entry x1 x2 name
    if {$name ne [$inst getName] && $x1 < $right && $x2 > $left} {
      return 0
    }
  }
  foreach guard $::guards {
    lassign $guard x1 y1 x2 y2
    if {$x1 < $right && $x2 > [$box xMax] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# The estimates of the first stage read the unchanged logic about a nanosecond fast and the new wires
# short, so cells are sized again on the extracted parasitics of the routed database. A size change
# keeps every wire, and the timing of the swap is that of the wires as routed. Each round takes the
# worst path into the record registers and gives each gate on it the larger size that helps that path
# most: any new cell, and an older gate only where the larger size fits in its place, so that no
# older cell moves. Registers keep their size.
proc larger_sizes {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size]} {
    return {}
  }
  set sizes {}
  foreach candidate {2 4 8 16} {
    if {$candidate > $size && [llength [get_lib_cells -quiet */${base}_$candidate]]} {
      lappend sizes ${base}_$candidate
    }
  }
  return $sizes
}
proc record_slack {} {
  return [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1 -to [record_pins]] 0] slack]
}
set resized [dict create]
for {set round 1} {$round <= $::env(REVC_SIZE_ROUNDS)} {incr round} {
  set worst [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1 -to [record_pins]] 0]
  if {[get_property $worst slack] >= $::env(REVC_SIZE_MARGIN)} {
    break
  }
  set cells {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set changed 0
  foreach cell $cells {
    set inst [$block findInst [odb_name [get_full_name $cell]]]
    if {[is_register $inst]} {
      continue
    }
    set old [dict exists $before [$inst getName]]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set best $master
    set best_slack [record_slack]
    foreach candidate [larger_sizes $master] {
      if {$old && ![fits_in_place $inst [[ord::get_db] findMaster $candidate]]} {
        continue
      }
      replace_cell $cell $candidate
      set slack [record_slack]
      if {$slack > $best_slack + 0.001} {
        set best $candidate
        set best_slack $slack
      }
    }
    replace_cell $cell $best
    if {$best ne $master} {
      dict set resized [get_full_name $cell] $best
      incr changed
      set box [$inst getBBox]
      dict set row_cells [$box yMin] [lmap entry [dict get $row_cells [$box yMin]] {
        expr {[lindex $entry 2] eq [$inst getName] ? [list [$box xMin] [$box xMax] [$inst getName]] : $entry}
      }]
    }
  }
  if {$changed == 0} {
    break
  }
}
set older [llength [lmap name [dict keys $resized] {expr {[dict exists $before [odb_name $name]] ? $name : [continue]}}]]
lappend stages "[dict size $resized] cells sized up in [expr {$round - 1}] rounds, $older of them older gates in place"
lappend stages [record_line "sized, routed parasitics"]

# Where a register already drove 8 pins, the first stage moved a scan input behind the register's new
# buffer, which then drives 9 where the kit allows 8. A second buffer beside the register now drives
# the first and the scan input, so that each of the three drives 8 pins or fewer, antenna diodes aside.
# It comes after the sizing, which a net without its extracted parasitics would mislead: in a trial
# with it first, the sizing forecast +0.060 ns and the extraction gave -0.228 ns.
proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}}]
}
set rewired {}
set scan_buffers 0
foreach buffer [$block getInsts] {
  if {![string match *.u_round.input_buffer* [$buffer getName]] || [llength [loads [[$buffer findITerm X] getNet]]] <= 8} {
    continue
  }
  set buffered [[$buffer findITerm X] getNet]
  set register_net [[$buffer findITerm A] getNet]
  set scan_inputs [lmap iterm [loads $buffered] {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
  if {[llength $scan_inputs] == 0} {
    error "[$buffer getName] drives [llength [loads $buffered]] pins and no scan input"
  }
  regexp {^(g_lane_\d+_\.u_output)\.} [$buffer getName] -> scope
  incr scan_buffers
  set second [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] [odb_name $scope.u_round.scan_buffer_$scan_buffers]]
  set net [odb::dbNet_create $block [odb_name $scope.u_round.scan_net_$scan_buffers]]
  lassign [[$register_net getFirstOutput] getAvgXY] - x y
  $second setLocation $x $y
  $second setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$second findITerm A] connect $register_net
  [$second findITerm X] connect $net
  [$buffer findITerm A] connect $net
  foreach iterm $scan_inputs {
    $iterm disconnect
    $iterm connect $net
  }
  lappend rewired $register_net $buffered $net
  foreach checked [list $register_net $buffered $net] {
    if {[llength [loads $checked]] > 8} {
      error "[$checked getName] still drives [llength [loads $checked]] pins"
    }
  }
}
lappend stages "$scan_buffers buffers added ahead of the register outputs' buffers and their scan inputs"

# Only the added buffers and the cells of a new size are legalized. Left free, the first stage's
# cells moved around the added buffers, and 79 nets were routed again where 27 now are.
legalize_new_cells $routed_cells

# nets of the cells that changed size or place lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend touched $inst
  }
}
set nets [dict create]
foreach net $rewired {
  dict set nets [$net getName] $net
}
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
lappend stages "[llength $touched] cells resized or moved; [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/revc_size_congestion.rpt

source eco/revc_route.tcl

# the pass holds where the extracted setup slack, at the record registers and over the design, reaches the floor
set floor $::env(REVC_SIZE_FLOOR)
set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1] 0] slack]
set records [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1 -to [record_pins]] 0] slack]
set file [open $reports/revc_$result.txt a]
if {$setup >= $floor && $records >= $floor} {
  puts $file [format "sizing pass %d held: setup %.3f ns, records %.3f ns, floor %.3f ns" $pass $setup $records $floor]
} else {
  puts $file [format "sizing pass %d short: setup %.3f ns, records %.3f ns, floor %.3f ns" $pass $setup $records $floor]
}
close $file
