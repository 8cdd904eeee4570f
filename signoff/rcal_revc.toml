# Revision C: revision B's final database with the reflectivity rounded to nearest. Constraints, grid and
# feed points are revision B's.
include = ["signoff/rcal_revc.limits.toml", "signoff/rcal_sources.toml"]
design = "design_revc.json"
patience = 4

# Revision C is proved equal to the netlist synthesized from the patched RTL.
[files]
synth = "build/rcal_revc/synth.v"
odb = "build/rcal_revc/final.odb"
gds = "build/rcal_revc/final.gds"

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

# The ECO adds the rounding logic of each lane's output stage. Revision B's clock tree, outline, pins
# and ports stay exactly as they are.
[frozen]
start = "build/rcal_revb/final.odb"
keep = ["clock_tree", "outline", "pins", "ports"]
reason = "a change of function in each lane's output stage, whose record register keeps its place"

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
