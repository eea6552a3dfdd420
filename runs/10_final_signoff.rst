Whole sign-off at the RTL freeze
================================

The layout was rebuilt from the frozen RTL (the sequencer kept open during a lane reset) with
the SPI inputs timed from the falling SCLK edge, the kit-density fill, the clock trees without
mux copies, the chains ending on reset flops and the pad straps clear of the grid. ``make
signoff`` then ran the sign-off command with ``--record`` (47 minutes on eight cores) and the
project's own checks.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  lvs          25 of 25 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   FAIL  bench        9 of 13 items passed
   FAIL  drc          3 of 4 items passed
   figures: bench_filter_cycles=21499 synth_cells=48660 die_area_um2=5.2487e+06
            setup_slack_ns=0.55337 hold_slack_ns=0.095855 power_mw=26.767

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - +0.553
     - +1.259
     - +0.260
     - +0.096
   * - mbist
     - +0.553
     - +1.259
     - +0.260
     - +0.096
   * - shift
     - +1.182
     - +4.663
     - +0.260
     - +0.096

.. list-table:: Before and after the fixes since the first whole run
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Groups passed
     - 14
     - 23
   * - DRC rules failed
     - 11
     - 1 (M1.e, 5 markers)
   * - Router markers
     - 82
     - 0
   * - Static drop, VDD or VSS
     - not run
     - 0.194% (2.33 mV) against 1.6%
   * - Workload power
     - not run
     - 26.8 mW

The bench fails four of its runs. An RTL fault behind one of them (a lane reset stopped the
sequencer's memory writes in a running filter cycle) was fixed before this run; the other three
are faults of the bench, and two errors of the resets run are not yet traced. Coverage and
mutants need every run to pass, so neither was measured. The gate-level runs fail exactly as
the RTL runs do and pass where they pass. The five Metal1 spacing markers lie in a line at
y = 898.21 um along a macro row's top edge in the south-east column, and their cause is not
found yet. Every miss stands in ``signoff/pending``.

After this run the testbench was corrected (its model now aligns its epochs at every chip
reset and checks dump words 7 and 8 exactly). ``signoff run --only lock,design,bench,mutants``
on that bench then gave 11 of 13 bench items passing: dr1 and review now pass, dr2 fails on the
bench's skipped filter cycle, and resets keeps one untraced error. The gate-level and coverage
checks were not run again on it.
