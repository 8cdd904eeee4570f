# The clock root buffer swapped for the weakest buffer, with half a picofarad more on its net, must
# fail the insertion delay check.
set root [get_cells clock_root]
if {[llength $root] != 1} {
  puts "INSERTION FAIL: no clock_root buffer to weaken"
  exit 1
}
replace_cell $root sg13g2_buf_1
set_load 0.5 [get_nets -of_objects [get_pins clock_root/X]]
