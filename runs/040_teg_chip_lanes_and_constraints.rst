Release 2.0's chip: lanes over both data edges, constraints of the built design
===============================================================================

The chip was built from RTL at commit ec41c9e on record 039's partition views, with ``make
chip-gds chip-eco`` at 8 threads, and its ECO round was run again for each lane trial
below. The partition's final GDS (record 039) came before the last ECO round, whose GDS
merges it.

Per-lane skew over both data edges
----------------------------------

The lane check (``scripts/timing/lane_report.py``) now takes each lane's bits over both data
edges at each corner, and the table keeps each edge's range. On the chip before the lane
gates (``base/6_final.odb``) it fails, as it would have on release 1.1's chip::

   slow    adc_i  13    T       2.027 to 2.138    1.349 to 1.479     0.789
   slow    adc_q  13    T       2.174 to 2.201    1.527 to 1.561     0.674
   slow    dac_i  12    D       -1.455 to -1.080  -1.762 to -1.383   0.682
   slow    dac_q  12    D       -1.490 to -1.406  -1.769 to -1.718   0.363
   FAIL check-lane-skew: slow adc_i: spread 0.789 ns over both data edges, over 0.6 ns

Two causes add up. The pads' edges differ: an input pad falls about 0.6 ns slower than it
rises at the slow corner, and a DAC pad rises about 0.35 ns slower than it falls. And the
registers of the I lanes sit up to 1 mm from their pads (``u_rx.captured[25]`` at y =
1474 um for the pad of ``adc_i_ovr`` at y = 700 um, ``u_tx.dac_i[10]`` at y = 1678 um for
its pad at y = 700 um), so a weak driver on that wire spreads the bits of one edge.

A cell whose series stack slows one output edge cancels the pads' difference. From the
kit's Liberty with the pads and 10 pF, in a scratch STA session, a NAND4 then a NOR4 with
all inputs tied delay rising data 0.28 ns more than falling data at the slow corner (0.12 ns
at the fast one), and an inverter then a NAND4 into a DAC pad delay falling data 0.49 ns
more than rising data (0.23 ns fast). The chip's ECO round inserts them
(``flow/teg_chip/lane_balance.tcl``) and keeps them from repair.

=========================================  ==========  =====  =====  =====  ==========  =====  =====  =====
Trial (spread over both edges, ns)         slow adc_i  adc_q  dac_i  dac_q  fast adc_i  adc_q  dac_i  dac_q
=========================================  ==========  =====  =====  =====  ==========  =====  =====  =====
no lane gates                              0.789       0.674  0.682  0.363  0.337       0.281  0.555  0.423
ADC pair at the register, DAC pair at pad  0.595       0.381  0.611  0.303  0.260       0.152  0.348  0.202
ADC gates at the pad, DAC inv_8 at driver  0.202       0.190  0.679  0.305  0.080       0.073  0.377  0.204
repair buffers out, scan link buffered     0.203       0.190  0.333  0.234  0.081       0.073  0.262  0.173
=========================================  ==========  =====  =====  =====  ==========  =====  =====  =====

- In the first trial the ADC NAND4 sat at its register, at the end of the long wire from
  the pad, and its slow input edge spread adc_i to 0.24 ns for one data edge. The DAC
  inverter (inv_1) sat at the pad, at the end of the long wire from the register.
- In the second the ADC pair sits at the pad with a buf_8 driving the wire to the register,
  which took adc_i to 0.05 ns for one edge. The DAC inverter became an inv_8 beside the
  driver of the pad's net. But that driver was, for dac_i[10] and dac_i[11], a buf_16 of the
  routed chip's repair, and the register behind it still drove a scan link to
  ``u_tx.dac_q[10]`` 1.2 mm away (135 fF, 0.644 ns clock to Q against 0.435 ns for bit 0).
  dac_i[10] came 0.48 ns later than bit 0.
- The last trial takes those repair buffers out, puts the inverter on the register's own
  net, and moves every other load of that net (the scan link) behind a buf_2 beside the
  register.

