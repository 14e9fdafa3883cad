# Sheetra-SBP sign-off limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Sample store and results memory
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Static drop is linear in current, so 2% at 1.25 times the cancellation-pass power is 1.6% at that power.
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=workload"
from_ns = "cancel_start_ns"
to_ns = "cancel_end_ns"

[routing]
top_layer = "Metal5"

[decks]
density = true

# Interrupt, busy and front-end enable settle within 12 ns of the clock pad edge.
[timing]
max_delay_ns = 12.0

# Clocks by mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 244.38
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Front-end samples
[[timing.port]]
name = "fe_i"
modes = ["func"]
input_ns = [2.0, 110.0]

[[timing.port]]
name = "fe_q"
modes = ["func"]
input_ns = [2.0, 110.0]

# Host link
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 35.0]

# Pass length
[[goal]]
figure = "bench_pass_cycles"
max = 1030

# Outline at RTL freeze: 2,805 um square, from 53% utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 7868025
