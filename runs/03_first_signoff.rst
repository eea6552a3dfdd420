First whole sign-off run
========================

The first layout taken to a GDS (clock trees, spares, decap, routing, the routed ECO stage, the
seal ring and the kit's filler script) went through the whole sign-off command in 39 minutes on
six cores. The bench was the working copy of the time, before it was committed.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          25 of 25 items passed
   FAIL  drc          3 of 14 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  constrained  24 of 26 items passed
   ERROR rtl          yosys exited with 1: Cannot add cell `\scan_enable_0_0' because a signal
                      with the same name was already created
   figures: synth_cells=48706 die_area_um2=5.2487e+06 core_area_um2=2.3434e+06
            cell_area_um2=1.1459e+06 setup_slack_ns=0.68259 hold_slack_ns=0.10042

Every mode met setup and hold at every corner, with extracted parasitics and 5% OCV: worst setup
slack +0.683 ns, worst hold slack +0.100 ns. LVS passed with the macros and pads as black boxes.

The misses and their causes:

- The scan stitching gave its enable buffers and lockup ties the names of their nets, and the
  netlist reader refused them. That stopped rtl, structure, crossings, equiv, power, ir,
  parasitics and the final gate-level runs. The nets were renamed.
- The clock tree builder copied the test clock muxes and left the copies' test input open, so
  110 SPI-side clock pins had no clock in the shift mode. The trees are now built with the muxes
  kept whole.
- spi_miso had no output delay in the shift mode.
- DRC: the global Activ, GatPoly and Metal2 densities and the 800 um windows of Metal2 to Metal5
  were under the kit's minimums (the kit's filler keeps metal off the cell rows); 40 TopVia2
  width and 40 spacing markers and 2 TopMetal1 spacing markers lie on the power ring's corners;
  5 Metal1 spacing markers.
- routing: the 30 signal pads' bond pads are the ports, and lie on TopMetal2 by the kit's pad
  design, so the check counts 30 nets above Metal5. No routed signal wire lies above Metal5.
- The bench failed six of its runs (prompt power at the old measurement word, lane start phases),
  which also failed coverage, mutants and the synthesized gate-level runs.
- bench_filter_cycles was not measured, because the workload run failed before printing it.
