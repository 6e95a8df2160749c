# one corner a session, because with several loaded every view takes the slow clock-to-output
set lane $env(LANE_DIR)
set corner $env(VIEW_CORNER)
foreach library $env(VIEW_LIBS) { read_liberty $library }
foreach lef $env(LANE_LEFS) { read_lef $lef }
read_db $lane/final.odb

# port budgets from the routed tree with the given parasitics, and with no driving cell on the clock port to
# count into every arc
set spef $env(VIEW_SPEF)
with_output_to_variable spef_log { read_spef $::spef }
puts -nonewline $spef_log
if {[regexp {\[WARNING STA-\d+\][^\n]*} $spef_log warning]} { error "$spef does not fit $lane/final.odb: $warning" }
set ::clock_tree_built 1
read_sdc $lane/views/asq_lane_func.sdc
read_spef $spef

# parasitics on every driver with a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} { error "no count of partly annotated drivers" }
if {$partial} { error "$spef annotates $partial drivers of $lane/final.odb in part" }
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
        error "net [get_full_name $net] of $lane/final.odb has a load and no parasitics in $spef"
    }
}

# the level above gives the clock's source latency, so the model holds the tree's own alone
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name asq_lane_$corner $env(VIEW_OUT)

if {[info exists env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
}
