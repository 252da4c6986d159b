Release 1.1's power, the baseline for release 2.0
=================================================

Release 2.0 cuts the partition's power, so we took release 1.1's figures first, from the
databases and sign-off runs of record 033 (one ``make signoff`` from an empty folder at
f0f62ef, the flow of release 1.1's commit d08cc10). Nothing was rebuilt. Every figure is
sign-off's, at the typical corner over the whole workload run (173,693 ns), except the
column counted by access, which ``scripts/power/bank_access.py`` computes from the same
run.

Partition
---------

From record 033's ``teg_target`` sign-off run (``report.json``):

==========================  ========
Figure                      mW
==========================  ========
``power_mw``                36.47
``internal_power_mw``       28.44
``switching_power_mw``      8.03
``leakage_power_mw``        0.01
``macro_power_mw``          13.29
``sequential_power_mw``     9.36
``clock_power_mw``          6.00
``combinational_power_mw``  7.82
==========================  ========

The four banks in ``power/instances.tsv``, against the same banks counted by access
(``python3 scripts/power/bank_access.py build/signoff/teg_target`` on that run)::

   core_clk 117.64 MHz, valid samples 98.71 per us, read 36.0099 pJ, write 42.3165 pJ (RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib)
   bank                                    B_MEN    A_MEN   reads_mW  writes_mW  access_mW  figure_mW
   u_delay_line.g_bank[0].u_bank.u_sram   0.8390   0.2097      3.554      1.044      4.598      3.322
   u_delay_line.g_bank[1].u_bank.u_sram   0.8390   0.2097      3.554      1.044      4.598      3.323
   u_delay_line.g_bank[2].u_bank.u_sram   0.8390   0.2097      3.554      1.044      4.598      3.322
   u_delay_line.g_bank[3].u_bank.u_sram   0.8390   0.2097      3.554      1.044      4.598      3.324
   total                                                      14.217      4.177     18.394     13.291
   READS_PER_SAMPLE 4.000

The script takes each port's accesses as its memory enable's duty times the core clock,
and the kit's energy for a read (``B_MEN & !B_WEN & B_REN`` on ``B_CLK``) and a write
(``A_MEN & A_WEN & !A_REN`` on ``A_CLK``). Every valid sample reads all four banks and
writes one, so the banks draw 18.39 mW by access. Sign-off gives 13.29 mW, because it takes
a condition's probability from the separate duties of its pins, and ``B_MEN`` and
``B_REN`` are one net, as are ``A_MEN`` and ``A_WEN``. The reads then count at 0.839
squared and the writes at 0.210 squared of their number. Counted by access, the partition
draws 36.47 - 13.29 + 18.39 = 41.57 mW.

Chip
----

============================  ==========================  ============================
Figure, mW                    Partitions at 40.7 mW       Partitions at their own
                              (as released)               36.47 mW
============================  ==========================  ============================
``power_mw``                  272.91                      256.00
``macro_power_mw``            162.80                      145.89
``pad_power_mw``              93.59                       93.59
``switching_power_mw``        69.76                       69.76
``internal_power_mw``         40.31                       40.31
``clock_power_mw``            7.72                        7.72
``sequential_power_mw``       6.21                        6.21
``combinational_power_mw``    2.59                        2.59
============================  ==========================  ============================

The first column is record 033's sign-off of release 1.1's chip (``teg_chip_seq_held``,
272.911 mW; release 1.0's chip gives 272.910 mW). The second is a power run alone on the
same chip, database and partition run, with the fixed ``macro_mw.teg_target = 40.7`` taken
out of the configuration, so that each partition counts with its own run. Sign-off's note
then reads::

   PASS  power        5 of 5 items passed, 97 s
           note: each teg_target counts with the 36.47 mW of its own run
   figures: power_mw=256

That correction alone lowers the chip by 16.91 mW (4 x 4.23 mW) with no design change, and
we keep it apart from the saving of release 2.0. The pads draw 93.59 mW into the DAC's
10 pF loads, and the top's own logic and tables the rest (about 16.5 mW).

Not run
-------

The power run was a ``signoff run --only power`` in a scratch worktree of d08cc10. The
worktree's only change was the removed ``macro_mw`` line, and no other check ran there.
Release 2.0's configuration drops the line too, so its chip run counts the partitions the
same way.
