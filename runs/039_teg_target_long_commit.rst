Release 2.0's partition with the long COMMIT mend: SIGNOFF PASS
===============================================================

A COMMIT whose count W is 2^31 or more took effect on the next sample, because the
sequencer and the partitions decided that a sample had passed from the sign of a 32-bit
distance. The mend marks such a commit at both ends: the sequencer's ``far`` flag holds
back its own decision, and the mark travels to the partitions on ``par_data[32]``, where
it holds the pending commit for as long as the sign reads its index as reached. Both marks
clear when the distance falls below 2^31, which the count cannot skip.

The partition was rebuilt from RTL at commit 41e0e6b with ``make target-gds target-eco
target-views`` at 8 threads, and its ECO's skew session again at commit 0fff3a0 (below),
then signed off with ``signoff run signoff/teg_target.toml --record``.

Two tries before the mend that landed
-------------------------------------

- Commit ce3c19b took the commit as due when the next sample's index equalled the commit
  index. The compare with the incremented count put the count's 32-bit carry chain in front
  of ``load_select``: after the tree the path read -0.54 ns (``sample_valid_in`` through 31
  carry stages, ``4_1_cts.log``), and the build was stopped there.
- Commit 3ddc33b took the same equality on the distance from the registered count, as the
  sign had been. The chip's mutation run then left the strobe-cycle subtractor as a
  survivor (bit 16 of the count inverted in ``sample_count - par_data``, 25 of 30 caught
  against 26), because with equality that compare only serves a commit due on the sample
  after its strobe, which the sequencer's 2 * E + 16 rule never issues. An index already
  passed would also have waited 2^32 samples.

Commit 41e0e6b keeps the released sign compare, whose late index lands on the next sample,
and adds the mark. The far logic is then the one part that the locked chip bench cannot
reach: its mutation run caught 25 of 30 with the mark's term stuck at 0 among the
survivors. The extra chip bench of commit b0309be (``tests/long_commit``, W of 2^31 and
more at the pins) catches it, and the chip's mutants pass with it (26 of 30, control 20
of 20).

Tests of the mend
-----------------

==================================  ==============================================  ======================
Test                                On the mended RTL                               On a copy without the mark
==================================  ==============================================  ======================
``make check-commit-wait``          PASS, 627,315 checks, 45 landings               sequencer copy: 21,934
                                                                                    wrong landings, 69 early
                                                                                    entries, 15,777 held
                                                                                    errors; partition copy:
                                                                                    27,336 wrong landings
``tests/long_commit`` (7 runs)      every run BENCH PASS, 2.3 s in all              the runs of 0x80000011,
                                                                                    0xFFFFFFF0, 0x800005FF and
                                                                                    the held 0xFFFFFFF0 fail
Locked chip bench (12 runs)         PASS, latency 27 periods, 100 MSPS              not run
==================================  ==============================================  ======================

W = 2^31 exactly and the counts just below it pass on both copies, because a COMMIT
issues after sample c has passed, so its distance is already below 2^31.

Placement and repair
--------------------

The partition has 34,090 cells from synthesis (27,026 without ABC buffers), against
34,156 in record 037. After the routed repair round the address path to bank 0 met
timing in the ECO's own session (+0.103 ns) but read -0.078 ns at sign-off::

   fail setup/func/slow_1p08V_125C: -0.078309 ns (at least 0), u_trajectory.load_select[0]$_DFF_PN0_/Q
        to u_delay_line.g_bank[0].u_bank.u_sram/B_ADDR[7]; 1 of 6351 endpoints miss
     1  156.5570    1.9985    1.6071   10.2544 ^ _53856_/Y (sg13g2_xnor2_1)

The repair round times the nets that it rewires on estimates. Routed, this xnor2_1, which
comes in one size only, drove 156 fF, and the skew session leaves bank endpoints alone.
The skew session now repairs setup on the extracted wiring before its own passes (commit
0fff3a0). From its log, before and after::

       0* |   0 |   0 |   0 |   0 |   0 | +0.0% |  -0.076 | ... | u_delay_line.g_bank\[0\].u_bank.u_sram/B_ADDR[7]
    final |   0 |   2 |   0 |   0 |   9 | +0.0% |   0.105 | ... | out_i\[1\]$_DFF_PN0_/D

Only the skew session and the stages after it ran again (26 minutes). Routing its changes
left the path at +0.012 ns at sign-off, still the partition's worst.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed
   PASS  power        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS teg_target: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==========  ==========
Figure                      Record 037  This run
==========================  ==========  ==========
``power_mw``                29.36       29.30
``clock_power_mw``          5.07        5.05
``sequential_power_mw``     8.35        8.37
``combinational_power_mw``  7.46        7.39
``macro_power_mw``          8.48        8.48
setup slack, ns             +0.276      +0.012
hold slack, ns              +0.078      +0.071
clock latency, ns (slow)    2.643       2.677
clock skew, ns (slow)       0.360       0.428
synthesis cells             34,156      34,090
==========================  ==========  ==========

The mutants of the partition's run were caught as in record 037 (the same six survivors,
now numbered 23, 92, 95, 99, 101 and 107). Setup keeps only 12 ps on the address path to
bank 0, against 276 ps in record 037, with the same path as the worst.
