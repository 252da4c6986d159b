Release 2.0's partition, first build: 31.54 mW and a slew miss
=============================================================

The partition was built from RTL at commit 1422d2c (the bank read and register clock
change) with ``make signoff SIGNOFF_STEPS="target-gds target-eco target-views
signoff-target" NUM_CORES=8``. The flow settings were those of release 1.1. Timing closed,
but sign-off failed on two counts and left the power goal open::

   FAIL  electrical   17 of 19 items passed
   OPEN  goals        0 of 1 items passed
           fail power_mw: 31.54 (at most 31)
   FAIL  record       13 of 16 items passed
   figures: ... power_mw=31.54 ... setup_slack_ns=0.074277 hold_slack_ns=0.090486 ...
   SIGNOFF FAIL teg_target (not signed off): 27 passed; failed: electrical, record; open: goals

The record check compares with release 1.1's figures and is expected to fail until
``runs/signoff.csv`` takes release 2.0's.

Power
-----

==========================  ===========  ===========
Figure, mW                  Release 1.1  This build
==========================  ===========  ===========
``power_mw``                36.47        31.54
``macro_power_mw``          13.29        8.48
``sequential_power_mw``     9.36         8.40
``clock_power_mw``          6.00         7.34
``combinational_power_mw``  7.82         7.32
==========================  ===========  ===========

The banks came out as planned. Each bank reads on 21% of cycles, once for each valid
sample in the workload (``bank_access.py``: 0.889 mW of reads and 1.044 mW of writes a
bank, 1.000 reads a valid sample). The registers fell by 0.96 mW, but the clock network
rose by 1.34 mW, so the register gating as built cost more than it saved.

Grouping ``power/instances.tsv`` by instance name showed why. The tree has 679 buffers
where release 1.1 had 487, and they draw 6.61 mW against 5.44 mW. Every leaf buffer of
the new tree drives 4 to 6 flops (425 leaves), where release 1.1 had 122 of its 346
leaves at 8. The tree builder's log gives the cause: it clusters sinks only on a large net
(release 1.1's register net had 1,200 sinks, clustered into 186 groups), while the 26 new
gated nets hold 17 to 136 sinks each. Those are split by the H-tree down to regions of at
most 8 sinks, which leaves 4 to 6 in each. Every tree buffer is a buf_8, the largest in
the list, whatever it drives.

Trials at the clock tree stage
------------------------------

Each trial rebuilt only the clock tree stage in a folder of its own and was judged by
``report_power`` on the placed tree with the sign-off run's workload activity. That
estimate gave 31.6 mW on this build against sign-off's 31.54 mW.

==================================================  ========  =======  ========  ==========
Tree settings                                       Clock mW  Total    Setup ns  Insertion
==================================================  ========  =======  ========  ==========
buf_2 to buf_8, cluster diameter 50 um (as built)    7.55      31.6     +0.021    2.04 ns
the same with cluster diameter 100 or 160 um         7.55      31.6     +0.021    2.04 ns
buf_2 to buf_8 with buf_2 as the cluster buffer      7.53      31.6     +0.090    2.34 ns
buf_2 and buf_4, buf_8 as the root                   6.47      30.5     -0.019    2.67 ns
buf_2 and buf_4                                      5.05      29.1     -0.067    2.67 ns
==================================================  ========  =======  ========  ==========

The cluster diameter and the cluster buffer change nothing on the small gated nets, since
those are never clustered. A buf_8 root also makes the trunk buf_8. With buf_4 as the
largest buffer the tree is 0.6 ns deeper, still far inside the 6.0 ns insertion limit
over both levels, and its setup miss at the tree stage is within what the repair at global
route (0.3 ns margin) and the ECO round recover. The flow now stops the list at buf_4.

Slew
----

At the slow corner two bank write data pins were over their limit in both modes::

   u_delay_line.g_bank[1].u_bank.u_sram/A_DIN[14] 0.6681 ns (at most 0.5952)
   u_delay_line.g_bank[3].u_bank.u_sram/A_DIN[14] 0.6679 ns (at most 0.5952)

The ECO round had inserted the buffer that drives both pins from the channel, on wire-load
estimates (``EST-0027``), and its useful-skew pass, which reads the extracted wiring, then
reported the same two pins 0.07 ns over. That pass now repairs slew and capacitance before
its own work.

Timing of the change
--------------------

``scripts/timing/power_paths.py`` on this run's sign-off (setup at slow, hold at fast, mode
func):

==================================  =====  ========  ========
Endpoints                           Count  Setup ns  Hold ns
==================================  =====  ========  ========
whole partition                     6348   +0.074    +0.101
address path, banks 0 to 3 B_ADDR   36     +0.392    +0.284
bank B_MEN, worst of four           4      +3.100    +0.329
capture enable registers            4      +4.359    +0.319
read register gates, enable         4      +6.148    +0.372
side pipeline gates, enable         9      +4.749    +0.410
Farrow gates, enable                10     +5.729    +0.471
NCO gate, enable                    1      +5.231    +0.753
mixer gates, enable                 2      +6.252    +0.511
release 1.x gates, enable           17     +1.803    +0.483
new gates, test enable (SCE)        26     +1.255    +0.909
==================================  =====  ========  ========

Release 1.1's partition had the address path at +0.335 ns and ``B_MEN`` at +4.085 ns at
worst (record 033). The partition's worst path is again an output register behind the
gain multiply (+0.074 ns against +0.104 ns). Nothing on the new paths is near the limit.

Left open
---------

The chip was not built on this partition. Its build was stopped once the tree setting was
changed, since the chip's timing follows the partition's insertion.
