Scan chain ends with a reset
============================

Chain 2 ended on ``u_core.u_sequencer.registers[8][1]``, a register file bit without a reset,
whose reset pin is tied high. Its output drives ``scan_out[2]``, which was unknown through the
chip reset and after it, so the reset X-check of the routed netlist failed::

   reset_xcheck: netlist: xcheck: scan_out[2] failed in 2092 cycles
   reset_xcheck: netlist: FAIL, see build/fix/xcheck_base/netlist.log

The stitching stage now checks the last flop of each chain. Where its reset pin leads back to a
tie cell (placement repair drives the tie nets through buffers and pairs of inverters, which are
walked back), the nearest flop of the same clock tree with a driven reset is moved to the end of
that chain. A synchronizer's first stage is never moved, since it is stitched together with its
second stage. The chain keeps its length, so the four chains still differ by no flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Last flop of chain 2
     - ``u_sequencer.registers[8][1]`` (no reset)
     - ``u_mbist_ctrl.g_sp[5].u_engine.bist_din[0]`` (chip reset)
   * - Chain lengths
     - 2569 each
     - 2569 each
   * - Reset X-check of the routed netlist (``9_eco.v``)
     - fails on ``scan_out[2]`` in 2092 cycles
     - passes
   * - clk_core insertion and skew, slow corner
     - 1.585 ns, 145 ps
     - 1.575 ns, 144 ps
   * - Worst setup and hold slack (slow and fast corner)
     - +0.682 and +0.094 ns
     - +0.680 and +0.093 ns

The flop moved from 31 places before the end, about 120 um from the old last flop::

   scan: chain 2 ends on u_core.u_mbist_ctrl.g_sp\[5\].u_engine.bist_din\[0\]$_DFFE_PN0P_, moved from 31 places before the end
   check_chains: chain lengths [2569, 2569, 2569, 2569], difference 0 flops (limit 1)
   reset_xcheck: netlist: PASS, every pin 0 or 1 and at its reset value
   reset_xcheck: netlist_fault: PASS, the unknown mbist_done was found

Slack figures in this and later records are from OpenSTA on the routed DEF with the nominal
OpenRCX extraction that ``scripts/check_clocks.py`` writes, in the functional mode with derates
and uncertainty; the sign-off corners use their own extraction. No scan shift simulation was run
on this netlist.
