source flow/top/read.tcl
source flow/top/summary.tcl
set top $env(METAL_DIR)
read_def $top/final.def
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# the change's nets as the patch left them, connected and routed
set names [open $top/patch_nets.txt]
set patch_nets [split [string trim [read $names]] \n]
close $names
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the change is not in the layout" }
    if {[$net getWire] eq "NULL"} { error "net $name of the change has no wiring" }
    puts "metal change: $name [llength [$net getITerms]] pins, [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]"
}
check_placement

write_db $top/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $top/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top/final.spef
foreach corner {slow fast} { read_spef -corner $corner $top/final.spef }
report_stage final

# paths through the new gate and from the reset net that it joined
set reports $top/final_reports
report_checks -path_delay max -scenes slow -to [get_pins -of_objects [get_nets control_enable_next]] \
    -fields {slew capacitance fanout} -digits 1 > $reports/patch_setup.rpt
report_checks -path_delay min -scenes fast -to [get_pins -of_objects [get_nets control_enable_next]] \
    -fields {slew capacitance fanout} -digits 1 > $reports/patch_hold.rpt
file delete $reports/patch_nets_setup.rpt $reports/patch_nets_hold.rpt
foreach name $patch_nets {
    report_checks -path_delay max -scenes slow -through [get_nets $name] -digits 1 -format end \
        >> $reports/patch_nets_setup.rpt
    report_checks -path_delay min -scenes fast -through [get_nets $name] -digits 1 -format end \
        >> $reports/patch_nets_hold.rpt
}
