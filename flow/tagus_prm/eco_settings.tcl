# Post pause ECO settings

# Start: the routed release 1.4 top
set eco_start [file dirname $build_dir]/tagus_prm/layout/final.odb

# Spare groups that make the new logic, and the flop of the register
set eco_write_group axi_02
set eco_read_group axi_01
set eco_post_group west_13
set eco_flop sdfh_0

# Layers of the changed nets; ways into the cells' M1 pins may leave them
set eco_layers M2-M5

# Router time limit, in seconds
set eco_route_limit 2400
