yosys -import
package require json

set top $::env(DESIGN)
set out $::env(BUILD_DIR)
set cell_lib $::env(LIB_SLOW)
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_IOPad*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# kit cells and the SRAM as black boxes
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -lib $lib
}

# elaborate with one module per instance, so that every cell keeps its instance path
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse synthesis per module
synth -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# register names from the wires they drive
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops and logic to the slow corner
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# map for delay against the clock period; no buffering, which repair_design does on placed wires
abc -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS) \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"
setundef -zero
splitnets
opt_clean -purge

# public names inside each module, then instance names without brackets
yosys rename -enumerate -pattern _%_ c:*
set modules {}
foreach entry [split [tee -q -s result.string select -list *] "\n"] {
  if {$entry ne "" && [string first "/" $entry] < 0} {
    lappend modules $entry
  }
}
set paths [dict create $top $top]
foreach module $modules {
  set separator [string first "\$" $module]
  if {$separator > 0} {
    dict set paths [string range $module [expr {$separator + 1}] end] $module
  }
}
set hierarchy [open $out/hierarchy.tsv w]
foreach path [lsort [dict keys $paths]] {
  if {$path eq $top} {
    continue
  }
  set parent ""
  dict for {candidate module} $paths {
    if {[string first "$candidate." $path] == 0 && [string length $candidate] > [string length $parent]} {
      set parent $candidate
    }
  }
  set name [string range $path [expr {[string length $parent] + 1}] end]
  set clean [string map {[ _ ] _} $name]
  if {$clean ne $name} {
    yosys cd [dict get $paths $parent]
    yosys rename $name $clean
    yosys cd
  }
  set module [dict get $paths $path]
  set flat_path [string map {[ _ ] _} [string range $path [expr {[string length $top] + 1}] end]]
  puts $hierarchy "$flat_path\t[string range $module 0 [expr {[string first "\$" $module] - 1}]]"
}
close $hierarchy

flatten -noscopeinfo
opt_clean -purge

# cells of generate blocks in the top keep an index in brackets: bracket-free like the instances
foreach entry [split [tee -q -s result.string select -list c:*] "\n"] {
  set name [string range $entry [expr {[string first "/" $entry] + 1}] end]
  set clean [regsub -all {\[([0-9]+)\]\.} $name {_\1_.}]
  if {$clean ne $name} {
    yosys cd $top
    yosys rename $name $clean
    yosys cd
  }
}
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
opt_clean -purge

tee -o $out/synth_check.txt check
check -assert -mapped

# cell count without buffers and ties
set liberty_args [list -liberty $cell_lib]
foreach lib $::env(MACRO_LIBS_SLOW) {
  lappend liberty_args -liberty $lib
}
tee -q -o $out/synth_stat.json stat -json {*}$liberty_args
set statistics [json::json2dict [read [open $out/synth_stat.json]]]
set counts [dict get $statistics modules "\\$top" num_cells_by_type]
set area_of [dict create]
set library [read [open $cell_lib]]
foreach {match name area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} $library] {
  dict set area_of $name $area
}
set all 0
set kept 0
set kept_area 0.0
set report [open $out/synth_stat.txt w]
puts $report [format "%-28s %8s %12s" cell count area_um2]
foreach type [lsort [dict keys $counts]] {
  set count [dict get $counts $type]
  set area [expr {[dict exists $area_of $type] ? $count * [dict get $area_of $type] : 0.0}]
  puts $report [format "%-28s %8d %12.1f" $type $count $area]
  incr all $count
  if {![regexp {^sg13g2_(buf_|tie)} $type] && [dict exists $area_of $type]} {
    incr kept $count
    set kept_area [expr {$kept_area + $area}]
  }
}
puts $report ""
puts $report "cells $all"
puts $report [format "standard cells without buffers and ties %d, area %.0f um2" $kept $kept_area]
close $report
log "standard cells without buffers and ties: $kept"

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
