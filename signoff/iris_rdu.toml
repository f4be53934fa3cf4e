# Iris-RDU top level: sign-off configuration that follows the implementation
include = ["signoff/iris_rdu.limits.toml", "signoff/iris_rdu.power_sources.toml"]
design = "design.json"
# The assembled block holds about 170,000 cells, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/iris_rdu/synth.v"
odb = "build/iris_rdu/final.odb"
gds = "build/iris_rdu/final.gds"

# Scan is stitched after synthesis by the flow's own script, so the netlists are compared with
# the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis (specification, section Scan)"

[[mode]]
name = "func"
sdc = ["constraints/iris_rdu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iris_rdu.func.sdc", "constraints/iris_rdu.shift.sdc"]

# Crossings between clk and reg_clk, all in the register port (specification, section Clocks)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.config_ack", "u_reg_port.config_loaded", "u_reg_port.config_request", "u_reg_port.main_ready", "u_reg_port.read_ack", "u_reg_port.read_request"]
reason = "request, acknowledge and status levels of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_data", "u_reg_port.read_select", "u_reg_port.config_hold"]
reason = "held data of the handshakes: stable while the request or acknowledge level that enables its capture is up"

# Raw reset pins into their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage_first", "u_reg_reset_sync.stage_second"]
modes = ["func"]
reason = "reg_rst_n asserts asynchronously and is released through a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.stage_first", "u_main_reset_sync.stage_second"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through a two-flop synchronizer on clk"

# The partition, hardened and placed four times, through its hand-off views. CI, which stops
# at placement, passes -D part_views=build/iris_rdu/abstract for views of the placed partition.
[vars]
part_views = "build/rdu_part/handoff"

[[macro]]
name = "rdu_part"
lef = "$part_views/rdu_part.lef"
gds = "build/rdu_part/handoff/rdu_part.gds"
lib = { slow = "$part_views/rdu_part_slow.lib", typical = "$part_views/rdu_part_typical.lib", fast = "$part_views/rdu_part_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# Power over the steady window of the virus workload
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
