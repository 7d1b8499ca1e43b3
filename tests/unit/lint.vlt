`verilator_config

// kit cell models
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN

// constants shared with the top level
lint_off -rule UNUSEDPARAM -file "*/prm_pkg.sv"

// entries above ENTRIES - 1 when the block is built smaller
lint_off -rule UNUSEDSIGNAL -file "*/prm_flags.sv" -match "*'claim_hot'\[255:*"
lint_off -rule UNUSEDSIGNAL -file "*/prm_flags.sv" -match "*'post_hot'\[255:*"
lint_off -rule UNUSEDSIGNAL -file "*/prm_find_first.sv" -match "*'candidates'\[255:*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/prm_plane.sv" -match "*cmd_wild*"
