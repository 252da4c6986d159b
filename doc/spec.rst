Peregrine-TEG specification
===========================

Design
------

Peregrine-TEG is the target echo generator of a radar test set. It takes the I/Q stream of a
dual ADC, delays it, shifts its Doppler and scales it once for each of four moving targets,
and sums the four echoes into a dual DAC. The stream runs at up to 100 MSPS on the
converter clock ``adc_dco``, and the processing runs on ``core_clk`` at 117.6 MHz.

The chip has two levels. The partition ``teg_target`` holds one target. It is hardened once
and placed four times as ``u_target0`` to ``u_target3``. The top level ``teg_chip`` is the
whole die with its pad ring. It holds receive capture, the target summer, transmit launch,
the clock crossings, the SPI register port and the sequencer that programs the targets.

============  ==========  ===========================  ====================================
Level         Instances   Cells (estimate)             Macros
============  ==========  ===========================  ====================================
teg_target    4           17,000 each                  4 RM_IHPSG13_2P_512x32_c2_bm_bist
teg_chip      1           14,000 of its own            2 RM_IHPSG13_1P_256x64_c2_bm_bist
============  ==========  ===========================  ====================================

The partition contains these units:

- ``teg_trajectory`` runs the delay and phase recursions and holds the shadow and active
  target parameters.
- ``teg_delay_line`` holds the write pointer, the hazard logic, the four bank wrappers
  (``teg_bank``), the read registers and the rotate.
- ``teg_farrow`` applies the fractional delay.
- ``teg_nco`` and ``teg_mixer`` apply Doppler and gain.

The top contains the pad ring, ``teg_rx``, a dual-clock FIFO (``teg_cdc_fifo``) used once in
each direction, ``teg_summer``, ``teg_tx``, ``teg_spi``, ``teg_regs``, ``teg_stream`` (the
stream restart after a reset) and ``teg_sequencer`` with its two tables (``teg_table``).
SRAMs, clock gates, clock muxes, the fixed clock delay and synchronisers sit behind wrappers
(``teg_bank``, ``teg_table``, ``teg_clock_gate``, ``teg_clock_mux``, ``teg_clock_delay``,
``teg_sync``, ``teg_reset_sync``).

The fractional-delay width ``FRAC_W`` is the one sizing parameter. It lives in ``teg_pkg``
and is 8. The plan gave 10 and allowed 8 to 14 after trial synthesis. We took 8 because the
trial runs at 8 and 10 (run record "teg_target: first placement of the real RTL") gave the
fewer cells at 8. Throughput does not depend on it. A partition takes no parameter override
at its instance, so all four are the same hard macro.

The interface note (Peregrine-TEG interface) specifies what is seen at the ports and in
the registers, and the sections below give the design behind it.

Data path
---------

The ADC delivers 12-bit I and Q words with an overrange bit each. ``teg_rx`` captures the
26 bits at the west pads and writes them as one word into the RX FIFO. On the core side the
word is aligned to 16 bits, the DC offset is subtracted and the result saturates, as given
in "Data path arithmetic". The overrange bits travel with their sample into ``core_clk``,
where they set the sticky flags and count. The offset register therefore never crosses a
clock boundary.

The core side broadcasts ``in_valid``, ``in_i`` and ``in_q`` to the four partitions in the
same cycle, so the targets stay in lockstep. The core pipeline advances on every
``core_clk`` cycle and carries a valid bit. It never stalls, so its latency in core cycles
is fixed, and at most one sample enters the partitions per core cycle.

Inside a partition every valid sample k goes through these steps:

1. Sample k is written to the delay line (section "Delay line and hazard window").
2. The trajectory supplies the delay d and phase p for sample k and then steps (section
   "Trajectory").
3. The address stage splits d into the integer delay N and the fraction mu, reads the four
   samples of the cubic window and registers them at the SRAM pins.
4. The read data are rotated into window order and the Farrow interpolator forms the
   18-bit output for I and Q.
5. The NCO looks up the phasor for p and the mixer applies it and the gain. The partition
   outputs 16-bit I and Q with ``out_valid`` and the per-sample ``hazard`` flag.

``teg_summer`` adds the four targets, shifts and saturates them to 12-bit DAC codes. The TX
FIFO carries the codes into ``adc_dco``, and ``teg_tx`` launches them at the east pads.

At 100 MSPS one delay unit is one sample, or 1.5 m of range, and the 2,048-sample delay
line covers about 3 km. The target formats then give these steps:

=====================  =============================  ===========================
Field                  LSB                            At 100 MSPS
=====================  =============================  ===========================
RATE                   2^-53 sample per sample        1.7e-8 m/s
ACCEL                  2^-69 sample per sample²       2.5e-5 m/s²
FREQ                   2^-48 cycle per sample         3.6e-7 Hz
RAMP                   2^-64 cycle per sample²        5.4e-4 Hz/s
=====================  =============================  ===========================

The 64-bit rate register holds at most 2^-6 sample per sample (about 2.3e6 m/s), even when
the acceleration runs on, so the delay never moves by a whole sample in one step. The
address stage relies on this (section "Delay line and hazard window").

Partition ports
~~~~~~~~~~~~~~~

====================  ===  =====  ======  ====================================================
Port                  Dir  Width  Edge    Function
====================  ===  =====  ======  ====================================================
``core_clk``          in   1      east    clock, pin in the middle of the edge
``rst_n``             in   1      east    chip reset, synchronised to ``core_clk`` at the top
``in_valid``          in   1      west    sample valid
``in_i``, ``in_q``    in   16     west    input sample
``flush``             in   1      west    stream restart (section "Resets")
``par_sel``           in   1      east    this target is addressed
``par_wr``            in   1      east    write ``par_data`` to shadow field ``par_field``
``par_field``         in   4      east    field code as in the table entry
``par_data``          in   48     east    field value, or commit index in bits 31:0 and in
                                          bit 32 a mark for an index 2^31 or more ahead
``par_commit``        in   1      east    commit at the sample index on ``par_data[31:0]``
``out_valid``         out  1      east    output valid
``out_i``, ``out_q``  out  16     east    output sample, read with ``out_valid``
``hazard``            out  1      east    output sample used a clamped or saturated delay
``test_mode``         in   1      west    scan mode
``scan_en``           in   1      west    scan shift enable
``scan_in``           in   1      west    partition chain input
``scan_out``          out  1      east    partition chain output
====================  ===  =====  ======  ====================================================

Trajectory
----------

Each target keeps a delay recursion and a phase recursion. Both step once for every
valid sample, after the sample has used the current values.

=========  =====================  ================  ==========================
Register   Width                  LSB               Loaded from (48-bit value)
=========  =====================  ================  ==========================
d          64, unsigned           2^-53 sample      DELAY, as d = value << 16
v          64, signed             2^-69 sample      RATE, as v = value << 16
a          48, signed             2^-69 sample      ACCEL
p          64, unsigned           2^-64 cycle       PHASE, as p = value << 16
f          64, signed             2^-64 cycle       FREQ, as f = value << 16
r          48, signed             2^-64 cycle       RAMP
g          16, unsigned           2^-15             GAIN[15:0]
en         1                                        ENABLE[0]
=========  =====================  ================  ==========================

For every valid sample k, in this order:

1. If a commit takes effect at sample k, every field written since the previous commit
   is loaded as in the table, and the marks are cleared. A loaded delay clears the
   saturation hold.
2. Sample k uses d, p, g and en.
3. The state steps:

   - d = d + (v >>> 16), with v >>> 16 sign-extended to 64 bits. If the sum leaves the
     range 0 to 2^64 - 1, d saturates to that end and the saturation hold is set.
     While the hold is set, d does not change.
   - v = v + a (a sign-extended, 64-bit wrap-around).
   - p = p + f (modulo 2^64).
   - f = f + r (r sign-extended, 64-bit wrap-around).

