Releases
========

Errata of releases 1.0 to 2.0
-----------------------------

Every release so far has the five defects below. The head of the repository mends them and is
built and signed off again (run records *Reset and transfer mends after release 2.0* and *Core
clock tree built from the pad*), but it is not a release.

.. list-table::
   :header-rows: 1

   * - Defect
     - What the host sees
     - What to do on a released chip
   * - A restart request makes the next filter cycle write the published measurement half
     - a set of measurement words read between two equal MEAS_PUB reads can mix two epochs
     - restart the filter with a filter reset instead of word 255
   * - A lane reset is held as long as a filter reset or a BIST run, and a filter reset as long
       as a lane reset
     - STATUS[0] or STATUS[1] stays high until both bits are 0, and memory window accesses
       are lost meanwhile
     - end both host resets together, and do not start a BIST run during a lane reset
   * - The rate transfer does not answer the sequencer during a host reset
     - a lane reset during a filter cycle stretches the cycle by the reset's length
     - make lane resets between filter cycles, or with FILT_RUN clear
   * - The chip reset clears the registers behind the SRAM pins each at its own time
     - a chip reset asserted near a core clock edge can corrupt one host-written word of
       ``u_mem_chan`` or ``u_mem_filt``
     - write the lane and filter words again after a chip reset
   * - The BIST start synchronizer's output is held constant in the constraints
     - nothing at the ports; its scan link and start path were not timed in those releases
     - none

Release 2.0
-----------

Release 2.0 of Lherzolite-VTL is revision C, built from commit 7e01fc5 (tag v2.0). It keeps
revision B's programming model and ID, and is built again on every layer with the idle
core-clock logic behind clock gates. Every figure below comes from its run record, *Release
2.0 sign-off (revision C)* (``runs/17_release_2_0.rst``).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change since release 1.1
     - Where
   * - Revision B's flag and ID in the RTL; the flag is a flop on a scan chain
     - ``rtl/vtl_sequencer.sv``, ``rtl/vtl_host_bridge.sv``, ``rtl/vtl_pkg.sv``
   * - Clock gates for the BIST controller and each engine, behind a start request on the free
       clock (design review, DR-15); a BIST run starts two core cycles later
     - ``rtl/vtl_mbist_ctrl.sv``, ``rtl/vtl_mbist_engine.sv``
   * - Clock gates for the host registers of eight bits or more, the access capture, read data
       and macro captures, the accepted rate start and its offer, and the rate transfer's held
       data
     - ``rtl/vtl_host_bridge.sv``, ``rtl/vtl_rate_xfer.sv``
   * - Each gate at the centre of its registers, and the buffers behind late gates sized
     - ``flow/6_cts.tcl``
   * - Tests of the gates: BIST start on the RTL and the netlist, host accesses at each reset's
       end, the reset X check and the scan shift through every gate, a planted fault
     - ``tests/bist_gate``, ``tests/host_gate``, ``tests/xcheck``, ``tests/scan``,
       ``tests/faults``
   * - A port-level bench for two control mutants
     - ``tests/mutants``
   * - The power goal, 21.0 mW, and the power table summed by unit
     - ``signoff/vtl_chip.toml``, ``scripts/power_by_unit.py``
   * - Revision B's ECO machinery leaves the sources; ``make release-1.1`` rebuilds release 1.1
     - ``flow/release.mk``

Sign-off verdict
~~~~~~~~~~~~~~~~

``make signoff`` ended in SIGNOFF OPEN with 29 groups passing and only the routing tool row
open. Power over the tracking epoch is 16.03 mW, against 30.23 mW in release 1.1. Of the
project's own checks, the checklist failed on the core clock tree's skew and insertion delay,
and every other check passed, the BIST start test on the delivered netlist among them. The
kit's antenna deck and its strict copy found no marker on the final GDS. The release run on the
same build ended in SIGNOFF FAIL with 29 groups passing and two failing.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Routing, top layer
     - 30 nets above Metal5
     - As in release 1.1: the check counts the signal pads' bond pads, which lie on TopMetal2 by
       the kit's pad design. ``scripts/check_signal_layers.py`` stands in.
   * - Mutants over all modules at a release
     - 24 of 30, against 26
     - As in release 1.1: two mutants show only at the macro pins, and a release counts the
       chip testbench alone, which is locked.
   * - clk_core skew and insertion delay at the slow corner (own check)
     - 242 ps and 1.634 ns, against 150 ps and 1.5 ns
     - The tree builder hangs the small gated branches of the BIST engines and host registers
       too deep; the run record gives the trials and the design review the finding. After the
       release, a layout with taps for the late gates reached 150.5 ps and 1.530 ns (run record
       *Core clock tree after release 2.0*). The head of the repository, built again after the
       errata's mends with a tree stage that builds the top of the tree itself, has 162 ps and
       1.468 ns (run record *Core clock tree built from the pad*). Neither layout is released.
   * - Testbench time
     - 41.5 s in the release run, against 40 s
     - The ten runs of the locked testbench took 1.5 s more than in release 1.1's run.

