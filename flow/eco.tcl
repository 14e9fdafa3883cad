# Timing ECO on the routed database

source flow/settings.tcl
source flow/timing.tcl
# A trial round beside a running build may take fewer threads.
if {[info exists ::env(ECO_THREADS)]} {
    set thread_count $::env(ECO_THREADS)
}
set_thread_count $thread_count
set report_dir $flow_dir/reports
file mkdir $report_dir

# Load the routed database
# The ECO runs in four rounds (final to eco1, eco2, eco3 and eco), each from
# the one before, so that each round repairs on extracted wires what the
# previous round's estimates missed.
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
# Nets whose extracted wires fall apart
# The extractor builds each net's resistor tree from the router's wire. On the
# release 1.1 layout the wire of one spare tie net came out of it in two parts
# (the tie cell's pin alone in one), although the wire is whole. The timer
# lists such nets as partially annotated. Their wires are routed again below.
proc partial_parasitic_nets {} {
    tee -variable report {report_parasitic_annotation -report_unannotated}
    set nets {}
    set partial 0
    foreach line [split $report \n] {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set partial 1
        } elseif {[regexp {^Found } $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> name]} {
            set net [[sta::sta_to_db_pin [sta_pins $name]] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set partial_before [partial_parasitic_nets]
puts "ECO: [llength $partial_before] nets with partial parasitics in the input"
set setup_before [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
puts [format "ECO: %s to %s, starting from setup WNS %.3f ns, hold WNS %.3f ns" $eco_input $eco_output $setup_before $hold_before]

# Location of an STA pin in um
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Load limit of each standard cell at the slow corner
proc cell_load_limits {} {
    set limits {}
    set file [open [lindex $::libs(slow) 0]]
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && ![dict exists $limits $cell] &&
                  [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
            dict set limits $cell $limit
        }
    }
    close $file
    return $limits
}

# Data drivers whose extracted load exceeds share of their own limit
# The timer reads the extracted wires, so its check runs with the design's limit
# lowered to share of the smallest cell limit, and each pin that it lists is
# then judged against its own cell's limit. Pads, macros and clock nets are left
# out: the pads' limits are the board's, and clock nets belong to the tree.
proc load_violators {share limits} {
    set floor [expr {$share * 0.3}]
    set_max_capacitance $floor [current_design]
    tee -variable report {report_check_types -max_capacitance -violators}
    set_max_capacitance 1000 [current_design]
    set found {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit load]} continue
        set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isPad] || [$master isBlock] || [llength [get_property $pin clocks]]} continue
        set load [expr {$load / $limit * $floor}]
        set cell_limit [expr {[dict exists $limits [$master getName]] ? [dict get $limits [$master getName]] : 0.3}]
        if {$load > $share * $cell_limit} {
            dict set found [get_full_name $pin] [list $pin $load]
        }
    }
    return [dict values $found]
}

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
# The third and fourth rounds repair hold to 0.06 ns. In trials on the
# release 1.1 layout a third and last round at 0.04 ns ended at +0.016 ns, and
# at 0.06 ns at +0.018 ns, on the scan input of an NCO phase register to which
# it had just given a clock delay cell: its estimate has no wires for the nets
# it changes. A fourth round at 0.06 ns, which reads them, put three hold
# buffers in and ended at +0.101 ns setup and +0.060 ns hold.
set hold_margin [expr {$eco_input in {final eco1} ? 0.04 : 0.06}]
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_margin 0.07

