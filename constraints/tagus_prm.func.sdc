# Tagus-PRM top, function mode

# clk
create_clock -name clk -period 1000 [get_ports clk]

# ctl_clk
# Divided from clk outside the block with rising edges aligned, so both
# clocks start at 0 and stay in one group.
create_clock -name ctl_clk -period 2000 [get_ports ctl_clk]

# margins
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The descriptor macros have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold scan_en low because nothing shifts in function mode.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ctl_outside [at_mean_arrival ctl_clk]

# header interface
set header_in [get_ports {hdr_valid hdr_key[*] hdr_msg_id[*]}]
set_input_delay {*}$core_outside -max 480 $header_in
set_input_delay {*}$core_outside -min 0 $header_in
set_output_delay {*}$core_outside -max 480 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# post interface
set post_in [get_ports {post_valid post_key[*] post_src_wild post_tag_wild post_desc[*]}]
set_input_delay {*}$core_outside -max 480 $post_in
set_input_delay {*}$core_outside -min 0 $post_in
set_output_delay {*}$core_outside -max 480 [get_ports post_ready]
set_output_delay {*}$core_outside -min 0 [get_ports post_ready]

# result interface
set result_out [get_ports {res_valid res_hit res_index[*] res_msg_id[*] res_desc[*]}]
set_input_delay {*}$core_outside -max 600 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 600 $result_out
set_output_delay {*}$core_outside -min 0 $result_out

# scan ports
# The tester drives and samples them only in shift, so in function mode they
# get a nominal 100 ps outside the block.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 100 $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max 100 $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out

# core reset
# Bound asynchronous rst_n into u_core_reset_sync to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n because the synchronizer samples it at any time.
set_false_path -hold -from [get_ports rst_n]

# AXI4-Lite interface
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$ctl_outside -max 1300 $axi_in
set_input_delay {*}$ctl_outside -min 0 $axi_in
set_output_delay {*}$ctl_outside -max 1300 $axi_out
set_output_delay {*}$ctl_outside -min 0 $axi_out

# control reset
# Bound asynchronous ctl_rst_n into u_ctl_reset_sync to one ctl_clk period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports ctl_rst_n]
# Skip hold on ctl_rst_n because the synchronizer samples it at any time.
set_false_path -hold -from [get_ports ctl_rst_n]
