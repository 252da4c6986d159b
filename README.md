# Peregrine-TEG

Peregrine-TEG is the target echo generator of a radar test set, built as a full IHP
SG13G2 chip. It takes the dual ADC's I/Q stream, delays it, shifts its Doppler and scales
it once for each of four moving targets, and sums the four echoes into the dual DAC. Each
target is one hardened partition (`teg_target`), placed four times in the top level
(`teg_chip`), which also holds the pad ring, receive capture, the target summer, transmit
launch, the clock-domain crossings, an SPI register port and a trajectory sequencer.

![Routed chip](runs/teg_chip_routed.png)

The partition `teg_target` is **signed off** (SIGNOFF PASS, record 015). The chip
`teg_chip` is **not signed off**: its full sign-off run (record 019) passes every check
but slack, which misses on the `spi_mosi` input alone, listed with the project's other
open items in `signoff/pending`.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Records 015 and 019 were made at
commits 10fd0c8 and 9bd37cb.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput | 100 MSPS | 100 MSPS (`FIGURE msps`) | bench `+test=workload`, records 015 and 019 |
| Pin-to-pin latency at N = 2 | at most 36 periods, the same after every reset | 27 periods, the same after every reset | bench `+test=workload`, `+test=resets`, records 015 and 019 |
| teg_target timing, 8.5 ns, slow and fast corners, both modes | slack not negative | setup +0.055 ns, hold +0.103 ns | record 015 (sign-off) |
| teg_target sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | record 015 |
| teg_chip timing, both modes, every corner | slack not negative | `spi_mosi` only: func setup -0.276 ns (slow), hold -0.222, -0.204 and -0.164 ns (slow, typical, fast); every other endpoint met | record 019 (sign-off) |
| teg_chip sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack on `spi_mosi` (see `signoff/pending`), 29 checks pass | record 019 |
| Flat timing across both levels | slack not negative | `spi_mosi` only: setup -0.259 ns, hold -0.236 ns (slow) | `make check-flat-timing`, record 019 |
| core_clk insertion and skew over all levels | at most 6.0 ns and 0.7 ns | 2.996 ns and 0.587 ns (slow), 1.404 ns and 0.254 ns (fast) | `make check-clock-levels`, record 019 |
| Bank clock advance | about 0.5 ns | 0.489 to 0.490 ns (slow) | `make check-clock-levels`, record 019 |
| adc_dco insertion, skew, port registers | 3.5 ns, 0.5 ns, within 0.15 ns of mean | 2.553 ns, 0.347 ns, port registers -0.126 to +0.115 ns of mean (slow) | `make check-clock-levels`, record 019 |
| Per-lane skew, each lane, each data edge | at most 0.6 ns | worst 0.262 ns (dac_q, rising data, slow) | `make check-lane-skew`, `runs/lane_skew.rst` |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.063% (record 015); top 0.50% (VDD) and 0.45% (VSS) with each partition at 40.7 mW | records 015 and 019 |
| DC current density | within the technology LEF's limits | partition 20.5%, top 66.1% of the limit at worst (Metal1) | `make check-current-density`, records 015 and 019 |
| Partition cells | 17,000 (estimate) | 26,435 at FRAC_W = 8 with Booth multipliers (without ABC buffers) | record 015 |
| Top cells | 14,000 (estimate) | 7,154 (without ABC buffers) | record 019 |
| Utilisation | 53% | 54.2% placed; 56.6% routed (open) | `make check-floorplan`, `make check-utilization`, record 019 |
| Partition power at 100 MSPS | | 40.7 mW (typical corner) | record 015 |
| Chip power at 100 MSPS | | 273.0 mW (typical corner), of which 162.8 mW in the partitions and 93.6 mW in the pads | record 019 |

The cell counts lie well above the estimate for the partition and well below it for the
top. The multipliers of the Farrow interpolator and the mixer dominate the partition.
FRAC_W moves the count by about 1,100 cells over its allowed range, and 8, the smallest
value, is nearest the estimate.

## Status

Closed: specification and interface, bit-true model, RTL of both levels at full size, the
chip testbench (11 runs; mutants and coverage pass at both levels), constraints by mode,
both levels from RTL to a routed, filled and sealed GDS by `make`, the partition's ECO
stage and its sign-off, a full sign-off run of the chip, the hand-off views and the
project's own checks (below).

Open, each with its figure in `signoff/pending`:

