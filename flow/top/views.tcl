# one corner a session, because with several loaded every view takes the slow clock-to-output
set top $env(TOP_DIR)
set corner $env(VIEW_CORNER)
foreach library $env(VIEW_LIBS) { read_liberty $library }
foreach lef $env(TOP_LEFS) { read_lef $lef }
read_db $top/final.odb

# port budgets from the routed tree with sign-off's parasitics of this corner, and with no driving cell on
# the clock port to count into every arc
set spef $env(VIEW_SPEF)
with_output_to_variable spef_log { read_spef $::spef }
puts -nonewline $spef_log
if {[regexp {\[WARNING STA-\d+\][^\n]*} $spef_log warning]} { error "$spef does not fit $top/final.odb: $warning" }
set ::clock_tree_built 1
read_sdc $top/views/asq_top_func.sdc
read_spef $spef

# parasitics on every driver with a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} { error "no count of partly annotated drivers" }
if {$partial} { error "$spef annotates $partial drivers of $top/final.odb in part" }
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
        error "net [get_full_name $net] of $top/final.odb has a load and no parasitics in $spef"
    }
}

# the chip gives the clocks' source latency, so the model holds the tree's own alone
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name asq_top_$corner $top/asq_top_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $top/asq_top.lef
}
