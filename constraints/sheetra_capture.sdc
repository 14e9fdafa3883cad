# Sheetra-SBP scan capture mode

set sdc_dir [file dirname [info script]]
set test_period 8.333

# The at-speed capture pulse leaves the tester a tenth of the period for its
# input skew, on the functional pins and the scan ports alike.
set port_share 0.1
set tester_budget [expr {$port_share * $test_period}]

# Mode straps
# Capture pulses the functional path, so scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/sheetra_test.sdc

# Masked outputs
# The tester does not strobe spi_miso in capture cycles, because its falling-edge
# launch flop and the 16 mA pad leave no window at 120 MHz. Shift mode times it.
set_false_path -to [get_ports spi_miso]

# The chain tails are unloaded in the shift that follows a capture pulse, so
# the tester does not strobe scan_out in capture cycles either.
set_false_path -to [get_ports {scan_out[*]}]
