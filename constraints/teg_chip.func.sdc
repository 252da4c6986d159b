# MODE
# In operation the clock muxes pass the converter and SPI clocks, the generated resets
# are in use and the chains are still. The tester holds the scan inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# CORE_CLK
create_clock -name core_clk -period 8.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ADC_DCO
create_clock -name adc_dco -period 10.0 [get_ports adc_dco]
set_clock_uncertainty -setup 0.3 [get_clocks adc_dco]
set_clock_uncertainty -hold 0.05 [get_clocks adc_dco]

# DAC_CLK
# The forwarded clock is adc_dco inverted and passed through a fixed delay, and the DAC
# lanes are timed against it where it leaves the chip.
create_generated_clock -name dac_clk -source [get_ports adc_dco] -divide_by 1 -invert \
    [get_ports dac_clk]
set_clock_uncertainty -setup 0.3 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dac_clk]

# SPI_SCK
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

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

# ADC INTERFACE
# Lane data change 0.5 to 4.5 ns after adc_dco rises at our pins, and the capture
# registers sample on the falling edge.
set adc_lanes [get_ports {adc_i[*] adc_i_ovr adc_q[*] adc_q_ovr}]
set_input_delay -clock adc_dco -max 4.5 $adc_lanes
set_input_delay -clock adc_dco -min 0.5 $adc_lanes

# DAC INTERFACE
# The DAC needs data from 4.0 ns before to 1.0 ns after dac_clk rises at its pins.
set dac_lanes [get_ports {dac_i[*] dac_q[*]}]
set_output_delay -clock dac_clk -max 4.0 $dac_lanes
set_output_delay -clock dac_clk -min -1.0 $dac_lanes

# SPI INTERFACE
# In mode 0 the host changes spi_mosi and spi_cs_n 0 to 18 ns after the falling edge of
# spi_sck, which is 20 to 38 ns after the rising edge that samples them. The window
# closes 2 ns before that edge, for spi_mosi as setup and for spi_cs_n as the recovery
# of the SPI registers' reset. The host samples spi_miso on the rising edge, with 16 ns
# of its own before that edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 38.0 $spi_inputs
set_input_delay -clock spi_sck -min 20.0 $spi_inputs
set_output_delay -clock spi_sck -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# CROSSINGS
# Each crossing is bounded by the core period from the launching register to the first
# synchroniser stage, or to the register that takes held data once the synchronised toggle
# or pointer qualifies it. Clock latency is left out of the bound, and the hold check goes,
# because the receiving side never samples the signal in the cycle in which it changes.
set crossing_bound 8.5

proc bound_crossing {from to} {
    global crossing_bound
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# RX FIFO: Gray pointers both ways, words taken once the write pointer is seen. A
# pointer's top bit may be the binary count's own register, so each pointer is named by
# its clock.
bound_crossing [get_clocks adc_dco] \
    [get_cells {u_rx.u_fifo.g_pointer_sync*.u_wr_gray_sync.first_stage*}]
bound_crossing [get_clocks core_clk] \
    [get_cells {u_rx.u_fifo.g_pointer_sync*.u_rd_gray_sync.first_stage*}]
bound_crossing [get_cells {u_rx.u_fifo.g_entry*.word*}] [get_clocks core_clk]

# RX overflow flag
bound_crossing [get_clocks adc_dco] [get_cells {u_rx.u_overflow_sync.first_stage*}]

# TX FIFO: the same in the other direction
bound_crossing [get_clocks core_clk] \
    [get_cells {u_tx.u_fifo.g_pointer_sync*.u_wr_gray_sync.first_stage*}]
bound_crossing [get_clocks adc_dco] \
    [get_cells {u_tx.u_fifo.g_pointer_sync*.u_rd_gray_sync.first_stage*}]
bound_crossing [get_cells {u_tx.u_fifo.g_entry*.word*}] [get_clocks adc_dco]

# TX underrun flag
bound_crossing [get_clocks adc_dco] [get_cells {u_tx.u_underrun_sync.first_stage*}]

# Stream-go bit into adc_dco
bound_crossing [get_clocks core_clk] [get_cells {u_stream_go_sync.first_stage*}]

# SPI request: toggle, and the command and write data that it qualifies
bound_crossing [get_clocks spi_sck] [get_cells {u_regs.u_sync_request.first_stage*}]
bound_crossing [get_cells {u_spi.request_write* u_spi.request_address* u_spi.request_data*}] \
    [get_clocks core_clk]

# SPI acknowledge: toggle, and the read data that it qualifies
bound_crossing [get_clocks core_clk] [get_cells {u_spi.u_sync_acknowledge.first_stage*}]
bound_crossing [get_cells {u_regs.acknowledge_data*}] [get_clocks spi_sck]

# SCAN LINKS
# With scan_en low the chains carry nothing. Two links join adc_dco registers to the head
# of a partition's chain: the falling-edge capture registers into partition 2, and the
# lockup latch at the head of chain 3 into partition 3. Shift mode times them, and here
# they keep the crossing bound. The partition's pin is the link's endpoint where the
# partition is a macro, and a pass-through pin where it is read flat. The links exist
# once the chains are stitched after placement, which the latches show.
set partition_is_macro [llength [get_lib_cells -quiet */teg_target]]
if {[llength [get_cells -quiet scan_lockup_*]]} {
    foreach partition {u_target2 u_target3} {
        if {$partition_is_macro} {
            set link_into_partition [list -from [get_clocks adc_dco] -to [get_pins $partition/scan_in]]
        } else {
            set link_into_partition [list -from [get_clocks adc_dco] \
                -through [get_pins $partition/scan_in] -to [get_clocks core_clk]]
        }
        set_max_delay $crossing_bound -ignore_clock_latency {*}$link_into_partition
        set_false_path -hold {*}$link_into_partition
    }
}

# SCAN OUTPUTS
# scan_en holds each scan output low through its gate in operation, so the outputs carry
# no path here. They keep the budget at their pins that every output has.
set_output_delay -clock core_clk -max 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# CHIP RESET
# rst_n is asynchronous to every clock. It clears the reset synchronisers and the SPI
# port at once. The synchronisers release their domains, and spi_sck is stopped while
# rst_n rises, because the host waits before its first frame.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
