teg_chip: third full sign-off run
=================================

The chip built with the fixes of record 017 (commit 49dd988) went through
``signoff run signoff/teg_chip.toml --out build/signoff/teg_chip -j 10 --record`` from
07:51. Every check but slack and DRC passed, rtl and equiv among them with the
partitions' scan inputs held for the functional comparison:

::

   PASS  lock, size, design, structure, antenna, placement, equiv, parasitics,
         electrical, grid, corners, crossings, bench, constrained, clocks, sdc,
         exceptions (3 of 3), macros, routing, power, coverage, gatesim, ir, rtl,
         mutants, lvs (26 of 26)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.19513 ns, spi_mosi to
                      u_spi.shift[0]; 1 of 5022 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.29538 ns, spi_mosi to
                      u_spi.request_data[0]; 2 of 4945 endpoints miss
   DRC   wells        185 NW.b1, as in record 017
         back         Pad.fR only (noted by sign-off, not counted)
         front        no marker

Only ``spi_mosi`` misses timing now, the window listed in ``signoff/pending``. With the
tester's functional inputs at 5 ns the shift session left ``spi_mosi`` alone, and its
falling-edge setup came back from -0.882 to -0.195 ns. The scan input's shift hold and the
scan links' exceptions pass.

The NW.b1 markers did not move, because the 2.0 um halo of ``rows.tcl`` ended the rows on
the site grid at 548.4 um, 1.6 um from the partition's outline at 550.0 um, where the
partition's NWell starts at 550.16 um. The halo is now 2.5 um, and the chip was built
again for record 019. DRC on this layout was left to run and finished after 27 minutes
with 3 of its 4 items passing, density among them, and NW.b1 the only failing rule. The
verdict was SIGNOFF FAIL on drc and slack, with 28 checks passing.

The project's own checks on this layout:

=========================  =====================================================
Check                      Result
=========================  =====================================================
check-scan                 pass
check-flat-timing          fail on spi_mosi only: setup -0.188 ns, hold -0.300 ns
check-clock-levels         pass: core_clk 2.975 ns, skew 0.560 ns (slow)
check-lane-skew            pass: worst 0.268 ns
check-current-density      pass: 57.3% of the limit at worst (Metal1)
check-utilization          fail: 56.6% against 53%
check-floorplan            pass
check-netlist              fail on the partition's east block (61.2%)
handoff                    pass, 68 chip ports and 129 partition ports
=========================  =====================================================
