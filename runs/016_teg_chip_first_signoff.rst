teg_chip: first full sign-off run, on the own trunks
====================================================

The chip was built again from synthesis on the final partition views (record 015) with
the own core_clk and adc_dco trunks of record 011 and the changes below, routed to GDS
with the seal ring and fill of record 014, and ``signoff run signoff/teg_chip.toml``
started on it in full. The run was stopped after 45 minutes, with DRC still in its
derivations, once its other checks had reported. Every miss it showed was then fixed,
and the chip was built again for record 017.

Changes before the run
----------------------

- Shift hold is repaired in a session of its own after the tree stage
  (``shift_hold.tcl``), because the tree stage repairs func only. Its first version did
  not propagate the clocks and found 22 endpoints at -0.069 ns; with propagated clocks it
  found 87 at up to -1.658 ns and inserted 601 buffers.
- Those buffers sat on the func crossings as well, which shift times within one clock,
  and flat timing at global route then read -2.020 ns of func setup on the TX launch
  registers (``u_tx.dac_i[6]``), whose read mux shares the D input with an adc_dco path.
  The shift constraints now leave hold out on D of the crossings' receiving registers,
  where SCE holds the flop on SCD, and the session inserts 13 buffers, on the scan inputs.
- The scan link into partition 2 is bounded through the partition's pin, so that flat
  timing sees it (record 011 read -0.927 ns there).
- In shift the tester changes the functional inputs 2 ns after its clock edge.
- The DAC lane nets are kept out of the two-corner tree repair, which read the forwarded
  clock's latency at the wrong corner (up to -5.7 ns of setup on ``dac_i``) and had
  buffered a lane.

Results
-------

::

   PASS  lock, size, design, placement, bench, grid, antenna, power, parasitics,
         corners, constrained, macros, gatesim, coverage, ir, mutants
   FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch"
   FAIL  crossings    fail unlisted/func: 1207 crossings with no [[crossing]] entry
   FAIL  routing      fail top_layer: 68 nets above TopMetal1: adc_dco on TopMetal2 ...
   FAIL  equiv        fail macros: 2 of 948 macro inputs differ from the synthesised
                      netlist: u_target2/scan_in, u_target3/scan_in
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.72119 ns, u_regs.rx_offset[1]
                      to u_rx.sample_i[4]; 41 of 4960 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.23503 ns, spi_mosi to
                      u_spi.request_data[0]
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 2253 pins over; worst
                      u_summer.input_i[2]/SCE 101.9 ns
                      fail capacitance/func/slow_1p08V_125C: 6 pins over; worst
                      u_sequencer.par_data[38]/Q 664.7 fF
   FAIL  clocks       fail port_skew/shift/slow_1p08V_125C/core_clk: 1.7895 ns (at most 1.2)
   FAIL  sdc          fail output_delay/func: scan_out[0] ... [-3.153, -1.153] ns against
                      the pin edge (min at most 0, max at least 2)
   FAIL  exceptions   fail paths: 2 of 51 exceptions match no path in any mode
   FAIL  rtl          fail macros: 2 of 948 macro inputs differ from the RTL

IR drop was 0.53% (VDD, 6.35 mV worst) with each partition at 40.7 mW.

Fixes
-----

========================  ==========================================================
Miss                      Fix
========================  ==========================================================
latch                     the two lockup latches listed under ``[[allow]]``
crossings                 an entry for each crossing of the plan, with its scheme
top_layer                 signal ports' terminals moved from TopMetal2 to TopMetal1,
                          which the bond pad also draws
equiv, rtl                the partitions' rewired scan inputs listed as inserted
rx_offset setup           a local copy of the offset register in ``teg_rx``, in the
                          west column (RTL change); tree repair margin 0.5 ns
scan_en slew              scan_en and test_mode repaired with their case analysis
                          lifted, which the repair had skipped (425 buffers)
par_data load             tree repair at 30% slew and load margin
shift port skew           the SPI tree takes core_clk in shift through a delay gate of
                          its own from the east column, not from the core_clk pad
scan_out budget           each scan output leaves through a gate that scan_en holds
                          low in operation, and keeps the default budget at its pin
exceptions                the lockup latches' bound removed; the link from chain 3's
                          latch into partition 3 bounded through its pin instead
spi_mosi hold             none (``spi-mosi-window`` in ``signoff/pending``)
========================  ==========================================================

Two trial builds on the way showed the tree repair's own faults: with the latches'
bound gone, the link into partition 3 read -2.112 ns at the tree, and a setup pass at
0.5 ns of margin strung 40 rebuffer cells into ``u_sequencer.waiting`` (-0.504 ns). The
tree repair now removes such chains and repairs again without buffering, as the
partition's flow does.
