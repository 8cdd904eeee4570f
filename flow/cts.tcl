source flow/common.tcl
source flow/legalize.tcl

load_stage place
source flow/wire_rc.tcl
source_sdc $::env(SDC_FUNC)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dlygate* */sg13g2_antennanp}]
set block [block]
set areas [placement_areas]
set started [clock seconds]

set trunk_cell sg13g2_buf_16
set delay_cell sg13g2_buf_4
set segment_length $::env(CTS_SEGMENT_LENGTH)
set tap_sinks $::env(CTS_TAP_SINKS)

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc place_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffer centred on a point, joined to the fence there; returns its output net. The net takes a name
# of its own, because a SPEF reader takes a node of a net named like an instance for that
# instance's pin.
proc add_buffer {name cell x y input} {
  set inst [odb::dbInst_create [block] [master $cell] $name]
  place_centre $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  join_nearest_fence $inst $x $y $::areas
  return $net
}

# clock gates, the inverters after their enable registers, and the registers
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {![regexp {^(g_lane_([0-9]+)_\.)?u_gate_([a-z]+)\.} [$inst getName] -> - lane kind]} {
    error "clock gate [$inst getName] belongs to no branch"
  }
  set branch [expr {$lane ne "" ? "lane$lane" : $kind}]
  set between {}
  set pin [$inst findITerm GATE]
  set register ""
  for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    set driver [driver_of [$pin getNet]]
    set cell [$driver getInst]
    if {[is_register $cell]} {
      set register $cell
    } else {
      lappend between $cell
      set pin [$cell findITerm A]
    }
  }
  if {$register eq "" || ![string match *_enable_q_reg [$register getName]]} {
    error "no enable register found behind [$inst getName]"
  }
  dict set branches $branch [dict create gate $inst register $register between $between]
}
if {[dict size $branches] != 7} {
  error "expected 7 branch clock gates, found [dict size $branches]"
}

# branch sinks and their mean position, which orders the gates from west to east
proc sinks_of {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}
proc mean_x {sinks} {
  return [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
}
dict for {branch entry} $branches {
  dict set branches $branch sinks [sinks_of [[[dict get $entry gate] findITerm GCLK] getNet]]
}
set order [lsort -real -index 1 [lmap {branch entry} $branches {list $branch [mean_x [dict get $entry sinks]]}]]

# Root buffer above the clk pin in the clock root fence, the gates in a row above it, each enable
# register and its inverter above the gate, and the first trunk buffer of each branch above those.
set root_box [lindex [[$block findRegion clock_root] getBoundaries] 0]
set row_height [[master sg13g2_buf_1] getHeight]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$root_box yMin] + $row_height / 2}]
set column_width 0
dict for {branch entry} $branches {
  set width [[[dict get $entry gate] getMaster] getWidth]
  foreach cell [dict get $entry between] {
    incr width [[$cell getMaster] getWidth]
  }
  set column_width [expr {max($column_width, $width, [[[dict get $entry register] getMaster] getWidth])}]
}
set first_x [expr {$root_x - $column_width * ([llength $order] - 1) / 2.0}]
foreach item $order {
  lassign $item branch
  set column [lsearch -exact -index 0 $order $branch]
  set x [expr {$first_x + $column * $column_width}]
  place_centre [dict get $branches $branch gate] $x [expr {$root_y + $row_height}]
  place_centre [dict get $branches $branch register] $x [expr {$root_y + 2 * $row_height}]
  foreach cell [dict get $branches $branch between] {
    place_centre $cell [expr {$x + $column_width / 2 - [dbu 1]}] [expr {$root_y + $row_height}]
  }
  dict set branches $branch base [list $x [expr {$root_y + 3 * $row_height}]]
}
legalize_in_fences
set file [open $reports/cts_root.txt w]
puts $file "distance from the clock root ([format %.2f [microns $root_x]], [format %.2f [microns $root_y]] um), Manhattan"
dict for {branch entry} $branches {
  foreach role {gate register} {
    lassign [centre [dict get $entry $role]] x y
    puts $file [format "  %-8s %-8s %-44s %6.1f um" $branch $role [[dict get $entry $role] getName] \
      [microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]]
  }
}
close $file

