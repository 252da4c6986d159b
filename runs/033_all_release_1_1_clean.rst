Both releases from an empty folder in one make signoff
======================================================

Record 032 built the pinned chip and release 1.1's ECO stage by stage, on record 028's
partition. This run builds everything again in one call. A fresh clone of commit f0f62ef
had ``build/`` linked to an empty folder (``/var/cache/teg/clean4``), and ``make signoff
NUM_CORES=8`` ran once, from 13:51 to 17:02 (3 h 11 min), with nothing done by hand in
between. It built the partition, the chip and the ECO, ran the three sign-off runs and every own
check with its bad case on release 1.0 and on the ECO. Its last lines::

   PASS seq-held-check-keepout-bad (9 s, build/signoff/steps/seq-held-check-keepout-bad.log)

   49 passed, 0 failed

Steps
-----

==============================  ========  ===================================================
Step                            Time (s)  Result
==============================  ========  ===================================================
target-gds                      1,503     pass
target-eco                      501       pass
target-views                    25        pass
chip-gds                        1,966     3,868 cells mirrored in 3_6_mirror, 1,475,965 um
                                          of wire, 0 DRC
chip-eco                        1,089     setup +0.180 ns, hold +0.093 ns (ECO-round timing)
signoff-target                  781       SIGNOFF PASS, 29 checks, with the kit's extra rules
signoff-chip                    1,828     SIGNOFF PASS, 31 checks (record check included)
own checks and bad cases (20)   576       pass, every bad case fails as it must
seq-held                        732       8 cells added, 0 moved, 0 DRC
signoff-seq-held                1,851     SIGNOFF PASS, 32 checks (frozen and record included)
seq-held checks and bad cases   622       pass, every bad case fails as it must
==============================  ========  ===================================================

The release runs, the hand-offs and the pinout table were made from the same clone on the
same folder while the later steps ran, so the step times above from ``chip-gds`` on are
those of a shared machine.

Two builds agree
----------------

The layouts of this run equal record 032's. The written DEF and netlist of the
partition after its ECO round, of the chip after routing and after its ECO round, and of
the SEQ_HELD ECO are byte for byte those of record 032, which used record 028's partition,
and the partition's three Liberty views and its LEF are those of record 028 (compared
by checksum; the partition's SPEF differs in its date line only). The ECO ran
here at 8 threads and in record 032 at 4, with the same result. The sign-off figures, the
worst paths of each level, mode and corner, and the reports of the lane skew, flat timing,
clock levels and netlist checks came out as in record 032 to the last digit; only dates,
run times and folder names in logs differ.

Sign-off of the partition (``signoff-target``, and ``signoff run --release``)::

   figures: bench_latency_samples=27 bench_msps=100 synth_cells=33681 die_area_um2=1.406e+06
     core_area_um2=1.3932e+06 cell_area_um2=4.3981e+05 wire_length_um=1.1203e+06 power_mw=36.472
     period_ns=8.5 setup_slack_ns=0.10402 hold_slack_ns=0.10072 timed_endpoints=12032
   SIGNOFF PASS teg_target: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Sign-off of release 1.0's chip (``signoff-chip``, and ``signoff run --release``)::

   figures: bench_latency_samples=27 bench_msps=100 synth_cells=7645 die_area_um2=1.3803e+07
     core_area_um2=9.0087e+06 cell_area_um2=2.5715e+05 wire_length_um=1.4764e+06 power_mw=272.91
     period_ns=8.5 setup_slack_ns=0.18011 hold_slack_ns=0.09306 timed_endpoints=10845
   SIGNOFF PASS teg_chip: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off of release 1.1's ECO (``signoff-seq-held``)::

   figures: bench_latency_samples=27 bench_msps=100 synth_cells=7627 die_area_um2=1.3803e+07
     core_area_um2=9.0087e+06 cell_area_um2=2.5723e+05 wire_length_um=1.4814e+06 power_mw=272.91
     period_ns=8.5 setup_slack_ns=0.18012 hold_slack_ns=0.093019 timed_endpoints=10845
   PASS  frozen       6 of 6 items passed, 94 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS teg_chip_seq_held: 32 passed; not applicable: rebuilt, faults

The frozen figures are those of record 032: 8 cells added, 0 moved, 114 nets rerouted
(goals 8, 0 and at most 156).

Each run passed its ``record`` check against ``runs/signoff.csv`` (the partition's rows of
record 028, the chip's and the ECO's of record 032), which was not written again.

Release
-------

``signoff run --release`` ran with ``-j 6`` on this folder's databases, each beside the
steps of ``make signoff`` named here:

==================  ============================  ===========  ===============================
Configuration       Beside                        Time         Verdict
==================  ============================  ===========  ===============================
teg_target          chip-gds                      11 min 49 s  SIGNOFF PASS, 29 passed
teg_chip            signoff-chip                  31 min 33 s  SIGNOFF PASS, 31 passed
teg_chip_seq_held   signoff-seq-held              35 min 2 s   SIGNOFF PASS, 32 passed
==================  ============================  ===========  ===============================

