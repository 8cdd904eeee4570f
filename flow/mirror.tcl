source flow/common.tcl

# Cells are mirrored in a session of their own that starts from the clock tree stage's database on
# disk. Run at the end of that stage, the same step mirrored one or the other of two chained clock
# delay buffers between runs from identical inputs, depending on what the session had done before.
read_physical
read_db $::env(BUILD_DIR)/cts_tree.odb
optimize_mirroring
write_db $::env(BUILD_DIR)/cts.odb
