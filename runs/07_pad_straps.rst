Router markers at the supply pad straps
=======================================

The detailed router reported 82 markers on every run, all on VSS and all at the straps that
join the north and south VSS pads to the inner VSS ring. ``finish_route`` left none of them in
its own count, but they stayed in the router's report. Sorted by place in the report of the run
before:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Pad
     - Markers
     - Cause
   * - x 366 to 402, y 367 to 377 (south-west ring corner)
     - ``u_pad_s01_vss``
     - 30 cut short, 30 cut spacing (TopVia2)
     - straps over the ring's west side and the stripe at x = 400, via arrays on top of the grid's own
   * - x 1680 to 1695, y 1918 to 1927
     - ``u_pad_n12_vss``
     - 10 cut short, 10 cut spacing (TopVia2)
     - strap over the stripe at x = 1685, via arrays on top of each other
   * - x 775 to 781, y 1918 to 1928
     - ``u_pad_n04_vss``
     - 2 metal spacing (TopMetal1)
     - straps 0.66 and 0.34 um from the stripe at x = 778

The strap search kept clear of other nets' wires only. A strap on TopMetal1 could therefore
overlap a VSS stripe or the side of the VSS ring, and put its via array onto the cuts that the
grid generator had already placed there, or stop closer to them than the layer's spacing. It
now keeps the layer's own spacing (1.64 um on TopMetal1) from wires of its own net, and the
ring spacing of 5 um from other nets, as before. The ring wire that a strap joins is the one
wire it may touch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router markers (``8_route_drc.rpt``, ``9_eco_drc.rpt``)
     - 82, 82
     - 0, 0
   * - Straps from the six north and south supply pads
     - 2 each
     - 2 each, 1 from ``u_pad_s01_vss``
   * - clk_core insertion and skew, slow corner
     - 1.492 ns, 138 ps
     - 1.492 ns, 138 ps
   * - Worst setup and hold slack
     - +0.477 and +0.089 ns
     - +0.477 and +0.089 ns

The south-west VSS pad has room for one 15 um strap only, between the ring's west side and the
first stripe. It still feeds the ring through that strap, 7 by 5 cuts on the ring. Placement,
tree and routing of the cells did not change, since the grid change lies outside the core rows::

   pdn: u_padring.u_pad_s01_vss joined to the VSS ring by 1 straps on TopMetal1
   route: 0 markers in the router's report, 0 left after finish_route
   eco: 0 markers in the router's report, 0 left after finish_route

The static drop and the kit's DRC deck were not run on this layout.
