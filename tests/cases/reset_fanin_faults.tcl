set original $::env(CHECK_DESIGN)
set check [file normalize [file join [file dirname [info script]] .. .. flow check_reset_fanin.tcl]]
set folder [file normalize [file join [file dirname [info script]] .. .. build own-checks reset_fanin faults]]
file mkdir $folder
set failures 0

proc run_check {design} {
  set ::env(CHECK_DESIGN) $design
  try {
    set output [exec openroad -no_splash -exit $::check 2>@1]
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

# faults
proc writer_clear_from_rst_n {block} {
  set flop [find_inst $block {^u_writer[./]table_write_reg$}]
  reconnect [$flop findITerm RESET_B] [[$block findBTerm rst_n] getNet]
}

proc writer_clear_from_port_reset {block} {
  set flop [find_inst $block {^u_writer[./]table_address\\?\[0\\?\]_reg$}]
  set port_flop [find_inst $block {^u_ingress[./]pt_ready_reg$}]
  reconnect [$flop findITerm RESET_B] [[$port_flop findITerm RESET_B] getNet]
}

proc pt_ready_drives_write_enable {block} {
  set macro [find_inst $block {^g_bank_2_[./]u_range_bank[./]u_set1[./]u_macro$}]
  set port_flop [find_inst $block {^u_ingress[./]pt_ready_reg$}]
  reconnect [$macro findITerm A_WEN] [[$port_flop findITerm Q] getNet]
}

proc core_synchronizer_cleared {block} {
  set flop [find_inst $block {^u_reset[./]u_core_sync[./]second_stage_reg$}]
  reconnect [$flop findITerm RESET_B] [[$block findBTerm rst_n] getNet]
}

# The core reset mux then passes rst_n in func mode.
proc test_mux_swapped {block} {
  set flop [find_inst $block {^u_reset[./]u_core_sync[./]second_stage_reg$}]
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0"} {
      set mux [$iterm getInst]
    }
  }
  set functional [[$mux findITerm A0] getNet]
  set test [[$mux findITerm A1] getNet]
  reconnect [$mux findITerm A0] $test
  reconnect [$mux findITerm A1] $functional
}

set faults {
  writer_clear_from_rst_n {{u_writer.table_write_reg is cleared by the rst_n pin directly}}
  writer_clear_from_port_reset {{table_address.*0.*_reg .* is cleared by the port reset synchronizer}}
  pt_ready_drives_write_enable {{port-reset flop u_ingress.pt_ready_reg \(drives pt_ready\) .* such as g_bank_2_.u_range_bank.u_set1.u_macro/A_WEN}}
  core_synchronizer_cleared {{core reset synchronizer u_reset.u_core_sync.second_stage_reg is cleared by the rst_n pin}}
  test_mux_swapped {{u_writer.table_write_reg is cleared by the rst_n pin directly}}
}

proc expect {name status output patterns} {
  set missing [lmap pattern $patterns {expr {[regexp -line "^VIOLATION .*$pattern" $output] ? [continue] : $pattern}}]
  if {$status == 0 || ![regexp -line {^RESET FANIN FAIL: [0-9]+ violations$} $output] || [llength $missing] > 0} {
    puts "FAIL  $name: exit $status, not reported: [join $missing {; }]"
    incr ::failures
  } else {
    puts "PASS  $name: exit $status, [regexp -all -line {^VIOLATION} $output] violations"
  }
}

proc expect_cannot_run {name design} {
  lassign [run_check $design] status output
  if {$status == 0 || ![regexp -line {^RESET FANIN FAIL: cannot run: (.*)$} $output -> message]} {
    puts "FAIL  $name: exit $status without a cannot-run message"
    incr ::failures
  } else {
    puts "PASS  $name: exit $status, $message"
  }
}

# The faults are made on databases. A netlist is linked once and saved as one.
lassign [run_check $original] status baseline
if {$status != 0 || ![regexp -line {^RESET FANIN PASS$} $baseline]} {
  puts "FAIL  the check does not pass on $original (exit $status)"
  incr failures
}
set start $original
if {[file extension $original] ne ".odb"} {
  set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $stdcell_dir/lef/sg13g2_tech.lef
  read_lef $stdcell_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
  read_verilog $original
  link_design rcal
  set start [file join $folder linked.odb]
  write_db $start
}

foreach {edit patterns} $faults {
  set database [odb::dbDatabase_create]
  odb::read_db $database $start
  $edit [[$database getChip] getBlock]
  set copy [file join $folder $edit.odb]
  odb::write_db $database $copy
  odb::dbDatabase_destroy $database
  lassign [run_check $copy] status output
  expect $edit $status $output $patterns
}

# inputs on which the check cannot run
set empty [file join $folder empty.v]
close [open $empty w]
set bare [file join $folder bare.v]
set file [open $bare w]
puts $file "module rcal(input clk, output q);\n  assign q = clk;\nendmodule"
close $file
expect_cannot_run missing_file [file join $folder missing.odb]
expect_cannot_run empty_file $empty
expect_cannot_run no_macros $bare

if {$failures > 0} {
  puts "RESET FANIN FAULTS FAIL: $failures cases not caught, copies kept in $folder"
  exit 1
}
file delete -force $folder
puts "RESET FANIN FAULTS PASS"