Delay use. N = d[63:53] and the fraction is d[52:0]. The top FRAC_W bits of the fraction,
d[52:53-FRAC_W], read as an unsigned integer m, give mu = m / 2^FRAC_W. If the hold is
set or N lies outside 2 to 2045, N is clamped to that range, m is 0 and the sample is
flagged on ``hazard``. FRAC_W is 8, so mu has a step of 2^-8 sample.

Data path arithmetic
--------------------

All right shifts are arithmetic (floor). sat(x, b) limits x to the b-bit two's
complement range.

Receive. For each ADC word (a 12-bit two's complement) and offset o (16-bit):
``x = sat((a << 4) - o, 16)``. Samples before the stream start are 0.

Farrow. With b = k - N, the window is x[b+1], x[b], x[b-1], x[b-2]:

::

   C1 = -2 x[b+1] - 3 x[b] + 6 x[b-1] -   x[b-2]
   C2 =  3 x[b+1] - 6 x[b] + 3 x[b-1]
   C3 =  - x[b+1] + 3 x[b] - 3 x[b-1] +   x[b-2]
   h2 = C2 + ((C3 * m) >> FRAC_W)
   h1 = C1 + ((h2 * m) >> FRAC_W)
   h0 = (h1 * m) >> FRAC_W
   y  = x[b] + ((h0 * 10923 + 2^15) >> 16)

These are six times the cubic Lagrange coefficients in mu, and 10923 / 2^16 stands for
1/6. At m = 0 the output is exactly x[b]. y is 18 bits signed and never saturates,
because the cubic overshoots full scale by at most a quarter.

NCO. The phase index is n = p[63:54]. The quarter-wave table holds
``T[i] = round(32767 * sin((i + 0.5) * pi / 512))`` for i = 0 to 255. With q = n[9:8],
i = n[7:0] and ~i = 255 - i:

====  =========  =========
q     cos        sin
====  =========  =========
0     T[~i]      T[i]
1     -T[i]      T[~i]
2     -T[~i]     -T[i]
3     T[i]       -T[~i]
====  =========  =========

Mixer, for the Farrow outputs yi and yq, the phasor (c, s) and gain g:

::

   mi = yi * c - yq * s          mq = yi * s + yq * c
   ri = (mi + 2^14) >> 15        rq = (mq + 2^14) >> 15
   oi = sat((ri * g + 2^14) >> 15, 16)
   oq = sat((rq * g + 2^14) >> 15, 16)

A disabled target outputs oi = oq = 0. Its ``hazard`` still follows its delay.

Summer, for the four targets' outputs and the shift s (0 to 6):

::

   si = oi0 + oi1 + oi2 + oi3
   dac_i = sat((si + 2^(3 + s)) >> (4 + s), 12)

and the same for Q. With s = 0, one target at gain 1.0 and phase 0 returns an ADC word
at its own size, turned by the table's half-step phase offset (the phasor is
(32767, 101), about 0.18 degrees).

Delay line and hazard window
----------------------------

The delay line holds the last 2,048 samples in four two-port banks of 512 x 32 bits. A word
holds one complex sample, with I in bits 15:0 and Q in bits 31:16. Sample k (counted from
the stream start) is written on port A of bank k mod 4 at row (k mod 2048) div 4.

The window for output k is the four samples s to s + 3 with s = k - N - 2 (section "Data
path arithmetic"). Four consecutive samples always lie in four different banks, so one read
on port B of every bank fetches the window. Bank j reads the sample s + ((j - s) mod 4),
so the banks below s mod 4 read one row further on, modulo 512. The read data are
registered at the DOUT pins and rotated by s mod 4 into window order.

The banks have no collision handling, so a bank must never read the row that it writes in
the same cycle. Sample k is written in the cycle in which the window for output k is read.
The written slot holds sample k - 2048 until the write, and the readable samples are k - 2047
to k - 1. With 2 <= N <= 2045 the window k - N - 2 to k - N + 1 lies within them, so it
never touches the written slot. Delays outside that range are clamped as given in "Trajectory", and the
sample is flagged on ``hazard``.

A fill counter is cleared by ``flush`` and counts written samples, saturating at 2048. A
tap whose age (k less its sample index) exceeds the fill count reads zero, so no word left
from an earlier stream or never written reaches the DAC.

Address stage
~~~~~~~~~~~~~

One logic path is fixed to a single core cycle. From the delay register it computes the
next integer delay, subtracts it from the 11-bit write pointer, runs the hazard compare and
forms the four row addresses at the B_ADDR pins. It cannot be pipelined, because the next
window must use the delay of the next sample.

Because the delay moves by less than one sample per step, the next integer delay is N - 1,
N or N + 1. The three candidates are computed beside the 53-bit fraction add, and the add's
carry selects one. The fraction add is the longest part of the path.

Bank reads
~~~~~~~~~~

From release 2.0 a bank is read only where the window needs it. Each bank port has one
enable: port A writes while ``A_MEN`` is high and port B reads while ``B_MEN`` is high, with
``A_WEN`` and ``B_REN`` tied to 1 and ``A_REN`` and ``B_WEN`` tied to 0. The kit's model
accesses a port only while its memory enable is high, so this is the same function as
release 1.x, where each pair of enables was driven by one net.

Let s be the window start of the previous valid sample and s' that of this one. Their
difference, the window step, is s' - s = 1 - (N' - N), where N and N' are the clamped
integer delays that the address stage uses. Outside the cases below, N moves by at most
one from one valid sample to the next, so the step is 0, 1 or 2:

==========  =========  ======================================================
Step        N'         Banks that the window enters
==========  =========  ======================================================
0           N + 1      none
1           N          s mod 4, with sample s + 4
2           N - 1      s mod 4 and (s + 1) mod 4, with samples s + 4 and s + 5
==========  =========  ======================================================

A bank that the window does not enter keeps its word in the read register, and that word is
still the sample that the window needs. A sample in the window is at most 2047 behind the
write pointer, and its register copy was taken when it entered the window.

N moves by at most one outside a commit for these reasons:

- v has its LSB at 2^-69 sample and is 64 bits wide, so v >>> 16 lies between -2^-6 and
  2^-6 sample for every v, whatever the acceleration has made of it. The fraction add
  therefore moves the whole part of d by -1, 0 or +1.
- The clamp to 2 to 2045 is monotone and never widens a difference, so the clamped N moves
  by at most what the whole part moves.
- Saturation sets d to 0 or 2^64 - 1 only from a whole part of 0 or 2047, which clamp to the
  same N as the saturated value. In the hold d does not change.
- A commit of fields other than the delay changes no d.

Only a commit that loads d, a flush and a reset move the window by more. The first valid
sample after a reset or a flush, and the sample at which a committed delay takes effect,
read and capture all four banks.

The trajectory forms the next sample's step beside the fraction add, one candidate for each
choice of the carry, each from the clamped N of that candidate:

=================================  ======================================================
Carry selects                      Next step
=================================  ======================================================
whole part + 1                     0 when 2 <= whole part <= 2044, else 1
whole part                         1
whole part - 1                     2 when 3 <= whole part <= 2045, else 1
saturation, or hold already set    1
=================================  ======================================================

The carry selects one of the three, so the capture decision is one multiplexer behind the
carry. It is never taken from the carry alone. Below 2 and above 2045 the carry moves the
requested whole part while the clamped N stays, and in the saturated hold the carry says
nothing about N at all. The step is registered with the delay.

