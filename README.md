# Peregrine-TEG

Peregrine-TEG is the target echo generator of a radar test set, built as a full IHP
SG13G2 chip. It takes the dual ADC's I/Q stream, delays it, shifts its Doppler and scales
it once for each of four moving targets, and sums the four echoes into the dual DAC. Each
target is one hardened partition (`teg_target`), placed four times in the top level
(`teg_chip`), which also holds the pad ring, receive capture, the target summer, transmit
launch, the clock-domain crossings, an SPI register port and a trajectory sequencer.

![Routed chip](runs/teg_chip_routed.png)

This commit is release 2.0 in the making, and release 2.0 is not yet signed off as a
release. It takes release 1.1's status bit STATUS[20] SEQ_HELD into the RTL and cuts the
partition's power. The function at the pins is that of release 1.1, cycle for cycle, except
that a COMMIT whose W' is 2^31 or more waits W' samples (release 1.x took it on the next
sample). The power is cut as follows:

- each bank port is enabled by its memory enable alone (`B_REN` and `A_WEN` held at 1),
- the delay line reads a bank only where the window may enter it, from registered state,
  and loads a read register only when the window entered its bank (1.00 reads a valid
  sample on the workload against 4.00),
- the data registers of the Farrow, mixer, NCO and side pipelines are clocked only when the
  stage before holds a sample, through 26 new clock gates,
- the partition's clock tree stops at buf_4 cells, and its ECO round balances the gated
  branches with a delay cell at each gate (records 035 to 037).

Release 2.0 also does the following (records 039 to 043):

- A COMMIT count of 2^31 or more is marked at both ends, by the sequencer's `far` flag and
  by `par_data[32]` to the partitions, so that it waits its W' samples, in a held PLAY too.
