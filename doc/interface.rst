Peregrine-TEG interface
=======================

Peregrine-TEG takes the I/Q stream of a dual ADC, makes four delayed, Doppler-shifted and
scaled echoes of it and sends their sum to a dual DAC. The host programs it over an SPI
port. What is seen at its ports and in its registers is specified below, fully enough to
verify the chip from. The arithmetic of the data path, which fixes every DAC
code bit for bit, is in the specification (Peregrine-TEG specification, sections "Data
path arithmetic" and "Trajectory"). Times are at the chip pins.

Data stream
-----------

The ADC delivers I and Q as 12-bit two's complement words with one overrange bit each,
changing 0.5 to 4.5 ns after each rising edge of ``adc_dco``. The chip samples every
``adc_dco`` period while the stream runs. We call the n-th captured ADC word after a
stream start sample n (the first is sample 0).

The DAC receives I and Q as 12-bit two's complement words on ``dac_i`` and ``dac_q``,
with ``dac_clk``, the inverted ``adc_dco`` delayed by about 1.3 ns. The DAC takes the
words on the rising edge of ``dac_clk``. Output k is the echo sum for sample k. The
chip drives code 0 on both lanes until output 0 is due, during every reset (a soft reset
from at most the fifth ``adc_dco`` edge after the CONTROL write takes effect, with outputs
of the old stream until then), and on a TX underrun.

Output k leaves the DAC pins exactly ``L_tx + k`` ``adc_dco`` periods after the stream
start, whatever the phase between ``core_clk`` and ``adc_dco``. The pin-to-pin latency is
therefore a constant number of ``adc_dco`` periods. At the minimum programmed delay
(N = 2, mu = 0) an impulse at the ADC pins in sample j reappears in output j + 2, and
the chip holds that latency to at most 36 periods. The chip bench measured 27 periods
(records 020 and 025).

Supported rates:

========================  =====================  ==============================
Clock                     Range                  Note
========================  =====================  ==============================
``core_clk``              117.6 MHz              from the tester or board
``adc_dco``               10 to 100 MHz          asynchronous to ``core_clk``
``spi_sck``               up to 25 MHz           runs only while ``spi_cs_n`` is low
========================  =====================  ==============================

Ports
-----

=================  ====  =====================================================
Port               Dir   Function
=================  ====  =====================================================
``adc_i[11:0]``    in    ADC I word, two's complement
``adc_i_ovr``      in    ADC I overrange
``adc_q[11:0]``    in    ADC Q word
``adc_q_ovr``      in    ADC Q overrange
``adc_dco``        in    ADC data clock
``dac_i[11:0]``    out   DAC I word, two's complement
``dac_q[11:0]``    out   DAC Q word
``dac_clk``        out   DAC clock, inverted ``adc_dco`` with a fixed delay
``core_clk``       in    core clock, 117.6 MHz
``rst_n``          in    chip reset, active low, asynchronous
``spi_sck``        in    SPI clock, mode 0
``spi_cs_n``       in    SPI chip select, active low
``spi_mosi``       in    SPI data in
``spi_miso``       out   SPI data out, 0 outside read data and while ``spi_cs_n``
                         is high
``test_mode``      in    0 in operation, 1 selects scan and bypasses generated resets
``scan_en``        in    0 in operation, 1 shifts the scan chains
``scan_in[3:0]``   in    scan chain inputs (0 in operation)
``scan_out[3:0]``  out   scan chain outputs (0 while ``scan_en`` is 0)
=================  ====  =====================================================

``test_mode`` and ``scan_en`` must be low in operation. The supply pads are listed in
the specification (Peregrine-TEG specification, section "Pad ring and pinout").

Resets
------

Every reset ends in a stream start (see below). Configuration registers survive the two
soft resets. A port whose logic is in reset accepts no transfer, so ADC words are not
written and SPI accesses are refused as stated.

========================  ================================  ===================================
Reset                     Clears                            Keeps
========================  ================================  ===================================
chip (``rst_n``)          everything: registers to their    the contents of the two sequencer
                          reset values, status, counters,   tables (which are not initialised
                          target parameters and trajectory  and must be loaded before PLAY)
                          state, FIFOs, sequencer
core (CONTROL[0])         RX core side, partitions by       registers, status flags, overrange
                          flush, summer, both FIFOs on      counters, target parameters and
                          both sides, sequencer (stopped),  trajectory state, table contents
                          ``SAMPLE_INDEX``
converter (CONTROL[1])    ADC capture, TX launch, both      registers, status flags, overrange
                          FIFOs on both sides, stream-go.   counters, target parameters and
                          In ``core_clk`` it flushes the    trajectory state, table contents
                          partitions, stops the sequencer
                          and clears ``SAMPLE_INDEX``
                          like a core reset
========================  ================================  ===================================

Flush clears each partition's write pointer, fill counter, valid pipeline, sample
counter, pending commit and the marks of fields written since the last commit. Target
parameters (gain, enable, rate, acceleration, frequency, ramp) and the trajectory state
(delay and phase) are kept, so a table loaded after a soft reset continues from the
delay and phase that each target had reached.

Lengths:

- ``rst_n`` must be held low for at least 500 ns with ``core_clk`` and ``adc_dco``
  running. It asserts at once and is released by a synchroniser in each clock. The
  host waits 1 us after ``rst_n`` rises before its first SPI frame.
- A write of 1 to CONTROL[1] starts a self-timed converter reset pulse of 32
  ``core_clk`` cycles (272 ns), which covers two periods of the slowest ``adc_dco``.
  A write of 1 to CONTROL[0] starts a core reset pulse of 128 ``core_clk`` cycles
  (1.09 us). It is longer than the shortest gap between the CONTROL write and the
  request of a read on edge 15 of the next frame (about 0.74 us at 25 MHz, 100 ns with
  ``spi_cs_n`` high and 16 edges), so a read sent at once is refused and flagged. A
  write sent at once is performed, since its request on edge 47 comes after the pulse.
  The pulse starts within two ``core_clk`` cycles of the cycle in which the CONTROL
  write takes effect. A chip reset is followed by the same 128-cycle core reset. A write
  of both bits gives one 128-cycle pulse that is both resets. A converter reset written
  while its pulse runs starts the pulse again. A core reset cannot be written while one
  runs, because the SPI access is refused.

Stream start, after every reset:

1. The core side holds the partition input idle and asserts flush.
2. Both FIFOs are held empty on both sides for 32 more ``core_clk`` cycles, longer than
   the partitions' and summer's pipelines.
3. Stream-go crosses into ``adc_dco`` through a two-flop synchroniser. In the
   ``adc_dco`` cycle in which it arrives, the RX side writes sample 0 and the TX side
   starts to count ``L_tx``.

ADC words that arrive before that cycle are dropped. The stream then runs until the
next reset.

SPI port
--------

The SPI port is mode 0 (``spi_sck`` idles low, data are sampled on its rising edge),
MSB first, at up to 25 MHz. A frame starts when ``spi_cs_n`` falls and holds:

==========  ================  ==============================================
Edges       Host sends        Meaning
==========  ================  ==============================================
0           R                 1 for a read, 0 for a write
1 to 15     A[14:0]           register word address
16 to 47    D[31:0]           write data (write frame)
16 to 23    dummy             read frame: eight clocks for the read to complete
24 to 55    (MISO D[31:0])    read frame: data returned by the chip
==========  ================  ==============================================

Edges are counted from 0 at the first rising edge of ``spi_sck`` after ``spi_cs_n``
falls. The chip changes ``spi_miso`` on rising edges of ``spi_sck`` and when ``spi_cs_n``
rises. Read bit 31 is driven from edge 23 and bit i from edge 54 - i, so the host samples
bit i on edge 55 - i. A read is requested on edge 15 and a write on edge 47, and a write
is performed even if ``spi_cs_n`` rises at once after that edge. A frame cut short before
edge 47 (write) or edge 15 (read) performs no access. Extra clocks are ignored.
``spi_cs_n`` must stay high for at least 100 ns between frames, and a new frame may start
at once after a write frame.

An access takes effect 3 to 5 ``core_clk`` cycles after its request edge (edge 15 or 47).
Where that window overlaps the window in which a sample counts (see SAMPLE_INDEX), the
order of the access and the sample is free.

An access during a core reset is refused. A write is dropped, a read returns 0, and
STATUS.SPI_REFUSED is set. During a converter reset accesses are served. During a chip
reset the SPI port is held in reset and no frame may be sent.

Every access is performed in ``core_clk``, which must run. An access sent while it is
stopped is performed once it runs again, and a read whose data bits leave before that
returns 0. Only one access may be sent while ``core_clk`` is stopped. A second one is
lost together with the first.

Reads of unused addresses return 0, and writes to them or to read-only registers are
ignored. A write of RX_OFFSET or SUM_SHIFT applies to I and Q together from one sample
on. Samples whose ``adc_dco`` write edge comes more than 16 ``core_clk`` cycles before
edge 47 of the write frame keep the old value, and samples written more than 3 cycles
after it take the new one. SUM_SHIFT acts at the summer, so it can reach samples written
before the access. Within that span the sample is not defined, and a host that needs a
clean change stops the targets or uses a soft reset.

Registers
---------

All registers are 32 bits wide, at word addresses. Reserved bits read 0.

======  ===============  ======  ===========  ============================================
Addr    Name             Access  Reset        Content
======  ===============  ======  ===========  ============================================
0x000   ID               RO      0x54454731   "TEG1"
0x001   CONTROL          W       \-           [0] core reset, [1] converter reset,
                                              reads 0
0x002   STATUS           RO/W1C  0            sticky flags and live state, below
0x003   OVR_COUNT        RO/W    0            [15:0] I and [31:16] Q overrange samples
                                              passed to the targets, each saturating
                                              at 0xFFFF. Any write clears both
0x004   RX_OFFSET        RW      0            [15:0] I and [31:16] Q DC offset,
                                              two's complement, in 16-bit sample units
0x005   SUM_SHIFT        RW      0            [2:0] summer shift, 0 to 6 (7 acts as 6)
0x006   SAMPLE_INDEX     RO      0            samples passed to the targets since the
                                              stream start, modulo 2^32. Sample k
                                              counts from 4 to 6 ``core_clk`` cycles
                                              after the ``adc_dco`` edge that writes it
0x010   SEQ_CONTROL      RW/W    0            [0] PLAY, [1] STOP, [2] ARM (write 1,
                                              read 0), [4] PLAY_TABLE (RW)
0x011   SEQ_START        RW      0            sample index at which play starts
0x012   SEQ_POSITION     RO      0            [7:0] entry, [8] table being played
0x013   TABLE_ADDR       RW      0            [8] table, [7:0] entry
0x014   TABLE_DATA_LO    RW      0            entry bits [31:0] for the next write
0x015   TABLE_DATA_HI    W       \-           entry bits [63:32]. The write stores
                                              {HI, LO} at TABLE_ADDR. Reads 0
======  ===============  ======  ===========  ============================================

STATUS bits. Sticky bits are set by the event and cleared by writing 1 to them.

=======  =================  ======  ==============================================
Bit      Name               Kind    Set when
=======  =================  ======  ==============================================
0        I_OVR              sticky  a sample passed to the targets had its I
                                    overrange bit set
1        Q_OVR              sticky  the same for Q
2        RX_OVERFLOW        sticky  the RX FIFO was full when a word arrived
3        TX_UNDERRUN        sticky  the TX FIFO was empty when an output was due
4        TX_OVERFLOW        sticky  the TX FIFO was full when an output arrived
5        SPI_REFUSED        sticky  an SPI access came during a core reset
6        TABLE_REFUSED      sticky  a table write addressed the playing table
7        SEGMENT_SHORT      sticky  a segment was lengthened (see Sequencer)
8        LATE_START         sticky  PLAY came after the stream passed SEQ_START
12..15   HAZARD[3:0]        sticky  target t output a sample with a clamped or
                                    saturated delay
16       STREAM_RUNNING     live    SAMPLE_INDEX has counted sample 0 and no reset
                                    has taken effect since
17       SEQ_PLAYING        live    the sequencer is playing
18       SEQ_TABLE          live    the table being played (or last played)
19       SEQ_ARMED          live    the other table is armed for a swap
20       SEQ_HELD           live    a PLAY is held (see "Held PLAY"), from
                                    release 1.1. Reads 0 in release 1.0
=======  =================  ======  ==============================================

RX_OVERFLOW, TX_UNDERRUN and TX_OVERFLOW never occur while both clocks run in their
ranges. With ``core_clk`` stopped in mid-stream, the RX FIFO fills and the TX FIFO runs
empty. TX_OVERFLOW would need the core to write faster than ``adc_dco`` reads, which no
clock setting in range gives. On a TX underrun the DAC gets code 0 for
that output, and on an overflow the arriving word is dropped. The stream is not
realigned until the next reset.

Sequencer
---------

Targets are programmed only through the sequencer. Each of the two tables holds 256
entries of 64 bits:

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
[63:60]    opcode      0 END, 1 SET, 2 COMMIT, 3 JUMP, and 4 to 15 act as END
[59:56]    mask        bit t selects target t (``u_target<t>``)
[55:52]    field       SET only: target field, below
[51:48]    \-          0
[47:0]     value       the field's value (SET), the count W in [31:0]
                       (COMMIT), the entry to continue at in [7:0] (JUMP)
=========  ==========  ====================================================

Bits that an entry's opcode or field does not use are ignored.

Target fields (formats in the specification's "Trajectory" section):

=====  ===========  ================================================
Code   Field        Value
=====  ===========  ================================================
0      DELAY        top 48 bits of the 64-bit delay, LSB 2^-37 sample
1      RATE         48-bit signed, LSB 2^-53 sample per sample
2      ACCEL        48-bit signed, LSB 2^-69 sample per sample squared
3      PHASE        top 48 bits of the 64-bit phase, LSB 2^-48 cycle
4      FREQ         48-bit signed, LSB 2^-48 cycle per sample
5      RAMP         48-bit signed, LSB 2^-64 cycle per sample squared
6      GAIN         [15:0] unsigned, 0x8000 is 1.0
7      ENABLE       [0] 1 enables the target's output
8-15   \-           ignored
=====  ===========  ================================================

Reset values of a target: delay 2.0 samples, phase 0, all rates 0, gain 0, disabled.

Play. A write of PLAY starts, at entry 0, the table that PLAY_TABLE selects after that
write (PLAY while playing is ignored, STOP wins over PLAY in the same write, and an ARM in
the same write as PLAY is ignored). The sequencer counts as playing from the PLAY write
on. Play normally starts in the cycle of that write. It is held instead while a commit
issued before a STOP is still outstanding (see "Held PLAY" below). At the start the
sequencer takes SEQ_START as its reference sample index c and waits until the stream has
passed sample c. If the stream had already passed it when play starts, c is SAMPLE_INDEX
at the start and LATE_START is set. SEQ_START counts as passed when
SEQ_START - SAMPLE_INDEX, modulo 2^32, is 2^31 or more. The sequencer then executes
entries:

- SET writes the value to the field of each masked target. The write is held in the
  target until its next commit.
- COMMIT loads, in each masked target, exactly the fields written since that target's
  previous commit. They take effect at sample c + W' (modulo 2^32), which becomes the
  new c: that sample is the first one processed with the new values. W' is W, or
  ``2 * E + 16`` when W is smaller, where E counts the entries executed since the
  previous COMMIT (or since PLAY), this COMMIT included. A lengthened segment sets
  SEGMENT_SHORT. The sequencer executes no further entry until sample c has passed. Every
  W from 0 to 2^32 - 1 is waited out in full, so one COMMIT can hold a segment for up to
  2^32 - 1 samples (about 43 s at 100 MSPS and 7.2 min at 10 MSPS).
- JUMP continues at the given entry of the same table.
- END stops the sequencer, unless the other table is armed: it then swaps to the other
  table, continues at its entry 0 and clears the arm. E runs on across the swap, and
  the END that swaps counts in it. A swap leaves PLAY_TABLE as the host wrote it.
- After entry 255 the sequencer continues at entry 0 of the same table.

SEQ_POSITION gives the next entry to be executed and the table being played. When play
ends at an END, it holds that END's entry and table.

Samples never outnumber ``core_clk`` cycles, so ``2 * E + 16`` samples always give the
sequencer time for its entries, and every commit lands on the sample that the table
states, independent of the phase between the clocks. A table of SETs, COMMIT 0 and END
programs static targets. Its commit comes as early as the rule allows, and
SEGMENT_SHORT is set.

ARM written while playing arms the table that is not playing, and ARM written while
stopped is ignored. STOP ends play at once and clears the arm. A commit already issued still
takes effect at its sample, and it stays outstanding until the stream has passed that
sample. Every reset stops the sequencer, clears the arm and drops the outstanding
commit, which flush also clears in the targets. SEQ_POSITION and SEQ_TABLE keep their
values through STOP and the soft resets, and a chip reset clears them.

Held PLAY. Let c' be the sample of a commit that is still outstanding after a STOP. A
PLAY written before the stream has passed c' is held, so that this commit cannot load
a SET of the new play. While the PLAY is held the sequencer counts as playing, but it
reads no entry and nothing reaches the targets:

- SEQ_PLAYING reads 1, and SEQ_POSITION reads entry 0 of the table that PLAY_TABLE
  selected at the PLAY write.
- From release 1.1, SEQ_HELD reads 1. It rises in the core cycle after the PLAY write,
  stays 1 up to and including the cycle in which play starts, and is 0 from the next
  cycle. A PLAY that starts at once never sets it, so the host can tell a held PLAY from
  play and either wait or write STOP.
- Writes to that table are refused.
- A further PLAY is ignored, and ARM arms the other table.
- STOP cancels the held PLAY, and so does every reset.

Play starts in the core cycle after the first one in which SAMPLE_INDEX reads c' + 1
(modulo 2^32), however far ahead c' lay. SAMPLE_INDEX is then c' + 1 or c' + 2, depending
on the phase between the clocks. SEQ_START is read at this start, not at the PLAY write,
so a SEQ_START written while the PLAY is held applies to it. A SEQ_START of c' + 2 or later is always
on time, c' or earlier always gives a late start, and c' + 1 can give either. The
outstanding commit loads only what the stopped play wrote, and the SETs of the new play
wait for the new play's own commits.

Table loading. The host writes TABLE_ADDR, then TABLE_DATA_LO and TABLE_DATA_HI for
each entry. The write of TABLE_DATA_HI stores the entry and increments TABLE_ADDR[7:0]
(wrapping within the table). A write to the table being played (from PLAY until play
ends) is refused: nothing is stored, TABLE_ADDR is not incremented, and TABLE_REFUSED
is set. The other table, armed or not, is writable at any time. The tables are not
readable.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - host write to the playing table
     - refused, TABLE_REFUSED set
   * - table write in the cycle of an END that swaps to that table
     - refused, TABLE_REFUSED set, because the table counts as playing from that cycle
   * - ARM while playing or held / while stopped
     - arms the other table / ignored
   * - PLAY and STOP in one write
     - STOP
   * - PLAY, STOP or ARM during a reset or the following stream start
     - dropped (the sequencer stays stopped)
   * - PLAY while playing or held
     - ignored
   * - PLAY after STOP while a commit issued before the STOP has not yet taken effect
     - held. Play starts in the core cycle after SAMPLE_INDEX first reads c' + 1,
       past the commit's sample c', so that commit loads no SET of the new play. SEQ_START is
       read then and is on time from c' + 2 on
   * - STOP while a PLAY is held
     - the held PLAY is cancelled, and SEQ_HELD (release 1.1) is 0 from the cycle after
       the STOP write
   * - reset while a PLAY is held
     - the held PLAY and the outstanding commit are dropped, and SEQ_HELD (release 1.1)
       is 0 from the first cycle of the reset pulse (see "Resets")
   * - PLAY written in the core cycle in which SAMPLE_INDEX first reads c' + 1
     - held for one cycle, and play starts in the next cycle. SEQ_HELD (release 1.1)
       reads 1 in that one cycle only
   * - STATUS read in the cycle in which a held PLAY starts play (release 1.1)
     - SEQ_HELD and SEQ_PLAYING both read 1. A read one cycle later gives SEQ_HELD 0
   * - STATUS read after the PLAY write that is held (release 1.1)
     - SEQ_HELD reads 1, since an SPI access always lands at least one core cycle after
       the previous one
   * - SEQ_START written while a PLAY is held
     - applies to the held PLAY
   * - SPI access during a core reset
     - refused, SPI_REFUSED set, read returns 0
   * - SPI access during a converter reset
     - served
   * - committed delay below 2 or above 2045
     - clamped to 2 or 2045 with mu = 0, HAZARD
   * - trajectory runs past 0 or 2048 samples
     - saturates and holds with HAZARD until a new delay is committed
   * - TX FIFO empty when an output is due
     - code 0 for that output, TX_UNDERRUN
   * - TX or RX FIFO full when a word arrives
     - word dropped, TX_OVERFLOW or RX_OVERFLOW
   * - segment shorter than its entries need
     - lengthened to ``2 * E + 16``, SEGMENT_SHORT
   * - status event in the cycle of a W1C
     - the flag stays set
