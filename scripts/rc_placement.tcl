# Placement parasitic estimate with current and fitted wire figures

source flow/settings.tcl
source flow/timing.tcl
set_thread_count 2
set out_dir $::env(RC_OUT)

# Load global route database
read_db $flow_dir/6_global_route.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/sheetra_func.sdc

# Estimate with each set of figures
foreach {label settings} [list current {} fitted $::env(RC_SETTINGS)] {
    if {$settings ne ""} {
        source $settings
    }
    set_estimates
    estimate_parasitics -placement -spef_file $out_dir/placement_$label.spef
    puts [format "Placement estimate, %s figures: setup WNS %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
}
