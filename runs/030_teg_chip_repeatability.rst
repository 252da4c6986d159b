The chip's mirroring pass followed the run's environment
========================================================

One ``make signoff NUM_CORES=8`` of commit 7db385f from a fresh clone, on another machine
of this kind (15 cores), took 4 h 55 min. Sign-off passed at both levels, and the partition
came out identical to record 028 (setup +0.10402 ns, hold +0.10072 ns, 36.472 mW, cell area
439,810 um²). The chip did not:

======================================  ==============  ===================
Figure                                  record 028      the other build
======================================  ==============  ===================
setup, hold (sign-off)                  +0.075, +0.099  +0.180, +0.093 ns
cell area                               257,200 um²     257,150 um²
core_clk spread over the top's flops    0.625 ns        0.639 ns
DAC worst setup                         1.238 ns        1.233 ns
flat timing hold                        +0.088 ns       +0.094 ns
current density, worst                  48.2%           47.5%
global placement HPWL                   1.039881e+06    1.039881e+06 um
detailed routing                        1,476,157 um    1,475,965 um
                                        86,849 vias     86,647 vias
======================================  ==============  ===================

Global placement agreed to the last digit and detailed routing did not, so we reran every
chip stage between the two from record 028's own input to that stage, under changed
conditions, and compared the output databases byte for byte. Records 027 and 028, built
in folders of different names, have byte-identical chip databases at every stage except
``5_1_grt`` (457 bytes, the access-point ids of 38 antenna diode pins at the same places,
with the same routed result), so a byte comparison is sound here.

Stages and conditions
---------------------

=====  =====================================================================  ===============
Stage  Conditions (NUM_CORES=8 throughout)                                    Output
=====  =====================================================================  ===============
3_4    as record 028; an extra environment variable of 10 or 5,000 chars;     equal
       glibc's AVX, AVX2 and FMA code off; two spinning jobs on the same CPUs
3_5    the same folder and settings, four times, with 4, 7, 8 and 15 CPUs     not equal, four
       visible                                                                times the same
3_5    an extra variable of 10, 100 or 1,000 chars                            equal
3_5    an extra variable of 5,000 chars                                       not equal
4_1    as for 3_4                                                             equal
4_2    as record 028, padded environment, AVX and FMA off                     equal
5_1    as record 028                                                          equal
5_2    from record 028's 5_1, padded environment, 7 CPUs visible              equal
=====  =====================================================================  ===============

The first stage that moves is ``3_5_place_dp``, and only at the second
``optimize_mirroring`` call, which ``flow/teg_chip/place_repair.tcl`` made after its
timing repair. Its log differs in one line, 3,868 cells mirrored against 3,867, with
HPWL after 1,247,919.5 against 1,247,921.5 um. The CPU count, the CPU's features and the
load change nothing. The process environment does, and not by size alone.

Cause
-----

OpenROAD's mirroring pass keeps the nets in an unordered map keyed by their addresses and
sorts the candidates by HPWL with an unstable sort, and many nets tie. The repair creates
and removes nets, so where the new ones land in memory depends on everything allocated
before them in the session, the environment and the folder names included. With its debug
output on, two runs listed the same 10,312 candidates, 1,786 of them in another order, and
their mirrored sets differed by one register, ``u_rx.sample_i[11]$_DFF_P_``. Everything
after it moves with it.

Carried from this machine's 3,868-cell variant of 3_5 through clock tree, global and
detailed routing, the chip routed to 1,475,965 um and 86,647 vias, the other build's
figures exactly. The other machine had taken that branch.

The same call stands in ``flow/teg_target/place_repair.tcl``. The partition's 3_5 came out
equal to record 028 under seven sizes of padding (0 to 20,000 chars), and on the other
machine.

Pins tried
----------

- Mirroring dropped after the repair: the same database under every condition tried,
  the allocator's mmap threshold set to 16,384 included, but a new layout, with pre-tree
  WNS -0.453 and TNS -1.153 ns against -0.414 and -0.997. Routed, it gave 1,473,833 um,
  86,618 vias and 0 violations, and was not taken further.
- Mirroring in a session of its own, read afresh from the placed database: the same
  database with padding of 0 to 10,000 chars and a longer work folder, 3,868 cells
  mirrored, pre-tree WNS -0.414 and TNS -0.997 ns, that is, the other build's branch. Only
  the allocator's mmap threshold set by ``GLIBC_TUNABLES`` reordered it.

We took the second, since it keeps record 028's pre-tree slack and lands on a branch that
another machine has already carried through sign-off. ``flow/teg_chip/mirror.tcl`` runs
the pass after the placement stage, and the ORFS calls run with ``GLIBC_TUNABLES`` unset.
Both change the chip from 3_5 on, so release 1.0's chip, as built from this commit, is
the other machine's layout and no longer record 028's.

Record 032 built the chip with the pin, in a folder of another name, and got the other
machine's figures to the last digit: 1,475,965 um and 86,647 vias, sign-off setup +0.180 ns
and hold +0.093 ns, 257,148 um² (257,150 rounded), core_clk spread 0.639 ns, DAC setup
1.233 ns, flat hold +0.094 ns and 47.5% current density. Two builds of the pinned flow
from an empty folder, on this machine, have not yet been compared.
