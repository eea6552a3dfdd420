Release 1.0 sign-off
====================

Since the whole sign-off on the frozen outline, the design and the layout are unchanged. The
bench gained a second chip bench, the macro pin bench in ``tests/pins``, which watches every
macro port at each assertion of the filter, lane and dump resets and injects a write fault into
``u_mem_fp0``'s model for the BIST. The hand-off views are now built by ``make views`` and read
back, the pinout is generated from the final DEF, the checklist matches the final GDS to the
final DEF, and the scan, BIST and four-state reset simulations run on the delivered netlist with
its spare cells.

The run was made in a fresh clone of commit 19e3df8 with an empty ``build/``. ``make gds`` took
4.5 minutes on four threads, and ``make signoff SIGNOFF_ARGS=--record``, which now builds the
views as well, took 47 minutes on eight threads. The final DEF is identical to the one of the
previous run. The release run, ``signoff run signoff/vtl_chip.toml --release``, followed on the
same build.

.. code-block:: text

   PASS  bench        14 of 14 items passed
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
           note: lines: 98.1% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      18 of 18 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 30 nets above Metal5: clk_core on TopMetal2 at 938.000 2186.000 um, ...
   figures: bench_filter_cycles=21655 synth_cells=48875 die_area_um2=5.2487e+06
            power_mw=30.226 setup_slack_ns=0.65551 hold_slack_ns=0.090574
   SIGNOFF OPEN vtl_chip (not signed off): 28 passed; open: routing

   --- checklist: PASS            --- bist_netlist_self_test: PASS   --- lanes: PASS
   --- signal_layers: PASS        --- four_state_netlist: PASS       --- bist_fault: PASS
   --- scan_shift: PASS           --- four_state_netlist_self_test: PASS
   --- reset_unknowns: PASS       --- covloop: PASS                  --- fourstate: PASS
   --- bist_netlist: PASS

The release run took 24 minutes and ended in SIGNOFF FAIL, as it comes out. A release counts only
the design's own bench and lets no item stay open, so the mutants check fails at 24 of 30 and the
routing tool row fails as it stands.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   FAIL  routing      5 of 6 items passed
           fail top_layer: 30 nets above Metal5: clk_core on TopMetal2 at 938.000 2186.000 um, ...
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL vtl_chip (not signed off): 28 passed; failed: mutants, routing

Mutants
-------

The two benches together catch 26 of the 30 mutants drawn over all modules, which meets the bar
of 26, and 17 of 20 in control logic. The macro pin bench catches the two that only the macro
pins show. With the filter quiesce held low, the sequencer's memory enables run into the filter
reset, which the bench reports at the reset's edge. With ``u_mem_fp0``'s BIST clock inverted,
the macro executes each BIST command half a cycle early and the engine never compares word 0 in
the last March element. A write of the checkerboard to word 0 while word 1 holds it, which leaves
bit 0 at 1, is excited only in the fourth element and read only in the last, so the good design
reports MBIST 0x104 and the mutant 0x100. The same fault at word 128 is reported by both.

The sign-off counts the macro pin bench as an extra bench, which a release leaves out. The
design's own bench sees the chip at its ports only, and catches 24 of 30 alone.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Input it would need, and why no legal input gives it
   * - 1, bit 0 of the reciprocal seed inverted
     - None exists. The reciprocal after the two Newton-Raphson steps is the same for all 2^32
       FP32 operands (``make recip-exhaustive-all``, 2,459 s, 0 operands differ).
   * - 5, ``pipe_read`` of the ``u_mem_filt`` BIST engine without reset
     - A chip reset with fewer than two ``clk_core`` edges. The reset synchronizer holds the
       engine in reset for at least two edges, which flush both stages with zeros.
   * - 15, bit 9 of the converter's normalized integer stuck at 0
     - An ITOF operand of 2^22 or more. The microprogram converts only dump words 0 to 5, which
       stay within 12 times the 37,334 samples of the longest code period (448,008).
   * - 29, the core transfer reset left out of ``core_released``
     - The core end released after the sample end is seen released. Both clears fall on one
       core edge, the core end is released two edges later, and the sample end's release
       passes two sample-clock flops and a two-flop core synchronizer, so it is seen no
       earlier.

