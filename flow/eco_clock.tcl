# Clock tree repair on the routed database
# Three repairs of the built tree, which the timing ECO rounds leave alone,
# each with its own trigger, all judged on the input's extracted wires:
# - a clock gate whose registers arrive far after the shift mean takes its
#   clock from the root buffer of its parent branch instead of a leaf,
# - a slow clock gate output ahead of such registers gets a buffer beside
#   the gate,
# - a clock net whose edge at register clock pins is slow gets a buffer at
#   the centre of those pins.
# The nets that change are routed again and extracted, and the ECO rounds
# that follow repair setup and hold on the new wires.

source flow/settings.tcl
source flow/timing.tcl
if {[info exists ::env(ECO_THREADS)]} {
    set thread_count $::env(ECO_THREADS)
}
set_thread_count $thread_count
set report_dir $flow_dir/reports
file mkdir $report_dir

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "eco3"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco_clock"}]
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
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${eco_input}_$corner.spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_before [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
puts [format "Clock ECO: %s to %s, starting from setup WNS %.3f ns, hold WNS %.3f ns" \
    $eco_input $eco_output $setup_before $hold_before]

set fanout_limit 8
set setup_margin 0.07

proc is_gate {master} {
    return [string match *lgcp* [$master getName]]
}

# Registers of the shift mean: as in the ECO rounds, clocked flops with an
# output, without the spare flops, whose clock pins are tied
proc mean_registers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [is_gate $master] ||
            [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [string match *_NN* [$inst getName]]} continue
        lappend names [$inst getName]
    }
    return $names
}

# Shift arrival of each register with one, at the slow corner
proc shift_arrivals {names} {
    enter_test_view 1
    set arrivals {}
    foreach name $names {
        set arrival [get_property [sta_pins $name/CLK] arrival_max_rise]
        if {abs($arrival) < 1e6} {
            dict set arrivals $name $arrival
        }
    }
    leave_test_view
    return $arrivals
}

proc arrival_summary {arrivals} {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set late_name ""
    set early_name ""
    dict for {name arrival} $arrivals {
        if {$arrival == $latest} { set late_name $name }
        if {$arrival == $earliest} { set early_name $name }
    }
    return [list $mean $latest $late_name $earliest $early_name]
}

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

proc report_shift {label arrivals} {
    lassign [arrival_summary $arrivals] mean latest late_name earliest early_name
    puts [format "Clock ECO: %s shift mean %.3f ns, latest %.3f ns after it (%s), earliest %.3f ns before it (%s)" \
        $label $mean [expr {$latest - $mean}] $late_name [expr {$mean - $earliest}] $early_name]
    return [list [expr {$latest - $mean}] [expr {$mean - $earliest}]]
}

