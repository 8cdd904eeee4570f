# The platform's wire values are nominal. Sign-off extracts the slow corner with 12% more capacitance
# and the fast one with 12% less, so each corner's estimate takes the same scale and repair aims at the
# parasitics that sign-off will read.
source $::env(PLATFORM_DIR)/setRC.tcl

set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $file]
close $file

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {- layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {- kind resistance capacitance} [regexp -all -inline -line {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
