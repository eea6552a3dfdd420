Copies of the test clock muxes
==============================

The clock tree stage sets the test inputs (A1) of the two test clock muxes aside while it builds
the trees, and hangs them on a core tree net afterwards. The tree builder copied
``u_core.u_clkrst.u_clkmux_spi.u_cell`` four times to share out its load, and each copy was
made while A1 was open, so the copies kept an open A1 that nothing reconnected. The proof of the
placed netlist stopped on the first of them::

   equiv: Verdict: REJECTED (exit 3): candidate-undriven-net in/net.v:203595: instance
   clone_1_u_core_u_clkrst_u_clkmux_spi_u_cell (sg13g2_mux2_2), open pin A1 has no source

The tree is now built with gate copies turned off, and the stage stops if any mux in the
design is left with an open pin. The rest of the flow is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Copies of clock muxes
     - 4 (of ``u_clkmux_spi``)
     - 0
   * - Equivalence of the routed netlist with the synthesized one
     - rejected, open A1
     - equivalent (exit 0)
   * - clk_core insertion and skew, slow corner
     - 1.579 ns, 143 ps
     - 1.585 ns, 145 ps
   * - clk_spi insertion, slow corner
     - 0.903 ns
     - 0.899 ns
   * - Router markers (before ``finish_route``)
     - 82
     - 82

Both figures of the tree come from ``scripts/check_clocks.py`` on the routed DEF. Both runs
were made from the same synthesized netlist with ``make ... checklist``, and the proofs with
``make equiv``, which ended::

   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   equiv: PASS

The structure check of the sign-off was not run on this layout. The insertion delay of
clk_core, the scan chain end and the router markers were still open after this run.
