source flow/common.tcl
source flow/legalize.tcl

# Parasitics are extracted in a session of their own, as sign-off extracts them, and scaled to each
# corner as the finishing stage does: extraction drops the router's patches, which the later detailed
# routing then cannot read.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
if {[info exists ::env(ECO_EXTRACT)]} {
  load_stage route
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/eco_extracted.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $out/eco_extracted.spef > $out/eco_$corner.spef
  }
  exit
}

load_stage route
source flow/wire_rc.tcl
set ::clock_tree_built 1
source_sdc $::env(SDC_FUNC)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_antennanp}]
set block [block]
set test_pins [get_ports {scan_en test_mode}]
set started [clock seconds]
set stages {}

# The violation counts are read after a report of the violators, which sets up the fanout checks.
proc electrical_line {stage file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$file
  return [format "%-30s slew, capacitance and fanout violations: %d, %d, %d" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# the repairs below see the routed wires, not estimates
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_$corner.spef
}
set_case_analysis 0 $test_pins
lappend stages [timing_line "routed, extracted"]
lappend stages [electrical_line "routed, extracted" eco_electrical_before.txt]

# cells and their places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# The global router follows every edit from here on. Clock pins whose slew at the slow corner is over
# ECO_CLOCK_SLEW, or whose clock arrives after ECO_CLOCK_LATENCY, 50 ps inside the specification's
# insertion limit, get the next larger driver. Sign-off
# holds clock-pin slew at the typical corner to 150 ps, and the typical corner reads 0.71 times the
# slow one here, so 0.20 ns at the slow corner keeps about 8 ps of margin. The read registers of a
# channel are strung along the macro pins, so some leaf nets are long.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  if {[get_property $pin slew_max_rise] <= $::env(ECO_CLOCK_SLEW) && [get_property $pin arrival_max_rise] <= $::env(ECO_CLOCK_LATENCY)} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set cell [get_property $driver ref_name]
  if {[dict exists $stronger $cell] && [lsearch -exact $upsized [get_full_name $driver]] < 0} {
    replace_cell $driver [dict get $stronger $cell]
    lappend upsized [get_full_name $driver]
  }
}
lappend stages "[llength $upsized] clock buffers upsized for slew or latency: [join $upsized {, }]"

# a macro output over its capacitance limit gets a buffer beside its pin
tee -quiet -variable messages {report_check_types -max_capacitance -violators}
set macro_buffers 0
foreach {- name} [regexp -all -inline -line {^(\S+/A_DOUT\[\d+\])\s} $messages] {
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] - x y
  set net [get_nets -of_objects [get_pins $name]]
  incr macro_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [microns $x] [microns $y]] \
    -buffer_name macro_output_buffer_$macro_buffers -net_name macro_output_net_$macro_buffers
}
lappend stages "$macro_buffers macro outputs buffered for capacitance"

# The driver of each slew or capacitance miss gets the next larger buffer. repair_design is not used
# here: it counts the antenna diodes as fanout, which sign-off does not, and would split nets that
# have only eight real loads, the core reset tree among them.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
proc upsize_drivers {larger} {
  tee -quiet -variable messages {report_check_types -max_slew -max_capacitance -violators}
  set resized {}
  foreach {- name} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $messages] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $larger $master] && [lsearch -exact $resized [get_full_name $cell]] < 0} {
      replace_cell $cell [dict get $larger $master]
      lappend resized [get_full_name $cell]
    }
  }
  return $resized
}
lappend stages "drivers upsized for slew and capacitance: [join [upsize_drivers $larger] {, }]"

# hold at the fast corner with the scan pins free, as in the earlier stages, then the slew and
# capacitance of the new buffers
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1
lappend stages "drivers upsized after hold repair: [join [upsize_drivers $larger] {, }]"

# Every cell that is not new or resized keeps its place.
set_case_analysis 0 $test_pins
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
legalize_in_fences
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# new, resized and moved cells; their nets lose their wires and are routed again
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
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
lappend stages "$removed cells removed"

# incremental routing of those nets, then the antenna check and fill as in the routing stage
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
proc route_again {} {
  capture $::reports/eco_detailed.txt [list detailed_route -output_drc $::reports/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  set markers 0
  if {[file exists $::reports/eco_drc.rpt]} {
    set file [open $::reports/eco_drc.rpt]
    set markers [llength [lsort -unique [regexp -all -inline -line {bbox = .*$} [read $file]]]]
    close $file
  }
  set messages [capture $::reports/eco_antenna.txt {check_antennas -verbose}]
  set antennas unknown
  regexp {Found (\d+) net violations} $messages -> antennas
  return [list $markers $antennas]
}
lassign [route_again] markers antennas
lappend stages "detailed route round 0: $markers router markers, $antennas antenna violations"

# Rerouted nets can break the antenna rule again; they get diodes as in the routing stage.
for {set round 1} {$antennas ne "0" && $round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  lassign [route_again] markers antennas
  lappend stages "detailed route round $round: $markers router markers, $antennas antenna violations"
}
set placement_errors [capture $reports/eco_check_placement.txt {check_placement -verbose}]
if {[string trim $placement_errors] ne ""} {
  error "check_placement: [lindex [split [string trim $placement_errors] \n] 0]"
}
write_db $out/eco.odb

set file [open $reports/eco.txt w]
foreach line $stages {
  puts $file $line
}
puts $file [format "stage %d s" [expr {[clock seconds] - $started}]]
close $file
if {$markers > 0 || $antennas ne "0"} {
  error "the ECO left $markers router markers and $antennas antenna nets, see $reports/eco_drc.rpt"
}
