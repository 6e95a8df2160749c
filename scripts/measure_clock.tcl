set level $env(MEASURE_LEVEL)
set corner $env(MEASURE_CORNER)

foreach library $env(MEASURE_LIBS) { read_liberty $library }
read_db $env(MEASURE_DB)
read_spef $env(MEASURE_SPEF)
set clock_tree_built 1
source $env(MEASURE_SDC)
set_propagated_clock [all_clocks]
read_spef $env(MEASURE_SPEF)

# latency of a rising-edge register, midway between its early and late arrival
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# sinks of a tree: edge-triggered registers, without macros and clock gates
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        # the SRAM views do not mark their cells as macros, so the layout's own masters tell
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        dict set found [get_full_name $cell] $pin
    }
    return $found
}

# registers at the end of a path from an input or at the start of a path to an output,
# so with only logic between them and the port
proc port_registers {} {
    set found {}
    foreach side {max min} {
        foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set finish [get_property $end endpoint]
            if {![get_property $finish is_port]} { dict set found [get_full_name [get_cells -of_objects $finish]] 1 }
        }
        foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_property $end startpoint]
            if {![get_property $start is_port]} { dict set found [get_full_name [get_cells -of_objects $start]] 1 }
        }
    }
    return $found
}

set ports [port_registers]
set csv [open $env(MEASURE_OUT).tmp w]
proc figure {name value} {
    set text [format [expr {[string match *_ps $name] ? "%.1f" : "%d"}] $value]
    puts "$name $text"
    puts $::csv "$::level,$name,$text"
}

foreach clock [get_clocks *] {
    set name [get_name $clock]
    set tree [sinks $clock]
    if {![dict size $tree]} { error "$name reaches no register" }
    set all [lmap pin [dict values $tree] { latency $pin }]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    figure ${name}_tree_registers_$corner [llength $all]
    figure ${name}_tree_insertion_${corner}_ps $mean
    figure ${name}_tree_insertion_max_${corner}_ps [tcl::mathfunc::max {*}$all]
    figure ${name}_tree_skew_${corner}_ps [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set order [lsort -real -indices $all]
    foreach {label index} [list earliest [lindex $order 0] latest [lindex $order end]] {
        puts [format "%s %s register: %s at %.1f ps" $name $label [lindex [dict keys $tree] $index] [lindex $all $index]]
    }

    set at_ports [lmap cell [dict keys $tree] { if {![dict exists $ports $cell]} continue; latency [dict get $tree $cell] }]
    if {![llength $at_ports]} { error "no port register on $name" }
    set mean [expr {[tcl::mathop::+ {*}$at_ports] / [llength $at_ports]}]
    figure ${name}_port_registers_$corner [llength $at_ports]
    figure ${name}_port_insertion_${corner}_ps $mean
    figure ${name}_port_skew_${corner}_ps [expr {[tcl::mathfunc::max {*}$at_ports] - [tcl::mathfunc::min {*}$at_ports]}]
    figure ${name}_port_offset_${corner}_ps [tcl::mathfunc::max {*}[lmap time $at_ports { expr {abs($time - $mean)} }]]
}
close $csv
file rename -force $env(MEASURE_OUT).tmp $env(MEASURE_OUT)