Release 1.1
-----------

Release 1.1 of Lherzolite-VTL is revision B, built from commit 998c556. Revision B is a
metal-only change of release 1.0.1's final layout, which ``make gds`` of that commit rebuilds
exactly, and revision A (release 1.0.1) stays the released design of the same base layers.
Every figure below comes from the release's run record, *Release 1.1 sign-off (revision B)*
(``runs/16_release_1_1.rst``), which rebuilt both revisions from an empty build in a fresh
clone, and revision B a second time on that build after the fix that made commit 998c556.

Revision B's ECO files are no longer among the design's sources: its RTL and testbench patches,
make includes and design description in ``eco/``, the ECO and picture stages, its sign-off
configuration with its pending row and sign-off script, and the scripts that only it used.
They stay in commit 998c556. ``make release-1.1`` takes that commit out of the repository's
history into ``build/release_1_1/src`` and runs its own ``make gds`` and ``make revb`` there,
and the commit's other targets can be run in that folder.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change since release 1.0.1
     - Where, in commit 998c556
   * - Erratum: a half ready that arrives during a filter cycle is dropped, as the RTL of both
       revisions does; the documents and the model said it was kept. A test on the release RTL
       at a slowed core clock shows the drop
     - interface document, "Filter cycle" and "Colliding requests"; ``model/vtl_iss.py``;
       ``make half-drop``
   * - Revision B: STATUS[6] is set when a half ready is dropped because a filter cycle runs,
       and stays set until a chip reset, a filter reset or a BIST run; ID reads 0x564C5402
     - interface document, "Revisions"; ``eco/revb_rtl.patch``
   * - The metal-only ECO on the release's final database: 8 spare cells of three groups, 29
       nets routed again, only Metal1 to Metal5 and Via1 to Via4 changed
     - ``flow/revb_eco.tcl``, ``make revb``, ``make revb-masks``
   * - Revision B's testbench: the new ID, and a run at a slowed core clock that drops half
       readies and checks STATUS[6], its three clears and the epochs that MEAS_PUB publishes
     - ``eco/revb_tb.patch``, ``make revb-bench-self-test``
   * - Revision B's own sign-off configuration, with the frozen start, its goals and the
       fault of revision A's RTL under its testbench
     - ``signoff/vtl_chip_revb.toml``
   * - The k-induction proof behind the BIST background flag survivor is kept
     - ``make bist-bg-proof``, outside CI

Sign-off verdict
~~~~~~~~~~~~~~~~

``make signoff`` ended in SIGNOFF OPEN for both configurations, with only the routing tool row
open: 28 groups passed for revision A and 30 for revision B, whose configuration adds the frozen
start, its goals and the planted fault. Every project check of both revisions passed, the kit's
antenna deck and its strict copy on revision B's GDS among them. The release runs on the same
build ended in SIGNOFF FAIL for both configurations, on the same two items: mutants at 24 of 30
over all modules by the chip testbench alone (17 of 20 in control logic, which passes), and the
routing tool row.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Routing, top layer, both revisions
     - 30 nets above Metal5
     - The check counts ports as well as wires, and the chip's ports are the signal pads'
       bond pads, which lie on TopMetal2 by the kit's pad design.
       ``scripts/check_signal_layers.py`` stands in and finds every routed signal wire on
       Metal1 to Metal5.
   * - Mutants over all modules at a release, both revisions
     - 24 of 30, against 26
     - Two mutants show only at the macro pins in a zero-delay simulation. The macro pin bench
       catches both, but a release leaves it out, and the design's own bench may not reach
       inside the design, where the macro pins are.

Known limits
~~~~~~~~~~~~

* Revision B's flag flop is on no scan chain, as no spare flop is, so scan does not test it or
  its set term.
* The ECO's router moved four nets whose pins did not change, and revision B's goal on rerouted
  nets counts them (29, of which 25 the change needs).
* Revision B's testbench does not make a drop and a clear meet in one core cycle at the ports.
  It took 40.4 s in its release run, 0.4 s over its budget of 40 s, which the sign-off notes
  without failing the bench.
* The limits of release 1.0.1 below hold for both revisions.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ID once after each chip reset: revision A reads 0x564C5401 and revision B 0x564C5402.
On revision A, a gap in the MEAS_PUB epoch is the only sign of a dropped half ready. On revision
B, STATUS[6] flags it, and a filter reset clears the flag. The integration notes, "Telling the
revisions apart", give the details.

Release 1.0.1
-------------

