Core clock tree after release 2.0: taps for the late gates
==========================================================

Release 2.0's core clock tree missed the clock plan's targets, with a skew of 242 ps and an
insertion delay of 1.634 ns at the slow corner against 150 ps and 1.5 ns (run record *Release
2.0 sign-off (revision C)*). This run record covers the work on the tree stage and the routed
ECO after that release. The RTL, the floorplan and the stages up to the reset trees are
unchanged. The figures here are for the layout at the head of the repository, which is not a
release: release 2.0 stays the released design.

The timing that the flow acted on
---------------------------------

The checklist and sign-off extract the routed layout with the technology LEF's via resistance,
20 ohm a cut on Via1 to Via4. The platform's RC script, which every layout stage sources, sets
2 ohm a cut, and this tool's extraction takes that value. On release 2.0's final layout:

.. list-table::
   :header-rows: 1

   * - Reading of release 2.0's final layout
     - ``u_host_bridge.access_wdata[26]`` clock pin, slow corner
     - Total resistance of one trunk net (``clkbuf_leaf_5__000633_``)
   * - This tool's extraction, 2 ohm vias (what the routed ECO balanced on)
     - 1.520 ns
     - 359 ohm
   * - OpenRCX, as the checklist runs it
     - 1.634 ns
     - 884 ohm
   * - This tool's extraction with the LEF's via resistance
     - 1.669 ns
     - not read

The 35 ps left between the last two lie at the clock pad, whose delay this tool reads as
0.171 ns and OpenRCX as 0.127 ns; the stages after it agree within 2 ps. The routing and ECO
stages, and the tree stage for its estimates, now set the LEF's via resistance after the RC
script (``use_lef_via_resistance`` in ``flow/clock_balance.tcl``), so the ECO times the tree as
sign-off does.

The tree stage judged its trials on the placement estimate. Against this tool's extraction of
the routed layout with the LEF's vias, release 2.0's branches (one per gate, and the ungated
registers) were off by -100 to +60 ps on that estimate, one branch from another. An estimate
on global routes, with the extraction rules and the LEF's vias, read every branch 26 to 55 ps
early, and a global route of the whole design takes 4 s. The tree stage now balances on global
routes.

What was built
--------------

``flow/6_cts.tcl`` after the tree builder, in this order:

* The trees are routed globally and timed. Each gate whose registers come more than 30 ps
  after the aim (1.39 ns on global routes) gets a *tap*: a new buffer beside the tree buffer
  whose output comes 0.05 to 0.35 ns before the gate needs its clock and that lies nearest the
  gate. Gates of one such buffer within 500 um whose needs differ by less than 60 ps share a
  tap, six at most. The filter datapath's gate, with 3,137 registers, sits next to the root
  already and gets none. On the tree as built, nine taps feed all eleven gates of the host
  bridge, the BIST controller's, seven of the eight engines' and the rate transfer's.
* Taps beside a buffer on the root buffer's own net (the 1.2 mm trunk to the core's centre)
  hang on a second root buffer beside the first, on the clock pad. On the trunk itself, their
  inputs slowed the edge at the filter datapath's gate by 70 ps.
* Each tap is sized for its registers, tried at every size on global routes.
* Heavy tree buffers above the latest registers are copied, the copy taking the loads on the
  far half of the spread; a copy is kept only if the latest register comes 5 ps earlier on new
  global routes. Twelve are tried.
* The registers outside the window of 1.30 to 1.43 ns (on global routes) get the buffers above
  them resized, as the routed ECO did before, with one more rule: a buffer is upsized only if
  the latest register below its own driver comes no later, since its larger input slows the
  other loads of that net. Above the 50 latest registers, buffers that drive other buffers have
  each of those tried one size smaller, kept if the latest register below comes earlier.
* The taps are sized again.

A tap is a load on its buffer's input net, and the fanout limit of 8 holds there too: the taps
are counted on each net after grouping, and the gates of those over the limit take their next
buffer. The second root buffer takes eight taps at most.

``flow/9_eco.tcl`` does the last three steps again on the routed layout, on this tool's
extraction with the LEF's vias, which now reads the tree 5 to 45 ps after OpenRCX. Its window
reaches from 1.48 ns, which stands for the plan's 1.5 ns, 100 ps down. The code is shared in
``flow/clock_balance.tcl``.

