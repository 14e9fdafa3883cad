# Bad input for the routing layer check

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Pick a routed signal net that starts inside the core
set chosen NULL
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            break
        }
    }
    if {[$core intersects [odb::Point x $x $y]]} {
        set chosen $net
        break
    }
}
if {$chosen eq "NULL"} {
    error "no routed signal net in the core"
}

# Append a 20 um TopMetal1 segment at its first point
set dbu [$block getDbUnitsPerMicron]
set length [expr {20 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end
puts [format "bad_routing_layers: net %s has a TopMetal1 segment from (%.3f %.3f), 20 um long" [$chosen getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

write_db $::env(BAD_ODB)
puts "bad_routing_layers: wrote $::env(BAD_ODB)"
