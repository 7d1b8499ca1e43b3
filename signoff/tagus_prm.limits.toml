# Tagus-PRM top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the 10,000-instance estimate
cells = 20000

[limits]
# 3% per rail in total, 1% inside the partition and 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.4
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# header and post interfaces: the receive pipeline is adjacent
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# result interface: the completion engine is farther away
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# register file on the control clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# outline of the 2 x 2 partition array with its 12 um channels and the two strips, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 194000

# sustained posted-and-matched messages, millions per second
[[goal]]
figure = "bench_match_rate_mps"
min = 166.0

# back-to-back unmatched headers, millions per second
[[goal]]
figure = "bench_miss_rate_mps"
min = 830.0

# header accepted to result valid, without contention
[[goal]]
figure = "bench_hdr_latency_cycles"
max = 9
