Core clock tree built from the pad
==================================

The tree stage that folded the tree builder's surplus levels (run record *Core clock tree levels
after the reset mends*) still left ``clk_core`` at 203 ps of skew and 1.580 ns of insertion delay
at the slow corner, against the clock plan's 150 ps and 1.5 ns. That record found the cause: the
builder chooses the branch levels of the whole tree from the placement, and pads every branch to
the deepest one. This record gives the tree stage that no longer leaves the top of the tree to
the builder, the trials that led to it, and the sign-off of the layout that it builds. The RTL,
the floorplan and every stage before the clock trees are those of the head before it, and the
figures are for the layout at the head of the repository, which is not a release.

The tree
--------

The tree stage (``flow/6_cts.tcl``) builds ``clk_core`` in three parts:

* **Subtrees.** The filter datapath's gate gets seven copies, one for each eighth of its 3,136
  registers (at most 392 each). The 370 ungated sinks are split into four parts by bisection,
  each with a driver at its centre. The builder then builds one subtree below each of the 29
  gates and 4 ungated drivers, each on its own net, and the stage folds the surplus levels at
  the top of each subtree as before. Each subtree serves at most a few hundred registers in one
  part of the die, so the builder's choice of levels no longer reaches the other branches.
* **Top.** Five root buffers beside the ``clk_core`` pad drive the 33 subtrees directly, up to
  seven each, grouped by their direction from the pad. Each gate and its first buffer, or each
  ungated driver, moves three quarters of the way from the pad towards that first buffer.
* **Taps.** Each branch whose registers come, on their mean, 70 ps or more before the latest
  branch gets a tap buffer before its gate or driver, sized for the aim, up to three in a row.
  The resizing of the tree buffers in the window follows, as before.

A datapath register is behind a root buffer, the gate, and three buffer levels (the gate's own
buffer, one branch level and the leaf), one stage fewer than before. The other clocks are built
by the builder as before, in a run of their own before the core subtrees.

Trials
------

Each trial changed the tree stage alone (trials 11 to 15 the routed ECO too), on the head's
placement, on four threads, and was judged first on the stage's global-route estimate after
balancing (window 1.30 to 1.43 ns). The routed ones went on through the spares, routing and the
routed ECO to the checklist's clock measurement. The placement before the reset mends (commit
ea582da) was used as a second placement for the promising ones. Every trial is a single run,
and its scripts are not in the repository.

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers, global routes
     - Checklist skew and insertion, routed
   * - 1: gates at the centre of their sinks on root buffers at the pad, one ungated driver,
       the small gates on a second level
     - 1.143 to 1.429 ns
     - not routed
   * - 2: as 1, each gate and its first buffer beside the root buffers
     - 1.033 to 1.342 ns
     - not routed
   * - 3, 4: as 2, a tap before each branch 40 ps or more early (sg13g2_buf_4, sg13g2_buf_2)
     - 1.326 to 1.462 ns, 1.338 to 1.484 ns
     - not routed
   * - 5: as 3, taps at 70 ps, the ungated sinks in four parts, every subtree on a root buffer
     - 1.250 to 1.401 ns
     - 197 ps, 1.537 ns, 7 clock pins over the 0.5 ns slew limit; placement before the mends
       223 ps, 1.559 ns, 11 pins over it
   * - 6: as 5, gates at the centre of their sinks
     - 1.291 to 1.487 ns
     - not routed
   * - 7: as 5, gate and first buffer three tenths of the way from the pad to the first buffer
     - 1.189 to 1.400 ns
     - not routed
   * - 8: as 7, half the way
     - 1.317 to 1.455 ns
     - not routed
   * - **9: as 7, three quarters of the way (kept)**
     - 1.275 to 1.388 ns
     - 162 ps, 1.468 ns; placement before the mends 136 ps, 1.450 ns
   * - 10: as 9, the wide rule on the long tree nets without its double width
     - 1.293 to 1.447 ns
     - 250 ps, 1.537 ns
   * - 11: as 9, the routed ECO balancing on the routed DEF's extraction, as the checklist reads it
     - as 9
     - 162 ps, 1.468 ns
   * - 12: as 9, early registers slowed at the highest buffer whose sinks all come early, in the
       stage and the ECO, and a tap taken out where its branch is late at the largest size
     - 1.258 to 1.409 ns
     - 164 ps, 1.472 ns; placement before the mends 182 ps, 1.499 ns
   * - 13: as 12, the ECO balancing on the routed DEF's extraction
     - as 12
     - 163 ps, 1.472 ns; 181 ps, 1.499 ns
   * - 14: as 13, the ECO's window at the latest sink, 120 ps wide, under 1.45 ns
     - as 12
     - 172 ps, 1.480 ns; 183 ps, 1.495 ns
   * - 15: as 14, a buffer that cannot be slowed hands its early loads a level down
     - as 12
     - 165 ps, 1.480 ns; 183 ps, 1.495 ns
   * - 16: as 9, sixteen parts of the datapath's registers, each with its own gate
     - 1.276 to 1.399 ns
     - 216 ps, 1.538 ns

With the gates beside the pad (trials 2 to 5), each first buffer drove a trunk of up to 1.3 mm
to its part, the far end of which came late and slow: in trial 5 engine 4's branch had a slew
of 0.43 ns at its second level and the checklist found seven clock pins over the slew limit.
With the gates at the centre of their sinks (trials 1 and 6), the root buffers' nets ran to
their gates with up to 0.2 ns of wire delay and a slew of 0.43 ns at the far gate cells. Three
quarters of the way split the wire between the two stages, and gave the narrowest window on
global routes.

