Release 1.1 on the pinned chip, built stage by stage
=====================================================

Record 030 moved the chip's second mirroring pass into a session of its own, which changes
release 1.0's chip from placement on. This run builds that chip and release 1.1's ECO on
it, signs both off and runs every own check on both, before the one uninterrupted
``make signoff`` that the release needs. The partition was not built again: its databases,
views and sign-off run are those of record 028, which the pin does not touch.

The build folder held copies of record 028's partition, its sign-off run and the chip up
to the floorplan, whose inputs the pin leaves alone. From a copy of the working tree at
commit 688f572 with the pin, ``make chip-gds chip-eco NUM_CORES=8`` ran the chip from
placement on, then ``make seq-held NUM_CORES=4`` the ECO, each sign-off run with ``-j 4``
and the own checks through ``make signoff SIGNOFF_STEPS=...``.

===================  ========  =====================================================
Step                 Time (s)  Result
===================  ========  =====================================================
chip-gds             2,006     3,868 cells mirrored in 3_6_mirror, pre-tree WNS -0.414 ns
chip-eco             1,316     setup +0.180 ns, hold +0.093 ns (ECO-round timing)
signoff-chip         2,551     SIGNOFF PASS, 30 checks (``--record``)
seq-held             1,298     8 cells added, 0 moved, 0 DRC
signoff-seq-held     2,562     SIGNOFF PASS, 31 checks (``--record``)
own checks, 1.0      about 700 pass, every bad case fails as it must
own checks, ECO      about 700 pass, every bad case fails as it must
===================  ========  =====================================================

The two builds agree
--------------------

Detailed routing gave 1,475,965 um and 86,647 vias, and every figure that the other
machine's build of 7db385f reported came out the same here:

======================================  ===========  ===============  ==========
Figure                                  this build   the other build  record 028
======================================  ===========  ===============  ==========
setup, hold (sign-off), ns              +0.180,      +0.180, +0.093   +0.075,
                                        +0.093                        +0.099
cell area, um²                          257,148      257,150          257,200
core_clk spread over the top's flops    0.639 ns     0.639 ns         0.625 ns
DAC worst setup                         1.233 ns     1.233 ns         1.238 ns
flat timing hold                        +0.094 ns    +0.094 ns        +0.088 ns
current density, worst (Metal1)         47.5%        47.5%            48.2%
======================================  ===========  ===============  ==========

Sign-off of release 1.0's chip::

   figures: bench_latency_samples=27 bench_msps=100 synth_cells=7645 die_area_um2=1.3803e+07
     core_area_um2=9.0087e+06 cell_area_um2=2.5715e+05 wire_length_um=1.4764e+06 power_mw=272.91
     period_ns=8.5 setup_slack_ns=0.18011 hold_slack_ns=0.09306 timed_endpoints=10845
   SIGNOFF PASS teg_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The run wrote the chip's rows of ``runs/signoff.csv`` afresh, so the record check reads
N/A. Static IR drop 0.52%, power 272.9 mW with each partition at 40.7 mW. ``signoff run
--release`` on the same databases then passed the record check against those rows::

   SIGNOFF PASS teg_chip: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1's ECO
-----------------

``make seq-held`` found the same objects by name on this chip (``core_reset_active``
stored inverted, output ``_00360_``), removed 63 fill and decap cells beside the register,
added the eight cells 3.4 to 10.4 um from it and routed in four passes to 0 violations.
The wire grew from 1,476,410 to 1,481,447 um. The ECO-round timing of every mode and
corner is the same before and after (setup +0.180, hold +0.093 ns, as above).

Sign-off of the ECO, with the patched bench, equivalence against the patched synthesis
and the frozen check against release 1.0's routed chip::

   figures: bench_latency_samples=27 bench_msps=100 synth_cells=7627 die_area_um2=1.3803e+07
     core_area_um2=9.0087e+06 cell_area_um2=2.5723e+05 wire_length_um=1.4814e+06 power_mw=272.91
     period_ns=8.5 setup_slack_ns=0.18012 hold_slack_ns=0.093019 timed_endpoints=10845
   SIGNOFF PASS teg_chip_seq_held: 31 passed; not applicable: rebuilt, faults, record

