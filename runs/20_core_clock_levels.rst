Core clock tree levels after the reset mends
============================================

The layout built from the reset and transfer mends (run record *Reset and transfer mends after
release 2.0*) missed the clock plan's ``clk_core`` targets by far more than the layout before
them, with 281 ps of skew and 1.618 ns of insertion delay at the slow corner against 150 ps and
1.5 ns. Before the mends the same tree stage had given 150.5 ps and 1.530 ns (run record *Core
clock tree after release 2.0*). This record gives the cause, the mend in the tree stage and the
trials that went further. The RTL, the floorplan and every stage before the clock trees are
those of the mends, and the figures are for the layout at the head of the repository, which is
not a release.

The cause
---------

The filter datapath's clock gate (``u_core.u_sequencer.u_clkgate``) clocks 3,136 of the 5,159
``clk_core`` sinks, and its registers are spread alike on both placements:

.. list-table::
   :header-rows: 1

   * - Datapath registers, placement
     - Before the mends (commit ea582da)
     - After the mends (commit 625b4fb)
   * - Standard deviation of x and y
     - 243 um, 312 um
     - 232 um, 321 um
   * - Mean distance to their centre (Manhattan)
     - 486 um
     - 484 um
   * - Tree under the gate, buffers per level
     - 1, 3, 9, 62, 394 leaves
     - 1, 2, 3, 11, 60, 393 leaves
   * - Buffer levels from the gate to a register
     - 5
     - 6

The tree builder chose the levels of the branches from the placement and not from the fanout
limit. On the new placement it drove the three buffers above the eleven of the third branch
level through two more buffers, of one and two loads, where the gate's own buffer could drive
all three. One of the two, ``clkbuf_2_0_0__000632_``, drove a single buffer 14 um from its own
driver. The builder then balanced the rest of the tree against the deeper branch, and most
ungated registers sat behind eight buffers instead of seven. The whole tree came one stage,
about 0.15 ns, later, and the balancing steps after the builder, which resize buffers and add
taps, could not take a stage out.

The mend
--------

The tree stage (``flow/6_cts.tcl``) now folds the builder's surplus levels under each
``clk_core`` gate. Below the gate's own buffer, a level of buffers is folded into the buffer
above it, its loads moved up, as long as every load of that buffer is a buffer and their loads
fit within the fanout limit of 8. The gate keeps its one buffer, since the gate cell is too weak
to drive a branch net. On the head's placement two buffers are folded under the datapath's
gate, and the branch has five levels again. On the placement before the mends, the same stage
folds nothing, so that layout would be built as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fold (commit 625b4fb)
     - After (commit 0d9f8f0)
   * - Buffer levels from the datapath's gate to a register
     - 6
     - 5
   * - Latest register after the tree stage's balancing, global routes
     - 1.569 ns
     - 1.498 ns
   * - Latest sink after the routed ECO, on its own extraction
     - 1.642 ns
     - 1.588 ns
   * - ``clk_core`` skew and insertion delay, slow (checklist)
     - 281 ps, 1.618 ns
     - 203 ps, 1.580 ns
   * - Ungated sinks alone, slow
     - 113 ps, 1.557 ns
     - 109 ps, 1.506 ns
   * - ``clk_core`` insertion delay, typical and fast
     - 1.094 ns, 0.783 ns
     - 1.098 ns, 0.829 ns

The fold takes the stage that the placement had added, but the tree still misses both
targets. The latest register (``u_cov_path.u_pht.words[17][16]``) is in the datapath's branch,
and the earliest (``u_host_bridge.capture[31]``) behind a tap, as before.

The trials
----------

Each trial changed the tree stage alone, on the head's placement, and was judged on the stage's
global-route estimate of the latest register after balancing (window 1.30 to 1.43 ns, which
stands for the plan's 1.5 ns on the routed layout). Those marked routed went on through the
spares, routing and the routed ECO to the checklist's clock measurement. Four threads each.

.. list-table::
   :header-rows: 1

   * - Trial (after the fold unless stated)
     - Latest register, global routes
     - Checklist skew and insertion, routed
   * - Head before the fold
     - 1.569 ns
     - 281 ps, 1.618 ns
   * - Fold (kept)
     - 1.498 ns
     - 203 ps, 1.580 ns
   * - No taps for the late gates
     - 1.546 ns
     - 190 ps, 1.598 ns
   * - Tree above the gates built again by the builder
     - 1.503 ns
     - 271 ps, 1.558 ns
   * - As before, with the builder's slew aim at 0.3 ns
     - 1.560 ns
     - not routed
   * - As before, with buffers at most 1,000 um apart
     - 1.690 ns
     - not routed
   * - As before, with inverters allowed in the tree
     - 1.774 ns
     - not routed
   * - Datapath levels above its leaves rebuilt by bisection, groups of at most 5, tree above
       the gates built again
     - 1.518 ns
     - 194 ps, 1.540 ns
   * - As before, groups of at most 8 (four levels under the gate)
     - 1.603 ns
     - not routed
   * - Datapath gate copied for each half of its registers before the builder, tree above
       the gates built again
     - 1.712 ns
     - not routed
   * - Datapath gate copied for each half, each half's levels rebuilt by bisection (groups
       of at most 6), the rest built again without the copies, which then hang on the root
       buffer's net, and each buffer that drove one buffer beside it taken out
     - 1.475 ns
     - 255 ps, 1.570 ns
   * - As before, but the rest built again with the copies in place, and no buffer taken out
     - 1.481 ns
     - 314 ps, 1.545 ns
   * - As the bisection with groups of at most 5, with a copy of the datapath gate beside
       each of its four top buffers in place of the gate's own buffer
     - 1.464 ns
     - 260 ps, 1.536 ns
   * - As before, copies made before the tree above is built again, no taps
     - 1.451 ns
     - 249 ps, 1.503 ns
   * - As before, with each early branch slowed at its top buffer, in the ECO too
     - 1.451 ns
     - 396 ps, 1.696 ns

