# prm_part scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# Scan enable is high for the whole shift, which selects the scan inputs and opens the clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en cmd_* claim_* scan_in*}]
set_load 4 [get_ports {cand_* scan_out*}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports keep their share of the shift cycle
set_input_delay {*}$outside -max 5000 [get_ports {rst_n cmd_* claim_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cmd_* claim_*}]
set_output_delay {*}$outside -max 5000 [get_ports cand_*]
set_output_delay {*}$outside -min 0 [get_ports cand_*]
