# signal and clock wiring stays on Metal1 to Metal5: every routed wire of every signal net, with the pad
# cells' and bond pads' own pins left out, since those are the cells' geometry and not routing
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set top [[[ord::get_db] getTech] findLayer Metal5]
set limit [$top getRoutingLevel]
set nets 0
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcode [$decoder peek]
    while {$opcode != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
            lappend above "[$net getName] on [$layer getName]"
            break
        }
        set opcode [$decoder next]
    }
}
if {$nets == 0} {
    puts "FAIL signal layers: no routed net in the database"
    exit 1
}
if {[llength $above]} {
    puts "FAIL signal layers: [llength $above] of $nets routed nets above Metal5: [lrange $above 0 4]"
    exit 1
}
puts "PASS signal layers: $nets routed nets, none above Metal5"
