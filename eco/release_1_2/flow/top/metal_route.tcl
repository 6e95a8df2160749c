source flow/top/read.tcl
set out $env(METAL_DIR)
read_def $env(METAL_BASE_DEF)
source flow/top/metal_edits.tcl

# Every other wire is held by making its net special, with the same shapes as special wires, because the
# detailed router otherwise moves neighbours and clock trunks on a routed block. Only the patch's nets are
# then routed, on the patch's layers, and their wiring is taken into the base layout afterwards.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $::metal_touched $net] >= 0} continue
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "metal change: [llength $::metal_touched] nets to route, $held routed nets held as special wires"

foreach net $::metal_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# the patch's nets on its own layers
set bottom [lindex $patch_layers 0]
set top_layer [lindex $patch_layers end]
set_routing_layers -signal $bottom-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_layer -output_drc $out/route_drc.rpt -verbose 1
set unrouted [lmap net $::metal_touched { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
if {[llength $unrouted] > 0} { metal_fail "nets left unrouted: $unrouted" }

write_def $out/patch_routes.def
set names [open $out/patch_nets.txt w]
foreach net $::metal_touched { puts $names [$net getName] }
close $names
