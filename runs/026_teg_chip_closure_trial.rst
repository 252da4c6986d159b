teg_chip: closure of the record 025 misses, trial on the record 020 partition
=============================================================================

Record 025 left the chip with four misses of its own besides the partition it was built
on: the Metal2 density window (2000, 2000) to (2800, 2800) um at 24.988%, a shift hold
delay gate driving 337.5 fF against 300 fF, the shift port skew of ``u_spi.read_word[31]``
at 1.232 ns against 1.2 ns, and the ``adc_dco`` port registers 0.49 ns apart at the slow
corner in our clock check. This trial rebuilt the chip from the tree stage on the views
and layout of the signed-off partition of record 020, with the fixes below, and ran
sign-off on it. The full clean run of record 027 repeats it from an empty build folder.

Causes and fixes
----------------

- **Metal2 window.** The window is 55% partition. Inside it the partitions' east blocks
  read 20.9% of Metal2 with fill and the chip's east column 30%. In the cell rows the free
  room lies in narrow gaps between vertical wires, which the second fill pass, on a grid
  fixed to the origin, mostly missed. That pass now aligns its grid to each gap
  (``fill.py``, commit 20685e0), kept 0.25 um inside its 300 um tile. A finer third pass
  on the fixed grid (commit 130a039) added 0.02 mm² over the whole chip and is dropped.
- **Shift capacitance.** The tree stage's shift hold repair strings delay gates along the
  scan path into ``u_target1``, which runs round a partition. Its placement estimate saw
  no excess. The ECO now follows ``repair_design`` with a ``sg13g2_buf_4`` beside any
  output still over its limit (``eco.tcl``, commit 130a039). In this trial
  ``repair_design`` cleared the one such pin (``hold3878/X``) and the new step had nothing
  left to buffer.
- **Shift port skew.** The SPI registers' shift clock takes a buffer instead of a delay
  gate (commit 38bfc5f, in record 025's flow but not yet in its layout).
- **adc_dco port registers.** The capture registers take the falling edge of the
  ``adc_dco`` pad, which leaves the pad 0.58 ns after the rising edge at the slow corner,
  while the launch registers take the rising edge. With two padding buffers on the west
  branch the capture registers were 0.47 ns (slow) and 0.14 ns (fast) late. The west
  branch now has none and the east tap one buffer more (``cts_setup.tcl``,
  commit 130a039).

At the tree stage, with placement parasitics, the clock report moved as follows (the
tree stage reads both corners in one session, so only the change is worth reading):

==========================  ================  ================
Tree stage, mean arrival     record 025 flow   this trial
==========================  ================  ================
slow capture (adc_i)         2.997 ns          2.798 ns
slow launch (dac_i)          2.903 ns          3.082 ns
fast capture (adc_i)         1.339 ns          1.262 ns
fast launch (dac_i)          1.461 ns          1.572 ns
==========================  ================  ================

Applied to record 025's routed figures this predicts the capture registers 0.09 ns late at
slow and 0.05 ns early at fast. The routed check of record 027 measures it.

Run
---

Build ``build/chip_c``: synthesis to placement copied from a build of commit 2dd07d1,
whose inputs to those stages are unchanged, the tree stage on 4 threads, then
``make chip-gds`` and ``make chip-eco`` on 5 threads with the partition of record 020.
Then ``signoff run signoff/teg_chip.toml --out build/signoff_c -D
chip=build/chip_c/results/ihp-sg13g2/teg_chip/eco``, 35 minutes. The ECO added 14
cells and moved or resized 11, and its own timing read:

::

   TIMING func slow setup 0.123 ns at u_summer.sum_i[3]$_SDFF_PN1_/D, 0 endpoints below 0
   TIMING func fast hold 0.104 ns at u_spi.request_address[1]$_DFF_PN0_/D, 0 endpoints below 0
   TIMING shift slow setup 11.510 ns, shift fast hold 0.104 ns, 0 endpoints below 0

Sign-off:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed, 2103 s
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS teg_chip: 31 passed; not applicable: frozen, rebuilt, faults

================================  ==================  ==================
Item                              record 025          this trial
================================  ==================  ==================
Metal2 window (2000, 2000)        24.988% (fail)      25.86% (own script)
Shift capacitance, worst cell     337.5 fF (fail)     none over 300 fF
Shift port skew, core_clk, slow   1.232 ns (fail)     0.852 ns
adc_dco port skew, func, slow     (passed)            0.032 ns
Setup, func, slow                 +0.093 ns           +0.123 ns
Hold, func, fast                  +0.103 ns           +0.104 ns
LVS inside teg_target             not proved          pass
Power, typical                    272.8 mW            272.6 mW
================================  ==================  ==================

Not run on this trial: the project's own checks, including the routed ``adc_dco`` level
check. The Metal2 figure comes from our window script, since sign-off reports only the
rule's pass.
