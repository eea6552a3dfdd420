Release 2.0 sign-off (revision C)
=================================

Release 1.1 spent a quarter of its power in core-clock logic that does nothing in the
functional mode. The BIST controller and its eight engines, the host bridge and the held data
of the rate transfer were clocked on every edge of ``clk_core``, although the plan's clock
gate for the BIST engines had been planned since release 1.0. Revision C keeps revision B's
programming model and is built again on every layer with that logic behind clock gates. It
is release 2.0.

``make signoff SIGNOFF_ARGS=--record`` ran on commit 71fff82. It built the GDS and the views and ran
the sign-off configuration and the project's own checks in 49 minutes on a 15-core machine,
with the kit's antenna deck and its strict copy beside it on two threads each. The release
run, ``signoff run signoff/vtl_chip.toml --release``, then ran alone on the same build at
commit 7e01fc5, which adds only CI's RTL reset check and the recorded figures. Later commits
change documents only.

The change
----------

Revision B's flag and ID are folded into the RTL, so the flag is an ordinary flop on a scan
chain. 54 clock gates (``vtl_clkgate``) now stop the core clock, 21 of them new:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - BIST controller, one for each of the eight engines
     - a registered "start request or controller not idle", from the free clock
     - 29 and 145 to 146 each
   * - Host bridge access capture, read data, three macro captures
     - the access load, the read data load, a registered read of that macro
     - 43, 32, 3 x 32
   * - LANE_EN, LANE_BAND, HOST_CODE_RATE, HOST_CARR_RATE
     - each register's own write decode
     - 12, 12, 32, 32
   * - Accepted rate start, offer to the rate transfer
     - the accept, the offer
     - 68, 68
   * - Rate transfer's held index, sequence and words
     - the accept
     - 70

Every gate's test enable is ``test_mode`` or ``scan_en``. The synchronized ``mbist_en``, its
delayed copy, the edge detect, a start request flop and the enable flop stay on the free
clock. The request is set by the edge while the controller is idle and cleared once it has
left IDLE, so the controller starts on its first gated edge, three core edges after the
synchronized rise and two later than in revision B (design review, DR-15). The request and
acknowledge toggles, their synchronizers and CTRL's five bits stay on the free clock.

Power
-----

