set out $env(SPLIT_OUT)
set corner $env(SPLIT_CORNER)
file mkdir [file dirname $out]

foreach library $env(SPLIT_LIBS) { read_liberty $library }
foreach lef $env(SPLIT_LEFS) { read_lef $lef }
read_def $env(SPLIT_DEF)
read_spef $env(SPLIT_SPEF)

# constraints as sign-off reads them, then the parasitics again after the loads
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE func
source $env(SPLIT_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
read_spef $env(SPLIT_SPEF)

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# every cell and sink of the core clock's tree, with its driver, place and arrival midway between early
# and late, walked from the clock port through buffers, inverters and gates
set handle [open $out.tmp w]
puts $handle "kind\tname\tcell\tdriver\tlevel\tfanout\tx_um\ty_um\tarrival_ps"
set pending [list [list [[$block findBTerm clk] getNet] clk 0]]
set count 0
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net driver level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set input [$inst getName]/[[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        set place [list [format %.1f [expr {$x / $units}]] [format %.1f [expr {$y / $units}]]]
        if {[$master isBlock]} {
            set kind macro
            set output ""
        } elseif {[string match ICG* $cell]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set kind gate
            set output [$inst findITerm GCLK]
        } elseif {[$master isSequential]} {
            set kind register
            set output ""
        } elseif {[regexp {^(BUF|INV)} $cell]} {
            set kind buffer
            set output [$inst findITerm Y]
        } else {
            error "$input ($cell) is on the clock tree but is no buffer, gate, register or block"
        }
        if {$output eq ""} {
            set pin [get_pins $input]
            set fanout 0
        } else {
            set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
            set fanout [llength [lmap load [[$output getNet] getITerms] { if {![$load isInputSignal]} continue; set load }]]
            lappend pending [list [$output getNet] [$inst getName] [expr {$level + 1}]]
        }
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        puts $handle [join [concat $kind [$inst getName] $cell $driver [expr {$level + 1}] $fanout $place [format %.1f $arrival]] \t]
        incr count
    }
}
close $handle
if {$count == 0} { error "the clock port reaches nothing" }
file rename -force $out.tmp $out
puts "clock tree of $count cells and sinks at $corner"

# The port budgets count from a reference register near the mean arrival. Sign-off's is the one that these
# constraints pick here, on its own parasitics; the layout's last step and the flat timing pick their own
# on the router's parasitics, and each is timed here on sign-off's, to show what the budgets differ by.
set handle [open [file rootname $out].references w]
puts $handle "source\tpin\tarrival_ps"
set words [expr {[info exists ::core] ? $::core : $::outside}]
set sources [list signoff [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]]
foreach {source file pattern} [list layout $env(SPLIT_LAYOUT_LOG) {port budgets count from (\S+)} \
    flat $env(SPLIT_FLAT_REFERENCE) {clk \{?([^\s\}]+)\}?}] {
    if {$env(SPLIT_LAYOUT_LOG) eq ""} break
    if {![file exists $file]} { error "$file is missing, so the $source reference can't be timed" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp $pattern $text found name]} { error "$file names no reference register" }
    lappend sources $source [get_pins $name]
}
foreach {source pin} $sources {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts $handle [join [list $source [get_full_name $pin] [format %.1f $arrival]] \t]
}
close $handle
