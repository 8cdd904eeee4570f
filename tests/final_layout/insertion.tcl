# Largest clock insertion delay at the slow corner, from the final database and its slow parasitics.
# Only the slow views are read, so every figure is the slow corner's.
set limit 3.0
set database $::env(FINAL_DB)
set parasitics $::env(FINAL_SPEF)

proc fail {message} {
  puts "INSERTION FAIL: $message"
  exit 1
}

foreach file [list $database $parasitics $::env(SDC_FUNC)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(INSERTION_EXTRA)]} {
  source $::env(INSERTION_EXTRA)
}

# network latency of every clock pin, rising edge
set worst 0.0
foreach clock {clk regclk} {
  tee -quiet -variable report [list report_clock_latency -clock [get_clocks $clock] -digits 3]
  if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $report -> least most]} {
    fail "no latency line for $clock in:\n$report"
  }
  puts [format "%-7s insertion delay %.3f to %.3f ns at the slow corner" $clock $least $most]
  set worst [expr {max($worst, $most)}]
}
if {$worst > $limit} {
  fail [format "largest insertion delay %.3f ns, over %.1f ns" $worst $limit]
}
puts [format "INSERTION PASS: largest insertion delay %.3f ns, at most %.1f ns" $worst $limit]
