# Iris-RDU top level (iris_rdu) with its four rdu_part partitions: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 15,000 cells of the top's own logic
cells = 30000

# 3% at 1.25 times virus power is 2.4% at virus power, since static drop is linear in current.
# The levels' drops add: 1.8% here and 0.6% inside each partition.
[limits]
ir_drop_pct = 1.8

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Virus power of each reorder SRAM, counted whatever its activity
[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

# Main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Scan shift, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Client AXI4 read ports: the NoC is far
[[timing.port]]
name = ["axi*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
load_ff = 10.0

# Memory-controller ports: the controller is adjacent
[[timing.port]]
name = ["mc*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 4.0

# Register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 5.0

# Every port in scan shift, at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 5.0

# Any other port in func (scan and test pins), and every port's driver
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained read bandwidth of the workload, in 256-bit beats per cycle over all four clients
[[goal]]
figure = "bench_read_beats_per_cycle"
min = 3.8

# Cycles from the top's ingress register to the controller command port for an uncontended miss
[[goal]]
figure = "bench_miss_latency_cycles"
max = 12

# Outline of the frozen design (run T7): four partitions in a row with 10 um channels, the controller strip below
# them and the 80 um top band above them, 619.06 x 194.40 um (120,345 um2); a ceiling
[[goal]]
figure = "die_area_um2"
max = 120400
