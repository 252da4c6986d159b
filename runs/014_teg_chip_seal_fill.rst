teg_chip: seal ring and density fill
====================================

The chip's GDS stage now ends with a seal ring and fill. ``make chip-gds`` runs the kit's
``sealring.py`` for the 3060 x 4284 um die and then ``flow/common/fill.py`` on the
merged ``6_final.gds``, in place. The ring is one flat cell (``teg_chip_seal_ring``)
placed once in ``teg_chip``. Its metal runs 32.2 to 36.4 um from the die edge, inside a
passivation ring from 25 um, so it clears the pad ring at 140 um. All fill is drawn as
shapes of the top cell on the kit's filler purpose (datatype 22).

The kit's density deck holds these limits, in windows of 800 um stepped by 400 um and
over the whole die:

==========================  ===============  ===============
Layer                       Whole die        Each window
==========================  ===============  ===============
Activ (with its filler)     35 to 55%        25 to 65%
GatPoly                     at least 15%
Metal1 to Metal5            35 to 60%        25 to 75%
TopMetal1, TopMetal2        25 to 70%
==========================  ===============  ===============

Fill
----

- Metal1 to Metal3 get 3.0 um squares on a 3.6 um pitch, Metal4 and Metal5 2.0 um squares
  on 2.8 um, each at least 1.0 um from any shape of its layer. A second pass puts 1.0 um
  squares on 1.5 um into the gaps left between wires, 0.5 um from them. TopMetal1 and
  TopMetal2 get 6.0 um squares on 9.5 um, 3.5 um from other metal.
- Activ fill is 3.0 um squares on 4.3 um, and GatPoly fill a 0.7 um bar in the gap to the
  right of each square, 0.3 um clear of it. Both keep 1.5 um away from every cell outline
  (pads, tables, partitions and row cells), so no front-end layer lies over a cell.
- Metal fill keeps out of the partitions and tables on each layer that they draw, 1 um
  outside their outlines. TopMetal2 is filled over the partitions, where the top already
  runs its straps. All fill stays 6 um inside the ring and 10 um from passivation openings
  and bond pads.
- The grid of each layer is fixed to the origin, and the die is worked in 300 um tiles,
  one process a layer. The chip took 67 s on 4 threads.

The script removes its own shapes and ring before it fills, and it leaves the file as it
is when the new ones come out the same. A second run on the filled chip found the same
fill (560,193 squares on Metal1 in both runs) and left the file's checksum unchanged.

The partitions
--------------

Without fill the partitions break the window rules on their own. They are 740 um tall
with 20 um channels between them, so every window over them is about nine tenths
partition, and the partition's layout (route010 copy) reads:

===========  ==============  ===================
Layer        Without fill    With its own fill
===========  ==============  ===================
Metal1       31.6%           34.8%
Metal2       23.9%           29.1%
Metal3       29.0%           33.4%
Metal4       21.3%           42.5%
Metal5       9.8%            43.4%
TopMetal1    16.1%           28.5%
===========  ==============  ===================

The fill therefore has to go into the partition's own layout. The same script does it, on
the partition's GDS with its top cell, metal only, up to TopMetal1 and clear of its banks::

   fill.py 6_final.gds teg_target --no-front-end --top-metal TopMetal1 \
       --clear-cells 'RM_IHPSG13_*' --threads 4

It took 94 s on 3 threads. This step is not yet part of the partition's flow. Until it
is, the chip's density check fails over every partition window, whatever the top adds.

Results
-------

The proof ran on copies under ``build/chip_gds``: the partition cell of the route010
layout was filled as above, merged back, and the chip was then sealed and filled. We then
ran ``signoff run build/chip_gds/teg_chip.toml --only drc -j 3`` on a copy of the chip's
configuration whose layout and partition GDS point at those copies. Its density deck, the
kit's own, took 24 minutes on one thread and left no marker::

   Activ      Density % = 37.02%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 16.33%  [Min = 15.00%]
   Metal1     Density % = 40.49%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 42.77%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 51.58%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 44.84%  [Min = 25.00%,  Max = 70.00%]

The deck was not run to its end on the layout without fill (its first window rule alone
took over 17 minutes on 4 threads). The figures before fill, and the window figures
below, are from our own tally of the same windows in 100 um bins, which agrees with the
deck's whole-die figures after fill to 0.03%.

=============  ===========  ================  ===========  =================
Layer          Die before   Windows low       Die after    Lowest window
                            before (of 70)                 after
=============  ===========  ================  ===========  =================
Activ          32.8%        4                 37.0%        28.6%
GatPoly        15.5%                          16.3%
Metal1         27.5%        26                40.5%        33.2%
Metal2         17.5%        58                42.8%        25.8%
Metal3         31.9%        23                48.8%        29.2%
Metal4         28.7%        31                50.1%        38.7%
Metal5         23.3%        44                51.6%        42.2%
TopMetal1      27.3%                          40.5%
TopMetal2      24.8%                          44.8%
=============  ===========  ================  ===========  =================

No window is above its limit after fill; the highest is 66.8% on Metal3. Metal2 is the
tight layer. Its lowest window (x 1600 to 2400 um, y 800 to 1600 um) lies over two
partitions' east blocks and banks, which keep their own Metal2 free of fill.

Not checked
-----------

- The kit's main and extra rules had not finished when this record was written. After 43
  minutes the first extra part held 19.6 GB, and the main deck's runs had not started. The
  run goes on in ``build/chip_gds/signoff``. No rule count is given here for them, nor for
  the check that the GDS holds the database, which reports with them.

- The partition's flow does not fill its layout yet, and the partition has not been signed
  off on a filled GDS. Until it has, the chip's sign-off cannot take the partition as a
  checked block, and its DRC reads the partition's inside too.
- LVS was not run on the filled layouts. Fill touches no wire by construction, and the
  front-end fill lies outside every cell.
- Timing was not extracted with fill. The second metal pass comes within 0.5 um of wires.
- The keep-out at the northwest core corner, reserved for the process monitor and its ESD
  clamp, is filled like any empty area. That fill must give way when their layout is
  placed there.
- Nothing was run on the chip flow's own results. The route010 layout predates the chip's
  current trees, though its die, pad ring and partitions are the final ones.
