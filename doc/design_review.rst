Peregrine-TEG design review
===========================

The plan was reviewed before any design work, against the requirements alone. Every finding
came with a concrete failing case, was checked against the plan and the kit's views, and led
to the fix below, which the specification now carries. Rows 1 to 21 are the first review and
rows 22 to 25 a second review of the fixed plan. Rows 26 to 32 come from a review of the
SPI budget, the die outline and the sequencer at RTL freeze. Rows 33 to 36 come from a
review of the plan for release 1.1, which adds the held-PLAY status bit as an ECO on the
released chip. Rows 37 to 42 come from two reviews of the plan for release 2.0, which cuts
the partition's power by reading only the banks that the window enters and by clocking
data registers only with data. Rows 43 to 45 come from a review of release 2.0's RTL,
checks and hand-off against the requirements, before its layout. Serious findings come
first within each review.

A run named by its plusargs is a run of the chip testbench. Other rows name the sign-off
check or our own script that covers them. Where the run is left empty, the covering test is
described and its run is not yet named.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 22 10

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Run
   * - 1
     - serious
     - With the delay's own units, one acceleration step was about 1.1e5 m/s² and one ramp
       step 2.3 MHz/s, so a 5 g target and its 3.3 kHz/s Doppler ramp rounded to zero.
     - The LSBs become 2^-53 for rate, 2^-69 for acceleration, 2^-48 for frequency and
       2^-64 for ramp, each loaded as 48 bits above 16 guard bits. The delay is 64 bits with a 53-bit fraction
       add.
     - Four moving targets with every motion field in use, compared bit for bit with the
       model.
     - ``+test=workload``
   * - 2
     - serious
     - Set entries ran while samples arrived, so a commit landed 4 or 5 samples late
       depending on clock phase. A commit that reloaded every shadow field threw a moving
       target back to its old delay (150 m after 10,000 samples at v = 0.01).
     - Segments are timed in samples. A commit lands exactly W samples after the previous
       one, the next segment's SET entries run during the wait, only the fields written
       since the last commit load, and play starts at a programmed sample index.
     - Commits checked at their exact samples over ten clock phases, and a table that sets
       only the acceleration after the delay has moved.
     - ``+test=commit``
   * - 3
     - serious
     - The Farrow at mu = 0.5 on a clipped fs/4 window gave 40,942, and the mixer turning a
       clipped corner by 45 degrees gave 46,318. Both wrapped in 16 bits, and the DAC played
       a spike of the wrong sign.
     - The Farrow output is 18 bits, the mixer rounds and saturates, and the gain format is
       fixed (1.0 is 0x8000).
     - Clipped input at mu = 0.5 and a 45 degree phase at full gain, with every summer
       shift and the offset at both extremes.
     - ``+test=overflow``
   * - 4
     - serious
     - The core never stalls, so all elasticity sits in the TX FIFO. At 10 MSPS nearly
       ``L_tx`` outputs wait in it, and a FIFO sized for 100 MSPS overflowed below about
       45 MSPS.
     - The TX FIFO has 32 entries and the RX FIFO 8. ``adc_dco`` is supported from 10 to
       100 MHz, and underrun and overflow are sticky errors.
     - A stream at 10 MHz after a converter reset, with the same latency in periods and no
       FIFO flag.
     - ``+test=slow``
   * - 5
     - serious
     - The DC offset sat in ``adc_dco`` behind per-bit synchronisers. A change from 0x0001
       to 0xFFFF in mid-stream could apply 0x7FFF for one sample, and every target echoed a
       full-scale spike.
     - Offset and saturation moved to ``core_clk`` behind the RX FIFO, and the overrange
       bits travel with their sample. Only single-bit controls cross.
     - Offset written in mid-stream to both extremes, compared bit for bit with the model.
     - ``+test=overflow``
   * - 6
     - serious
     - A converter reset alone cleared the FIFOs but left about 15 valid outputs in the
       partitions and the summer. Eight of them became outputs 0 to 7 of the new stream, so
       the latency grew from 31 to 39 periods, and the fill counter still held the old
       stream.
     - A stream start follows every reset. ``flush`` clears the partitions' write pointer,
       fill counter and valid pipeline, the FIFOs stay stopped until the pipeline is empty,
       and stream-go comes last. Each reset's minimum length covers the sequence.
     - Each reset alone and all together in mid-traffic, with an access right after it and
       the stream and its latency checked after each.
     - ``+test=resets``, ``+test=sweep``
   * - 7
     - serious
     - A reset synchroniser on ``spi_sck`` released on the first frame's second and third
       edges, so the first frame after a reset shifted its address by two bits. Had
       ``spi_cs_n`` also cleared the request toggle and held data, a write ending on the
       last edge would have been lost before the core took it.
     - No synchroniser on ``spi_sck``. The bit counter and shift register are reset while
       ``rst_n`` is low or ``spi_cs_n`` is high. The toggle and held data take the chip
       reset only, and the host waits 1 us after ``rst_n`` rises.
     - The first frame after every reset, frames ended at once after their last edge, and
       a minimum-length chip reset swept over a write frame.
     - ``+test=registers``, ``+test=sweep``
   * - 8
     - serious
     - The 11-bit integer delay wrapped. A receding target at 2047.9 samples with v = 0.2
       came back at minimum range with full gain, and a closing one jumped to 3 km.
     - The delay recursion saturates at both ends and raises ``hazard`` until a new delay is
       committed.
     - Targets driven below 0 and above 2,048 samples, the hold kept by a new rate and
       cleared by a new delay.
     - ``+test=hazard``
   * - 9
     - serious
     - Reset synchronisers and soft-reset counters were scan flops, so a random shift
       pattern could assert the core reset in mid-shift and wipe the chains. ``spi_cs_n``
       held high kept the SPI segment in reset.
     - While ``test_mode`` is 1 every internally generated reset is replaced by the
       ``rst_n`` pad.
     - Scan shift simulation of random patterns through every chain, our own script.
     - ``make check-scan``
   * - 10
     - serious
     - Port registers within 300 ps of their mean allowed a 0.6 ns spread, over the 0.5 ns
       ``adc_dco`` skew limit and the whole per-lane allowance. The input pad rises in 0.13
       to 0.36 ns and falls in 0.68 to 0.94 ns, so a lane figure that mixed edges failed on
       the pad alone.
     - Every ``adc_dco`` port register within 0.15 ns of their mean and one lane's
       registers within 0.1 ns of each other. Per-lane skew is reported for each data edge
       and each corner.
     - Per-lane skew at both corners, our own script, and sign-off's skew at the port
       registers.
     - ``make check-lane-skew``
   * - 11
     - serious
     - The partition's east block (510 x 740 um) held the Farrow, NCO, mixer and their
       flops, about 0.28 mm² after repair, or 73 to 81% local density, while the channel
       stayed near 20%.
     - The Farrow moves into the east end of the channel, and no placement region is
       planned above 60%.
     - Placement density by region in the placed partition, our own netlist check.
     - ``make check-netlist``
   * - 12
     - serious
     - With the core pads on the south, the current for the north crossed the partitions on
       their own TopMetal1 straps, about 36 mV (3.0%) for the top alone at 100 mA, which the
       partition's own 1% run never sees.
     - Core pads mainly on the west and east, where the TopMetal2 straps end, with pairs on
       the north and south into the core ring. Static IR is run with the real pads as
       sources.
     - Static IR drop at the top with the pads as sources and each partition's own power.
     - sign-off ``ir`` of teg_chip, run records 013 and 019
   * - 13
     - serious
     - The keep-out left a 32 um strip between the north band and the west column, which had
       to carry the ``core_clk`` trunk, the parameter bus and the controls, about 140 nets
       on 152 tracks.
     - Channels are 20 um, so the strip is 92 um. The trunk, the parameter bus and the
       partition resets run down the east column to the partitions' east edges.
     - Pin sides of both placed levels, our own floorplan check, and congestion in the
       top's global routing.
     - ``make check-floorplan``
   * - 22
     - serious
     - The sequencer timed a commit in core cycles from its own entries, so the sample on
       which a partition took it varied with the phase between ``core_clk`` and
       ``adc_dco``, and the model could not predict it.
     - A commit travels to the partitions ahead of time with its sample index on
       ``par_data[31:0]``. Each partition counts its samples from ``flush`` and commits at
       that index.
     - Commits checked at their exact samples over ten clock phases.
     - ``+test=commit``, ``+test=slow``
   * - 23
     - serious
     - ``spi_mosi`` was timed only from the rising edge of ``spi_sck``. In mode 0 the host
       changes it after the falling edge, so the real setup window, 2 ns at the pins, was
       never checked.
     - Both ``spi_mosi`` and ``spi_cs_n`` are constrained at 20 to 38 ns from the rising
       edge, which is the 0 to 18 ns from the falling edge (row 26). The first fix, a
       second input delay from the falling edge beside 0 ns from the rising edge, had no
       solution and is withdrawn.
     - Setup, hold, recovery and removal of both inputs at every corner.
     - sign-off ``slack`` of teg_chip, run records 025 and 027
   * - 24
     - serious
     - A SET written before a soft reset but not yet committed stayed marked, so the first
       commit of the next table loaded it too. A delay cut off by a converter reset came
       back when the next table set only the acceleration.
     - ``flush`` clears the marks of fields written since the last commit, and the pending
       commit.
     - A delay written and cut off by a converter reset, then a table that sets only the
       acceleration.
     - ``+test=commit``
   * - 14
     - minor
     - The read budget assumed 0.15 ns of setup, where the scan flop needs 0.31 to 0.34 ns.
       The bank inputs' hold at the slow corner is 0.85 to 1.03 ns, against about 0.4 ns
       from a register beside the pin.
     - The banks are clocked 0.5 ns early and hold cells make up the rest. Skew is measured
       over the registers, and the banks' advance is reported separately.
     - Setup and hold of the partition at both corners, and its clock report.
     - sign-off of teg_target
   * - 15
     - minor
     - The sign-off size check already allows 1.5 times the cell estimate, so a ceiling of
       twice the estimate allows three times it.
     - None. The ceiling stays at twice the estimate, because synthesis settings alone move
       the count by half. The README reports the counts against the estimates.
     - Cell counts after synthesis against the estimates.
     - ``make target-synth``, ``make chip-synth``
   * - 16
     - minor
     - A capture offset T of 2.5 ns on top of the clock pad's 0.7 ns fall put the capture
       insertion at 3.3 ns or more, at the 3.5 ns limit once the west branch matches the
       east.
     - T is aimed at 1.7 ns, which leaves about 1.5 ns of setup and 3.1 ns of hold slack.
     - Port budgets of the ADC lanes at both corners, and ``adc_dco`` insertion.
     - sign-off of teg_chip
   * - 17
     - minor
     - A falling-edge DAC launch took the pad's slow fall against the fast rise of
       ``dac_clk``, so equal paths gave D = +0.56 ns and 0.14 ns of margin.
     - Launch on the rising edge and forward the inverted clock through about 1.3 ns of
       fixed delay, which puts D near -1.5 ns at the slow corner.
     - Port budgets of the DAC lanes at both corners, and per-lane skew.
     - sign-off of teg_chip
   * - 18
     - minor
     - "Interpolated at 1 - mu" and "Horner's rule in mu" could be built as a delay of
       N + 1 - mu, or with t = 1 - mu wrapping to 0 at mu = 0.
     - The window is x[k-N-2] to x[k-N+1], the coefficients are polynomials in mu, and the
       output at mu = 0 is exactly x[k-N].
     - Integer and fractional delays compared bit for bit with the model.
     - ``+test=workload``
   * - 19
     - minor
     - A 256-entry quarter-wave table cannot hold sin(90 degrees), and folding by 255 - i put
       half the quadrants a step off.
     - The table holds sin((i + 0.5) pi / 512) and is folded by inverting the index.
     - Doppler through all four quadrants compared bit for bit with the model.
     - ``+test=workload``
   * - 20
     - minor
     - After a reset both tables were unwritten and one counted as playing, so the
       sequencer ran unknown opcodes and ``par_wr`` went unknown.
     - The sequencer is stopped after every reset and both tables are writable.
     - Four-state reset simulation in which no control output is unknown, our own script,
       and register reset values read after each reset.
     - ``+test=registers``
   * - 21
     - minor
     - With the clock gates' test enable on ``test_mode`` every gate was open in capture, so
       no stuck-at fault on a gate's enable could be observed.
     - The test enable is ``scan_en``.
     - A check of the netlist that every clock gate takes ``scan_en`` on its test enable.
     - ``make check-netlist``
   * - 25
     - minor
     - A segment too short for its SET entries was lengthened by however many samples
       passed while they ran, which depended on the clock phase.
     - The shortest segment is 2 * E + 16 samples, fixed by the entry count, and
       ``SEGMENT_SHORT`` is set.
     - Segments of 40 and 2 samples lengthened to 2 * E + 16 over ten clock phases.
     - ``+test=commit``
   * - 26
     - serious
     - The chip's constraints timed ``spi_mosi`` and ``spi_cs_n`` at 0 to 18 ns from the
       rising edge of ``spi_sck``, with a falling-edge delay added on ``spi_mosi``. The
       window had no solution (setup -0.276 ns, hold -0.222 ns in record 019).
     - Both inputs at ``-max 38 -min 20`` against the rising edge, no falling-edge delay,
       the hold delay on ``spi_mosi`` gone with its constraint, and the specification's
       SPI timing rewritten.
     - Setup and hold of ``spi_mosi`` at every corner.
     - sign-off ``slack`` of teg_chip, run records 025 and 027
   * - 27
     - serious
     - ``spi_cs_n`` releases the asynchronous reset of 69 SPI flops. At the slow corner the
       corrected 1.0 ns window less the pad's slow fall and recovery leaves -0.17 ns before
       the reset gates and tree, which a private branch to the MOSI flops does not cover.
     - The whole ``spi_sck`` tree after its clock mux starts about 1.4 ns late behind two
       delay gates. Removal has about 20 ns and ``spi_miso`` 23 ns against about 7.5 ns.
     - Recovery and removal of the SPI flops at every corner, and shift hold at the MOSI
       flops.
     - sign-off ``slack`` of teg_chip, run records 025 and 027
   * - 28
     - serious
     - The keep-out side (472 um) and the die size were numbers in the flow and in the
       floorplan and utilization checks. On the 53% outline the keep-out must be 488 um,
       and the flow would have built 472 while both checks accepted it.
     - The die comes from one width in the flow's settings. The flow and both checks read
       the keep-out as a fifth of the core width from the database.
     - The floorplan check's bad case, a 472 um keep-out on the new outline.
     - ``make check-floorplan-bad``, run records 023 and 027
   * - 29
     - minor
     - The die-area goal does not bind the 1.4 ratio (3,000 x 4,600 um passes it), while
       the floorplan check pinned the first outline's exact size.
     - The floorplan check holds height over width at 1.4 and the 350 um inset.
     - The floorplan check's bad case, a 3,140 x 4,400 um die.
     - ``make check-floorplan-bad``, run records 023 and 027
   * - 30
     - serious
     - The process monitor's keep-out was filled on every layer by the chip's density fill
       (139,245 shapes in record 019's layout).
     - The fill takes the keep-out out on every layer, and Metal1 rail bars and decap cells
       beside it keep the kit's density windows over it in range.
     - A check of the chip's GDS that fails on any shape inside the keep-out, and the
       kit's density rules.
     - ``make check-keepout`` and its bad case, run records 023, 025 and 027
   * - 31
     - minor
     - The DAC lanes met their window with 0.25 ns of setup against 2.7 ns of hold at the
       slow corner, about 1.2 ns off the planned centre.
     - The floorplan's buffer removal had taken out both fixed delay gates. The flow keeps
       them, and the tree setup places them beside the ``dac_clk`` pad.
     - Setup and hold at the DAC pins for each lane and data edge at both corners.
     - ``make check-lane-skew``, run records 021, 025 and 027
   * - 32
     - serious
     - PLAY after STOP, while a commit issued before the STOP was still outstanding, let
       that commit load SETs that the new play wrote after the STOP.
     - A PLAY written in that state is held until the stream has passed the commit's
       sample, and then starts as a PLAY does.
     - A directed test that fails on the frozen sequencer (12,409 errors) and passes on
       the fixed one.
     - ``+test=stop_play``, run record 024
   * - 33
     - serious
     - The plan added scan flops for the new bit. Bit 20 of the read mux already carries
       OVR_COUNT, RX_OFFSET, SAMPLE_INDEX, SEQ_START and TABLE_DATA_LO, so
       ``u_regs.acknowledge_data[20]`` and bit 20 of the SPI read shift register exist in
       release 1.0, and a new register of that name would collide with them.
     - The ECO is combinational. The STATUS term joins the logic in front of
       ``acknowledge_data[20]`` with one new load on ``play_held``. No register, tree or
       chain changes, and the clock tree is on the frozen check's keep list.
     - The frozen check (clock tree, placement) and equivalence against the patched
       synthesis in the ECO's sign-off, and the scan shift check on the edited chip.
     - ``signoff/teg_chip_seq_held.toml`` at commit d08cc10, run records 031, 032 and 033
   * - 34
     - serious
     - The plan built the ECO from a cell-by-cell difference between the released netlist
       and the patched synthesis. The released netlist has scan flops, tree, repair and
       hold cells, and ABC names gates afresh in every synthesis, so the difference lists
       thousands of cells and nets with several drivers.
     - The ECO script makes the one edit by hand on the routed database, finding the
       register and its inputs by name, and equivalence against the patched synthesis
       proves it.
     - Equivalence and the RTL comparison in the ECO's sign-off.
     - ``make seq-held`` at commit d08cc10, run records 031, 032 and 033
   * - 35
     - serious
     - A bound on rerouted nets taken from the netlist difference fails a correct ECO,
       because the detailed router also redraws untouched clock nets at pin access, and
       the frozen check counts every net whose wires changed.
     - The bound is set from a trial round of the same edit on the released database.
       Cells moved stays at 0.
     - The ECO's goals on the frozen check's figures.
     - ``signoff/teg_chip_seq_held.toml`` at commit d08cc10, run records 031, 032 and 033
   * - 36
     - serious
     - The plan listed the filler and decap cells that make way as exceptions of the
       frozen check. Its placement item does not compare cells without signal pins, so the
       patterns match nothing, and the check fails on exceptions that match nothing.
     - No exception. The placement item already leaves fill and decap cells out.
     - The frozen check's placement item on the edited chip.
     - ``signoff/teg_chip_seq_held.toml`` at commit d08cc10, run records 031, 032 and 033
   * - 37
     - serious
     - A capture step taken from the fraction carry disagrees with the clamped N. After a
       commit of d = 1.75 with v = +2^-7 the requested N rises from 1 to 2 while the clamped
       N stays at 2, so the window moves by one where the carry says it stayed, bank 3 is
       read and not captured, and three outputs use x[5027] in place of x[5031] with
       ``hazard`` low. Above 2045 and in the saturated hold every add carries, and the
       window freezes.
     - The step is that of the clamped and held N that the address path uses. Each of the
       three candidates is clamped beside the fraction add with its own step, and the carry
       selects one (specification, "Bank reads").
     - ``make check-delay-line``: a requested N rising through 2 and through 2045 by commit
       and by acceleration, and the saturated hold at both ends with the rate running.
       ``make check-delay-line-bad`` fails on the carry-alone copy.
     - CI
   * - 38
     - serious
     - The partition's 36.5 mW and the 40.7 mW at which the chip counted each partition
       differ by the write power. Moving the chip to the partition's own figure lowers it by
       about 17 mW with no design change, which a before-and-after table would credit to the
       release.
     - The banks' figures in sign-off's ``power/instances.tsv`` settle the split before the
       change. The goals stand on each level's own sign-off figure, and the records show the
       chip's bookkeeping correction apart from the saving.
     - ``scripts/power/bank_access.py`` on the partition's sign-off run, and a power run on
       release 1.1's chip with the partitions at their own figure (256.00 mW against
       272.91 mW).
     - run record 034
   * - 39
     - serious
     - The plan said the workload's samples are valid in about 60% of core cycles. Most of
       the gating saving would then fall in the programming phase, and at a sustained
       100 MSPS a partition would draw more than the goal while the IR analysis took a
       current below the streaming one.
     - Measured on release 1.1's partition: the stream runs while the host programs the
       chip, and samples are valid in 83.9% of core cycles over the whole run (98.71 per
       us). The power stays over the whole workload run, and the gating estimate is the
       share of cycles without a sample.
     - ``scripts/power/bank_access.py`` prints the valid samples per us of each run.
     - run record 034
   * - 40
     - serious
     - Sign-off's power takes a bank's conditional energy from the separate duties of the
       pins in its condition. With ``B_MEN`` and ``B_REN`` on one net the reads count at
       0.84 squared of their number, so the banks read 13.3 mW where their accesses draw
       18.4 mW, and after the change the figure would fall by about 7 mW more than the
       banks' power does.
     - Each bank port is enabled by its memory enable alone, with ``B_REN`` and ``A_WEN``
       held at 1, so every access counts once. The records give release 1.1's banks both as
       figured and as counted by access.
     - The chip and partition benches on the new ports, and ``bank_access.py`` against
       sign-off's bank figures.
     - run record 034
   * - 41
     - minor
     - "The rate's sign bit and the fraction's top six bits, all zero" read as reading bank
       (s + 1) mod 4 for a positive rate. Built that way, every borrow of an approaching
       target leaves that bank stale (v = -2^-8 and d = 100.002 at k = 20,000).
     - The superset is the rate's sign bit set and the fraction's top six bits all zero.
     - ``make check-delay-line-bad`` fails on the sign-clear copy (2,157 wrong windows).
     - CI
   * - 42
     - minor
     - The budgets gave ``B_ADDR`` -0.7 ns of setup and the plan's power section -0.5 ns.
     - One figure, about -0.5 ns at the slow corner with a sharp clock. The specification's
       address budget, recomputed with it, leaves 7.8 ns derated and 7.4 ns before the 5%
       derate.
     - The partition's sign-off timing (``scripts/timing/power_paths.py`` lists the
       address path's slack at each bank).
     - run records 035 to 037
   * - 43
     - serious
     - A COMMIT with W of 2^31 or more (W = 0x800005FF after a commit at sample 5030) took
       effect on the next sample, and the sequencer ran on at once, because both ends
       decided that a sample had passed from the sign of a 32-bit distance. A held PLAY
       was released the same way.
     - A COMMIT whose W' is 2^31 or more sets a mark at both ends (``far`` in the
       sequencer, ``par_data[32]`` to the partitions) that holds the decision back until
       the distance falls below 2^31. Every W from 0 to 2^32 - 1 waits exactly W'
       samples. The late start on SEQ_START keeps the sign.
     - ``make check-commit-wait`` (W of 2^31, 2^31 + 17, 0xFFFFFFF0, 0x800005FF,
       2^31 - 1 and 2^31 - 17, with play running on and with a held PLAY), and
       ``make check-commit-wait-bad`` on a copy without the mark at each end, and the
       extra chip bench ``tests/long_commit`` in both sign-off runs' mutants and coverage.
     - CI, run record 039
   * - 44
     - serious
     - The lane check judged each lane's bits for each data edge apart, while the
       requirement bounds the spread of a lane's bits, which rise and fall. Over both
       edges release 1.1's lanes spread 0.764 ns (adc_i), 0.664 ns (adc_q) and 0.652 ns
       (dac_i) at the slow corner, because the pads' rising and falling delays differ by
       0.35 to 0.65 ns.
     - The check takes each lane over all its bits and both data edges at both corners,
       and keeps each edge's range in the table. Each lane bit gets two gates with tied
       inputs whose series stack slows the edge that the pad makes fast.
     - ``make check-lane-skew``, and ``check-lane-skew-bad`` on a chip with one ADC bit
       delayed.
     - run record 040
   * - 45
     - serious
     - The delivered SDC sourced a file of the sign-off installation and, unless the
       reader set ``::clock_tree_built``, put the pre-layout clock model on the built
       design: 2.6 ns on the lane registers, 2.1 ns on the SPI registers, -0.5 ns on each
       bank and 8.6 ns of source latency on ``dac_clk``, which replace the propagated
       arrivals in OpenSTA.
     - The constraints describe the built design and propagate every clock. The clock
       model moves to files that only the flow reads before the tree is built. The
       partition's hand-off copy names its reference register in place of the sign-off
       helper.
     - ``make handoff``: the delivered chip constraints read alone with the delivered
       netlist and SPEF give sign-off's port slacks, and ``handoff-check-bad`` fails on
       constraints that source another file or carry the clock model.
     - run record 040
