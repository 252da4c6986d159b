Peregrine-TEG integration notes
===============================

Peregrine-TEG is built at two levels. The partition ``teg_target`` is a hard macro of
1,900 x 740 um that holds one echo target. The top level ``teg_chip`` places it four times
on a die of 3,140 x 4,396 um, with its own pad ring, receive capture, summer, transmit
launch, SPI port and sequencer. We hand over the whole die, and the partition's views for
anyone who places the partition elsewhere. Behaviour at the chip pins is given in the
interface note (Peregrine-TEG interface), and the design behind it in the specification
(Peregrine-TEG specification).

The figures below come from record 027, in which both levels were built from RTL in one
empty build folder at commit d442e13. Record 028 built them again in one ``make signoff``
at commit 2787177, whose flow differs in comments only, and gave the same layout and the
same figures. In both runs the chip holds the views and layout of the partition built in
the same run. Since then the chip's placement runs its second mirroring pass in a session
of its own (record 030), which changes the chip's layout slightly. Record 033 built both
levels and release 1.1's ECO again in one ``make signoff`` at commit f0f62ef: the
partition came out as in record 028, and the chip, with setup +0.180 ns and hold +0.093 ns
at sign-off, as in record 032. The release runs and both hand-offs are those of record
033. Where a figure below differs for the pinned chip, records 032 and 033 give it.

Partition abstract
------------------

The partition's LEF is written by ``make target-views`` from the routed partition after
its ECO round. It is a ``CLASS BLOCK`` macro of 1,900 x 740 um with its origin at the
southwest corner. The chip of record 027 read the LEF of the same build, from which the
tables below are taken. The pins are placed by a script of the partition's floorplan
(``pins.tcl``), the same for every build.

Signal pins are 1.0 x 0.2 um shapes on Metal3 at the die edge, on the west and east edges
only. Each group is spread evenly over its span of the edge, buses with bit 0 lowest.
Positions are the pin centres in um from the partition's southwest corner.

===========================  ===  ======  ====  ================
Pin                          Dir  Layer   Edge  y (um)
===========================  ===  ======  ====  ================
``test_mode``                in   Metal3  west  233.94
``scan_en``                  in   Metal3  west  241.50
``scan_in``                  in   Metal3  west  249.06
``in_valid``                 in   Metal3  west  256.62
``in_i[15:0]``               in   Metal3  west  264.18 to 377.58
``in_q[15:0]``               in   Metal3  west  385.14 to 498.54
``flush``                    in   Metal3  west  506.10
``out_valid``                out  Metal3  east  24.78
``out_i[15:0]``              out  Metal3  east  34.02 to 175.56
``out_q[15:0]``              out  Metal3  east  184.80 to 326.34
``hazard``                   out  Metal3  east  336.00
``scan_out``                 out  Metal3  east  345.24
``core_clk``                 in   Metal3  east  370.02
``rst_n``                    in   Metal3  east  393.12
``par_sel``                  in   Metal3  east  399.00
``par_wr``                   in   Metal3  east  404.88
``par_field[3:0]``           in   Metal3  east  410.76 to 428.40
``par_data[47:0]``           in   Metal3  east  434.28 to 711.06
``par_commit``               in   Metal3  east  716.94
===========================  ===  ======  ====  ================

The west pins lie within the bank channel and are driven from the top's west column. The
east pins face the top's east column, which holds the summer, the parameter bus and the
``core_clk`` trunk.

The obstructions leave the top only the supply straps to reach:

==========================  =====================================================
Layer                       Obstruction
==========================  =====================================================
Metal1 to Metal5            the whole outline
TopMetal1                   the whole outline except the columns of the 78 supply
                            pin shapes
TopMetal2                   none
==========================  =====================================================

The top therefore routes no signal across a partition. Its signals between the columns
use the 20 um channels, and its TopMetal2 straps pass over the partitions.

Antenna diodes
~~~~~~~~~~~~~~

