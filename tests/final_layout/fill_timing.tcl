# Setup and hold of one mode at one corner, on parasitics extracted with the fill taken as grounded.
# One corner is loaded in the session, since with several the fast corner takes slow clock latency.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set work $::env(FILL_WORK)

proc fail {message} {
  puts "FILL TIMING FAIL: $::mode $::corner: $message"
  exit 1
}

foreach file [list $::env(FINAL_DB) $::env(FILL_SPEF) $::env(TIMING_SDC) {*}$::env(TIMING_LIBS)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# the nominal extraction with its capacitance scaled to the corner, as the finishing stage scales it
set scaled $work/${mode}_$corner.spef
exec sed -e "0,/^\\*C_UNIT 1 PF$/s//*C_UNIT $::env(TIMING_SCALE) PF/" $::env(FILL_SPEF) > $scaled
if {[catch {exec grep -q "^\\*C_UNIT $::env(TIMING_SCALE) PF$" $scaled}]} {
  fail "$scaled has no capacitance unit of $::env(TIMING_SCALE) PF"
}
read_spef $scaled
file delete $scaled

set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $::env(TIMING_SDC)]
if {[regexp -line {^.*(not found|no valid objects|matched nothing|matches nothing).*$} $messages line]} {
  fail "constraints match nothing: $line"
}

# worst setup, recovery and output check, and worst hold and removal
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {cap slew fanout} > $work/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $work/${mode}_${corner}_hold.txt
foreach {side slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || $slack > 1e6} {
    fail "no $side slack: $slack"
  }
}
set line [format "%-5s %-4s setup %+.3f ns, hold %+.3f ns" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  fail "$line, see $work/${mode}_${corner}_setup.txt and _hold.txt"
}
puts "FILL TIMING PASS: $line"
