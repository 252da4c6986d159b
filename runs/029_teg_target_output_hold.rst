teg_target: output hold check in the chip bench, refused by sign-off
====================================================================

Control mutant 97 of the partition's mutant run (``valid_stage[9]`` stuck at 1 in the
enable of ``u_gate_output``) survives because nothing looks at ``out_i`` and ``out_q``
between samples. The summer registers them in every cycle but uses them only with
``out_valid`` from all four partitions, so the mutant is invisible at the chip's pins.

We tried a check in the chip bench that reads the ports of ``dut.u_target0`` to
``dut.u_target3`` at every falling ``core_clk`` edge and fails with ``$error`` when
``out_i`` or ``out_q`` has moved over a rising edge after which ``out_valid`` is low.
Edges in reset and edges after a cycle with ``flush`` high are left out.

Flush
-----

Without the flush exception the check fails on the RTL in 7 of the 12 runs (resets,
sweep, overflow, commit and slow), once per partition at every soft reset in
mid-stream, and always at the edge after the first flush cycle::

   [104874000] dut.u_target0: out_i/out_q moved from 12d9faa1 to 133dfcd0 with out_valid low

At that edge the flush clears ``out_valid``, but the output registers still load the
sample in stage 9, so a dropped sample reaches ``out_i`` and ``out_q``. The port table of
the specification says that the output is held until the next ``out_valid``, with no
exception for a flush.

Bad input
---------

With the gate's enable tied high in a scratch copy of the RTL, every one of the 12 runs
fails, for example the workload run::

   [29335000] %Error: teg_chip_tb.sv:304: Assertion failed in teg_chip_tb.unnamedblk4: [29335000] dut.u_target0: out_i/out_q moved from 14622bc0 to 0a25dd58 with out_valid low

Sign-off
--------

The design check of both levels refuses the bench, and the chip's mutant run cannot
build it, because its mutated chip is flattened::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 20 places where the bench reaches inside the design: tb/teg_chip_tb.sv:281 dut.u_target3, ...
   ERROR mutants      0 of 1 items passed, 61 s
           error run: the bench does not build: %Error: tb/teg_chip_tb.sv:281:30: Can't find definition of 'u_target3' in dotted scope/variable: 'dut.u_target3'

========================  ==========================  ==========================
Mutant run                Bench at 34cc02f            With the check
========================  ==========================  ==========================
teg_target, all           30 of 30                    30 of 30
teg_target, control       18 of 20 (97, 108 survive)  19 of 20 (108 survives)
teg_chip, all             27 of 30 (13, 17, 20)       ERROR, bench does not build
teg_chip, control         20 of 20                    ERROR, bench does not build
design check              PASS                        FAIL at both levels
========================  ==========================  ==========================

The check was not committed. Gate-level simulation and coverage were not run with it.

Outcome
-------

Mutant 97 stays a survivor and is listed in the README. The outputs between samples can
only be seen by a bench of the partition alone, and sign-off counts such an extra bench
for neither check at a release.

The port table now says that ``out_i`` and ``out_q`` are read with ``out_valid``. It no
longer says that they hold between samples, because after a flush they take one dropped
sample with ``out_valid`` low. The summer reads them only with ``out_valid``, so the chip's
stream is not affected. The RTL comment above the output registers still says that they
hold between samples, and was left as it is, since the RTL is frozen.
