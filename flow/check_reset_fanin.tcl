proc cannot_run {message} {
  puts "RESET FANIN FAIL: cannot run: $message"
  exit 1
}

# the design, a Verilog netlist or an OpenROAD database
if {![info exists ::env(CHECK_DESIGN)] || $::env(CHECK_DESIGN) eq ""} {
  cannot_run "CHECK_DESIGN names no netlist or database"
}
set design $::env(CHECK_DESIGN)
if {![file isfile $design] || [file size $design] == 0} {
  cannot_run "$design is missing or empty"
}
if {![info exists ::env(PDK_ROOT)]} {
  cannot_run "PDK_ROOT is not set"
}
set top [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "rcal"}]
set sram_cell RM_IHPSG13_1P_256x48_c2_bm_bist
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

try {
  read_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $stdcell_dir/lef/sg13g2_tech.lef
    read_lef $stdcell_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_cell.lef
    read_verilog $design
    link_design $top
  }
} on error {message} {
  cannot_run "reading $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  cannot_run "$design holds no instances"
}

# A Liberty function with pin names replaced by 0 or 1, as a Tcl expression.
proc evaluate {function values} {
  set text [string map {* " && " + " || "} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $values &]} text
  return [expr [subst $text]]
}

# cell kinds by master: macro, register, tie, buffer, logic or other
set kinds [dict create]

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set kind [list other {} {} {}]
  set library_cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set kind [list macro {} {} {}]
  } elseif {$library_cell ne ""} {
    set inputs {}
    set outputs {}
    set iterator [$library_cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      switch [get_property $port direction] {
        input {lappend inputs [$port bus_name]}
        output {lappend outputs [$port bus_name] [$port function]}
      }
    }
    $iterator finish
    if {[llength $outputs] == 2} {
      lassign $outputs output function
      if {[string match *IQ* $function]} {
        set kind [list register $inputs $output $function]
      } elseif {$function in {0 1}} {
        set kind [list tie $inputs $output $function]
      } elseif {[llength $inputs] == 1 && $function eq [lindex $inputs 0]} {
        set kind [list buffer $inputs $output $function]
      } elseif {$function ne ""} {
        set kind [list logic $inputs $output $function]
      }
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

# drivers of a net: instance terminals, or the name of an input port
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc single_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set found [drivers $net]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# the net behind any buffers
proc through_buffers {net} {
  while {[set driver [single_driver $net]] ne "" && [string match _*_p_odb__dbITerm $driver]} {
    set inst [$driver getInst]
    lassign [kind_of $inst] kind inputs
    if {$kind ne "buffer"} {
      break
    }
    set net [input_net $inst [lindex $inputs 0]]
  }
  return $net
}

proc is_port_net {net port} {
  set net [through_buffers $net]
  return [expr {$net ne "NULL" && [single_driver $net] eq $port}]
}

# The input that a cell passes on when its test_mode input is 0, or "".
proc functional_input {inst} {
  lassign [kind_of $inst] kind inputs output function
  set select ""
  foreach pin $inputs {
    if {[is_port_net [input_net $inst $pin] test_mode]} {
      set select $pin
    }
  }
  if {$select eq ""} {
    return ""
  }
  set others [lsearch -all -inline -exact -not $inputs $select]
  foreach candidate $others {
    set rest [lsearch -all -inline -exact -not $others $candidate]
    set passes 1
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
      set values [dict create $select 0 $candidate [expr {$code & 1}]]
      set bit 1
      foreach pin $rest {
        dict set values $pin [expr {($code >> $bit) & 1}]
        incr bit
      }
      if {[evaluate $function $values] != [dict get $values $candidate]} {
        set passes 0
        break
      }
    }
    if {$passes} {
      return $candidate
    }
  }
  return ""
}

proc core_stage {name stage} {
  return [regexp "^u_reset\[./\]u_core_sync\[./\]${stage}_stage(_reg)?(\\\[0\\\])?$" $name]
}

proc port_stage {name} {
  return [regexp {^u_reset[./]u_port_sync[./]stage(_|\\?\[)1} $name]
}

# Where a clear comes from in func mode: {core|port|rst_n|none|other detail}. Only buffers and one
# cell that passes its other input while test_mode is 0 may lie between the source and the pin.
set sources [dict create]

proc clear_source {net {muxed 0}} {
  if {[dict exists $::sources $net,$muxed]} {
    return [dict get $::sources $net,$muxed]
  }
  set driver [single_driver $net]
  if {$net eq "NULL"} {
    set source {other "an unconnected pin"}
  } elseif {$driver eq ""} {
    set source [list other "net [$net getName] with [llength [drivers $net]] drivers"]
  } elseif {![string match _*_p_odb__dbITerm $driver]} {
    set source [expr {$driver eq "rst_n" ? {rst_n "the rst_n pin directly"} : [list other "the pin $driver"]}]
  } else {
    set inst [$driver getInst]
    set name [$inst getName]
    lassign [kind_of $inst] kind inputs output function
    switch $kind {
      buffer {
        set source [clear_source [input_net $inst [lindex $inputs 0]] $muxed]
      }
      tie {
        set source [expr {$function ? {none "tied inactive"} : [list other "$name, tied active"]}]
      }
      register {
        if {[core_stage $name second]} {
          set source [list core $name]
        } elseif {[port_stage $name]} {
          set source [list port "the port reset synchronizer $name"]
        } else {
          set source [list other "register $name"]
        }
      }
      logic {
        set pin [expr {$muxed ? "" : [functional_input $inst]}]
        if {$pin eq ""} {
          set source [list other "logic cell $name ([[$inst getMaster] getName])"]
        } else {
          set source [clear_source [input_net $inst $pin] 1]
        }
      }
      default {
        set source [list other "$kind cell $name"]
      }
    }
  }
  dict set ::sources $net,$muxed $source
  return $source
}

proc register_clear {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return {none "no asynchronous clear"}
  }
  return [clear_source [$iterm getNet]]
}

# Register startpoints of the combinational fan-in of a net. Ports, macro outputs and constants
# end the cone too.
proc fanin_registers {net} {
  set registers {}
  set visited [dict create $net 1]
  set pending [list $net]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    foreach driver [drivers $net] {
      if {![string match _*_p_odb__dbITerm $driver]} {
        dict set ::cone_ports $driver 1
        continue
      }
      set inst [$driver getInst]
      lassign [kind_of $inst] kind inputs
      switch $kind {
        register {
          lappend registers $inst
        }
        macro {
          dict set ::cone_macros [$inst getName] 1
        }
        buffer - logic {
          foreach pin $inputs {
            set next [input_net $inst $pin]
            if {$next ne "NULL" && ![dict exists $visited $next]} {
              dict set visited $next 1
              lappend pending $next
            }
          }
        }
        tie {}
        default {
          lappend ::violations "[$inst getName] ([[$inst getMaster] getName]) drives a net in the fan-in of a checked pin"
        }
      }
    }
  }
  return $registers
}

