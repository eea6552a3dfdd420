Release 1.0.1 sign-off
======================

The design and the layout are those of release 1.0. Since then the kit's antenna deck and a
strict copy of it run on the final GDS (``make antenna-gds``, ``make antenna-gds-strict``), a
core bench crosses the wrap of the filter epoch count with the record mask in use
(``tests/epoch_wrap``), and the interface document states that a lane's code-epoch count
continues across a disable.

The macro pin watchers and the BIST write fault were moved into the chip testbench once, as
three runs of its own and two BIST runs in its ``bist`` run (commit 4b0ff71). The testbench
then caught 26 of 30 mutants alone, but ``make signoff`` from an empty build on that commit
ended in SIGNOFF FAIL, because the design check fails a bench that reaches inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 2184 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL vtl_chip (not signed off): 27 passed; failed: design; open: routing

   bench/inside: 9 places where the bench reaches inside the design: tb/tb_pins_watch.svh:414
   bind RM_IHPSG13_1P_256x32_c2_bm_bist, ...

The move was taken back in commit 2943e64, which is the release commit. The run on 4b0ff71 was
stopped after that verdict, before its project checks and its release run. This run was made
in a fresh clone of 2943e64 with an empty ``build/``. ``make gds`` took 5.7 minutes on four
threads, ``make signoff SIGNOFF_ARGS=--record`` took 48 minutes, and the two antenna decks ran
beside it on one core each. The final
DEF is identical to release 1.0's, and every figure written to ``runs/signoff.csv`` came out
the same. ``make signoff`` ended in SIGNOFF OPEN with only the routing tool row open, and all 12
project checks passed. The release run followed on the same build, took 28 minutes and ended
in SIGNOFF FAIL on mutants (24 of 30 by the chip testbench alone) and on the routing tool row.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 1192 s
   PASS  coverage     3 of 3 items passed, 782 s
           note: lines: 98.1% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1990 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      18 of 18 items passed, 1465 s
   PASS  slack        60 of 60 items passed, 300 s
   PASS  antenna      1 of 1 items passed, 66 s
   OPEN  routing      5 of 6 items passed, 1423 s
           fail top_layer: 30 nets above Metal5: clk_core on TopMetal2 at 938.000 2186.000 um, ...
   figures: bench_filter_cycles=21655 synth_cells=48875 die_area_um2=5.2487e+06
            power_mw=30.226 setup_slack_ns=0.65551 hold_slack_ns=0.090574
   SIGNOFF OPEN vtl_chip (not signed off): 28 passed; open: routing
   --- checklist: PASS            --- bist_netlist_self_test: PASS   --- lanes: PASS
   --- signal_layers: PASS        --- four_state_netlist: PASS       --- bist_fault: PASS
   --- scan_shift: PASS           --- four_state_netlist_self_test: PASS
   --- reset_unknowns: PASS       --- covloop: PASS                  --- fourstate: PASS
   --- bist_netlist: PASS

.. code-block:: text

   PASS  bench        14 of 14 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  drc          3 of 3 items passed, 1248 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  routing      5 of 6 items passed, 1339 s
           fail top_layer: 30 nets above Metal5: clk_core on TopMetal2 at 938.000 2186.000 um, ...
   FAIL  mutants      1 of 2 items passed, 1692 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vtl_chip (not signed off): 28 passed; failed: mutants, routing

Mutants
-------

Neither of the two mutants that only the macro pins show changes a chip port in a zero-delay
simulation without a fault in a macro model. With the filter quiesce held low, the sequencer's
memory enables run into the filter reset, and the kit's model takes the access as it would
have been taken anyway. With ``u_mem_fp0``'s BIST clock inverted, the macro executes each BIST
command half a cycle early, and only a write fault at word 0 shows it. Both need a watcher or a
fault inside a kit macro, which the design's own bench may not hold. The macro pin bench keeps
both and catches them, so ``make signoff`` meets the bar, and the chip testbench alone stays at
24 of 30 at a release.

The control-logic survivor that was not analysed in release 1.0, the background flag of the
``u_mem_fp1`` BIST engine with its ``SELF_CHECK`` match inverted, changes no output. The flag
is read only in ``RUN``, where the mutant keeps the original's logic, and it is zero whenever
``SELF_CHECK`` is entered, so both versions run the same two passes with the same signature.
The design review's open points give the whole argument.

Antennas on the final GDS
-------------------------

Both decks found no marker in their 31 rules, on the design's wiring or inside kit cells. The
output pads join their own diffusion to the ``c2p`` net, so the deck holds the core-to-pad nets
to the ratio with a protection diode. The self-test's plate of 160,000 um2 on the ``pps`` net
breaks it, as it must, and took 37 s.

.. code-block:: text

   make antenna-gds-run
   antenna: deck finished in 1550 s on 28187245 polygons
   antenna: PASS 0 markers on the design's wiring, 0 inside kit cells
   make antenna-gds-strict-run
   antenna: deck finished in 1477 s on 28187245 polygons
   antenna: PASS 0 markers on the design's wiring, 0 inside kit cells
   make antenna-gds-self-test
   antenna:   Ant.e_Metal3 x6 core-to-pad net: net net3800 into pin c2p of u_padring.u_pad_e11_pps
     (sg13g2_IOPadOut16mA), ratio 43798.5 against 20000 at (1987.01, 1555.48) ...
   antenna self-test: the late driver fails the strict copy with 6 markers (Ant.b_Metal2, ...)
   antenna self-test: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 sign-off (14)
     - This run
   * - ``make signoff``
     - SIGNOFF OPEN, 28 passed, routing open
     - SIGNOFF OPEN, 28 passed, routing open
   * - Release run
     - SIGNOFF FAIL on mutants and routing
     - SIGNOFF FAIL on mutants and routing
   * - Mutants, all and control (chip testbench alone)
     - 26 of 30, 17 of 20 (24, 17)
     - 26 of 30, 17 of 20 (24, 17)
   * - Bench runs, time of all runs
     - 9 runs, 46 s under the run's load, 35.2 s in the release run
     - 9 runs, 37.9 s in ``make signoff``, 35.4 s in the release run
   * - Antenna decks on the final GDS
     - not run
     - kit's deck 0 markers (1,550 s), strict copy 0 markers (1,477 s)
   * - Epoch count wrap with the record mask
     - not simulated
     - passes, and fails on five wrong copies (``make ci``)
   * - Control survivor of the BIST background flag
     - not analysed
     - changes no output (design review)

Every layout figure is unchanged: setup +0.656 ns slow and +1.220 ns fast, hold +0.232 ns slow
and +0.091 ns fast, 30.2 mW with a drop of 0.215%, 48,875 cells, die 2,291 um, utilization
69.0%, DRC 0, LVS pass.

Not run or still open
---------------------

* The routing check counts ports as well as wires, and the 30 signal pads' bond pads lie on
  TopMetal2. It was run again with signoff 1.6d on this layout (``--only routing``) and found
  the same 30 nets. ``scripts/check_signal_layers.py`` stands in and passes.
* At a release the chip testbench alone catches 24 of 30 mutants over all modules, against 26.
* The macro pin checks can stay only in the extra bench, since the design's own bench may not
  reach inside the design. A project model of the macro that checks its own clock pins might
  catch the inverted BIST clock at a release (25 of 30), and was not tried.
* The epoch count wrap bench sets the count to 65,534 on the core and runs outside the sign-off's
  benches, so coverage and mutants do not count it. It does not judge LANE_SKIP for a lane whose
  record is used.
* The kit's extra DRC rules were not run, as the release note says.
