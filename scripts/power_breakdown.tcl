set out $env(POWER_OUT)
file mkdir $out

foreach library $env(POWER_LIBS) { read_liberty $library }
foreach lef $env(POWER_LEFS) { read_lef $lef }
read_def $env(POWER_DEF)
read_spef $env(POWER_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
set handle [open $out/parasitics.txt w]
puts $handle $annotation
close $handle

# the port loads and drivers of sign-off's power step are written in ns and pF
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $env(POWER_SDC)

# the activity file fills an array in sign-off's namespace and sets every pin it names from it
namespace eval ::so {}
source $env(POWER_ACTIVITY)

# connectivity of every signal pin, for the classes and the clock tree
set block [ord::get_db_block]
set handle [open $out/pins.tsv w]
puts $handle "instance\tcell\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        puts $handle [join [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
    puts $handle [join [list PORT PORT [$port getName] [$port getIoType] [[$port getNet] getName]] \t]
}
close $handle

# power of every cell and macro, fill, decap and taps aside
set scene [sta::cmd_scene]
set cells {}
foreach cell [get_cells *] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} continue
    lappend cells $cell
}
proc write_power {path cells} {
    set handle [open $path w]
    puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
    foreach cell $cells {
        lassign [sta::instance_power $cell $::scene] internal switching leakage
        puts $handle [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage] \t]
    }
    close $handle
}
write_power $out/instances.tsv $cells

# pins that the activity file left to propagation
set handle [open $out/unannotated.txt w]
set pins 0
foreach cell $cells {
    if {[get_property $cell is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] eq "internal" || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin ne "user"} { puts $handle "[get_full_name $pin]\t$origin" }
    }
}
close $handle
puts "pins with a net: $pins"

# registers again with only their clock pins switching, each pin keeping its duty, so that the
# difference is the data share
# the duties are read before any is set, since every change of activity starts the propagation again
set registers {}
set quiet {}
foreach cell $cells {
    if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]} continue
    lappend registers $cell
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK" || [$pin net] eq "NULL"} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet { set_power_activity -pins $pin -density 0 -duty $duty }
write_power $out/registers_clock_only.tsv $registers
puts "registers: [llength $registers]"
