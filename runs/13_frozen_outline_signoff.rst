Whole sign-off on the frozen outline
====================================

Since the whole sign-off with every bench run passing, three weaknesses were fixed in the
design with the interface and sequencer documents and the models changed together: the dump
writer keeps a mask of the records written in each half's epoch and the sequencer uses only
those records, the lanes apply nothing while in reset, and a filter cycle writes every word of
its measurement half. The layout holds the covariance path in the band between the strip pairs
and builds the reset nets as planned trees. The core side is now the fixed figure of RTL freeze,
and the power window covers only the filter cycles with every lane tracking.

The layout was built from an empty ``build/`` in a fresh clone of commit 7a3baf6: ``make gds``
took 4.4 minutes from synthesis to the filled GDS on four threads. The clone was then brought
to commit 3598fbf, which adds only the bench's probes run and documents, so every stage stayed
up to date, and ``make signoff SIGNOFF_ARGS=--record`` took 46 minutes on eight threads. A
whole run at 7a3baf6 before it gave the same figures except 23 of 30 mutants and 35.6 s
of bench runs.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 30 nets above Metal5: clk_core on TopMetal2 at 938.000 2186.000 um, ...
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: bench_filter_cycles=21655 synth_cells=48875 die_area_um2=5.2487e+06
            setup_slack_ns=0.655507 hold_slack_ns=0.090574 power_mw=30.2255
            core_side_difference_um=-0.18
   SIGNOFF OPEN vtl_chip (not signed off): 27 passed; open: mutants, routing

   --- checklist: PASS        --- scan_shift: PASS      --- bist_final: PASS
   --- signal_layers: PASS    --- reset_unknowns: PASS  --- lanes: PASS
   --- bist_fault: PASS       --- covloop: PASS         --- fourstate: PASS

Static drop is judged over the workload's epoch from 4.000 to 5.000 ms, in which every lane
tracks and the filter runs its cycle, at 30.23 mW. The drop is 0.156% on VDD and 0.215% (2.58 mV)
on VSS, against the specification's 1.6% at that power. At 1.25 times that power the drop is
0.269% on VSS, against the specification's 2%. The average over the whole workload, set-up
included, was 26.1 mW in the previous run.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - +0.656
     - +1.220
     - +0.232
     - +0.091
   * - mbist
     - +0.656
     - +1.220
     - +0.232
     - +0.091
   * - shift
     - +1.274
     - +4.703
     - +0.232
     - +0.091

.. list-table:: Reset trees on the final layout (router's timing, ns)
   :header-rows: 1

   * - Mode and corner
     - Recovery slack
     - Worst arrival
     - Removal slack
   * - func and mbist, slow
     - 4.823
     - 3.186
     - 0.786
   * - func and mbist, fast
     - 5.974
     - 1.452
     - 0.295
   * - shift, slow
     - 4.954
     - 1.941
     - not checked (hold is not timed from ``rst_n`` in shift)
   * - shift, fast
     - 6.094
     - 0.955
     - not checked

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Previous whole sign-off (12)
     - This run
   * - Groups passed
     - 27
     - 27
   * - Bench runs, time of all runs
     - 8 runs, 26 s
     - 9 runs, 36.0 s
   * - Coverage, lines and branches
     - 98.1%, 97.4%
     - 98.1%, 97.5%
   * - Mutants caught (all, control)
     - 22 of 30, 17 of 20
     - 24 of 30, 17 of 20
   * - Filter cycle, 8 lanes (bench)
     - 21,499
     - 21,655
   * - Synthesized cells
     - 48,446
     - 48,875
   * - Utilization of the frozen core, final
     - 68.2%
     - 69.0%
   * - Buffers on the reset nets, final
     - 1,412 (chains up to 25 deep)
     - 1,045 (trees of at most 5 levels)
   * - Worst ``shift`` reset arrival, slow
     - 5.81 ns
     - 1.94 ns
   * - ``u_cov_path`` registers in the band, placed and final
     - 82.6%, 82.6%
     - 99.9%, 99.8%
   * - Longest strip pin net, final
     - 1,103 um
     - 467 um
   * - Covariance loop, read to write-back (``tests/covloop/run.sh``)
     - not measured
     - 6 cycles over 1,518 elements
   * - clk_core skew and insertion, slow (checklist)
     - 113 ps, 1.488 ns
     - 128 ps, 1.476 ns
   * - Power and static drop
     - 26.1 mW over the whole workload, 0.184%
     - 30.2 mW over the tracking epoch, 0.215%
   * - Global route overflow, detailed route markers
     - 74, 0
     - 167, 0

The reset figures of the previous layout come from the same report run on its database. The
band figures are from ``scripts/check_floorplan.py`` on ``4_place.def`` and ``6_final.def`` of
this run. Global routing now overflows by 167 (mostly by the south-east memory column), and
detailed routing ends with no marker.

Two items stay open, so the chip is not signed off. The benches catch 24 of 30 drawn mutants
against 26. The probes run caught the inverted lane-control flag and lane 6's unreset
code-epoch flag. The six survivors, with the input each would need and why none is given or
built, are in ``signoff/pending``. The routing
check still counts the bond pads of the 30 signal pads, which are the chip's ports on
TopMetal2, as nets above Metal5. It was tried again with signoff 1.6d and gave the same result.
It stays a tool row, and ``scripts/check_signal_layers.py`` finds every routed signal wire on
Metal1 to Metal5.

Not run here: the kit's stricter antenna deck (the sign-off's antenna check passes), and the
65,536-epoch case of the record mask, which no simulation reaches.
