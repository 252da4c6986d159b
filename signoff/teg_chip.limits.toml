kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_dco"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = "adc_i*"
modes = ["func"]
input_ns = [0.5, 4.5]
against = "pin"

[[timing.port]]
name = "adc_q*"
modes = ["func"]
input_ns = [0.5, 4.5]
against = "pin"

[[timing.port]]
name = "dac_i*"
modes = ["func"]
output_ns = [-1.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_q*"
modes = ["func"]
output_ns = [-1.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "dac_clk"
modes = ["func"]
load_ff = 10000

# Mode 0: the host changes spi_mosi and spi_cs_n after the falling edge of spi_sck,
# with 0 to 18 ns of input delay from that edge, which is 20 to 38 ns after the rising edge.
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [20.0, 38.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [20.0, 38.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[goal]]
figure = "bench_msps"
min = 100.0

[[goal]]
figure = "bench_latency_samples"
max = 36

# Outline for 53% utilization of the frozen design's routed cell and macro area,
# 1.4 times as tall as wide: 52% to 54%.
[[goal]]
figure = "die_area_um2"
min = 13600000
max = 14050000

# Release 2.0: each partition at its own sign-off power, typical corner, workload run.
[[goal]]
figure = "power_mw"
max = 235.0

# Release 2.0 replaces release 1.x in the test set without a new range calibration.
[[goal]]
figure = "bench_latency_samples"
min = 27
max = 27
