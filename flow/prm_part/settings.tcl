# prm_part layout settings

# Macros
set macro_masters {fakeram7_64x256}
set macro_lefs [list $platform/lef/fakeram7_64x256.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_64x256.lib]

# Floorplan
set target_utilization 0.54
set aspect_ratio 1.77

# The die of release 1.5 (136.188 x 239.490 um) is held in later releases,
# because the top is built round it. Utilization is reported against it.
set released_die {136.188 239.490}
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Plane chunk in each macro row, north to south, as {west east}.
# Tag and source planes come first so that each group is complete before it
# meets the context planes near the candidate register.
set plane_rows {
    {6 7}
    {8 9}
    {3 4}
    {5 0}
    {1 2}
}
set macro_column_west MY
set macro_column_east R0

# Macro pins lie on M4 at a 48 nm pitch, so macro rows step on that grid.
set macro_y_grid 0.048

# Abutted rows leave the lowest rd_out pin 48 nm from the next macro's
# blockage, under the 72 nm M4 spacing to a wide shape, so rows stand two
# pin pitches apart.
set macro_row_gap 0.096

# Keep-outs
set macro_halo 2.0
set pin_face_depth 8.0
set pin_face_density 50
set south_strip_min 2.0

# Candidate and result registers at the south end of the spine
set candidate_depth 30.0
set candidate_registers {candidate* cand_* claim_*}

# Rows and taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_edge bottom
set pin_layer M5

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Power grid
set pdn_pin_layer M6
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

# Scan
set scan_chains 2
set scan_exclude {}
set scan_band 10.0

# Placement
set place_density 0.60

# Spare cells, in um. Every group holds the same cells, and groups cover the
# logic so that no logic cell stands farther than the reach from one.
set spare_prefix spare_
set spare_cells {INVx2_ASAP7_75t_L 2 NAND2x2_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 2 NAND3x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO22x2_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 2}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop_clock tie
set spare_reach 24.0
set spare_legal_margin 6.0
set spare_clearance 0.5
set spare_bin_density 0.6
set spare_regions {logic}
set spare_region_logic {0 0 136.2 239.5}
set spare_groups_logic 24
set spare_keepouts {}

# Clock tree, in ps and um. LVT buffers and wide leaf clusters keep the tree
# to four or five levels, inside the 250 ps insertion budget at SS.
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
set clock_cluster_size 48

# Plane macros could be clocked ahead of the flops that drive them by an
# inside clock delay that the tree builder balances. They need none: their
# read paths have ample setup slack and hold repair closes their inputs,
# while every picosecond of lead lengthens the tree.
set macro_clock_pin clk
set macro_clock_lead 0

# Timing repair after the tree, in ps
set repair_corners {slow fast}
set setup_margin 10
set hold_margin 10

# Global routing capacity kept back on every layer
set route_adjustment 0.25

# ECO on the routed database, in ps
set eco_setup_margin 5
set eco_hold_margin 8

# Fill
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
