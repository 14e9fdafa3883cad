# Timing ECO on the routed database

source flow/settings.tcl
source flow/timing.tcl
set_thread_count $thread_count
set report_dir $flow_dir/reports
file mkdir $report_dir

# Load the routed database
# The ECO runs in two rounds, from the final stage and then from the first
# round, so that the second round repairs on extracted wires what the first
# round's estimates missed.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "final"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $flow_dir/$eco_input.odb
load_corners
set ::clock_tree_built 1
read_constraints constraints/sheetra_func.sdc
set_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Read parasitics of the input stage
# They are read from its files, because extracting in this session would
# rewrite the router's wires in a form that the router then refuses
# (DRT-1010, a non-orthogonal wire).
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${eco_input}_$corner.spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_before [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
puts [format "ECO: %s to %s, starting from setup WNS %.3f ns, hold WNS %.3f ns" $eco_input $eco_output $setup_before $hold_before]

# Record the placement
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# Repair
# Slew and load are repaired first on the extracted wires. On a routed
# database the rebuffering moves of setup repair fail (RSZ-0074, a tree that
# the router's wires do not close), so setup is repaired by sizing alone. Pin
# swaps are left out too, because they move a net to another pin of an
# unchanged cell and would leave its old wire behind. Hold is repaired in the
# two passes of the tree stage, functional first and then in the test view.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.04}]
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.02 -sequence sizeup
enter_test_view 0
repair_timing -setup -setup_margin 0.02 -sequence sizeup
leave_test_view

# Delay the clock of registers that still miss setup
# Sizing cannot close a carry path whose launch register sits on a deeper gated
# branch than its capture register, as in the NCO accumulator. Each capture
# register that still misses gets delay cells ahead of its clock pin, one at a
# time, as long as the worst path that it launches keeps the margin. Port
# registers are left alone, because sign-off holds them to the mean arrival.
set skew_margin 0.05
set skewed {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set pin_name [get_full_name [get_property $path endpoint]]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [[ord::get_db_block] findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]] ||
        [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    dict set endpoints [$inst getName] [get_property $path slack]
}
proc touches_port {name} {
    set inputs [sta_pins $name/D]
    if {[[[ord::get_db_block] findInst $name] findITerm SCD] ne "NULL"} {
        lappend inputs [sta_pins $name/SCD]
    }
    if {[llength [find_timing_paths -from [all_inputs] -to $inputs -path_delay max]]} {
        return 1
    }
    return [llength [find_timing_paths -from [sta_pins $name/CLK] -to [all_outputs] -path_delay max]]
}

dict for {name slack} $endpoints {
    if {[touches_port $name]} {
        puts "ECO: $name is a port register, so its clock stays at the mean"
        continue
    }
    set clock_pin [sta_pins $name/CLK]
    set output_pin [sta_pins $name/Q]
    set added 0
    while {$added < 4} {
        set capture_slack [get_property [sta_pins $name/D] slack_max]
        set launch_slack [get_property $output_pin slack_max]
        if {$capture_slack >= $skew_margin || $launch_slack < 0.6 + $skew_margin} break
        set box [[[ord::get_db_block] findInst $name] getBBox]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clock_skew_[llength $skewed]_$added -net_name clock_skew_[llength $skewed]_$added
        incr added
    }
    if {$added} {
        lappend skewed $name
        puts [format "ECO: %d clock delay cells at %s, setup %.3f to %.3f ns, launch slack %.3f ns" $added $name \
            $slack [get_property [sta_pins $name/D] slack_max] [get_property $output_pin slack_max]]
    }
}
puts "ECO: clock delay cells at [llength $skewed] registers"

repair_timing -hold -hold_margin $hold_margin
enter_test_view free
repair_timing -hold -hold_margin $hold_margin
leave_test_view

# Legalize new and resized cells alone
# Unchanged cells are locked, so the placer moves only what the repair made.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [dict size $changed] new or resized cells"

# Drop wires of touched nets
# A net whose pins were added, resized or moved is routed again from new
# guides. All other wires stay as they are.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && [dict get $locations $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt

# Route
set route_options [list \
    -output_drc $report_dir/${eco_output}_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route {*}$route_options

# Repair antennas on rerouted nets
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_route {*}$route_options
    incr rounds
}
set drc_count [drt::detailed_route_num_drvs]
set antenna_count [ant::antenna_violation_count]

# Fill rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $report_dir/${eco_output}_placement.rpt

# Write ECO views
write_db $flow_dir/$eco_output.odb
write_def $flow_dir/$eco_output.def
write_verilog -remove_cells {sg13g2_fill_*} $flow_dir/$eco_output.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $flow_dir/${eco_output}_pg.v

# Extract again
extract_corners $flow_dir/$eco_output

# Report figures
set figures [concat [list setup_wns_before_ns $setup_before hold_wns_before_ns $hold_before] [slack_figures] [list \
    changed_cells [dict size $changed] \
    skewed_registers [llength $skewed] \
    rerouted_nets [dict size $touched] \
    drc_markers $drc_count \
    antenna_violations $antenna_count] [cell_figures]]
write_figures $report_dir/$eco_output.txt $figures
puts [format "ECO: setup WNS %.3f to %.3f ns, hold WNS %.3f to %.3f ns, %d cells changed, %d DRC markers" \
    {*}[lmap key {setup_wns_before_ns setup_wns_ns hold_wns_before_ns hold_wns_ns changed_cells drc_markers} {dict get $figures $key}]]
