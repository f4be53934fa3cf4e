# Iris-RDU partition (rdu_part), placed four times under iris_rdu: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells, since synthesis settings alone move the count by half
cells = 44000

# 3% at 1.25 times virus power is 2.4% at virus power, since static drop is linear in current.
# The levels' drops add: 0.6% here and 1.8% at the top.
[limits]
ir_drop_pct = 0.6

# Partitions route and carry their grid on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Virus power of each SRAM, counted whatever its activity
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

# Main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline at RTL freeze: 56% utilization of the frozen partition gives a 142.56 x 106.92 um core
# in a 144.72 x 109.08 um die (15,786 um2)
[[goal]]
figure = "die_area_um2"
max = 15800