The copied gates brought the datapath's branch down to four buffer levels and its registers
about 0.15 ns earlier, and the best routed insertion delay came within 3 ps of the target. The
equivalence, RTL, structure and crossing checks of the sign-off command passed on the routed
layout with two copies, run alone. But every trial that had the builder build the tree above
the gates again gave a tree that depended on the placement once more. On the placement before
the mends, the three routed trials of that kind gave 494 ps and 1.713 ns (the tree built
again), 235 ps and 1.573 ns (bisection) and 205 ps and 1.706 ns (four gate copies, early
branches slowed), where the kept stage gives 150.5 ps and 1.530 ns. None of them was kept.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 0d9f8f0 after ``make gds`` had built the
layout again from the tree stage on (15 minutes on four threads, beside two trials). The
sign-off command ended in SIGNOFF OPEN, with the routing tool row, tried again, the only open
item:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 2254 s
   SIGNOFF OPEN vtl_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fold (commit 625b4fb)
     - After (commit 0d9f8f0)
   * - Setup slack, slow / hold slack, fast
     - +0.450 / +0.088 ns
     - +0.621 / +0.086 ns
   * - Power over the tracking epoch, typical
     - 17.11 mW
     - 17.15 mW
   * - Clock buffers above the leaves / leaf buffers
     - 2.36 / 3.74 mW
     - 2.41 / 3.72 mW
   * - Static drop, VDD / VSS
     - 0.110% / 0.145%
     - 0.112% / 0.111%
   * - Cell area of the final layout, wire length
     - 1,181,090 um2, 3.906 m
     - 1,176,950 um2, 3.887 m
   * - Global route overflow, detailed router markers
     - 110 tracks on 93 edges, 0
     - 118 tracks on 99 edges, 0
   * - Coverage, lines / branches
     - 98.3% / 97.6%
     - 98.3% / 97.6%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Kit's antenna deck, strict copy (markers, time)
     - 0 in 2,374 s, 0 in 2,385 s
     - 0 in 2,194 s, 0 in 2,153 s

The antenna decks ran on three threads each beside the sign-off, through their ``-run``
targets once the GDS was final. Of the project's own checks, the checklist failed on the core
clock tree alone, and every other one passed:

.. code-block:: text

   check_clocks:   clk_core: 5159 sinks, insertion 1.580 ns at {u_core.u_cov_path.u_pht.words[17][16]$_DFFE_PP_/CLK},
                   skew 203 ps ({u_core.u_host_bridge.capture[31]$_DFF_P_/CLK} to {u_core.u_cov_path.u_pht.words[17][16]$_DFFE_PP_/CLK})
   check_clocks:   gate enables: 54 gates, 54 timed, worst setup +1.774 ns at u_core.u_sequencer.u_clkgate.u_cell,
                   worst hold +0.911 ns at {u_core.u_host_bridge.g_capture[2].u_clkgate_capture.u_cell}
   check_clocks: func/slow: clk_core skew 203 ps over 150 ps
   check_clocks: func/slow: clk_core insertion 1.580 ns over 1.500 ns
   check_clocks: FAIL
   13 passed, 2 failed

The two failures are the checklist and the verdict itself, since only SIGNOFF PASS counts. Every
gate enable met setup and hold in ``func`` and ``mbist`` at every corner, and every named path
of the checklist met its judged checks. CI, ``.ci/run`` in a fresh clone of 0d9f8f0 with an
empty HOME, passed 32 of 32 checks in 31.2 minutes beside the sign-off.

What was not done
-----------------

* The clock tree still misses both targets, and the checklist fails on it.
* A tree above the gates that the stage builds itself, with the gate copies, was not built:
  the trials show that the datapath's branch comes about 0.15 ns earlier with the copies, and
  that the builder's balancing of the rest of the tree is what moves with the placement.
* The trials' scripts are not in the repository, and their figures come from single runs.
* No release run was made on this layout.
