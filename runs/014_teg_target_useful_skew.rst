teg_target: useful skew on the Farrow sums
==========================================

``make target-eco`` now runs two passes on the routed database (``base/6_final.odb``) and
writes the flow variant named by ``TARGET_ECO_VARIANT`` (``eco`` by default):

- ``target-eco-repair`` extracts the routed database at both corners (``extract.tcl``)
  and runs the repair round of record 010 against that extraction (``eco.tcl``, written as
  ``6_0_eco.odb``)
- ``target-eco-skew`` extracts the repaired layout again and delays the clock of the few
  capture registers still short of setup (``eco_skew.tcl``, written as ``6_1_fill.odb``)
- the flow's final report and GDS follow from the fill stage, as before

The trials were built as the variants ``eco_trial`` and ``eco_trial2``, so the ``eco``
variant that the views and sign-off read is still the layout of record 010.

Extraction
----------

The round used to read sign-off's SPEF from a sign-off run folder, which a clean checkout
does not have. ``extract.tcl`` now reads the routed database, sets the cut resistances to
the technology LEF's values (the platform's ``setRC.tcl`` lowers them for placement
estimates), extracts with the flow's rules (``rcx_patterns.rules``, the kit's OpenRCX
rules) and writes the slow and fast SPEF with the capacitance scaled by 1.12 and 0.88.
The rules hold one nominal corner, and sign-off builds its max and min RC corners the same
way, as its own corners note says:

::

   PASS  corners      12 of 12 items passed
         note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

On ``eco/6_final.odb`` both files are identical to sign-off's but for the date line, and
the ECO session's timing (both corners loaded at once) agrees with sign-off's to under a
picosecond:

=======================  ==============  ===========
Figure (ns)              Own extraction  Sign-off
=======================  ==============  ===========
setup, func, slow        -0.0288         -0.028829
hold, func, slow         0.1179          0.11786
hold, func, fast         0.0896          0.089561
=======================  ==============  ===========

Cause
-----

The two endpoints of record 012 (``u_farrow_i.linear_sum[20]`` and ``[19]``) end a
43-cell path from ``u_farrow_i.mu[0][10]`` with fifteen ``xor2``, ``xnor2`` and ``nand3``
cells, which the library has in one size only. Setup repair found only pin swaps. Its
own figure also cannot be trusted for a decision at this scale. The swapped and
unbuffered nets lose their parasitics and are timed without wires, so the repair read
+0.102 ns where sign-off then read -0.029 ns.

Fix
---

The capture registers are clocked later. The skew pass reads the repaired layout with
its own fresh extraction, so the slack it judges is sign-off's. It takes the endpoints
under 0.05 ns at the slow corner, worst first, at most four registers, and skips port
registers and macros. Each one gets ``insert_buffer -load_pins`` on its clock pin with
the first of ``buf_1``, ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlygate4sd3_1`` that
lifts it to 0.05 ns, as long as the paths it launches keep 0.05 ns. Hold is then repaired
to 0.1 ns at both corners, which also added three hold buffers at bank inputs that had
0.090 ns at the fast corner. Only the changed cells and nets are placed and routed again
(6 cells, 12 nets, no router or antenna violations).

::

   ECO skew: register, cell, then at slow and fast: clock delay added, setup before and after, hold before and after, launched setup after (ns)
   ECO skew u_farrow_i.linear_sum[20]$_DFF_P_ | sg13g2_buf_1 | 0.085 -0.029 0.057 0.980 0.887 2.816 | 0.036 4.966 5.003 0.373 0.334 6.074
   ECO skew u_farrow_i.linear_sum[19]$_DFF_P_ | sg13g2_buf_1 | 0.085 -0.013 0.073 0.987 0.894 2.751 | 0.035 4.974 5.010 0.373 0.334 6.035
   ECO skew u_farrow_q.linear_sum[20]$_DFF_P_ | sg13g2_buf_1 | 0.085 0.044 0.128 0.856 0.762 2.563 | 0.035 4.949 4.983 0.317 0.278 5.994

The figures above are the session's, before the new clock nets are routed. On the routed
and extracted trial layout the three registers read:

==============================  ===========  ==============  ==============  =============
Register                        Delay added  Setup, slow     Hold, fast      Launched
                                slow / fast  before / after  before / after  setup, slow
==============================  ===========  ==============  ==============  =============
``u_farrow_i.linear_sum[20]``   0.096/0.040  -0.029/+0.068   0.373/0.329     2.799
``u_farrow_i.linear_sum[19]``   0.091/0.039  -0.013/+0.078   0.373/0.331     2.742
``u_farrow_q.linear_sum[20]``   0.090/0.037  +0.042/+0.131   0.317/0.275     2.555
==============================  ===========  ==============  ==============  =============

The paths that these registers launch had over 2.5 ns to spare, so the skew borrows from
a stage that has plenty. Their clocks now arrive at 1.71 to 1.73 ns at the slow corner,
against a mean of 1.77 ns over the registers, and sign-off's clocks check still passes. A
register stage inside the Farrow sum would remove the path itself, but it changes the
RTL and the latency and needs a new flow run, which an ECO cannot do.

Results
-------

``signoff run`` on a copy of the partition's configuration pointing at
``eco_trial/6_final``, ``--only timing``:

::

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row teg_target:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8.5 setup_slack_ns=0.054775 hold_slack_ns=0.10262

Every timing item passes. The one failure is the pending row, which now has nothing under
it. It stays until the ``eco`` variant is rebuilt from this round.

=========================================  ==================  ==================
Figure                                     ECO (record 010)    ECO with skew
=========================================  ==================  ==================
setup WNS, func, slow (ns)                 -0.029 (2 missed)   +0.055
setup WNS, func, typical / fast (ns)       3.075 / 4.019       3.075 / 4.020
hold WNS, slow / typical / fast (ns)       0.118 / 0.108 /     0.118 / 0.116 /
                                           0.090               0.103
register skew, slow (ns)                   0.319               0.320
port register spread, slow (ns)            0.197               0.198
clock pin slew, typical (ps)               84                  84
design area (um2)                          1,053,996           1,054,067
east block density (netlist check)         61.2%               61.2%
=========================================  ==================  ==================

The worst setup path is now ``u_farrow_i.mu[0][10]`` to ``u_farrow_q.linear_sum[19]``,
whose register was not delayed (+0.056 ns before, +0.055 ns after).

Not run
-------

- Besides the timing group, sign-off ran placement, antenna, routing, LVS and DRC on the
  ``eco_trial2`` layout, and all five passed (DRC without density, which the partition's
  limits do not enable). Equivalence, structure, power, IR drop and gatesim of the new
  layout are unchecked, and the partition's configuration has no ``[frozen]`` table to
  hold the round to its changed cells.
- The first trial (``eco_trial``) ran the repair pass with the script before its routing
  part moved into ``eco_common.tcl``, and the skew pass on its output. The committed
  ``make target-eco TARGET_ECO_VARIANT=eco_trial2`` then ran in one go in 15 minutes on 4 threads
  and wrote the same DEF and SPEF, and sign-off's timing group gave the same figures on it.
- The ``eco`` variant and the views were not rebuilt, so the chip still reads the layout
  of record 010.
- The east block stays at 61.2% against the planned 60%. The six new cells add 71 um2 in
  all, and only a new placement can lower the density.
