# MODE
# In scan shift the clock muxes drive the adc_dco and spi_sck trees from the core_clk pad,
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

# The constraints describe the built chip, whose trees give every clock its latency.
set_propagated_clock [all_clocks]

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
# inputs from 5 ns after its clock edge, because no register takes them while scan_en
# selects the chains. An earlier change would need about 5 ns of hold delay on spi_mosi
# and spi_cs_n, whose registers sit that far behind the core_clk pad in shift, and that
# delay would spend the 2 ns func window in which both must reach those registers.
set tester_inputs [get_ports {adc_i[*] adc_i_ovr adc_q[*] adc_q_ovr adc_dco spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 5.0 $tester_inputs
set tester_outputs [get_ports {dac_i[*] dac_q[*] spi_miso}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# CROSSINGS
# In operation these paths cross between clocks and carry no hold check. In shift every
# tree hangs on the core_clk pad, so they are timed within one clock. Their receiving
# registers are scan flops with scan_en on SCE, which shift holds at 1, so each flop's next
# state is SCD and its D input is never sampled (next state SCD & SCE | D & !SCE). Hold
# on D is left out for these registers alone, and their SCD inputs, which carry the
# chains, keep every check. make check-scan shows each chain shifting through them.
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

set data_inputs [data_pins [all_registers]]

proc shift_crossing_to {cells} {
    set_false_path -hold -to [data_pins [get_cells $cells]]
}

proc shift_crossing_from {cells} {
    global data_inputs
    set_false_path -hold -from [get_cells $cells] -to $data_inputs
}

# RX FIFO and overflow flag
shift_crossing_to {u_rx.u_fifo.g_pointer_sync*.u_wr_gray_sync.first_stage*}
shift_crossing_to {u_rx.u_fifo.g_pointer_sync*.u_rd_gray_sync.first_stage*}
shift_crossing_from {u_rx.u_fifo.g_entry*.word*}
shift_crossing_to {u_rx.u_overflow_sync.first_stage*}

# TX FIFO and underrun flag
shift_crossing_to {u_tx.u_fifo.g_pointer_sync*.u_wr_gray_sync.first_stage*}
shift_crossing_to {u_tx.u_fifo.g_pointer_sync*.u_rd_gray_sync.first_stage*}
shift_crossing_from {u_tx.u_fifo.g_entry*.word*}
shift_crossing_to {u_tx.u_underrun_sync.first_stage*}

# Stream-go bit
shift_crossing_to {u_stream_go_sync.first_stage*}

# SPI request and acknowledge
shift_crossing_to {u_regs.u_sync_request.first_stage*}
shift_crossing_from {u_spi.request_write* u_spi.request_address* u_spi.request_data*}
shift_crossing_to {u_spi.u_sync_acknowledge.first_stage*}
shift_crossing_from {u_regs.acknowledge_data*}