The abstract holds no antenna values, so a top's router takes the partition's inputs for
pins without gates and its outputs for pins without a driver. Inside the partition every
cell that an input drives has an ``sg13g2_antennanp`` diode beside it, and the input pins
have none. A top must place a diode just outside each driven partition input pin and
beside each of its own cells that a partition output drives, before global routing, as our
chip does (``flow/teg_chip/diodes.tcl``). The antenna ratios of the whole chip can then be read
only on its GDS (``make check-antenna-chip``).

Supplies
~~~~~~~~

The partition's supplies are VDD and VSS. The bank supplies (VDD!, VDDARRAY! and VSS!)
are joined to them inside, and the partition has no other supply pin.

======  =========  ======================================================================
Pin     Layer      Shapes
======  =========  ======================================================================
VDD     TopMetal1  38 straps, 4 um wide over the full height, at x = 35.62 um and every
                   50.16 um after it
VSS     TopMetal1  38 straps of the same kind at x = 10.54 um and every 50.16 um, and two
                   2 um pieces at x = 696.04 um between the bank columns
======  =========  ======================================================================

The top joins each strap by TopVia2 cuts from its horizontal TopMetal2 straps wherever they
cross, and draws nothing else over the outline. The TopMetal2 straps are VDD and VSS pairs
6 um wide at a 76 um pitch, so every partition strap is fed at about ten points. The static
IR drop limit is shared as 2% for the top, from the pads to these pins, and 1% inside the
partition. Measured drops are in "What was checked".

Port budgets and clock
~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the partition's registers, and the top
balances its own registers to that arrival.

===========================================  ======  ===============  ===============
Ports                                        Mode    Input (ns)       Output (ns)
===========================================  ======  ===============  ===============
every input, ``scan_in`` included            func    0.2 to 2.5
``out_*``, ``hazard``, ``scan_out``          func                     0.0 to 2.0
``in_*``, ``flush``, ``rst_n``, ``par_*``    shift   0.2 to 2.5
``scan_in``                                  shift   0.2 to 5.0
``out_*``, ``hazard``                        shift                    0.0 to 2.0
``scan_out``                                 shift                    0.0 to 5.0
===========================================  ======  ===============  ===============

An input delay of 2.5 ns leaves the partition 5.75 ns of its 8.5 ns period after the
uncertainty. The top's share covers clock to output, about 1.2 mm of repeated wire along
its column and the fan-out buffers to four partitions. The views are written without an
input driver. The partition's own constraints drive every input with ``sg13g2_buf_4`` and
load every output with 20 fF.

The partition has one clock, ``core_clk``, on its east pin. The specification gives the
tree inside at most 3.0 ns of insertion from the pin and 0.35 ns of skew over the registers.
Release 2.0's tree is built of buf_4 cells with 43 clock gates. At the slow corner its
registers have a mean arrival of 2.672 ns behind the pin by sign-off (run record 043), and
in the chip they spread over 0.438 ns (``make check-clock-levels``, run record 043), which
is over the 0.35 ns share. A top that places the partition must delay its own registers by
that insertion and budget its own tree against that spread. The four banks take a branch
of their own, 0.492 to 0.499 ns ahead of the registers' mean in the same run, which their
hold times and the read path rely on. The top's tree must reach each partition's clock pin
early by the partition's own insertion, so that the registers of both levels see the clock
together.

``rst_n`` at the partition is the chip reset, already synchronised to ``core_clk`` at the
top, with asynchronous assertion. The stream restart comes on ``flush``, a synchronous
input in the sample stream. In shift ``test_mode`` is 1 and the partition takes its clock
from the same pin at 40 ns.

Liberty views
~~~~~~~~~~~~~

The Liberty views are timing models of the ports against ``core_clk``, one per corner,
each written from a session with that corner alone:

=======  =========================  ==================================
Corner   Standard cells             Banks (RM_IHPSG13_2P_512x32)
=======  =========================  ==================================
slow     1.08 V, 125 C              1.08 V, 125 C
typ      1.2 V, 25 C                1.2 V, 25 C
fast     1.32 V, -40 C              1.32 V, -55 C
=======  =========================  ==================================

The sessions read the flow's parasitics at nominal RC for every corner, so the views'
delays are estimates. Timing is signed off at the slow and fast corners with a 5% derate
(0.95 early, 1.05 late) on cells and nets, and the typical views serve estimates only.