set violations {}
set cone_ports [dict create]
set cone_macros [dict create]

# pins that can change a stored word or start an access, and the clock gate enables
set checked_pins {}
set macro_count 0
set gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_cell} {
    incr macro_count
    set families [dict create]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^A_(MEN|WEN|ADDR|BM|DIN)(\[[0-9]+\])?$} $pin -> family]} {
        dict incr families $family
        lappend checked_pins $iterm
      }
    }
    if {[dict size $families] != 5} {
      cannot_run "[$inst getName] shows only [dict keys $families] of the MEN, WEN, ADDR, BM and DIN pins"
    }
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gate_count
    lappend checked_pins [$inst findITerm GATE]
  }
}
if {$macro_count == 0 || $gate_count == 0} {
  cannot_run "found $macro_count $sram_cell macros and $gate_count sg13g2_slgcp_1 clock gates"
}

# the core reset synchronizer itself
set stages [dict create]
foreach inst [$block getInsts] {
  foreach stage {first second} {
    if {[core_stage [$inst getName] $stage] && [lindex [kind_of $inst] 0] eq "register"} {
      dict set stages $stage $inst
    }
  }
}
if {[dict size $stages] != 2} {
  cannot_run "no two-flop core reset synchronizer u_reset.u_core_sync in $top"
}
set first [dict get $stages first]
set second [dict get $stages second]

