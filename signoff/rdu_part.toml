# Iris-RDU partition: sign-off configuration that follows the implementation
include = "signoff/rdu_part.limits.toml"
design = "designs/rdu_part.json"

[files]
synth = "build/rdu_part/synth.v"
odb = "build/rdu_part/final.odb"
gds = "build/rdu_part/final.gds"

# Scan is stitched after synthesis by the flow's own script, so the netlists are compared with
# the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis (specification, section Scan)"

[[mode]]
name = "func"
sdc = ["constraints/rdu_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_part.func.sdc", "constraints/rdu_part.shift.sdc"]

# Port budgets, derived from the top's in the specification (Timing budget):
# controller ports 450 ps plus 50 ps of the top's feed-through buffers, north
# ports 60% of the period outside
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.6666]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift at 10 ns
[[timing.port]]
name = ["mc_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SRAMs: the kit's LEF, and Liberty views that `make kit-libs` writes from the kit's with
# internal and leakage power removed (flow/common/macro_liberty.py); each macro's specified
# virus power comes from [power] macro_mw of the limits instead. The kit has one Liberty view
# for each SRAM, so it stands at every corner.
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

# The reorder SRAM of the top, for the bench, which runs the partition where it stands
[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/kit/fakeregfile_64x64.lib", typical = "build/kit/fakeregfile_64x64.lib", fast = "build/kit/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

# Port rates of the skid registers, a bench of its own beside the locked one (see the top's
# configuration). The SRAM model is listed because sign-off gives an extra bench no macro model
# of the level above.
[[extra_bench]]
top = "iris_rdu_rate_tb"
files = [
  "rtl/rdu_pkg.sv",
  "rtl/rdu_sync.sv",
  "rtl/rdu_reset_sync.sv",
  "rtl/rdu_skid_buffer.sv",
  "rtl/rdu_round_robin.sv",
  "rtl/rdu_reorder_ram.sv",
  "rtl/rdu_ingress.sv",
  "rtl/rdu_request_switch.sv",
  "rtl/rdu_return_crossbar.sv",
  "rtl/rdu_reorder_buffer.sv",
  "rtl/rdu_event_counters.sv",
  "rtl/rdu_reg_port.sv",
  "rtl/iris_rdu.sv",
  "sim/macros/fakeregfile_64x64.sv",
  "tb/rdu_tb_pkg.sv",
  "tb/rdu_reference_model.sv",
  "tb/rdu_axi_client.sv",
  "tb/rdu_mc_model.sv",
  "tb/rdu_mc_link_checker.sv",
  "tb/rdu_reg_host.sv",
  "tb/iris_rdu_rate_tb.sv",
]
plusargs = ["+test=accept +seed=21", "+test=stream +seed=22"]