The extraction that the routed ECO balances on, of the database, and the checklist's, of the
routed DEF, differ from branch to branch by 10 to 70 ps. In trial 9 the checklist read the
datapath's branches up to 72 ps earlier than the ECO did, and the BIST engine 6's 12 ps earlier.
Balancing on the DEF's extraction (trials 11, 13 to 15) brought the ECO's own view of the
window to within about 20 ps of the checklist's, but the skew did not fall: the early registers
that remain came early only after the ECO's repairs and routing, and the window resizing
could not slow others without making the branch's latest register later. With sixteen parts
(trial 16), the datapath gate's own branch came latest, at 1.538 ns. None of trials 10 to 16
was kept.

Sign-off
--------

``make gds`` built the layout from the tree stage on in about 15 minutes on four threads, and
its final DEF is the same file as trial 9's. ``make signoff SIGNOFF_ARGS=--record`` then ran on
commit 10a4f24, which built the stages again since their comments had changed, with the same
result. The sign-off command ended in SIGNOFF OPEN, with the routing tool row, tried again, the
only open item:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1803 s
   SIGNOFF OPEN vtl_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 0d9f8f0)
     - After (commit 10a4f24)
   * - ``clk_core`` skew and insertion delay, slow (checklist)
     - 203 ps, 1.580 ns
     - 162 ps, 1.468 ns
   * - Ungated sinks alone, slow
     - 109 ps, 1.506 ns
     - 103 ps, 1.428 ns
   * - ``clk_core`` insertion delay, typical and fast
     - 1.098 ns, 0.829 ns
     - 1.031 ns, 0.768 ns
   * - ``clk_smp`` and ``clk_scan`` insertion delay, slow
     - 2.028 ns, 2.986 ns
     - 2.100 ns, 3.230 ns
   * - Setup slack, slow / hold slack, fast
     - +0.621 / +0.086 ns
     - +0.513 / +0.099 ns
   * - Power over the tracking epoch, typical
     - 17.15 mW
     - 17.14 mW
   * - Clock buffers above the leaves / leaf buffers
     - 2.41 / 3.72 mW
     - 2.66 / 3.42 mW
   * - Static drop, VDD / VSS
     - 0.112% / 0.111%
     - 0.160% / 0.114%
   * - Cell area of the final layout, wire length
     - 1,176,950 um2, 3.887 m
     - 1,182,530 um2, 3.899 m
   * - Global route overflow, detailed router markers
     - 118 tracks on 99 edges, 0
     - 144 tracks on 118 edges, 0
   * - Coverage, lines / branches
     - 98.3% / 97.6%
     - 98.3% / 97.6%
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Kit's antenna deck, strict copy (markers, time)
     - 0 in 2,194 s, 0 in 2,153 s
     - 0 in 2,507 s, 0 in 2,381 s

The worst VDD drop is now at the root buffers beside the clock pad, five ``sg13g2_buf_16`` in a
row, within the limit of 1.6%. ``clk_smp`` and ``clk_scan`` come later because the other clocks
are now built in a run without ``clk_core``, and the test inputs of the clock muxes hang on the
ungated subtrees' leaf nets. The antenna decks ran on three threads each beside the sign-off,
through their ``-run`` targets once the GDS was final. The equivalence, structure, crossing,
timing and gate-level simulation groups passed with the seven gate copies. Of the project's
own checks, the checklist failed on the core clock tree's skew alone:

.. code-block:: text

   check_clocks:   clk_core: 5159 sinks, insertion 1.468 ns at {u_core.u_mbist_ctrl.g_sp[6].u_engine.gap$_DFFE_PN0P_/CLK},
                   skew 162 ps ({u_core.u_cov_path.wrg_data[16]$_DFFE_PP_/CLK} to {u_core.u_mbist_ctrl.g_sp[6].u_engine.gap$_DFFE_PN0P_/CLK})
   check_clocks:   clock slew: 14385 pins, worst 0.400 ns at u_padring.u_pad_e05_spi_sclk/pad, limit 0.500 ns, 0 over
   check_clocks:   gate enables: 61 gates, 61 timed, worst setup +1.529 ns at u_core.u_sequencer.u_clkgate.u_cell_copy2,
                   worst hold +1.138 ns at {u_core.u_host_bridge.g_capture[2].u_clkgate_capture.u_cell}
   check_clocks: func/slow: clk_core skew 162 ps over 150 ps

The reset unknowns check also failed in that run, on its RTL gate list alone: it held the 54
gates that the RTL run probes to the netlist's 61. Commit 4228117 counts a copy named after its
gate as that gate where its enables come from the gate's own nets, with a sample that must
refuse a copy on another enable net, and ``make reset-xcheck`` then passed all 11 of its checks
on the same layout. The run's own checks ended in ``12 passed, 3 failed``: the verdict itself,
since only SIGNOFF PASS counts, the checklist and the reset unknowns check. CI, ``.ci/run`` in a fresh clone of 0ccddfd
with an empty HOME, passed 32 of 32 checks in 42.3 minutes.

What was not done
-----------------

* The checklist's skew check still fails on ``clk_core``, at 162 ps against 150 ps; the
  insertion delay check passes. The earliest registers are in a datapath branch whose first
  buffer's net reaches its near branch buffers 0.13 ns before its far ones, and the latest in
  BIST engine 6's branch, behind a tap.
* The routed ECO still balances on its own extraction of the database, which reads some
  branches up to 70 ps later than the checklist's extraction of the routed DEF.
* The placement before the reset mends was built only to the checklist's clock measurement,
  in trial 9, not signed off.
* Every trial is a single run at four threads; their scripts are not in the repository.
* No release run was made on this layout.
