# the supply feed points are generated from the power grid by make power-sources
include = ["signoff/rcal.limits.toml", "signoff/rcal_sources.toml"]
design = "design.json"
patience = 4

# the database to judge; a placed one can stand in while working on the constraints
[vars]
stage = "final"

[files]
synth = "build/rcal/synth.v"
odb = "build/rcal/$stage.odb"
gds = "build/rcal/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcal_shift.sdc"]

# scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched after global placement"

# power and IR drop over the settled stretch of the sustained burst, as the specification defines it
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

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
