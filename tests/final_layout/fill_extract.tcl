foreach file [list $::env(FINAL_DB) $::env(FILL_SHAPES)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FILL TIMING FAIL: $file is missing or empty"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# The fill goes into the database as the wires of one ground net, so that the extraction counts each
# signal wire's coupling to it as capacitance to ground. The fill floats in the layout, where that
# coupling is in series with the fill's own capacitance, so this bounds the load from above.
set net [odb::dbNet_create $block FILL_LOAD]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set tech [[ord::get_db] getTech]
set file [open $::env(FILL_SHAPES)]
set count 0
while {[gets $file line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  incr count
}
close $file
puts "$count fill rectangles on FILL_LOAD"

# the finishing stage's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