The bank read enables must not wait for the step, because ``B_MEN`` needs up to 0.97 ns of
setup at the slow corner. They come from registered state only and form a superset of the
banks that the window enters. For a valid sample, bank j is read when any of these holds:

- the sample is the first valid sample after a reset or a flush, or takes a committed delay
  (all four banks),
- j = s mod 4,
- j = (s + 1) mod 4 and the add that formed this sample's delay could borrow. A borrow
  needs a negative rate and a fraction below its magnitude, which is below 2^-6, so the
  trajectory registers the rate's sign bit set and the fraction's top six bits (d[52:47])
  all zero with the delay.

No bank is read between valid samples. The addresses still come from the single-cycle path,
unchanged, and a bank that is read but not entered returns a word that is not captured. The
delay line's unit testbench reads 1.019 banks for each valid sample over its programs
(seed 1), and the chip's workload 1.000, since no target approaches in it. Release 1.x read
four.

Each read register is loaded from its bank only in the cycle after a read in which the
window entered that bank. That decision is registered beside the rotation in the access
cycle and drives the enable of the bank's own clock gate (``teg_clock_gate``, test enable
``scan_en``). Taps before sample 0 of a stream still read as zero through the fill mask.

Register clocks
~~~~~~~~~~~~~~~

From release 2.0 the data registers of the sample pipeline load only when the stage before
holds a valid sample. Stage n (stage 0 being the input registers) is clocked through a clock
gate whose enable is the valid bit of stage n - 1:

====================================================  =======  ============================
Registers                                             Stage    Gate enable
====================================================  =======  ============================
Fraction, phase, gain and enable side registers       1 to 9   valid bit of the stage before
Read registers, one gate for each bank                2        window entered the bank
Farrow coefficients, centre tap and fraction copies   3 to 6   valid bit of the stage before
Farrow result                                         7        stage 6 valid
NCO phasor                                            7        stage 6 valid
Mixer products                                        8        stage 7 valid
Mixer rounding                                        9        stage 8 valid
====================================================  =======  ============================

The I and Q Farrows, the NCO and the mixer each hold their own gates, so every gate sits
with its group. The valid pipeline, the ``hazard`` pipeline, the trajectory's control, the
rotation selects and the output registers stay as in release 1.x. The output registers
already load only with a valid sample, so ``out_i`` and ``out_q`` still hold their sample
until the next ``out_valid``. Every new gate has ``scan_en`` as its test enable.

The gated nets hold 16 to 136 registers each, too few for the tree builder's sink
clustering, so each is split into regions of at most eight sinks and its leaves drive four
to six registers. The partition's tree therefore stops at buf_4 cells, which drew 2.5 mW
less clock power than buf_8 cells on the same placement (run record 035). Because the
gated subtrees are two to five levels deep, the partition's ECO round then gives each
gate's clock pin the delay cell that brings its registers' mean arrival near that of the
ungated registers. The spread of the partition's registers and the banks' advance that
result are given under "``core_clk`` tree".

Bank clocks
~~~~~~~~~~~

Each bank is clocked 0.5 ns ahead of the partition's registers. The read path gains that
time. The bank inputs need it for hold, because at the slow corner their hold time is
0.85 ns (address) to 1.03 ns (data), against about 0.4 ns from a register beside the pin.
Hold cells make up the rest. The budgets below hold for an advance of 0.4 to 0.6 ns, which
the clock tree reports separately for every bank.

SRAM budgets
~~~~~~~~~~~~

Both budgets are taken at the slow corner with the 5% derate.

============================================  ===========
Read, bank clock to capture register          ns
============================================  ===========
Period                                        8.5
Setup uncertainty                             -0.25
Scan-flop setup                               -0.33
Clock to B_DOUT, 6.6 to 6.7 ns derated        -7.0
Left for the B_DOUT wire                      0.92
Bank clock advance                            +0.5
Left for the wire with the advance            1.42
============================================  ===========

============================================  ===========
Address, register to B_ADDR                   ns
============================================  ===========
Period                                        8.5
Setup uncertainty                             -0.25
Bank clock advance                            -0.5
B_ADDR setup (about -0.5 ns, sharp clock)     +0.5
Clock to Q of the launching flop              -0.45
Left for logic and wire, derated              7.8
Left before the 5% derate                     7.4
============================================  ===========

The read registers therefore sit beside the DOUT pins, and the address logic sits between
the bank pairs.

Deterministic latency
---------------------

Both ends of the stream are in ``adc_dco``, and the core side in between is elastic. We
number the ``adc_dco`` rising edges from the edge on which stream-go arrives (section
"Resets"). On that edge the RX side writes sample 0 into the RX FIFO, and the TX side
launches output k on edge ``L_tx + k``. ``L_tx`` is fixed when the RTL is built:

- ``L_tx`` = ceil(0.85 (10 + P) + 2) + 3 periods,

where P is the partition's latency in core cycles, from ``in_valid`` to ``out_valid`` at
its pins, and 0.85 is one core cycle in 100 MHz periods. P is a package constant and must
not exceed 16.

The ADC word of sample j appears at the pins after edge j - 2, is captured on the falling
edge that follows, re-registered on edge j - 1 and written on edge j. At the minimum delay
(N = 2, mu = 0) it returns in output j + 2, launched on edge L_tx + j + 2. The pin-to-pin
latency is therefore L_tx + 4 periods after every reset, whatever the phase between the
clocks. With P = 11, ``L_tx`` is 23 and the latency 27 periods.

``L_tx`` must exceed the worst transit through the core side, which we count at 100 MHz.
Slower ``adc_dco`` rates shorten the transit in periods.

==========================================================  ====================
Worst transit, RX FIFO write to launch                      Time
==========================================================  ====================
RX pointer synchroniser                                     3 core cycles
RX word register, offset and saturation                     2 core cycles
Partition                                                   P core cycles
Summer (input registers, pair sums, total, scale)           4 core cycles
TX FIFO write                                               1 core cycle
TX pointer synchroniser                                     2 periods
Cycle of the RX write                                       1 period
Margin                                                      2 periods
==========================================================  ====================

At the ceiling P = 16 the budget is:

======================================================  =========
Latency at N = 2, P = 16                                Periods
======================================================  =========
ADC pins to RX FIFO write (capture, re-register)        2
RX FIFO write of sample k to launch of output k         28
Programmed minimum delay N                              2
Total, limit 36                                         32
======================================================  =========

Every core stage costs 0.85 periods. ``L_tx`` would reach the latency limit at P = 21,
so the planned ceiling of 16 leaves four periods.

FIFO depths
~~~~~~~~~~~

- The RX FIFO has 8 entries. The core side reads one word per core cycle once it sees it,
  and at most 5 words arrive at 100 MHz while a word passes the read side's pointer
  synchroniser and read, so it never overflows.
- The TX FIFO has 32 entries. Output k cannot be written before sample k has been written
  on the RX side, and it leaves on edge L_tx + k, so the FIFO never holds more than
  ``L_tx`` outputs (28 at P = 16) at any rate. At 10 MHz the core transit is below three
  periods and nearly ``L_tx`` outputs wait in the FIFO.
- With ``adc_dco`` between 10 and 100 MHz neither FIFO under- or overflows. Both events
  are still detected and flagged as given in the interface note.
- Outside that range we found no way to overflow the TX FIFO from the pins. It fills
  beyond ``L_tx`` outputs only after an underrun, and at an underrun at most the RX FIFO's
  8 words and the 17 samples in the core pipeline are still on their way. Six clock
  scenarios (``adc_dco`` stopped, fast or slow, and ``core_clk`` stopped in bursts) filled
  it to 25 entries at most and never set ``TX_OVERFLOW`` (run record 024). This is an
  argument and a set of runs, not a proof. The flag logic is kept as a guard, and no test
  reaches it.

