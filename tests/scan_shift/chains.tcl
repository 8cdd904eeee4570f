proc cannot_run {message} {
  puts "SCAN FAIL: cannot run: $message"
  exit 1
}

foreach name {SCAN_DB SCAN_NETLIST SCAN_LENGTHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
if {![file isfile $::env(SCAN_DB)] || [file size $::env(SCAN_DB)] == 0} {
  cannot_run "$::env(SCAN_DB) is missing or empty"
}
if {[catch {read_db $::env(SCAN_DB)} message]} {
  cannot_run "reading $::env(SCAN_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  cannot_run "$::env(SCAN_DB) holds no instances"
}

proc is_scan_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# A one-input, one-output cell passes the chain on, which the simulation then proves.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_scan_register $inst]}]
}

# scan inputs and output ports that a net reaches through buffers
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_register $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# each chain from scan_in[i] to scan_out[i]
set lengths [open $::env(SCAN_LENGTHS) w]
set chained 0
set limit [llength [$block getInsts]]
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  if {[$scan_in getNet] eq "NULL"} {
    cannot_run "scan_in\[$chain\] is unconnected"
  }
  set net [$scan_in getNet]
  set registers {}
  while {1} {
    set loads [scan_loads $net]
    set ports [lsearch -all -inline -glob $loads scan_out*]
    set flops [lsearch -all -inline -glob $loads *_p_odb__dbInst]
    if {[llength $ports] == 1 && [llength $flops] == 0} {
      break
    }
    if {[llength $flops] != 1 || [llength $ports] != 0} {
      set after [expr {[llength $registers] ? [[lindex $registers end] getName] : "scan_in\[$chain\]"}]
      cannot_run "chain $chain forks or ends after $after: [llength $flops] scan inputs and ports {$ports}"
    }
    lappend registers [lindex $flops 0]
    if {[llength $registers] > $limit} {
      cannot_run "chain $chain loops"
    }
    set net [[[lindex $flops 0] findITerm Q] getNet]
    if {$net eq "NULL"} {
      cannot_run "[[lindex $flops 0] getName] of chain $chain has no Q net"
    }
  }
  if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
    cannot_run "chain $chain from scan_in\[$chain\] ends at [lindex $ports 0]"
  }
  puts $lengths "$chain [llength $registers] [[lindex $registers 0] getName] [[lindex $registers end] getName]"
  incr chained [llength $registers]
}
close $lengths
if {$chain == 0} {
  cannot_run "the design has no scan_in ports"
}

set scan_registers 0
foreach inst [$block getInsts] {
  incr scan_registers [is_scan_register $inst]
}
puts "chains $chain, $chained of $scan_registers scan registers"

write_verilog $::env(SCAN_NETLIST)
