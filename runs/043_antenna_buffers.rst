Antenna buffers after the diode repair, and no diodes at the partition's pins
=============================================================================

Record 042 left two faults that its own changes had brought in:

- The chip failed sign-off's antenna check on ``rx_offset_i[2]``, a scan hop of about
  250 um into the SCD pin of ``u_sequencer.g_table[0].u_table.read_data[5]``, at 227.18 on
  Metal2 against 200. Three rounds of ``repair_antennas`` had left eight diodes on the net,
  each joined to it only above Metal2.
- The partition's east block read 60.01% against the plan's 60%. The diodes at its east
  input pins took 0.08% of it, and the chip's diode just outside each partition input
  serves the same nets.

Cause
-----

``check_antennas`` judges a gate by the metal that is joined to it while each layer is
etched. The hop's Metal2 reached the SCD pin as one piece of about 256 um, and the driver
and every repair diode were joined to that piece only through Metal3. The technology LEF
raises the cumulative ratio from 200 to 3,200 once 0.16 um2 of diffusion is joined on the
same layer or below, so a diode counts only where the router joins it low. The router
chooses those layers, and every new route can move the fault to another net.

Fix
---

``flow/common/antenna_buffers.tcl`` now follows the diode rounds in the ECO round of each
level. A gate that is still over the ratio takes an ``sg13g2_buf_8`` beside it. The buffer
drives the gate over a few microns of wire, and the long wire ends on the buffer's input,
whose gate area is 0.73 um2 against 0.23 um2 at the scan input. The same wire then reads
about a third of its ratio. Decap cells within 10 um make way, every other cell is locked
while the buffer is legalised, and both nets are routed again. Up to two such rounds run,
and the final ``check_antennas`` report stays in the ECO's reports.

This differs from record 042's third attempt, a ``buf_1`` halfway along the hop, whose
small input gate took half the wire and read 234.71.

The partition's input pins now take no diode. Each cell that an input drives keeps its own.

Trial on record 042's chip
--------------------------

On record 042's ECO database, with the fill cells removed, one round of the new script
(4 threads, 12 minutes)::

   [INFO ANT-0001] Found 1 pin violations.
   Antenna buffer antenna_buffer_0 on rx_offset_i\[2\] before u_sequencer.g_table\[0\].u_table.read_data\[5\]$_DFF_P_/SCD
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

The first try stopped in legalisation (DPL-0036), because decap cells filled every free
site near the register. Making way for the buffer, as the chip's ECO already does for its
own new cells, cured it.

Build
-----

Both levels were built again, the partition from global routing and the chip from
synthesis, since the partition's views changed.

- The partition placed 94 diodes beside the cells that its inputs drive and none at the
  pins. Each of its two ECO sessions found 3 nets over the antenna ratio after routing, and
  the first diode round cleared them. No buffer was placed.
- The chip's ECO session found 13 nets over the ratio after routing, and the first diode
  round cleared them too. No buffer was placed on this route, so the buffer round has run
  only in the trial above.

=========================================  ==========  ==========
East block (``make target-east-cells``)    Record 042  This run
=========================================  ==========  ==========
density after global routing               59.11%      59.03%
diodes added there at global routing       114         57
density after the ECO round                60.01%      59.78%
hold cells added there by the ECO          227         193
=========================================  ==========  ==========

Sign-off and own checks
-----------------------

==============================  ==============  ==============
Partition figure                Record 042      This run
==============================  ==============  ==============
verdict                         PASS            PASS
setup slack, ns                 +0.117          +0.138
hold slack, ns                  +0.076          +0.069
``power_mw``                    29.31           29.30
IR drop                         0.03%           0.03%
strict antenna copy             no marker       no marker
==============================  ==============  ==============

The chip's sign-off::

   SIGNOFF PASS teg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=227.67 period_ns=8.5 setup_slack_ns=0.24132 hold_slack_ns=0.08266 ...

==============================  ==============  ==============
Chip figure                     Record 042      This run
==============================  ==============  ==============
verdict                         FAIL (antenna)  PASS
``power_mw``                    227.78          227.67
setup slack, ns                 +0.166          +0.241
hold slack, ns                  +0.096          +0.083
IR drop                         0.50%           0.40%
strict antenna copy             229.6           no gate over 200
flat timing setup, ns           +0.286          +0.301
flat timing hold, ns            +0.061          +0.048
core_clk over all levels, slow  0.646 ns        0.603 ns
worst lane spread               0.287 ns        0.288 ns
utilization                     53.24%          53.17%
==============================  ==============  ==============

The first chip sign-off of this build failed its antenna item only because the row
``teg_chip:antenna`` still stood in ``tb/pending`` with nothing failing under it. The rows of
this item, of ``check-antenna`` and of ``check-netlist`` were taken out, and the run above
is the second. Every own check and its bad case passed on these layouts:
``check-scan``, ``check-reset-x``, ``check-lane-skew`` (``runs/lane_skew.rst``),
``check-clock-levels`` (slow 0.603 ns, fast 0.316 ns, bank advance 0.492 to 0.499 ns),
``check-flat-timing``, ``check-netlist`` (east block 59.8%), ``check-floorplan``,
``check-current-density`` (chip 48.1% of the limit on Metal1, partition 10.5%),
``check-utilization`` (53.17%), ``check-keepout``, ``check-antenna`` (no marker at either
level) and ``check-top-metal``. The two antenna checks and ``check-top-metal`` were run by
their own make targets, the rest through ``make signoff SIGNOFF_STEPS=...``.

A CI trial of commit c4803bc from a fresh clone with an empty HOME passed 14 of 14 steps.

Not run in this round: ``make signoff`` from an empty folder, ``make release`` and ``make
handoff``. The trial's commands are kept as ``runs/043_antenna_buffer_trial.tcl``, with
its paths taken from ``TRIAL_ODB`` (the chip ECO database that commit c2ba70a builds) and
``TRIAL_DIR``. In that form the script was not run again, because this build overwrote
record 042's database.
