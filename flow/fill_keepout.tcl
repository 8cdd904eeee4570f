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
# nets alone, since each of its nets has at most the path's slack. Clock nets have no setup slack
# and keep the fill.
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

# wires and via pads of each such net, in database units
set output [open $::env(FILL_KEEPOUT) w]
set nets 0
set shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[driver_slack $net] >= $guard} {
    continue
  }
  incr nets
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
        puts $output "$layer $box"
        incr shapes
      }
    }
  }
}
close $output

set report [open $::env(FILL_KEEPOUT_REPORT) w]
puts $report [format "fill keep-out: %d nets under %.3f ns of setup slack at the slow corner, %d shapes" $nets $guard $shapes]
close $report