Chip outline and keep-out
-------------------------

The die is 3,140 x 4,396 um (13.80 mm²), 1.4 times as tall as wide, with a seal ring. The
core starts 350 um inside each die edge, and the rows and sites round it to
2,439.4 x 3,693.1 um, from (350.4, 351.5) to (2,789.8, 4,044.6) um on the die. The
partitions are placed in R0 at x = 550.4 um and y = 351.5, 1,111.7, 1,871.9 and 2,631.7 um
on the die (``u_target0`` to ``u_target3``, record 027).

The process monitor's keep-out is a square of a fifth of the core width at the northwest
core corner. The flow reads it from the database (``plan.tcl`` in the chip's flow), and
``make check-keepout`` reads it back from the routed chip:

===========  ======================  ========================  ===========
Keep-out     x (um, die)             y (um, die)               Side (um)
===========  ======================  ========================  ===========
record 027   350.400 to 838.272      3,556.728 to 4,044.600    487.872
===========  ======================  ========================  ===========

Only the test group's process monitor and its ESD clamp go into the keep-out, with their
own wiring. Our layout leaves it empty on every layer, fill included. The flow puts a
placement blockage and an obstruction on every routing layer over it, rounded out to whole
sites and rows, the grid takes no strap there, and the fill leaves the square out. The pad
ring slots beside it on the west and north edges hold I/O fillers only and are left to the
test group's probe pads. The ADC pads start below it.

The kit's 800 um density windows that overlap the keep-out must still reach 25 to 65%
Activ and 25 to 75% metal (record 023). Decap cells in the rows within 800 um of the
keep-out and Metal1 bars between the rails raise them, and the monitor's own layout will
add to them. The ECO stage keeps those decap cells and removes only the ones within
10 um of a cell that it adds or resizes (142 in record 027). Every window passed sign-off's
DRC on the record 027 layout, the Activ window over the keep-out included.

Pads
----

The pad ring starts 140 um inside the die edge, and its cells are 180 um deep and 80 um
wide. Each pad carries a 70 x 70 um bond pad, whose centre lies 105 um from the die edge.
Every pad and bond pad position is given in the pinout (Peregrine-TEG pinout), which is
generated from the routed chip of record 028.

The chip has 100 pads, 68 for signals and 32 for supplies. The supply pads are 10 VDD,
10 VSS, 6 IOVDD and 6 IOVSS. The core pairs sit mainly on the west and east edges, where
the TopMetal2 straps end:

=======  ==============  ==============  ========================================
Edge     Core pairs      I/O pairs       Placement
=======  ==============  ==============  ========================================
West     3               2               a core pair split around ``adc_dco`` (VSS
                                         below, VDD above), and a core and an I/O
                                         pair at each end of the group
East     4               2               a core pair split around ``dac_clk``, one
                                         inside each DAC lane and one at the north
                                         end, and an I/O pair at each end
North    1               1               core pair between ``spi_sck`` and
                                         ``rst_n``, I/O pair between ``spi_miso``
                                         and ``spi_mosi``
South    2               1               core pairs at a quarter and three
                                         quarters of the die width, I/O pair in
                                         the middle
=======  ==============  ==============  ========================================

A core ring of VDD and VSS, 8 um wide, runs in the 30 um between the pads and the core, and
straps join it to every core supply pad. IOVDD and IOVSS feed only the pad ring.

Board interfaces
----------------

Every input is constrained as driven by ``sg13g2_buf_4``. The DAC lanes and ``dac_clk``
drive 10 pF each through ``sg13g2_IOPadOut30mA``. ``spi_miso`` and ``scan_out[3:0]``
drive 5 pF through ``sg13g2_IOPadOut16mA``. In operation ``test_mode``, ``scan_en`` and
``scan_in[3:0]`` are held low.

The ADC lanes are ``adc_i[11:0]``, ``adc_q[11:0]`` and their overrange bits, and the DAC
lanes are ``dac_i[11:0]`` and ``dac_q[11:0]``. The constraints of functional mode, at the
chip pins:

===========================  ============  ==========================================
Interface                    Clock         Timing at the pins
===========================  ============  ==========================================
``core_clk``                 8.5 ns        uncertainty 0.25 ns (setup) and 0.05 ns
                                           (hold), insertion at most 6.0 ns from the
                                           pad, skew at most 0.7 ns over all levels
``adc_dco``                  10 ns         10 to 100 MHz, asynchronous to
                                           ``core_clk``, uncertainty 0.3 and
                                           0.05 ns, insertion at most 3.5 ns, skew
                                           at most 0.5 ns
ADC lanes                    ``adc_dco``   data change 0.5 to 4.5 ns after
                                           ``adc_dco`` rises, captured on the
                                           falling edge
``dac_clk``                  10 ns         ``adc_dco`` inverted behind a fixed delay
                                           of about 1.3 ns, generated at its port
DAC lanes                    ``dac_clk``   valid from 4.0 ns before to 1.0 ns after
                                           ``dac_clk`` rises at the DAC
``spi_sck``                  40 ns         25 MHz at most, mode 0, running only
                                           inside frames, uncertainty 1.0 and
                                           0.05 ns
``spi_mosi``, ``spi_cs_n``   ``spi_sck``   20 to 38 ns after the rising edge that
                                           samples them (0 to 18 ns after the
                                           falling edge)
``spi_miso``                 ``spi_sck``   16 ns before the host's sampling edge,
                                           launched on the rising edge before it
``rst_n``                    none          asynchronous, at most 8.5 ns to every
                                           register it reaches, no hold check
``scan_out[3:0]``            ``core_clk``  0 to 2.0 ns, held low by ``scan_en``
===========================  ============  ==========================================

The SPI window closes 2 ns before the sampling edge, and 1.0 ns of that is uncertainty. It
binds ``spi_mosi`` as setup and ``spi_cs_n`` as the recovery of the SPI registers' reset,
so the whole ``spi_sck`` tree starts about 1.4 ns late behind its clock mux. The DAC
window is centred by the fixed delay in the forwarded clock, with D the launch path less
the forwarded clock path and the window at -4.0 < D < 1.0 ns.

Results on the routed chip of record 027 (lanes from the lane table of that layout, each
lane and data edge at its worst):

==========================================  =======================  =======================
Interface                                   Slow corner              Fast corner
==========================================  =======================  =======================
``core_clk`` insertion and skew             3.016 ns, 0.625 ns       1.425 ns, 0.324 ns
``adc_dco`` insertion and skew              2.361 ns, 0.257 ns       1.038 ns, 0.103 ns
``adc_dco`` port registers                  2.169 to 2.279 ns        0.970 to 1.023 ns
ADC lanes, setup and hold slack             0.924 ns, 3.357 ns       0.542 ns, 4.545 ns
ADC lanes, spread                           0.107 ns                 0.050 ns
DAC lanes, D                                -1.765 to -1.097 ns      -1.017 to -0.466 ns
DAC lanes, setup and hold slack             1.238 ns, 1.548 ns       0.918 ns, 2.665 ns
DAC lanes, spread                           0.343 ns                 0.149 ns
SPI registers behind the ``spi_sck`` pin    2.82 ns                  1.19 ns
SPI ports, ``rst_n``, ``scan_out``          met                      met
==========================================  =======================  =======================

The spread limit is 0.6 ns for each lane over both data edges. From release 2.0 the lane
gates of the chip's ECO round hold it to 0.288 ns at worst (adc_i, slow corner, record 043,
``runs/lane_skew.rst``), with ADC setup at least 0.612 ns and DAC setup and hold 1.072 ns
and 1.944 ns at the slow corner. Sign-off met setup and hold in
both modes at the slow, typical and fast corners (setup +0.241 ns, hold +0.083 ns, record
043), with
``spi_mosi`` and ``spi_cs_n`` inside their window.

