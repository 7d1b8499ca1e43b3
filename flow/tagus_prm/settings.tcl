# tagus_prm layout settings

# Macros
set view_dir [file dirname $build_dir]/prm_part/views
set macro_lefs [list $platform/lef/fakeram_256x128.lef $view_dir/prm_part.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $view_dir/prm_part_slow.lib]

# Floorplan, in microns
# The die, the macro positions and the pin spans follow from the partition
# outline and these strips.
set site asap7sc7p5t
set core_margin 1.08
set channel 12.0
set west_strip 28.0
set ram_gap 2.0
set result_strip 20.5
set ram_mouth 40.0

# Abutted descriptor macros leave the top rd_out pin of the lower one too
# close to the upper one's blockage on M4, so the pairs stand two pin
# pitches apart.
set ram_row_gap 0.096
set macro_halo 2.0
set die_x_grid 0.432
set die_y_grid 0.54

# Die of release 1.5, which the floorplan check holds
set released_die {351.648 497.340}

# Rows and taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 6

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set axi_pin_reach 20.0
set scan_pin_reach 10.0
set clock_pin_reach 4.0
set west_pin_reach 110.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Scan
set scan_chains 4
set scan_first_chain 8
set scan_exclude {u_core_reset_sync.* u_ctl_reset_sync.*}
set scan_band 10.0

# Placement
set place_density 0.60

# Spare cells, in um. Regions are boxes west to east: the AXI4-Lite logic at
# the south-west corner, the west strip, the centre and column channels, and
# the descriptor column with the result strip. The keep-out is the centre
# channel's mouth.
set spare_prefix spare_
set spare_cells {INVx2_ASAP7_75t_L 2 NAND2x2_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 2 NAND3x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO22x2_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 2}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop_clock tie
set spare_reach 24.0
set spare_legal_margin 6.0
set spare_clearance 0.5
set spare_bin_density 0.6
set spare_regions {axi west channel result}
set spare_region_axi {0 0 28.032 30.0}
set spare_region_west {0 30.0 28.032 497.34}
set spare_region_channel {28.032 242.67 312.408 254.67 164.232 0 176.208 242.67 164.232 254.67 176.208 497.34}
set spare_region_result {312.408 0 351.648 497.34}
set spare_groups_axi 2
set spare_groups_west 16
set spare_groups_channel 18
set spare_groups_result 10
set spare_keepouts {22.0 240.67 40.0 256.67}

# Power for the drop estimate, in mW
# Each partition counts ten plane macros at 3 mW and an allowance of 10 mW
# for its cells, until its own power run gives the figure.
set part_power_mw 40.0
set ram_power_mw 4.0

# Timing views of the macros at each corner
# The descriptor macros have one typical view, which serves every corner.
set macro_corner_libs [dict create]
foreach corner {slow typical fast} {
    dict set macro_corner_libs $corner [list $platform/lib/NLDM/fakeram_256x128.lib $view_dir/prm_part_$corner.lib]
}
set macro_clock_pin clk
set block_masters {prm_part}

# Clock tree, in ps and um
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 32

# Descriptor macros are left off the tree and then hung on the register tree
# at the level that clocks them this far ahead of the flops that drive them.
set ram_master fakeram_256x128
set ram_clock_lead {30 60}
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set ram_clock_gate ICGx8DC_ASAP7_75t_L
set ram_clock_repeaters 1
set ram_clock_tries 64
set ram_clock_window 330

# The control clock's tree is short, so buffers between its port and the
# tree bring its flops to the core flops that they exchange data with.
set control_delay_buffer BUFx4_ASAP7_75t_R
set control_delay_step 20
set control_delay_max 24

# The routed core tree comes out about 40 ps faster than its estimate at
# placement, at both corners, while the buffer chain keeps its delay. The
# chain therefore stops with the control flops this much early.
set control_delay_aim 40

# Timing repair after the tree, in ps
set repair_corners {slow fast}
set scan_enable_hold_free 1
set setup_margin 10
set hold_margin 5

# Delay chains at the queue data inputs, ahead of hold repair: the cell and
# its delay at each corner with the chain's own load, in ps
set port_delay_inputs {hdr_key[*] hdr_msg_id[*] post_key[*] post_desc[*] post_src_wild post_tag_wild}
set port_delay_cell BUFx2_ASAP7_75t_R
set port_delay_step_fast 13
set port_delay_step_slow 30
set port_delay_rounds 3

# Global routing capacity kept back on every layer
set route_adjustment 0.25

# ECO on the routed database, in ps
set eco_setup_margin 50
set eco_hold_margin 3

# Fill
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
