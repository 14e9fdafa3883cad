# Global-route parasitic estimate

source flow/settings.tcl
source flow/timing.tcl
set_thread_count 2
set out_dir $::env(RC_OUT)
if {[info exists ::env(RC_SETTINGS)]} {
    source $::env(RC_SETTINGS)
}

# Load global route database
read_db $flow_dir/6_global_route.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/sheetra_func.sdc
if {![grt::have_routes]} {
    error "6_global_route.odb holds no route guides"
}
puts "Route guides loaded"

# Estimate from the guides
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_estimates
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
puts "Estimate written"

# Report slow-corner setup
report_worst_slack -max
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3000 -endpoint_path_count 1 \
    -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 3 > $out_dir/worst_path.rpt
puts [format "Estimate: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts "Figures: [slack_figures]"
