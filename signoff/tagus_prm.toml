# Tagus-PRM top-level sign-off
include = ["signoff/tagus_prm.limits.toml", "signoff/tagus_prm_1ghz.limits.toml"]
design = "designs/tagus_prm.json"
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/tagus_prm/synth/tagus_prm.v"
def = "build/tagus_prm/layout/final.def"
gds = "build/tagus_prm/layout/final.gds"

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

# power on the workload at 1 GHz: release 1.5's goal of 217.0 mW, from the plan's
# section "Power", times 1.2 for the faster clock
[[goal]]
figure = "power_mw"
max = 260.4

# a lost reset on the result data register: the release 1.1 result stage
[[fault]]
name = "result_reset_lost"
build = "cp tests/cases/prm_result_stage_no_data_reset.sv rtl/prm_result_stage.sv"
fails = "bench"

# a descriptor SRAM's clock gate stuck open: only power changes, so the SRAM clock bench must see it
[[fault]]
name = "desc_clock_stuck_on"
build = "cp tests/cases/prm_desc_store_clock_on.sv rtl/prm_desc_store.sv"
command = "bash tests/unit/run_sram_clock.sh"
says = "extra edge"
