source flow/common.tcl
source flow/legalize.tcl

load_stage cts
source flow/wire_rc.tcl
set ::clock_tree_built 1
source_sdc $::env(SDC_FUNC)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dlygate* */sg13g2_antennanp}]
set block [block]

# Every cell has been placed in its fence. Antenna diodes and fill cells belong to no fence and go
# beside the cells they serve, so the fences are dissolved before routing.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set test_pins [get_ports {scan_en test_mode}]
set started [clock seconds]
set stages {}

# Signals and clocks stay on Metal2 to Metal5. Crowding Metal2 slows detailed routing most, so
# global routing leaves it the most room.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# global route
set messages [capture $reports/route_global.txt [list global_route -congestion_report_file $reports/route_congestion.rpt -verbose]]
set overflow unknown
set usage unknown
regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> usage - - overflow
estimate_parasitics -global_routing
lappend stages [timing_line "after global route"]
set global_seconds [expr {[clock seconds] - $started}]

# Repair at global route with the scan pins free, as after the tree. Extracted parasitics read worse
# than the global routes here, so the repair keeps margins of its own. Moved and new cells are
# legalized and only their nets routed again.
if {$::env(ROUTE_REPAIR)} {
  global_route -start_incremental
  unset_case_analysis $test_pins
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 2
  legalize_in_fences
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  set_case_analysis 0 $test_pins
  estimate_parasitics -global_routing
  lappend stages [timing_line "after repair at global route"]
}

# antenna diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

# legality before the rows are filled
global_connect
set placement_errors [capture $reports/route_check_placement.txt {check_placement -verbose}]
if {[string trim $placement_errors] ne ""} {
  error "check_placement: [lindex [split [string trim $placement_errors] \n] 0]"
}

# Plain fill cells before detailed routing: decap cells break M1.b, and fill placed after routing
# can short to the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
proc route_details {} {
  set messages [capture $::reports/route_detailed.txt [list detailed_route -output_drc $::reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1]]
  regexp -line {^Total wire length = ([0-9.]+) um} $messages -> ::wire_length
  regexp -line {^Total number of vias = ([0-9]+)} $messages -> ::vias
}
# router markers, each place counted once
proc router_markers {} {
  if {![file exists $::reports/route_drc.rpt]} {
    return 0
  }
  set file [open $::reports/route_drc.rpt]
  set places [lsort -unique [regexp -all -inline -line {bbox = .*$} [read $file]]]
  close $file
  return [llength $places]
}
proc antenna_nets {log} {
  set messages [capture $log {check_antennas -verbose}]
  set count 0
  regexp {Found (\d+) net violations} $messages -> count
  return $count
}
set wire_length unknown
set vias unknown
set detailed_started [clock seconds]
route_details
write_db $out/route.odb

# Antenna violations left by the detailed router get diodes, for which the fill makes room; the
# router then takes the changed nets again.
set rounds 0
while 1 {
  set markers [router_markers]
  set antennas [antenna_nets $reports/route_antenna_$rounds.txt]
  lappend stages "detailed route round $rounds: $markers router markers, $antennas antenna violations"
  if {$antennas == 0 || $rounds == $::env(ROUTE_REPAIR_ROUNDS)} {
    break
  }
  incr rounds
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_details
  write_db $out/route.odb
}
set detailed_seconds [expr {[clock seconds] - $detailed_started}]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
estimate_parasitics -global_routing
lappend stages [timing_line "after detailed route (estimate)"]

set file [open $reports/route.txt w]
foreach line $stages {
  puts $file $line
}
puts $file "global route: usage $usage%, overflow $overflow"
puts $file "antenna diodes $diodes"
puts $file "router markers $markers"
puts $file "antenna violations after detailed route: $antennas nets"
puts $file "signal wire length $wire_length um, vias $vias"
puts $file [format "global route %d s, detailed route %d s, stage %d s" $global_seconds $detailed_seconds [expr {[clock seconds] - $started}]]
close $file
