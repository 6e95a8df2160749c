# Hold slack that the worst path through a hold cell keeps without the cell's delay, the least over both
# corners. Each corner's slack loses that corner's delay of the cell on the path: a hold cell is about
# twice as slow at SS as at FF, and the worst hold path is at FF, so the SS delay against the FF slack
# kept cells whose paths did not need them.
proc hold_kept_without {name} {
    set kept INF
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner \
            -group_path_count 1] 0]
        if {$path eq ""} continue
        set arrivals {}
        foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} { return -INF }
        set left [expr {[get_property $path slack] - ([dict get $arrivals $name/Y] - [dict get $arrivals $name/A])}]
        if {$kept eq "INF" || $left < $kept} { set kept $left }
    }
    return $kept
}

# hold cells that a hold cell's output reaches through logic before the next register, or {} where the
# cone runs past the given size, so that the caller keeps that cell
proc hold_cells_behind {inst size} {
    set found {}
    set seen [dict create]
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set name [$load getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[dict size $seen] > $size} { return {} }
            set master [$load getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            if {[regexp {^hold\d+$} $name]} { lappend found $name }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    return [list ok $found]
}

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
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold\d+$} $name]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]} continue
        set slack [get_property [get_pins $name/Y] slack_min]
        if {$slack eq "" || $slack == "INF" || $slack < $threshold} continue
        set kept [hold_kept_without $name]
        if {$kept < $threshold} continue
        lappend candidates [list $kept $inst]
    }

    # The slack of each cell counts the others as staying, so of two cells on one path only the one with
    # more slack left goes.
    set behind_chosen [dict create]
    set chosen_set [dict create]
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        set inst [lindex $candidate 1]
        set name [$inst getName]
        if {[dict exists $behind_chosen $name]} continue
        set cone [hold_cells_behind $inst 2000]
        if {![llength $cone]} continue
        set behind [lindex $cone 1]
        set ahead_of_chosen 0
        foreach cell $behind {
            if {[dict exists $chosen_set $cell]} { set ahead_of_chosen 1 }
        }
        if {$ahead_of_chosen} continue
        foreach cell $behind { dict set behind_chosen $cell 1 }
        dict set chosen_set $name 1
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
