source flow/common.tcl
read_physical
read_libraries
read_db $::env(FINAL_DB)
set block [block]
set work $::env(FILL_WORK)

# The fill goes into a copy of the database as wires of one ground net, so that the extraction counts
# every signal wire's coupling to it as capacitance to ground. The fill floats in the layout, so this
# bounds its load from above.
if {$::env(FILL_STEP) eq "extract"} {
  set net [odb::dbNet_create $block FILL_LOAD]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set tech [[ord::get_db] getTech]
  set file [open $work/shapes.txt]
  while {[gets $file line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $work/with_fill.spef
  exit
}

# timing in the functional mode, with the final parasitics or those with fill, scaled as the finishing stage scales them
set ::clock_tree_built 1
source_sdc $::env(FILL_SDC)
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $::env(FILL_SPEF) > $work/$corner.spef
  read_spef -corner $corner $work/$corner.spef
}
puts [format "%-12s setup WNS %.3f ns, TNS %.2f ns (slow); hold WNS %.3f ns (fast)" $::env(FILL_NAME) \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -fields {cap slew fanout} > $work/$::env(FILL_NAME)_setup.txt
