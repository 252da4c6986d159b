include = ["signoff/teg_target.limits.toml", "signoff/teg_target.impl.toml"]
patience = 4

# COMMIT counts of 2^31 and more at the chip's pins, with the rest of the chip as in the
# chip bench.
[[extra_bench]]
top = "teg_long_commit_tb"
files = ["rtl/teg_sync.sv", "rtl/teg_reset_sync.sv", "rtl/teg_clock_mux.sv", "rtl/teg_clock_delay.sv",
         "rtl/teg_table.sv", "rtl/teg_cdc_fifo.sv", "rtl/teg_rx.sv", "rtl/teg_summer.sv", "rtl/teg_tx.sv",
         "rtl/teg_spi.sv", "rtl/teg_regs.sv", "rtl/teg_stream.sv", "rtl/teg_sequencer.sv", "rtl/teg_chip.sv",
         "tests/long_commit/teg_long_commit_tb.sv"]
# A count of exactly 2^31 is read right by the sign alone, since the COMMIT issues after
# sample c has passed, so only the larger counts can catch a lost far mark.
plusargs = ["+long=80000000", "+long=80000011", "+long=fffffff0", "+long=800005ff", "+long=7ffffff0",
            "+long=80000000 +stop", "+long=fffffff0 +stop"]

# The partition is tested where it stands, in the chip bench, which also needs the
# sequencer tables and the pads.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