=============  ====================  ====================  =========================
Figure         This build            Record 031            Goal
=============  ====================  ====================  =========================
cells_added    8                     8                     8
cells_moved    0                     0                     0
nets_rerouted  114                   104                   at most 156
=============  ====================  ====================  =========================

Mutants 27 of 30 and 20 of 20 (the three survivors of release 1.0), lines 100%, branches
99.5%, static IR drop 0.52%. The run wrote the ECO's rows of ``runs/signoff.csv``, and
``signoff run --release`` on the same databases then passed::

   SIGNOFF PASS teg_chip_seq_held: 32 passed; not applicable: rebuilt, faults

Own checks
----------

Every own check and its bad case passed on release 1.0's chip and on the ECO. The ECO
left their figures where they were, except core_clk's spread over the top's flops at the
fast corner, 0.329 ns before and 0.331 ns after, from clock nets that its detailed routing
redrew.

==========================  ==================================================  ============
Check                       Release 1.0 (pinned chip)                           ECO
==========================  ==================================================  ============
check-scan                  every chain at both levels, no mismatch             the same
check-reset-x               no control output unknown after reset               patched RTL,
                                                                                the same
check-flat-timing           setup +0.285 ns, hold +0.094 ns                     the same
check-clock-levels          core_clk 3.005 ns, spread 0.639 ns (slow), 1.417    fast spread
                            ns and 0.329 ns (fast), bank advance 0.575 ns,      0.331 ns
                            adc_dco port registers within 0.110 ns (slow)
check-lane-skew             worst spread 0.343 ns (dac_i, rising, slow),        the same
                            DAC setup 1.233 ns, hold 1.555 ns
check-netlist               partition east block 59.9%                          the same
check-floorplan             placed chip (release 1.0), routed chip (ECO)        pass
check-utilization           52.60%                                              52.60%
check-keepout               no shape inside                                     the same
check-current-density       chip 47.5% (Metal1), partition 10.7%                the same
==========================  ==================================================  ============

Worst paths
-----------