# Remove plain fill
# Decap cells are fill to the database too, so only the plain fill is
# removed. The decap stays fixed, and the repair takes the freed sites.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Keep fanout repair off nets that exceed the limit only by antenna diodes
# The Liberty fanout limit of 8 counts every input pin of a net, antenna
# diodes too, while sign-off leaves the diodes out. On the release 1.3 routed
# database each of the 20 fanout misses that repair_design found came from
# diodes alone (place13075/X: 14 loads, 6 of them diodes), and it inserted 32
# buffers for them. One such net is in the core reset tree (place14047/X: 11
# loads, 3 diodes), where the new sg13g2_buf_1 took about 1.1 ns once routed:
# the recovery path from core_rst_q to the job list went from +0.736 ns to
# -0.472 ns in the first round, and to -0.805 ns in the third, because each
# round's antenna repair adds diodes again. These nets are dont_touch while
# repair_design runs, and it still repairs slew and load on all other nets.
# None of these nets missed a slew or load limit on the extracted final
# database, and the load check below still judges them.
set fanout_limit 8
set diode_only_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            incr diodes
        }
    }
    if {$loads > $fanout_limit && $loads - $diodes <= $fanout_limit} {
        # The database's net name keeps its escaped brackets, as the timer's do.
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            error "ECO: net [$net getName] not found by the timer"
        }
        lappend diode_only_nets $sta_net
    }
}
puts "ECO: [llength $diode_only_nets] nets over the fanout limit only by antenna diodes, kept from fanout repair"
if {[llength $diode_only_nets]} {
    set_dont_touch $diode_only_nets
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[llength $diode_only_nets]} {
    unset_dont_touch $diode_only_nets
}

# Relieve drivers that the extraction puts near their load limit
# repair_design judges a net by its own wire estimate, not by the extracted
# wires read above, and on the third-pass layout it left a buf_1 at 305.8 fF
# against its limit of 300 fF. Each driver whose extracted load comes within
# load_share of its limit is sized up to a drive whose limit covers the load,
# or, where the kit has none that the flow may use, gets a buffer beside it.
set load_share 0.95
set load_limits [cell_load_limits]
set load_fixes 0
foreach violator [load_violators $load_share $load_limits] {
    lassign $violator pin load
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        foreach step {2 4 8} {
            set candidate $stem[expr {$drive * $step}]
            if {[dict exists $load_limits $candidate] && [lsearch -exact $dont_use_cells $candidate] < 0 &&
                $load <= $load_share * [dict get $load_limits $candidate]} {
                set larger $candidate
                break
            }
        }
    }
    if {$larger ne ""} {
        replace_cell [get_cells [$inst getName]] $larger
        puts [format "ECO: %s from %s to %s for %.1f fF" [get_full_name $pin] $master $larger [expr {$load * 1000}]]
    } else {
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [pin_location $pin] \
            -buffer_name load_buffer_$load_fixes -net_name load_buffer_$load_fixes
        puts [format "ECO: buffer beside %s (%s) for %.1f fF" [get_full_name $pin] $master [expr {$load * 1000}]]
    }
    incr load_fixes
}
puts "ECO: $load_fixes drivers relieved of load"

