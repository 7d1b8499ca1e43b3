# Tagus-PRM partition sign-off
include = ["signoff/prm_part.limits.toml", "signoff/prm_part_1ghz.limits.toml"]
design = "designs/prm_part.json"

[files]
synth = "build/prm_part/synth/prm_part.v"
def = "build/prm_part/layout/final.def"
gds = "build/prm_part/layout/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# the top's descriptor macro, for the bench, which tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the partition alone at its own ports, with lookups and clears that carry cmd_sel high, which the
# top's scheduler never issues (mutant 91: plane 7's targeted stuck at 1), and clears in the cycle
# after a lookup with every entry posted (run signoff-11's survivor 16: one entry's flag logic blind
# to the clear); the plane macro's model comes from the [[macro]] entry above
[[extra_bench]]
top = "prm_part_tb"
files = ["tests/part/prm_part_tb.sv"]
plusargs = ["+test=select", "+test=basic", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=clear_edge"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/prm_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prm_part.shift.sdc"]

# every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# partition budgets: one cycle of channel split between top and partition
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "claim_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]

# scan shift from the tester, half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# power on the workload at 1 GHz: release 1.5's goal of 48.5 mW, from the plan's section
# "Power", times 1.2 for the faster clock
[[goal]]
figure = "power_mw"
max = 58.2

# a plane SRAM's clock gate stuck open: only power changes, so the SRAM clock bench must see it
[[fault]]
name = "plane_clock_stuck_on"
build = "cp tests/cases/prm_plane_clock_on.sv rtl/prm_plane.sv"
command = "bash tests/unit/run_sram_clock.sh"
says = "extra edge"

# a plane SRAM's clock gate stuck shut: lookups and updates are lost
[[fault]]
name = "plane_clock_lost"
build = "cp tests/cases/prm_plane_clock_off.sv rtl/prm_plane.sv"
fails = "bench"