# Registers that a gate output feeds through buffers, delay cells and
# inverters, and through the gates below it when nested is set
proc gate_registers {gate {nested 0}} {
    set registers {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([is_gate $master] && !$nested)} continue
            if {[$master isSequential] && ![is_gate $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend registers [$inst getName]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $registers
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc box_corner {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set registers [mean_registers]
set arrivals [shift_arrivals $registers]
lassign [report_shift before $arrivals] late_before early_before
lassign [arrival_summary $arrivals] mean_arrival

# Record the placement
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set moved_pins {}

# Remove plain fill; the decap stays fixed, as in the ECO rounds
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Latest shift arrival among a list of registers
proc latest_arrival {names} {
    set latest -1e9
    foreach name $names {
        if {[dict exists $::arrivals $name]} {
            set latest [expr {max($latest, [dict get $::arrivals $name])}]
        }
    }
    return $latest
}

# Raise late clock gates to the root of their parent branch
# The tree builder balances a gate's clock pin against the registers of its
# parent branch, so a gate nested in a gated branch takes a leaf of that
# branch, and its own tree adds to the leaf's arrival. On the release 1.3
# layout the canceller's w1 registers arrived 2.14 ns after the flow's shift
# mean (2.03 ns in sign-off, against 1.5 ns): 1.79 ns of their own tree after
# the w1 gate, whose clock came from a leaf of the canceller branch at
# 3.545 ns. A gate whose registers arrive more than gate_raise_aim after the
# shift mean takes its clock from the output net of the branch's root buffer,
# when that net has room under the fanout limit and the gate's enable keeps
# the gain plus the setup margin. The net is the same clock, so the gating
# does not change.
set gate_raise_aim 1.3
set raised_gates 0
foreach inst [$block getInsts] {
    if {![is_gate [$inst getMaster]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set latest [latest_arrival [gate_registers $inst]]
    if {$latest <= $mean_arrival + $gate_raise_aim} continue
    set top $net
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
        set top $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set name [$inst getName]
    if {$top eq [$clock_pin getNet]} {
        puts "Clock ECO: $name kept, its clock already comes from the root of its branch"
        continue
    }
    if {[input_count $top] >= $fanout_limit} {
        puts "Clock ECO: $name kept, [$top getName] has no room under the fanout limit"
        continue
    }
    set top_driver [$top getFirstOutput]
    set top_pin [sta_pins [[$top_driver getInst] getName]/[[$top_driver getMTerm] getName]]
    set gain [expr {[get_property [sta_pins $name/CLK] arrival_max_rise] - [get_property $top_pin arrival_max_rise]}]
    set enable_slack [get_property [sta_pins $name/GATE] slack_max]
    if {$enable_slack < $gain + $setup_margin} {
        puts [format "Clock ECO: %s kept, enable slack %.3f ns is under the gain of %.3f ns" $name $enable_slack $gain]
        continue
    }
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $top
    dict set moved_pins [$old_net getName] $old_net
    dict set moved_pins [$top getName] $top
    puts [format "Clock ECO: %s raised from %s to %s, registers up to %.3f ns after the mean, about %.3f ns earlier" \
        $name [$old_net getName] [$top getName] [expr {$latest - $mean_arrival}] $gain]
    incr raised_gates
}
puts "Clock ECO: $raised_gates clock gates raised"

# Buffer slow clock gate outputs ahead of late registers
# A gate cell has one drive, and on the release 1.3 layout the canceller's
# unit gate drove two sg13g2_buf_16 over 0.115 pF of wire, 340 and 680 um
# away: a 0.94 ns edge at the slow corner, 0.83 ns in the gate and 0.40 ns in
# the slowed buffer after it, ahead of every canceller register. A gate
# output whose slow-corner edge exceeds gate_output_slew, and below which
# (through nested gates too) a register arrives more than gate_raise_aim
# after the shift mean, gets a buffer beside the gate that takes all its
# loads. Other slow gate outputs are left as they are, since the step serves
# the shift skew and moves every register below the gate earlier. The buffer
# is an sg13g2_buf_8: with the decap fixed, the legalizer found no room for an
# sg13g2_buf_16 (12 um wide) within its reach of the canceller's unit gate.
set gate_output_slew 0.4
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![is_gate [$inst getMaster]] || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set pin [sta_pins [$inst getName]/GCLK]
    set edge [get_property $pin slew_max]
    if {$edge <= $gate_output_slew} continue
    if {[latest_arrival [gate_registers $inst 1]] <= $mean_arrival + $gate_raise_aim} {
        puts [format "Clock ECO: %s kept, a %.3f ns edge, with no register below it late in shift" [$inst getName] $edge]
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [box_corner $inst] \
        -buffer_name gate_out_buf_$gate_buffers -net_name gate_out_$gate_buffers
    puts [format "Clock ECO: buffer beside %s for a %.3f ns edge over %d loads" [$inst getName] $edge [llength $loads]]
    incr gate_buffers
}
puts "Clock ECO: $gate_buffers gate outputs buffered"

# Buffer clock nets with a slow edge at register clock pins
# Sign-off holds the edge at every register clock pin to 150 ps at the
# typical corner. On the release 1.3 layout two leaves of the store's r2
# branch sat 280 um from their four and three registers (0.23 pF of wire,
# 289 ps at the slow corner, 219 ps at the typical one). The register clock
# pins of each net whose slow-corner edge there exceeds clock_pin_slew get a
# buffer at their centre.
set clock_pin_slew 0.17
set slow_nets {}
foreach name $registers {
    set pin [sta_pins $name/CLK]
    if {[get_property $pin slew_max] > $clock_pin_slew} {
        # The database names keep their escaped brackets, as the timer's do.
        set net [[[$block findInst $name] findITerm CLK] getNet]
        dict set slow_nets [$net getName] $net
    }
}
set leaf_buffers 0
dict for {net_name net} $slow_nets {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    set edge 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [is_gate $master] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [sta_pins [[$iterm getInst] getName]/CLK]
        lappend pins $pin
        set edge [expr {max($edge, [get_property $pin slew_max])}]
        lassign [box_corner [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
        -buffer_name clock_leaf_buf_$leaf_buffers -net_name clock_leaf_$leaf_buffers
    puts [format "Clock ECO: buffer for %d register clock pins of %s, edge %.3f ns" [llength $pins] $net_name $edge]
    incr leaf_buffers
}
puts "Clock ECO: $leaf_buffers clock nets buffered at their registers"

# Legalize new cells alone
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
puts "Clock ECO: [dict size $changed] new cells"

# Drop wires of touched nets
set touched $moved_pins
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
puts "Clock ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt

# Route
set route_options [list \
    -output_drc $report_dir/${eco_output}_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route {*}$route_options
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

# Write views and extract
write_db $flow_dir/$eco_output.odb
write_def $flow_dir/$eco_output.def
write_verilog -remove_cells {sg13g2_fill_*} $flow_dir/$eco_output.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $flow_dir/${eco_output}_pg.v
extract_corners $flow_dir/$eco_output

# Report figures on the extracted wires
set arrivals [shift_arrivals $registers]
lassign [report_shift after $arrivals] late_after early_after
set worst_pin_slew 0.0
foreach name $registers {
    set worst_pin_slew [expr {max($worst_pin_slew, [get_property [sta_pins $name/CLK] slew_max])}]
}
set figures [concat [list setup_wns_before_ns $setup_before hold_wns_before_ns $hold_before] [slack_figures] [list \
    shift_late_before_ns $late_before \
    shift_late_ns $late_after \
    shift_early_before_ns $early_before \
    shift_early_ns $early_after \
    register_clock_slew_ns $worst_pin_slew \
    gate_buffers $gate_buffers \
    raised_gates $raised_gates \
    leaf_buffers $leaf_buffers \
    rerouted_nets [dict size $touched] \
    drc_markers $drc_count \
    antenna_violations $antenna_count] [cell_figures]]
write_figures $report_dir/$eco_output.txt $figures
puts [format "Clock ECO: setup WNS %.3f to %.3f ns, hold WNS %.3f to %.3f ns, latest shift arrival %.3f to %.3f ns after the mean, worst register clock edge %.3f ns, %d DRC markers" \
    $setup_before [dict get $figures setup_wns_ns] $hold_before [dict get $figures hold_wns_ns] \
    $late_before $late_after $worst_pin_slew $drc_count]