# Buffer slow drivers on failing paths that sizing cannot help
# The kit has one drive of nand3, nand4, a221oi and some others, so sizing
# leaves such a gate as it is. On the release 1.1 layout the NCO carry chain
# had an sg13g2_nand3_1 driving 96 fF of wire to a buffer placed by the
# loads: a 1.31 ns edge and 1.5 ns of delay on a path that missed by 0.92 ns.
# Each data output on a path within the setup margin whose slow-corner edge
# exceeds slow_edge, and whose cell has no larger drive that the flow may
# use, gets a buffer beside it that takes all its loads. Delay cells, slow
# by design, are left out. The buffer's gain shows only once the net is routed
# again, so this runs in the first round alone, and the later rounds repair on
# the new wires. In a trial on the release 1.1 layout a second round that
# buffered three more drivers left its clock delay to the last round, whose
# rerouted nets then moved two NCO paths from within the margin to -0.096 ns.
set slow_edge 0.5
set slow_fixes 0
set slow_pins {}
set sizable {}
set slow_insts {}
if {$eco_input eq "final"} {
    set slow_insts [$block getInsts]
}
foreach inst $slow_insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isPad] || [$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]] ||
        [string match *dlygate* $master_name]} continue
    if {![dict exists $sizable $master_name]} {
        set larger 0
        if {[regexp {^(.*_)([0-9]+)$} $master_name -> stem drive]} {
            foreach step {2 4 8} {
                set candidate $stem[expr {$drive * $step}]
                if {[dict exists $load_limits $candidate] && [lsearch -exact $dont_use_cells $candidate] < 0} {
                    set larger 1
                }
            }
        }
        dict set sizable $master_name $larger
    }
    if {[dict get $sizable $master_name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {[catch {sta_pins [$inst getName]/[[$iterm getMTerm] getName]} pin] ||
            [llength [get_property $pin clocks]]} continue
        if {[get_property $pin slack_max] < $setup_margin && [get_property $pin slew_max] > $slow_edge} {
            dict set slow_pins [get_full_name $pin] $pin
        }
    }
}
dict for {name pin} $slow_pins {
    set edge [get_property $pin slew_max]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [pin_location $pin] \
        -buffer_name slow_buffer_$slow_fixes -net_name slow_buffer_$slow_fixes
    puts [format "ECO: buffer beside %s for a %.3f ns edge, now %.3f ns" $name $edge [get_property $pin slew_max]]
    incr slow_fixes
}
puts "ECO: $slow_fixes slow drivers buffered"

# Give SRAM clock pins a buffer of their own where their edge is slow
# A bank gate drives its SRAM's clock pins together with the first buffers of
# its register tree. On the third-pass layout that left bank 0's four clock pins
# at 0.613 ns against the SRAM's limit of 0.595 ns. The SRAM pins of each gate
# net whose slow-corner edge there exceeds sram_clock_slew get one buffer,
# placed by the pins, so that the gate's net keeps only the tree buffers.
set sram_clock_slew 0.5
set sram_clock_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set by_net {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
        dict lappend by_net [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
    dict for {net_name pin_names} $by_net {
        set pins [sta_pins $pin_names]
        set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$worst <= $sram_clock_slew} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [pin_location $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
            -buffer_name sram_clock_buf_$sram_clock_buffers -net_name sram_clock_$sram_clock_buffers
        puts [format "ECO: SRAM clock buffer for %d pins of %s, edge %.3f ns to %.3f ns" [llength $pins] \
            [$inst getName] $worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]]
        incr sram_clock_buffers
    }
}
puts "ECO: $sram_clock_buffers SRAM clock buffers"

# Delay the clock of leaf nets far ahead of the mean in shift
# In shift every register is a port register, and sign-off holds each to
# within 1.5 ns of the mean clock arrival. The registers on the short ungated
# branches near the root (the SPI guard, the host and sequencer status
# registers) arrived about 1.5 ns ahead of the mean on the third-pass layout.
# A leaf net whose registers all sit more than shift_skew_aim ahead of the mean
# gets a delay cell at the input of its leaf buffer, as long as every path that
# those registers launch in the functional view keeps the delay plus the
# setup margin. A register without a clock arrival (a spare flop, whose
# clock pin is tied) is left out of the mean.
set shift_skew_aim 1.3
set shift_delay_cell sg13g2_dlygate4sd1_1
set shift_delay_estimate 0.4
set leaf_delays 0
enter_test_view 1
set arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]] ||
        [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [string match *_NN* [$inst getName]]} continue
    set arrival [get_property [sta_pins [$inst getName]/CLK] arrival_max_rise]
    if {abs($arrival) < 1e6} {
        dict set arrivals [$inst getName] $arrival
    }
}
set arrival_sum 0.0
foreach arrival [dict values $arrivals] {
    set arrival_sum [expr {$arrival_sum + $arrival}]
}
set mean_arrival [expr {$arrival_sum / [dict size $arrivals]}]
set early_nets {}
dict for {name arrival} $arrivals {
    if {$arrival < $mean_arrival - $shift_skew_aim} {
        dict set early_nets [[[$block findInst $name] findITerm CLK] getNet] 1
    }
}
puts [format "ECO: shift mean clock arrival %.3f ns, %d leaf nets with registers more than %.2f ns ahead" \
    $mean_arrival [dict size $early_nets] $shift_skew_aim]
