set platform $env(PLATFORM_DIR)
set_thread_count $env(THREADS)

# slow corner libraries, the SRAM views last so that the cells set the units
read_liberty {*}$env(SYNTH_LIBS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}$env(SYNTH_LEFS)
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, so flops must map to DFFHQN that the scan swap turns into SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}
unset_dont_use {ICGx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# registers stay as written, so that the rtl check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# registers behind late port handshakes keep their enables, named by the level's settings
set ungated {}
if {[info exists env(SYNTH_UNGATED)] && $env(SYNTH_UNGATED) ne ""} { set ungated [list -except $env(SYNTH_UNGATED)] }
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 {*}$ungated

# a leakage price on the fastest flavour keeps its share of cells low
set leak_price 0.04
if {[info exists env(SYNTH_LEAK_PRICE)] && $env(SYNTH_LEAK_PRICE) ne ""} { set leak_price $env(SYNTH_LEAK_PRICE) }
set_layout_estimate -figures [list leak_price $leak_price]

set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $env(SYNTH_TOP) {*}$blackboxes {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

set reports $env(SYNTH_REPORTS)
synthesize -effort high -stages $reports/stages
write_hints $reports/hints
write_netlist $env(SYNTH_NETLIST)

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