Trials
------

Each trial ran the tree stage, the spares, routing and the ECO (4.5 to 11 minutes with four
threads), and ``scripts/check_clocks.py`` on its final DEF. The figures are the checklist's,
``clk_core`` at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew (ps)
     - Insertion (ns)
     - What it showed
   * - Release 2.0
     - 242
     - 1.634
     - 
   * - Taps, routed ECO on the LEF's vias; gates of one buffer share a tap whatever they need
     - 300
     - 1.552
     - a tap fed both host and engine gates; the host registers came 0.2 ns early
   * - Taps grouped by need as well; the filter datapath's gate on a root buffer of its own
     - 315
     - 1.567
     - six taps on the trunk slowed the rest of the tree; the datapath's gate gained nothing
   * - Taps grouped by need, no root buffer of its own
     - 192
     - 1.578
     - the taps on the trunk slowed the datapath's gate by 70 ps
   * - Taps on the trunk moved to a second root buffer on the clock pad
     - 181
     - 1.539
     - the pad's edge came 22 ps later, the root buffer's 19 ps
   * - Heavy buffers copied; upsizing only where the driver's other loads come no later
     - 158
     - 1.523
     - upsizing had loaded the datapath branch's upper nets; the third-level net of its latest
       path (``clkbuf_3_4_0__000628_``) went from 0.205 to 0.167 pF
   * - Slew aim of the builder 0.15 ns instead of 0.2 ns
     - 456
     - 1.787
     - more levels, every register later
   * - Second root buffer a ``sg13g2_buf_8``
     - 201
     - 1.574
     - the engine taps came too late even at ``sg13g2_buf_16``
   * - Copies tried on buffers of three loads or more
     - 192
     - 1.542
     - the tree stage's gains did not hold on the routed layout
   * - A ``sg13g2_buf_4`` before the second root buffer
     - 268
     - 1.640
     - the engines' registers came about 0.15 ns later, too late
   * - The datapath's gate and first buffer beside the root buffer
     - 277
     - 1.663
     - the datapath's branch came later as a whole, its median 1.63 ns on the ECO's extraction
   * - Every tree net on the wide rule (leaves over 100 um too)
     - 312
     - 1.576
     - the tree stage's global route overflowed by 794 tracks and more, against 463
   * - ECO taps aimed at the median, window 100 ps below 1.48 ns
     - 155
     - 1.523
     - 
   * - Tree stage window 1.30 to 1.43 ns, aim 1.39 ns
     - 141
     - 1.526
     - skew met
   * - As before, buffers above the latest registers made smaller where that helps
     - 141
     - 1.524
     - sign-off's electrical check found 9 loads on ``clkbuf_leaf_1__000633_``, over the
       fanout limit of 8: three taps hung on its output net beside its loads
   * - As before, taps counted on their input nets, those over the limit moved to the next
       buffer, no copy of a buffer on a full net (kept)
     - 150.5
     - 1.530
     - the host bridge's code rate gate moved to a tap higher up

