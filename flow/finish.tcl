source flow/common.tcl

set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set started [clock seconds]

# The extraction rules are nominal. The slow corner takes 12% more capacitance and the fast one 12%
# less, the spread of the kit's other rule sets.
set capacitance_scale {slow 1.12 fast 0.88}
proc scaled_spef {corner} {
  return $::out/final_$corner.spef
}

load_stage eco
source flow/wire_rc.tcl
set ::clock_tree_built 1
source_sdc $::env(SDC_FUNC)
set block [block]

# Database, DEF and hand-off views are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v
write_abstract_lef -bloat_occupied_layers $out/final.lef
write_sdc -no_timestamp $out/final.sdc

# parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/final.spef
foreach corner {slow fast} {
  set scale [dict get $capacitance_scale $corner]
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $out/final.spef > [scaled_spef $corner]
  read_spef -corner $corner [scaled_spef $corner]
}

# Timing with the extracted parasitics: setup and hold at each corner, functional mode.
proc slack {side corner} {
  set worst [sta::worst_slack -$side -scene $corner]
  set total [sta::total_negative_slack -$side -scene $corner]
  return [format "WNS %7.3f ns, TNS %8.2f ns" $worst $total]
}
set timing $reports/final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 >> $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# clock latency of the registers at each corner, midway between early and late
sta::worst_slack_cmd max
set latencies [::clock_arrival::latencies]
set clock_lines {}
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set values [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
    lappend clock_lines [format "%-7s %-5s %5d registers, latency %.3f to %.3f ns, mean %.3f ns" $clock $corner \
      [llength $values] [expr {1e9 * [lindex $values 0]}] [expr {1e9 * [lindex $values end]}] \
      [expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# antennas, router markers and wire length
set antenna_messages [capture $reports/final_antenna.txt {check_antennas -verbose}]
set antenna_nets unknown
regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set markers [llength [lsort -unique [regexp -all -inline -line {bbox = .*$} [read $file]]]]
  close $file
}
set wire_length unknown
set file [open $reports/eco_detailed.txt]
set messages [read $file]
close $file
# the router prints its totals after each pass; the last are final
set lengths [regexp -all -inline -line {^Total wire length = ([0-9.]+) um} $messages]
set via_counts [regexp -all -inline -line {^Total number of vias = ([0-9]+)} $messages]
if {[llength $lengths] && [llength $via_counts]} {
  set wire_length "[lindex $lengths end] um, vias [lindex $via_counts end]"
}

set file [open $reports/final.txt w]
puts $file "extracted parasitics ([file tail $rules], capacitance x1.12 slow, x0.88 fast), functional mode"
foreach corner {slow fast} {
  puts $file [format "%-5s setup %s; hold %s" $corner [slack max $corner] [slack min $corner]]
}
puts $file [format "slew, capacitance and fanout violations: %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
foreach line $clock_lines {
  puts $file $line
}
puts $file "router markers $markers"
puts $file "antenna violations: $antenna_nets nets"
puts $file "signal wire length $wire_length (detailed router)"
puts $file [format "stage %d s" [expr {[clock seconds] - $started}]]
close $file
