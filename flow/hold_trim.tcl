# Hold repair at the clock tree step works on placement estimates, and many of its cells are not needed
# once the nets are routed: on the extracted top of a trial, cells on the AXI write path still had 108 ps
# of hold slack at SS while their delay cost that path its setup, where the global routes had shown none
# to spare. On the extracted layout, a hold cell goes where every path through it keeps the given hold
# slack at both corners without its delay, and the nets that it joined are routed again. Only the first
# of a chain of hold cells goes, since their delays add on the same paths.
proc trim_routed_hold_cells {threshold route_args extract_args spef} {
    set block [ord::get_db_block]
    set chosen {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold\d+$} $name]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]} continue
        set slack [get_property [get_pins $name/Y] slack_min]
        if {$slack eq "" || $slack == "INF"} continue
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        if {$slack - $delay < $threshold} continue
        lappend chosen $name
        lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    puts "hold cells taken out of the routed layout: [llength $chosen]"
    if {![llength $chosen]} { return 0 }

    global_route -start_incremental
    remove_buffers [get_cells $chosen]
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    extract_parasitics {*}$extract_args
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    return [llength $chosen]
}
