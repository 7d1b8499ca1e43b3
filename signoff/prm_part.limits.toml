# Tagus-PRM partition: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the 26,000-instance estimate
cells = 52000

[limits]
# 3% per rail in total, 1% inside the partition and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# outline at the 54% starting utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 32700
