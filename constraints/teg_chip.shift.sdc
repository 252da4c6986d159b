source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# MODE
# Scan shift: the clock muxes drive the adc_dco and spi_sck trees from the core_clk pad,
# every generated reset is replaced by rst_n, and the tester holds rst_n high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# CORE_CLK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DAC_CLK
# The forwarded clock follows the core_clk pad through the adc_dco clock mux.
create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 1 -invert \
    [get_ports dac_clk]
set_clock_uncertainty -setup 0.25 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dac_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {dac_i[*] dac_q[*] dac_clk}]

# SCAN INTERFACE
set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# OTHER PINS
# The tester strobes the functional outputs on the scan budget. It changes the functional
# inputs from 2 ns after its clock edge, because no register takes them while scan_en
# selects the chains, and a change at the edge itself would need hold buffers at the SPI
# inputs that the func falling-edge budget of spi_mosi cannot afford.
set tester_inputs [get_ports {adc_i[*] adc_i_ovr adc_q[*] adc_q_ovr adc_dco spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 2.0 $tester_inputs
set tester_outputs [get_ports {dac_i[*] dac_q[*] spi_miso}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
