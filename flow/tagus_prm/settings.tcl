# tagus_prm layout settings

# Macros
set view_dir [file dirname $build_dir]/prm_part/views
set macro_lefs [list $platform/lef/fakeram_256x128.lef $view_dir/prm_part.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $view_dir/prm_part_slow.lib]

# Floorplan, in microns
# The die follows from the partition outline and these strips.
set site asap7sc7p5t
set core_margin 1.08
set channel 12.0
set west_strip 56.0
set ram_gap 4.0
set result_strip 28.0
set ram_mouth 40.0
set macro_halo 2.0
set die_x_grid 0.432
set die_y_grid 0.54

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

# Power for the drop estimate, in mW
# Each partition counts ten plane macros at 3 mW and an allowance of 10 mW
# for its cells, until its own power run gives the figure.
set part_power_mw 40.0
set ram_power_mw 4.0
