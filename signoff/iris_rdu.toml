# Iris-RDU top level: sign-off configuration that follows the implementation
include = ["signoff/iris_rdu.limits.toml", "signoff/iris_rdu.power_sources.toml"]
design = "design.json"

[files]
synth = "build/iris_rdu/synth.v"
odb = "build/iris_rdu/final.odb"
gds = "build/iris_rdu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iris_rdu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iris_rdu.func.sdc", "constraints/iris_rdu.shift.sdc"]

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
