STATUS[20] SEQ_HELD by ECO on release 1.0's routed chip
=======================================================

Release 1.1 adds STATUS[20] SEQ_HELD, the sequencer's ``play_held``, as a functional ECO
on the released chip. This record covers the patch, the edit and its sign-off on record
028's routed chip (``build/teg_chip/results/ihp-sg13g2/teg_chip/eco/6_final.odb``), at the
commits after 7db385f that add ``eco/seq_held``.

Patch and bench
---------------

The patch (``eco/seq_held/seq_held.patch``) gives the sequencer a ``play_held`` output,
takes it into the register block and sets STATUS bit 20 from it. The port keeps the
register's name, so the patched synthesis holds ``u_sequencer.play_held`` as release 1.0
does. A first cut that drove a new ``held`` port from it had the register renamed
``u_sequencer.held`` by synthesis.

The bench part extends the ``stop_play`` run. On release 1.0's RTL with the new bench only
``stop_play`` fails, on SEQ_HELD checks alone (20 errors)::

   [110373000] ERROR STATUS.SEQ_HELD reads 0, expected 1
   [139303000] ERROR STATUS.SEQ_HELD read 0 before SAMPLE_INDEX passed c' 14242 (it reads 13544)
   [355533000] ERROR STATUS.SEQ_HELD reads 0, expected 1

On the patched copy all twelve runs pass, in 29.3 to 30.8 s together (26.9 to 27.6 s before).
The checks place a STATUS read only to within about 30 core cycles of the start of play,
so a fall of SEQ_HELD 16 or 24 cycles late, or 2 samples early, passes. Versions of the RTL
made for this purpose with the fall 32 or 64 cycles late or 8 samples early, or with the
bit held through STOP or a soft reset, failed. The patched synthesis has 7,125 cells
without ABC buffers (release 1.0: 7,147).

The edit
--------

``eco/seq_held/edit.tcl`` finds the read data register of bit 20, ``play_held``,
``core_reset_active``, ``access_valid`` and the fifteen ``access_address`` registers by
name, and adds eight cells in front of the register's D pin::

   ECO register u_regs.acknowledge_data\[20\]$_DFF_PN0_ (sg13g2_sdfrbpq_1), D from _00028_
   ECO play_held u_sequencer.play_held, core_reset_active _00360_ (inverted 1), access_valid u_regs.access_valid
   ECO fill and decap cells removed beside the register: 63
   ECO cells added: 8 eco_seq_held_zero_low_nor eco_seq_held_zero_middle_nor ... eco_seq_held_data_ao
   ECO placed eco_seq_held_data_ao sg13g2_a21o_1 at 1514.88 3681.72 um, 3.36 um from the register
   ECO cells moved: 0
   ECO nets to route again: 27 _00028_ _00360_ eco_seq_held_data ... u_sequencer.play_held
   [INFO DRT-0199]   Number of violations = 0.
   ECO changed nets left without wires: 0

The eight cells lie 3.4 to 10.4 um from the register. Detailed routing took four passes
(212, 128, 127 and 0 violations). The wire grew from 1,476,430 to 1,481,460 um, most of it
in the new branches of the fifteen address nets. The steps took 748 s (edit), 422 s (GDS
with seal ring and fill), 35 s (extraction and timing) and 6 s (kept nets).

Three cuts failed before this one:

- The first named each new cell like its output net. Yosys refused the written netlist
  ("Cannot add cell eco_seq_held_data because a signal with the same name was already
  created"), so equivalence, RTL comparison, structure, crossings and frozen could not
  run. Cells now carry a suffix.
- The second used ``core_reset_active`` alone for the refused access, since the register
  loads only when ``access_valid`` opens its clock gate. Equivalence and the RTL check
  failed on ``u_regs.acknowledge_data[20]``: they compare the D input in every state, and
  the RTL's refused term is ``access_valid & core_reset_active``. ``access_valid`` joined
  the term.
- The third still failed there. ``core_reset_active`` is set at reset, and synthesis
  stores such a register inverted in a flop that resets to 0 (``$_DFFE_PN1P_``), so its
  output ``_00360_`` is ``~core_reset_active``. The script now reads the storage from the
  register's name and cell, uses ``sg13g2_nor2b_1`` for refused when it is inverted, and
  stops on any other register of the term that is stored inverted.

Trial round and the ECO's goals
-------------------------------

The frozen check compares the edited chip with release 1.0's routed database:

==============  ======  ==========================
Figure          Value   Goal
==============  ======  ==========================
cells_added     8       8
cells_removed   0
cells_resized   0
cells_moved     0       0
nets_rerouted   104     at most 156
==============  ======  ==========================

104 nets were rerouted: the 27 whose pins changed and 77 untouched nets, mostly clock nets
that the detailed router redrew at pin access (30 of the 894 clock and DAC lane nets that
the chip's ECO keeps, ``clk_adc_east`` and ``clk_tap_north_regs`` among them). The bound is
that trial's count and half as much again, for a release database built afresh. Fill and
decap cells are not compared by the placement item, so no exception is listed.

Timing
------

The chip's ECO timing, one mode and corner a session, before (release 1.0) and after::

   TIMING func slow setup 0.075 ns at u_summer.sum_i[5]$_SDFF_PN1_/D, 0 endpoints below 0
   TIMING func slow hold 0.293 ns at u_summer.input_i[28]$_DFF_P_/D, 0 endpoints below 0
   TIMING func fast setup 0.537 ns at u_rx.captured[25]$_DFF_N_/D, 0 endpoints below 0
   TIMING func fast hold 0.099 ns at u_target3/in_q[15], 0 endpoints below 0
   TIMING shift slow setup 11.392 ns at u_rx.captured[12]$_DFF_N_/SCD, 0 endpoints below 0
   TIMING shift slow hold 0.293 ns at u_summer.input_i[28]$_DFF_P_/D, 0 endpoints below 0
   TIMING shift fast setup 10.537 ns at u_rx.captured[12]$_DFF_N_/SCD, 0 endpoints below 0
   TIMING shift fast hold 0.099 ns at u_target3/in_q[15], 0 endpoints below 0

The eight lines are the same before and after. The edited register's own paths at the
slow corner, func mode: setup 2.377 ns from ``access_address[7]`` through the old read mux
and the new AND-OR (0.168 ns), hold 1.117 ns. At the fast corner 6.137 and 0.397 ns.

Sign-off
--------

``signoff run signoff/teg_chip_seq_held.toml`` on this layout, with the patched bench::

   figures: bench_latency_samples=27 bench_msps=100 synth_cells=7627 ... cell_area_um2=2.5729e+05
     wire_length_um=1.4815e+06 power_mw=272.93 period_ns=8.5 setup_slack_ns=0.075381 hold_slack_ns=0.099314
   SIGNOFF FAIL teg_chip_seq_held (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The one failure is the record check, since ``runs/signoff.csv`` had no row for the ECO yet.
Mutants 27 of 30 and 20 of 20 (the three release 1.0 survivors), lines 100%, branches
99.5%, static IR drop 0.52%, DRC and LVS clean. The equivalence check against the patched
synthesis and the RTL check against the patched RTL pass. This layout was not recorded,
because record 030's pinned flow builds release 1.0's chip again, and the ECO is signed off
on that build (record 032).
