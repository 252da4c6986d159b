Release 2.0's chip on the balanced partition, and the power before and after
==========================================================================

The chip was built from RTL at commit 277766e on record 037's partition, with ``make
chip-gds`` and ``make chip-eco`` at 8 threads in the same build folder (39 and 16 minutes),
then signed off with ``signoff run signoff/teg_chip.toml``. Every own check and its bad
case ran through ``make signoff SIGNOFF_STEPS=...``. Its floorplan, outline, pad ring, grid
and flow settings are those of release 1.x, except the register taps of the ``core_clk``
tree, which hold two delay gates more (about 0.87 ns at the slow corner) because the
partition's registers now sit 0.80 ns later behind its pin.

Sign-off
--------

The first run failed on two items that follow the release change, not the layout::

   FAIL  goals        7 of 8 items passed
           fail pending/power_mw: nothing fails under the pending row teg_chip:goals:power_mw: remove the row
   FAIL  record       16 of 17 items passed
           fail power_mw: 227.66, recorded as 272.91 (within 5.46)

With the pending row removed, ``signoff run signoff/teg_chip.toml --record`` on the same
layout gave::

   SIGNOFF PASS teg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

It ran the levels check against record 037's partition run (PASS, same GDS and RTL), the
kit's main and density DRC rules, LVS with the partitions inside taken from their own run,
and the power goal: 227.66 mW against 235.0 mW. Setup slack was +0.220 ns and hold
+0.113 ns (fast corner), in both modes at every corner, and the static drop 0.40% of the
supply. The bench's latency goal read 27 periods.

Clock levels
------------

``make check-clock-levels`` on this layout, slow corner::

   core_clk top registers              1776    3.119    3.704    3.317    0.584
   core_clk u_target0 registers        2018    3.405    3.769    3.615    0.364
   core_clk u_target3 registers        2018    3.419    3.783    3.629    0.364
   core_clk registers, all levels      9848    3.119    3.786    3.568    0.666
   bank advance over 4 copies (A, B)     32    0.434    0.445    0.439    0.011
   PASS check-clock-levels: slow

The whole tree spreads 0.666 ns against the specification's 0.7 ns and reaches its last
register 3.786 ns after the pad, against 6.0 ns. At the fast corner the spread is 0.344 ns.
The partitions' registers lie inside the top's own range. The ``adc_dco`` port registers
span 0.111 ns (slow) and 0.124 ns (fast) against 0.15 ns.

A first check on a stale ECO folder of the chip built before the partition's gate balance
read 1.399 ns of spread, with the top's registers a whole 0.87 ns ahead of the partitions'.
The taps' two extra gates close exactly that gap.

Own checks
----------

=============================  ======  =====================================================
Check                          Result  Figure
=============================  ======  =====================================================
``check-scan`` and bad case    pass
``check-reset-x`` and bad      pass
``check-lane-skew`` and bad    pass    worst spread 0.351 ns (dac_i, rising data, slow),
                                       DAC setup 1.238 ns, hold 1.510 ns
``check-clock-levels`` and     pass    0.666 ns (slow), 0.344 ns (fast)
bad
``check-flat-timing`` and bad  pass    setup +0.426 ns, hold +0.075 ns (func, slow)
``check-netlist``              fail    east block 60.2% against 60%
``check-netlist-bad``          pass
``check-floorplan`` and bad    pass
``check-utilization`` and bad  pass    52.95%
``check-keepout`` and bad      pass
``check-current-density`` and  pass    chip 45.5% of the limit (Metal1), partition 9.9%
bad
=============================  ======  =====================================================

The netlist check reads the partition's placement density by region::

   teg_target: 43 clock gates and 0 partition pins traced to scan_en (scan_en)
   teg_target: east block x  1389.8 to  1899.8, y    3.8 to  737.1 um, density 60.2%
   FAIL check-netlist: teg_target east block density 60.2% over 60%

The east block holds the NCO, the mixer and the Farrow's last stages, and with them most
of the new gates and balance cells (59.9% in release 1.1). The layout routed with no
violation and sign-off passed, so the guard is missed by the layout, not by its routing.
It stays in ``tb/pending`` until a build moves those cells or trims the block.

Power before and after
----------------------

All figures are sign-off's at the typical corner over the whole workload run (173,693 ns).
Release 1.1's are those of record 034.

Partition, by group:

==========================  ===========  ===========
Figure, mW                  Release 1.1  Release 2.0
==========================  ===========  ===========
``power_mw``                36.47        29.36
``macro_power_mw``          13.29        8.48
``sequential_power_mw``     9.36         8.35
``clock_power_mw``          6.00         5.07
``combinational_power_mw``  7.82         7.46
==========================  ===========  ===========

Partition, by instance group from ``power/instances.tsv``:

=================  ===========  ========  ===========  ========
Group              Release 1.1            Release 2.0
                   Cells        mW        Cells        mW
=================  ===========  ========  ===========  ========
banks              4            13.29     4            8.48
registers          1,969        9.36      2,018        8.35
clock buffers      489          5.48      679          4.34
clock gates        17           0.06      43           0.18
balance cells      0            0         42           0.18
clock loads        95           0.24      95           0.03
other cells        73,492       7.99      73,194       7.74
=================  ===========  ========  ===========  ========

The banks counted by access (``scripts/power/bank_access.py``): release 1.1 read every
bank on every valid sample, 14.22 mW of reads and 4.18 mW of writes, 18.39 mW in all,
which sign-off counted as 13.29 mW. Release 2.0 reads 3.56 mW and writes 4.18 mW, 7.73 mW,
which sign-off counts as 8.48 mW, with the idle clock and pin energies on top. Counted by
access, the partition falls from 41.57 to 28.61 mW (the sign-off figure with its banks
taken by access), and by sign-off's own figure from 36.47 to 29.36 mW.

Reads per valid sample: 4.000 in release 1.1, 1.000 on the workload in release 2.0 (no
target approaches there, so the bank that a borrow may need is never read), and 1.019 in
the delay line's unit testbench over its programs (seed 1).

Chip:

======================================  ===========  ===========
Figure, mW                              Release 1.1  Release 2.0
======================================  ===========  ===========
``power_mw``, partitions at 40.7 mW     272.91
``power_mw``, partitions at their own   256.00       227.66
``macro_power_mw``                      145.89       117.43
``pad_power_mw``                        93.59        93.59
``clock_power_mw``                      7.72         7.89
``sequential_power_mw``                 6.21         6.28
``combinational_power_mw``              2.59         2.48
======================================  ===========  ===========

The bookkeeping correction, each partition at its own figure rather than 40.7 mW, takes
16.91 mW off release 1.1's chip with no design change (record 034). The design's saving is
the rest, 28.34 mW, which is the four partitions' 28.44 mW less 0.10 mW more at the top,
whose register taps grew by two delay gates each. The top's static drop is 0.40% with the
partitions at their own power (0.52% in release 1.1 at 40.7 mW each).

Not run
-------

The release runs (``signoff run --release``), the hand-off and one ``make signoff`` from an
empty folder were not run on this build.
