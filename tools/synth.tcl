# Synthesis with gatesyn

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set reports $::env(SYNTH_REPORTS)
file mkdir $out $reports
puts "synth: $top into $out"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow RVT and LVT cells, then the macros
set cell_libs {}
foreach vt {RVT LVT} {
    lappend cell_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach lib $cell_libs {
    if {[regexp {DFFHQN[HV]} [file tail $lib]]} continue
    read_liberty $lib
}
foreach lib [env_list SYNTH_MACRO_LIBS] {
    read_liberty $lib
}

# Bar SLVT, the cells the router finds crowded, and every flop but DFFHQN
set_dont_use {
    *_ASAP7_75t_SL
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    ASYNC_*
    SDF*
    DHL*
    DLL*
}

# Keep every register of the source, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave clock gating to the source's own gates
set_clock_gating -off

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read the design
set rtl_options {}
foreach box [env_list SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $box
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$rtl_options {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints

# Report
report_results > $reports/synth_results.rpt
stat > $reports/synth_stat.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_timing.rpt
report_wns > $reports/synth_wns.rpt
report_tns >> $reports/synth_wns.rpt
puts "synth: done"
