Whole sign-off with every bench run passing
===========================================

Since the record of the layout run with Metal1 kept off the macro edges, the testbench was
made to pass in every run and to run in 26 s, a coverage run reached 98.1% of lines and 97.4%
of branches, and the bench checks the workload's filter cycles bit for bit against an FP32
model of the sequencer's steps. A signal trace of the resets run showed a lane on L2 working on
L1 from the release of a lane reset until the next tick, against the interface document's reset
table, and the active band now takes only the chip reset (RTL, Python lane model and bench
model changed together). The layout was rebuilt from synthesis. On it, the core tree ECO put
an untimed delay buffer before twenty early sinks, which took the insertion delay to 1.528 ns,
so the window's late side is now capped at the insertion target and a delay buffer goes only
where it keeps its sink in the window.

``make signoff SIGNOFF_ARGS=--record`` then ran the sign-off command (40 minutes on eight
cores) and the project's own checks.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   figures: bench_filter_cycles=21499 synth_cells=48446 setup_slack_ns=0.52852
            hold_slack_ns=0.092368 power_mw=26.118
   SIGNOFF OPEN vtl_chip (not signed off): 27 passed; open: mutants, routing

   --- checklist: PASS        --- scan_shift: PASS      --- bist_final: PASS
   --- signal_layers: PASS    --- reset_unknowns: PASS  --- lanes: PASS
   --- bist_fault: PASS

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - +0.529
     - +1.177
     - +0.236
     - +0.092
   * - mbist
     - +0.529
     - +1.177
     - +0.236
     - +0.092
   * - shift
     - +1.011
     - +4.681
     - +0.236
     - +0.092

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - RTL freeze run
     - This run
   * - Groups passed
     - 23
     - 27
   * - Bench items passed
     - 9 of 13
     - 13 of 13
   * - Coverage, lines and branches
     - not measured
     - 98.1%, 97.4%
   * - Mutants caught (all, control)
     - not measured
     - 22 of 30, 17 of 20
   * - DRC markers
     - 5 (M1.e)
     - 0
   * - clk_core skew and insertion, slow
     - 178 ps, 1.505 ns
     - 113 ps, 1.488 ns
   * - Static drop
     - 0.194% at 26.8 mW
     - 0.184% (2.21 mV) at 26.1 mW

The mutant bar over all modules is missed: eight survivors change no output that the interface
document defines in a zero-delay simulation under resets of legal length (their reasons stand in
``signoff/pending``). The routing check still counts the bond pads of the 30 signal pads as
wires above Metal5, which stays a tool row; ``scripts/check_signal_layers.py`` finds every
routed signal wire on Metal1 to Metal5. Both are open, so the chip is not signed off.
