set original $::env(SCAN_DB)
set original_report $::env(SCAN_REPORT)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set runner [file join $root tests scan_shift run.sh]
set folder [file join $root build own-checks scan_shift faults]
file mkdir $folder
set failures 0

proc run_shift {name database report} {
  set ::env(SCAN_DB) $database
  set ::env(SCAN_REPORT) $report
  set ::env(SCAN_DIR) [file join $::folder $name]
  try {
    set output [exec $::runner 2>@1]
    set status 0
  } trap CHILDSTATUS {output options} {
    set status [lindex [dict get $options -errorcode] 2]
  }
  return [list $status $output]
}

proc find_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the scan input that a net reaches through a buffer tree
proc next_in_chain {net} {
  set pending [list $net]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    foreach iterm [[lindex $pending $index] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [$iterm getInst]
      }
      if {$pin eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  error "the chain ends at [$net getName]"
}

# the register in the middle of chain 3
proc middle_of_chain_three {block} {
  set net [[$block findBTerm "scan_in\[3\]"] getNet]
  for {set step 0} {$step < 300} {incr step} {
    set register [next_in_chain $net]
    set net [[$register findITerm Q] getNet]
  }
  return $register
}

# faults
proc register_not_in_shift {block} {
  reconnect [[middle_of_chain_three $block] findITerm SCE] [[$block findBTerm pt_valid] getNet]
}

proc gate_not_in_shift {block} {
  set gate [find_inst $block {^g_lane_1_[./]u_gate_lane[./]u_cell$}]
  reconnect [$gate findITerm SCE] [[$block findBTerm pt_valid] getNet]
}

# The loads of the skipped register's Q, buffers and logic alike, move to the net at its scan
# input, and the register leaves the chain.
proc chain_shortened {block} {
  set skipped [middle_of_chain_three $block]
  set before [[$skipped findITerm SCD] getNet]
  set output [$skipped findITerm Q]
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      reconnect $iterm $before
    }
  }
  [$skipped findITerm SCD] disconnect
}

proc expect {name status output pattern} {
  if {$status != 0 && [regexp -line $pattern $output line]} {
    puts "PASS  $name: exit $status, $line"
  } else {
    puts "FAIL  $name: exit $status without /$pattern/"
    puts [join [lrange [split $output "\n"] end-4 end] "\n"]
    incr ::failures
  }
}

# A shortened chain still shifts cleanly at its new length, so that case is caught by the
# flow's report of the original chains.
set faults {
  register_not_in_shift 0 {^SCAN chain 3: .*, [1-9][0-9]* mismatches$}
  gate_not_in_shift 0 {^SCAN chain [0-7]: .*, [1-9][0-9]* mismatches$}
  chain_shortened 1 {^SCAN FAIL: .* does not match the chains of}
}

foreach {edit with_report pattern} $faults {
  set database [odb::dbDatabase_create]
  odb::read_db $database $original
  $edit [[$database getChip] getBlock]
  set copy [file join $folder $edit.odb]
  odb::write_db $database $copy
  odb::dbDatabase_destroy $database
  set report [expr {$with_report ? $original_report : ""}]
  lassign [run_shift $edit $copy $report] status output
  expect $edit $status $output $pattern
}

# inputs on which the shift cannot run
lassign [run_shift missing_database [file join $folder missing.odb] ""] status output
expect missing_database $status $output {^SCAN FAIL: database .* is missing or empty$}
set empty [file join $folder empty.odb]
close [open $empty w]
lassign [run_shift empty_database $empty ""] status output
expect empty_database $status $output {^SCAN FAIL: database .* is missing or empty$}

if {$failures > 0} {
  puts "SCAN FAULTS FAIL: $failures cases not caught, copies kept in $folder"
  exit 1
}
file delete -force $folder
puts "SCAN FAULTS PASS"