Release 1.0.1 of Lherzolite-VTL is built from commit 2943e64. Its design, layout and hand-off
views are those of release 1.0, and every figure below comes from *Release 1.0.1 sign-off* in
the run records, which rebuilt the chip from an empty build in a fresh clone of that commit.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change since release 1.0
     - Where
   * - The kit's antenna deck runs on the final GDS, with a check of its report that fails on
       any marker on the design's wiring, and a strict copy of the deck gives a second figure
     - ``make antenna-gds``, ``make antenna-gds-strict``, ``flow/antenna.mk``,
       ``scripts/check_antenna_gds.py``
   * - A core bench crosses the wrap of the filter epoch count (65,535 to 0) with a record
       65,536 epochs old left in the dump buffer
     - ``tests/epoch_wrap``, run by ``make ci``
   * - The code-epoch count of a lane continues across a disable, as the lanes section states
     - interface document, "Dump records"
   * - The survivor of the BIST background flag is analysed, and the reason why the chip
       testbench cannot hold the macro pin checks is recorded
     - design review, "Open points"

Sign-off verdict
~~~~~~~~~~~~~~~~

``make signoff`` ended in SIGNOFF OPEN with 28 groups passing and only the routing tool row
open, and every project check passed, the two antenna decks on the final GDS among them. The
release run on the same build, ``signoff run signoff/vtl_chip.toml --release``, ended in SIGNOFF
FAIL with 28 groups passing and two failing: mutants at 24 of 30 over all modules by the chip
testbench alone (17 of 20 in control logic, which passes), and the routing tool row.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Routing, top layer
     - 30 nets above Metal5
     - The check counts ports as well as wires, and the chip's ports are the signal pads'
       bond pads, which lie on TopMetal2 by the kit's pad design.
       ``scripts/check_signal_layers.py`` stands in and finds every routed signal wire on
       Metal1 to Metal5.
   * - Mutants over all modules, at a release
     - 24 of 30, against 26
     - Two mutants show only at the macro pins in a zero-delay simulation. The macro pin bench
       catches both, but a release leaves it out, and the design's own bench may not reach
       inside the design, where the macro pins are.

Known limits
~~~~~~~~~~~~

* The chip testbench alone catches 24 of 30 mutants over all modules. The macro pin bench, which
  a release leaves out, catches the other two that can be caught. The four survivors over all
  modules and the three in control logic are analysed in the run records, and one of each
  changes no output for any input.
* The epoch count wrap is driven on the core with the count set by the bench, outside the
  sign-off's benches.
* The kit's extra DRC rules are not run at a release of this size, and DRC and LVS take the SRAM
  and pad cells as the kit's black boxes.
* The SRAM figures rest on the kit's behavioural models and Liberty views. The fast SRAM view is
  characterized at -55 C, and the macros' power is one energy per access, so the power and drop
  figures are estimates.

Release 1.0
-----------

Release 1.0 of Lherzolite-VTL is built from commit 19e3df8. Every figure below comes from
*Release 1.0 sign-off* in the run records, which rebuilt the chip from an empty build in a fresh
clone of that commit.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file, and the filter microprogram
     - ``rtl/``, ``firmware/``
   * - Chip testbench, macro pin bench, unit and project tests
     - ``tb/``, ``tests/``
   * - Constraints of the ``func``, ``shift`` and ``mbist`` modes
     - ``constraints/``
   * - Layout stages, from floorplan to the routed ECO
     - ``flow/``
   * - Specification: plan, interface, sequencer, design review, integration notes, pinout
     - ``doc/``
   * - Final GDS with seal ring and fill, simulation and LVS netlists, LEF, Liberty and SPEF
       at each corner, SDC of each mode, pinout
     - built by ``make views`` in ``build/views/``, not committed

The chip has eight correlator lanes, eight 256x32 SRAM macros and 56 pads on a die of 2,291 um.
It holds 48,875 synthesized cells and fills 69.0% of its core.

Sign-off verdict
~~~~~~~~~~~~~~~~

``make signoff`` ended in SIGNOFF OPEN with 28 groups passing and one open, and every project
check passed. The release run on the same build,
``signoff run signoff/vtl_chip.toml --release``, ended in SIGNOFF FAIL with 28 groups passing
and two failing. It counts the chip testbench alone for mutants and lets no item stay open.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Routing, top layer
     - 30 nets above Metal5
     - The check counts the signal pads' bond pads, which lie on TopMetal2 by the kit's pad
       design, as routing. ``scripts/check_signal_layers.py`` stands in and finds every routed
       signal wire on Metal1 to Metal5.
   * - Mutants over all modules, at a release
     - 24 of 30, against 26
     - The chip testbench sees the design at its ports only. The two mutants that only the
       macro pins show are caught by the macro pin bench, which a release leaves out, so the
       bar is met in ``make signoff`` (26 of 30) and missed at a release.

Known limits
~~~~~~~~~~~~

* The chip testbench alone catches 24 of 30 mutants over all modules. The four survivors that
  no bench catches are analysed in the run record. One of them changes no result for any
  operand.
* The SRAM figures rest on the kit's behavioural models and Liberty views. The fast SRAM view is
  characterized at -55 C, and the macros' power is one energy per access, so the power and drop
  figures are estimates.
* The kit's stricter antenna deck was not run, and the 65,536-epoch case of the dump record mask
  is not simulated.