Clocks and modes
----------------

==============  ===================  ========  ===============  ===========  ========
Clock           Source               Period    Uncertainty      Insertion    Skew
                                               setup / hold
==============  ===================  ========  ===============  ===========  ========
``core_clk``    pad, north           8.5 ns    0.25 / 0.05 ns   <= 6.0 ns    <= 0.7 ns
``adc_dco``     pad, west            10 ns     0.3 / 0.05 ns    <= 3.5 ns    <= 0.5 ns
``dac_clk``     ``dac_clk`` port     10 ns     0.3 / 0.05 ns
``spi_sck``     pad, north           40 ns     1.0 / 0.05 ns
==============  ===================  ========  ===============  ===========  ========

The clocks are asynchronous to each other, except ``dac_clk``, which is generated from
``adc_dco`` at the ``dac_clk`` output port as its inverse with a fixed delay. The
``core_clk`` insertion is counted from its pad and the skew over the registers of all
levels.

=========  ===============  ============  =================================================
Mode       ``test_mode``    ``scan_en``   Clocks
=========  ===============  ============  =================================================
func       0                0             as in the table above
shift      1                1             every tree driven from the ``core_clk`` pad, 40 ns
=========  ===============  ============  =================================================

In shift, clock muxes (``teg_clock_mux``) drive the ``adc_dco`` and ``spi_sck`` trees from
the ``core_clk`` pad, and the scan ports are timed with 10 ns of input and output delay.

Every register is a scan flop. Register groups with an enable are clock-gated by
``sg13g2_slgcp_1``, whose test enable is ``scan_en``. The gates are thus open in shift, and
their enables are observed in capture. While ``test_mode`` is 1 every internally generated
reset is replaced by the ``rst_n`` pad, which the tester holds high. These are the
synchroniser outputs, the soft-reset pulses and the ``spi_cs_n`` frame reset, so shifting a
pattern through them cannot reset the chains.

Clock crossings
~~~~~~~~~~~~~~~

=================  ==============  ===========================================================
From               To              Scheme
=================  ==============  ===========================================================
``adc_dco``        ``core_clk``    RX FIFO, Gray pointers, data qualified by the synchronised
                                   pointer
``core_clk``       ``adc_dco``     TX FIFO, the same way
``spi_sck``        ``core_clk``    request toggle through ``teg_sync``, held command, address
                                   and data qualified by it
``core_clk``       ``spi_sck``     acknowledge toggle, held read data qualified by it
``core_clk``       ``adc_dco``     stream-go, one bit through ``teg_sync``
``adc_dco``        ``core_clk``    RX overflow and TX underrun, sticky bits through
                                   ``teg_sync``
``rst_n``          ``core_clk``,   ``teg_reset_sync``, asynchronous assertion and synchronous
                   ``adc_dco``     release
=================  ==============  ===========================================================

No multi-bit value crosses on per-bit synchronisers. A change passes a two-flop synchroniser
in two to three periods of its destination clock. The clock groups are asynchronous, and
the Gray pointers and held words that cross are limited to one period of the faster clock
(8.5 ns) with a datapath-only maximum delay, so that the bits of a pointer arrive within one
cycle of each other and held words are stable before their qualifier arrives.

ADC capture
~~~~~~~~~~~

ADC data change 0.5 to 4.5 ns after ``adc_dco`` rises at our pins, so the data eye runs from
4.5 to 10.5 ns. The 26 capture registers sample on the falling edge of ``adc_dco`` and are
re-registered on the rising edge. We define T for each capture register as the clock
insertion of the falling edge at the register less the bit's pad-to-D delay, both from the
pins. Then

- setup slack = 0.5 + T - t_su - 0.3, and
- hold slack = 5.5 - T - t_h - 0.05.

The input pads are slow to fall. At the slow corner ``sg13g2_IOPadIn`` takes 0.13 to 0.37 ns
to rise and 0.68 to 0.94 ns to fall (0.05 to 0.15 ns and 0.30 to 0.39 ns at the fast
corner). Setup is therefore taken with falling data and hold with rising data, and T for
rising data is about 0.55 ns larger than T for falling data at the slow corner.

Centring the eye would need T near 2.6 ns. The clock's own pad fall and the 3.5 ns insertion
limit bind first, so we aim at T = 1.7 ns for falling data at the slow corner. With a
scan-flop setup of 0.34 ns and hold of at most 0.14 ns, this gives about 1.5 ns of setup
slack and 3.1 ns of hold slack. The capture insertion then sits near 2.7 ns, which leaves
0.8 ns of the limit for matching the west branch to the east.

DAC launch
~~~~~~~~~~

The DAC needs data valid from 4.0 ns before to 1.0 ns after ``dac_clk`` rises at the DAC.
The 24 launch registers fire on the rising edge of ``adc_dco``. ``dac_clk`` is the inverted
``adc_dco``, forwarded through the same pad type (``sg13g2_IOPadOut30mA``, 10 pF) after a
fixed delay of about 1.2 ns at the slow corner (``teg_clock_delay``). Let D be the launch
path less the forwarded clock path, each counted from its own edge of ``adc_dco`` at the
pin. The window is then -4.0 < D < 1.0 ns.

The forwarded path starts from the input pad's slow fall, so equal paths would give D near
-0.25 ns. The fixed delay moves D to about -1.5 ns at the slow corner and about -0.9 ns at
the fast corner, where the delay shrinks. The output pad falls about 0.3 ns faster than it
rises at 10 pF, so falling data sit about 0.3 ns earlier in the window than rising data.
In record 043 D lies between -1.25 and -0.96 ns at the slow corner and between -0.69 and
-0.47 ns at the fast corner, with the lane gates below, so every case keeps at least 1.4 ns
to either end. No launch
register is on a falling edge.

``adc_dco`` tree
~~~~~~~~~~~~~~~~

``adc_dco`` is the hardest tree. Its port registers sit in the west capture column and the
east launch column, 1.9 mm apart. We hold every port register within +-0.15 ns of their
mean at every corner, and the registers of one lane within 0.1 ns of each other, so the
0.5 ns skew limit and the 0.6 ns per-lane limit keep their margins. Each register sits at
its own pad. The trunk runs straight east along the middle channel from the ``adc_dco`` pad
to the ``dac_clk`` pad. The capture registers take the falling edge, which leaves the pad
about 0.6 ns after the rising edge at the slow corner, so the west branch has no padding
and the east tap one buffer more. In record 027 the port registers span 0.110 ns at the
slow corner and 0.052 ns at the fast corner.

The per-lane skew is the spread of data-to-clock timing (T for the ADC lanes, D for the DAC
lanes) across the bits of one lane, both data edges together, at each corner. The lane table
also gives the range of each data edge, for the board designer.

The pads' own edges differ by more than half a nanosecond. At the slow corner an input pad
falls about 0.6 ns slower than it rises, and a DAC pad rises about 0.35 ns slower than it
falls, so a lane's rising and falling data would lie that far apart. Each lane bit therefore
has two gates with all their inputs tied, whose series transistors slow one output edge:

- on an ADC bit a NAND4 and a NOR4 in front of the capture register, which delay rising
  data by about 0.28 ns more than falling data at the slow corner and 0.12 ns at the fast
  corner
- on a DAC bit an inverter and a NAND4 in front of the pad, which delay falling data by
  about 0.5 ns more than rising data at the slow corner and 0.2 ns at the fast corner

Both pairs act as buffers. The figures are those of the cells alone, with the kit's pads
and 10 pF on the DAC pins. The chip's ECO round places the gates beside each lane's register
(``flow/teg_chip/lane_balance.tcl``) and keeps them from repair, which would size them up
and undo the difference.

