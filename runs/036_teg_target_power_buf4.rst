Release 2.0's partition on a buf_4 tree: SIGNOFF PASS at 29.17 mW
==================================================================

The partition was built again from the clock tree stage with buf_4 as the largest clock
buffer (record 035), first at commit 53ebbf3 and then, for its ECO round only, at 23f7951,
whose useful-skew pass also repairs slew on extracted wiring and sizes up clock buffers
whose loads see more than 0.2 ns at the slow corner. ``make signoff SIGNOFF_STEPS=...``
ran the steps at 8 threads.

First round
-----------

The build at 53ebbf3 drew 29.12 mW and met timing (setup +0.059 ns, hold +0.096 ns), with
no slew miss on the bank pins. It failed two clock pins of one leaf::

   fail slew/func/typ_1p20V_25C: 151.71 ps (at most 150), hazard_stage[4]$_DFF_P_/CLK; 2 of 2018 pins over

That leaf buffer (``clkbuf_5_13_0_core_clk_regs``, a buf_4 with six loads) gave 0.248 ns
at the slow corner on the same pins. The ECO's skew pass now sizes such buffers up, and
in this build it took five::

   ECO skew: clock buffer clkbuf_5_2_0_core_clk_regs to buf_8, load slew 0.221 ns at slow
   ECO skew: clock buffer clkbuf_5_13_0_core_clk_regs to buf_8, load slew 0.248 ns at slow
   ECO skew: clock buffer clkbuf_5_15_0_core_clk_regs to buf_8, load slew 0.217 ns at slow
   ECO skew: clock buffer clkbuf_1_0_2_core_clk to buf_8, load slew 0.321 ns at slow
   ECO skew: clock buffer clkbuf_1_1_2_core_clk to buf_8, load slew 0.217 ns at slow

Sign-off
--------

``signoff run signoff/teg_target.toml --record`` on the second round::

   PASS  goals        1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_samples=27 bench_msps=100 synth_cells=34156 ... power_mw=29.17 period_ns=8.5 setup_slack_ns=0.058956 hold_slack_ns=0.052773 ...
   SIGNOFF PASS teg_target: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ===========  ===========  ===========
Figure                      Release 1.1  Record 035   This run
==========================  ===========  ===========  ===========
``power_mw``                36.47        31.54        29.17
``macro_power_mw``          13.29        8.48         8.48
``sequential_power_mw``     9.36         8.40         8.35
``clock_power_mw``          6.00         7.34         4.91
``combinational_power_mw``  7.82         7.32         7.43
setup slack, ns             +0.104       +0.074       +0.059
hold slack, ns              +0.101       +0.090       +0.053
clock latency, ns (slow)    1.802        1.883        2.402
clock skew, ns (slow)       0.342        0.400        0.726
registers                   1,969        2,018        2,018
==========================  ===========  ===========  ===========

The clock latency and skew are sign-off's figures over the partition's own registers. The
tree of buf_4 cells is 0.6 ns deeper, and its registers spread over 0.726 ns, against
0.342 ns in release 1.1. Grouping the register clock pins by the gate above them (slow
corner, sign-off's parasitics) shows where the spread comes from:

- The 127 registers without a gate arrive latest, 2.709 to 2.922 ns, behind four delay
  buffers that the tree builder put at the root of the register net to match its estimate
  of the gated branches.
- The gated groups span 2.159 to 2.725 ns. The earliest are the small side pipeline groups
  (``g_side[1]``, ``[2]``, ``[3]``, ``[6]``, 2.16 to 2.28 ns), whose subtrees are two
  levels deep, against four or five under the 83- and 136-register groups.

The tree builder's ``-balance_levels`` changed nothing in a trial at the tree stage. The
specification's limit is 0.7 ns of core_clk skew over the registers of all levels, so this
partition cannot meet it whatever the top does. The spread must come down in the
partition's tree (see the chip's record).

Timing of the change
--------------------

``scripts/timing/power_paths.py`` on this run (setup at slow, hold at fast, mode func):

==================================  =====  ========  ========
Endpoints                           Count  Setup ns  Hold ns
==================================  =====  ========  ========
whole partition                     6348   +0.059    +0.097
address path, banks 0 to 3 B_ADDR   36     +0.843    +0.270
bank B_MEN, worst of four           4      +3.352    +0.167
capture enable registers            4      +4.168    +0.251
read register gates, enable         4      +5.789    +0.454
side pipeline gates, enable         9      +4.193    +0.385
Farrow gates, enable                10     +5.236    +0.525
NCO gate, enable                    1      +5.021    +0.772
mixer gates, enable                 2      +5.807    +0.527
release 1.x gates, enable           17     +1.548    +0.437
new gates, test enable (SCE)        26     +0.798    +0.976
==================================  =====  ========  ========

The worst path of the partition is the same as in release 1.1 (an output register behind
the gain multiply, from ``gain_stage`` to ``out_i``) and 0.045 ns worse, because the
``g_side[9]`` group that launches it now arrives about 0.2 ns after the output register's
gate. No path of the change is near its limit. Sign-off's hold figure (+0.053 ns) is at the
slow corner, in both modes (+0.097 ns at the fast corner).
