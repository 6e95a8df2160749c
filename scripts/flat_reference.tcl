set out $env(FLAT_OUT)
file mkdir $out

# the top alone, with the lanes as blocks, as the top's sign-off reads it
foreach library $env(FLAT_REFERENCE_LIBS) { read_liberty $library }
read_db $env(FLAT_TOP_DB)
read_spef $env(FLAT_TOP_SPEF)

set clock_tree_built 1
source $env(FLAT_SDC)

# the registers that the port budgets count from
set names {}
foreach {clock words} [list clk $core ring_clk $ring] {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "$clock has no reference register: $words" }
    dict set names $clock [get_full_name [lindex $words $at+1]]
}
puts "port reference: $names"
set handle [open $out/reference.tcl w]
puts $handle [list set ::port_reference $names]
close $handle
