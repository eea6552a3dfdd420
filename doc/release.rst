Release 1.0
===========

Release 1.0 of Lherzolite-VTL is built from commit 19e3df8. Every figure below comes from
*Release 1.0 sign-off* in the run records, which rebuilt the chip from an empty build in a fresh
clone of that commit.

Contents
--------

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
----------------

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
------------

* The chip testbench alone catches 24 of 30 mutants over all modules. The four survivors that
  no bench catches are analysed in the run record. One of them changes no result for any
  operand.
* The SRAM figures rest on the kit's behavioural models and Liberty views. The fast SRAM view is
  characterized at -55 C, and the macros' power is one energy per access, so the power and drop
  figures are estimates.
* The kit's stricter antenna deck was not run, and the 65,536-epoch case of the dump record mask
  is not simulated.
