# CONTROL.enable resets to 0: the register's next state is ANDed with the reset's deasserted-high copy
# in a spare AO22 (A1 & A2 | B1 & B2, with B1 and B2 left on the group's tie), placed between the old
# next-state logic and the register's D pin.

proc metal_fail {message} {
    puts "metal change: $message"
    error $message
}

proc metal_find_inst {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { metal_fail "[llength $found] instances match $pattern, one expected" }
    return [lindex $found 0]
}

proc metal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    metal_fail "[$inst getName] has no output"
}

proc metal_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# routing layers that a net's wires use
proc metal_wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { dict set layers [$layer getName] 1 }
    }
    return [dict keys $layers]
}

proc metal_connect {iterm net} {
    set inst [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        puts "metal change: break $inst/$pin from [$old getName]"
        $iterm disconnect
        lappend ::metal_touched $old
    }
    puts "metal change: make $inst/$pin to [$net getName]"
    $iterm connect $net
    lappend ::metal_touched $net
}

set block [ord::get_db_block]
set ::metal_touched {}
set patch_layers $env(METAL_LAYERS)

# register and its next-state logic
set register [metal_find_inst $block {u_config_regs.cfg_enable*}]
set data_pin [$register findITerm D]
set next_state [$data_pin getNet]
if {$next_state eq "NULL"} { metal_fail "[$register getName]/D has no net" }
set next_state_driver [$next_state getFirstOutput]
if {$next_state_driver eq "NULL"} { metal_fail "[$next_state getName] has no driver" }
puts "metal change: register [$register getName] ([[$register getMaster] getName]),\
    next state [$next_state getName] from [[$next_state_driver getInst] getName]/[[$next_state_driver getMTerm] getName]"
set register_point [metal_center $data_pin]

# spare AO22 of the group nearest the register, its inputs still on the group's tie
set spare {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match AO22* [[$inst getMaster] getName]]} continue
    set distance [metal_distance [metal_center [metal_output $inst]] $register_point]
    if {$spare eq "" || $distance < [lindex $spare 0]} { set spare [list $distance $inst] }
}
if {$spare eq ""} { metal_fail "no spare AO22 in the layout" }
set spare [lindex $spare 1]
foreach pin {A1 A2 B1 B2} {
    set net [[$spare findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
        metal_fail "[$spare getName]/$pin is not on a spare tie, so the cell is in use"
    }
}
if {[[metal_output $spare] getNet] ne "NULL"} { metal_fail "[$spare getName] already drives a net" }
set spare_point [metal_center [$spare findITerm A2]]
puts "metal change: spare [$spare getName] at [lmap value [$spare getLocation] {um $value}] um,\
    [format %.1f [um [metal_distance $spare_point $register_point]]] um from the register"

# the core reset, deasserted high: the reset synchronizer's QN and every net that buffers carry from it,
# through its scan bypass, a non-inverting gate that passes QN while test_mode is 0
set release [metal_find_inst $block {u_reset_sync.release_q*}]
set release_out [metal_output $release]
if {[[$release_out getMTerm] getName] ne "QN"} { metal_fail "[$release getName] has no QN output" }
set reset_low [list [$release_out getNet]]
set frontier $reset_low
set bypass_seen 0
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match spare_* [$inst getName]]} continue
            if {[regexp {^(BUF|HB)} $master]} {
                set driven [[metal_output $inst] getNet]
            } elseif {$net eq [$release_out getNet] && [regexp {^(AO|OA|AND|OR)[0-9]} $master]} {
                set bypass_seen 1
                set driven [[metal_output $inst] getNet]
                puts "metal change: reset bypass [$inst getName] ($master)"
            } else {
                continue
            }
            if {$driven ne "NULL" && [lsearch -exact $reset_low $driven] < 0} {
                lappend reset_low $driven
                lappend next $driven
            }
        }
    }
    set frontier $next
}
if {!$bypass_seen} { metal_fail "the reset synchronizer's bypass gate was not found" }

# the nearest of those nets after the bypass whose wires lie at or below the patch's top layer, since it
# is routed again
set top_level [[[[ord::get_db] getTech] findLayer [lindex $patch_layers end]] getRoutingLevel]
set reset_net {}
foreach net [lrange $reset_low 1 end] {
    set above [lmap layer [metal_wire_layers $net] {
        expr {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level ? $layer : [continue]} }]
    if {[llength $above] > 0} continue
    foreach iterm [$net getITerms] {
        set distance [metal_distance [metal_center $iterm] $spare_point]
        if {$reset_net eq "" || $distance < [lindex $reset_net 0]} { set reset_net [list $distance $net] }
    }
}
if {$reset_net eq ""} { metal_fail "no net of the reset, deasserted high, lies on $patch_layers alone" }
puts "metal change: reset, deasserted high, from [llength $reset_low] nets: [[lindex $reset_net 1] getName],\
    [format %.1f [um [lindex $reset_net 0]]] um from the spare"
set reset_net [lindex $reset_net 1]

# connections
set enable_next [odb::dbNet_create $block control_enable_next]
if {$enable_next eq "NULL"} { metal_fail "net control_enable_next exists already" }
metal_connect [$spare findITerm A1] $next_state
metal_connect [$spare findITerm A2] $reset_net
metal_connect $data_pin $enable_next
metal_connect [metal_output $spare] $enable_next

set ::metal_touched [lsort -unique $::metal_touched]

# every wire of these nets is drawn again, so none may lie above the patch's layers
foreach net $::metal_touched {
    foreach layer [metal_wire_layers $net] {
        if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
            metal_fail "[$net getName] has wires on $layer, above the patch's layers $patch_layers"
        }
    }
}
puts "metal change: nets to route: [lmap net $::metal_touched {$net getName}]"
