source /opt/signoff/sdc.tcl

# CORE_CLK
create_clock -name core_clk -period 8.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# test_mode is held low in operation.
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
# Views for the top are written without the driver, which the timing model would otherwise
# count into every arc.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# PORT BUDGETS
# Port times count from the mean clock arrival at our registers, to which the top balances
# its own. The top's registers sit in its west column (receive side) and east column
# (parameters, summer), and each drives or captures all four partitions, so the longest leg
# is about 1.2 mm along the column and 0.2 mm across. At the slow corner that is 0.55 ns
# clock to output, 0.5 ns of repeated wire and 0.4 ns of fan-out buffers (1.45 ns), and
# 2.5 ns is allowed. An output needs the wire, the buffers and 0.35 ns of scan flop setup
# (1.25 ns), and 2.0 ns is allowed. The earliest input change is a fast clock to output
# over a short wire (0.2 ns), and the top's capture registers need no hold time from us
# beyond the clock uncertainty.
set outside [at_mean_arrival core_clk]

# WEST INTERFACE
set west_inputs [get_ports {in_valid in_i[*] in_q[*] flush test_mode scan_en scan_in}]
set_input_delay {*}$outside -max 2.5 $west_inputs
set_input_delay {*}$outside -min 0.2 $west_inputs

# EAST INTERFACE
set east_inputs [get_ports {rst_n par_sel par_wr par_field[*] par_data[*] par_commit}]
set_input_delay {*}$outside -max 2.5 $east_inputs
set_input_delay {*}$outside -min 0.2 $east_inputs

set east_outputs [get_ports {out_valid out_i[*] out_q[*] hazard scan_out}]
set_output_delay {*}$outside -max 2.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
