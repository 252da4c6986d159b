core_clk taps level with the partitions, and the locked bench's long COMMIT case
================================================================================

The chip was built again from RTL with ``make chip-gds chip-eco`` at 10 threads, on record
039's partition, whose layout and views did not change. Synthesis ran again because a
comment in ``rtl/teg_tx.sv`` changed, and gave the same 7,154 cells. Both levels were then
signed off with the locked chip testbench, which now ends its ``stop_play`` run with a
COMMIT of W = 0x80000011 on all four targets.

core_clk over all levels
------------------------

On record 040's chip ``check-clock-levels`` failed at the slow corner::

   core_clk top registers              1777    3.127    3.671    3.292    0.544
   core_clk u_target2 registers        2019    3.437    3.857    3.663    0.420
   core_clk registers, all levels      9853    3.127    3.857    3.584    0.730
   FAIL check-clock-levels: slow core_clk skew 0.730 ns over 0.7 ns across the levels, from
   u_sequencer.sample_index[3]$_DFF_PN0_/CLK to u_target2/u_trajectory.rate[2]$_DFF_PN0_/CLK

The top's registers hang on three taps (north band, east column, west column), each behind
a chain of delay gates that stands in for the partition's own insertion. Sorted by tap in a
scratch STA session on the flat levels, the north and west registers came at 3.13 to 3.36
ns and the east tap's TX FIFO at 3.22 to 3.62 ns, while the partitions' registers came at
3.41 to 3.86 ns, with a mean about 0.34 ns after the top's (3.292 ns). The chains were last
set for record 038's layout, where core_clk spread 0.666 ns over all levels. Since then
the partition's ECO rounds of record 039 spread its registers to 0.420 ns against 0.360 ns,
and the latest of them now set the upper end.

Each chain in ``flow/teg_chip/cts_setup.tcl`` now holds one ``sg13g2_dlygate4sd1_1`` more.
In the partition's balance pass of record 039 that cell added about 0.2 ns to a clock path
at the slow corner, and by the arrivals above a lift of all three taps by 0.2 to 0.28 ns
gives the smallest spread over all levels (about 0.54 ns) with the partitions as they are.
The partition's layout was left alone.

==========================  ==================  ==================
Registers, slow (ns)        Record 040          This run
==========================  ==================  ==================
north tap (sequencer, regs) 3.127 to 3.358      3.316 to 3.544
west tap (RX core side)     3.150 to 3.183      3.325 to 3.356
east tap, TX FIFO           3.221 to 3.622      3.466 to 3.862
east tap, summer            3.563 to 3.671      3.797 to 3.927
partitions                  3.407 to 3.857      3.406 to 3.857
all levels                  0.730               0.611
all levels, fast            0.338               0.346
==========================  ==================  ==================

The east tap's registers rose by 0.25 ns, a little more than the others, so the summer is
now the top's latest group and sets the spread with the north band. The partition's
registers still spread 0.420 ns at the slow corner, over the 0.35 ns share that the
specification's budget gives them, and the top's own 0.611 ns is over its share too. The
sum meets the 0.7 ns limit.

Paths across the level boundary
-------------------------------

The lift takes setup from paths into the partitions and gives it to paths out of them, and
the reverse for hold. On record 040's chip the worst paths across the boundary had at least
1.98 ns of setup into the partitions and 4.8 ns out of them at the slow corner, and 0.035
ns of hold into them (``par_data[4]``) and 0.098 ns out of them (``out_i`` to the summer)
at the fast corner. After the tree's repair and the ECO round of this build the chip's own
timing session reads::

   TIMING func slow setup 0.220 ns at u_sequencer.g_table[1].u_table.u_sram/A_MEN
   TIMING func fast hold 0.080 ns at u_summer.input_i[3]$_DFF_P_/D

Hold at the summer's inputs, now the chip's worst, is met, and the flat check across both
levels passes with setup +0.310 ns (``u_target1/out_i[1]``, inside the partition) and hold
+0.068 ns (``u_target2/u_farrow_q.centre[41]``, inside the partition).

Lanes
-----

The ``adc_dco`` tree and the lane gates are built as in record 040. After routing again the
slow adc_i lane spreads 0.227 ns against 0.203 ns, and the other lanes' spreads moved by
0.013 ns at most (``runs/lane_skew.rst``)::

   slow    adc_i  13    T       1.224 to 1.296    1.069 to 1.131     0.227        0.694             4.038
   slow    dac_i  12    D       -1.233 to -1.070  -1.037 to -0.898   0.335        1.006             2.027
   PASS check-lane-skew: every lane within 0.6 ns over both data edges at both corners

The locked bench's long COMMIT case
-----------------------------------

The locked chip testbench now ends ``stop_play`` with a table on all four targets whose
second COMMIT has W = 0x80000011. It is played, stopped in that wait with a PLAY held
behind it, and 4,000 samples follow in which every DAC word, STATUS and SEQ_POSITION are
checked. The lock step passes on the copied files, the bench passes at both levels, and
the chip's mutants now read 86.7% (26 of 30) by the locked bench alone, the figure that
binds at a release: the partition's term ``commit_far_held & commit_reached`` stuck at 0 is
caught. The extra bench ``tests/long_commit`` and ``check-commit-wait`` stay as they were.

Sign-off and own checks
-----------------------

Both levels were signed off, the partition first on its unchanged layout with the new
bench::

   SIGNOFF PASS teg_target: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS teg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=227.62 ... setup_slack_ns=0.21955 hold_slack_ns=0.080136 ...

The partition's figures equal record 039's (29.30 mW, setup +0.012 ns, hold +0.071 ns, IR
0.03%), and its mutants leave the known survivors 23, 92, 95, 99, 101 and 107.

==============================  ==========  ==========
Chip figure                     Record 040  This run
==============================  ==========  ==========
``power_mw``                    227.57      227.62
setup slack, ns                 +0.278      +0.220
hold slack, ns                  +0.102      +0.080
IR drop                         0.58%       0.59%
flat timing setup, hold (ns)    +0.310,     +0.310,
                                +0.035      +0.068
core_clk over all levels, slow  0.730 ns    0.611 ns
worst lane spread               0.333 ns    0.335 ns
utilization                     53.05%      53.06%
mutants, locked bench alone     25 of 30    26 of 30
==============================  ==========  ==========

Setup is now set by the second table's A_MEN and hold by the summer's inputs at the fast
corner. Every own check and its bad case passed: ``check-scan``, ``check-reset-x``,
``check-lane-skew``, ``check-clock-levels`` (slow 0.611 ns, fast 0.346 ns, bank advance
0.500 to 0.505 ns), ``check-flat-timing``, ``check-netlist`` (east block 59.9%),
``check-floorplan``, ``check-current-density`` (chip 40.5% of the limit on Metal1,
partition 10.7%), ``check-utilization`` (53.06%) and ``check-keepout``. The row of
``check-clock-levels`` left ``tb/pending``, which is now empty.

Not run in this round: ``make signoff`` from an empty folder, ``make release`` and ``make
handoff``.
