set out $env(CENSUS_OUT)
set corner $env(CENSUS_CORNER)
file mkdir $out

foreach library $env(CENSUS_LIBS) { read_liberty $library }
foreach lef $env(CENSUS_LEFS) { read_lef $lef }
read_def $env(CENSUS_DEF)
read_spef $env(CENSUS_SPEF)

# constraints as sign-off reads them: port budgets from the built tree, propagated clocks, OCV,
# then the parasitics again, since the SDC asked for arrivals before its loads were set
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $env(CENSUS_MODE)
source $env(CENSUS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $env(CENSUS_SPEF)
sta::set_report_path_format full_clock_expanded

set block [ord::get_db_block]
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc master_of {pin} {
    if {[get_property $pin is_port]} { return PORT }
    return [get_property [get_cells -of_objects $pin] ref_name]
}
proc lib_pin {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [get_property $pin lib_pin_name]
}

# reference pins of the port budgets
set handle [open $out/references_$corner.tsv w]
foreach pin [lsort -unique [lmap {name value} [join [lmap variable {core ring outside} {
    if {![info exists ::$variable]} continue
    set ::$variable
}]] { if {$name ne "-reference_pin"} continue; get_full_name $value }]] {
    set pin [get_pins $pin]
    puts $handle [join [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $handle

# clock tree: depth of every sink from its clock port through buffers, inverters and gates
proc clock_tree {port} {
    set sinks {}
    set cells {}
    set pending [list [list [[$::block findBTerm $port] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend sinks [list $pin macro $level]
            } elseif {[string match ICG* $name]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                lappend cells [list [$inst getName] $name gate [expr {$level + 1}]]
                lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
            } elseif {[$master isSequential]} {
                lappend sinks [list $pin register $level]
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                lappend cells [list [$inst getName] $name buffer [expr {$level + 1}]]
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [expr {$level + 1}]] }
            } else {
                lappend sinks [list $pin logic $level]
            }
        }
    }
    list $sinks $cells
}

set handle [open $out/clock_$corner.tsv w]
puts $handle "clock\tkind\tname\tcell\tlevel\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lassign [clock_tree $port] sinks cells
    foreach sink $sinks {
        lassign $sink name kind level
        set pin [get_pins $name]
        puts $handle [join [list [get_name $clock] $kind [get_full_name $pin] [master_of $pin] $level \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
    foreach cell $cells {
        lassign $cell name master kind level
        set pin [get_pins $name/[expr {$kind eq "gate" ? "GCLK" : "Y"}]]
        puts $handle [join [list [get_name $clock] $kind [get_full_name [get_cells $name]] $master $level \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
}
close $handle

# registers that a port path starts or ends at
set handle [open $out/port_registers_$corner.tsv w]
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} { puts $handle "input\t[get_full_name [get_cells -of_objects $pin]]" }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    if {![get_property $pin is_port]} { puts $handle "output\t[get_full_name [get_cells -of_objects $pin]]" }
}
close $handle

if {$corner ne "FF"} { exit }

# worst hold path of every endpoint, with the hold cells on it
proc describe {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    list [get_full_name $start] [master_of $start] [lib_pin $start] \
        [get_full_name $finish] [master_of $finish] [lib_pin $finish] [ps [$end slack]]
}
proc hold_cells_on {end} {
    set found {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [string match hold* [get_full_name [get_cells -of_objects $pin]]]
            && [get_property $pin direction] eq "output"} {
            lappend found [get_full_name [get_cells -of_objects $pin]] [format %.3f [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $found
}

set holds [lsort [lmap cell [get_cells hold*] { get_full_name $cell }]]
set best {}
set reports [open $out/paths.rpt w]
set handle [open $out/endpoints.tsv w]
puts $handle "start\tstart_cell\tstart_pin\tend\tend_cell\tend_pin\tslack_ps\thold_cells\thold_delay_ps"
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set row [describe $end]
    set cells [hold_cells_on $end]
    set delay 0.0
    foreach {cell time} $cells {
        set delay [expr {$delay + $time}]
        if {![dict exists $best $cell] || [lindex [dict get $best $cell] 0 end] > [lindex $row end]} {
            dict set best $cell [list $time $row]
        }
    }
    puts $handle [join [concat $row [expr {[llength $cells] / 2}] [format %.3f $delay]] \t]
    if {[llength $cells]} {
        sta::redirect_string_begin
        sta::report_path_end $end
        puts $reports "endpoint [lindex $row 3]\n[sta::redirect_string_end]"
    }
}
close $handle
close $reports

# a hold cell whose worst path is no endpoint's worst is searched through on its own
set handle [open $out/hold_cells.tsv w]
puts $handle "cell\tmaster\tworst_slack_ps\tdelay_ps\tfound_by\tstart\tstart_cell\tstart_pin\tend\tend_cell\tend_pin\tslack_ps"
set searched 0
foreach cell $holds {
    set master [get_property [get_cells $cell] ref_name]
    foreach pin {A Y} {
        set iterm [[$block findInst $cell] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "hold cell $cell ($master) has no net on $pin, so no path can classify it" }
    }
    set output [get_pins $cell/Y]
    set worst [get_property $output slack_min]
    if {$worst eq "INF" || $worst > 1e20 || [get_property [get_pins $cell/A] slack_min] in {INF}} {
        puts $handle [join [list $cell $master - - none] \t]
        continue
    }
    if {[dict exists $best $cell] && abs([lindex [dict get $best $cell] 1 end] - $worst) < 0.01} {
        lassign [dict get $best $cell] delay row
        puts $handle [join [concat $cell $master $worst $delay endpoint $row] \t]
        continue
    }
    incr searched
    set end [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} { error "no hold path through $cell, although its slack is $worst" }
    set delay [dict get [hold_cells_on $end] $cell]
    puts $handle [join [concat $cell $master $worst $delay through [describe $end]] \t]
}
close $handle
puts "hold cells: [llength $holds], searched through one by one: $searched"