- `spi_mosi`: the host may change MOSI up to 18 ns after either edge of `spi_sck`, which
  leaves a window that the input cannot meet at the slow corner. The delay gate that
  meets hold from the rising edge costs setup from the falling edge.
- The partition's east block is 61.2% dense against the planned 60%, and the routed chip
  is at 56.6% utilisation against 53%. Both need a new placement rather than an ECO.

Weaknesses seen and left as they are:

- The forwarded `dac_clk` puts the DAC lanes at D = -0.64 to -0.05 ns (slow) rather than
  the planned -1.5 ns, so their setup slack at the DAC is 0.25 ns. The two fixed delay
  cells are in the netlist; where the remaining difference comes from has not been
  analysed.
- The chip has no ECO stage of its own; its last fixes were made in the flow and the chip
  rebuilt.
- The partitions' power enters the chip's IR analysis as 40.7 mW per instance, so the top's
  drop is an estimate.
- TX FIFO overflow cannot be reached by any clock setting in range, so two FIFO mutants
  survive.
- PLAY after STOP while an issued commit is pending lets that commit load the new SETs.
  This is stated in the interface, not fixed.
- The keep-out at the northwest corner is filled like any empty area. That fill must be
  taken out when the process monitor and its clamp go in.

RTL freeze is declared at commit f32de9f (the local copy of the DC offset in `teg_rx`,
called for by sign-off's setup miss in record 016). From here on an RTL change needs a
reason from a report, a review or a failing test, and is recorded in `runs/`.

## Own checks

`make signoff` runs them after both sign-off runs, each with its bad case, which must fail.
Results on the layouts of records 015 and 019:

| Check | What it holds | Result |
| --- | --- | --- |
| `check-scan` | scan shift simulation of random patterns through every chain at both levels | pass |
| `check-reset-x` | four-state reset simulation (Icarus): no control output unknown after reset | pass |
| `check-flat-timing` | setup and hold of both levels flat, both modes, slow and fast | fail, `spi_mosi` only |
| `check-clock-levels` | core_clk and adc_dco insertion and skew over all levels, bank advance | pass |
| `check-lane-skew` | per-lane skew for each data edge at both corners | pass |
| `check-netlist` | clock gate test enables on scan_en, partition density by region | fail, east block 61.2% |
| `check-floorplan` | placed design against the floorplan and scan targets | pass |
| `check-utilization` | utilisation of the routed chip as the plan defines it | fail, 56.6% |
| `check-current-density` | DC current of every grid segment and via against the technology LEF | pass |

The SDC sets no clock-path slew limit, so no clock-slew check of our own is needed.
Sign-off's own clock-pin slew check passes at both levels.

## Tools

The project needs these installed tools and no others:

- `signoff` (1.6), the project's sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts (at `$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`).
- Verilator and Icarus Verilog.
- KLayout, with its Python module under `$PYTHON_EXE`, for the seal ring, fill, layout
  pictures and DRC.
- The IHP SG13G2 process kit at `$PDK_ROOT/ihp-sg13g2`.
- Python 3 (standard library) for the model and the small scripts.

## Building

`build/` receives every result and may be a link to a scratch disk. Main targets:

| Command | Result |
| --- | --- |
| `make ci` | the landing checks, as CI runs them (the test command) |
| `make model` | the bit-true model's own check |
| `make target-gds`, `make target-eco`, `make target-views` | the partition to GDS, its ECO round with fill, its LEF and per-corner Liberty |
| `make chip-gds` | the chip to GDS, with seal ring and fill |
| `make signoff` | every level to GDS, both sign-off runs and every own check with its bad case (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, the pinout and the per-lane skew table in `build/handoff/`, with `MANIFEST.txt`, then checked |
| `make help` | every target |

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the model check, the reset and scan simulations, the partition flow through
global placement with its checks, `signoff run --early` on both levels and the floorplan
check, and ends with the count of passed and failed steps.

`make handoff` checks that the hand-off is whole and that its views agree on macros and
pins (`make handoff-check-bad` shows the check failing). `HANDOFF_CHIP_RESULTS` points the
chip's side at another routed folder.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports and in the registers.
- `doc/design_review.rst`: the plan review's findings, their fixes and covering tests.
- `doc/integration.rst`: notes for the chip integrator and for users of the partition.
- `doc/pinout.rst`: pads, ports and bond pad positions, generated from the routed chip.
- `runs/`: the table of runs and a record of each run that decided something.