- Each lane's skew is taken over both data edges, as the specification's limit reads. Each
  lane bit carries two gates that cancel most of the pads' rise and fall difference
  (`flow/teg_chip/lane_balance.tcl`, in the chip's ECO round).
- The delivered constraints describe the built design and read alone. The clock model that
  stands for the trees before they are built sits in files that only the flow reads.
- The top's three core_clk register taps each hold four delay gates, which bring the top's
  registers level with the partitions' (`flow/teg_chip/cts_setup.tcl`). At the slow corner
  the registers of all levels arrive 3.310 to 3.913 ns from the pad, 0.603 ns apart
  (record 043).
- Before global routing both levels place an antenna diode at every driven input of a
  hardened block (bank, table or partition) and beside every cell that a block output
  drives, and the partition one beside each cell that an input drives
  (`flow/common/block_diodes.tcl`). The router's own check cannot see these nets, because
  the abstracts hold no antenna values or leave out the SRAMs' inner metal.
- The router may join a repair diode to its gate only above the layer that breaks the
  ratio. After the diode repair of each ECO round, a gate still over the ratio therefore
  takes a buf_8 beside it, whose larger gate takes the long wire
  (`flow/common/antenna_buffers.tcl`, record 043).
- The chip's ring and TopMetal2 strap pairs stand 5.5 um apart, and each pad strap is whole
  only over the ring and runs to its pad as slices of at most 25 um, so no top metal needs
  a slit and no wide TopMetal2 line has less than 5 um beside a long run (record 042).

The chip testbench is locked with its data. It ends its `stop_play` run with a COMMIT of
W = 0x80000011 on all four targets, and passes on this RTL with the same 27 periods of
pin-to-pin latency as release 1.1. Both levels have been built from RTL on the floorplan
and outline of release 1.x. What is still open is listed under "Status".

Release 1.1 is commit d08cc10 and release 1.0 commit f868c7a. Each builds and signs itself
off from its own checkout with `make signoff` (and `make release` for the release runs):
at d08cc10 that call builds release 1.0's pinned chip and release 1.1's ECO on it (record
033), at f868c7a release 1.0 as in record 028. Their sign-off was against the limits and
testbench of their time. Against the limits and testbench locked now, their lock step fails
(the testbench differs, and the power goals are new), and so do their power goals: 36.47 mW
for the partition against 31.0 mW, and 272.91 mW for the chip against 235.0 mW (256.00 mW
with each partition at its own figure, record 034).

## Targets and results

The figures are from the development build of record 043, which ran the flow of this
commit stage by stage in one build folder. They are not yet from one `make signoff`
from an empty folder. Every run is listed in `runs/runs.csv`, and `runs/signoff.csv` holds
the sign-off figures that the record check compares with.

| Target | Specification | Measured (release 2.0 build) | Run |
| --- | --- | --- | --- |
| Sustained throughput | 100 MSPS | 100 MSPS (`FIGURE msps`) | bench `+test=workload`, sign-off of both levels |
| Pin-to-pin latency at N = 2 | at most 36 periods, the same after every reset; 27 for release 2.0 | 27 periods, the same after every reset | bench `+test=workload`, `+test=resets`, sign-off goal |
| teg_target timing, 8.5 ns, slow and fast corners, both modes | slack not negative | setup +0.138 ns, hold +0.069 ns | sign-off, record 043 |
| teg_target sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, with the kit's extra DRC rules); `--release` not run | record 043 |
| teg_target power, typical corner, whole workload | at most 31.0 mW | 29.30 mW (36.47 mW in release 1.1) | sign-off goal, records 034 and 043 |
| teg_chip timing, both modes, every corner | slack not negative | setup +0.241 ns, hold +0.083 ns | sign-off, record 043 |
| teg_chip sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, levels included); `--release` not run | record 043 |
| teg_chip power, typical corner, whole workload, partitions at their own figure | at most 235.0 mW | 227.67 mW (256.00 mW for release 1.1 counted the same way) | sign-off goal, records 034 and 043 |
| Die area | 13.6 to 14.05 mm², 1.4 times as tall as wide | 3,140 x 4,396 um, 13.80 mm² | sign-off goals |
| Flat timing across both levels | slack not negative | met in both modes at both corners (setup +0.301 ns, hold +0.048 ns) | `make check-flat-timing`, record 043 |
| core_clk insertion and skew over all levels | at most 6.0 ns and 0.7 ns | 3.913 ns and 0.603 ns (slow), 1.813 ns and 0.316 ns (fast) | `make check-clock-levels`, record 043 |
| Bank clock advance | 0.4 to 0.6 ns at the slow corner | 0.492 to 0.499 ns | `make check-clock-levels`, record 043 |
| adc_dco port registers | within 0.15 ns | span 0.125 ns (slow) and 0.132 ns (fast) | `make check-clock-levels`, record 043 |
| DAC window at the slow corner | setup and hold margins near equal | setup 1.072 ns, hold 1.944 ns (worst lane and edge) | `make check-lane-skew`, record 043 |
| Per-lane skew, each lane over both data edges | at most 0.6 ns at both corners | worst 0.288 ns (adc_i, slow); DAC lanes 0.274 ns and 0.252 ns (slow) | `make check-lane-skew`, record 043 |
| Longest COMMIT wait | every W from 0 to 2^32 - 1 waits W' samples | W of 2^31 and more held for 4,000 to 5,400 samples at the pins and landed at c + W' in the unit bench | `make check-commit-wait`, `tests/long_commit`, bench `+test=stop_play`, records 039 and 041 |
| Antenna ratios on the GDS, a diode counted only from the metal that joins it | at most 200 (the technology LEF), 220 accepted | no gate over 200 at either level | `make check-antenna`, record 043 |
| The kit's top metal rules at the chip (main deck with its recommended rules, extra rules) | no marker | none on TopMetal1, TopMetal2 or TopVia2 | `make check-top-metal`, record 043 |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.03%, top 0.40% (record 043), each partition at its own sign-off power | sign-off |
| DC current density | within the technology LEF's limits | chip 48.1% of the limit at worst (Metal1), partition 10.5% | `make check-current-density`, record 043 |
| Partition cells | 17,000 (estimate) | 27,026 at FRAC_W = 8 without ABC buffers (34,090 with them) | synthesis (`cells.txt`) |
| Top cells | 14,000 (estimate) | 7,154 without ABC buffers (7,586 with them) | synthesis (`cells.txt`) |
| Utilization | 53% (52 to 54%) | 53.17% routed | `make check-utilization`, record 043 |
| Bank reads | | 1.000 a valid sample on the workload, 1.019 in the unit testbench (4.000 in release 1.x) | `bank_access.py`, `make check-delay-line` |

