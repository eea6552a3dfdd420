Release 1.1 sign-off (revision B)
=================================

Release 1.0.1 drops a half ready that arrives while a filter cycle runs. The interface
document of that release said the event was kept and started the next cycle. At 140 MHz no run
shows the drop, since a cycle takes 21,655 of the 140,000 core cycles of an epoch, but with a
core clock slow or stopped long enough whole epochs go unfiltered and the host sees them only
as gaps in the MEAS_PUB epoch. ``make half-drop`` shows the drop on the release RTL at a core
clock of 430 ns, and its self-test fails a copy of the RTL that keeps the event. The documents
and the model now say what the RTL does.

Revision B flags the drop in STATUS[6] and reads ID 0x564C5402. It is a metal-only change of
release 1.0.1's final database. Its RTL and testbench are patches in ``eco/`` on the frozen
release, the model takes a revision switch, and ``flow/revb_eco.tcl`` reconnects spare cells
on the rebuilt release layout as a stage of its own (``make revb``). This run was made in a fresh
clone of commit 065a99b with an empty ``build/``. ``make gds`` took 4.5 minutes on four
threads and ``make revb`` 2.1 minutes, of which the ECO stage takes under a minute. ``make
signoff SIGNOFF_ARGS=--record`` ran the release's configuration and its own checks in 47
minutes, with revision B's two antenna decks beside it on one core each.

First attempt
-------------

In the first version of the ECO the flag's flop held the flag through its own scan
multiplexer, with its scan enable and scan data on the flag, which saved a spare multiplexer.
``make signoff`` on 065a99b passed the release's configuration and failed revision B's
crossing check, which took the shift mode as capturing and searched it:

.. code-block:: text

   FAIL  crossings    16 of 17 items passed, 152 s
           fail unlisted/shift: 7476 crossings with no [[crossing]] entry: rst_n (asynchronous)
           to u_core.u_spi_slave.u_sync_ack.stage2 (clk_scan), ...

The run was stopped once that failure was seen, before revision B's DRC and own checks
ended. Commit 998c556 holds the flag with a spare multiplexer of a third group, and the
flop's scan pins stay tied. Revision B was then built and signed off again on the same build
(``make revb``, then ``scripts/signoff_revb.sh`` with ``--record``, 56 minutes with its own
checks), with the antenna decks run again on the new GDS beside it. The release's configuration and its inputs are unchanged between the two
commits, so its part of ``make signoff`` on 065a99b stands.

The change
----------

The flag is set when the synchronized half-ready toggle differs from its delayed copy while the
sequencer is busy, FILT_RUN is set and no BIST run is active. Its flop sits on the ungated
``clk_core`` tree and under the filter-domain reset, which a chip reset, a filter reset and a
BIST run all assert. The set term, the flag, its hold and the read path take cells from three
spare groups, so that every group keeps a cell of each kind.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (um)
     - Use
   * - ``spare_16_nand2_0``
     - 909.1, 929.9
     - busy AND half-ready edge, inverted
   * - ``spare_16_nor2_0``
     - 914.9, 929.9
     - the above with no BIST run
   * - ``spare_16_mux2_0``
     - 926.9, 922.3
     - AND with FILT_RUN (the select and data 0 both on the term)
   * - ``spare_16_flop_0``
     - 937.9, 929.9
     - the flag; clock ``clknet_leaf_42__000630_`` (buffer 84 um away), reset
       ``reset_filt_0_25_out`` (buffer 191 um away); scan pins tied, on no chain
   * - ``spare_17_mux2_0``
     - 1,142.4, 922.3
     - OR of the flag and the set term (the select and data 1 both on the flag)
   * - ``spare_11_mux2_0``
     - 1,363.7, 710.6
     - STATUS[6]: the flag under STATUS's read select, else bit 6's read sum
   * - ``spare_11_inv_0``, ``spare_11_nor2_0``
     - 1,355.5, 703.1 and 1,354.6, 710.6
     - ID bit 1: bit 1's LANE_EN term forced low under ID's select

ID bit 0 reads 0 once ID's select leaves the third input of bit 0's LANE_EN term, which moves
to the tie-low net of ``spare_11``. The nets were found by query on the release database: the
XOR of ``toggle_seen`` and the half-ready synchronizer, the select that gates
``u_core.u_sequencer.busy`` into STATUS[2], the sum term that the load multiplexer of
``u_core.u_host_bridge.spi_rdata[6]`` takes, and the LANE_EN terms of bits 0 and 1.

Rerouted nets
-------------

