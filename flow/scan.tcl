source flow/common.tcl

load_stage floorplan
source_sdc $::env(SDC_FUNC)

# scan flops in place of plain ones, ahead of the power grid (scan_replace fails once the grid exists on this kit)
set plain [dict create]
foreach inst [[block] getInsts] {
  if {[is_register $inst]} {
    dict incr plain [[$inst getMaster] getName]
  }
}
scan_replace

set swapped [dict create]
set unswapped {}
foreach inst [[block] getInsts] {
  if {[is_register $inst]} {
    set master [[$inst getMaster] getName]
    dict incr swapped $master
    if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
      lappend unswapped [$inst getName]
    }
  }
}
if {[llength $unswapped] > 0} {
  error "[llength $unswapped] registers have no scan twin, [lindex $unswapped 0] among them"
}

set file [open $reports/scan_swap.txt w]
puts $file "before: $plain"
puts $file "after: $swapped"
close $file

write_db $out/scan.odb