Power before and after, sign-off's figures at the typical corner over the whole workload run:

| Figure, mW | Release 1.1 | Release 2.0 |
| --- | --- | --- |
| Partition, `power_mw` | 36.47 | 29.30 |
| Partition banks (`macro_power_mw`) | 13.29 | 8.49 |
| Partition banks counted by access | 18.39 | 7.73 |
| Partition registers (`sequential_power_mw`) | 9.36 | 8.38 |
| Partition clock network (`clock_power_mw`) | 6.00 | 5.04 |
| Partition other logic (`combinational_power_mw`) | 7.82 | 7.39 |
| Chip, partitions at 40.7 mW each, as released | 272.91 | |
| Chip, partitions at their own figure | 256.00 | 227.67 |
| Chip pads (`pad_power_mw`) | 93.59 | 93.57 |

The chip's bookkeeping correction, each partition at its own figure instead of 40.7 mW, is
worth 16.91 mW on release 1.1 (record 034). The design's saving is the rest, 28.33 mW for
the chip, of which 28.68 mW is the four partitions' (7.17 mW each, record 043). Release 1.1's banks
counted by access drew 5.10 mW more than sign-off gave them, because two enables on one
net made it count reads at 0.84 squared of their number, and release 2.0 gives each port
one enable.

The cell counts lie well above the estimate for the partition and well below it for the
top. The multipliers of the Farrow interpolator and the mixer dominate the partition.
FRAC_W moves the count by about 1,100 cells over its allowed range, and 8, the smallest
value, is nearest the estimate.

## Status

Closed for release 1.0: specification and interface, bit-true model, RTL of both levels at
full size, the chip testbench (12 runs), constraints by mode, both levels from RTL to a
routed, filled and sealed GDS by `make`, the ECO stages of both levels, sign-off of both
levels, the chip's outline for 53% with its derived floorplan, the empty keep-out, the SPI
window, the centred DAC window, the balanced `adc_dco` port registers, the hand-off and the
project's own checks (records 028 and 033). Closed for release 1.1: SEQ_HELD as an ECO with
its own sign-off, built and signed off from an empty folder with release 1.0 (record 033).

Closed for release 2.0: release 1.1's baseline power (record 034), SEQ_HELD in `rtl/` and
`tb/` with the testbench equal to the locked copy, the specification's sections "Bank
reads" and "Register clocks", the RTL, the delay line's unit testbench in CI with its three
bad copies (`make check-delay-line check-delay-line-bad`), the design review rows 37 to 45,
COMMIT waits of 2^31 samples and more (unit bench `make check-commit-wait` in CI, the
locked chip bench's long COMMIT case, and the extra chip bench `tests/long_commit` in both
sign-off runs), the lane check over both data edges with the lane gates that meet it,
constraints that describe the built design and read alone, core_clk within 0.7 ns over
all levels, antenna diodes at every hardened block, and a chip grid within the kit's top
metal rules (record 042). Both levels give SIGNOFF PASS on the stage-by-stage build of
record 043, the partition at 29.30 mW and the chip at 227.67 mW, and every own check and
bad case passes on it. In that build the chip's antenna ratios pass sign-off and
`check-antenna`, where the ECO round's diode repair cleared every gate and placed no
antenna buffer, and the partition's east block is at 59.78%, with no diodes at its input
pins.

The ECO round's antenna buffers were first run on record 042's chip, where they cleared
the one gate left over the ratio. The trial's commands are kept as
`runs/043_antenna_buffer_trial.tcl`, which reads the chip ECO database that commit c2ba70a
builds, and were not run again in that form.

Open for release 2.0:

- One `make signoff` from a fresh clone with `build/` linked to an empty folder, then
  `make release` and `make handoff` for release 2.0. The figures above come from
  stage-by-stage builds in one folder (record 043). The layout picture is drawn from
  record 043's chip.

Weaknesses seen and left as they are:

- Mutants that survive (record 041). At the partition these are 23, 92, 95 and 99, which
  read extra banks or reload all four on every sample, and 101, which holds the output
  gate open. Each leaves every output unchanged, because a bank read returns the word that
  the window holds for that bank. Mutant 107 writes bank 3 on every sample. It shows only
  where all four banks are reloaded at a delay of 2044 or 2045 in one phase of the write
  pointer, which the chip bench does not reach, and the unit bench catches it
  (`bank_written_every_sample`). At the chip 6 ties a gate's test enable low, which shows
  only in scan shift, 14 and 20 sit in the TX FIFO, whose overflow no stimulus at the pins
  reaches (record 024), and 27 lets a read register load between samples, where the bank's
  output still holds the word of its last read. Of the chip's control mutants 94 takes the
  reset off the partition's `par_commit_in` register, which loads the sequencer's
  reset value on the clock edges during reset. As a release counts them, with the locked
  bench alone, the chip's run catches 26 of 30 drawn mutants and 95% of its control
  mutants, and the partition's run 29 of 30 and 75%.
- The partition's sign-off runs 11 of the chip bench's 12 runs and leaves out
  `+test=stop_play`, which exercises the top's sequencer.
- The workload never lets a target approach, so the bank that a borrow may need is read
  on no sample there (1.000 reads a sample). The unit bench reads 1.019 a sample over its
  programs.
- The partition's Liberty views are written with the typical extraction at every corner.
  The kit's extraction rules hold one RC corner, and sign-off's slow and fast runs scale
  its capacitance, so the views' slow and fast wires are slightly off from sign-off's.
- Sign-off's DRC of the chip runs without the kit's extra rules. `check-top-metal` runs
  them, with the main deck's recommended rules, on the chip's top metals only. Below
  TopMetal1 they run only in the partition's own sign-off, inside the partition, so the
  top's lower metals are not held to rules such as the fill spacing rule (M2Fil.b).
- The kit's main deck tests TM2.bR as a separation between TopMetal2 and its own wide part,
  which flags no pair, so `check-top-metal` runs the rule again as a space check
  (`scripts/layout/tm2_wide_space.drc`).
- The antenna check's markers carry every partial ratio of their gate, and the check judges
  a gate by the largest of them, its ratio summed over all layers. A gate flagged on a
  lower layer is therefore judged at or above its ratio there.
- The antenna buffers come after the ECO round's timing repair, so only the final timing
  report and sign-off judge their delay. In record 043's build the diode rounds cleared
  every gate and no buffer was placed. The buffer round has run only on record 042's chip,
  where it cleared the one net left.
- A held PLAY can wait for the rest of a long stopped segment, up to 2^32 - 1 samples.
  SEQ_HELD shows the hold. Its bench checks place STATUS reads only to within about 30 core
  cycles of the start of play (record 031).
- The lane gates are placed by the chip's ECO round, on the routed layout, because the
  base flow leaves the I lanes' registers up to 1 mm from their pads. The plan placed each
  register at its pad.
- The partition's hand-off constraints name the reference register found at the slow
  corner. Sign-off picks the register nearest the mean at each corner by itself, so at the
  fast corner its port budgets may count from another register.
- The partition's placement makes the same in-session mirroring pass that moved the
  chip's layout with the run's environment (record 030).

An RTL change needs a reason from a report, a review or a failing test, and is recorded in
`runs/`.

## Own checks

`make signoff` runs them after both sign-off runs, each with its bad case, which must fail.
Results on the release 2.0 build of record 043, where every bad case failed as it must:

| Check | What it holds | Result |
| --- | --- | --- |
| `check-delay-line` | the delay line's windows and bank reads against a four-bank reference (CI) | pass, 1.019 reads a valid sample |
| `check-commit-wait` | COMMIT waits of 0 to 2^32 - 1 samples in the sequencer and one partition, held PLAY included (CI) | pass, 627,315 checks; both copies without the far mark fail |
| `check-scan` | scan shift simulation of random patterns through every chain at both levels | pass |
| `check-reset-x` | four-state reset simulation (Icarus): no control output unknown after reset | pass |
| `check-flat-timing` | setup and hold of both levels flat, both modes, slow and fast | pass |
| `check-clock-levels` | core_clk and adc_dco insertion and skew over all levels, bank advance | pass, core_clk 0.603 ns over all levels (slow) and 0.316 ns (fast) |
| `check-lane-skew` | per-lane skew of each lane over both data edges at both corners | pass, worst 0.288 ns (adc_i, slow) |
| `check-netlist` | clock gate test enables on scan_en, partition density by region | pass, east block 59.78% |
| `check-floorplan` | placed design against the floorplan and scan targets, outline by ratio and inset | pass |
| `check-utilization` | utilization of the routed chip as the plan defines it, 52 to 54% | pass, 53.17% |
| `check-keepout` | no shape of any layer inside the keep-out in the chip's GDS | pass |
| `check-current-density` | DC current of every grid segment and via against the technology LEF | pass: chip 48.1% of the limit at worst (Metal1), partition 10.5% |
| `check-antenna` | antenna ratios of both levels' GDS by a copy of the kit's deck that counts a diode or a driver only from the metal that joins it to the gate; fails above 220 and lists 200 to 220 | pass, no gate over 200 at either level |
| `check-top-metal` | the kit's main deck with its recommended rules, and its extra rules, on a copy of the chip's GDS that keeps only the top metals, their vias and the pad and marker layers; TM2.bR again as a space check | pass |

The SDC sets no clock-path slew limit, so no clock-slew check of our own is needed.
Sign-off's own clock-pin slew check passes at both levels.

## Tools

The project needs these installed tools and no others. The versions are those of the
machine that built record 028.

