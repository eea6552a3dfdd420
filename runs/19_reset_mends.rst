Reset and transfer mends after release 2.0
==========================================

Five defects were found after release 2.0 and are mended at their cause: four in the RTL and
firmware, one in the constraints. The design review lists them under "After release 2.0". The
chip was then built again from the RTL through the GDS with the flow at the head of the
repository, which is the flow of the run record *Core clock tree after release 2.0*, and signed
off with ``make signoff SIGNOFF_ARGS=--record``. These figures are for the layout at the head of
the repository, which is not a release: release 2.0 stays the released design.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Test, before and after the mend
   * - A restart request made the next filter cycle write the published measurement half
     - the initialization stores word 209 only after a reset (``firmware/filter.s``)
     - ``tests/host_reset`` run publish: 128 words of the published half 0 written before the
       next publication; after, half 1 is written and published and half 0 is unwritten. The
       chip testbench's workload and dr5 runs, with its locked filter model, fail before and
       pass after
   * - One reset sequence for every clear, so each host reset and the BIST hold held the others'
       clears
     - a quiesce, hold and release sequence for each clear, held by its own requests
       (``rtl/vtl_rst_ctrl.sv``); the dump writer's records wait only for the lane and dump
       buffer clears; a rate start is refused only while a host reset is active
     - run resets: STATUS 00000003 63 sample clocks after LANE_RST was written 0 with FILT_RST
       at 1, and word 77 read 0 during a lane reset; after, each reset ends 19.8 to 21.6
       sample clocks after its own bit is written 0, and the window reads and writes hold
   * - The rate transfer did not answer the sequencer while a host reset quiesced it
     - the offer is taken and ends with ``xfer_dropped`` (``rtl/vtl_rate_xfer.sv``)
     - runs long_transfer and short_transfer: the cycle had not ended 49,222 sample clocks into
       a lane reset (FILT_CYCLES 219,338 at its end), and a minimum lane reset stretched a cycle
       by 828 core cycles; after, 21,557 against 21,658 undisturbed, and 21,613 against 21,657
   * - The chip reset cleared the registers behind the SRAM pins asynchronously, each at its own
       time
     - the core domain catches ``rst_n`` in a reset synchronizer and asserts its resets through
       two more flops on a core clock edge, and that edge drops the enables of the three SRAMs
       behind the host bridge (``rtl/vtl_clkrst.sv``, ``rtl/vtl_host_bridge.sv``)
     - not visible in a zero-delay simulation; the checklist times it (below)
   * - The BIST start synchronizer's output was held constant in every mode
     - no constant on it (``constraints/``)
     - the checklist times its paths (below)

The host reset test fails 8 of its 12 cases on the RTL of commit 9beab1c, the head before these
mends, and passes all 12 after them in 22 s. The BIST start test, the host access test, the
four-state runs and the macro pin bench follow the new reset timing: the core domain now asserts
the chip reset at the second core clock edge after ``rst_n`` falls and releases it at the sixth
after ``rst_n`` rises, two and four edges later than before, and a sequencer offer during a lane
reset is dropped instead of waiting for the reset's end.

The chip reset at the SRAM pins
-------------------------------

The first layout with the reset asserted on a clock edge (commit a7185d8) showed why the
enables must drop first. Timed from the asserting flop through the reset pins with the preset
and clear arcs enabled, the clears missed the next core clock edge's setup time at
``u_mem_meas``'s address pins by 0.106 ns at the slow corner, so the macro could still see its
address change while enabled. Commit d907f48 ANDs the enables of ``u_mem_chan``, ``u_mem_filt`` and ``u_mem_meas``
with the asserted reset itself. The checklist now times both paths on the final layout, in func
and mbist (mbist gives the same figures):

.. list-table::
   :header-rows: 1

   * - Path, from ``u_sync_chip_core.stage2``
     - Slow
     - Typical
     - Fast
   * - into the three enables, setup (judged)
     - +4.507 ns
     - +5.408 ns
     - +5.921 ns
   * - into the three enables, hold (judged)
     - +0.931 ns
     - +0.555 ns
     - +0.337 ns
   * - clears into the other pins, hold (judged)
     - +2.239 ns
     - +1.421 ns
     - +0.952 ns
   * - clears into the other pins, setup (reported; the enables are low by then)
     - -0.346 ns
     - +2.243 ns
     - +3.772 ns

At the slow corner the clears still miss the next edge's setup time at the address pins, by
0.346 ns on this layout, but the enables are low by then, and the clears change no pin before
the macros' hold time after the asserting edge. The preset and clear arcs are timed by this check alone; the sign-off's
timing leaves them out.

The BIST start paths
--------------------

