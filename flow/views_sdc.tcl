foreach library $env(VIEW_LIBS) { read_liberty $library }
foreach lef $env(VIEW_LEFS) { read_lef $lef }
read_def $env(VIEW_DEF)
set spef $env(VIEW_SPEF)
with_output_to_variable spef_log { read_spef $::spef }
puts -nonewline $spef_log
if {[regexp {\[WARNING STA-\d+\][^\n]*} $spef_log warning]} { error "$spef does not fit $env(VIEW_DEF): $warning" }

# the constraints as sign-off reads them, behind the built tree
set ::clock_tree_built 1
source $env(VIEW_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# loads that the constraints set are timed only once the parasitics are read again
read_spef $spef

# parasitics on every driver with a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} { error "no count of partly annotated drivers" }
if {$partial} { error "$spef annotates $partial drivers of $env(VIEW_DEF) in part" }
set block [ord::get_db_block]
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net in {"" NULL}} { continue }
    set connected [$block findNet [get_full_name $net]]
    if {$connected ne "NULL" && [llength [$connected getITerms]] + [llength [$connected getBTerms]] > 1} {
        error "net [get_full_name $net] of $env(VIEW_DEF) has a load and no parasitics in $spef"
    }
}

set out $env(VIEW_OUT)
write_sdc -digits 6 $out.tmp

# The port delays name one reference register for each clock, which the written file gives
# in full. Its latency is the midway between early and late, as the constraints measure it.
set handle [open $out.tmp]
set written [read $handle]
close $handle
set references {}
foreach {line clock pin} [regexp -all -inline -line \
        {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    dict set references $clock $pin
}
if {![dict size $references]} { error "$env(VIEW_SDC) names no reference register in this session" }

set handle [open $out.reference.tmp w]
dict for {clock name} $references {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set midway [expr {($early + $late) / 2.0}]
    puts "reference $clock $name [format {%.1f %.1f %.1f} $early $late $midway]"
    puts $handle [join [list $clock $name [format %.3f $early] [format %.3f $late] [format %.3f $midway]] ,]
}
close $handle

file rename -force $out.reference.tmp $out.reference
file rename -force $out.tmp $out
