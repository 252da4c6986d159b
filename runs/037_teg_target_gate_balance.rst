Release 2.0's partition with balanced gated branches: SIGNOFF PASS, 0.36 ns of skew
==================================================================================

Record 036 signed the partition off at 29.17 mW, but its registers spread over 0.726 ns
of clock arrival at the slow corner, more than the specification's 0.7 ns over all levels,
and its banks led the registers' mean by only 0.19 ns, where the budgets need 0.4 to 0.6 ns.
The tree builder had padded the root of the 127 ungated registers with four delay
buffers and left the small gated groups, whose subtrees are two levels deep, up to 0.6 ns
early.

Fix
---

The ECO's useful-skew pass (``flow/teg_target/eco_skew.tcl``, commit 277766e) now gives
each clock gate the delay cell at its clock pin (none, buf_1, or a delay gate of 1, 2 or 3
stages) that brings the mean arrival of its registers nearest a target 0.15 ns before the
latest ungated register. A cell is taken only while the group's latest register stays
within 0.05 ns of that register and the paths that its registers launch keep their setup
slack or the margin. Only the ECO round was run again (``SIGNOFF_STEPS="target-eco
target-views"``, 26 min), on record 036's routed partition. From its log::

   ECO balance: ungated registers 2.582 to 2.783 ns, target mean 2.633 ns
   ECO balance: g_side[1].u_gate_side.u_gate 35 registers 2.035 to 2.083 ns, with sg13g2_dlygate4sd3_1 2.608 to 2.656 ns
   ECO balance: u_mixer.u_gate_products.u_gate 136 registers 2.182 to 2.240 ns, with sg13g2_dlygate4sd2_1 2.461 to 2.520 ns
   ECO balance: u_trajectory.u_gate_sample_count.u_gate 32 registers 2.173 to 2.183 ns, with sg13g2_dlygate4sd3_1 2.745 to 2.755 ns
   ECO balance: 42 gates delayed

Result
------

``signoff run signoff/teg_target.toml`` gave SIGNOFF FAIL on the record check alone
(setup slack 0.276 ns against the recorded 0.059 ns), and the run with ``--record`` that
followed wrote the new figures:

==========================  ==========  ==========
Figure                      Record 036  This run
==========================  ==========  ==========
``power_mw``                29.17       29.36
``clock_power_mw``          4.91        5.07
``sequential_power_mw``     8.35        8.35
``combinational_power_mw``  7.43        7.46
``macro_power_mw``          8.48        8.48
setup slack, ns             +0.059      +0.276
hold slack, ns              +0.053      +0.078
clock latency, ns (slow)    2.402       2.643
clock skew, ns (slow)       0.726       0.360
port skew, ns (slow)        0.381       0.214
==========================  ==========  ==========

The 42 delay cells cost 0.19 mW. Setup gained 0.22 ns, because the output registers and
the early groups now capture later. On the flow's own extraction, at the slow corner, the
registers arrive from 2.348 to 2.712 ns (mean 2.558 ns) and the banks at 2.116 to
2.126 ns, 0.43 to 0.44 ns ahead of that mean.

The chip's register taps were set from the same figures: the partition's registers sit
0.80 ns later behind its pin than release 1.1's (mean 1.755 ns on the same extraction),
and each tap's delay chain gained two gates (record 038).

Timing of the change
--------------------

``scripts/timing/power_paths.py`` on the recorded run (setup at slow, hold at fast, mode
func), against release 1.1's partition of record 033:

==================================  =====  ===========  ========  ========
Endpoints                           Count  Release 1.1  Setup ns  Hold ns
                                           setup ns
==================================  =====  ===========  ========  ========
whole partition                     6348   +0.104       +0.276    +0.078
address path, banks 0 to 3 B_ADDR   36     +0.335       +0.847    +0.272
bank B_MEN, worst of four           4      +4.085       +3.380    +0.286
capture enable registers            4      (new)        +4.222    +0.357
read register gates, enable         4      (new)        +5.968    +0.407
side pipeline gates, enable         9      (new)        +4.770    +0.274
Farrow gates, enable                10     (new)        +5.540    +0.435
NCO gate, enable                    1      (new)        +5.357    +0.626
mixer gates, enable                 2      (new)        +6.147    +0.373
release 1.x gates, enable           17     +2.225       +1.553    +0.350
new gates, test enable (SCE)        26     (new)        +0.657    +0.984
==================================  =====  ===========  ========  ========

The single-cycle address path gained 0.5 ns and ``B_MEN`` lost 0.7 ns, because the read
enables now come through a few gates from registered state, and keep more than 3 ns. The
worst path of the partition moved from the gain multiply to the mixer's rounding into the
output register. The test enables of the new gates have the least slack of the new
paths (+0.657 ns from ``scan_en``). The release 1.x gates' enables lost 0.67 ns, on the
path from ``rst_n``, because their registers now sit later behind the partition pin.