# root buffer: it feeds the gates and the ungated branch
set clock_net [$block findNet clk]
set gate_clocks [lmap {branch entry} $branches {[dict get $entry gate] findITerm CLK}]
set ungated {}
foreach sink [sinks_of $clock_net] {
  if {[lsearch -exact $gate_clocks [lindex $sink 0]] < 0} {
    lappend ungated $sink
  }
}
foreach sink [sinks_of $clock_net] {
  [lindex $sink 0] disconnect
}
set root_net [add_buffer clock_root $trunk_cell $root_x $root_y $clock_net]
foreach pin $gate_clocks {
  $pin connect $root_net
}
dict set branches ungated [dict create sinks $ungated base [list [expr {$root_x + $column_width}] $root_y] source $root_net]
dict for {branch entry} $branches {
  if {$branch ne "ungated"} {
    set source [[[dict get $entry gate] findITerm GCLK] getNet]
    foreach sink [dict get $entry sinks] {
      [lindex $sink 0] disconnect
    }
    dict set branches $branch source $source
  }
}

# Taps: the sinks of a branch are split by fence, then halved along the longer side until a tap
# serves at most CTS_TAP_SINKS. Each tap sits at its sinks' centroid.
proc area_of {x y} {
  set best ""
  set distance ""
  foreach area $::areas {
    lassign $area name x0 y0 x1 y1
    set d [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best [expr {$name eq "" ? "gap" : $name}]
    }
  }
  return $best
}
proc halve {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

# Trunk nodes: a tap, or a merge of two subtrees at the point of their Manhattan path that gives both
# the same wire length to their taps. Delay is counted as wire length here; the measured skew left
# over is taken out by delay buffers ahead of the taps.
array set nodes {}
set node_count 0
proc new_node {x y length children sinks} {
  global nodes node_count
  incr node_count
  set nodes($node_count) [dict create x $x y $y length $length children $children sinks $sinks]
  return $node_count
}
proc node {id key} {
  return [dict get $::nodes($id) $key]
}
proc merge {a b} {
  if {[node $b y] < [node $a y]} {
    lassign [list $b $a] a b
  }
  lassign [list [node $a x] [node $a y] [node $a length]] xa ya la
  lassign [list [node $b x] [node $b y] [node $b length]] xb yb lb
  set across [expr {abs($xb - $xa)}]
  set distance [expr {$across + abs($yb - $ya)}]
  set t [expr {min(max(($distance + $lb - $la) / 2.0, 0), $distance)}]
  set corner [list $xb $ya]
  if {$t <= $across} {
    set point [list [expr {$xa + ($xb > $xa ? $t : -$t)}] $ya]
    set path_a [list $point [list $xa $ya]]
    set path_b [list $point $corner [list $xb $yb]]
  } else {
    set point [list $xb [expr {$ya + ($yb > $ya ? $t - $across : $across - $t)}]]
    set path_a [list $point $corner [list $xa $ya]]
    set path_b [list $point [list $xb $yb]]
  }
  set length [expr {max($la + $t, $lb + $distance - $t)}]
  return [new_node {*}$point $length [list [list $a $path_a] [list $b $path_b]] {}]
}
# Metal2 to Metal4 are blocked over the macros and Metal5 runs across them, so a trunk that runs up
# or down over a macro column detours round it. A merge that needs such a run pays twice its length,
# which sends the read branch along the channels into the spine.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc upright_over_macros {x y0 y1} {
  set length 0
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1} {
      set length [expr {$length + max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
    }
  }
  return $length
}
proc cost {a b} {
  if {[node $b y] < [node $a y]} {
    lassign [list $b $a] a b
  }
  set distance [expr {abs([node $a x] - [node $b x]) + abs([node $a y] - [node $b y])}]
  set detour [upright_over_macros [node $b x] [node $a y] [node $b y]]
  return [expr {$distance + abs([node $a length] - [node $b length]) + 2 * $detour}]
}
proc trunk_tree {sinks limit} {
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [area_of [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set roots {}
  dict for {area members} $groups {
    foreach group [halve $members $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      lappend roots [new_node $x $y 0 {} $group]
    }
  }
  while {[llength $roots] > 1} {
    set best ""
    for {set i 0} {$i < [llength $roots]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $roots]} {incr j} {
        set c [cost [lindex $roots $i] [lindex $roots $j]]
        if {$best eq "" || $c < [lindex $best 0]} {
          set best [list $c $i $j]
        }
      }
    }
    lassign $best - i j
    set merged [merge [lindex $roots $i] [lindex $roots $j]]
    set roots [lreplace [lreplace $roots $j $j] $i $i]
    lappend roots $merged
  }
  return [lindex $roots 0]
}

