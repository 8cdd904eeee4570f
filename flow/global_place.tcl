source flow/common.tcl

set start [clock seconds]
load_stage pdn
source flow/wire_rc.tcl
source_sdc $::env(SDC_FUNC)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_dlygate* */sg13g2_antennanp}]
set block [block]
set areas [placement_areas]

# The functional SDC holds scan_en and test_mode at 0, which would leave their buffers out.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins

# a buffer at each port that switches, fenced on the side of its pin
buffer_ports
set port_buffers 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    join_nearest_fence $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $areas
    incr port_buffers
    break
  }
}
set free {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![is_macro $inst]} {
    lappend free [$inst getName]
  }
}
if {[llength $free]} {
  error "[llength $free] cells belong to no fence, [lindex $free 0] among them"
}

# The global placer counts every blockage against each fence's area (GPL-0301), so the halo keep-outs
# are lifted while it runs and put back after it. They lie outside every fence, so it places nothing there.
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
if {[llength $keep_outs] != 8} {
  error "expected 8 halo keep-outs, found [llength $keep_outs]"
}

# global placement inside the fences
set placement_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args
foreach box $keep_outs {
  odb::dbBlockage_create $block {*}$box
}

# Cells stand up to half a site past their fence after global placement; legalized, the database
# can be held to the keep-outs.
detailed_placement

# scan chains by location, then their ports and the new nets are timed too
source flow/stitch.tcl

# timing as placed, before any repair
set_case_analysis 0 $test_pins
check_constraints func
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/global_place_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $reports/global_place_timing.txt

set file [open $reports/global_place.txt w]
puts $file "[timing_line "global placement"] before any buffering"
puts $file "port buffers $port_buffers, cells [llength [$block getInsts]] with the macros"
puts $file "scan chains:"
puts $file [string trimright [read [open $reports/scan_chains.txt]]]
puts $file [format "runtime %d s" [expr {[clock seconds] - $start}]]
close $file
puts [read [open $reports/global_place.txt]]

write_db $out/global_place.odb