set shift_candidates {}
foreach net [dict keys $early_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set registers {}
    set all_early 1
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set name [[$iterm getInst] getName]
        if {![dict exists $arrivals $name] ||
            [dict get $arrivals $name] >= $mean_arrival - $shift_skew_aim + 0.05} {
            set all_early 0
        } else {
            lappend registers $name
        }
    }
    if {$all_early && [llength $registers]} {
        lappend shift_candidates [list $net [[$driver getInst] getName] $registers]
    }
}
# Launch slack of each candidate in the capture view, then in the functional one
leave_test_view
enter_test_view 0
set capture_launch [lmap candidate $shift_candidates {
    tcl::mathfunc::min {*}[lmap name [lindex $candidate 2] {get_property [sta_pins $name/Q] slack_max}]
}]
leave_test_view
foreach candidate $shift_candidates capture_slack $capture_launch {
    lassign $candidate net buffer_name registers
    set launch [tcl::mathfunc::min $capture_slack {*}[lmap name $registers {get_property [sta_pins $name/Q] slack_max}]]
    if {$launch < $shift_delay_estimate + $setup_margin} {
        puts [format "ECO: leaf %s kept, launch slack %.3f ns is under the delay" [$net getName] $launch]
        continue
    }
    set before [get_property [sta_pins [lindex $registers 0]/CLK] arrival_max_rise]
    insert_buffer -buffer_cell $shift_delay_cell -load_pins [sta_pins $buffer_name/A] \
        -buffer_name shift_skew_$leaf_delays -net_name shift_skew_$leaf_delays
    set added [expr {[get_property [sta_pins [lindex $registers 0]/CLK] arrival_max_rise] - $before}]
    puts [format "ECO: delay cell ahead of %s for %d registers, %.3f ns later, launch slack was %.3f ns" \
        $buffer_name [llength $registers] $added $launch]
    incr leaf_delays
}
puts "ECO: $leaf_delays leaf nets delayed for shift skew"

repair_timing -setup -setup_margin $setup_margin -sequence sizeup
enter_test_view 0
repair_timing -setup -setup_margin $setup_margin -sequence sizeup
leave_test_view

