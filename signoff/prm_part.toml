# Tagus-PRM partition sign-off
include = "signoff/prm_part.limits.toml"
design = "designs/prm_part.json"

[files]
synth = "build/prm_part/synth.v"
def = "build/prm_part/final.def"
gds = "build/prm_part/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/prm_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prm_part.shift.sdc"]

# partition budgets: one cycle of channel split between top and partition
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "claim_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