The sign-off's power check on the workload's tracking epoch at the typical corner gives
16.03 mW against release 1.1's 30.23 mW, 47% less, under the goal of 21.0 mW.
``scripts/power_by_unit.py`` summed its per-instance table by unit (release 1.1's table from
that release's run):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Gates
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - ``u_mbist_ctrl`` (controller and eight engines)
     - 1,199
     - 9
     - 7.13
     - 0.04
   * - clock leaf buffers (``clkbuf_leaf_*``)
     -
     -
     - 6.83
     - 3.68
   * - clock buffers above the leaves
     -
     -
     - 3.02
     - 1.72
   * - eight lanes
     - 4,888
     - 32
     - 3.81
     - 3.82
   * - ``u_sequencer``
     - 1,572
     - 1
     - 2.57
     - 2.58
   * - ``u_host_bridge``
     - 420
     - 11
     - 2.41
     - 0.17
   * - ``u_cov_path``
     - 1,789
     - 0
     - 1.75
     - 1.75
   * - ``u_rate_xfer``
     - 81
     - 1
     - 0.46
     - 0.05
   * - rest (pads, macros, spare flops, other units)
     - 463
     -
     - 2.23
     - 2.22
   * - total
     - 10,412
     - 54
     - 30.23
     - 16.03

The leaf buffers behind a closed gate stop with it, which is where half of the clock tree's
power went. The static drop fell with the power, to 0.167% on VDD (2.0 mV).

The clock tree
--------------

Each gate is moved to the centre of its registers before the trees are built, and the
builder builds the tree behind a gate from the gate. The trees missed the clock plan's
targets in this release:

.. code-block:: text

   check_clocks:   clk_core: 5099 sinks, insertion 1.634 ns at u_core.u_host_bridge.access_wdata[26]/CLK,
                   skew 242 ps (u_core.u_sequencer.registers[27][0]/CLK to
                   u_core.u_mbist_ctrl.g_sp[0].u_engine.capture[22]/CLK)
   check_clocks:   clk_core gated: 4798 sinks, insertion 1.634 ns, arrivals 1.366 to 1.608 ns, skew 242 ps
   check_clocks:   clk_core ungated: 301 sinks, insertion 1.525 ns, arrivals 1.395 to 1.511 ns, skew 116 ps
   check_clocks: func/slow: clk_core skew 242 ps over 150 ps
   check_clocks: func/slow: clk_core insertion 1.634 ns over 1.500 ns

The builder hangs a gate on the tree as if it were a register. It hangs the filter datapath's
gate, with 3,137 registers behind it, right after the root buffer and balances that branch
well, but it hangs the small gates of the BIST engines and the host bridge two or three trunk
levels down. Behind each of them come the gate cell itself, which is weak (0.26 to 0.30 ns into
the input of a ``sg13g2_buf_16``), a root buffer and two levels of branches, so their registers
arrive 50 to 140 ps after the median register on the placement estimate. The trunk levels lie
about 300 ps apart, so a gate moved one level up comes as early as it was late. The routed
ECO resizes the buffers above late registers, but stops at a gate, and its own extraction
reads these paths up to 150 ps earlier than the checklist's, mostly on the long trunk nets.

These were tried on the clock tree stage alone, judged on the placement estimate, which
agrees with the checklist's routed figures within about 30 ps:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_core registers (ns)
     - Result
   * - Tree as built
     - 1.392 to 1.630, median 1.492
     - late gates +50 to +140 ps
   * - Each late gate on the tree net nearest the arrival it needs, within 400 um
     - 1.392 to 1.644
     - the host gates come in, the engines find no net
   * - Without the 400 um bound
     - 1.388 to 2.032
     - the moved gates load the top nets and make everything later
   * - A new buffer for each group of late gates, fed from a nearby net
     - 1.317 to 2.119
     - the buffer's delay cannot be set finely enough
   * - The same, each net within 400 um and each buffer size timed in turn
     - 1.392 to 1.668
     - the host groups and the controller come in, the engines find no net, and the nets
       that feed the new buffers make other registers later. A copy that undid such trials
       was stopped after 8 minutes with two groups done
   * - Repeaters every 400 um in the tree
     - 1.767 to 1.981
     - 14 levels, later as a whole
   * - Clock gates allowed to be copied
     - 1.392 to 1.630
     - the builder made no copy
   * - The gated trees built first, then the core tree on them
     - 1.495 to 1.737, median 1.635
     - balanced within 100 ps, but 140 ps later as a whole
   * - As before, with the repeater behind each gated root folded, and ``clk_smp`` built apart
     - 1.473 to 1.634, median 1.493; routed 211 ps and 1.675 ns
     - ``clk_smp`` skew 945 ps
   * - The gate driving its branches without its root buffer
     - 1.392 to 2.183
     - the gate cell is too weak
   * - Trunk nets at single width and double spacing, through routing
     - routed 259 ps and 1.654 ns
     - no gain on the checklist
   * - After the release run: late gates on a new buffer beside the driver of a net higher
       up, each net and size timed, a trial that makes the latest register later undone
     - 1.408 to 1.631
     - the capture and lane register gates within 10 ps, the engines and three host gates
       no nearer; the tree stage's setup slack fell to +0.05 ns
   * - The first buffer behind each late gate tried smaller, those below it larger (kept)
     - 1.392 to 1.615
     - late gates +20 to +40 ps earlier

The kept flow is the tree as built with the gates at the centre of their registers and the
sizing trial. The gates' enables meet setup and hold in ``func`` and ``mbist`` at every corner
(worst hold +0.231 ns at the fast corner, worst setup +2.304 ns at the slow corner). Clock pin
slew is 0.400 ns at worst against the SDC's 0.5 ns, and the sign-off's clocks check passes
(58 ps at the registers at the typical corner). Skew and insertion delay stay open, with the
figures above; the design review, section "Revision C", keeps the finding.

Tests of the gates
------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - BIST start (``make bist-gate``, design review DR-15) on the RTL, 9 cases at 3 seeds
     - pass; its self-test fails four bad copies of the RTL
   * - The same on the delivered netlist (``make bist-gate-netlist``)
     - pass; its self-test fails two damaged netlists
   * - Host accesses in the first cycle after each reset, back to back, beside the sequencer's
       transfers, during resets and BIST (``make host-gate``)
     - pass; its self-test fails twelve bad copies of the RTL
   * - Reset X check of the delivered netlist with every gate enable watched
     - pass, 54 gates known from the reset release on; damaged copies fail
   * - Scan shift of the delivered netlist through the gates
     - pass, every gate with its test enable high and a clean pulse in each of 5,414 shift
       cycles; copies with one gate's test enable tied low fail on its chains
   * - Planted fault: the controller starting from the one-cycle detect
     - the chip testbench's bist run fails on it (sign-off faults check)

Results
-------

``make signoff`` ended in SIGNOFF OPEN with 29 groups passing and only the routing tool row
open. Of the project's own checks 13 passed and the checklist failed, on the clock tree's
skew and insertion delay alone:

.. code-block:: text

   SIGNOFF OPEN vtl_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
   failed: checklist
   13 passed, 2 failed

The second failure counted there is the verdict itself, since only SIGNOFF PASS counts as a
pass. The kit's antenna deck found no marker on the final GDS in 1,397 s, and its strict copy
none in 1,328 s. The views were written and read back in 71 s.

The release run took 28 minutes alone on the machine. It failed on the same two items as
release 1.1's, and its record check found every figure within 2% of ``runs/signoff.csv``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1459 s
           all fail 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   FAIL  routing      5 of 6 items passed, 1369 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL vtl_chip (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels

The chip testbench's ten runs took 41.5 s in the release run, 1.5 s over the 40 s budget,
against 40.4 s for the same testbench in release 1.1's run. This is a miss, and the bench
itself passes all 15 items.

What was not done
-----------------

* The clock tree's skew and insertion delay are missed, as above.
* The release bar for mutants is missed with the chip testbench alone, which is locked. The
  port-level bench of ``tests/mutants`` and the macro pin bench bring ``make signoff`` to 26
  of 30 and 19 of 20; mutant 17 (``mbist_misr_fail`` not cleared at a run's start) is new with
  the gated RTL and survives by reasoning, not proof (design review, "Revision C").
* The host access test cannot see a rate register's gate one cycle late, as the design review
  says, and the BIST start test runs the netlist without delays, so the gates' enable timing
  rests on static timing alone.
* The global router ended with an overflow of 466 tracks on 299 edges, against 167 in release
  1.1, and the detailed router left no marker.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1 (revision B)
     - Release 2.0 (revision C)
   * - Power over the tracking epoch (typical)
     - 30.23 mW
     - 16.03 mW
   * - Setup, hold (func, slow and fast)
     - +0.655 ns, +0.091 ns
     - +0.507 ns, +0.044 ns
   * - clk_core skew, insertion (slow)
     - 128 ps, 1.476 ns
     - 242 ps, 1.634 ns (misses)
   * - Static drop
     - 0.215% (VSS)
     - 0.167% (VDD)
   * - Synthesized cells
     - 48,875
     - 48,035
   * - Utilization of the final layout
     - 69.0%
     - 68.6%
   * - Scan chains
     - 4 x 2,577
     - 2,579, 2,579, 2,578, 2,578
   * - Coverage, lines and branches
     - 98.2%, 97.6%
     - 98.3%, 97.8%
   * - Mutants in ``make signoff``, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 19 of 20
   * - Mutants at a release (chip testbench alone)
     - 24 of 30, 17 of 20
     - 24 of 30, 17 of 20
   * - Testbench, 10 runs, release run
     - 40.4 s
     - 41.5 s
