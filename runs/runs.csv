record,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001_teg_target_ci_checks,2026-12-23,teg_target,place,0.979,0.000,,,,,ports-only stand-in; CI checks fail once on each bad input; global_connect added after repair
002_teg_target_first_place,2026-12-23,teg_target,place,-0.180,-1.807,0.108,,,1103585,first real RTL; 33657 cells without ABC buffers; rebuffer chain on worst path
002_teg_target_first_place,2026-12-23,teg_target,place,-0.005,-0.011,0.101,,,1077295,rebuffer chains removed before a second repair pass
002_teg_target_first_place,2026-12-23,teg_target,place,-0.003,-0.003,0.045,,,1071710,RTL with N-1/N/N+1 delay step; 32744 cells; channel 60.1% and east block 60.7%
003_teg_target_views,2026-12-23,teg_target,place,0.004,0.000,0.086,,,,core inset 1.45 um; supply pins as full TopMetal1 straps; views written per corner; early sign-off passes
001_teg_target_ci_checks,2026-12-23,teg_target,place,0.018,0.000,,,,,make ci-target-place from an empty work area: 5 min 35 s on 4 threads; 31343 cells
002_teg_target_first_place,2026-12-23,teg_target,place,0.018,0.000,-0.020,,,1056683,FRAC_W = 8; 31343 cells; channel 58.2% and east block 58.7%; address path 0.078
005_teg_chip_floorplan,2026-12-23,teg_chip,floorplan,,,,,,,pad ring and grid on a ports-only stand-in; PDN-0179 channel repair failed until TopMetal2 pairs lay over every partition channel
006_teg_chip_first_place,2026-12-23,teg_chip,place,-6.161,-333.060,,,,,first RTL with planned partition pins; no repair; lanes against ideal clocks
006_teg_chip_first_place,2026-12-23,teg_chip,place,-0.033,-0.033,,,,194769,planned partition pins; regions grown from registers; scan stitched; setup repair at both corners; lane insertion modelled
006_teg_chip_first_place,2026-12-23,teg_chip,place,-6.205,-64.775,,,,201268,partition views from its placed database; TX FIFO read mux with 4.8 ns slews
006_teg_chip_first_place,2026-12-23,teg_chip,place,-2.654,-20.486,,,,208320,slew repair and rebuffer chains removed; summer four-target add needs an RTL change
005_teg_target_booth,2026-12-24,teg_target,place,-0.003,-0.006,-0.006,,,1015230,synth -booth; 26437 cells; channel 51.9% and east block 54.5%; address path 0.485
006_teg_chip_first_place,2026-12-23,teg_chip,place,-2.759,-29.545,,,,,keep-out and region edges on whole sites after 73 cells grazed the keep-out with the speed script; ABC speed script -22.311 and dropped
007_teg_chip_place_timing,2026-12-24,teg_chip,place,-0.005,-0.005,,,,,summer in four stages; worst path the shift setting into u_summer.sum_i[0]
007_teg_chip_place_timing,2026-12-24,teg_chip,place,0.087,0.000,,,,209142,setup repair to 0.1 ns; spi_mosi from the falling edge at +0.113 with 0.7 ns pad and mux latency; shift 7.165
008_teg_chip_pad_straps,2026-12-24,teg_chip,place,0.087,0.000,,,,209142,own straps to 13 core supply pads (7 VDD west and east; VDD and VSS north and south); sign-off sources on all 20 pads
006_teg_target_clock_tree,2026-12-24,teg_target,cts,-0.039,-0.193,0.050,,,1039499,bank branch 0.444 ns ahead (slow); register skew 0.254 slow and 0.308 fast; rebuffer chains removed between setup passes
007_teg_target_route,2026-12-24,teg_target,route,-0.566,-0.776,0.043,0,0,,first route; bank branch nets lost parasitics by name; B_DOUT at 81 fF; clock fanout 16
007_teg_target_route,2026-12-24,teg_target,route,-0.227,-0.532,-0.040,0,0,1055613,sign-off timing on 6_final: 5 setup and 4 bank hold endpoints at slow; skew 0.319 slow; banks 0.47 ns ahead
009_teg_chip_clock_tree,2026-12-24,teg_chip,cts,-0.409,,-0.167,,,,stock tree on views from the partition's global route; core_clk registers 2.9 to 5.2 ns; adc_dco capture 4.2 ns against launch 3.2 to 3.3 ns
009_teg_chip_clock_tree,2026-12-24,teg_chip,grt,-3.512,,-2.671,0,,,register tree nets over a millimetre on Metal2 and Metal3; no repair at this stage
010_teg_chip_route,2026-12-24,teg_chip,route,-0.248,,-0.577,0,0,,extracted parasitics and each corner alone; 1.55 m of wire; GDS merged with the partition's routed layout
010_teg_chip_route,2026-12-24,teg_chip,grt,-2.091,,-1.648,0,,,clock nets on Metal4 to TopMetal1; register tree latest arrival 3.88 ns at the fast corner against 5.39
010_teg_chip_route,2026-12-24,teg_chip,place,0.099,0.000,,,,,partition views from its routed database; check-floorplan and early sign-off pass
010_teg_target_eco,2026-12-24,teg_target,eco,-0.029,-0.042,0.090,,0,1054000,sign-off timing on eco/6_final: 317 chained rebuffer cells removed; 44 hold buffers; scan_in buffered; slew met; 2 Farrow sum endpoints miss at slow; east block 61.2%
011_teg_chip_clock_trunks,2026-12-24,teg_chip,cts,-0.927,-1.233,-0.229,,,,own core_clk and adc_dco trunks; check-clock-levels passes at both corners (core_clk skew 0.656 slow; adc_dco skew 0.375 slow); flat timing per corner; shift hold -1.658
012_teg_target_signoff,2026-12-24,teg_target,signoff,-0.029,-0.042,0.090,0,0,,full sign-off on the ECO layout: 27 checks pass, slack fails on two Farrow endpoints
013_teg_chip_partial_signoff,2026-12-24,teg_chip,route,-0.794,,-3.065,0,,,sign-off grid slack power and ir on the routed chip of record 010; IR 0.70% with the partitions at 40.7 mW each
014_teg_target_useful_skew,2026-12-24,teg_target,eco,0.055,0.000,0.103,,,1054067,sign-off timing on the trial variant eco_trial: own extraction at both corners equal to sign-off's; three Farrow sum registers clocked about 0.09 ns later by a buf_1 each; 3 hold buffers; east block 61.2%
014_teg_chip_seal_fill,2026-12-24,teg_chip,gds,,,,,,,seal ring and fill on the route010 copy with the partitions filled by the same script; kit density deck 0 markers (Activ 37.0% Metal2 42.8% TopMetal2 44.8%); main and extra DRC decks not finished
015_teg_target_signoff_pass,2026-12-24,teg_target,signoff,0.055,0.000,0.103,0,0,451466,SIGNOFF PASS on the rebuilt and filled ECO layout: 28 checks pass; power 40.69 mW
016_teg_chip_first_signoff,2026-12-24,teg_chip,signoff,-0.721,,-0.235,0,,,first full sign-off run on the own trunks and final partition views: 16 checks pass; structure crossings routing equiv slack electrical clocks sdc exceptions rtl fail; IR 0.53%
017_teg_chip_second_signoff,2026-12-24,teg_chip,signoff,-0.882,,-0.007,0,185,,second full run: 23 checks pass with LVS; slack on spi_mosi and one scan input; DRC 185 NW.b1 beside the partitions; exceptions and rtl configuration
018_teg_chip_third_signoff,2026-12-24,teg_chip,signoff,-0.195,-0.195,-0.295,0,185,,third full run: every check but slack and DRC passes; slack on spi_mosi only; 185 NW.b1 remain with a 2.0 um row halo
019_teg_chip_signoff,2026-12-24,teg_chip,signoff,-0.276,-0.579,-0.222,0,0,,full sign-off on the final layout: 29 checks pass with DRC and LVS; slack misses on spi_mosi only; power 273.0 mW; IR 0.50%
020_teg_target_east_block,2026-12-24,teg_target,signoff,0.049,0.000,0.101,0,0,439907,clock tree on buf_8 instead of buf_16: east block 59.3% after ECO (61.2% in record 015); output registers take useful skew; SIGNOFF PASS 28 checks; power 36.76 mW
021_teg_chip_dac_window,2026-12-24,teg_chip,analysis,,,,,,,dac_clk path stage by stage on the record 019 layout: both fixed delay gates removed by the floorplan's buffer removal; kept by dont_touch from record 025 on
022_teg_chip_eco,2026-12-24,teg_chip,eco,-0.330,-0.443,-0.172,,0,,chip ECO stage on the record 019 copy: own extraction equals sign-off's; summer setup -0.238 closed; spi_mosi left on the old budget
025_teg_chip_outline,2026-12-24,teg_chip,grt,-0.013,-0.013,,0,,,3140 x 4396 um outline on derived floorplan quantities; spi_sck tree 1.4 ns late; dac_clk delay gates kept; decap beside the keep-out; place slack shown
025_teg_chip_outline,2026-12-24,teg_chip,signoff,0.093,0.000,0.103,0,2,,"ECO layout with 0.3 ns setup margin: slack met in both modes; SIGNOFF FAIL on two density windows (decaps lost in the ECO), shift capacitance and port skew, and LVS/levels (record 015 partition not proved clean); 272.8 mW"
026_teg_chip_closure_trial,2026-12-24,teg_chip,signoff,0.123,0.000,0.104,0,0,,"trial on the record 020 partition: Metal2 fill aligned to gaps (window 25.86%), ECO capacitance step, SPI shift buffer, adc_dco west padding moved east; SIGNOFF PASS 31 checks; 272.6 mW"
027_all_clean_signoff,2026-12-24,teg_target,signoff,0.104,0.000,0.101,0,0,439814,"build from an empty folder at d442e13: SIGNOFF PASS with --release, 29 checks; extra DRC rules pass in a plain run after the fill spacing fix; 36.5 mW"
027_all_clean_signoff,2026-12-24,teg_chip,signoff,0.075,0.000,0.099,0,0,257200,"build from an empty folder at d442e13, two flow faults fixed on the way (ECO decap room, fill spacing): SIGNOFF PASS with --release, 31 checks; every own check and bad case passes; 272.9 mW"
029_teg_target_output_hold,2026-12-25,teg_target,bench,,,,,,,"output hold check on dut.u_targetN ports catches mutant 97 but sign-off refuses a bench that reaches inside the design, and it fails after every flush; not committed, mutant 97 listed"
028_all_release_build,2026-12-25,teg_target,signoff,0.104,0.000,0.101,0,0,439814,"one make signoff from an empty folder at 2787177, 27 of 27 steps in 2 h 42 min, same layout as record 027; release at 5a3b7a9: SIGNOFF PASS 29 checks; 36.5 mW"
028_all_release_build,2026-12-25,teg_chip,signoff,0.075,0.000,0.099,0,0,257200,"one make signoff from an empty folder at 2787177, every own check and bad case passes; release at 5a3b7a9: SIGNOFF PASS 31 checks; hand-off of record 028 checked; 272.9 mW"
030_teg_chip_repeatability,2026-12-25,teg_chip,route,,,,0,0,,"the chip's 3_5 mirroring pass followed the process environment (3,867 or 3,868 cells); that branch routed to the other machine's 1,475,965 um and 86,647 vias; mirroring moved to a session of its own, after which the chip rebuilt to the other machine's figures (ECO-round setup +0.180, hold +0.093)"
031_teg_chip_seq_held_eco,2026-12-25,teg_chip,signoff,0.075,0.000,0.099,0,0,257287,"SEQ_HELD edit on record 028's chip: 8 cells, 0 moved, 104 nets rerouted, 0 DRC; three cuts failed first (cell and net of one name, refused without access_valid, inverted core_reset_active); sign-off 31 passed, record row missing"
032_all_release_1_1,2026-12-25,teg_chip,signoff,0.180,0.000,0.093,0,0,257148,"pinned chip rebuilt from placement on record 028's partition: the other machine's figures to the last digit; SIGNOFF PASS 30 checks (recorded); own checks and bad cases pass"
032_all_release_1_1,2026-12-25,teg_chip_seq_held,signoff,0.180,0.000,0.093,0,0,257230,"SEQ_HELD ECO on the pinned chip: 8 cells added, 0 moved, 114 nets rerouted; SIGNOFF PASS 31 checks (recorded); own checks and bad cases pass; hand-off of release 1.1 checked"
033_all_release_1_1_clean,2026-12-25,teg_target,signoff,0.104,0.000,0.101,0,0,439810,"one make signoff from an empty folder at f0f62ef: the partition as in record 028 (same DEF, netlist and views); SIGNOFF PASS 29 checks, --release 29"
033_all_release_1_1_clean,2026-12-25,teg_chip,signoff,0.180,0.000,0.093,0,0,257148,"same call: the pinned chip byte for byte as in record 032; SIGNOFF PASS 31 checks, --release 31; own checks and bad cases pass; hand-off of record 033 checked"
033_all_release_1_1_clean,2026-12-25,teg_chip_seq_held,signoff,0.180,0.000,0.093,0,0,257230,"same call, 49 steps in 3 h 11 min: SEQ_HELD ECO as in record 032 (8 added, 0 moved, 114 rerouted); SIGNOFF PASS 32 checks, --release 32; own checks and bad cases pass; release 1.1 hand-off and its bad case checked"
034_release_1_1_power_baseline,2026-12-25,teg_target,power,,,,,,,"record 033's partition: 36.47 mW by sign-off, banks 13.29 mW as figured and 18.39 mW counted by access (4.00 reads a sample)"
034_release_1_1_power_baseline,2026-12-25,teg_chip_seq_held,power,,,,,,,"record 033's release 1.1 chip: 272.91 mW with partitions at 40.7 mW, 256.00 mW at their own 36.47 mW (power run alone)"
035_teg_target_power_first_build,2026-12-25,teg_target,signoff,0.074,0.000,0.101,0,0,448290,"release 2.0 RTL on release 1.1 settings: SIGNOFF FAIL (electrical: A_DIN[14] slew 0.668 against 0.595 at two banks; record); power 31.54 mW against 31.0 (banks 8.48, clock 7.34 up from 6.00); tree trials lead to buf_4 as the largest clock buffer"
036_teg_target_power_buf4,2026-12-26,teg_target,signoff,0.059,0.000,0.053,0,0,445241,"buf_4 clock tree and ECO clock-slew sizing: SIGNOFF PASS 29 checks, power 29.17 mW (goal 31.0); own register skew 0.726 ns against 0.342 in release 1.1"
037_teg_target_gate_balance,2026-12-26,teg_target,signoff,0.276,0.000,0.078,0,0,447650,"ECO round again with a delay cell at 42 clock gates: SIGNOFF PASS 29 checks, power 29.36 mW, register skew 0.360 ns (0.726 in record 036), banks 0.43 ns ahead"
038_teg_chip_release_2_0_build,2026-12-26,teg_chip,signoff,0.220,0.000,0.113,0,0,256718,"chip on record 037 partition with two more delay gates in each register tap: SIGNOFF PASS 30 checks, power 227.66 mW (goal 235.0), IR 0.40%; core_clk 0.666 ns over all levels; own checks pass but check-netlist (east block 60.2%)"
039_teg_target_long_commit,2026-12-26,teg_target,signoff,0.012,0.000,0.071,0,0,449106,"far mark for COMMIT counts of 2^31 and more, skew session repairs setup on extracted wiring: SIGNOFF PASS 29 checks, power 29.30 mW"
040_teg_chip_lanes_and_constraints,2026-12-26,teg_chip,signoff,0.278,0.000,0.102,0,0,259310,"lane gates in the ECO round (worst lane 0.333 ns over both edges), constraints of the built design: SIGNOFF PASS 30 checks, power 227.57 mW; check-clock-levels slow 0.730 ns over 0.7"
041_teg_chip_core_clk_taps,2026-12-26,teg_target,signoff,0.012,0.000,0.071,0,0,449106,"record 039 layout signed off again with the locked bench's long COMMIT case: SIGNOFF PASS 29 checks, power 29.30 mW"
041_teg_chip_core_clk_taps,2026-12-26,teg_chip,signoff,0.220,0.000,0.080,0,0,260493,"one delay gate more in each core_clk register tap: SIGNOFF PASS 30 checks, power 227.62 mW, IR 0.59%; core_clk 0.611 ns over all levels (slow); every own check and bad case passes"
042_antenna_diodes_and_top_metal,2026-12-27,teg_target,signoff,-0.065,-0.065,0.073,0,0,451110,"first build with diodes at every bank input, beside every read register and beside each cell that an input drives: SIGNOFF FAIL (slack), bank 0 B_ADDR[7] behind a 646 um net that an xnor2_1 drives at 1.6 ns of slew"
042_antenna_diodes_and_top_metal,2026-12-27,teg_target,signoff,0.117,0.000,0.076,0,0,451800,"ECO repair holds every net to 1.0 ns of slew: SIGNOFF PASS 29 checks, power 29.31 mW, IR 0.03%; strict antenna copy reads no marker (137 without the diodes); east block 60.01% against 60%"
042_antenna_diodes_and_top_metal,2026-12-27,teg_chip,signoff,0.166,0.000,0.096,0,0,265436,"first chip with block diodes, 5.5 um grid spacing and sliced pad straps: SIGNOFF FAIL (antenna), rx_offset_i[2] at 227.18 on Metal2 at a table register's SCD, 229.6 by check-antenna; power 227.78 mW; check-top-metal passes"
042_antenna_diodes_and_top_metal,2026-12-27,teg_chip,eco,,,,,,,"three more ECO rounds on the same routed chip for rx_offset_i[2]: a diode beside the SCD register (214.18), a buffer halfway along the hop (234.71 and net3200 at 310.48), repair_antennas -jumper_only (no jumper, 227.18); the flow keeps its own repair rounds"
043_antenna_buffers,2026-12-27,teg_chip,eco,,,,,0,,"trial on record 042's chip ECO database: one antenna buffer (buf_8) before the table register's SCD cleared rx_offset_i[2] (227.18 on Metal2 to no violation), no route DRC"
043_antenna_buffers,2026-12-27,teg_target,signoff,0.138,0.000,0.069,0,0,450612,"no diodes at the input pins, antenna buffer round in the ECO (no buffer placed): SIGNOFF PASS 29 checks, power 29.30 mW, IR 0.03%; east block 59.78%; strict antenna copy no marker"
043_antenna_buffers,2026-12-27,teg_chip,signoff,0.241,0.000,0.083,0,0,264549,"chip from synthesis on the new partition views, antenna buffer round in the ECO (no buffer placed): SIGNOFF PASS 30 checks, power 227.67 mW, IR 0.40%; strict antenna copy no marker; every own check and bad case passes"
