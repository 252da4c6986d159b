# LANES AND FORWARDED CLOCK
# Until the tree is built the lanes would be timed against ideal clocks, whose slack
# only the tree can give. The lane registers carry the target insertion, 1.7 ns beyond a
# lane pad's slow fall of about 0.9 ns. dac_clk carries its forwarded path at the slow
# corner: the same 2.6 ns to the launch column, 0.6 ns more for the adc_dco pad's slow
# fall, the fixed 1.2 ns and the 4.2 ns that a 30 mA pad takes into 10 pF.
set lane_registers [get_cells {u_rx.captured* u_tx.dac_i* u_tx.dac_q*}]
set_clock_latency 2.6 [get_pins -of_objects $lane_registers -filter "name == CLK"]
set_clock_latency -source 8.6 [get_clocks dac_clk]

# SPI PORT
# The SPI registers carry the pad, the clock mux and the delay that the tree adds behind
# it, 2.1 ns at the slow corner. Without it the 2 ns input window would read short
# against an ideal clock.
set_clock_latency 2.1 [get_pins -of_objects [get_cells u_spi.*] -filter "name == CLK"]
