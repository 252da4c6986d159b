# BANK CLOCKS
# The banks are clocked about 0.5 ns ahead of the registers by a branch of their own, which
# the read path and the bank input hold times rely on. Until the tree is built the advance
# stands on their clock pins, so that placement repair works to the same budget.
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set_clock_latency -0.5 [get_pins -of_objects $banks -filter "name == A_CLK"]
set_clock_latency -0.5 [get_pins -of_objects $banks -filter "name == B_CLK"]