Of the three survivors in control logic, ``meas_pub_valid`` with ``EXEC`` stuck at 1 sets
MEAS_PUB valid one core cycle early at the first publication after a reset, which only a read
decoded in that cycle would see. ``ctrl_dirty`` with its condition inverted offers the lane
control again with the values that the lanes already hold, which shows only as a transfer that
waits one more round trip. The background flag of the ``u_mem_fp1`` engine with its
``SELF_CHECK`` match inverted was not analysed.

Delivered netlist
-----------------

``build/views/vtl_chip.v`` holds 60,449 cells, 686 of them spare cells, and no fill, decap,
antenna-diode or pad-ring physical cells. The scan shift, BIST and four-state runs read it.

.. code-block:: text

   scan_shift_sim: netlist build/views/vtl_chip.v
   scan_shift_sim: 60449 cells kept, 686 of them spare cells, 0 physical cells dropped
   scan_shift_sim: final: chain 0: 2577 flops, 2833 bits compared, PASS
   scan_shift_sim: final: chain 3: 2577 flops, 2833 bits compared, PASS
   scan_shift_sim: faulty: failed as it must, on chains 0 and 1, with the others as on the final netlist
   bist_fault: good: PASS, mbist_done after 5242 core cycles, MBIST 0x00000100
   bist_fault: memory_u_mem_fp0: PASS, mbist_done after 5242 core cycles, MBIST 0x00000104
   bist_fault: misr_u_mem_dump: PASS, mbist_done after 5242 core cycles, MBIST 0x00000380
   bist_fault: 17 passed, 0 failed, 7 s
   reset_xcheck: netlist: PASS, every pin 0 or 1 and at its reset value, then mbist_done 1 and mbist_fail 0
   fourstate: resets: finished in 100 s with exit status 0
   fourstate: workload: finished in 23 s with exit status 0

Hand-off views
--------------

``make views`` wrote and read back 13 views in 67 s. Each corner's SPEF scales the capacitance
as sign-off does, and its read-back gives a ``func`` setup slack of 0.618 ns at slow and a hold
slack of 0.089 ns at fast, against sign-off's 0.656 and 0.091 ns.

.. code-block:: text

   views: vtl_chip.gds read back, top vtl_chip, 2291.000 x 2291.000 um as the die and its seal ring cell sealring, 447 cells
   views: vtl_chip.v read back, 60449 cells as in the layout less 81139 left out, 10406 scan flops, 853 tie cells, 686 spare cells, no supply pins
   views: vtl_chip.pg.v read back, 126515 cells as in the layout less 15073 left out, 65790 decap and antenna cells, 253702 supply pins on 4 supply ports
   views: vtl_chip.lef read back, die 2291.0 x 2291.0 um, 56 bond pads as pins of 30 signal and 4 supply ports
   views: vtl_chip_slow_1p08V_125C.lib read back, 58 arcs
   views: all 13 views read back

The checklist matched all 141,588 components of the final DEF and its 542,108 vias in the final
GDS, with nothing else there but the seal ring and the fill cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off on the frozen outline (13)
     - This run
   * - Groups passed, open
     - 27, mutants and routing
     - 28, routing
   * - Mutants caught (all, control)
     - 24 of 30, 17 of 20
     - 26 of 30, 17 of 20 (24 and 17 by the chip bench alone)
   * - Coverage, lines and branches
     - 98.1%, 97.5%
     - 98.2%, 97.6% (98.1% and 97.5% by the chip bench alone)
   * - Bench runs, time of all runs
     - 9 runs, 36.0 s
     - 9 runs, 46 s under the run's load, 35.2 s in the release run, 34.4 s alone
   * - Scan, BIST and four-state runs
     - final ECO netlist and RTL
     - delivered netlist with spares (``build/views/vtl_chip.v``)
   * - Hand-off views read back
     - not built
     - 13

Every other figure is unchanged: setup +0.656 ns slow and +1.220 ns fast, hold +0.232 ns slow
and +0.091 ns fast, 30.2 mW with a drop of 0.215%, 48,875 cells, die 2,291 um, utilization
69.0%, DRC 0, LVS pass.

Not run or still open
---------------------

* The routing check counts the 30 signal pads' bond pads on TopMetal2 as nets above Metal5. It
  was run again with signoff 1.6d on this run's layout and counted them again.
  ``scripts/check_signal_layers.py`` stands in and passes.
* The bench runs took 46 s under the load of the whole run, over the 40 s that the bench is kept
  to. They took 35.2 s in the release run and 34.4 s alone (``--only bench``, one job).
* The kit's stricter antenna deck was not run. The 65,536-epoch case of the record mask is not
  simulated.
