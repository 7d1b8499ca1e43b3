# Result reset ECO settings

# Outputs whose port registers take the reset
set eco_output_pattern {^res_(hit|index|msg_id|desc)(\[|$)}

# Cells that pass a signal through unchanged or inverted
set eco_repeater_pattern {^(BUF|INV|HB)}

# The core reset synchronizer's flops
set eco_reset_first_flop {u_core_reset_sync.stage1_q$_DFF_P_}
set eco_reset_flop {u_core_reset_sync.stage2_q$_DFF_P_}

# One leaf buffer drives at most this many gates, on about 30 um of wire
set eco_leaf_fanout 20
set eco_leaf_buffer BUFx4_ASAP7_75t_R
set eco_trunk_buffer BUFx6f_ASAP7_75t_R
# The gate sits on the res_ready path into the port registers, so it is LVT
set eco_gate AND2x2_ASAP7_75t_L
