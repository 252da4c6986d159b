source /opt/signoff/sdc.tcl

# CORE_CLK
# In shift every register runs from the core_clk pad at 40 ns.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The tester holds test_mode and scan_en high while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# PORT BUDGETS
# The operational ports keep their wire budgets from the functional constraints. scan_in
# arrives from its pad on the north edge, up to 3.6 mm away: about 1 ns of pad, 1.3 ns of
# repeated wire and 0.5 ns of buffers, and 5 ns is allowed. scan_out is given the same.
set outside [at_mean_arrival core_clk]

# WEST INTERFACE
set west_inputs [get_ports {in_valid in_i[*] in_q[*] flush}]
set_input_delay {*}$outside -max 2.5 $west_inputs
set_input_delay {*}$outside -min 0.2 $west_inputs

set_input_delay {*}$outside -max 5.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.2 [get_ports scan_in]

# EAST INTERFACE
set east_inputs [get_ports {rst_n par_sel par_wr par_field[*] par_data[*] par_commit}]
set_input_delay {*}$outside -max 2.5 $east_inputs
set_input_delay {*}$outside -min 0.2 $east_inputs

set east_outputs [get_ports {out_valid out_i[*] out_q[*] hazard}]
set_output_delay {*}$outside -max 2.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

set_output_delay {*}$outside -max 5.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
