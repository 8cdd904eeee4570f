source flow/common.tcl
read_physical
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
source_sdc $::env(FILL_SDC)
set block [block]
set guard $::env(FILL_GUARD)

# A signal net is kept clear of fill where the worst setup path through its driver, at the slow
# corner and without fill, has less than the guard. Every path under the guard then runs on such
# nets alone, since each of its nets has at most the path's slack.
proc driver_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set slack [get_property [get_ports [$bterm getName]] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Every net with a pin whose slew or capacitance at the slow corner is over LIMIT_GUARD of its
# limit is kept clear too, since grounded fill adds about 10% to a net's capacitance, and one over
# LIMIT_TIGHT of its limit is kept clearer still. Clock nets keep
# their fill. Kept clear by 2 um on their own layer and 1 um on every other, their 1,661 nets took
# Metal2 and Metal3 of revision A to 33.1% against the kit's minimum of 35%, and left the insertion
# delay at 3.004 ns with the fill taken as grounded.
set limit_guard $::env(LIMIT_GUARD)
set limit_tight $::env(LIMIT_TIGHT)
set limit_nets {}
set checked 0
tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4}
foreach line [split $limits "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> name limit value]} {
    continue
  }
  incr checked
  if {$value <= $limit_guard * $limit} {
    continue
  }
  if {[string first / $name] >= 0} {
    set net [get_nets -of_objects [get_pins $name]]
  } else {
    set net [get_nets -of_objects [get_ports $name]]
  }
  set name [get_full_name $net]
  set ratio [expr {$value / $limit}]
  if {![dict exists $limit_nets $name] || [dict get $limit_nets $name] < $ratio} {
    dict set limit_nets $name $ratio
  }
}
if {$checked == 0} {
  puts "no slew or capacitance check read from:\n$limits"
  exit 1
}

# wires and via pads of each such net by kind, in database units
set output [open $::env(FILL_KEEPOUT) w]
set setup_count 0
set limit_count 0
set tight_count 0
set shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $limit_nets $name] && [dict get $limit_nets $name] > $limit_tight} {
    set kind tight
  } elseif {[dict exists $limit_nets $name]} {
    set kind limit
  } elseif {[$net getSigType] eq "SIGNAL" && [driver_slack $net] < $guard} {
    set kind setup
  } else {
    continue
  }
  incr ${kind}_count
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        puts $output "$kind $layer $box"
        incr shapes
      }
    }
  }
}
close $output

set report [open $::env(FILL_KEEPOUT_REPORT) w]
puts $report [format "fill keep-out: %d nets under %.3f ns of setup slack at the slow corner" $setup_count $guard]
puts $report [format "fill keep-out: %d nets over %.2f of a slew or capacitance limit, of %d pin limits read" [expr {$limit_count + $tight_count}] $limit_guard $checked]
puts $report [format "fill keep-out: %d of them over %.2f" $tight_count $limit_tight]
puts $report [format "fill keep-out: %d shapes" $shapes]
close $report
