source flow/common.tcl

# one mode's constraints on the placed, stitched design
load_stage $::env(STAGE)
source_sdc $::env(MODE_SDC)
check_constraints $::env(MODE)
puts "mode $::env(MODE): constraints match and every endpoint is constrained"