| Tool | Version | Found by |
| --- | --- | --- |
| `signoff`, the project's sign-off command (only its SIGNOFF PASS signs the design off) | 1.6d | `PATH` |
| OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang` built in) | OpenROAD 26Q2, Yosys 0.69 | `FLOW_HOME`, `PATH` |
| Verilator | 5.046 | `PATH` |
| Icarus Verilog | 13.0 | `PATH` |
| KLayout, with its Python module, for the seal ring, fill, pictures and DRC | 0.30.8 | `PATH`, `PYTHON_EXE` |
| IHP SG13G2 process kit | as installed | `PDK_ROOT` (the kit is `$PDK_ROOT/ihp-sg13g2`) |
| Python 3 (standard library) for the model and the small scripts | 3.11 | `PATH` |
| GNU patch, which makes the unit benches' bad copies of the RTL | as installed (`.ci/run` installs it where missing) | `PATH` |

`.ci/run` sets `FLOW_HOME`, `PDK_ROOT` and `PYTHON_EXE` to this machine's paths when they
are unset. Outside it, set them before calling `make`.

The `lock` step (`signoff lock`) compares `signoff/*.limits.toml` with the customer's
locked copy of the limits, which is kept with the sign-off installation and not in this
repository. Where that copy is missing the step fails, and so does `make ci`.

## Building

`build/` receives every result and may be a link to a scratch disk. `NUM_CORES` sets the
threads of every flow step (4 by default). Main targets:

| Command | Result | Time, disk |
| --- | --- | --- |
| `make ci` | the landing checks, as CI runs them (the test command) | 15 to 25 min, 0.8 GB |
| `make model` | the bit-true model's own check | 20 s |
| `make check-delay-line`, `make check-delay-line-bad` | the delay line's unit testbench on the partition, and its failure on three bad RTL copies | 30 s |
| `make check-commit-wait`, `make check-commit-wait-bad` | the sequencer and one partition with COMMIT counts of 2^31 and more, and the bench's failure on a copy without the far mark at each end | 30 s |
| `make target-gds`, `make target-eco`, `make target-views` | the partition to GDS, its ECO round with fill, its LEF and per-corner Liberty | 40 min at 8 threads |
| `make chip-gds`, `make chip-eco` | the chip to GDS with seal ring and fill, and its ECO round on the routed database | 1 h at 8 threads |
| `make signoff` | every level to GDS with its ECO round, both sign-off runs and every own check with its bad case | see below |
| `make release` | `signoff run --release` at both levels, after `make signoff` | about 1 h |
| `make handoff HANDOFF_RUN='record NNN'` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, the pinout and the per-lane skew table in `build/handoff/`, with `MANIFEST.txt`, then checked | 1 min |
| `make help` | every target with a line on what it makes | |

### The test command

The test command is `make ci`. It runs two streams side by side, so it takes about eight
threads whatever `NUM_CORES` says. One stream runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels (with `-j 4`), the model check and the
reset simulation. The other runs the partition flow through global placement with its
scan and placement checks, the partition's views, the chip's synthesis, `signoff run
--early` on both levels and the floorplan check. It ends with the count of passed and
failed steps and the last lines of each failed step's log.

Each step writes `build/ci/NAME.log` and `build/ci/NAME.result`, and each sign-off run
its report under `build/ci/NAME/` (`report.json` and the text report). A run with
`--only` or `--early` ends in SIGNOFF PARTIAL, because it leaves checks out, and that is
its expected verdict. The `-bad` targets must fail on their bad input, so their logs hold
FAIL lines while the step passes.

### Sign-off

`make signoff` builds both levels to GDS in this order, runs sign-off at both levels and
every own check with its bad case:

| Step | Makes | Time at 8 threads |
| --- | --- | --- |
| `target-gds` | the partition from RTL to a routed GDS | 20 to 25 min |
| `target-eco`, `target-views` | its ECO round (repair, slew, clock buffer sizing, gate balance, useful skew) with fill, then its LEF and per-corner Liberty | 27 min |
| `chip-gds` | the chip from RTL to a sealed, filled GDS on those views | 25 to 33 min |
| `chip-eco` | the chip's ECO round, seal ring and fill | 18 min |
| `signoff-target`, `signoff-chip` | `signoff run` at both levels | 13 min and 30 min |
| own checks | each check below and its bad case | 40 min, 22 of them for the chip's antenna ratios |

The step times are those of records 033 and 037, where the partition's ECO round took
9 and 27 minutes. In record 033 the folder held 15 GB at the end. No flow step needed more
than 3 GB of memory. The sign-off runs need more, and with both chip runs side by side
28 GB of the machine's 47 GB stayed free (record 028).

A stage runs again only when the content of its inputs changes, so a second call skips
what is current. `SIGNOFF_STEPS` picks some of the steps, for example
`make signoff SIGNOFF_STEPS='signoff-chip check-keepout'`, and `SIGNOFF_DRY=1` lists each
step's command without running it. Each step's verdict is in
`build/signoff/steps/STEP.result` and its log beside it, and the sign-off reports are in
`build/signoff/teg_target/` and `build/signoff/teg_chip/`. The chip's `levels` check reads
the partition's report there, so the partition's run must be current when the chip's
starts.

`make release` then runs `signoff run --release` at both levels into
`build/release/NAME`. That verdict, with nothing open, is the one that signs the design
off. `make handoff` reads the same databases and the lane table that `check-lane-skew`
writes, so it comes after `make signoff`. It stops at once without `HANDOFF_RUN`, which
names the run in `MANIFEST.txt`. It checks that the hand-off is whole, with SPEF at each
corner, that its views agree on macros and pins, that its constraints read without any
file of the sign-off installation, and that the chip's functional constraints, read alone
with the delivered netlist and SPEF, give sign-off's slacks on the DAC, ADC and SPI ports
at the slow and fast corners (`make handoff-check-bad` shows each check failing).

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports and in the registers.
- `doc/design_review.rst`: the plan review's findings, their fixes and covering tests.
- `doc/integration.rst`: notes for the chip integrator and for users of the partition.
- `doc/pinout.rst`: pads, ports and bond pad positions, generated from the routed chip.
- `runs/`: the table of runs and a record of each run that decided something.
