# Power grid

source flow/settings.tcl
set_thread_count $thread_count

read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
# VDDARRAY! feeds the bit cells of the SRAMs from the same core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, rails and straps
# The ring takes current only from pads with a TopMetal2 landing, which are the
# core supply pads. Signal pads carry the core supply as rails on lower metals.
proc define_grids {extra_straps} {
    define_pdn_grid -name core_grid -voltage_domains CORE
    add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
        -widths $::ring_width -spacings $::ring_spacing -core_offsets $::ring_core_offset \
        -connect_to_pads -connect_to_pad_layers TopMetal2
    add_pdn_stripe -grid core_grid -layer Metal1 -width $::rail_width -followpins -extend_to_core_ring
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::tm1_strap_width \
        -pitch $::tm1_strap_pitch -offset $::tm1_strap_offset -extend_to_core_ring
    foreach {net offset} $extra_straps {
        add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::tm1_strap_width -nets $net \
            -pitch $::tm1_strap_pitch -offset $offset -number_of_straps 1 -extend_to_core_ring
    }
    add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::tm2_strap_width \
        -pitch $::tm2_strap_pitch -offset $::tm2_strap_offset -extend_to_core_ring
    add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

    # SRAM straps
    # Metal5 crosses the Metal4 supply pins of every strip and joins TopMetal1 above.
    define_pdn_grid -name sram_grid -macro -cells $::sram_masters -voltage_domains CORE
    add_pdn_stripe -grid sram_grid -layer Metal5 -width $::m5_strap_width \
        -pitch $::m5_strap_pitch -offset $::m5_strap_offset
    add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
}

# Centres of the TopMetal1 straps of a net inside the core
proc strap_centres {block net_name} {
    set core [$block getCoreArea]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$box getDX] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

# Tap rail ends at the macros and the keep-out
# A row that starts or ends at a macro halo or at the keep-out can leave its
# rails running up to a strap pitch to the first TopMetal1 tap, and a cluster
# of clock buffers on such a dead end was the worst static IR spot. Each end
# whose rail runs further than the limit to a strap of its own net gets an
# extra strap of that net just inside the row. The regular strap centres are
# predicted here and checked against the built grid below.
set core [$block getCoreArea]
set pitch [expr {round($tm1_strap_pitch * $dbu)}]
foreach net {VSS VDD} start [list [expr {[$core xMin] + round($tm1_strap_offset * $dbu)}] \
                                 [expr {[$core xMin] + round($tm1_strap_offset * $dbu) + $pitch / 2}]] {
    set centres($net) {}
    for {set centre $start} {$centre < [$core xMax]} {incr centre $pitch} {
        lappend centres($net) $centre
    }
    set regular($net) $centres($net)
}
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} {
        dict set row_ends [list [$box xMin] 1] 1
    }
    if {[$box xMax] < [$core xMax]} {
        dict set row_ends [list [$box xMax] -1] 1
    }
}
set dead_end_limit [expr {round($rail_dead_end_limit * $dbu)}]
set strap_width [expr {round($tm1_strap_width * $dbu)}]
set strap_clearance [expr {$strap_width + round($tm1_strap_clearance * $dbu)}]
set extra_straps {}
set extra_centres {}
foreach end [lsort -index 0 -integer [dict keys $row_ends]] {
    lassign $end edge direction
    foreach net {VDD VSS} other {VSS VDD} {
        set nearest {}
        foreach centre $centres($net) {
            set distance [expr {($centre - $edge) * $direction}]
            if {$distance >= 0 && ($nearest eq "" || $distance < $nearest)} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest <= $dead_end_limit} continue
        set centre [expr {$edge + $direction * ($strap_width / 2 + round($dbu))}]
        set clear 0
        while {!$clear} {
            set clear 1
            foreach taken [concat $centres($other) $centres($net)] {
                if {abs($taken - $centre) < $strap_clearance} {
                    set clear 0
                    set centre [expr {$centre + $direction * round($dbu)}]
                    break
                }
            }
        }
        lappend centres($net) $centre
        lappend extra_centres $net $centre
        lappend extra_straps $net [expr {double($centre - [$core xMin]) / $dbu}]
        puts [format "PDN: extra %s strap at x %.2f um for the row end at %.2f um (nearest tap %s um)" $net \
            [expr {double($centre) / $dbu}] [expr {double($edge) / $dbu}] \
            [expr {$nearest eq "" ? "none" : [format %.2f [expr {double($nearest) / $dbu}]]}]]
    }
}

define_grids $extra_straps
pdngen

# Check the strap positions
foreach net {VDD VSS} {
    set built [strap_centres $block $net]
    foreach centre $regular($net) {
        if {$centre < [$core xMax] - $strap_width && [lsearch -exact -integer $built $centre] < 0} {
            error "no $net TopMetal1 strap at x [expr {double($centre) / $dbu}] um"
        }
    }
}
foreach {net centre} $extra_centres {
    if {[lsearch -exact -integer [strap_centres $block $net] $centre] < 0} {
        error "the extra $net strap is missing at x [expr {double($centre) / $dbu}] um"
    }
}
puts "PDN: [expr {[llength $extra_centres] / 2}] extra TopMetal1 straps at rail ends"

# Check the supplies reach every instance
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/reports/3_pdn_$net.rpt
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "PDN: [$inst getName]/[$mterm getName] has no supply net"
            }
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}

# Measure TopMetal2 spacing
# Two parallel lines where one is wider than the limit must keep the wide spacing
# over any common run longer than the parallel limit.
set wide [expr {round($tm2_wide_line * $dbu)}]
set gap [expr {round($tm2_wide_spacing * $dbu)}]
set run_limit [expr {round($tm2_parallel_run * $dbu)}]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set violations 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] bx0 by0 bx1 by1
        set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
        set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {$width_a <= $wide && $width_b <= $wide} continue
        set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$x_gap > 0 && $y_gap > 0} continue
        if {$x_gap <= 0 && $y_gap <= 0} continue
        set spacing [expr {max($x_gap, $y_gap)}]
        set run [expr {$x_gap > 0 ? min($ay1, $by1) - max($ay0, $by0) : min($ax1, $bx1) - max($ax0, $bx0)}]
        if {$spacing < $gap && $run > $run_limit} {
            incr violations
            if {$violations <= 10} {
                puts [format "PDN: TopMetal2 lines %.2f um apart over %.2f um near (%.2f, %.2f)" \
                    [expr {double($spacing) / $dbu}] [expr {double($run) / $dbu}] \
                    [expr {double($ax0) / $dbu}] [expr {double($ay0) / $dbu}]]
            }
        }
    }
}
puts "PDN: $count TopMetal2 shapes, $violations spacing violations"
if {$violations} {
    error "TopMetal2 wide-line spacing is broken in $violations places"
}

write_db $flow_dir/3_pdn.odb