``core_clk`` tree
~~~~~~~~~~~~~~~~~

The ``core_clk`` limits are shared between the levels:

- Inside a partition the tree has at most 3.0 ns of insertion from the clock pin and
  0.35 ns of skew over its registers, with the banks 0.5 ns early as given above. Release
  1.x's tree of buf_8 cells had 1.8 ns. Release 2.0's tree of buf_4 cells has a mean
  arrival of 2.672 ns at the registers at the slow corner, by sign-off (run record 043).
- At the top the pad-to-register insertion is at most 5.0 ns, and the partition clock pins
  are reached early by the partition's own insertion. The top's registers hang on three
  taps (north band, east column, west column), each behind a chain of four delay gates
  that stands in for that insertion. The top's skew over its own registers and the
  partitions' pins is at most 0.35 ns.

The sum, 0.7 ns of skew and 5.0 ns of insertion, meets the 0.7 ns and 6.0 ns limits. In
record 043 the top's own registers spread 0.603 ns and each partition's 0.438 ns at the
slow corner, both over their shares, while the whole tree spreads 0.603 ns with 3.913 ns
of insertion, under the limits. The banks' clock pins are left out of the skew figure and
reported against their advance, which is 0.492 to 0.499 ns ahead of the mean of their
partition's registers in the same run.

SPI timing
~~~~~~~~~~

In mode 0 the host changes ``spi_mosi`` and ``spi_cs_n`` 0 to 18 ns after the falling edge
of ``spi_sck``, so against the rising edge that samples them the specification's input
delay is 20 to 38 ns. Both inputs are constrained so, with no delay from the falling edge.
The window closes 2 ns before the sampling edge, and 1.0 ns of that is uncertainty. It
binds ``spi_mosi`` as setup at the registers that take it directly (the first stage of the
shift register and the last bits of the held address and write data). It binds
``spi_cs_n`` as recovery, because ``spi_cs_n`` releases the asynchronous reset of the SPI
registers (69 flops) through its gates and reset tree. Hold has 20 ns and removal about as
much, so neither binds.

At the slow corner the window less uncertainty (1.0 ns), less the ``spi_cs_n`` pad's slow
fall (0.99 ns), plus the ``spi_sck`` pad's rise (0.12 ns), less recovery (0.30 ns) leaves
-0.17 ns before the reset gates and tree. A private branch to the MOSI registers does not
cover that, so the whole ``spi_sck`` tree after its clock mux starts about 1.4 ns late,
behind two delay gates (``clk_spi_delay`` in the tree setup). The SPI registers then sit
about 2.9 ns behind the ``spi_sck`` pin at the slow corner and 1.3 ns at the fast corner
(record 025).

A falling-edge launch of ``spi_miso`` would leave 4.0 ns for the ``spi_sck`` pad, tree,
clock-to-Q and an output pad (``sg13g2_IOPadOut16mA``, 5 pF) of more than 3 ns at the slow
corner, which does not close. ``spi_miso`` is therefore launched on the rising edge on
which the host samples the previous bit. Our path then has 40 - 16 - 1.0 = 23 ns against
about 7.5 ns with the delayed tree, and the host's hold is covered by the minimum
clock-to-out.

In shift the tester changes the functional inputs from 5 ns after its clock edge. The SPI
registers sit about 5 ns behind the ``core_clk`` pad in shift, and an earlier change would
need that much hold delay on ``spi_mosi`` and ``spi_cs_n``, which the 2 ns func window
cannot carry.

Resets
------

Every reset ends in a stream start, run by ``teg_stream`` in ``core_clk``. What each reset
clears and keeps at the ports and in the registers, and the lengths that the host must
apply, are given in the interface note (Peregrine-TEG interface, section "Resets"). The
rules below implement them.

- Every register that a reset must clear takes it asynchronously. Data registers behind a
  valid bit take no reset.
- ``rst_n`` asserts at once in every domain. ``teg_reset_sync`` releases it in ``core_clk``
  and in ``adc_dco`` after two flops.
- The core reset is a pulse of 128 ``core_clk`` cycles and the converter reset a pulse of
  32. The chip reset leaves the same pulses behind it when it is released.
- Stream-go is the only control that crosses into ``adc_dco``. While its synchronised copy
  is low, the converter side is stopped. The RX side writes nothing, the TX read side
  discards whatever reaches it, the ``L_tx`` counter is clear and the launch registers
  drive code 0. A low stream-go is therefore also the converter reset.
- The SPI handshake on both sides (request and acknowledge toggles, held command and
  data) takes only the chip reset, so an access in flight during a soft reset completes.

==========  ====================  ==============================  ==========================
Reset       Asserted by           Converter side                  SPI port
==========  ====================  ==============================  ==========================
chip        ``rst_n`` pad         reset at once by ``rst_n``      held in reset
core        CONTROL[0], pulse     stopped by stream-go low        accesses refused during
                                                                  the pulse
converter   CONTROL[1], pulse     stopped by stream-go low        served
==========  ====================  ==============================  ==========================

Stream start
~~~~~~~~~~~~

The sequence runs after every reset, in three phases:

1. Reset. While ``rst_n`` is low or the reset pulse runs (128 cycles for a core or chip
   reset, 32 for a converter reset), stream-go is low, ``flush`` is
   high and the partitions' input is idle. ``SAMPLE_INDEX`` is cleared and the sequencer
   is stopped. The core side writes nothing into the TX FIFO and drops every word that it
   reads from the RX FIFO.
2. Hold. For 32 more ``core_clk`` cycles the state of phase 1 is kept. Both FIFOs are now
   empty and stopped on both sides.
3. Start. Stream-go rises. In the ``adc_dco`` cycle in which it arrives, the RX side writes
   sample 0 and the TX side starts to count ``L_tx``. ADC words before that cycle are
   dropped.

A reset that arrives during phase 1 or 2 starts phase 1 again.

``flush`` clears each partition's write pointer, fill counter, valid pipeline, sample
counter, pending commit and the marks of fields written since the last commit. It keeps the
target parameters and the trajectory state.

Lengths
~~~~~~~

A change passes a two-flop synchroniser in three periods of its destination clock when the
first flop resolves late (section "Clock crossings"). At 10 MHz the
converter side may thus write words of the old stream for up to 300 ns after stream-go
falls, and the core side sees the last of them
up to four core cycles (34 ns) later. Phases 1 and 2 drop words for at least 64 cycles
(544 ns), so no old word can be taken as a sample of the new stream. A single 32-cycle
phase (272 ns) would not cover the late case.

The core reset pulse is 128 cycles (1.09 us), so that a read sent at once after the
CONTROL write meets it and is refused (Peregrine-TEG interface, section "Resets"). A
shorter pulse would leave the refusal unreachable.

The 64 cycles also cover the rest:

- The partition pipeline (at most 16 cycles) and the summer (4) are empty before phase 2
  ends.
- The core's last TX write, at the start of phase 1, reaches the converter side's
  synchroniser long before stream-go rises, so the TX FIFO is empty when the count starts.
- The converter side sees stream-go low for at least two of its cycles at any rate down to
  10 MHz, so it always restarts.

``rst_n`` needs only a few nanoseconds for the logic, because it asserts asynchronously
everywhere. The 500 ns of the interface note leaves the host a wide margin and is the length
the testbench applies.

Soft resets and SPI
~~~~~~~~~~~~~~~~~~~

An access refused during a core reset is still answered by the core side of the
handshake, with read data 0 and ``SPI_REFUSED`` set, so the frame completes. Apart from the
SPI port, a converter reset acts in ``core_clk`` exactly as a core reset.

Control
-------