# Delay the clock of registers that still miss setup
# Sizing cannot close a carry path whose launch register sits on a deeper gated
# branch than its capture register, as in the NCO accumulator. Each capture
# register that still misses gets delay cells ahead of its clock pin, one at a
# time, each the longest that the worst path it launches can afford with the
# margin. Port registers are left alone, because sign-off holds them to the
# mean arrival.
# In shift every register is a port register. The arrival is measured again
# after each cell (a cell's delay into one clock pin is not its nominal one:
# three to four cells on the release 1.1 layout put the NCO phase registers
# 1.85 ns after sign-off's shift mean, against 1.5 ns), and a cell is added
# only while the register stays within clock_late_aim of the shift mean with
# clock_end_reserve left for a buffer at the end. Sign-off's shift mean lay
# 0.19 ns before this stage's there, hence the aim below 1.5 ns. A chain whose
# edge at the clock pin exceeds clock_end_slew at the slow corner ends with a
# buffer, since a delay cell's slow edge broke the 150 ps clock slew limit
# at the typical corner.
# The step aims at skew_margin, above the setup margin, because routing the
# touched nets again after the repair moved NCO paths by 0.17 ns or more in
# that trial (phase[27] from within 0.07 ns of its margin to -0.096 ns).
set skew_margin 0.15
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
set clock_late_aim 1.1
set clock_end_reserve 0.15
set clock_end_slew 0.15
set clock_end_cell sg13g2_buf_2
set skewed {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $skew_margin] {
    set pin_name [get_full_name [get_property $path endpoint]]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [[ord::get_db_block] findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]] ||
        [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    dict set endpoints [$inst getName] [get_property $path slack]
}
# The timer still reads a buffered slow driver's old wire from the input's
# parasitics, so the paths through it look as slow as before. In a round that
# buffered slow drivers, clock delay waits for the next round, which reads the
# new wires, except in the last round.
if {$slow_fixes && $eco_output ne "eco"} {
    puts "ECO: clock delay left to the next round, which reads the wires of the $slow_fixes new buffers"
    set endpoints {}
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
    set shift_start [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : $mean_arrival}]
    set func_start [get_property $clock_pin arrival_max_rise]
    set added 0
    while {$added < 4} {
        set capture_slack [get_property [sta_pins $name/D] slack_max]
        set launch_slack [get_property $output_pin slack_max]
        if {$capture_slack >= $skew_margin} break
        set shift_now [expr {$shift_start + [get_property $clock_pin arrival_max_rise] - $func_start}]
        set delay_cell ""
        foreach {cell delay} $clock_delay_cells {
            if {$launch_slack >= $delay + $skew_margin &&
                $shift_now + $delay + $clock_end_reserve < $mean_arrival + $clock_late_aim} {
                set delay_cell $cell
                break
            }
        }
        if {$delay_cell eq ""} break
        set box [[[ord::get_db_block] findInst $name] getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clock_skew_[llength $skewed]_$added -net_name clock_skew_[llength $skewed]_$added
        incr added
    }
    if {$added && [get_property $clock_pin slew_max] > $clock_end_slew} {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        insert_buffer -buffer_cell $clock_end_cell -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clock_skew_[llength $skewed]_end -net_name clock_skew_[llength $skewed]_end
    }
    if {$added} {
        lappend skewed $name
        set shift_end [expr {$shift_start + [get_property $clock_pin arrival_max_rise] - $func_start}]
        puts [format "ECO: %d clock delay cells at %s, setup %.3f to %.3f ns, launch slack %.3f ns, shift arrival %.3f ns after the mean, edge %.3f ns" \
            $added $name $slack [get_property [sta_pins $name/D] slack_max] [get_property $output_pin slack_max] \
            [expr {$shift_end - $mean_arrival}] [get_property $clock_pin slew_max]]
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
foreach net $partial_before {
    dict set touched [$net getName] $net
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
# A net whose extracted wires fall apart again is routed once more, up to
# twice, and the views are written again.
extract_corners $flow_dir/$eco_output
set partial_after [partial_parasitic_nets]
set reroutes 0
while {[llength $partial_after] && $reroutes < 2} {
    puts "ECO: [llength $partial_after] nets with partial parasitics, routing them again"
    foreach net $partial_after {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_options
    set drc_count [drt::detailed_route_num_drvs]
    global_connect
    write_db $flow_dir/$eco_output.odb
    write_def $flow_dir/$eco_output.def
    extract_corners $flow_dir/$eco_output
    set partial_after [partial_parasitic_nets]
    incr reroutes
}

# Report figures
set figures [concat [list setup_wns_before_ns $setup_before hold_wns_before_ns $hold_before] [slack_figures] [list \
    changed_cells [dict size $changed] \
    skewed_registers [llength $skewed] \
    rerouted_nets [dict size $touched] \
    drc_markers $drc_count \
    slow_drivers_buffered $slow_fixes \
    partial_parasitic_nets_before [llength $partial_before] \
    partial_parasitic_nets [llength $partial_after] \
    antenna_violations $antenna_count] [cell_figures]]
write_figures $report_dir/$eco_output.txt $figures
puts [format "ECO: setup WNS %.3f to %.3f ns, hold WNS %.3f to %.3f ns, %d cells changed, %d DRC markers" \
    {*}[lmap key {setup_wns_before_ns setup_wns_ns hold_wns_before_ns hold_wns_ns changed_cells drc_markers} {dict get $figures $key}]]