The release run of the ECO, with the frozen check against release 1.0's routed chip of
this folder and the record check against record 032's rows::

   figures: bench_latency_samples=27 bench_msps=100 synth_cells=7627 die_area_um2=1.3803e+07
     core_area_um2=9.0087e+06 cell_area_um2=2.5723e+05 wire_length_um=1.4814e+06 power_mw=272.91
     period_ns=8.5 setup_slack_ns=0.18012 hold_slack_ns=0.093019 timed_endpoints=10845
   SIGNOFF PASS teg_chip_seq_held: 32 passed; not applicable: rebuilt, faults

The partition's and the chip's release runs gave the figures of their plain runs above.
The folder held 15 GB at the end, with the release runs and both hand-offs.

Mutants at release, as in record 028: the chip 27 of 30 and 20 of 20 in control logic
(survivors 13, 17 and 20), the partition 30 of 30 and 18 of 20 (survivors 97 and 108).

Own checks
----------

==========================  ==================================================
Check                       Figure, release 1.0 and the ECO alike unless noted
==========================  ==================================================
check-scan                  every chain at both levels, no mismatch
check-reset-x               no control output unknown after reset (the ECO's
                            run reads the patched RTL)
check-flat-timing           setup +0.285 ns, hold +0.094 ns (func, both corners)
check-clock-levels          core_clk 3.005 ns, spread 0.639 ns (slow); 1.417 ns,
                            spread 0.329 ns (fast; 0.331 ns on the ECO); bank
                            advance 0.575 ns; adc_dco port registers within
                            0.110 ns (slow)
check-lane-skew             worst spread 0.343 ns (dac_i, rising, slow), DAC
                            setup 1.233 ns, hold 1.555 ns
check-netlist               partition east block 59.9%
check-floorplan             pass (placed chip for 1.0, routed chip for the ECO)
check-utilization           52.60% (4.6132 mm² over 8.7707 mm²)
check-keepout               no shape inside on 57 layers
check-current-density       chip 47.5% of the limit (Metal1), partition 10.7%
==========================  ==================================================

Hand-off
--------

From the same clone, ``make handoff HANDOFF_RUN='record 033'`` took 37 s and its check
passed, and ``make handoff-check-bad`` failed its bad copy on all seven faults, as it
must::

   PASS handoff-check: build/handoff holds every view of both levels, 68 chip ports and 129 partition ports
   PASS handoff-check-bad: the missing and the short corner SPEF and the renamed pin were caught

Release 1.1's hand-off, from the ECO's chip and lane table with the partition of release
1.0::

   make handoff HANDOFF=build/handoff_1_1 HANDOFF_CHIP_RESULTS=build/teg_chip/results/ihp-sg13g2/teg_chip/seq_held \
       HANDOFF_LANE=build/timing_seq_held/lane HANDOFF_RUN='record 033'

took 38 s and its check passed, and its bad case, run on it for the first time, failed on
all seven faults::

   PASS handoff-check: build/handoff_1_1 holds every view of both levels, 68 chip ports and 129 partition ports
   PASS handoff-check-bad: the missing and the short corner SPEF and the renamed pin were caught

Its manifest names the ECO's database (``.../teg_chip/seq_held/6_final.odb``) and lane
table (``build/timing_seq_held/lane``).

Both manifests name record 033 at commit f0f62ef, from a clone without local changes.
``make pinout-doc HANDOFF_CHIP_RUN='record 033'`` wrote ``doc/pinout.rst`` again from
this chip. Its table did not change; the layout picture drawn from this chip equals the
committed one byte for byte.

Worst paths
-----------

The worst setup and hold paths of each level, mode and corner are those of record 032, to
the fourth decimal, for the partition (whose run record 032 took from record 028), for
release 1.0's chip and for the ECO (``scripts/timing/worst_paths.py`` on this run's
reports). Record 032 gives the tables and the stage lines of each level's worst path. In
both levels the worst slack is hold at the fast corner: the partition's at
``u_trajectory.load_select[3]`` to ``u_trajectory.ramp[6]`` (+0.1007 ns), the chip's at
``u_rx.sample_q[13]`` into ``u_target3`` (+0.0931 ns, +0.0930 ns on the ECO). Setup binds
the chip in the summer (+0.180 ns) and the partition at its output register (+0.104 ns),
both at the slow corner.

Not done or not shown
---------------------

- The chip's DRC runs without the kit's extra rules, as in every release of more than
  10,000 cells. The partition's plain run ran them and passed.
- The layout and figures of release 1.0's chip are those of record 032, not record 028's,
  because the pin of record 030 changes the chip from placement on.
