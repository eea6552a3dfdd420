First placement at full size
============================

The first run of the flow through scan stitching on the whole chip (eight lanes, the gated lane
registers, the gated filter datapath) used the floorplan of the plan with the core sized from the
synthesized cell area. It is the run behind the placed picture (``vtl_chip_placed.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (pads and macros included)
     - 48,740, of them 10,276 registers
   * - Cell area and macro area
     - 869,502 um2 and 442,686 um2
   * - Core side at 56%
     - 1,530.7 um
   * - Utilization after placement (scan flops and repair in)
     - 64%
   * - Cell density, free rows and band between the strip pairs
     - 57.0% and 58.4%
   * - WNS clk_core, clk_smp, clk_spi (slow corner, ideal clocks, OCV and uncertainty in)
     - +0.495, +8.476, +49.811 ns
   * - Crossings (set_max_delay) and recovery
     - +1.324 and +1.233 ns
   * - Scan chains
     - 4 of 2,569 flops, 2 lockup latches

The early sign-off run on the stitched placement (``make early``) passed lock, sdc (34 items),
constrained (26 items) and exceptions (3 items). It judges constraints with ideal clocks and no
parasitics, so it says nothing yet about slack after the clock tree and routing.

Three lane clock gates per lane, for the holding, pending and active registers, replaced the hold
multiplexers ahead of this run. Synthesis went from 56,695 to 48,740 cells at eight lanes, and the
core from about 1,565 um to 1,531 um a side.

Not yet run: clock trees, routing, extraction, and the whole sign-off.