The kept flow misses the skew target by 0.5 ps and the insertion delay by 30 ps. The latest
registers are all in the filter datapath's branch (``u_cov_path``), behind five buffer levels
after its gate. On its latest path the gate takes 0.31 ns from the edge at the end of the
1.2 mm trunk, and the third and fourth levels each drive seven buffers over long wires, 0.20
to 0.22 ns a stage. The third-level nets of the latest paths carried 0.167 to 0.205 pF in these
trials; in release 1.1 the one above ``u_cov_path.pin_addr[16]`` carried 0.110 pF. The late arrival, which the insertion figure takes, lies about 30 ps after the
mean of early and late, which the skew figure takes.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` ran on commit ea582da, with the kit's antenna deck and its
strict copy beside it on two threads each and CI in a fresh clone beside them. It ended in
SIGNOFF OPEN, with only the routing tool row open as in release 2.0:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 381 s
   PASS  slack        60 of 60 items passed, 395 s
   PASS  clocks       21 of 21 items passed, 730 s
   PASS  power        5 of 5 items passed, 1390 s
   PASS  ir           2 of 2 items passed, 1743 s
   OPEN  routing      5 of 6 items passed, 1971 s
   PASS  mutants      2 of 2 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 2898 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vtl_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The run before it, on commit e918893, failed the electrical group on one pin: nine loads on
``clkbuf_leaf_1__000633_/X`` against the fanout limit of 8. Commit ea582da keeps the taps within
the limit.

Of the project's own checks, the checklist fails on the clock tree alone, by 0.5 ps of skew
(150.5 ps) and 30 ps of insertion delay:

.. code-block:: text

   check_clocks:   clk_core: 5099 sinks, insertion 1.530 ns at {u_core.u_cov_path.wrg_data[5]$_DFFE_PP_/CLK},
                   skew 150 ps ({u_core.u_rate_xfer.xfer_word1[18]$_DFF_P_/CLK} to {u_core.u_cov_path.wrg_data[5]$_DFFE_PP_/CLK})
   check_clocks:   clk_core gated: 4798 sinks, insertion 1.530 ns, arrivals 1.351 to 1.501 ns, skew 150 ps
   check_clocks:   clk_core ungated: 301 sinks, insertion 1.463 ns, arrivals 1.365 to 1.444 ns, skew 79 ps
   check_clocks:   gate enables: 54 gates, 54 timed, worst setup +2.372 ns at u_core.u_host_bridge.u_clkgate_go.u_cell,
                   worst hold +0.871 ns at {u_core.u_host_bridge.g_capture[0].u_clkgate_capture.u_cell}
   check_clocks: func/slow: clk_core skew 150 ps over 150 ps
   check_clocks: func/slow: clk_core insertion 1.530 ns over 1.500 ns
   check_clocks: FAIL

The skew printed as 150 ps is 150.5 ps in the measurement's own record
(``build/layout/checklist/clocks/clocks_func_slow.log``). Every gate enable meets setup and hold
in ``func`` and ``mbist`` at every corner (worst hold +0.334 ns at the fast corner), and the
worst clock pin slew is 0.400 ns, as in release 2.0.

Every other own check passed: 13 passed and 2 failed, the second failure being the verdict
itself, since only SIGNOFF PASS counts as a pass. The scan shift simulation, the reset X check,
the BIST fault and BIST start tests on the delivered netlist and the four-state runs passed with
their self-tests.

.. list-table:: Release 2.0 and the head
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Head (ea582da)
   * - clk_core skew, insertion (slow, checklist)
     - 242 ps, 1.634 ns
     - 150.5 ps, 1.530 ns
   * - Power over the tracking epoch (typical)
     - 16.03 mW
     - 16.49 mW (clock buffers above the leaves 2.17 mW, leaf buffers 3.67 mW)
   * - Setup, hold (func, slow and fast)
     - +0.507 ns, +0.044 ns
     - +0.559 ns, +0.101 ns
   * - Static drop
     - 0.167% (VDD)
     - 0.162% (1.94 mV, VDD)
   * - Cell area of the final layout
     - 1,165,124 um2
     - 1,166,920 um2
   * - Wire length
     - 3.907 m
     - 3.893 m
   * - Global route overflow, detailed router markers
     - 466 tracks on 299 edges, 0
     - 337 tracks on 300 edges, 0
   * - Mutants in ``make signoff``, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.3%, 97.8%
     - 98.3%, 97.8%
   * - Kit's antenna deck, strict copy (markers, time)
     - 0 in 1,397 s, 0 in 1,328 s
     - 0 in 2,041 s, 0 in 1,878 s

The antenna decks ran longer than in release 2.0's run, with the sign-off and CI beside them.
The RTL simulation of the chip testbench took 59.4 s in this run, with the same load beside it;
its budget of 40 s is judged in a release run, and none was made.

CI, ``.ci/run`` in a fresh clone of ea582da with an empty HOME, passed 30 of 30 checks in
21.3 minutes, beside the sign-off.

What was not done
-----------------

* The insertion delay target is missed by 30 ps and the skew target by 0.5 ps. The filter
  datapath's branch would need one level fewer or shorter upper nets; a tree for that branch
  built apart, with its own limits, was not tried. The trial before the last met the skew target
  with 141 ps, but broke the fanout limit.
* The figures of the tree stage move by up to 10 ps from one global route to the next, so a
  trial's gain under that is not told apart from noise.
* No release run was made on this layout.