The change needs 25 nets routed again: 8 new nets (the flag, the three of the set term, the
hold's output, the STATUS[6] read and the two of ID bit 1), the 7 tie-low nets whose pins
left them in the three groups, and 10 nets that gained or lost a pin (busy, the half-ready
edge, ``mbist_busy``, FILT_RUN, the STATUS and ID selects, bit 6's read sum, bit 1's LANE_EN
term and the clock and reset leaves). The router moved 4 more to make way for the new wires
(``_000728_``, ``_034859_``, ``net12860``, ``net8779``), whose pins did not change. A trial
with an earlier choice of spare group, which held the wiring of 8,009 nets around the change
fixed as special wiring, ended with two spacing markers at the spare flop's pins after 9
minutes of routing, so the stage lets the router move its neighbours. Revision B's goal on
rerouted nets is therefore 29, and the run measured 29.

Sign-off
--------

Both configurations ended in SIGNOFF OPEN in ``make signoff``, with only the routing tool row
open, which they share. The release's final DEF is identical to release 1.0.1's, and its
figures in ``runs/signoff.csv`` are unchanged. Revision B's figures were recorded there for the
first time.

.. code-block:: text

   signoff run signoff/vtl_chip.toml (065a99b)
   PASS  bench        14 of 14 items passed, 248 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1571 s
   PASS  drc          3 of 3 items passed, 2213 s
   OPEN  routing      5 of 6 items passed, 1254 s
   SIGNOFF OPEN vtl_chip (not signed off): 28 passed; open: routing
   12 passed, 1 failed   (own checks; the one failure is the verdict OPEN itself)

   signoff run signoff/vtl_chip_revb.toml (998c556)
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  frozen       12 of 12 items passed, 241 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  coverage     3 of 3 items passed, 322 s
           lines 98.195 %, branches 97.576 %
   PASS  rtl          6 of 6 items passed, 897 s
   PASS  gatesim      20 of 20 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 1812 s
           all: 26 of 30 caught; control: 17 of 20 caught
   PASS  drc          3 of 3 items passed, 2415 s
   PASS  goals        9 of 9 items passed, 0 s
           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
   PASS  faults       1 of 1 items passed, 103 s
   OPEN  routing      5 of 6 items passed, 1410 s
   figures: setup_slack_ns=0.65527 hold_slack_ns=0.090574 power_mw=30.233 nets_rerouted=29
   SIGNOFF OPEN vtl_chip_revb (not signed off): 30 passed; open: routing

Revision B's bench ran its 10 runs in 39.9 s, against 45.9 s for the release's 9 runs in the
same ``make signoff``. Both ran beside two antenna decks and the sign-off's other checks; the
runs took 36.6 s and 37.9 s on a quiet machine while the test was written. ``synth_cells`` of
revision B counts the patched RTL synthesized again for the equivalence checks (48,640), not
the layout, whose cells are the release's.

Revision B's own checks all passed (``scripts/signoff_revb.sh``, 18 of them; the 19th count is
the verdict OPEN). Among them the hand-off views were written and read back, with the pinout
equal to the release's and to ``doc/pinout.rst``, and the netlist runs took revision B's
netlist, on which STATUS reads as known after each reset:

.. code-block:: text

   check_spares_revb: 49 groups, 490 spare cells, 8 in use
   check_spares_revb: 49 of 49 groups still hold an unused cell of every kind; farthest core
     point (380.2, 381.8) lies 184.0 um from one (limit 200.0)
   check_chains: chain lengths [2577, 2577, 2577, 2577], difference 0 flops (limit 1)
   check_clocks:   clk_core: 5094 sinks, insertion 1.476 ns ..., skew 128 ps
   check_decap: 0 stretches fit sg13g2_decap_4 (1.92 um) and hold no decap (limit 0)
   --- masks: PASS (83 s)             --- scan_shift: PASS (26 s)
   --- masks_self_test: PASS (99 s)   --- four_state_netlist: PASS (124 s)
   --- checklist: PASS (105 s)        --- four_state_netlist_self_test: PASS (198 s)
   --- views: PASS (101 s)            --- bist_netlist: PASS (7 s)
   18 passed, 1 failed

Release runs
------------

The release runs followed on the same build, one after the other, with nothing beside them.

.. code-block:: text

   signoff run signoff/vtl_chip.toml --release                 (21 minutes)
   PASS  bench        14 of 14 items passed, 223 s               (runs 39.1 s)
   PASS  drc          3 of 3 items passed, 933 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  routing      5 of 6 items passed, 1100 s
           fail top_layer: 30 nets above Metal5: clk_core on TopMetal2 at 938.000 2186.000 um, ...
   FAIL  mutants      1 of 2 items passed, 1280 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vtl_chip (not signed off): 28 passed; failed: mutants, routing

.. code-block:: text

   signoff run signoff/vtl_chip_revb.toml --release            (28 minutes)
   PASS  bench        15 of 15 items passed, 190 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       12 of 12 items passed, 217 s
   PASS  drc          3 of 3 items passed, 1149 s
   PASS  gatesim      20 of 20 items passed, 1165 s
   FAIL  routing      5 of 6 items passed, 1244 s
   FAIL  mutants      1 of 2 items passed, 1450 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 236 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vtl_chip_revb (not signed off): 30 passed; failed: mutants, routing

