# Electrical repair after placement

source flow/common.tcl
load_stage scan_stitch
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
repair_design

# Keep every port behind its buffer for the rest of the flow
# Setup repair after the tree otherwise removes input buffers on critical
# ports, and a port then meets logic directly. Clock ports stay free for
# the tree builder.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set held 0
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set_dont_touch $net
    incr held
}
puts "place_repair: $held port nets held"

estimate_parasitics -placement
report_stage place_repair
save_stage place_repair
