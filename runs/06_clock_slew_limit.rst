Clock slew limit and clock pad edges
====================================

The constraints set no slew limit on the clock paths, so ``scripts/check_clocks.py`` could not
judge clock slew and failed every mode and corner on that alone::

   check_clocks: func/slow: the constraints set no clock-path slew limit (set_max_transition -clock_path), so clock slew cannot be judged

Every mode now holds every clock pin to 0.5 ns (``set_max_transition 0.5 -clock_path``). The
SRAM clock pins are characterized up to 0.595 ns, so the limit keeps each of them inside its
tables with some margin, and the same bound serves the pads, buffers, gates and muxes of the
trees. The clock pads had taken the 0.5 ns input edge of every other pin, which the pad's
Liberty, with its 10 to 90% slew points against 20 to 80% in the cell library, reads as
0.667 ns. They now take 0.3 ns, the edge of a board clock buffer, read as 0.400 ns at the pad.
That edge is an assumption of this run: the specification gives no edge rate for the clocks.

The tree stage was not changed. It already aims at 0.2 ns at the registers, and the slowest
tree pin is a lane clock gate's clock pin at 0.243 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure (``scripts/check_clocks.py``, routed)
     - Before
     - After
   * - Clock slew limit
     - none
     - 0.500 ns
   * - Worst clock-network slew, every mode and corner
     - 0.667 ns (clock pads)
     - 0.400 ns (clock pads), 0 pins over
   * - Worst slew inside the trees, slow corner
     - 0.322 ns
     - 0.243 ns
   * - clk_core insertion and skew, slow corner
     - 1.484 ns, 127 ps
     - 1.492 ns, 138 ps
   * - Worst setup slack, slow corner
     - +0.661 ns (clk_core)
     - +0.623 ns (clk_core), +0.477 ns (a crossing to clk_smp, bounded by set_max_delay)
   * - Worst hold slack, fast corner
     - +0.073 ns
     - +0.089 ns

The constraint change reran synthesis and every layout stage, so the placement differs a little
from the run before. ``make checklist`` passed whole for the first time::

   check_clocks:   clock slew: 13865 pins, worst 0.400 ns at u_padring.u_pad_e05_spi_sclk/pad, limit 0.500 ns, 0 over
   check_clocks: PASS

The early sign-off run on the stitched placement passed lock, sdc (34 items), exceptions and
constrained with the new constraints. The insertion delay of clk_core is now 8 ps under its
limit, which is too little to keep through later changes.
