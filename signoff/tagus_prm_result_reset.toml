# Tagus-PRM top-level sign-off, release 1.2 result reset ECO
include = "signoff/tagus_prm.limits.toml"
design = "designs/tagus_prm_result_reset.json"
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/tagus_prm_result_reset/synth/tagus_prm.v"
def = "build/tagus_prm_result_reset/layout/final.def"
gds = "build/tagus_prm_result_reset/layout/final.gds"

# the ECO starts from the routed and filled release 1.1 top
[frozen]
start = "build/tagus_prm/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the released layout: the new cells go into sites freed by taking out the fill, which is put back after routing"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "prm_part"
lef = "build/prm_part/views/prm_part.lef"
gds = "build/prm_part/layout/final.gds"
lib = { slow = "build/prm_part/views/prm_part_slow.lib", typical = "build/prm_part/views/prm_part_typical.lib", fast = "build/prm_part/views/prm_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tagus_prm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tagus_prm.shift.sdc"]

# scan ports carry no function data, so they get a nominal budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# scan shift from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is an asynchronous input, synchronized by two clk flops for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_rst_n"]
modes = ["func"]
reason = "the control reset is an asynchronous input, synchronized by two ctl_clk flops for assertion and release"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# release 1.1 outline, derived from the strips in the plan's section "Top"
[[goal]]
figure = "die_area_um2"
max = 175000

# the ECO's own bounds, twice the cells and nets that the plan derives
[[goal]]
figure = "cells_added"
max = 328

[[goal]]
figure = "nets_rerouted"
max = 640

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# a lost reset on the port register: the release 1.1 result stage in the patched copy
[[fault]]
name = "result_reset_lost"
build = "cp rtl/prm_result_stage.sv build/eco/src/rtl/prm_result_stage.sv"
fails = "bench"
