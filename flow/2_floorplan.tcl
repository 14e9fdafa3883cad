# Floorplan, pad ring and macros

source flow/settings.tcl
set_thread_count $thread_count

# Read views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs(slow) {
    read_liberty $lib
}
read_verilog $flow_dir/1_synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Strip synthesis buffers
# Repair after placement buffers the nets where their length calls for it.
remove_buffers

# Swap in scan flops
# This must happen before the power grid, because scan_replace crashes on IHP once
# the grid is built.
scan_replace
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "Floorplan: $scan_flops scan flops"

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $sram_masters} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size the core
# The core fills the die inside the pad ring: seal ring room, bond pad, pad cell
# and the pad-to-core gap.
set keepout_area [expr {$keepout_size * $keepout_size}]
set ring_depth [expr {$sealring_room + $bondpad_size + $pad_depth + $pad_to_core}]
set core_x [snap_up $ring_depth $site_width]
set core_y [snap_up $ring_depth $row_height]
set core_width [expr {floor(($die_side - 2 * $core_x) / $site_width + 1e-9) * $site_width}]
set core_height [expr {floor(($die_side - 2 * $core_y) / $row_height + 1e-9) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_side $die_side $core_width $core_height $core_x $core_y]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Build the pad rows
set pad_offset [expr {$sealring_room + $bondpad_size}]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $pad_offset

# Place pads in their slots
# Slots share one pitch along each side so that the bond pads land where the
# package expects them.
set slot_pitch [expr {($die_side - 2 * ($pad_offset + $pad_depth)) / $slots_per_side}]
set row_of(west) IO_WEST
set row_of(east) IO_EAST
set row_of(south) IO_SOUTH
set row_of(north) IO_NORTH
set pad_width 80.0
foreach side {west east south north} {
    for {set slot 0} {$slot < $slots_per_side} {incr slot} {
        set name [lindex $pad_slots($side) $slot]
        if {$name eq "-"} continue
        set found {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] &&
                ($inst_name eq "u_pad_$name" || [string match "u_pad_$name\[./\]*" $inst_name])} {
                lappend found $inst_name
            }
        }
        if {[llength $found] != 1} {
            error "pad slot $side $slot: expected one pad cell for u_pad_$name, found [llength $found]"
        }
        set start [expr {$pad_offset + $pad_depth + $slot * $slot_pitch + ($slot_pitch - $pad_width) / 2}]
        place_pad -row $row_of($side) -location [snap_up $start 1.0] [lindex $found 0]
    }
}
place_corners sg13g2_Corner
foreach side {west east south north} {
    place_io_fill -row $row_of($side) sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Check every pad is placed
set pad_names {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        if {![$inst isPlaced]} {
            error "pad [$inst getName] has no slot"
        }
        lappend pad_names [$inst getName]
    }
}

# Add bond pads
place_bondpad -bond bondpad_70x70 $pad_names -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# Find the macros
# Store banks come from the instance name's bank index, and the results SRAM is the
# single one-port macro.
set strip_master [lindex $sram_masters 0]
set results_master [lindex $sram_masters 1]
array unset bank_inst
set results_inst {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $strip_master} {
        if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> bank]} {
            error "store macro [$inst getName] has no bank index"
        }
        set bank_inst($bank) $inst
    } elseif {$master_name eq $results_master} {
        lappend results_inst $inst
    }
}
if {[lsort -integer [array names bank_inst]] ne {0 1 2 3 4 5 6 7}} {
    error "expected store banks 0 to 7, found [lsort [array names bank_inst]]"
}
if {[llength $results_inst] != 1} {
    error "expected one results SRAM, found [llength $results_inst]"
}

# Stack the strips
# Each group stands on its own core edge as two pairs. In a pair the lower strip
# faces up and the upper one faces down, so both pin edges open onto the shared
# channel. Group B mirrors group A so that the pins of equal bits face each other
# across the centre column.
set strip_master_obj [[ord::get_db] findMaster $strip_master]
set strip_width [expr {double([$strip_master_obj getWidth]) / $dbu}]
set strip_height [expr {double([$strip_master_obj getHeight]) / $dbu}]
set pair_height [expr {2 * $strip_height + $strip_channel}]
set stack_height [expr {2 * $pair_height + $pair_gap}]
set stack_y [expr {$core_y + floor(($core_height - $stack_height) / 2 / $row_height) * $row_height}]
set keepout_y [expr {$core_y + $core_height - $keepout_size}]
if {$stack_y + $stack_height + $macro_halo > $keepout_y} {
    error "the strip stack reaches the keep-out: top [expr {$stack_y + $stack_height}] against [expr {$keepout_y - $macro_halo}]"
}
set west_x $core_x
set east_x [expr {$core_x + $core_width - $strip_width}]
foreach pair {0 1} {
    set lower_y [expr {$stack_y + $pair * ($pair_height + $pair_gap)}]
    set upper_y [expr {$lower_y + $strip_height + $strip_channel}]
    set placement [list \
        [expr {2 * $pair}]     $west_x $lower_y MX \
        [expr {2 * $pair + 1}] $west_x $upper_y R0 \
        [expr {2 * $pair + 4}] $east_x $lower_y R180 \
        [expr {2 * $pair + 5}] $east_x $upper_y MY]
    foreach {bank x y orient} $placement {
        place_macro -macro_name [$bank_inst($bank) getName] -location [list $x $y] -orientation $orient -exact
        puts [format "Floorplan: bank %d at (%.2f, %.2f) %s" $bank $x $y $orient]
    }
}

# Place the results SRAM
# It lies in the south band below group A with its pins facing north.
set results_inst [lindex $results_inst 0]
place_macro -macro_name [$results_inst getName] -location [list $core_x $core_y] -orientation MX -exact
set results_top [expr {$core_y + double([[$results_inst getMaster] getHeight]) / $dbu}]
if {$results_top + 2 * $macro_halo > $stack_y} {
    error "the results SRAM reaches group A"
}
puts [format "Floorplan: results SRAM at (%.2f, %.2f) MX" $core_x $core_y]
foreach inst [concat [lmap bank [array names bank_inst] {set bank_inst($bank)}] $results_inst] {
    $inst setPlacementStatus LOCKED
}

# Block the keep-out
# The process monitor and ESD clamps of the previous part sit here, so cells and
# signal wires on Metal1 to Metal5 stay out.
set keepout_box [list \
    [expr {round(($core_x + $core_width - $keepout_size) * $dbu)}] \
    [expr {round($keepout_y * $dbu)}] \
    [expr {round(($core_x + $core_width) * $dbu)}] \
    [expr {round(($core_y + $core_height) * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
set tech [ord::get_db_tech]
foreach layer_name $keepout_route_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# Shorten the rows that run into the keep-out
set keepout_left [lindex $keepout_box 0]
set keepout_bottom [lindex $keepout_box 1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {($keepout_left - $row_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# Cut rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
set free_area [expr {$core_width * $core_height - $keepout_area}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
set report [open $flow_dir/reports/2_floorplan.txt w]
puts $report [format "die_um %.2f %.2f" $die_side $die_side]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "core_origin_um %.2f %.2f" $core_x $core_y]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "slot_pitch_um %.3f" $slot_pitch]
puts $report "scan_flops $scan_flops"
close $report
puts [format "Floorplan: utilization %.1f%%" [expr {100 * $utilization}]]

write_db $flow_dir/2_floorplan.odb
