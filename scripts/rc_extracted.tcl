# Extracted timing of the routed database

source flow/settings.tcl
source flow/timing.tcl
set_thread_count 2
set out_dir $::env(RC_OUT)

# Load routed database and its extraction
read_db $flow_dir/7_detail_route.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/sheetra_func.sdc
read_spef -corner slow $flow_dir/7_slow.spef
read_spef -corner fast $flow_dir/7_fast.spef
puts "Extraction read"

# Report slow-corner setup
report_worst_slack -max
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3000 -endpoint_path_count 1 \
    -format end > $out_dir/extracted_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 3 > $out_dir/extracted_worst_path.rpt
puts [format "Extracted: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]

# Write routed wires per layer
write_def $out_dir/7_detail_route.def
puts "DEF written"
