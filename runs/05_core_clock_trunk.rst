Insertion delay of clk_core
===========================

After the two fixes before it, clk_core reached its latest register 1.575 ns after the pad at
the slow corner, over the 1.5 ns of the clock plan. The tree was read stage by stage from the
routed DEF with its extraction. The latest registers sit behind the filter datapath's clock gate
(``u_core.u_sequencer.u_clkgate``), which alone clocks 3,137 of the 5,085 sinks, and every
other branch is padded by the builder to arrive with them. On the latest path (rising edge):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Place (um)
     - Delay (ns)
   * - Pad ``u_pad_n05_clk_core``
     - sg13g2_IOPadIn
     - north edge, x = 932
     - 0.127
   * - Root buffer at the core edge, then 1.06 mm of trunk on Metal4 and Metal5
     - sg13g2_buf_16
     - (932, 1909)
     - 0.178
   * - Repeater at the centre of the sinks
     - sg13g2_buf_16
     - (1346, 1266)
     - 0.144
   * - Clock gate
     - sg13g2_slgcp_1
     - (1408, 1327)
     - 0.206
   * - Five buffer levels under the gate, fanouts 4, 3, 6, 7 and 8
     - buf_16, buf_16, buf_8, buf_8, buf_8
     - band between the strip pairs
     - 0.924

The repeater drove only two pins: the gate and the first buffer of the other branches. The pad
wire itself was not the problem, since the trunk already ran on Metal4 and Metal5 and cost
0.037 ns of wire delay. The clock tree stage now folds that repeater into the root buffer, which
drives the trunk and both pins directly, so every sink of clk_core loses one stage.

.. list-table::
   :header-rows: 1

   * - Figure (``scripts/check_clocks.py``, routed)
     - Before
     - After
   * - clk_core insertion, slow / typical / fast corner
     - 1.575 / 1.040 / 0.720 ns
     - 1.484 / 0.990 / 0.717 ns
   * - clk_core skew, slow / typical / fast corner
     - 144 / 92 / 56 ps
     - 127 / 90 / 80 ps
   * - Buffer levels, gated and other sinks (pad to register)
     - 7 and 8
     - 6 and 7
   * - Worst setup slack, slow corner
     - +0.680 ns
     - +0.661 ns
   * - Worst hold slack, fast corner
     - +0.093 ns
     - +0.073 ns (``u_cov_path.pin_ren[2]`` into ``u_mem_fp0``)

The margin to the 1.5 ns limit is only 16 ps. Three other changes were built to the routed
layout and dropped:

- A tree of sg13g2_buf_16 alone: insertion 1.449 ns, but skew 188 ps, over the 150 ps limit.
- A trunk four times as wide on Metal4 and Metal5 with its own routing rule: insertion 1.493 ns,
  because the router took a longer way for the wide wire.
- The top two levels under the clock gate rebuilt as eight buffers of eight, with the rest of
  the tree rebuilt around it: insertion 1.474 ns, skew 178 ps.

The gated branch needs four buffer levels below the gate at the least (3,137 sinks, fanout 8),
and the builder makes five. That level, about 0.17 ns, is the one left to win. The other
clocks were not changed: clk_smp reaches 2.05 ns at the slow corner, which no limit bounds.
