Both levels from an empty build folder: the clean sign-off run
==============================================================

Both levels were built from RTL to GDS in a fresh clone with ``build/`` linked to an
empty folder (``/var/cache/teg/clean``), on 8 threads, with the closure fixes of record
026. The run did not go through in one invocation of ``make signoff``. It found two
faults of the flow, each fixed at its cause, and the stages behind each fix were done
again in the same folder. Every figure below comes from that folder.

Goes
----

=====  ==========  ======================================================================
Go     Commit      What happened
=====  ==========  ======================================================================
1      130a039     Started 19:11. Stopped after the partition steps (42 min) to take
                    the gap-aligned Metal2 fill, which a trial had shown to be needed.
2      20685e0     Started 19:55 in a new empty folder. target-gds 1,608 s,
                    target-eco 566 s, target-views 28 s, chip-gds 2,236 s. chip-eco
                    failed after 51 s with DPL-0036 (below).
3      ba8a5eb     ``make signoff`` again in the same folder at 21:15. The partition
                    stages were current, target-eco (always run) 616 s, target-views
                    26 s, chip-gds 250 s (seal ring and fill), chip-eco 1,160 s.
                    signoff-target failed on 38 M2Fil.b markers (below).
4      d442e13     ``make target-fill`` and ``make chip-eco-gds`` by hand, then
                    ``signoff run --release`` at both levels and the own checks by the
                    step runner (``make signoff SIGNOFF_STEPS=...``).
=====  ==========  ======================================================================

The wall time from the empty folder of go 2 to the last result was about 3 h 30 min.
So one uninterrupted ``make signoff`` is still to be shown, on the flow as it now stands.

Faults found
------------

**DPL-0036 in the chip ECO.** ``repair_design`` left ``hold3888/X`` at 357 fF against
300 fF, and the new capacitance step put a ``sg13g2_buf_4`` beside it. The gate lies
within 800 um of the keep-out, where the decap cells take every free site, so the
buffer could not be legalised. Decap cells within 10 um of each new or resized cell now
make way (``eco.tcl``). On go 3 the ECO removed 142 of them, added 20 cells and moved or
resized 17.

::

   ECO pins over their slew or capacitance limit, pads aside: 1 hold3888/X
   ECO outputs still over their capacitance limit, buffered beside the driver: 1 hold3888/X
   ECO decap cells removed beside new or resized cells: 142

**M2Fil.b in the partition's fill.** The gap-aligned Metal2 pass fills each room polygon
on its own grid. Two rooms that touch at a corner took grids 0.145 um apart:

::

   FAIL  drc  fail rule/M2Fil.b: 38 of 'Min. Metal2:filler space = 0.42' at (965.87, 315.58) in teg_target, ...

The pass now drops any square nearer than 0.42 um to another (68 of 94,385 in the
partition). Our own spacing check then reads 0 in the partition and the chip. The chip's
sign-off DRC runs without the kit's extra rules and had not seen 22 such pairs in the
trial of record 026 either.

Results
-------

The ECO's own timing on the chip:

::

   TIMING func slow setup 0.075 ns at u_summer.sum_i[5]$_SDFF_PN1_/D, 0 endpoints below 0
   TIMING func slow hold 0.293 ns at u_summer.input_i[28]$_DFF_P_/D, 0 endpoints below 0
   TIMING func fast setup 0.537 ns at u_rx.captured[25]$_DFF_N_/D, 0 endpoints below 0
   TIMING func fast hold 0.099 ns at u_target3/in_q[15], 0 endpoints below 0
   TIMING shift slow setup 11.392 ns, shift fast hold 0.099 ns, 0 endpoints below 0

Sign-off runs on the final layouts of go 4:

- ``signoff run signoff/teg_target.toml`` into ``build/signoff/teg_target``: SIGNOFF PASS,
  29 checks, with the kit's extra rules (DRC 848 s), which the release runs leave out above
  10,000 cells.
- ``signoff run --record`` at both levels wrote ``runs/signoff.csv``. The chip's record run
  gave SIGNOFF FAIL on LVS inside the partition and on levels only, because the partition's
  sign-off folder still held go 3's failed run when it started. The fill, redone after it,
  changes none of the recorded figures.
- ``signoff run --release`` at both levels, below. The chip's release run reads the
  partition's release run.
- ``check-current-density`` and its bad case by hand on the release runs' IR results
  (``CURRENT_TARGET_RUN`` and ``CURRENT_CHIP_RUN``).

Sign-off with ``--release`` (nothing may be open):

::

   SIGNOFF PASS teg_target: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS teg_chip: 31 passed; not applicable: frozen, rebuilt, faults

Own checks, each with its bad case:

==========================  =======  ==========================================
Check                       Result   Figure
==========================  =======  ==========================================
check-scan and bad case     pass     4 chains, 0 mismatches
check-reset-x and bad case  pass
check-lane-skew and bad     pass     worst spread 0.343 ns
check-clock-levels and bad  pass     adc_dco port registers 0.110 ns (slow)
check-flat-timing and bad   pass     setup +0.285 ns, hold +0.088 ns
check-netlist and bad       pass     partition east block 59.9%
check-floorplan and bad     pass
check-utilization and bad   pass     52.60%
check-keepout and bad       pass     no shape inside
check-current-density, bad  pass     chip 48.2% of the limit (Metal1), partition 10.7%
==========================  =======  ==========================================

==========================================  ==============  ==============
Figure                                      record 025      this run
==========================================  ==============  ==============
Metal2 window (2000, 2000)-(2800, 2800)     24.988%         26.62% (own script)
adc_dco port registers, slow                2.084-2.574 ns  2.169-2.279 ns
adc_dco port registers, fast                0.947-1.106 ns  0.970-1.023 ns
core_clk insertion and skew, slow           2.949, 0.567    3.016, 0.625 ns
Bank clock advance, slow                    0.489 ns        0.575 ns
Per-lane skew, worst                        0.338 ns        0.343 ns
DAC setup and hold at slow, worst           1.221, 1.577    1.238, 1.548 ns
Partition setup and hold (sign-off)         +0.049, +0.101  +0.104, +0.101 ns
Partition power, typical                    36.8 mW         36.5 mW
Chip setup and hold (sign-off)              +0.093, +0.103  +0.075, +0.099 ns
Shift port skew, core_clk, slow             1.232 ns        0.722 ns
Chip power, typical                         272.8 mW        272.9 mW
Chip IR drop, VDD                           0.53%           0.52%
Routed utilisation                          53.13%          52.60%
==========================================  ==============  ==============

The partition's inputs did not change after record 020 (comments only), yet its setup
slack came out 0.055 ns better. Record 020 was built stage by stage over earlier runs, and
the cause of the difference was not looked into.

Not done or not shown
---------------------

- One uninterrupted ``make signoff`` from an empty folder on the final commit.
- The figures in ``runs/signoff.csv`` were written by ``signoff run --record`` on this
  folder's databases before the fill was redone (the fill changes none of them).
