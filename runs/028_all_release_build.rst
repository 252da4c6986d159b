Both levels from an empty folder in one make signoff
====================================================

Record 027 built both levels from an empty folder, but took four goes and two fixes of the
flow. This run repeats the build in one call on the flow as it now stands. A fresh clone
of commit 2787177 had ``build/`` linked to an empty folder (``/var/cache/teg/clean2``),
and ``make signoff NUM_CORES=8`` ran once, from 23:58 to 02:40 (2 h 42 min), with nothing
done by hand in between. Its last lines::

   27 passed, 0 failed
   exit 0

Steps
-----

==============================  ========  ===================================================
Step                            Time (s)  Result
==============================  ========  ===================================================
target-gds                      1,690     pass
target-eco                      579       pass
target-views                    27        pass
chip-gds                        2,357     pass
chip-eco                        1,259     pass
signoff-target                  1,005     SIGNOFF PASS, 29 checks, with the kit's extra rules
signoff-chip                    2,091     SIGNOFF PASS, 31 checks
own checks and bad cases (20)   681       pass, every bad case fails as it must
==============================  ========  ===================================================

The flow, constraints and scripts of 2787177 differ from those of record 027's last go
(d442e13) in comment lines only, and the layout came out the same. The ECO's own timing,
the sign-off figures of both levels, the lane table, the pinout and every own check's
figures equal those of record 027 to the last digit printed.

Release
-------

``signoff run --release`` ran at both levels on this folder's databases, from a clone of
commit 5a3b7a9 with ``build/`` linked to the same folder. Its sources, sign-off
configuration and flow equal those of 2787177. The partition's run took 11 min beside
``chip-gds``, the chip's 36 min beside ``signoff-chip``, each with ``-j 6``::

   figures: ... synth_cells=33681 ... power_mw=36.472 period_ns=8.5 setup_slack_ns=0.10402 hold_slack_ns=0.10072
   SIGNOFF PASS teg_target: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   figures: ... synth_cells=7645 die_area_um2=1.3803e+07 ... power_mw=272.92 period_ns=8.5 setup_slack_ns=0.075376 hold_slack_ns=0.099344
   SIGNOFF PASS teg_chip: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs passed the ``record`` check against ``runs/signoff.csv``, which was not
written again.

Own checks
----------

==========================  ==========================================================
Check                       Figure
==========================  ==========================================================
check-scan                  every chain at both levels, no mismatch
check-reset-x               no control output unknown after reset
check-flat-timing           setup +0.285 ns, hold +0.088 ns (func, both corners)
check-clock-levels          core_clk 3.016 ns, spread 0.625 ns, bank advance 0.575 ns,
                            adc_dco port registers 2.169 to 2.279 ns (slow)
check-lane-skew             worst spread 0.343 ns
check-netlist               partition east block 59.9%
check-floorplan             pass
check-utilization           52.60% (4.6132 mm² over 8.7707 mm²)
check-keepout               no shape inside on 57 layers
check-current-density       chip 48.15% of the limit (VDD, Metal1), partition 10.72%
==========================  ==========================================================

Mutants at release: the chip 27 of 30 and 20 of 20 in control logic (survivors 13, 17 and
20), the partition 30 of 30 and 18 of 20 (survivors 97 and 108), each above its bar.

Hand-off
--------

``make handoff HANDOFF_RUN='record 028'`` then ran in the same clone on the same
databases (50 s, the lane table from ``check-lane-skew`` above), and its check passed.
``make handoff-check-bad`` failed its bad copy on all seven faults, as it must::

   PASS handoff-check: build/handoff holds every view of both levels, 68 chip ports and 129 partition ports
   PASS handoff-check-bad: the missing and the short corner SPEF and the renamed pin were caught

``doc/pinout.rst`` and ``runs/lane_skew.rst`` were written again from this layout. Their
tables did not change.

Not done or not shown
---------------------

- The chip's DRC runs without the kit's extra rules, as every release of more than 10,000
  cells does. The partition's plain run in ``make signoff`` ran them and passed.
- The release runs shared the machine with the last steps of ``make signoff``, so their
  times are not those of a quiet machine.
