# prm_part functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The plane macros have a typical view only, so their own delays get a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan enable is low in function, which also closes the clock gate's test enable.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en cmd_* claim_* scan_in*}]
set_load 4 [get_ports {cand_* scan_out*}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command and claim inputs
set_input_delay {*}$outside -max 500 [get_ports {cmd_* claim_*}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_* claim_*}]

# Reset input, from the top's synchronizer flop through its buffer tree
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Candidate outputs
set_output_delay {*}$outside -max 600 [get_ports cand_*]
set_output_delay {*}$outside -min 0 [get_ports cand_*]

# Scan chain ends, which the chains also use in function
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
