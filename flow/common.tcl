set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::env(LIB_SLOW)
  read_liberty -corner fast $::env(LIB_FAST)
  foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc load_stage {stage} {
  read_physical
  read_libraries
  read_db $::env(BUILD_DIR)/$stage.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# the floorplan's derived figures, written at the floorplan stage
proc floorplan_value {key} {
  set file [open $::env(BUILD_DIR)/floorplan.tsv]
  set table [dict create {*}[string map {"\t" " "} [read $file]]]
  close $file
  return [dict get $table $key]
}

proc is_register {inst} {
  return [expr {[$inst getMaster] ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"
    && [[$inst getMaster] findMTerm D] ne "NULL"}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# scan twins of the flops that synthesis maps to
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# units by instance path, for regions and reports
proc unit_region {name} {
  if {[regexp {^(u_ingress|u_arbiter|u_credit)\.} $name]} {
    return west_strip
  }
  if {[regexp {^g_lane_[0-9]+_\.u_output\.} $name]} {
    return east_strip
  }
  if {[regexp {^g_bank_([0-9]+)_\.u_saturation_bank\.} $name -> bank]} {
    return saturation_channel_$bank
  }
  if {[regexp {^g_bank_([0-9]+)_\.u_range_bank\.} $name -> bank]} {
    return range_channel_$bank
  }
  return spine
}

# a command's messages, kept in a report and returned
proc capture {log command} {
  tee -variable messages $command
  set file [open $log w]
  puts -nonewline $file $messages
  close $file
  return $messages
}

# a constraint that matches nothing stops the flow
proc source_sdc {file} {
  set log $::env(BUILD_DIR)/reports/[file rootname [file tail $file]].read.txt
  set messages [capture $log [list read_sdc $file]]
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects|matched nothing|matches nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "constraints in $file match nothing: [lindex $unmatched 0]"
  }
}

# unclocked registers, unconstrained endpoints, loops and clock faults stop the flow
proc check_constraints {name} {
  set log $::env(BUILD_DIR)/reports/check_setup_$name.txt
  set messages [capture $log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
  if {[string trim $messages] ne ""} {
    error "check_setup in $name: [lindex [split [string trim $messages] \n] 0], see $log"
  }
}

# fence boxes by group, and the pair gaps, which belong to no fence; all in database units
proc placement_areas {} {
  set areas {}
  foreach region [[block] getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend areas [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set file [open $::env(BUILD_DIR)/floorplan.tsv]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\w+_gap_\d)\t\{(.*)\}$} $line -> name box]} {
      lappend areas [list "" {*}[lmap value $box {dbu $value}]]
    }
  }
  close $file
  return $areas
}

# Cells that belong to no fence (port and repair buffers) join the fence nearest to a point, or stay
# free when a pair gap is nearer; the detailed placer then keeps each inside its own area.
proc join_nearest_fence {inst x y areas} {
  set best ""
  set distance ""
  foreach area $areas {
    lassign $area name x0 y0 x1 y1
    set d [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $name
    }
  }
  if {$best ne ""} {
    [[block] findGroup $best] addInst $inst
  }
  return $best
}

proc join_fences {areas} {
  set joined 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[join_nearest_fence $inst $x $y $areas] ne ""} {
      incr joined
    }
  }
  return $joined
}

# slack in ns: setup at the slow corner, hold at the fast one
proc timing_figures {} {
  return [list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

proc timing_line {stage} {
  lassign [timing_figures] setup_wns setup_tns hold_wns hold_tns
  return [format "%-30s setup WNS %7.3f ns, TNS %8.2f ns (slow); hold WNS %7.3f ns, TNS %7.2f ns (fast)" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
}
