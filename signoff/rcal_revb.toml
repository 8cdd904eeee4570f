# Revision B: revision A's final database with the record interface on the north edge. The grid is
# revision A's, so its feed points are too.
include = ["signoff/rcal_revb.limits.toml", "signoff/rcal_sources.toml"]
design = "design.json"
patience = 4

# Revision B is proved equal to revision A's synthesized netlist, since the RTL is unchanged.
[files]
synth = "build/rcal/synth.v"
odb = "build/rcal_revb/final.odb"
gds = "build/rcal_revb/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rcal_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcal_shift.sdc"]

# scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# The ECO buffers the record and credit wires and moves their pins. Everything else that revision A
# built stays as it is: the logic up to buffers, the clock tree, the outline and the other pins.
[frozen]
start = "build/rcal/final.odb"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["rec_valid*", "rec_data*", "rec_credit*"]
reason = "the record outputs and credit inputs move from the east edge to the north edge, as revision B's floorplan requires"

# cells added, resized, moved or removed by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 1500

# crossings between clk and regclk, all inside the register port bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_reg", "u_bridge.done_reg", "u_bridge.alive_reg"]
reason = "request, done and clk-domain alive levels of the register port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_write_reg", "u_bridge.access_address[*]_reg", "u_bridge.access_wdata[*]_reg"]
reason = "request fields are held while the request level is high, and the clk side reads them only after its synchronized copy of that level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data[*]_reg"]
reason = "read data is held from the done level until the next access, and the regclk side takes it only after its synchronized copy of done"

# resets, asserted asynchronously and released through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_port_sync.stage[*]_reg"]
modes = ["func"]
reason = "rst_n is released through the clk domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_bridge.u_reg_reset.stage[*]_reg"]
modes = ["func"]
reason = "reg_rst_n is released through the regclk domain's two-flop reset synchronizer"
