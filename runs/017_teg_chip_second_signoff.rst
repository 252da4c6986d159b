teg_chip: second full sign-off run
==================================

The chip built with the fixes of record 016 (commit 4fb3a3a) went
through ``signoff run signoff/teg_chip.toml --out build/signoff/teg_chip -j 10`` from
07:12. Every check but DRC had reported after 13 minutes. DRC was stopped in its last
parts once the fixes below were in, so its density and extra rules did not finish on this
layout.

::

   PASS  lock, size, design, structure, placement, crossings, antenna, grid, parasitics,
         electrical, bench, corners, constrained, clocks, sdc, power, coverage, macros,
         gatesim, ir, routing, mutants, lvs (26 of 26)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.88193 ns, spi_mosi to
                      u_spi.shift[0]; 4 of 5022 endpoints miss
                      fail setup/func/typ_1p20V_25C: -0.14413 ns, spi_mosi to u_spi.shift[0]
                      fail hold/shift/fast_1p32V_m40C: -0.007449 ns, scan_in[0] to
                      u_target0/scan_in
   FAIL  exceptions   fail paths: 2 of 49 exceptions match no path in any mode
                      (the scan links into partitions 2 and 3)
   ERROR rtl, equiv   [[inserted]] ports: u_target2/scan_in matches no port
   DRC   back         Pad.fR only (noted by sign-off, not counted)
         wells        185 NW.b1 at x = 548.4 to 550.16 um, every other row of the west
                      column where it meets a partition
         front        no marker

The setup miss from ``rx_offset`` is gone with the local copy in ``teg_rx``, and the
scan_en tree, the par_data loads, the shift port skew and the scan_out budget all pass.

Causes and fixes
----------------

- ``spi_mosi`` setup from the falling edge read -0.882 ns, against -0.25 ns before,
  because the SPI registers now sit about 4 ns behind the pad's edge in shift and the
  shift hold session put a second delay gate (0.70 ns) on ``spi_mosi``. The tester now
  changes the functional inputs 5 ns after its shift edge instead of 2 ns, so shift needs
  no buffer there. The func hold repair's own gate stays (``spi-mosi-window``).
- The shift hold session repairs at twice the tree stage's margin (0.1 ns), because a
  scan input repaired to 0.05 ns read -0.007 ns at the fast corner.
- The scan links into partitions 2 and 3 were written with ``-through`` the partition's
  pin, which the timer applied (the link into partition 3 read -2.112 ns without it) but
  which sign-off counted as matching no path, since that pin is the path's endpoint
  where the partition is a macro. The constraints now end the link at the pin where the
  partition is a macro, and pass through it where the chip is read flat.
- ``[[inserted]]`` takes ports only. The partitions' scan inputs are held at 0 for the
  functional comparison instead: a partition reads its scan input only at its first scan
  flop, whose SCE is ``scan_en``. ``--only equiv`` then passed (6 of 6).
- Rows now stop 2 um short of each macro's sides (``rows.tcl``), so the west column's
  NWell keeps 2.16 um from the partitions'.

The project's flat timing check read -2.460 ns inside the partitions on this layout. Its
session read each level's SPEF before and after the constraints, and the second read
doubled the partitions' wire capacitance (``u_target0/net11854``: 0.103 pF flat against
0.055 pF alone). It now reads them once, after the constraints, and gives -0.867 ns, on
``spi_mosi`` alone, like sign-off.
