# Placement

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count

read_db $flow_dir/3_pdn.odb
foreach lib $libs(slow) {
    read_liberty $lib
}
set block [ord::get_db_block]
set report_dir $flow_dir/reports

# Set parasitic estimates
set_estimates

# Set routing layers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read functional constraints
read_constraints constraints/sheetra_func.sdc

# Place globally
# Timing-driven placement runs while the scan pins are still open. The settings
# can turn it off, since it has crashed on IHP with scan flops in the netlist.
set place_options [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_routability_driven} {
    lappend place_options -routability_driven
}
if {$place_timing_driven} {
    lappend place_options -timing_driven
}
global_placement {*}$place_options

# Stitch the scan chains
source flow/scan_stitch.tcl

# Split the tie cells
# Synthesis leaves one tie cell of each kind for the whole die, so each load
# gets its own copy placed beside it.
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

# Repair slew, capacitance and fanout
# scan_en and test_mode are held low in the functional constraints, and the
# resizer skips a constant net, so the cases are lifted while their trees are
# buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup
# Fanout trees of minimum buffers take up to 7 ns on the job list and register
# file paths, so they are sized and rebuffered here rather than after the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin -skip_pin_swap

# Place in detail
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the macros
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "macro [$inst getName] is turned to $orient"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
}

# Check the supplies
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/4_place_$net.rpt
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# Check the constraints
estimate_parasitics -placement
check_constraints func

# Report timing
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/4_place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded > $report_dir/4_place_hold.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_design_area
write_db $flow_dir/4_place.odb

# Write the summary
set summary [open $report_dir/4_place.txt w]
puts $summary [format "setup_wns_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_wns_ns %.3f" $hold_wns]
puts $summary [format "hold_tns_ns %.3f" $hold_tns]
close $summary
puts [format "Place: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $setup_wns $setup_tns $hold_wns]

# Save the layout picture
# Cells smaller than a pixel are left out of the picture, so it is drawn at 1 um a
# pixel with the supply nets hidden, and reduced afterwards.
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/4_place_full.png

# Compare with the placed slack target
if {$setup_wns < $setup_slack_limit} {
    puts [format "Place: setup WNS misses the placed target of %.2f ns" $setup_slack_limit]
} else {
    puts [format "Place: setup WNS meets the placed target of %.2f ns" $setup_slack_limit]
}
