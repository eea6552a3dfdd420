Whole flow and timing sign-off
==============================

With the fixes of the runs before it, the flow was run once more from an empty build folder,
from synthesis to the GDS and the checklist (``make synth floorplan place scan cts spares route
eco gds checklist``, about 6 minutes on 4 threads). The sign-off groups slack, clocks and
electrical were then run on its final DEF, with extraction at the maximum and minimum RC of the
platform's rules. Every check that was run passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Checklist scripts (decap, spares, chains, seal ring, clocks)
     - all pass
   * - clk_core insertion and skew, slow / typical / fast corner
     - 1.492 / 1.016 / 0.741 ns, 138 / 106 / 97 ps
   * - Worst clock-network slew, every mode and corner
     - 0.400 ns at the clock pads, limit 0.500 ns
   * - Router markers, route and ECO stages
     - 0 and 0
   * - Equivalence, synthesized netlist to RTL and routed netlist to synthesized
     - both proved (exit 0)
   * - Reset X-check of the routed netlist, and its faulty copy
     - pass, and the faulty copy fails on mbist_done as it must
   * - Scan shift simulation of the routed netlist, four chains
     - pass, and the copy with two chains crossed fails
   * - Sign-off slack, clocks, electrical
     - 60, 21 and 28 items, all pass

The worst path of each kind, by mode and corner, from the sign-off reports (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - func and mbist, slow
     - func and mbist, fast
     - shift, slow
     - shift, fast
   * - Setup
     - +0.471 (crossing)
     - +3.057
     - +1.435
     - +4.580
   * - Setup, clk_core paths alone
     - +0.643
     - +3.057
     - not timed
     - not timed
   * - Hold
     - +0.244
     - +0.102
     - +0.244
     - +0.102
   * - Output setup
     - +0.885 (scan_out[0])
     - +4.532
     - +1.141 (mbist_done)
     - +4.663
   * - Output hold
     - +5.703 (spi_miso)
     - +2.138
     - +6.112 (scan_out[2])
     - +2.340
   * - Removal
     - +0.666
     - +0.234
     - not timed
     - not timed

The worst setup path at the slow corner is the bounded crossing from
``u_rate_xfer.held_index[1]`` to ``g_lane[6].u_lane.band_pending`` (set_max_delay of one core
period). The worst hold path in every mode is the BIST write data into an SRAM,
``u_mbist_ctrl.g_sp[1].u_engine.bist_din[6]`` to ``u_mem_cov1`` pin ``A_BIST_DIN[6]``, held
by the 0.1 ns hold margin of the flow's repair. Port registers sit within 20 ps of their clock's
mean arrival in the functional modes, and within 0.93 ns of 1.5 ns in shift. No pin is over a
slew, capacitance or fanout limit. The worst fanout is 8, at the limit. The output pads drive
the board's 10 pF, within their delay tables' 15 pF. None of these needed a change in the
flow.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - setup_slack_ns, hold_slack_ns
     - 0.471, 0.102
   * - Mean clk_core arrival at the registers, slow / typical / fast
     - 1.448 / 0.939 / 0.641 ns
   * - clock_slew_ps (register clock pins, typical, limit 150)
     - 78
   * - port_skew_ns (shift mode, limit 1.5)
     - 0.930

Three more changes to the core tree were tried on this layout and dropped, since none lowered
the insertion delay: a looser skew bound for the tree builder (0.12 ns, the same tree),
``repair_clock_tree`` on the routed tree (it undid its own round on clk_core), and four copies
of the filter datapath's clock gate, one for each quarter of its registers (1.652 ns against
1.647 ns at the placement estimate, so it was not routed). The insertion delay of clk_core
stays 8 ps under its limit.

Not run on this layout: the routing, grid and structure groups (they passed on the same flow
one run before, with no marker from the router's checker; the routing group stays open on its
listed top-layer item), DRC and LVS of the GDS, antennas, power and static drop, and the
sign-off's own equivalence and gate-level simulation.