With no constant on the synchronizer's output, the sign-off times its paths like any other, and
the checklist reports them:

.. list-table::
   :header-rows: 1

   * - Path, from ``u_sync_mbist_en.stage2``
     - Setup, slow
     - Hold, fast
   * - func and mbist: into the controller's ``mbist_en_q`` (edge detect)
     - +6.187 ns
     - +0.195 ns
   * - shift: the scan link into ``u_mbist_ctrl.count[0]`` (SCD)
     - +48.820 ns
     - +0.194 ns

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 625b4fb, with CI in a fresh clone
beside it and nothing else on the build. It took 63 minutes with the GDS and views up to date,
52 of them in the sign-off command. The layout had been built from the RTL by ``make gds`` in 14
minutes on four threads. Its netlist checks refused the simulation netlist, which an earlier
run's rebuild of the identical layout had left older by date than the final database (below).
The views' netlists were written again from the final database, byte for byte as before, and
the eight netlist checks of ``scripts/signoff_all.sh`` were run again by the same make targets. Against the
layout of the run record *Core clock tree after release 2.0*:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit ea582da)
     - After
   * - Verdict
     - SIGNOFF OPEN, 29 groups pass, routing tool row open
     - SIGNOFF OPEN, 29 groups pass, routing tool row open
   * - Setup slack, slow / hold slack, fast
     - +0.559 / +0.101 ns
     - +0.450 / +0.088 ns
   * - Power over the tracking epoch, typical
     - 16.49 mW
     - 17.11 mW
   * - Static drop, VDD / VSS
     - 0.162% / not read
     - 0.110% / 0.145%
   * - Cells after synthesis / cell area
     - 48,035 / 1,166,920 um2
     - 48,356 / 1,181,090 um2
   * - Global route overflow
     - 337 tracks on 300 edges
     - 110 tracks on 93 edges
   * - Coverage, lines / branches
     - 98.3% / 97.8%
     - 98.3% / 97.6%
   * - Mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
   * - clk_core skew / insertion, slow (checklist)
     - 150.5 ps / 1.530 ns
     - 281 ps / 1.618 ns

Synthesis gives 321 more cells than before the mends. The sign-off's power table, summed by
unit with ``scripts/power_by_unit.py``, against the layout before the mends (its two clock buffer
figures from that run record, the rest not recorded there) and release 2.0:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Release 2.0 (mW)
     - Before the mends (mW)
     - After (mW)
   * - ``u_mbist_ctrl`` (controller and eight engines)
     - 1,199
     - 0.04
     -
     - 0.04
   * - clock leaf buffers (``clkbuf_leaf_*``)
     -
     - 3.68
     - 3.67
     - 3.74
   * - clock buffers above the leaves
     -
     - 1.72
     - 2.17
     - 2.36
   * - eight lanes
     - 4,888
     - 3.82
     -
     - 3.82
   * - ``u_sequencer``
     - 1,572
     - 2.58
     -
     - 2.58
   * - ``u_host_bridge``
     - 420
     - 0.17
     -
     - 0.17
   * - ``u_cov_path``
     - 1,789
     - 1.75
     -
     - 1.75
   * - ``u_rate_xfer``
     - 81
     - 0.05
     -
     - 0.05
   * - rest (pads, macros, the reset controller, other units)
     - 527 (463 in release 2.0)
     - 2.22
     -
     - 2.59
   * - total
     - 10,476 (10,412)
     - 16.03
     - 16.49
     - 17.11

The 64 new flops and 0.37 mW more are in the units outside the table's named ones, the reset
controller among them, and the clock buffers above the leaves take 0.19 mW more than before the
mends. The power stays under the goal of 21.0 mW.

Own checks
----------

Of the project's own checks, the checklist failed on the core clock tree alone (below), and every
other one passed once the netlist checks had run again on the rewritten views:

.. code-block:: text

   check_clocks: func/slow: clk_core skew 281 ps over 150 ps
   check_clocks: func/slow: clk_core insertion 1.618 ns over 1.500 ns
   check_clocks:   gate enables: 54 gates, 54 timed, worst setup +1.730 ns at u_core.u_sequencer.u_clkgate.u_cell
   check_clocks:   clock slew: 14281 pins, worst 0.400 ns at u_padring.u_pad_n05_clk_core/pad, limit 0.500 ns, 0 over
   --- signal_layers: PASS
   --- scan_shift: PASS
   --- reset_unknowns: PASS
   --- bist_netlist: PASS
   --- bist_gate_netlist: PASS
   --- four_state_netlist: PASS
   --- lanes: PASS
   --- bist_fault: PASS
   --- covloop: PASS
   --- fourstate: PASS

