# Timing, clock figures and electrical limits of one mode at one corner, on parasitics extracted
# with the fill taken as grounded. One corner is loaded in the session, since with several the fast
# corner takes slow clock latency.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set work $::env(FILL_WORK)

proc fail {message} {
  puts "FILL TIMING FAIL: $::mode $::corner: $message"
  exit 1
}

set failures {}
proc miss {message} {
  puts "FILL TIMING FAIL: $::mode $::corner: $message"
  lappend ::failures $message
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
  miss "$line, see $work/${mode}_${corner}_setup.txt and _hold.txt"
} else {
  puts "FILL TIMING PASS: $line"
}

# insertion delay of each clock, held to the specification's 3.0 ns at the slow corner
set insertion_limit 3.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  tee -quiet -variable report [list report_clock_latency -clock $clock -digits 4]
  if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $report -> least most]} {
    fail "no latency line for $name in:\n$report"
  }
  set line [format "%-5s %-4s %s insertion delay %.4f ns" $mode $corner $name $most]
  if {$corner eq "slow" && $most > $insertion_limit} {
    miss "$line, over $insertion_limit ns"
  } else {
    puts "FILL TIMING PASS: $line"
  }
}

# Slew at every register clock pin off the macros, the worse of rise and fall, held to 150 ps at
# the typical corner as the sign-off command holds it.
set clock_slew_limit 0.150
set worst_slew 0.0
set worst_pin ""
set over {}
set count 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$instance eq "NULL" || $instance eq ""} {
    fail "no instance for $name"
  }
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  incr count
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name: $slew"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $clock_slew_limit} {
    lappend over $name
  }
}
if {$count == 0} {
  fail "no register clock pin"
}
set line [format "%-5s %-4s clock-pin slew %.1f ps at %s, %d of %d pins over %.0f ps" $mode $corner \
  [expr {1000 * $worst_slew}] $worst_pin [llength $over] $count [expr {1000 * $clock_slew_limit}]]
if {$corner eq "typ" && [llength $over] > 0} {
  miss "$line: [lrange $over 0 9]"
} else {
  puts "FILL TIMING PASS: $line"
}

# Liberty's slew and capacitance limits at every pin, antenna diodes aside as in sign-off
tee -quiet -variable worst {report_check_types -max_slew -max_capacitance -max_count 1 -digits 4}
foreach {check title} {slew "max slew" capacitance "max capacitance"} {
  if {![regexp "$title\n\n\[^\n\]*Limit\[^\n\]*\n-+\n(\\S+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+(-?\[0-9.\]+)" $worst -> pin limit value slack]} {
    fail "no $title line in:\n$worst"
  }
  puts [format "FILL TIMING: %-5s %-4s worst %s %.4f at %s, limit %.4f" $mode $corner $check $value $pin $limit]
}
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators -digits 4}
set broken 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    continue
  }
  set cells [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $cells] == 1 && [string match sg13g2_antenna* [get_property [get_lib_cells -of_objects $cells] name]]} {
    continue
  }
  miss "limit broken at $pin: $value against $limit"
  incr broken
}
if {$broken == 0} {
  puts [format "FILL TIMING PASS: %-5s %-4s no slew or capacitance limit broken" $mode $corner]
}

if {[llength $failures] > 0} {
  exit 1
}
