# Detailed route

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
set report_dir $flow_dir/reports
file mkdir $report_dir

# Load global route database
read_db $flow_dir/6_global_route.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/sheetra_func.sdc
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "6_global_route.odb holds no route guides"
}

# Route
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set route_options [list \
    -output_drc $report_dir/7_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route {*}$route_options

# Repair antennas left by the router
# Each round reruns the router's first passes, so the loop stops after three.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_route {*}$route_options
    incr rounds
}
set drc_count [drt::detailed_route_num_drvs]
set antenna_count [ant::antenna_violation_count]
check_antennas -report_file $report_dir/7_antennas.rpt

# Save routed database
# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/7_detail_route.odb

# Extract each corner
extract_corners $flow_dir/7

# Report figures
set figures [concat [slack_figures] [list \
    drc_markers $drc_count \
    antenna_violations $antenna_count \
    antenna_rounds $rounds] [cell_figures]]
write_figures $report_dir/7_detail_route.txt $figures
puts [format "Detailed route: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, %d DRC markers, %d antenna violations" \
    {*}[lmap key {setup_wns_ns setup_tns_ns hold_wns_ns drc_markers antenna_violations} {dict get $figures $key}]]