Every gate enable met setup and hold in func and mbist at every corner, the worst hold being
+0.368 ns at the fast corner, and every named path of the checklist met its checks. The first
run of the netlist checks on the rewritten views failed the four-state runs: two of the four
scan chains end on core-domain flops, which now clear at the second core clock edge of the
reset, and the runs judged ``scan_out`` from the fall of ``rst_n``. Commit 0f12857 judges it from
that edge, as it already did ``mbist_done`` and ``mbist_fail``, and the four-state runs and their
self-tests then passed on the netlist and the RTL.

The kit's antenna deck and its strict copy found no marker on the final GDS, in 2,374 s and
2,385 s on four threads each, side by side with CI.

CI, ``.ci/run`` in a fresh clone of 625b4fb with an empty HOME, passed 32 of 32 checks in 30.4
minutes beside the sign-off. The clone of the commit before it, 312366e, had failed two: the
host access test's self-test (above) and the mutant check of the first test_bypass. A fresh
clone of 0f12857, which adds the four-state runs' fix, passed 32 of 32 in 34.7 minutes, with the
antenna decks beside it for its first ten minutes. The later commits change documents only.

Mutants
-------

The first sign-off run on these mends drew 30 mutants over all modules and caught 25, one short
of the bar of 26. The survivors were the reciprocal seed's bit 0 and the BIST controller's
``mbist_misr_fail`` clear, both known from release 2.0 (design review, "Open points" and
"Revision C"); the reset controller's ``continuing`` term stuck at 1; bit 9 of the integer
converter's normalized value stuck at 0; and ``rst_n`` held off the SPI reset synchronizer's
test bypass. The macro pin bench's run test_bypass catches the last, and a ``--only mutants`` run
with it caught 26. The design review gives why the other two new ones show at no port. In
control logic 18 of 20 are caught: the BIST background flag known from release 1.0, and control
mutant 105, which ends a clear's sequence before its release is seen.

The core clock tree
-------------------

The tree stage is unchanged, but the tree misses the clock plan's targets by far more than on
the layout of the run record *Core clock tree after release 2.0*: 281 ps and 1.618 ns at the slow corner,
against 150 ps and 1.5 ns. The latest registers are in the filter datapath's branch. On the
checklist's extraction the path to ``u_cov_path.capture[2][19]`` is the pad (0.143 ns), the root
buffer (0.156 ns), the branch's clock gate (0.313 ns) and six buffer levels (0.93 ns), where
3,137 registers at a fanout of 8 need four. Four trials of the tree stage alone, judged on its
global-route estimate of the latest register (kept stage: 1.569 ns), found nothing better:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest register, global routes
     - Outcome
   * - clock gate copies allowed in the tree builder
     - 1.569 ns
     - no effect: the option does nothing while the mux copies are barred
   * - gate copies allowed, the test clock muxes kept by ``set_dont_touch`` instead
     - 1.634 ns
     - no gate was copied, and the tree came out later
   * - buffers at most 500 um apart
     - 1.743 ns
     - later
   * - buffers at most 250 um apart
     - 2.805 ns
     - far later, and setup failed by 0.62 ns

Each trial took about 6.5 minutes on four threads. The clock tree stays an open item.

What went wrong in the runs
---------------------------

The run recorded here is the third. The kit's antenna deck and its strict copy were first
started with ``make antenna-gds`` and ``make antenna-gds-strict`` beside the first ``make
signoff``. All three make calls rewrite the stages' generated settings files before hashing
them, so one call hashed a file while another wrote it, found the placement stage changed and
rebuilt the layout from placement while the sign-off command read it. The rebuilt layout's
netlist was identical to the one that the views had been written from, and the ECO's final clock
figures were the same to the picosecond, so the build repeats exactly. That run's sign-off
command ended in SIGNOFF FAIL on mutants alone (25 of 30), and its checklist then rebuilt the
layout once more on the stamp that the race had left, and was stopped. The second run failed its
mutant check because the first version of test_bypass reached into the design by name, which the
mutants' flat design does not allow, and was stopped before its own checks; the watchers bound
to the mux cells replaced that version. The antenna decks of the record ran afterwards, alone,
through their ``-run`` targets, which do not call the layout's make.

What was not done
-----------------

* The clock tree misses both targets, and the checklist fails on it.
* No release run was made on this layout; release 2.0 stays the released design, and its open
  items stand (the routing tool row, mutants at a release, the testbench's time).
* The timing of the chip reset's clears at the SRAM pins rests on the checklist's own timing with
  the preset and clear arcs enabled; the sign-off does not time those arcs.
* Mutants 6 and 16 and control mutant 105 survive, for the reasons above.