The SPI frame, the register map, the sequencer's entry format and opcodes, and the outcome
of requests that meet are given in the interface note (Peregrine-TEG interface, sections
"SPI port", "Registers", "Sequencer" and "Requests that meet").

SPI port
~~~~~~~~

``teg_spi`` runs on ``spi_sck``. Its bit counter and shift register are reset while
``rst_n`` is low or ``spi_cs_n`` is high, and leave reset when ``spi_cs_n`` falls while mode
0 holds ``spi_sck`` low. There is no reset synchroniser on ``spi_sck``, because the clock
runs only inside frames and a synchroniser would release on the frame's second and third
edges.

On edge 15 of a read frame, or edge 47 of a write frame, ``teg_spi`` holds the command,
address and data and toggles the request. ``teg_regs`` synchronises the toggle in
``core_clk``, performs the access, holds the read data and toggles the acknowledge.
``teg_spi`` synchronises the acknowledge on ``spi_sck`` and loads the read data into the
shift register on edge 23.

The acknowledge toggles on the ``core_clk`` edge on which the access takes effect, at
most 5 cycles (42.5 ns) after edge 15 (Peregrine-TEG interface, section "SPI port"). At
25 MHz the two flops on ``spi_sck`` see it by edge 19 at the latest, which leaves four
edges spare. A write's held data stay untouched until edge 47 of the next write frame, at
least 1.9 us later.

Sequencer
~~~~~~~~~

``teg_sequencer`` runs in ``core_clk`` and plays entries from one of two ``teg_table``
wrappers, each a single-port RM_IHPSG13_1P_256x64_c2_bm_bist. The sequencer reads only the
table that is playing and the host writes only the other, so each port has one user at a
time. A host write is performed in one core cycle. If it addresses the table to which an END
swaps in that cycle or earlier, it is refused. If it comes before the swap, it is stored and
played.

The sequencer takes at most two core cycles per entry:

- SET raises ``par_wr`` with ``par_field`` and ``par_data[47:0]``, and ``par_sel`` on every
  masked target. The partition stores the value in its shadow field and marks the field.
- COMMIT computes c' = c + W' (modulo 2^32) and raises ``par_commit`` with c' on
  ``par_data[31:0]`` and ``par_sel`` on every masked target. It then waits until its own
  count (below) has passed sample c', and c' becomes c. W' runs up to 2^32 - 1.
- JUMP and END change the entry address and, for END, swap or stop.

A commit thus travels to the partitions ahead of time with its sample index. Each partition
counts its valid samples from ``flush`` on a 32-bit counter and holds one pending commit.
When the count reaches the pending index, the marked fields load, the marks clear and the
commit is no longer pending (step 1 of "Trajectory"). A field written in the cycle in which
a commit lands is marked for the next commit. The sequencer waits for every commit to take
effect, so no partition ever holds two.

The sequencer's sample count lags the broadcast to the partitions, so that the first
parameter write after a wait reaches the partition pins at least one cycle after sample c.
A SET issued after a commit can therefore never reach a partition before that commit has
taken effect, and it always marks the next segment. ``SAMPLE_INDEX`` reads this count.

The minimum segment length is 2 * E + 16 samples. Counted from the core cycle in which
sample c reaches the partition pins, the sequencer spends at most 2 * E cycles on the
segment's entries and at most 15 cycles on the rest (the lag of its count, the first table
read and the parameter bus registers). The commit is then pending by cycle 2 * E + 15. At
most one sample enters per core cycle, so sample c + W' arrives no earlier than cycle
2 * E + 16, whatever the phase between the clocks. The bit-true model therefore predicts
every commit exactly. A partition that found a commit index already passed would take it on
its next sample, but the rule above never lets that happen.

Both ends decide from the sign of a 32-bit distance, which is right while the commit's
sample lies less than 2^31 samples ahead. W' runs up to 2^32 - 1, so a COMMIT whose W' is
2^31 or more is marked at both ends. In the sequencer the mark (``far``) holds back the
decision that sample c has passed until c less the count falls below 2^31. The sequencer
sends the mark on ``par_data[32]`` with ``par_commit``, and in the partition it holds the
commit back for as long as the sign reads the index as reached. The count moves by one a
sample, so it cannot skip the point at which the sign turns right, and the mark clears
there. Every W from 0 to 2^32 - 1 thus waits exactly W' samples, in the sequencer, in a held
PLAY (below) and in the partitions. The late-start decision on SEQ_START keeps the sign
alone (Peregrine-TEG interface, section "Sequencer").

A STOP can leave an issued commit pending in the partitions, because the commit travels
ahead of its sample. The sequencer therefore keeps one flag, ``commit_outstanding``, set
when it raises ``par_commit`` and cleared by the same registered compare that releases the
entries after a COMMIT. During play that flag is always clear by the time the sequencer
stops on its own, since every entry after a COMMIT waits for the compare. A PLAY written
while the flag is set makes the sequencer count as playing and selects its table, but it
sets ``play_held`` instead of reading entry 0. The start (reference c, the late check and
the first table read) follows in the cycle in which the compare shows c' passed, as it
would for the next entry of the stopped play. The first SET of the new play thus reaches
the partition pins at least one cycle after the old commit has landed, and the partitions
need no change. STOP clears ``play_held``, and every restart clears both registers while
flush clears the partitions' pending commit.

From release 1.1 the host can see the hold. STATUS[20] SEQ_HELD is ``play_held`` itself,
read like SEQ_PLAYING through the register read mux, so it is 1 from the cycle after a held
PLAY write through the cycle in which play starts (Peregrine-TEG interface, section
"Registers"). Release 1.0 reads 0 there. Release 1.1 added the bit to release 1.0's routed
chip as an ECO, and from release 2.0 it is part of the RTL (section "Releases").

Pad ring and pinout
-------------------

The pad ring lies 140 um inside the die edge and its cells are 180 um deep and 80 um wide.
Signal pads are ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut30mA`` for the DAC lanes
and ``dac_clk`` (10 pF loads), and ``sg13g2_IOPadOut16mA`` for ``spi_miso`` and
``scan_out`` (5 pF). Supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

A signal pad is named ``u_pad_<port>``. The pads of a bus sit in a generate block with
one entry per bit (``g_pad_adc[3].u_pad_adc_i``, ``g_pad_dac``, ``g_pad_scan_in`` and
``g_pad_scan_out``). Supply pads are named ``u_pad_<supply>_<edge><index>``, for example
``u_pad_vdd_w0`` or ``u_pad_iovss_n0``.

=======  ==============  =================
Edge     Core pairs      I/O pairs
=======  ==============  =================
West     3               2
East     4               2
North    1               1
South    2               1
=======  ==============  =================

The core supply pads sit mainly on the west and east edges, where the TopMetal2 straps end.
On the west and east edges the pads are spaced at 83 um, centre to centre, outwards from
the clock pad, which is centred on the middle channel (die y = 1,862 um). The 3 um between
pads takes an I/O filler, because some supply pads break the kit's rules where they abut
another pad. Eighteen pads on each side then end just above the south corner cell and below the
keep-out's slots. The pinout gives every position. Each lane's bit 0 is nearest the clock.

================  ========================================================================
West              Pads, from ``adc_dco`` outwards
================  ========================================================================
centre            ``adc_dco``
southwards        vss_w1, ``adc_i[0]`` to ``adc_i[11]``, ``adc_i_ovr``, iovss_w0, iovdd_w0,
                  vss_w0, vdd_w0
northwards        vdd_w1, ``adc_q[0]`` to ``adc_q[11]``, ``adc_q_ovr``, iovdd_w1, iovss_w1,
                  vdd_w2, vss_w2
================  ========================================================================

