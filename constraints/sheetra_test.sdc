# Sheetra-SBP test-mode constraints

# Clocks
# The test-mode muxes put the fe_clk and spi_sck registers on clk, so clk is the
# only clock in scan shift and capture.
create_clock -name clk -period $test_period [get_ports clk]

# Mode straps
# Test mode stays high through scan shift and capture, and the tester holds
# rst_n high. Reset paths are timed in the functional mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

source $sdc_dir/sheetra_common.sdc

# Tester budgets
set test_inputs [get_ports {fe_i[*] fe_q[*] spi_mosi spi_cs_n}]
set test_outputs [get_ports spi_miso]
set_input_delay -clock clk -max $tester_budget $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs
set_output_delay -clock clk -max $tester_budget $test_outputs
set_output_delay -clock clk -min 0.0 $test_outputs
