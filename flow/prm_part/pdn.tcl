# prm_part power grid

source flow/common.tcl
load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, ending on M6 where the top connects
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The plane macros bring their supply up on M4 rails
define_pdn_grid -name planes -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid planes -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