Faults in the first ECO rounds, each mended in the script before the next: pad names in the
database keep the backslashes of their bus bits (``g_pad_adc\[0\].u_pad_adc_i``); ODB
refuses a connection to a net kept from repair (``ODB-0373``), so the script lifts the keep
for its edit; the antenna repair met the same refusal on a DAC net, so the keep is lifted
before it; nets made before ``global_route -start_incremental`` got no route (47 nets
without wires), so the gates now come after it, and the ECO stops with ``FLW-0975`` where a
changed net has no wire; the gates that odb makes alone take their supplies in the script,
since the session's ``global_connect`` left them off (sign-off's grid check: 252 supply
pins on no net).

The last trial's lane table (``runs/lane_skew.rst``) passes at both corners::

   slow    dac_i  12    D       -1.237 to -1.076  -1.041 to -0.904   0.333        1.011             2.022
   PASS check-lane-skew: every lane within 0.6 ns over both data edges at both corners

The ADC setup slack at the slow corner fell from 0.927 to 0.695 ns (adc_i), because the
gates delay the data, and the DAC window moved later by about 0.2 ns at the slow corner,
with 1.011 ns of setup and 1.959 ns of hold left. ``check-lane-skew-bad`` still fails on
the chip with two delay gates behind the pad of adc_q[4] (slow adc_q 1.438 ns).

Constraints of the built design
-------------------------------

The chip's constraints no longer source the sign-off installation's file and no longer read
``::clock_tree_built``. They propagate every clock. The clock model (2.6 ns on the lane
registers, 2.1 ns on the SPI registers, 8.6 ns of source latency on ``dac_clk``, -0.5 ns on
the banks) sits in ``flow/teg_chip/clock_model.sdc`` and ``flow/teg_target/clock_model.sdc``,
which the flows read until the tree is built. The chip's ``1_synth.sdc`` of this build
carries the model latencies and ideal clocks, as before. The partition's hand-off copy names
its reference register (``scripts/handoff/target_sdc.tcl``).

``make handoff HANDOFF_RUN='record 040'`` then read the delivered chip constraints alone
with the delivered netlist and SPEF, in a session that refuses any sourced file, and the
checkout's constraints as sign-off reads them with sign-off's netlist and parasitics::

   corner  ports    check  delivered   sign-off  endpoint
   slow    dac      setup     0.9810     0.9810  dac_i[10]
   slow    spi_in   setup     0.4852     0.4852  u_spi.shift[14]$_DFF_PN0_/RESET_B
   slow    spi_out  setup    14.6786    14.6784  spi_miso
   fast    dac      hold      2.9066     2.9066  dac_q[9]
   PASS handoff-sdc: the delivered constraints give sign-off's port slacks within 0.001 ns

All sixteen lines (DAC, ADC, SPI in and out, setup and hold, slow and fast) agree within
0.2 ps. ``handoff-check-bad`` fails on a copy whose constraints source the installation's
file (the session stops on it) and on one with the 2.6 ns lane model put back (slow ADC
setup 0.8794 ns against 0.7268 ns, DAC hold 1.6805 ns against 1.9693 ns).

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS teg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=227.57 ... setup_slack_ns=0.27774 hold_slack_ns=0.10157 ...

==============================  ==========  ==========
Figure                          Record 038  This run
==============================  ==========  ==========
``power_mw``                    227.66      227.57
setup slack, ns                 +0.220      +0.278
hold slack, ns                  +0.113      +0.102
IR drop                         0.40%       0.58%
flat timing setup, hold (ns)    +0.426,     +0.310,
                                +0.075      +0.035
core_clk over all levels, slow  0.666 ns    0.730 ns
utilization                     52.95%      53.05%
==============================  ==========  ==========

The chip's mutants pass with the extra bench ``tests/long_commit`` (survivors 6, 14, 20, 27
and 94, the first four as in record 038). Every own check and its bad case passed except
``check-clock-levels`` at the slow corner: core_clk spreads 0.730 ns over all levels
against 0.7 ns, from the top's ``u_sequencer.sample_index[3]`` at 3.127 ns to the latest
partition register at 3.857 ns. The partition's own registers spread 0.420 ns after its ECO
rounds, against 0.360 ns in record 037. The item stands in ``tb/pending``, and no tap
delay was changed in this round. ``check-netlist`` passes again (east block 59.9%).