# repeaters along a path at most CTS_SEGMENT_LENGTH apart; returns the net at its end
proc path_length {path} {
  set length 0
  foreach p [lrange $path 0 end-1] q [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
  }
  return $length
}
proc point_at {path distance} {
  foreach p [lrange $path 0 end-1] q [lrange $path 1 end] {
    set step [expr {abs([lindex $q 0] - [lindex $p 0]) + abs([lindex $q 1] - [lindex $p 1])}]
    if {$distance <= $step && $step > 0} {
      set f [expr {double($distance) / $step}]
      return [list [expr {[lindex $p 0] + $f * ([lindex $q 0] - [lindex $p 0])}] [expr {[lindex $p 1] + $f * ([lindex $q 1] - [lindex $p 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $path end]
}
proc build_path {branch net path} {
  set length [path_length $path]
  set count [expr {int(ceil($length / double([dbu $::segment_length]))) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set net [add_buffer clock_trunk_${branch}_[incr ::buffer_count($branch)] $::trunk_cell \
      {*}[point_at $path [expr {$length * $i / double($count + 1)}]] $net]
  }
  return $net
}
proc build_node {branch id net} {
  set children [node $id children]
  if {[llength $children] == 0} {
    set tap [add_buffer clock_tap_${branch}_[incr ::tap_count($branch)] $::trunk_cell [node $id x] [node $id y] $net]
    foreach sink [node $id sinks] {
      [lindex $sink 0] connect $tap
    }
    lappend ::taps [dict create branch $branch net [$tap getName] sinks [lmap sink [node $id sinks] {lindex $sink 0}]]
    return
  }
  set out [add_buffer clock_trunk_${branch}_[incr ::buffer_count($branch)] $::trunk_cell [node $id x] [node $id y] $net]
  foreach child $children {
    lassign $child child_id path
    build_node $branch $child_id [build_path $branch $out $path]
  }
}

# each branch: a base buffer beside its gate, a path up the spine and across to the top node, the tree
set taps {}
dict for {branch entry} $branches {
  set ::buffer_count($branch) 0
  set ::tap_count($branch) 0
  set top [trunk_tree [dict get $entry sinks] $tap_sinks]
  lassign [dict get $entry base] x y
  set base [add_buffer clock_trunk_${branch}_0 $trunk_cell $x $y [dict get $entry source]]
  set path [list [list $x $y] [list $x [node $top y]] [list [node $top x] [node $top y]]]
  build_node $branch $top [build_path $branch $base $path]
}
set trunk_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_*]]
puts "trunk: $trunk_buffers buffers, [llength $taps] taps"

# Leaf trees below the taps, and the local regclk tree. Leaf buffers are of size 4 at least: with size 2
# allowed, a few read registers saw 152 ps of clock slew at the typical corner, over the 150 ps limit.
set tap_nets [lmap tap $taps {dict get $tap net}]
clock_tree_synthesis -clk_nets [concat $tap_nets [list regclk]] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -balance_levels -apply_ndr none

# The tree builder can give a tap's first buffer more loads than the fanout limit of 8, in a narrow
# strip most often. Such loads are split by position among new buffers of their own.
set split 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || [$driver getInst] eq "NULL"} {
    continue
  }
  set loads [sinks_of $net]
  if {[llength $loads] <= 8 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set groups [halve $loads 8]
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    foreach sink $group {
      [lindex $sink 0] disconnect
    }
    set output [add_buffer clock_split_[incr split] sg13g2_buf_8 $x $y $net]
    foreach sink $group {
      [lindex $sink 0] connect $output
    }
  }
}
puts "clock nets split for fanout: $split buffers"
puts "clock buffers joined fences: [join_fences $areas]"
legalize_in_fences
# latency of a clock pin at each corner, midway between early and late, as the port budgets count it
proc latency {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
}
proc tap_latencies {corner} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set result {}
  foreach tap $::taps {
    set values [lmap iterm [dict get $tap sinks] {dict get [latency $iterm] $corner}]
    lappend result [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}

# Branches differ in length, and the ungated one ends beside the root. A branch whose taps are all
# early gets a chain of small buffers ahead of its first trunk buffer, and each tap still early
# after that gets its own chain, one buffer a row in a column above it. Each round measures the
# stage delay of the chains it added and rounds down with the slower stages, because a chain that
# overshoots would move the target for every other tap.
# The enable registers are clocked CTS_ENABLE_DELAY later than the rest: their inputs come from
# across the die, while their outputs only reach the gates beside them, which latch on the next edge.
set enable_delay [expr {$::env(CTS_ENABLE_DELAY) * 1e-9}]
set offsets {}
foreach tap $taps {
  set enables 1
  foreach iterm [dict get $tap sinks] {
    if {![string match *_enable_q_reg [[$iterm getInst] getName]]} {
      set enables 0
    }
  }
  lappend offsets [expr {$enables ? $enable_delay : 0.0}]
}
proc add_chain {inst count branch} {
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [centre $inst] x y
  set core [[block] getCoreArea]
  set step [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? $::row_height : -$::row_height}]
  for {set i 1} {$i <= $count} {incr i} {
    set net [add_buffer clock_delay_${branch}_[incr ::delay_buffers] $::delay_cell $x [expr {$y + $i * $step}] $net]
  }
  $input connect $net
}
set stage_delay 0.13e-9
set delay_buffers 0
set target 0.0
for {set round 1} {$round <= 4} {incr round} {
  set means [tap_latencies slow]
  if {$round > 1} {
    set observed {}
    foreach mean $means before $previous count $counts {
      if {$count > 0} {
        lappend observed [expr {($mean - $before) / $count}]
      }
    }
    set stage_delay [lindex [lsort -real $observed] [expr {3 * [llength $observed] / 4}]]
  }
  if {$round == 1} {
    foreach tap $taps mean $means {
      puts [format "  %-8s %-24s %4d sinks  %.3f ns before balancing" [dict get $tap branch] [dict get $tap net] [llength [dict get $tap sinks]] [expr {1e9 * $mean}]]
    }
  }
  set target [expr {max($target, [tcl::mathfunc::max {*}[lmap mean $means offset $offsets {expr {$mean - $offset}}]])}]
  set deficits [lmap mean $means offset $offsets {expr {$target + $offset - $mean}}]
  set counts [lmap deficit $deficits {expr {int(floor($deficit / $stage_delay))}}]
  set added 0
  foreach branch [dict keys $branches] {
    set common ""
    foreach tap $taps count $counts {
      if {[dict get $tap branch] eq $branch} {
        set common [expr {$common eq "" ? $count : min($common, $count)}]
      }
    }
    if {$common > 0} {
      add_chain [$block findInst clock_trunk_${branch}_0] $common $branch
      incr added $common
    }
    foreach tap $taps count $counts {
      if {[dict get $tap branch] eq $branch && $count > $common} {
        add_chain [[driver_of [$block findNet [dict get $tap net]]] getInst] [expr {$count - $common}] $branch
        incr added [expr {$count - $common}]
      }
    }
  }
  puts [format "balance round %d: target %.3f ns, taps from %.3f to %.3f ns, stage %.3f ns, %d delay buffers added" \
    $round [expr {1e9 * $target}] [expr {1e9 * [tcl::mathfunc::min {*}$means]}] [expr {1e9 * [tcl::mathfunc::max {*}$means]}] \
    [expr {1e9 * $stage_delay}] $added]
  if {$added == 0} {
    break
  }
  set previous $means
  join_fences $areas
  legalize_in_fences
}
set cts_seconds [expr {[clock seconds] - $started}]

# Port budgets count from the built tree's mean arrival: the SDC is read again, once, now that
# the tree is final.
set ::clock_tree_built 1
source_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# insertion delay by branch and tap at both corners
proc summary {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
set file [open $reports/cts_latency.txt w]
puts $file "clock latency in ns (midway between early and late): min, mean, max; skew = max - min"
foreach corner {slow fast} {
  puts $file "corner $corner"
  set all {}
  foreach branch [concat [lmap item $order {lindex $item 0}] ungated] {
    set values {}
    foreach tap $taps {
      if {[dict get $tap branch] eq $branch} {
        lappend values {*}[lmap iterm [dict get $tap sinks] {dict get [latency $iterm] $corner}]
      }
    }
    lassign [summary $values] low mean high
    lappend all {*}$values
    puts $file [format "  %-8s %5d sinks  %6.3f %6.3f %6.3f  skew %6.3f" $branch [llength $values] \
      [expr {1e9 * $low}] [expr {1e9 * $mean}] [expr {1e9 * $high}] [expr {1e9 * ($high - $low)}]]
  }
  lassign [summary $all] low mean high
  puts $file [format "  %-8s %5d sinks  %6.3f %6.3f %6.3f  skew %6.3f" clk [llength $all] \
    [expr {1e9 * $low}] [expr {1e9 * $mean}] [expr {1e9 * $high}] [expr {1e9 * ($high - $low)}]]
  set values [lmap pin $gate_clocks {dict get [latency $pin] $corner}]
  lassign [summary $values] low mean high
  puts $file [format "  %-8s %5d pins   %6.3f %6.3f %6.3f" "gates" [llength $values] [expr {1e9 * $low}] [expr {1e9 * $mean}] [expr {1e9 * $high}]]
  set values {}
  foreach iterm [$block getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $found regclk]} {
        lappend values [dict get $found regclk $corner]
      }
    }
  }
  lassign [summary $values] low mean high
  puts $file [format "  %-8s %5d sinks  %6.3f %6.3f %6.3f  skew %6.3f" regclk [llength $values] \
    [expr {1e9 * $low}] [expr {1e9 * $mean}] [expr {1e9 * $high}] [expr {1e9 * ($high - $low)}]]
}
puts $file "taps at the slow corner: branch, net, sinks, min, mean, max"
foreach tap $taps {
  lassign [summary [lmap iterm [dict get $tap sinks] {dict get [latency $iterm] slow}]] low mean high
  puts $file [format "  %-8s %-24s %4d  %6.3f %6.3f %6.3f" [dict get $tap branch] [dict get $tap net] \
    [llength [dict get $tap sinks]] [expr {1e9 * $low}] [expr {1e9 * $mean}] [expr {1e9 * $high}]]
}
puts $file "trunk buffers $trunk_buffers, taps [llength $taps], delay buffers $delay_buffers"
close $file
set stages [list [timing_line "after the tree"]]

# Timing repair with the scan pins free, as at placement, so that shift paths are repaired too.
# Repair buffers join the fence they land in, so that SRAM input hold buffers stay in the channels.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
join_fences $areas
legalize_in_fences
estimate_parasitics -placement
set_case_analysis 0 $test_pins
lappend stages [timing_line "after setup repair"]
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
puts "repair buffers joined fences: [join_fences $areas]"
legalize_in_fences
# The cells are not mirrored for wire length here. optimize_mirroring mirrored one or the other of
# two chained clock delay buffers on the same database depending on the size of the process
# environment, and every later stage followed.
estimate_parasitics -placement
set_case_analysis 0 $test_pins
lappend stages [timing_line "after hold repair"]

# legality, supplies and constraints
global_connect
set placement_errors [capture $reports/cts_check_placement.txt {check_placement -verbose}]
check_constraints cts

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
set file [open $reports/cts.txt w]
foreach line $stages {
  puts $file $line
}
puts $file [format "tree built in %d s, stage in %d s" $cts_seconds [expr {[clock seconds] - $started}]]
puts $file "hold buffers $hold_cells"
puts $file [format "slew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $file [string trimright [read [open $reports/cts_latency.txt]]]
close $file

if {[string trim $placement_errors] ne ""} {
  error "check_placement: [lindex [split [string trim $placement_errors] \n] 0]"
}
write_db $out/cts.odb
