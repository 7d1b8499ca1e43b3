# tagus_prm static drop estimate

source flow/common.tcl
load_stage place_detail
set report $reports_dir/placed.ir.rpt
puts "ir_estimate: place_detail"

# M8 and M9 carry no resistance in the platform, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supplies at the slow corner
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Give the macros their planned power, which their views lack
foreach inst [macro_instances] {
    switch [[$inst getMaster] getName] {
        prm_part { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$part_power_mw * 1e-3}] }
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_power_mw * 1e-3}] }
    }
}

# Feed each net over its M9 pins
set out [open $report w]
foreach net {VDD VSS} {
    with_output_to_variable text {analyze_power_grid -net $net -source_type FULL}
    puts $out $text
}
close $out
puts "ir_estimate: $report"
