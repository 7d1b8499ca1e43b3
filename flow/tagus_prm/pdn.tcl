# tagus_prm power grid

source flow/common.tcl
load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps, as in the partitions
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh
# M7 is the only signal layer over the partitions, so its straps stay sparse.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Vias
# V6 and V8 cuts get a wider pitch because the default arrays break the
# deck's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition grid ends in M6 pins, which the M7 straps cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells prm_part
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Descriptor macros
# Their supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name descriptor -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid descriptor -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