================  ========================================================================
East              Pads, from ``dac_clk`` outwards
================  ========================================================================
centre            ``dac_clk``
southwards        vss_e1, ``dac_i[0]`` to ``dac_i[5]``, vdd_e2, vss_e2, ``dac_i[6]`` to
                  ``dac_i[11]``, iovss_e0, iovdd_e0
northwards        vdd_e1, ``dac_q[0]`` to ``dac_q[5]``, vss_e3, vdd_e3, ``dac_q[6]`` to
                  ``dac_q[11]``, iovdd_e1, iovss_e1, vdd_e0, vss_e0
================  ========================================================================

A core pair sits inside each DAC lane, because the 30 mA drivers switch together.

The north pads are spaced at 90 um, westwards from ``core_clk`` at the east end of the
core, above the east column where its trunk runs down. The westmost pad ends east of
the keep-out's slots.

================  ========================================================================
North             Pads, from the east end westwards
================  ========================================================================
clock, outputs    ``core_clk``, ``scan_out[3]`` to ``scan_out[0]``, ``spi_miso``
I/O supply        iovss_n0, iovdd_n0
SPI               ``spi_mosi``, ``spi_cs_n``, ``spi_sck``
core supply       vss_n0, vdd_n0
control, test     ``rst_n``, ``scan_in[3]`` to ``scan_in[0]``, ``scan_en``, ``test_mode``
================  ========================================================================

The south edge holds only supplies. The pair vdd_s0 and vss_s0 is centred at a quarter of
the die width, iovdd_s0 and iovss_s0 at the middle, and vdd_s1 and vss_s1 at three
quarters. The pad ring slots beside the keep-out on the west and north
edges are left to the test group's probe pads and hold fillers only.

Floorplan
---------

Top level
~~~~~~~~~

The die is 3,140 x 4,396 um, 1.4 times as tall as wide, with a seal ring. The core is
2,440 x 3,696 um at 350 um from each die edge (the rows and sites round it to
2,439.4 x 3,693.1 um), which leaves 30 um between the pad cells and the core for the core
ring. Coordinates below are from the core's southwest corner.

::

    y=3696 +----------+-----------------------------------------+
           | keep-out |  north band: SPI, registers, sequencer, |
           | 488 x 488|  tables, reset synchronisers            |
    y=3208 +----------+                                         |
    y=3020 +--+-------+---------------------------------+-------+
           |  | u_target3                               |       |
           |W +-----------------------------------------+ E     |
           |  | u_target2                               |       |
           |R +-- middle channel, adc_dco trunk --------+ sum   |
           |X | u_target1                               | TX    |
           |  +-----------------------------------------+       |
           |  | u_target0                               |       |
    y=0    +--+-----------------------------------------+-------+
           x=0 200                                    2100    2440

=================  ==================  ==================  ======================================
Region             x (um)              y (um)              Contents
=================  ==================  ==================  ======================================
west column        0 to 200            0 to 3,020          ``teg_rx``, RX FIFO, 26 capture
                                                           registers beside their pads
u_target0 to 3     200 to 2,100        0, 760, 1,520,      partitions, 1,900 x 740 each, R0
                                       2,280 (+740)
channels           200 to 2,100        740 to 760,         top routing, repeaters and clock
                                       1,500 to 1,520,     buffers only, the middle one with the
                                       2,260 to 2,280      ``adc_dco`` trunk
east column        2,100 to 2,440      0 to 3,020          ``teg_summer``, TX FIFO, launch
                                                           registers, ``dac_clk`` delay
strip              0 to 488            3,020 to 3,208      routes between the west column and
                                                           the north band
north band         488 to 2,440        3,020 to 3,696      ``teg_spi``, ``teg_regs``,
                                                           ``teg_sequencer``, ``teg_stream``,
                                                           tables, reset synchronisers
keep-out           0 to 488            3,208 to 3,696      no cells, wires, grid or fill
=================  ==================  ==================  ======================================