Both release runs fail on the same two items as release 1.0.1's. Revision B's bench took 40.4 s
there, with nothing else running, 0.4 s over the budget of 40 s; its ``half_drop`` run takes
1.3 s of that.

Antennas on revision B's GDS
----------------------------

.. code-block:: text

   make revb-antenna
   antenna: deck finished in 1696 s on 28187846 polygons
   antenna: PASS 0 markers on the design's wiring, 0 inside kit cells
   make revb-antenna-strict
   antenna: deck finished in 1430 s on 28187846 polygons
   antenna: PASS 0 markers on the design's wiring, 0 inside kit cells

The decks ran one after the other beside revision B's sign-off. The check's self-test
(``make revb-antenna-self-test``, 38 s) ran in the first attempt, on that attempt's GDS.


Masks
-----

``make revb-masks`` XORs the release's GDS with revision B's, layer by layer. Only Metal1 to
Metal5 and Via1 to Via4 differ, drawing and fill. TopMetal1, TopVia1, TopMetal2, TopVia2 and
every base layer are equal. Its self-test fails a copy of the release with one standard cell
moved by 3 um, on Activ, GatPoly, Cont, pSD and NWell.

.. code-block:: text

   Mask    GDS layer  Datatypes        XOR area (um2)  Allowed
   Metal1  8          drawing          0.967           yes
   Metal2  10         drawing, filler  564.791         yes
   Via1    19         drawing          1.324           yes
   Via2    29         drawing          4.480           yes
   Metal3  30         drawing, filler  1110.647        yes
   Via3    49         drawing          1.986           yes
   Metal4  50         drawing, filler  4729.931        yes
   Via4    66         drawing          2.310           yes
   Metal5  67         drawing, filler  13893.633       yes
   gds_mask_diff: PASS, 13 layers differ, all of them Metal1 to Metal5 or Via1 to Via4

The fill of Metal2 to Metal5 was drawn again around the new wires, which makes up most of the
XOR area. ``make revb-masks`` writes the whole list, with each difference's box, to
``build/revb/masks/``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 sign-off (15)
     - This run, revision A
     - This run, revision B
   * - Setup slack, slow corner (ns)
     - +0.656
     - +0.656
     - +0.655
   * - Hold slack, fast corner (ns)
     - +0.091
     - +0.091
     - +0.091
   * - Power over the tracking epoch (mW)
     - 30.23
     - 30.23
     - 30.23
   * - Static drop, VSS
     - 0.215%
     - 0.215%
     - 0.215%
   * - Cells added, removed, moved, resized
     -
     -
     - 0, 0, 0, 0
   * - Nets routed again
     -
     -
     - 29 (25 needed by the change, 4 moved)
   * - Spare reach, farthest core point
     - 184.0 um
     - 184.0 um
     - 184.0 um, every group with a cell of each kind
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass
     - 0 markers, pass
   * - Bench: runs, time in ``make signoff``
     - 9, 37.9 s
     - 9, 45.9 s (loaded); 39.1 s at release
     - 10, 39.9 s (loaded); 40.4 s at release
   * - Coverage, lines and branches
     - 98.2%, 97.6%
     - 98.2%, 97.6%
     - 98.2%, 97.6%
   * - Mutants, all and control (``make signoff``)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Antenna decks, kit and strict
     - 0 and 0 markers
     - not run again
     - 0 and 0 markers

Misses and weak points
----------------------

* The chip is not signed off in either revision: the routing tool row stays open in both
  configurations, and ``scripts/check_signal_layers.py`` stands in for it.
* At a release the chip testbench alone catches 24 of 30 mutants over all modules in both
  revisions, short of the bar of 26, for the reason that release 1.0.1's record gives.
* The first version of the ECO failed the crossing check (above), and the release's
  configuration was not run again on the commit that mended it, since nothing it reads changed.
* The router moved four nets that the change does not touch; the goal allows for them.
* The flag's flop is on no scan chain, so scan does not test it or its set term.
* Revision B's testbench took 40.4 s in its release run, 0.4 s over the budget of 40 s, and
  39.9 s in ``make signoff``. The release's took 45.9 s in ``make signoff`` under load and 39.1 s
  in its release run. The sign-off notes a bench over 40 s but does not fail it.
* Revision B's testbench does not make a drop and a clear meet in one core cycle at the ports,
  and no half ready can arrive during a BIST run; the model's unit check covers both without
  cycle timing.
* The kit's extra DRC rules ran in ``make signoff`` and passed in both revisions, but a release
  run of over 10,000 cells leaves them out.