Reset and start-up
------------------

The chip starts its stream by itself after a reset, and the host then programs the
targets over SPI:

1. Apply the supplies and run ``core_clk`` at 117.6 MHz and ``adc_dco`` at 10 to 100 MHz.
   Hold ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` low, ``spi_sck`` low and
   ``spi_cs_n`` high.
2. Hold ``rst_n`` low for at least 500 ns with both clocks running. It asserts at once in
   every domain, and ``teg_reset_sync`` releases it in ``core_clk`` and ``adc_dco`` after
   two flops.
3. After the release the chip runs a core reset of 128 ``core_clk`` cycles (1.09 us)
   and holds both FIFOs empty for 32 more cycles, with ``flush`` high at the partitions.
   The DAC lanes carry code 0 throughout.
4. Stream-go then crosses into ``adc_dco`` through a two-flop synchroniser. In the cycle in
   which it arrives, the RX side writes sample 0 and the TX side starts to count
   ``L_tx`` (23 periods). ADC words before that cycle are dropped.
5. The host waits 1 us after ``rst_n`` rises before its first SPI frame. An access that
   still meets the core reset is refused and sets ``SPI_REFUSED`` in STATUS.
6. The targets leave reset at a delay of 2.0 samples, gain 0 and disabled, so the DAC gets
   code 0 until the host loads a sequencer table and writes PLAY.

The pin-to-pin latency at the minimum delay is then 27 ``adc_dco`` periods after every
reset, against the specification's 36 (chip bench, record 027).

The two soft resets run the same sequence from step 3, except that the old stream's
outputs still leave on up to four ``adc_dco`` edges before code 0 (Peregrine-TEG interface,
section "Data stream"). A write of 1 to CONTROL[0] gives the 128-cycle core reset, during
which SPI accesses are refused. A write of 1 to CONTROL[1] gives a converter reset of 32
cycles, during which accesses are served. Configuration registers survive both.

Scan
----

The chip has four chains, each through one partition:

======  =================  ==================  ===============================================
Chain   In                 Out                 Order
======  =================  ==================  ===============================================
0       ``scan_in[0]``     ``scan_out[0]``     ``u_target0``, top ``core_clk`` segment
1       ``scan_in[1]``     ``scan_out[1]``     ``u_target1``, top ``core_clk`` segment
2       ``scan_in[2]``     ``scan_out[2]``     26 ADC capture registers (falling edge),
                                               ``u_target2``, top ``core_clk`` segment
3       ``scan_in[3]``     ``scan_out[3]``     ``spi_sck`` segment, lockup latch,
                                               ``adc_dco`` segment, lockup latch,
                                               ``u_target3``, top ``core_clk`` segment
======  =================  ==================  ===============================================

The partition's own chain holds 1,969 scan flops (record 027). The banks and
tables are not in the chains. ``scan_en`` drives the test enable of every clock gate, and
``test_mode`` replaces every generated reset with the ``rst_n`` pad.

In shift ``test_mode`` and ``scan_en`` are 1 and the tester holds ``rst_n`` high. The
clock muxes drive every tree from the ``core_clk`` pad, which the tester clocks at 40 ns
(25 MHz). Tester timing against its ``core_clk`` edge at the pads:

=============================================  ==========================================
Pins                                           Tester timing in shift
=============================================  ==========================================
``scan_in[3:0]``                               changed 0 to 10 ns after the edge
``scan_out[3:0]``                              strobed on the same budget
ADC lanes, ``adc_dco``, SPI inputs             changed 5 to 10 ns after the edge
DAC lanes, ``spi_miso``                        strobed on the scan budget, 0 to 10 ns
=============================================  ==========================================

The functional inputs wait 5 ns because no register takes them while ``scan_en`` is 1, and
an earlier change would need about 5 ns of hold delay on ``spi_mosi`` and ``spi_cs_n``.
Their registers sit that far behind the ``core_clk`` pad in shift, and such a delay would
spend the 2 ns window in which both must reach those registers in operation. The top
repairs shift hold in a session of its own after the clock tree, since the tree stage
repairs func only. That session adds delay on the scan inputs, whose first registers sit
up to 2.3 ns behind the pad's edge, and on the crossings, which shift times within one
clock.

Release 2.0 partition change
----------------------------

Release 2.0 keeps every pin and port budget of release 1.1 at the chip pins and at the
partition's ports. The function at the pins is that of release 1.1, cycle for cycle, except
that a COMMIT whose W' is 2^31 or more waits W' samples (release 1.x took it on the next
sample). The partition's ``par_data[32]`` carries, with ``par_commit``, the mark of a
commit index 2^31 or more ahead, which a top must drive (Peregrine-TEG specification,
section "Partition ports"). A partition whose bit 32 is left at 0 with the commit index
takes such a commit on its next sample, as in release 1.1.

Inside the partition the banks are read only where the delay window enters them, and the
data registers of the sample pipeline are clocked only with a sample (Peregrine-TEG
specification, sections "Bank reads" and "Register clocks"). This lengthens the clock
latency behind the pin, which is given with the partition's clock above, and the top's
register taps follow it. The power of both levels is given under "Status". STATUS[20]
SEQ_HELD is part of the RTL.

Release 1.1 register change
---------------------------

Release 1.1 adds one status bit and changes nothing else at the pins or in the layout's
structure. STATUS[20] SEQ_HELD reads 1 while a PLAY written after STOP waits for a commit
that the stopped play issued, which can take up to 2^32 - 1 samples (about 43 s at 100 MSPS).
SEQ_PLAYING reads 1 throughout, as in release 1.0, so host software that waits for play
should test SEQ_HELD as well and either wait or write STOP. Release 1.0 reads 0 in that
bit, so software written for 1.1 runs on 1.0 as if no PLAY were ever held. Timing and
behaviour of every other register, the SPI port and the data path are those of release
1.0 (Peregrine-TEG interface, sections "Registers", "Held PLAY" and "Requests that
meet").

The change is eight cells in front of one read data register, added by an ECO on release
1.0's routed chip (``make seq-held`` at commit d08cc10). Ports, pins, outline, clock tree, scan chains,
placement and the partitions are those of release 1.0, and the frozen check of the ECO's
sign-off holds them.

Hand-off
--------

``make handoff`` collects the views of both levels into ``build/handoff/``, one folder per
level, and checks that they agree on macros and pins. ``HANDOFF_RUN`` must name the run
that made the databases. ``MANIFEST.txt`` gives that run and the commit, and the source,
size and checksum of every file. The hand-off of record 028 holds:

- the layout (GDS) of the whole die, with the pad ring, bond pads, seal ring, fill and the
  four partitions merged
- the netlist, constraints by mode and LEF of each level, with Liberty and parasitics
  (SPEF) per corner
- the pinout (Peregrine-TEG pinout) and the per-lane skew table, over both data edges of
  each lane with the range of each edge, at both corners

The kit's extraction rules hold a single RC corner. The typical SPEF of each level is that
extraction. The slow and fast files carry its resistance and coupling unchanged, with every
capacitance scaled by 1.12 and 0.88 through ``*C_UNIT``, so they are not extractions at
corners of their own. The chip's SPEF holds the top's nets with each partition read as its
abstract, and the chip's Liberty views are timed over the partition's Liberty views, so
the manifest marks them as estimates.

The constraints in the hand-off describe the built design as they stand and read without
any other file. Every clock is propagated and no register carries a latency of its own, so
the built trees give every arrival. Until the tree is built the flow adds a clock model
(``flow/teg_chip/clock_model.sdc``, ``flow/teg_target/clock_model.sdc``), which stays out of
the hand-off. The partition's constraints count its port budgets from the register nearest
the mean clock arrival, which a helper of the sign-off installation finds on the tree. The
hand-off copy names that register instead, as found on the routed partition at the slow
corner by ``scripts/handoff/target_sdc.tcl``. ``make handoff`` reads the chip's functional
constraints alone with the delivered netlist and SPEF, at the slow and fast corners, and
compares the slacks on the DAC, ADC and SPI ports with sign-off's.

The chip flow reads the partition's LEF and Liberty from ``build/teg_target/views`` and
another set can be given with ``CHIP_VIEWS``. Its GDS takes the partition's filled ECO
layout.

What was checked
----------------

- The partition of record 028 passed its release sign-off (SIGNOFF PASS with
  ``--release``, 29 checks), with setup +0.104 ns and hold +0.101 ns at 8.5 ns, 36.5 mW
  at the typical corner and a static IR drop of 0.03%. Its DRC ran the kit's main rules,
  and its LVS and antenna checks passed.
- The chip of record 028 passed its release sign-off (SIGNOFF PASS, 31 checks). Slack was met in
  both modes at the slow, typical and fast corners (setup +0.075 ns, hold +0.099 ns), no
  pin is over its capacitance limit in either mode, and the shift port skew of
  ``core_clk`` is 0.722 ns against 1.2 ns. Its DRC ran the kit's main and density rules,
  and its LVS compared the top and found the partition inside clean by the partition's
  release run.
- Static IR drop at the top was 0.52% (VDD) and 0.46% (VSS), and the chip drew 272.9 mW
  at the typical corner, each with the partitions at 40.7 mW (record 028).
- Our own checks on the record 028 layout passed, each with its bad case failing: the
  empty keep-out, utilisation (52.60%), clock insertion and skew over all levels, per-lane
  skew, flat timing across both levels, the scan shift simulation through every chain, the
  netlist check (partition east block at 59.9%), the floorplan and the four-state reset
  simulation.
- The ``adc_dco`` port registers lie within 0.060 ns of their mean at both corners
  (record 027), inside the specification's 0.15 ns. Our own script reads the Metal2
  window at (2000, 2000) to (2800, 2800) um at 26.62% on that layout.

What was not checked or failed
------------------------------

- Sign-off's DRC of the chip leaves out the kit's extra rules, which did not finish on the
  whole die, and its release runs leave them out above 10,000 cells. ``make
  check-top-metal`` runs them, with the main deck's recommended rules, on a copy of the
  chip's GDS that keeps only the top metals, and found no marker there in record 043. The
  partition's plain sign-off run on the final, refilled layout of record 027 ran them and
  passed, and so did that of record 028. Its first run in record 027 had found 38 Metal2 fill spacing markers (M2Fil.b),
  and the fill then learned to drop any square nearer than 0.42 um to another. Our own
  spacing check reads no such marker in the chip's fill.
- The chip's own grid current density was checked on record 028 (worst 48.2% of the
  limit, Metal1), and the partition's (10.7%).
- The top's IR and power figures count each partition at 40.7 mW, the figure of record
  012, while the partition of record 028 draws 36.5 mW, so they are estimates.
- The board loads of 10 pF (DAC lanes, ``dac_clk``) and 5 pF (``spi_miso``,
  ``scan_out``) are above the output pads' Liberty capacitance limit, whose tables reach
  30 pF. Sign-off excuses those pad pins for that reason.
- Sign-off did not count 1,365 Pad.fR markers where a bond pad meets its I/O cell, inside
  cells that it treats as black boxes (record 027).
- No test reaches the TX FIFO overflow flag (record 024), and the same two TX FIFO mutants
  survive in record 028. So do a clock gate's test enable tied low at the chip, and at the
  partition its output gate held open (record 029) and bit 23 of the sample count. Both
  levels clear the mutant bars.

Status
------

Release 1.0 was signed off on the layouts of record 028. Release 1.1 (the SEQ_HELD bit) is
signed off on the layouts of record 033, built by one ``make signoff`` from an empty
folder: ``signoff run --release`` gave SIGNOFF PASS for the partition, for release 1.0's
pinned chip and for the ECO, and every own check and its bad case passed on release 1.0
and on the ECO. The hand-off of release 1.1 holds the ECO's chip and the partition of
release 1.0.

Release 2.0 is not yet signed off as a release. On the stage-by-stage build of run record
043 its partition gives SIGNOFF PASS at 29.30 mW, and its chip, built on that partition,
gives SIGNOFF PASS at 227.67 mW. Both figures are at the typical corner on the workload.
Release 1.1 draws 36.47 mW in its partition and 256.00 mW in its chip with the partitions
at their own figure (run record 034). Every own check and its bad case passed on the
layouts of record 043. One ``make signoff`` from an empty folder, the release runs and the
hand-off of release 2.0 are still to come.