The flow reads these figures from the database and from one die width in its settings
(``plan.tcl`` in the chip's flow), so a change of outline moves every region, the keep-out
and both clock trunks with it.

The west column drives ``in_valid``, ``in_i``, ``in_q`` and ``flush`` into each partition's
west edge. The parameter bus, the partition resets and the ``core_clk`` trunk run down the
east column to each partition's east edge, because the strip under the keep-out is left
to the west column's own wires. The ``core_clk`` trunk has one tap at each partition's clock
pin and branches along the north band and the middle channel to the top's own registers.

The two tables are placed in R0 side by side, 40 um apart and 12 um below the top of the
north band, and the pair is centred between the keep-out and the east edge of the core.
Table 0 is then at (660, 3,562) and table 1 at (1,484, 3,562), and their pins on the
south edge face the sequencer.

The main sizes follow from the data flow and the utilisation:

- The partitions, channels and columns need at least 2,360 x 3,584 um of core. The first
  outline was that size, and the routed chip of record 019 filled 56.6% of it.
- At RTL freeze the outline is set from that design's routed cell and macro area,
  4.66 mm², at 53%. With the core 350 um inside a die 1.4 times as tall as wide and the
  keep-out a fifth of the core width, the core less the keep-out must be 8.79 mm², which
  gives a die width of 3,141 um. We take 3,140 um, so the die is 3,140 x 4,396 um
  (13.80 mm²) and the core less the keep-out 8.78 mm².
- The extra width goes to the east column (340 um) and the extra height to the north band
  (676 um), which hold most of the top's own cells.
- 350 um to the core is the ring offset (140), the pad cell (180) and the core ring (30).
- The keep-out is a fifth of the core width (488 um) on a side.

Utilisation is the standard-cell and macro area of all levels over the core area less the
keep-out, measured by our own script.

===========================================  ======  ===============
Item                                         Count   Area (mm²)
===========================================  ======  ===============
RM_IHPSG13_2P_512x32 (685.49 x 219.77 um)    16      2.410
RM_IHPSG13_1P_256x64 (784.48 x 118.78 um)    2       0.186
Standard cells, estimate at 21 um² each      82,000  1.74
Total, estimate                                      4.34
Total, routed chip of record 019                     4.66
Core less keep-out                                   8.78
Utilisation of the routed design                     53%
===========================================  ======  ===============

Partition
~~~~~~~~~

The partition outline is 1,900 x 740 um. The four banks sit at its west end in two rows of
two, flush with the bottom and top edges. The bottom row (banks 0 and 1) is mirrored (MX) at
y = 0, and the top row (banks 2 and 3) is in R0 at y = 520.23, so every pin edge faces a
central channel 300 um tall. Banks 0 and 2 are at x = 0, and banks 1 and 3 end at
x = 1,390, where the 510 um east block starts, which leaves 19 um between the banks of a
row.

The channel holds the write data, the read registers at the DOUT pins, the rotate and the
address logic between the bank pairs, and the Farrow at its east end. The NCO and mixer fill
the east block beside the output pins. The west pins lie within the channel's span on the
west edge, because the banks fill the rest of it.

- The height is two bank rows and the channel, 2 x 219.77 + 300 = 740 um.
- The width is two banks and their gap (1,390 um) and the east block (510 um).
- The banks take 0.603 mm² and the cells about 0.36 mm², so the partition is about 70% full
  by its outline. The cells spread over the channel and the east block (0.79 mm²) at about
  46%, and no placement region is planned above 60%.

Partitions route signals on Metal2 to Metal5 and carry their supply straps and pins on
TopMetal1. Signal pins are on Metal3, spread evenly over their span of the edge:

==============================================================  ======  ==============
Pins                                                            Edge    y (um)
==============================================================  ======  ==============
``test_mode``, ``scan_en``, ``scan_in``, ``in_*``, ``flush``    west    230 to 510
``out_*``, ``hazard``, ``scan_out``                             east    20 to 350
``core_clk``                                                    east    365 to 375
``rst_n``, ``par_*``                                            east    390 to 720
==============================================================  ======  ==============

Power grid
----------

The grid is planned for 100 mA of core current at 1.2 V. The specification's 3% static IR
drop per rail is shared between the levels, because their drops add:

- The top takes 2% (24 mV), from the pads to the partitions' supply pins and within its own
  regions.
- A partition takes 1% (12 mV), from its TopMetal1 pins.

Top level:

- The core ring lies in the 30 um between the pad cells and the core, a VDD and a VSS rail
  8 um wide and 5.5 um apart, 2 um from the core, on TopMetal2 along the north and south and
  TopMetal1 along the west and east. Pad straps join it to every core supply pad.
- A pad strap is as wide as the pad pin that it lands on, up to 80 um. The kit needs a slit
  in any top metal wider than 30 um (Slt.c), so the strap is whole only over the ring, whose
  8 um leave no 30 um square, and runs from the ring's outer edge to the pin as parallel
  slices of at most 25 um, 6 um apart.
- TopMetal2 straps run east and west across the whole core, over the partitions, in VDD and
  VSS pairs 6 um wide and 5.5 um apart at a 76 um pitch. They end on the ring beside the west
  and east pads. The keep-out takes no strap. A TopMetal2 line wider than 5 um needs 5 um of
  space over a parallel run of more than 50 um (TM2.bR), which sets the spacing of the pairs
  and of the ring.
- In the top's own regions TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, run north and
  south and join the Metal1 rails and every TopMetal2 strap that they cross.
- Over a partition the top adds only vias from its TopMetal2 straps onto the partition's
  TopMetal1 straps.
- The tables' Metal4 supply pins are crossed by Metal5 stripes, 2.2 um wide at a 10 um
  pitch, joined to the TopMetal1 straps.

Partition:

- Metal1 rails follow the cell rows.
- TopMetal1 straps run north and south over the whole outline, 4 um wide, a VDD and a VSS
  strap in every 50.16 um. They are the partition's supply pins and join the Metal1 rails
  through via stacks.
- Metal5 stripes, 2 um wide at a 20 um pitch, run east and west over the banks and cross
  their Metal4 supply pins (VDD!, VDDARRAY! and VSS!), joined to them and to the TopMetal1
  straps.

At 100 mA a TopMetal2 strap of the top carries about 2 mA over 2,360 um at 0.0145 ohm per
square. Fed from both ends, it drops about 1.5 mV at its middle, and the ring adds a few
millivolts between its pads. A partition strap carries well under 1 mA between TopMetal2
crossings 76 um apart. Both are small parts of their shares, and the largest partition drops
are expected in the via stacks at dense rows. Current density is held to the technology
LEF's DC limits (16 mA/um on TopMetal2, 15 mA/um on TopMetal1). Sign-off's static IR
analysis, with the real pads as sources, gives the figures.

Antenna diodes
--------------

The router's antenna check reads a hardened block from its abstract. A partition's abstract
holds no antenna values, and an SRAM's leaves out the metal and gates inside it, whose wire
alone takes up to 41% of the limit on an address pin. Both levels therefore place
``sg13g2_antennanp`` diodes before global routing:

- at every driven input pin of an SRAM or a partition, just outside the block's edge, and
  beside every cell that a block output drives (the banks in the partition, the tables and
  partitions at the top),
- in the partition, beside every cell that an input drives. The partition's input pins
  take none, because the top's diode just outside each pin serves the same net.

A diode that only a higher metal joins to a gate does not protect that gate while the
lower metals are etched, so each diode sits where the lowest metals reach its gate. SRAM
inputs tied by a tie cell take no diode, because the tie cell beside the pin joins on
Metal1. The ratios are checked on the GDS by a copy of the kit's antenna deck that counts a
diode or a driver only on the layers from which metal joins it to the gate.

The router still chooses the layers that join a repair diode to its gate, and may join it
only above the layer that breaks the ratio. After the diode repair of each ECO round, a
gate still over the ratio therefore takes an ``sg13g2_buf_8`` beside it
(``flow/common/antenna_buffers.tcl``). The buffer drives the gate over a few microns of
wire, and the long wire ends on the buffer's input, whose gate area of 0.73 um2 is about
three times that of a scan flop's scan input (0.23 um2).

Scan
----

There are four chip chains. Chain j runs from ``scan_in[j]`` through partition j's chain and
a segment of top registers to ``scan_out[j]``.

======  ====================================================================================
Chain   Order from ``scan_in`` to ``scan_out``
======  ====================================================================================
0       ``u_target0``, top ``core_clk`` segment
1       ``u_target1``, top ``core_clk`` segment
2       26 ADC capture registers (falling edge), ``u_target2``, top ``core_clk`` segment
3       ``spi_sck`` segment, lockup latch, ``adc_dco`` segment, lockup latch, ``u_target3``,
        top ``core_clk`` segment
======  ====================================================================================

- The top's ``core_clk`` registers are split so that the four chains are of about equal
  length.
- A falling-edge register that follows a rising-edge register would take the bit launched by
  its predecessor in the same shift cycle, and a bit would be lost. The falling-edge capture
  registers therefore head chain 2, right behind its scan-in pad. From them to the rising
  edges of ``u_target2`` the chain has half a cycle (20 ns) of hold margin.
- Each segment on another tree follows a lockup latch, transparent while the preceding
  segment's clock is low, so the skew between the trees in shift cannot break hold.
- Every chain ends on a ``core_clk`` register, and each ``scan_out`` leaves through a gate
  that ``scan_en`` holds low in operation.
- The banks and tables are not in the chains.
- Each partition's chain is inserted when it is hardened. The top stitches the chains.

A scan shift simulation drives random patterns through every chain in shift mode, including
the registers that generate resets.

Cell counts
-----------

The cell estimates of section "Design" give 31,000 unique cells. The ceilings in the
limits are twice the estimates, 34,000 for the partition and 28,000 for the top's own
logic, because synthesis settings alone move the count by half. The README reports the counts against the
estimates.

Verification figures
--------------------

The chip testbench compares the DAC stream with the bit-true model sample by sample. Its
workload run drives 100 MSPS and prints two figures:

- ``FIGURE msps N`` gives the output samples per microsecond over whole ``adc_dco``
  periods.
- ``FIGURE latency_samples N`` gives the time from an impulse at the ADC pins to its echo
  at the DAC pins at N = 2, in ``adc_dco`` periods.

Our own scripts measure what the sign-off command does not. These are the per-lane skew at
both corners, clock insertion and skew across the levels, flat timing, utilisation, DC
current density, the scan shift simulation and a four-state reset simulation.

Releases
--------

==========  ===============================================================================
Release     Change
==========  ===============================================================================
1.0         the design as specified here, without SEQ_HELD and without the bank read and
            register clock savings
1.1         STATUS[20] SEQ_HELD, made as a combinational ECO on release 1.0's routed chip
            (commit d08cc10). No register, clock tree, scan chain, pad, partition or grid
            changed
2.0         SEQ_HELD in the RTL, the partition's power change of sections "Bank reads"
            and "Register clocks", and the long COMMIT mark of section "Sequencer". Both
            levels are rebuilt from the RTL. The function at the pins is that of release
            1.1, cycle for cycle, except that a COMMIT whose W' is 2^31 or more waits W'
            samples (release 1.x took it on the next sample)
==========  ===============================================================================

Release 1.1's ECO added eight cells in front of ``u_regs.acknowledge_data[20]``: the new
input of that register was its old input OR (``access_address`` is STATUS AND
``play_held`` AND NOT refused). Release 2.0 synthesises the same term from the RTL.
