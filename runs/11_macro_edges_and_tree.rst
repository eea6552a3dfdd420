Macro edges and core tree balance
=================================

Two misses of the whole sign-off at the RTL freeze had causes in the layout. The kit's deck
found five Metal1 spacing markers (M1.e) along the top edge of ``u_mem_filt``: the router had
run Metal1 wires 0.18 um from the macro's wide edge metal, where the rule asks 0.22 um beside a
line wider than 0.3 um. The routing stage now obstructs a 0.3 um Metal1 strip round each macro.

The core tree missed its targets by 28 ps of skew and 5 ps of insertion at the slow corner. Its
extremes were a few leaf groups behind buffers that drive branches of 270 to 380 um (the
sequencer's program counter and instruction register, one BIST engine's write data, the
``u_mem_chan`` clock pin) and, at the early end, a lockup latch and some registers of the gated
sequencer branch. The routed ECO now times every core-tree sink on the extracted layout,
upsizes the buffers above the sinks more than 45 ps behind the median, leaf first, and
downsizes the leaf buffers of the sinks as far ahead, keeping a step only when the timing of
every sink below it stays in the window. A first version that upsized every buffer with a late
subtree and put a delay buffer before each early group overshot both ways (202 ps), because
one high-level buffer moved 120 ps of sinks at once and a small delay buffer before eight
registers added 150 ps.

The RTL fix of the reset order (a filter reset requested during a lane reset's hold) went in
with these changes, so the whole flow ran again from synthesis. ``signoff run`` then ran every
group but the bench, gate-level, coverage and mutant checks.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  lvs          25 of 25 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M1.e: nothing fails under the pending row vtl_chip:drc:rule/M1.e: remove the row
   figures: synth_cells=48488 setup_slack_ns=0.32887 hold_slack_ns=0.081008 power_mw=27.341

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - RTL freeze run
     - This run
   * - DRC markers (kit deck)
     - 5 (M1.e)
     - 0
   * - clk_core skew, slow corner
     - 178 ps
     - 102 ps
   * - clk_core insertion, slow corner
     - 1.505 ns
     - 1.485 ns
   * - Setup, func, slow
     - +0.553 ns
     - +0.549 ns
   * - Setup, shift, slow
     - +1.182 ns
     - +0.329 ns
   * - Hold, fast
     - +0.096 ns
     - +0.081 ns
   * - Static drop
     - 0.194%
     - 0.184% (2.21 mV) at 27.3 mW

The skew and insertion figures are from ``scripts/check_clocks.py`` on the final DEF with
OpenRCX, which passes at every corner and mode. The shift mode's worst path is now the reset
bypass from ``rst_n`` into the BIST engines, through a chain of about 30 repair buffers that
timing repair strung on it. It meets its bound, but the chain is waste and is not yet removed.
The routing check still counts the bond pads of the signal pads as wires above Metal5, which
stays a tool row.