The worst setup and hold path of each level in each mode at the slow and fast corners, from
the sign-off reports (``scripts/timing/worst_paths.py`` on ``timing/MODE/CORNER/*.rpt``).
The partition's are from record 028's run, whose databases this build uses.

teg_target:

=====  ======  =====  =========  ========================================  ========================================
Mode   Corner  Check  Slack, ns  Startpoint                                Endpoint
=====  ======  =====  =========  ========================================  ========================================
func   slow    setup    +0.1040  gain_stage[0][149]$_DFF_P_                out_i[7]$_DFF_PN0_                      
func   slow    hold     +0.2126  sample_i[2]$_DFF_P_                       u_delay_line.g_bank[1].u_bank.u_sram    
func   fast    setup    +4.0065  scan_en                                   u_trajectory.u_gate_frequency.u_gate    
func   fast    hold     +0.1007  u_trajectory.load_select[3]$_DFF_PN0_     u_trajectory.ramp[6]$_DFF_PN0_          
shift  slow    setup   +31.6041  gain_stage[0][149]$_DFF_P_                out_i[7]$_DFF_PN0_                      
shift  slow    hold     +0.2126  sample_i[2]$_DFF_P_                       u_delay_line.g_bank[1].u_bank.u_sram    
shift  fast    setup   +34.4453  scan_in                                   sample_i[2]$_DFF_P_                     
shift  fast    hold     +0.1007  u_trajectory.load_select[3]$_DFF_PN0_     u_trajectory.ramp[6]$_DFF_PN0_          
=====  ======  =====  =========  ========================================  ========================================

teg_chip (release 1.0):

=====  ======  =====  =========  ========================================  ========================================
Mode   Corner  Check  Slack, ns  Startpoint                                Endpoint
=====  ======  =====  =========  ========================================  ========================================
func   slow    setup    +0.1801  u_summer.total_i[3]$_DFF_P_               u_summer.sum_i[5]$_SDFF_PN1_            
func   slow    hold     +0.2914  u_target1                                 u_summer.input_i[28]$_DFF_P_            
func   fast    setup    +0.5464  adc_i_ovr                                 u_rx.captured[25]$_DFF_N_               
func   fast    hold     +0.0931  u_rx.sample_q[13]$_DFF_P_                 u_target3                               
shift  slow    setup   +11.4069  scan_in[2]                                u_rx.captured[12]$_DFF_N_               
shift  slow    hold     +0.2914  u_target1                                 u_summer.input_i[28]$_DFF_P_            
shift  fast    setup   +10.5369  scan_in[2]                                u_rx.captured[12]$_DFF_N_               
shift  fast    hold     +0.0931  u_rx.sample_q[13]$_DFF_P_                 u_target3                               
=====  ======  =====  =========  ========================================  ========================================

teg_chip with the ECO (release 1.1):

=====  ======  =====  =========  ========================================  ========================================
Mode   Corner  Check  Slack, ns  Startpoint                                Endpoint
=====  ======  =====  =========  ========================================  ========================================
func   slow    setup    +0.1801  u_summer.total_i[3]$_DFF_P_               u_summer.sum_i[5]$_SDFF_PN1_            
func   slow    hold     +0.2914  u_target1                                 u_summer.input_i[28]$_DFF_P_            
func   fast    setup    +0.5464  adc_i_ovr                                 u_rx.captured[25]$_DFF_N_               
func   fast    hold     +0.0930  u_rx.sample_q[13]$_DFF_P_                 u_target3                               
shift  slow    setup   +11.4070  scan_in[2]                                u_rx.captured[12]$_DFF_N_               
shift  slow    hold     +0.2914  u_target1                                 u_summer.input_i[28]$_DFF_P_            
shift  fast    setup   +10.5370  scan_in[2]                                u_rx.captured[12]$_DFF_N_               
shift  fast    hold     +0.0930  u_rx.sample_q[13]$_DFF_P_                 u_target3                               
=====  ======  =====  =========  ========================================  ========================================


In both levels the worst slack is hold at the fast corner. The partition's is a scan path
inside the trajectory generator, where the ramp register's clock gate sits late on its
branch::

   Startpoint: u_trajectory.load_select[3]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_trajectory.ramp[6]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3  115.4865    0.0800    0.0715    0.0715 ^ core_clk (in)
        1   10.1815    0.0169    0.0679    0.1394 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_8)
        2   26.0106    0.0175    0.0447    0.1841 ^ clkbuf_0_core_clk_regs/X (sg13g2_buf_8)
        1   32.2455    0.0189    0.0454    0.2294 ^ clkbuf_1_1_0_core_clk_regs/X (sg13g2_buf_8)
        1   26.1027    0.0176    0.0497    0.2792 ^ clkbuf_1_1_1_core_clk_regs/X (sg13g2_buf_8)
        2   25.9811    0.0175    0.0480    0.3271 ^ clkbuf_1_1_2_core_clk_regs/X (sg13g2_buf_8)
        1   30.6197    0.0186    0.0465    0.3737 ^ clkbuf_2_3_0_core_clk_regs/X (sg13g2_buf_8)
        2   29.4565    0.0184    0.0490    0.4226 ^ clkbuf_2_3_1_core_clk_regs/X (sg13g2_buf_8)
        1   27.2698    0.0177    0.0473    0.4699 ^ clkbuf_3_7_0_core_clk_regs/X (sg13g2_buf_8)
        2   25.1419    0.0173    0.0484    0.5184 ^ clkbuf_3_7_1_core_clk_regs/X (sg13g2_buf_8)
        2   31.5702    0.0189    0.0463    0.5646 ^ clkbuf_4_15_0_core_clk_regs/X (sg13g2_buf_8)
        6   92.0795    0.0384    0.0609    0.6255 ^ clkbuf_5_30_0_core_clk_regs/X (sg13g2_buf_8)
        8   37.6568    0.0219    0.0636    0.6892 ^ clkbuf_leaf_103_core_clk_regs/X (sg13g2_buf_8)
                       0.0220    0.0014    0.6905 ^ u_trajectory.load_select[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        2   20.9771    0.0407    0.1559    0.8464 v u_trajectory.load_select[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
                       0.0407    0.0010    0.8474 v u_trajectory.ramp[6]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                           0.8474   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3  115.4865    0.0800    0.0564    0.0564 ^ core_clk (in)
        1   14.5511    0.0174    0.0705    0.1269 ^ delaybuf_10_core_clk/X (sg13g2_buf_8)
        1   15.1032    0.0144    0.0480    0.1749 ^ delaybuf_11_core_clk/X (sg13g2_buf_8)
        1   15.0544    0.0142    0.0466    0.2215 ^ delaybuf_12_core_clk/X (sg13g2_buf_8)
        1   15.5537    0.0143    0.0465    0.2680 ^ delaybuf_13_core_clk/X (sg13g2_buf_8)
        1   15.2158    0.0143    0.0462    0.3142 ^ delaybuf_14_core_clk/X (sg13g2_buf_8)
        2   30.2530    0.0184    0.0494    0.3637 ^ clkbuf_0_core_clk/X (sg13g2_buf_8)
        3   48.3756    0.0241    0.0572    0.4209 ^ clkbuf_1_1__f_core_clk/X (sg13g2_buf_8)
        1   17.4280    0.0154    0.0512    0.4721 ^ delaybuf_3_core_clk/X (sg13g2_buf_8)
        4   78.1255    0.0338    0.0605    0.5325 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_8)
        1   10.5807    0.0358    0.0861    0.6186 ^ u_trajectory.u_gate_ramp.u_gate/GCLK (sg13g2_slgcp_1)
        4   62.1217    0.0291    0.0654    0.6840 ^ clkbuf_0_u_trajectory.ramp_clk/X (sg13g2_buf_8)
        2   28.4680    0.0187    0.0565    0.7405 ^ clkbuf_2_0_0_u_trajectory.ramp_clk/X (sg13g2_buf_8)
        6   27.1638    0.0177    0.0505    0.7911 ^ clkbuf_3_1__f_u_trajectory.ramp_clk/X (sg13g2_buf_8)
                       0.0182    0.0029    0.7940 ^ u_trajectory.ramp[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.8440   clock uncertainty
                                 0.0000    0.8440   clock reconvergence pessimism
                                -0.0973    0.7467   library hold time
                                           0.7467   data required time
   -------------------------------------------------------------------------------------
                                           0.7467   data required time
                                          -0.8474   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1007   slack (MET)

The chip's is a receive sample register driving a partition's input pin, whose hold time
comes from the partition's fast Liberty view::

   Startpoint: u_rx.sample_q[13]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_target3 (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2  196.2620    0.1356    0.0913    0.0913 ^ core_clk (in)
        1   29.0960    0.0499    0.0513    0.1426 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
        1   73.7067    0.0185    0.0529    0.1955 ^ clk_trunk_pad_driver/X (sg13g2_buf_16)
        2   84.7437    0.0214    0.0742    0.2697 ^ clk_trunk_column_driver/X (sg13g2_buf_16)
        1  153.9724    0.0196    0.0535    0.3232 ^ max_length3588/X (sg13g2_buf_16)
        4  345.3117    0.0591    0.1390    0.4622 ^ clk_trunk_middle_driver/X (sg13g2_buf_16)
        1   74.0938    0.0254    0.1474    0.6097 ^ clk_trunk_channel_driver/X (sg13g2_buf_16)
        2  149.2534    0.0194    0.0676    0.6773 ^ wire3586/X (sg13g2_buf_16)
        1   20.3324    0.0586    0.1940    0.8712 ^ clk_tap_west_delay0_driver/X (sg13g2_dlygate4sd1_1)
        1   20.1156    0.0153    0.0569    0.9282 ^ clk_tap_west_driver/X (sg13g2_buf_16)
        2   45.2112    0.0167    0.0439    0.9721 ^ clkbuf_0_clk_tap_west/X (sg13g2_buf_16)
        2   56.1302    0.0173    0.0465    1.0186 ^ clkbuf_1_1_0_clk_tap_west/X (sg13g2_buf_16)
        2   50.1801    0.0175    0.0540    1.0726 ^ clkbuf_2_3_0_clk_tap_west/X (sg13g2_buf_16)
        4   93.3164    0.0237    0.0540    1.1266 ^ clkbuf_3_7_0_clk_tap_west/X (sg13g2_buf_16)
        5   28.3845    0.0150    0.0520    1.1786 ^ clkbuf_5_30__f_clk_tap_west/X (sg13g2_buf_16)
                       0.0154    0.0030    1.1816 ^ u_rx.sample_q[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2  124.0393    0.1425    0.2335    1.4152 v u_rx.sample_q[13]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                       0.1440    0.0111    1.4263 v u_target3/in_q[13] (teg_target)
                                           1.4263   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2  239.8960    0.1639    0.1213    0.1213 ^ core_clk (in)
        1   29.0960    0.0506    0.0567    0.1780 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
        1   73.7067    0.0186    0.0587    0.2367 ^ clk_trunk_pad_driver/X (sg13g2_buf_16)
        2   84.7437    0.0214    0.0820    0.3187 ^ clk_trunk_column_driver/X (sg13g2_buf_16)
        1  153.9724    0.0196    0.0592    0.3778 ^ max_length3588/X (sg13g2_buf_16)
        4  345.3117    0.0591    0.1537    0.5315 ^ clk_trunk_middle_driver/X (sg13g2_buf_16)
        2  179.0823    0.0332    0.1410    0.6725 ^ clk_trunk_upper_driver/X (sg13g2_buf_16)
        1  131.3902    0.0328    0.1229    0.7954 ^ clk_tap_u_target3_driver/X (sg13g2_buf_16)
                       0.0349    0.0066    0.8020 ^ u_target3/core_clk (teg_target)
                                 0.0500    0.8520   clock uncertainty
                                -0.0693    0.7827   clock reconvergence pessimism
                                 0.5505    1.3332   library hold time
                                           1.3332   data required time
   -------------------------------------------------------------------------------------
                                           1.3332   data required time
                                          -1.4263   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0931   slack (MET)

Setup binds the chip in the summer (``u_summer.total_i[3]`` to ``u_summer.sum_i[5]``,
+0.180 ns at the slow corner) and the partition at its output register
(``gain_stage[0][149]`` to ``out_i[7]``, +0.104 ns).

Not done here
-------------

The one uninterrupted ``make signoff`` from an empty folder that builds both releases has
not run, so neither is this build's layout released. The partition's sign-off and release
runs were not repeated here.

Release 1.1's hand-off was made from this build's ECO (``make handoff
HANDOFF=build/handoff_1_1 HANDOFF_CHIP_RESULTS=.../seq_held HANDOFF_LANE=build/timing_seq_held/lane
HANDOFF_RUN='record 032'``) and passed its check (68 chip ports, 129 partition ports). Its
manifest names record 032, but its commit line reads 77c6bc4 with changes, because the
working tree was copied without its history. The bad case of the hand-off check was not
run on it. The hand-off is to be made again from the uninterrupted build.
