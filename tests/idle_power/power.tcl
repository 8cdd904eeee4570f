# Standard-cell power of one simulated window, at the typical corner with the extracted parasitics
proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach file [list $::env(FINAL_DB) $::env(FINAL_SPEF) $::env(POWER_VCD) $::env(SDC_FUNC) $::env(LIB_TYPICAL) $::env(MACRO_LIB_TYPICAL)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_TYPICAL)
read_liberty $::env(MACRO_LIB_TYPICAL)
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_vcd -scope rcal_power_tb/dut $::env(POWER_VCD)

tee -quiet -variable report {report_power -digits 6}
puts $report
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
  fail "no Macro row in the power report"
}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
  fail "no Total row in the power report"
}
set cells [expr {$total - $macro}]
if {$cells <= 0} {
  fail "standard-cell power $cells W is not positive"
}
puts [format "POWER WINDOW standard-cell %.4f mW, macros %.4f mW, total %.4f mW" [expr {1e3 * $cells}] [expr {1e3 * $macro}] [expr {1e3 * $total}]]
