# Sheetra-SBP shared constraints

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drive and load
# Every port is the outside pin of a pad, so no core cell can drive it. The input
# pad's Liberty takes up to 3.5 ns of slew there, and inputs get a 1.0 ns board
# edge. The 16 mA output pad takes at most 2.1 pF at the slow corner, and outputs
# carry 2.0 pF.
set_input_transition 1.0 [all_inputs]
set_load 2.0 [all_outputs]

# Status outputs
# The host samples irq, busy and fe_en asynchronously, so each is bounded from
# the clk edge at its pad, clock latency included, and has no hold check.
set_max_delay 12.0 -from [get_clocks clk] -to [get_ports {irq busy fe_en}]

# Scan ports
# The scan data pins of the flops are timed in every mode, whatever scan_en
# holds, so the scan ports take the mode's tester share of the clk period,
# counted from the clk pad edge.
set scan_budget [expr {$port_share * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk -max $scan_budget $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs
set_output_delay -clock clk -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
