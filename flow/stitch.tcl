# Scan chains stitched by location: eight on clk and one on regclk, cut from one serpentine walk
# through the fences. The stages of a synchronizer stay together in their own order, so
# no chain ends on a first stage and a first stage feeds only its own second stage.

set clock_chains 8
set stripe_width 40.0

# clock port behind a register's clock pin, through gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A buffer between each scan port and its chain, beside the port; the detailed placer legalizes it.
proc port_buffer {bterm name input output} {
  set block [block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_nearest_fence $inst $x $y $::areas
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# synchronizer instances by module, from synthesis
set synchronizers {}
set file [open $::env(BUILD_DIR)/hierarchy.tsv]
foreach line [split [read $file] "\n"] {
  lassign [split $line "\t"] path module
  if {$module in {rcal_sync rcal_reset_sync rcal_reset}} {
    lappend synchronizers $path
  }
}
close $file

proc synchronizer_of {name synchronizers} {
  set owner ""
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0 && [string length $path] > [string length $owner]} {
      set owner $path
    }
  }
  return $owner
}

# registers by clock, with each synchronizer stage after the stage that drives it
set registers [dict create]
set next_stage [dict create]
set later_stage [dict create]
foreach inst [[block] getInsts] {
  if {![is_register $inst] || [[$inst getMaster] findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock [clock_source $inst]
  if {$clock eq ""} {
    error "register [$inst getName] has no clock port behind it"
  }
  dict lappend registers $clock $inst
  set owner [synchronizer_of [$inst getName] $synchronizers]
  if {$owner eq ""} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  foreach iterm [$data getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_register $driver] && [synchronizer_of [$driver getName] $synchronizers] eq $owner} {
      dict set next_stage [$driver getName] $inst
      dict set later_stage [$inst getName] 1
    }
  }
}
if {[lsort [dict keys $registers]] ne {clk regclk}} {
  error "scan registers are clocked from [dict keys $registers], expected clk and regclk"
}

# walk order: west strip, saturation channels top down, clock root and spine, range channels bottom up,
# east strip; tall fences in vertical stripes, channels in horizontal ones
set walk {west_strip saturation_channel_3 saturation_channel_2 saturation_channel_1 saturation_channel_0
  clock_root spine range_channel_0 range_channel_1 range_channel_2 range_channel_3 east_strip}

proc segments_of {insts next_stage later_stage walk stripe_width} {
  set segments {}
  foreach inst $insts {
    if {[dict exists $later_stage [$inst getName]]} {
      continue
    }
    set segment [list $inst]
    set current $inst
    while {[dict exists $next_stage [$current getName]]} {
      set current [dict get $next_stage [$current getName]]
      lappend segment $current
    }
    set group [$inst getGroup]
    set rank [expr {$group eq "NULL" ? [llength $walk] : [lsearch -exact $walk [$group getName]]}]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {[string match *_channel_* [lindex $walk $rank]]} {
      set stripe [expr {int($y / ($stripe_width / 2))}]
      set key [expr {$stripe % 2 == 0 ? $x : -$x}]
    } else {
      set stripe [expr {int($x / $stripe_width)}]
      set key [expr {$stripe % 2 == 0 ? $y : -$y}]
    }
    lappend segments [list $rank $stripe $key $segment]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $segments]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# serpentine order, cut into chains of near equal length at segment boundaries
set chains {}
foreach {clock count} [list clk $clock_chains regclk 1] {
  set segments [segments_of [dict get $registers $clock] $next_stage $later_stage $walk $stripe_width]
  set total 0
  foreach segment $segments {
    incr total [llength $segment]
  }
  set chain {}
  set done 0
  set made 0
  foreach segment $segments {
    lappend chain {*}$segment
    incr done [llength $segment]
    if {$done >= $total * ($made + 1) / double($count) - 0.5} {
      lappend chains [list $clock $chain]
      set chain {}
      incr made
    }
  }
  if {$made != $count || [llength $chain] > 0} {
    error "$clock registers made $made chains of $count"
  }
}
if {[llength $chains] != $clock_chains + 1} {
  error "stitched [llength $chains] chains, expected [expr {$clock_chains + 1}]"
}

# connect: scan_in[i], Q to SCD along the chain, the last Q to scan_out[i], every SCE to scan_en
set block [block]
set enable [[$block findBTerm scan_en] getNet]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block "scan_chain_head_$index"]
  port_buffer $scan_in scan_in_buffer_$index $port_net $net
  set length 0.0
  set previous ""
  foreach inst $chain {
    connect_pin $inst SCD $net
    connect_pin $inst SCE $enable
    set net [output_net $inst]
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set previous $inst
  }

  # the port leaves its tie, which then goes
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set tail [odb::dbNet_create $block "scan_chain_tail_$index"]
  $scan_out connect $tail
  port_buffer $scan_out scan_out_buffer_$index $net $tail
  puts $report [format "chain %d  %-6s  %5d registers  %8.0f um  first %s  last %s" $index $clock [llength $chain] $length \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
