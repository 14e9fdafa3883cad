# Sheetra-SBP functional mode

set sdc_dir [file dirname [info script]]
set port_share 0.2

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name fe_clk -period 244.38 [get_ports fe_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# Mode straps
# Functional operation holds test mode and scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/sheetra_common.sdc

# Crossings to clk
# Capture words and SPI words cross by toggle handshakes with held data. The
# receiver reads a held word at least two clk cycles (16.7 ns) after its toggle
# enters the synchronizer, so every path is bounded to 12 ns with latency ignored
# and carries no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# Crossings from clk
# SPI read data is held behind its acknowledge toggle and read at least two SPI
# periods later. The fe_clk reset is released through two fe_clk flops. Both are
# bounded to 12 ns in the same way.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# Asynchronous reset
# rst_n asserts asynchronously in every domain and is released through the
# synchronizers, so its port paths are bounded and carry no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Port budgets
# Budgets count from the clock edge at the pad. Input hold is met by delay on
# the input paths, because the clock reaches the registers 2 to 3 ns after it.

# Front-end samples
set fe_inputs [get_ports {fe_i[*] fe_q[*]}]
set_input_delay -clock fe_clk -max 110.0 $fe_inputs
set_input_delay -clock fe_clk -min 2.0 $fe_inputs

# SPI
# The host launches MOSI and CS_N on the falling edge and the chip samples them
# on the rising one. The deassertion of spi_cs_n is timed as recovery to spi_sck.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