# Its flops must have no clear of their own, or the core reset would assert between edges.
foreach inst [list $first $second] {
  lassign [register_clear $inst] category detail
  if {$category ne "none"} {
    lappend violations "core reset synchronizer [$inst getName] is cleared by $detail"
  }
}
if {[through_buffers [input_net $second D]] ne [[$first findITerm Q] getNet]} {
  lappend violations "[$second getName] does not take [$first getName]"
}
lassign [clear_source [input_net $first D]] category detail
if {$category ne "port"} {
  lappend violations "[$first getName] samples $detail, not the port reset"
}

# port-reset flops: those that drive pt_ready and rec_valid, and any other on the port reset
set port_flops [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(pt_ready|rec_valid(\[[0-9]+\])?)$} [$bterm getName]]} {
    continue
  }
  set driver [single_driver [through_buffers [$bterm getNet]]]
  if {$driver eq "" || ![string match _*_p_odb__dbITerm $driver] || [lindex [kind_of [$driver getInst]] 0] ne "register"} {
    cannot_run "no register drives [$bterm getName]"
  }
  dict set port_flops [$driver getInst] "drives [$bterm getName]"
}
foreach inst [$block getInsts] {
  if {[lindex [kind_of $inst] 0] eq "register" && [lindex [register_clear $inst] 0] eq "port"} {
    if {![dict exists $port_flops $inst]} {
      dict set port_flops $inst "drives no port"
    }
  }
}
if {[dict size $port_flops] == 0} {
  cannot_run "found no pt_ready or rec_valid register"
}

# cones
set reached [dict create]
foreach iterm $checked_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[$iterm getNet] eq "NULL"} {
    lappend violations "$pin is unconnected"
    continue
  }
  foreach inst [fanin_registers [$iterm getNet]] {
    dict lappend reached $inst $pin
  }
}

set counts [dict create core 0 none 0]
set unclear {}
set units [dict create]
dict for {inst pins} $reached {
  regexp {^[^./]+} [$inst getName] unit
  dict incr units $unit
  set pins [lsort -unique $pins]
  set where "the fan-in of [llength $pins] pins, such as [lindex $pins 0]"
  lassign [register_clear $inst] category detail
  dict incr counts $category
  if {[dict exists $port_flops $inst]} {
    lappend violations "port-reset flop [$inst getName] ([dict get $port_flops $inst]) is cleared by $detail and is in $where"
  } elseif {$category ni {core none}} {
    lappend violations "[$inst getName] is cleared by $detail and is in $where"
  } elseif {$category eq "none"} {
    lappend unclear "[$inst getName] ($detail)"
  }
}

puts "reset fan-in check of $design"
puts "pins checked        [llength $checked_pins] ($macro_count macros, $gate_count clock gate enables)"
puts "registers checked   [dict size $reached] ([dict get $counts core] on the core reset,\
  [dict get $counts none] without an asynchronous clear)"
puts "registers by unit   [join [lmap {unit count} [lsort -stride 2 $units] {list $unit $count}] {, }]"
puts "port-reset flops    [dict size $port_flops], none in the cones unless listed below"
puts "ports in the cones  [lsort [dict keys $cone_ports]]"
puts "macros in the cones [dict size $cone_macros]"
puts "core synchronizer   [$first getName], [$second getName]"

# A register without an asynchronous clear cannot move a pin between edges, so it is listed only.
foreach name $unclear {
  puts "NOTE  no asynchronous clear: $name"
}
foreach violation $violations {
  puts "VIOLATION  $violation"
}
if {[llength $violations] > 0} {
  puts "RESET FANIN FAIL: [llength $violations] violations"
  exit 1
}
puts "RESET FANIN PASS"
