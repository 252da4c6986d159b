# Peregrine-TEG

Peregrine-TEG is the target echo generator of a radar test set, built as a full IHP
SG13G2 chip. It takes the dual ADC's I/Q stream, delays it, shifts its Doppler and scales
it once for each of four moving targets, and sums the four echoes into the dual DAC. Each
target is one hardened partition (`teg_target`), placed four times in the top level
(`teg_chip`), which also holds the pad ring, receive capture, the target summer, transmit
launch, the clock-domain crossings, an SPI register port and a trajectory sequencer.

![Routed chip](runs/teg_chip_routed.png)

Release 1.1 is this commit: release 1.0 plus one status bit, STATUS[20] SEQ_HELD, made as
an ECO on release 1.0's routed chip (`make seq-held`) with a sign-off configuration of its
own (`signoff/teg_chip_seq_held.toml`). Record 033 built both releases from commit
f0f62ef, whose sources, flow and sign-off configuration this commit keeps, in one `make
signoff` from an empty folder (3 h 11 min at 8 threads). `signoff run --release` gave
**SIGNOFF PASS** for the partition, for release 1.0's chip and for the ECO, and every own
check passed with its bad case on release 1.0 and on the ECO.

Release 1.0 was signed off in record 028 (commit f868c7a). Record 030 then found that the
chip's layout depended on the run's environment, at one mirroring pass after placement,
and the flow now pins it. Release 1.0 as this commit builds it is therefore the pinned
chip of records 032 and 033, which is the layout that another machine built from 7db385f,
and not record 028's chip: setup +0.180 ns against +0.075 ns, hold +0.093 ns against
+0.099 ns. The partition is the same in all these runs. Release 1.1 changes only the
chip, by the ECO's 8 cells and the nets it rerouted.

`make target-gds target-eco target-views chip-gds chip-eco` builds release 1.0, `make
seq-held` then makes release 1.1 on it, and `make signoff` builds and signs off both.

## Targets and results

