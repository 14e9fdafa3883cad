# Signal routing layers

set database $::env(ODB)
set top_name $::env(TOP_LAYER)
set report_file $::env(REPORT)
puts "routing_layers: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the top signal layer
set top_layer [$tech findLayer $top_name]
if {$top_layer eq "NULL" || [$top_layer getType] ne "ROUTING"} {
    puts "routing_layers: FAIL no routing layer $top_name in the database"
    exit 1
}
set top_level [$top_layer getRoutingLevel]

# Collect the pad cell and bond pad areas
# A bond pad is a COVER cell. Corner and filler cells are pads of type SPACER
# and hold no pin, so wires over them count as core wires.
set pad_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isPad] && [$master getType] ne "PAD_SPACER") || [$master isCover]} {
        set box [$inst getBBox]
        lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "routing_layers: [llength $pad_boxes] pad cells and bond pads"

# A shape lies inside the pads when the pad areas cover its centre line
proc inside_pads {x0 y0 x1 y1} {
    if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
    if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
    set spans {}
    foreach box $::pad_boxes {
        lassign $box left bottom right top
        if {$y0 == $y1 && $y0 >= $bottom && $y0 <= $top && $x1 >= $left && $x0 <= $right} {
            lappend spans [list $left $right]
        } elseif {$x0 == $x1 && $x0 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top} {
            lappend spans [list $bottom $top]
        }
    }
    if {$y0 == $y1} { lassign [list $x0 $x1] start end } else { lassign [list $y0 $y1] start end }
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $start} { return 0 }
        if {$high > $start} { set start $high }
    }
    return [expr {$start >= $end}]
}

# Name a via by its cut layer
proc via_cut {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    return [$via getName]
}

proc record {layer_name high x0 y0 x1 y1 net_name} {
    incr ::found($layer_name)
    if {!$high} return
    if {[inside_pads $x0 $y0 $x1 $y1]} {
        incr ::in_pads($layer_name)
        return
    }
    incr ::outside($layer_name)
    lappend ::violations [format "%s %s (%.3f %.3f) (%.3f %.3f)" $layer_name $net_name \
        [expr {$x0 / $::dbu}] [expr {$y0 / $::dbu}] [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}]]
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set violations {}
array set found {}
array set in_pads {}
array set outside {}
set signal_nets 0

# Walk every signal and clock wire
# A path's first point and a branch's first point carry no segment of their own.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
    incr signal_nets
    set net_name [$net getName]

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        set previous {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch -- $op \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set previous {}
                } \
                $odb::dbWireDecoder_POINT - \
                $odb::dbWireDecoder_POINT_EXT {
                    set layer [$decoder getLayer]
                    set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                    if {$previous ne ""} {
                        set high [expr {[$layer getRoutingLevel] > $top_level}]
                        record [$layer getName] $high {*}$previous {*}$point $net_name
                    }
                    set previous $point
                } \
                $odb::dbWireDecoder_TECH_VIA - \
                $odb::dbWireDecoder_VIA {
                    set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                    if {$previous eq ""} {
                        puts "routing_layers: FAIL via without a point on net $net_name"
                        exit 1
                    }
                    set high [expr {[[$via getTopLayer] getRoutingLevel] > $top_level}]
                    record [via_cut $via] $high {*}$previous {*}$previous $net_name
                } \
                $odb::dbWireDecoder_RECT {
                    set layer [$decoder getLayer]
                    if {$previous eq ""} {
                        puts "routing_layers: FAIL patch without a point on net $net_name"
                        exit 1
                    }
                    set high [expr {[$layer getRoutingLevel] > $top_level}]
                    record [$layer getName] $high {*}$previous {*}$previous $net_name
                }
        }
    }

    # Walk special wires of the same nets
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set high [expr {[[$via getTopLayer] getRoutingLevel] > $top_level}]
                set layer_name [via_cut $via]
            } else {
                set layer [$box getTechLayer]
                set high [expr {[$layer getRoutingLevel] > $top_level}]
                set layer_name [$layer getName]
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box getDX] >= [$box getDY]} {
                record $layer_name $high [$box xMin] $y [$box xMax] $y $net_name
            } else {
                record $layer_name $high $x [$box yMin] $x [$box yMax] $net_name
            }
        }
    }
}

# Report by layer
puts [format "%-10s %10s %10s %10s" layer shapes "in pads" outside]
set total 0
set total_outside 0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT}} continue
    set count [expr {[info exists found($name)] ? $found($name) : 0}]
    incr total $count
    set routing [expr {[$layer getType] eq "ROUTING" ? $layer : [$layer getUpperLayer]}]
    if {[$routing getRoutingLevel] > $top_level} {
        set pads [expr {[info exists in_pads($name)] ? $in_pads($name) : 0}]
        set out [expr {[info exists outside($name)] ? $outside($name) : 0}]
        incr total_outside $out
        puts [format "%-10s %10d %10d %10d" $name $count $pads $out]
    } elseif {$count > 0} {
        puts [format "%-10s %10d %10s %10s" $name $count - -]
    }
}

# Write the shapes above the top layer
set report [open $report_file w]
foreach line $violations {
    puts $report $line
}
close $report
foreach line [lrange $violations 0 9] {
    puts "  $line"
}

if {$total == 0} {
    puts "routing_layers: FAIL no signal wire in $database"
    exit 1
}
if {$total_outside > 0} {
    puts "routing_layers: FAIL $total_outside signal or clock shapes above $top_name outside the pads\
        on $signal_nets nets, see $report_file"
    exit 1
}
puts "routing_layers: PASS $total signal and clock shapes on $signal_nets nets, none above $top_name outside the pads"
