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

# Ports that the specification leaves without function
[[allow]]
what = "unread_input"
names = ["axi*_araddr[32]", "axi*_araddr[33]", "axi*_araddr[34]", "axi*_araddr[35]", "axi*_araddr[36]", "axi*_araddr[37]", "axi*_araddr[38]", "axi*_araddr[39]", "axi*_araddr[40]", "axi*_araddr[41]", "axi*_araddr[42]", "axi*_araddr[43]", "axi*_araddr[44]", "axi*_araddr[45]", "axi*_araddr[46]", "axi*_araddr[47]", "axi*_araddr[48]", "axi*_araddr[49]", "axi*_araddr[50]", "axi*_araddr[51]", "axi*_araddr[52]", "axi*_araddr[53]", "axi*_araddr[54]", "axi*_araddr[55]", "axi*_araddr[56]", "axi*_araddr[57]", "axi*_araddr[58]", "axi*_araddr[59]", "axi*_araddr[60]", "axi*_araddr[61]", "axi*_araddr[62]", "axi*_araddr[63]"]
reason = "address bits 63 to 32 select the stack and the block upstream and are not decoded (specification, section Address map and transaction)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "only CONTROL[3:0] is writable, and every other register bit reads 0 (interface, section Register port)"

[[allow]]
what = "constant_output"
names = ["axi*_rresp[0]"]
reason = "the block answers with OKAY (0) or SLVERR (2) only, so the low bit of rresp is always 0 (specification, section Address map and transaction)"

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

# SRAMs: Liberty views without internal and leakage power, as for the partition
[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/kit/fakeregfile_64x64.lib", typical = "build/kit/fakeregfile_64x64.lib", fast = "build/kit/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/kit/fakeram7_64x256.lib", typical = "build/kit/fakeram7_64x256.lib", fast = "build/kit/fakeram7_64x256.lib" }
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kit/fakeram_256x64.lib", typical = "build/kit/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64.lib" }
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/kit/fakeram7_256x32.lib", typical = "build/kit/fakeram7_256x32.lib", fast = "build/kit/fakeram7_256x32.lib" }
model = ["sim/macros/fakeram7_256x32.sv"]

# Power over the steady window of the virus workload
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Port rates of the skid registers. The testbench above is locked, and it already has the twelve
# runs that a bench may have, so these checks are a bench of their own. Sign-off counts it for
# mutants and coverage, not at a release.
[[extra_bench]]
top = "iris_rdu_rate_tb"
files = ["tb/rdu_tb_pkg.sv", "tb/rdu_reference_model.sv", "tb/rdu_axi_client.sv", "tb/rdu_mc_model.sv", "tb/rdu_mc_link_checker.sv", "tb/rdu_reg_host.sv", "tb/iris_rdu_rate_tb.sv"]
plusargs = ["+test=accept +seed=21", "+test=stream +seed=22"]