The figures are from record 033 (runs/033_all_release_1_1_clean.rst), the one `make
signoff` from an empty folder at f0f62ef. Its written layouts (DEF) and netlists are
byte for byte those of record 032, and its partition is that of record 028. Record 028's chip, which this commit no
longer builds, had setup +0.075 ns and hold +0.099 ns. Every run is listed in
`runs/runs.csv`, and `runs/signoff.csv` holds the sign-off figures that the record check
compares with (the partition's written in record 028, the chip's and the ECO's in record
032; record 033 matched them all).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput | 100 MSPS | 100 MSPS (`FIGURE msps`) | bench `+test=workload`, sign-off of both levels |
| Pin-to-pin latency at N = 2 | at most 36 periods, the same after every reset | 27 periods, the same after every reset | bench `+test=workload`, `+test=resets` |
| teg_target timing, 8.5 ns, slow and fast corners, both modes | slack not negative | setup +0.104 ns, hold +0.101 ns | sign-off |
| teg_target sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, with the kit's extra DRC rules), and with `--release` (29 checks) | sign-off |
| teg_chip timing, both modes, every corner | slack not negative | met in both modes at the slow, typical and fast corners: setup +0.180 ns, hold +0.093 ns | sign-off |
| teg_chip sign-off | SIGNOFF PASS | SIGNOFF PASS (31 checks, the record check included), and with `--release` (31 checks) | sign-off |
| Release 1.1 ECO (SEQ_HELD) timing | slack not negative | setup +0.180 ns, hold +0.093 ns; the chip's worst paths did not move | sign-off |
| Release 1.1 ECO sign-off | SIGNOFF PASS | SIGNOFF PASS (32 checks, frozen and record included), and with `--release` (32 checks) | sign-off |
| Release 1.1 ECO's own goals | 8 cells added, 0 moved, at most 156 nets rerouted | 8 added, 0 moved, 114 rerouted | sign-off's frozen check |
| Die area | 13.6 to 14.05 mm², 1.4 times as tall as wide | 3,140 x 4,396 um, 13.80 mm² | sign-off goals |
| Flat timing across both levels | slack not negative | met in both modes at both corners (setup +0.285 ns, hold +0.094 ns) | `make check-flat-timing` |
| core_clk insertion and skew over all levels | at most 6.0 ns and 0.7 ns | 3.005 ns and 0.639 ns (slow), 1.417 ns and 0.329 ns (fast) | `make check-clock-levels` |
| Bank clock advance | about 0.5 ns | 0.574 to 0.577 ns (slow) | `make check-clock-levels` |
| adc_dco insertion, skew, port registers | 3.5 ns, 0.5 ns, within 0.15 ns of mean | 2.396 ns, 0.265 ns over its registers; port registers span 0.110 ns (slow) and 0.052 ns (fast) | `make check-clock-levels` |
| DAC window at the slow corner | setup and hold margins near equal | setup 1.233 ns, hold 1.555 ns (worst lane and edge) | `make check-lane-skew` |
| Per-lane skew, each lane, each data edge | at most 0.6 ns | worst 0.343 ns (dac_i, rising data, slow) | `make check-lane-skew`, `runs/lane_skew.rst` |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.03%; top 0.52% at worst, with each partition at 40.7 mW | sign-off |
| Partition cells | 17,000 (estimate) | 26,437 at FRAC_W = 8 with Booth multipliers, without ABC buffers (33,681 with them, sign-off's `synth_cells`) | synthesis (`cells.txt`) |
| Top cells | 14,000 (estimate) | 7,147 without ABC buffers (7,577 with them); release 1.1's patched synthesis 7,125 (7,559), and its ECO adds 8 cells to the layout | synthesis (`cells.txt`) |
| Utilization | 53% (52 to 54%) | 52.60% routed | `make check-utilization` |
| Partition power at 100 MSPS | | 36.5 mW (typical corner) | sign-off |
| Chip power at 100 MSPS | | 272.9 mW (typical corner), with each partition at 40.7 mW | sign-off |

The cell counts lie well above the estimate for the partition and well below it for the
top. The multipliers of the Farrow interpolator and the mixer dominate the partition.
FRAC_W moves the count by about 1,100 cells over its allowed range, and 8, the smallest
value, is nearest the estimate.

## Status

Closed for release 1.0: specification and interface, bit-true model, RTL of both levels at
full size, the chip testbench (12 runs; mutants and coverage pass at both levels),
constraints by mode, both levels from RTL to a routed, filled and sealed GDS by `make`, the
ECO stages of both levels, sign-off of both levels, the chip's outline for 53% with its
derived floorplan, the empty keep-out, the SPI window, the centred DAC window, the
balanced `adc_dco` port registers, the hand-off (`make handoff`), the project's own checks
(below), one uninterrupted `make signoff` from an empty folder (record 028, and again with
the pinned chip in record 033) and the release runs at both levels.

Closed for release 1.1: the SEQ_HELD patch and its bench checks (which fail on release
1.0's RTL), the patched synthesis in its own folder, the edit on the routed chip, its
sign-off configuration with a frozen table and its own goals, every own check on the
edited chip, the pin of the chip's mirroring pass with two builds that agree (records 032
and 033 here, and the other machine's build of 7db385f), the one uninterrupted `make
signoff` that builds and signs off both releases, the release runs and both hand-offs
(record 033). Nothing is open. `signoff/pending` is empty.

Weaknesses seen and left as they are:

- Five mutants survive, while both levels clear the mutant bars (record 028: the chip
  27 of 30 and 20 of 20 in control logic, the partition 30 of 30 and 18 of 20).
  TX FIFO overflow was not reached by any stimulus at the pins, in range or out of it
  (record 024), so the chip's mutants 13 and 20 in that FIFO survive. Mutant 17 ties a
  clock gate's test enable low, which shows only in scan shift, and the bench does not
  shift. The partition's mutant 97 opens its output register's clock gate in every
  cycle, which shows only at the partition's outputs between samples. Sign-off refuses a
  bench that reaches inside the design, and the summer reads those outputs only with
  `out_valid` (record 029). Mutant 108 sticks bit 23 of the trajectory's sample count,
  which no short run reaches.
- The partition's sign-off runs 11 of the chip bench's 12 runs and leaves out
  `+test=stop_play`, which exercises the top's sequencer.
- The partitions' power enters the chip's IR analysis as 40.7 mW per instance (the
  partition figure of record 012), while record 028's partition draws 36.5 mW, so the
  top's drop is an estimate on the safe side.
- The partition's Liberty views are written with the typical extraction at every corner.
  The kit's extraction rules hold one RC corner, and sign-off's slow and fast runs scale
  its capacitance, so the views' slow and fast wires are slightly off from sign-off's.
- The chip's DRC runs without the kit's extra rules, which hold the fill spacing rule
  (M2Fil.b). Our own spacing check of the chip's fill reads 0 (record 027, the same layout).
- The per-level shares of the core_clk skew are exceeded, while the whole tree meets its
  limit: the top's own registers spread 0.625 ns against a 0.35 ns share and each
  partition's 0.335 ns against 0.3 ns (record 028, slow).
- A held PLAY can wait for the rest of a long stopped segment (W is 32 bits), with
  SEQ_PLAYING at 1 meanwhile. Release 1.1's SEQ_HELD shows the hold. Its bench checks
  place STATUS reads only to within about 30 core cycles of the start of play, so a fall
  of SEQ_HELD 16 to 24 cycles late, or 2 samples early, would pass (record 031).
- The partition's placement makes the same in-session mirroring pass that moved the
  chip's layout with the run's environment (record 030). It came out the same under seven
  sizes of environment and on another machine, and is left as it is, since moving it
  would change the signed-off partition.
- The detailed routing of both chip ECOs redraws short pieces of untouched nets, mostly
  clock nets, at pin access: the SEQ_HELD edit 77 of them (record 031). Timing is measured
  after it, and the SEQ_HELD edit moved none of the chip's worst paths.
- The partition's setup slack came out 0.055 ns better than in record 020 with the same
  inputs. The cause was not looked into.

RTL freeze was declared at commit f32de9f. Since then one RTL change was made, for the
review finding "PLAY after STOP with a commit pending" (commit f8e9da0, test in record 024).
Release 1.1's change is a patch applied to a copy (`eco/seq_held/`), and the frozen RTL
stays as it is. An RTL change needs a reason from a report, a review or a failing test,
and is recorded in `runs/`.

## Own checks

`make signoff` runs them after both sign-off runs, each with its bad case, which must fail,
and then again on the SEQ_HELD ECO (`CHIP_VARIANT=seq_held`), where the reset simulation
reads the patched RTL. Results of record 033, on release 1.0's pinned chip and on its ECO,
which gave the same figures except where noted (and the same as record 032):

| Check | What it holds | Result |
| --- | --- | --- |
| `check-scan` | scan shift simulation of random patterns through every chain at both levels | pass |
| `check-reset-x` | four-state reset simulation (Icarus): no control output unknown after reset | pass |
| `check-flat-timing` | setup and hold of both levels flat, both modes, slow and fast | pass |
| `check-clock-levels` | core_clk and adc_dco insertion and skew over all levels, bank advance | pass (the ECO's fast core_clk spread 0.331 ns against 0.329 ns) |
| `check-lane-skew` | per-lane skew for each data edge at both corners | pass |
| `check-netlist` | clock gate test enables on scan_en, partition density by region | pass (east block 59.9%) |
| `check-floorplan` | placed design (the routed one for the ECO) against the floorplan and scan targets, outline by ratio and inset | pass |
| `check-utilization` | utilization of the routed chip as the plan defines it, 52 to 54% | pass, 52.60% |
| `check-keepout` | no shape of any layer inside the keep-out in the chip's GDS | pass |
| `check-current-density` | DC current of every grid segment and via against the technology LEF | pass: chip 47.5% of the limit at worst (Metal1), partition 10.7% |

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
| GNU patch, which applies release 1.1's patch to a copy of the sources | as installed (`.ci/run` installs it where missing) | `PATH` |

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
| `make ci` | the landing checks, as CI runs them (the test command) | 15 to 19 min, 0.8 GB |
| `make model` | the bit-true model's own check | 20 s |
| `make target-gds`, `make target-eco`, `make target-views` | the partition to GDS, its ECO round with fill, its LEF and per-corner Liberty | 40 min at 8 threads |
| `make chip-gds`, `make chip-eco` | the chip to GDS with seal ring and fill, and its ECO round on the routed database | 1 h at 8 threads |
| `make seq-held` | release 1.1: the patched copy and its synthesis under `build/eco/seq_held/`, the SEQ_HELD edit on the chip's routed database, its GDS, timing and kept nets (flow variant `seq_held`) | 22 min at 4 threads |
| `make signoff` | both releases: every level to GDS, the ECO, the three sign-off runs and every own check with its bad case on release 1.0 and on the ECO | see below |
| `make release` | `signoff run --release` at both levels and on the ECO, after `make signoff` | about 1 h 30 min |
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

`make signoff` builds release 1.0 to GDS in this order, runs sign-off at both levels and
every own check with its bad case, and then does the same for release 1.1's ECO:

| Step | Makes | Time at 8 threads (record 033) |
| --- | --- | --- |
| `target-gds` | the partition from RTL to a routed GDS | 25 min |
| `target-eco`, `target-views` | its ECO round with fill, then its LEF and per-corner Liberty | 9 min |
| `chip-gds` | the chip from RTL to a sealed, filled GDS on those views | 33 min |
| `chip-eco` | the chip's ECO round, seal ring and fill | 18 min |
| `signoff-target`, `signoff-chip` | `signoff run` at both levels | 13 min and 30 min |
| own checks | each check below and its bad case | 10 min |
| `seq-held` | release 1.1's ECO on the chip's routed database | 12 min |
| `signoff-seq-held` | `signoff run` on the ECO | 31 min |
| `seq-held-check-*` | every own check and its bad case on the ECO | 10 min |

In record 033 the whole call took 3 h 11 min from an empty folder, release 1.0's part
2 h 18 min of it, with the three release runs and both hand-offs beside its later steps. The folder
then held 15 GB. No flow step needed more than 3 GB of memory. The sign-off runs need
more, and with both chip runs side by side 28 GB of the machine's 47 GB stayed free
(record 028).

A stage runs again only when the content of its inputs changes, so a second call skips
what is current. `SIGNOFF_STEPS` picks some of the steps, for example
`make signoff SIGNOFF_STEPS='signoff-chip check-keepout'`, and `SIGNOFF_DRY=1` lists each
step's command without running it. Each step's verdict is in
`build/signoff/steps/STEP.result` and its log beside it; the sign-off reports are in
`build/signoff/teg_target/`, `build/signoff/teg_chip/` and
`build/signoff/teg_chip_seq_held/`. The chip's `levels` check reads
the partition's report there, so the partition's run must be current when the chip's
starts.

`make release` then runs `signoff run --release` at both levels and on the ECO into
`build/release/NAME`. That verdict, with nothing open, is the one that signs the design
off. `make handoff` reads the same databases and the lane table that
`check-lane-skew` writes, so it comes after `make signoff`. It stops at once without
`HANDOFF_RUN`, which names the run in `MANIFEST.txt`. It checks that the hand-off is
whole, with SPEF at each corner, and that its views agree on macros and pins
(`make handoff-check-bad` shows the check failing). `HANDOFF_CHIP_RESULTS` points the
chip's side at another routed folder. Release 1.1's hand-off takes the ECO's chip and lane
table and keeps the partition of release 1.0:

    make handoff HANDOFF=build/handoff_1_1 HANDOFF_CHIP_RESULTS=build/teg_chip/results/ihp-sg13g2/teg_chip/seq_held \
        HANDOFF_LANE=build/timing_seq_held/lane HANDOFF_RUN='record NNN'

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports and in the registers.
- `doc/design_review.rst`: the plan review's findings, their fixes and covering tests.
- `doc/integration.rst`: notes for the chip integrator and for users of the partition.
- `doc/pinout.rst`: pads, ports and bond pad positions, generated from the routed chip.
- `runs/`: the table of runs and a record of each run that decided something.
