Fill in every density window
============================

The chip GDS now gets its fill from ``scripts/fill.py``, which ``scripts/gds_merge.py`` runs on
the sealed GDS in place of the kit's filler script. It fills Metal1 to TopMetal2 and, outside
every cell, Activ and GatPoly, all on the fill datatype (22) that the kit's density deck counts.

Cause
-----

The kit's filler places 3.5 to 4 um squares at a 5 to 6 um pitch and 1 um squares at a 2.5 to
3 um pitch. Few of them fit between the routes over the cell rows, so the core's 800 um windows
of Metal2 to Metal5 stayed at 13 to 24%. Its Activ and GatPoly step was left out because it did
not end on a die of this size, which left the global Activ and GatPoly densities under their
minimums. The kit's density deck on the flow's GDS of the time (``build/layout/vtl_chip.gds``)
reported 30 markers::

   Activ      Density % = 34.26%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 10.80%  [Min = 15.00%]
   Metal2     Density % = 34.43%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M3Fil.h', 'M4Fil.h', 'M2.j', 'AFil.g', 'M2Fil.h', 'GFil.g', 'M5Fil.h'}

Fix
---

The script cuts the die into tiles of 250 um and fills them on four processes. For each metal
the free area lies 0.425 um or more (3.005 um on the top metals) from every shape of that layer,
and inside the seal ring with a margin of 5 um. Metal1 is filled only outside the cells. Metal2
and above are filled over the standard cells too, but not over a pad, pad filler, corner, bond
pad or SRAM that draws on the same layer, so the SRAMs get fill on Metal5 and the top metals
only. KLayout's ``fill_region``
fits each pass of squares to every free polygon, and the squares are then snapped to the 5 nm
grid, which is what the extra 5 nm of spacing allows for.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the standard cells
     - In the open
   * - Metal1
     - none
     - 3 um at 4.5 um, then 1 um at 1.43 um
   * - Metal2
     - 3, 2, 1.5 and 1 um, each 0.43 um apart
     - as over the cells
   * - Metal3
     - 3, 2, 1.5 and 1 um, each 0.43 um apart
     - 3 um at 4.5 um, then 1 um at 1.43 um
   * - Metal4, Metal5
     - 2 um at 3 um, then 1 um at 1.43 um
     - 3 um at 4.5 um, then 1 um at 1.43 um
   * - TopMetal1, TopMetal2
     - 5 um at 8.5 um
     - 5 um at 8.5 um

Activ and GatPoly go in 5 um tiles (a GatPoly bar of 4.19 x 2.595 um and an Activ bar of 4.57 x
1.285 um, 0.5 um apart) wherever no cell outline lies within 1.5 um: around the core, between the
bond pads, between the seal ring and the pads, and between the SRAMs. The open areas get the
sparser patterns, which keeps every metal's global density under 52%.

Results
-------

Both columns come from the kit's density deck (``run_drc.py --density_only``, four threads) on
the same sealed GDS, once with the kit's metal fill (the flow's GDS) and once with the new fill.
Each run took about 7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Kit's filler
     - ``fill.py``
   * - Activ, global
     - 35 to 55%
     - 34.26%
     - 38.03%
   * - GatPoly, global
     - 15% or more
     - 10.80%
     - 17.78%
   * - Metal1, global
     - 35 to 60%
     - 47.46%
     - 42.35%
   * - Metal2, global
     - 35 to 60%
     - 34.43%
     - 44.54%
   * - Metal3, global
     - 35 to 60%
     - 42.80%
     - 49.41%
   * - Metal4, global
     - 35 to 60%
     - 42.43%
     - 49.46%
   * - Metal5, global
     - 35 to 60%
     - 42.14%
     - 51.03%
   * - TopMetal1, TopMetal2, global
     - 25 to 70%
     - 49.54%, 42.27%
     - 48.20%, 42.43%
   * - 800 um windows of Metal2, 3, 4, 5 under 25%
     - none
     - 8, 5, 6, 8
     - 0
   * - Lowest window of Metal2, 3, 4, 5
     - 25 to 75%
     - 12.76, 16.34, 14.72, 16.46%
     - 31.35, 31.42, 31.11, 34.21%
   * - Deck markers
     - none
     - 30
     - 0

The lowest windows after fill come from a second run of the deck with the window minimums of
Metal1 to Metal5 and Activ raised to 40% (``--drc_json``), which lists every window under that
figure with its density. The lowest Metal1 window was 39.11% and the lowest Activ window 34.22%.
No window of any layer was over its maximum. The fill took 92 to 127 s on four processes,
depending on what else ran on the machine, and the kit's filler, which filled only the metals,
131 s.

The fill adds these areas (from the script's own report)::

   fill: Metal2    fill   1466110 um2, 27.93% of the die
   fill: Metal5    fill   1046485 um2, 19.94% of the die
   fill: Activ     fill    197866 um2,  3.77% of the die
   fill: GatPoly   fill    366357 um2,  6.98% of the die

Rule checks of the fill
-----------------------

The kit's main deck ran on the filled chip with the tables ``activfiller``, ``gatpolyfiller``,
``metalnfiller``, ``topmetal1filler``, ``topmetal2filler``, ``offgrid``, ``angle`` and
``sealring`` (``--mp=4``, one thread each, 21 minutes). Every fill rule (AFil, GFil, M1Fil to
M5Fil, TM1Fil, TM2Fil), the fill layers' grid and angle rules and the seal ring rules gave no
marker. The grid rules gave 3,584 markers of one kind::

   Violated rules are : {'metal1_pin_Offgrid'}

These lie on Metal1 pin shapes (8/2), which the fill does not draw, and a grid check of 8/2 in
the GDS without fill finds the same 3,584 vertices off the 5 nm grid.

The extra rules check the fill's own width, spacing and end caps (AFil.a to AFil.i, GFil.a to
GFil.j, M1Fil.a1 to M5Fil.d, TM1Fil.a to TM2Fil.d). They look at nothing but the fill layers,
TRANS and PWell:block, and the chip draws neither of the last two. The whole deck with its extra
rules therefore ran on a copy of the chip that holds only the fill, and gave no marker. The same
run on that copy with two Metal2 squares 0.3 um apart, a 0.9 um Metal2 square, two Activ squares
0.3 um apart and a GatPoly bar among the tiles reported M2Fil.b, M2Fil.a1, AFil.b and GFil.c.

``gds_merge.py`` ran whole on the routed DEF with the new call in 2 minutes 10 seconds, and
its GDS has the same geometry as the one checked here (KLayout's layout diff). The flow's later
rebuild with the moved pad straps streamed its GDS through the same call, and the
density deck passed it too, with no marker (Activ 38.03%, GatPoly 17.76%, Metal2 44.54%).
The rule tables above were not run on that GDS.

Open points
-----------

- The whole deck, main and extra rules together, did not run on the filled chip, and the
  sign-off's drc and lvs groups did not run on it either.
- The fill is in the GDS only, so extraction and timing do not see it. The coupling of the
  Metal2 to Metal5 squares to the signal wires (0.425 um away, over the cells) is unmeasured.
- The 3,584 off-grid Metal1 pin vertices lie in the GDS without fill too, and are still open.
