Lherzolite-VTL plan
===================

Lherzolite-VTL is the GLONASS half of a high-sensitivity multi-GNSS timing
receiver. It tracks the FDMA signals on L1 and L2 by vector tracking.
``N_LANES`` correlator lanes on the 35 MHz sample clock integrate the front
end's samples and dump at every 1 ms code epoch, and a sequencer on the 140 MHz
core clock runs a 22-state navigation Kalman filter on those dumps and steers
every lane's NCOs from the common state. A host configures the chip and reads
its measurements over an SPI slave with 32-bit registers. The chip is one flat
level, ``vtl_chip``, built on IHP SG13G2 with its 56-pad ring. The core logic is
``vtl_core`` and the ring is ``vtl_padring``.

What you can see at the pads and registers is specified in *Lherzolite-VTL
interface*, and the filter engine, its program and its memory layouts in
*Filter sequencer*. No layout run exists yet, so the figures marked as
estimates come from the kit's Liberty and LEF views and from the trial chip
synthesis.

Operation
---------

In every filter epoch (35,000 sample clocks, 1 ms) each enabled lane mixes the
selected band's samples with its carrier NCO, correlates them with early,
prompt and late replicas of the 511-chip ranging code, and closes its six I/Q
integrators at its own code epoch. The record that it dumps holds the
integrators, a tag (filter epoch count, code-epoch count and the sequence number
of the rates it ran on), the sample count within the filter epoch, and the code
and carrier NCO phases at the code epoch. The dump writer puts each record into
the half of ``u_mem_dump`` that its tag selects and signals the half ready once
no record of the closing epoch is queued.

The sequencer then runs one filter cycle. It forms a code and a frequency
discriminator for every lane with a matching dump, applies them as two scalar
measurement updates per lane, propagates the covariance, publishes the
measurements in ``u_mem_meas``, and sends every lane its code and carrier NCO
rates for the next epoch. The lanes apply new rates at their next code epoch.
The filter also sends the epoch timer the phase of ``pps`` from its clock-bias
estimate, and the timer raises ``epoch_irq`` at the start of every filter
epoch when CTRL enables it. The host writes line-of-sight vectors and
satellite range rates into ``u_mem_chan`` and reads the published
measurements.

``N_LANES`` is 8 in the built chip. The requirements planned 10 lanes and
accept 8 to 12 after trial synthesis. The trial chip synthesis (run record
*Trial synthesis and lane count*, before scan insertion, with ideal clocks)
gave 57,375 cells at 8 lanes, 63,340 at 10 and 69,274 at 12, so 8 lanes is the
count nearest the 33,000-cell estimate. Every figure below that
depends on the lane count is given for 8, 10 and 12.

Modes
-----

============ ============================================= ============================================ ======================================
Mode         What runs                                     Clocks (SDC names)                           Held by case analysis
============ ============================================= ============================================ ======================================
``func``     tracking and filtering                        ``clk_core`` 7.1428 ns on port ``clk_core``, ``test_mode`` = 0, ``scan_en`` = 0
                                                           ``clk_smp`` 28.5714 ns on ``fe_clk``,
                                                           ``clk_spi`` 100 ns on ``spi_sclk``
``shift``    scan shift on four chains                     ``clk_scan`` 50 ns on port ``clk_core``      ``test_mode`` = 1, ``scan_en`` = 1
``mbist``    March C- on all eight macros at core speed    as ``func``                                  ``test_mode`` = 0, ``scan_en`` = 0
============ ============================================= ============================================ ======================================

In ``shift`` the test clock muxes give every domain ``clk_core`` and the reset
synchronizers are bypassed. ``mbist_en`` is low in ``func`` and ``shift`` and
high in ``mbist``, but no constant holds it, so the paths out of its
synchronizer into the BIST controller and, in ``shift``, into the next element
of its scan chain are timed. The ``mbist`` constraints are therefore those of
``func``, and every functional port budget holds in both modes.

Clocks and resets
-----------------

The three functional clocks are mutually asynchronous.

=============== ========= ================ ======================================================
Clock           Frequency Source           Domain
=============== ========= ================ ======================================================
``clk_core``    140 MHz   pad, direct      sequencer, covariance path, FMA, host bridge, BIST, all
                                           SRAM clocks except port A of ``u_mem_dump``
``clk_smp``     35 MHz    ``fe_clk`` pad   front-end capture, lanes, epoch timer, dump writer,
                          through its test port A of ``u_mem_dump``, sample end of the rate transfer
                          mux
``clk_spi``     10 MHz    ``spi_sclk`` pad SPI slave
                          through its test
                          mux
=============== ========= ================ ======================================================

The chip reset ``rst_n`` is asserted asynchronously in the sample and SPI
domains and released through a two-flop synchronizer in each domain. The core
domain catches it in a reset synchronizer and asserts it through two more flops
on the second ``clk_core`` edge after ``rst_n`` falls, so that every register
behind an SRAM pin clears in step with the clock. Port A of ``u_mem_dump``, on
the sample clock, holds only records that the lanes write again. The host can also reset the
lanes or the filter alone through CTRL. A host reset first drops the memory
enables and stops new crossing transfers of the logic concerned, synchronously
in each port's own clock domain, waits one idle cycle of that clock, and only
then asserts the reset at both ends of every crossing between the core and
sample domains. It holds the reset for at least 16 sample clocks and while the
CTRL bit is 1, and releases each end through its own synchronizer. No
SRAM that holds host-written words is ever enabled, or sees its address or data
change while enabled, as its reset is asserted or released, so host-written
words survive every reset. Each clear is held by its own requests only, so a
lane reset ends while a filter reset or a BIST run goes on, and the crossings
stay in reset while any of them holds them. What each reset clears, what it keeps and its
minimum length are given in *Lherzolite-VTL interface*, section "Resets".

The SPI frame logic is cleared while ``spi_cs_n`` is high and by ``rst_n``, so
the first frame after any reset is received whole.

Units
-----

======================== ======== ================================================================
Module                   Clock    Function
======================== ======== ================================================================
``vtl_clkrst``           all      test clock muxes, reset synchronizers, host reset controller
                                  (``vtl_rst_ctrl``), ``mbist_en`` synchronizer
``vtl_fe_capture``       smp      eight sample bits registered next to the west pads
``vtl_lane`` x N_LANES   smp      carrier NCO and sin/cos map, code NCO with the x^9 + x^5 + 1
                                  generator and early, prompt and late taps at half-chip spacing,
                                  six 24-bit integrators, the dump record, pending and active rates.
                                  Its enable and clock-gate enable sit in an ungated register
``vtl_epoch_timer``      smp      filter epoch and its count, ``epoch_irq``, ``pps``
``vtl_dump_writer``      smp      writes the records into port A of ``u_mem_dump`` and sends the
                                  half ready with the half index and the closing epoch count
``vtl_rate_xfer``        core/smp one held-data handshake carrying a lane's rates, the lane control
                                  or the PPS phase
``vtl_sequencer``        core     microcoded filter engine, reciprocal seed, converters
``vtl_cov_path``         core     FMA (``vtl_fma``), read-capture and write registers at the four
                                  strip macros, bank ping-pong, the 22-word PHt register file
``vtl_spi_slave``        spi      64-bit mode 0 frames
``vtl_host_bridge``      core     register map, SPI handshakes, arbitration of ``u_mem_chan``,
                                  ``u_mem_filt`` and ``u_mem_meas`` with the sequencer first
``vtl_mbist_ctrl``       core     eight ``vtl_mbist_engine`` with their ``vtl_misr_not``
Wrappers                          ``vtl_sram_sp``, ``vtl_sram_dp``, ``vtl_clkgate``,
                                  ``vtl_clkmux``, ``vtl_sync``, the only places that instantiate
                                  macros, clock gates, clock muxes and synchronizer flops
======================== ======== ================================================================

Memories
--------

All eight macros are 256 x 32. The single-port macro is
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um) and the two-port macro
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um). Their signal pins lie
on one long edge on Metal2 (186 on the 1P macro, 372 on the 2P), and their
power pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4. Read data
is captured in a register at the pins with no logic in front of it.

====================================== ===== ============================================================
Instance                               Macro Contents
====================================== ===== ============================================================
``u_mem_cov0``, ``u_mem_cov1``         1P    upper triangle of P (253 words), one bank read and the other
                                             written by each update
``u_mem_fp0``, ``u_mem_fp1``           1P    gain vector during the updates, P*F' during the propagation
``u_mem_chan``                         1P    per-lane constants from the host, previous prompt, the two
                                             most recent rate entries
``u_mem_filt``                         1P    state x, x_start, Q, P0, residuals, filter constants
``u_mem_meas``                         1P    measurements in two halves of 128 words
``u_mem_dump``                         2P    dump records, port A on ``clk_smp``, port B on ``clk_core``
====================================== ===== ============================================================

A dump record is 10 words, so a half of ``u_mem_dump`` holds 120 words at 12
lanes. The halves start at words 0 and 128. The word layouts are in *Filter
sequencer*, section "Memory layouts".

In the ``mbist`` mode each macro runs on its BIST port with its BIST clock on
``clk_core``. The macro's Liberty times read data only from the functional
clock pin, so the two-port macro is written through port A's BIST inputs and
read through port B, both at core speed, and port A's read data is never used.

Filter cycle
------------

Covariance loop
~~~~~~~~~~~~~~~

Each scalar update computes P(i,j) - K(i) PHt(j) for the 253 stored elements,
reading one covariance bank and writing the other. The product does not depend
on P, so it is formed in the FMA's multiplier stages while the read is under
way, and only the addend path is in the loop.

===== =====================================================
Cycle Step
===== =====================================================
0     address and read enable to bank k
1     macro access, read data captured at the pins
2     addend enters FMA stage 3 (align and add)
3, 4  FMA stages 4 and 5 (normalize, round)
5     write register drives bank k+1
===== =====================================================

Read to write-back takes 6 cycles against the specification's limit of 8. The
next update starts its reads only after the last write of the previous one,
because it reads what that one wrote. The two spare cycles are kept for the
layout. The trial chip synthesis has its worst path in FMA stage 3 at -1.38 ns
with ideal clocks. If that stage cannot be closed as it stands, a sixth FMA
stage makes the loop 7 cycles, still within the limit, and adds a few percent
to the cycle budget below.

Measurements
~~~~~~~~~~~~

A lane is updated only when its record in the half carries the closing epoch
count that came across with the half ready, so a reset of either domain can
never leave the expected epoch out of step with the tags. The frequency update
also needs a code-epoch count exactly one above the stored prompt's.

Every residual is formed against the rates that the dump actually ran on. The
record's rate sequence number selects one of the two rate entries kept for the
lane in ``u_mem_chan``, and the residual is the range (or range rate) those
rates were computed from, plus the scaled discriminator, minus the prediction
from the state at the start of the cycle (x_start). Before each scalar update
the residual is corrected by H (x - x_start), about five FMA operations, so
that an error common to all lanes (a clock bias, for example) is corrected once
and not once per lane. The residual is then clamped to its linear range. The
code discriminator is the normalized early-minus-late power, and the frequency
discriminator is the cross product times the sign of the dot product divided
by the prompt power, so both are bounded. A reciprocal of zero or of a flushed
value skips the update.

The sample count and the two NCO phases of each record (words 7 to 9) are
what the pseudorange and the 1PPS alignment are formed from, so they must reach
the host with the measurements of the same epoch.

``u_mem_meas`` is written in alternate halves. At the end of each filter cycle
the sequencer publishes the half it wrote, with its epoch, in the MEAS_PUB
register, so a host that reads on the epoch interrupt always reads one epoch.

Cycle budget
~~~~~~~~~~~~

The specification's limit is 70,000 core cycles (half an epoch) from the epoch
tick to the last rate write, at every lane count from 8 to 12. The workload run
of the testbench prints ``FIGURE filter_cycles N``, and the FILT_CYCLES register
holds the count of the last cycle from the half ready on. Neither has run on the
chip yet. The figures at 12 lanes below come from the simulation of the
sequencer and the covariance path in *Filter sequencer*, section "Cycle
estimate", which gives 30,827 cycles from the half ready with every lane taking
both updates. The per-lane and fixed parts are split from it to give 8 and 10
lanes, and the wait for the half ready is added because the limit counts from
the tick.

.. list-table::
   :header-rows: 1

   * - Step
     - Per lane
     - Fixed
     - 8 lanes
     - 10 lanes
     - 12 lanes
   * - Half ready after the tick (10 x N_LANES + 3 sample clocks, then the
       synchronizer)
     - 40
     - 15
     - 335
     - 415
     - 495
   * - Start, copy of the state, selection of the halves
     -
     - 276
     - 276
     - 276
     - 276
   * - Discriminators and residuals
     - 562
     -
     - 4,493
     - 5,616
     - 6,739
   * - Code and frequency updates (about 780 cycles each)
     - 1,560
     -
     - 12,477
     - 15,596
     - 18,715
   * - Report of the state and the lane flags
     -
     - 313
     - 313
     - 313
     - 313
   * - Propagation of the state and the covariance
     -
     - 1,399
     - 1,399
     - 1,399
     - 1,399
   * - PPS phase and rates
     - 282
     -
     - 2,254
     - 2,818
     - 3,381
   * - Total from the tick, against 70,000
     -
     -
     - 21,500
     - 26,400
     - 31,300

The engine completes each instruction before fetching the next, so the total
is about 1.7 times the first estimate of 18,000 cycles at 12 lanes, which
assumed overlapped operations. The margin is still more than a factor of two
at every lane count. The first cycle after a reset or an initialization request
takes about 700 cycles more. A sixth FMA stage would add one cycle to every
scalar multiply-add and to every vector operation, a few percent of the total.

Crossings
---------

========== ========== ======================================== =============================================
From       To         Signal                                   Scheme
========== ========== ======================================== =============================================
smp        core       half ready, half index, closing epoch    toggle synchronizer with the index and the
                      count                                    16-bit epoch held until the next toggle
core       smp        lane rates, lane control, PPS phase      request toggle with held data, acknowledge
                                                               toggle back, one transfer in flight
spi        core       register or memory access                toggle handshake with held address and data
core       spi        read data                                held data, qualified by the synchronized
                                                               acknowledge
core       smp        reset controller quiesce                 two-flop synchronizer, acknowledged back
pad        smp, spi   ``rst_n``                                asynchronous assertion, synchronized release
pad        core       ``rst_n``                                caught by a reset synchronizer, asserted
                                                               through two flops, synchronized release
pad        core       ``mbist_en``                             two-flop synchronizer
========== ========== ======================================== =============================================

The half ready toggles at the latest at sample 10 x N_LANES + 3 of the new
epoch, once every record of the closing epoch is written (ten words a record,
one word a sample clock). Every crossing path is bounded to one core period
with ``set_max_delay -ignore_clock_latency`` and excluded from hold checks. No
clock groups are used.

Floorplan
---------

Core and die
~~~~~~~~~~~~

The core is square and sized at RTL freeze so that standard cells and macros
fill 56% of it. The macros take 442,686 um2 (seven 1P at 49,488.5 um2 and one
2P at 96,266.6 um2). The standard-cell area is taken with the scan flops
already swapped in, since the outline must not grow afterwards.

==================================================== ================ ========== =========
Case                                                 Standard cells   Core side  Die side
==================================================== ================ ========== =========
First estimate (about 33,000 cells)                  800,000 um2      1,490 um   2,000 um
Trial synthesis, 8 lanes, with scan flops (estimate) 1,089,000 um2    1,654 um   2,164 um
Trial synthesis, 10 lanes, with scan flops           1,211,000 um2    1,718 um   2,228 um
Trial synthesis, 12 lanes, with scan flops           1,335,000 um2    1,782 um   2,292 um
==================================================== ================ ========== =========

The trial synthesis at 8 lanes gave 2,131,308 um2 in all and 10,276 registers.
Less the macros and the 52 pad cells of that netlist (748,800 um2), that is
939,800 um2 of standard cells. The four ``scan_in`` pads are missing from it
because they drive nothing before the chains are stitched, and they must be
kept in the netlist. Swapping each register for a scan flop (``sg13g2_sdfrbpq_1`` at
63.50 um2 in place of ``sg13g2_dfrbpq_1`` at 48.99 um2) adds 149,000 um2. The
core side is the square root of (cells + macros) / 0.56. The die adds 255 um a
side: 180 um of pads and 75 um for the core power ring and the pad connections.
The seal ring lies outside the die.

The core side was fixed at RTL freeze from that netlist at 8 lanes: 864,303 um2
of standard cells with the scan flops swapped in and 442,686 um2 of macros give
a side of 1,527.7 um at 56%. Whole rows of 3.78 um and sites of 0.48 um round it
to a core of 1,530.72 x 1,530.90 um (405 rows), and the die of 2,291 um follows.
The flow settings hold the side as a committed figure (``core_side``, 1,530.7
um), which no later synthesis changes, and the locked limits hold the die area
and the square core as goals. Scan stitching, the clock trees, the spare cells and
timing repair add cells after the core is sized, so the utilization rises above
56%: the final layout of the whole sign-off at RTL freeze was at 68.2%. The
floorplan stage prints the share that each new netlist fills of the frozen core.

Pads
~~~~

Each side holds 14 pads of 80 x 180 um, 1,120 um of pad against 1,640 um
between the 180 um corner cells at a 2,000 um die (1,804 um at 2,164 um), so
the ring fits around any of the cores above. The 56 pads are 30 signals, six
core VDD, six core VSS, seven IOVDD and seven IOVSS. Outputs are
``sg13g2_IOPadOut16mA``, inputs ``sg13g2_IOPadIn``. Each clock pad sits between
supply pads. The instance names of the pad ring carry the side and position
(``u_pad_w07_fe_clk``, for example).

====== ================== ==================================================================
Side   Order              Pads
====== ================== ==================================================================
North  west to east       VDD, IOVDD, IOVSS, VSS, ``clk_core``, ``rst_n``, IOVDD, IOVSS, VDD,
                          IOVDD, IOVSS, VSS, IOVDD, IOVSS
West   south to north     VSS, ``fe_l2_q[1]``, ``fe_l2_q[0]``, ``fe_l2_i[1]``, ``fe_l2_i[0]``,
                          VDD, ``fe_clk``, IOVDD, ``fe_l1_i[0]``, ``fe_l1_i[1]``,
                          ``fe_l1_q[0]``, ``fe_l1_q[1]``, VSS, VDD
East   south to north     VDD, ``mbist_done``, ``mbist_fail``, IOVSS, ``spi_sclk``, IOVDD,
                          ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVSS, ``pps``,
                          ``epoch_irq``, IOVDD, VSS
South  west to east       VSS, ``scan_in[0]`` to ``scan_in[3]``, ``test_mode``, IOVSS,
                          ``scan_en``, ``mbist_en``, VDD, ``scan_out[0]`` to ``scan_out[3]``
====== ================== ==================================================================

Placement
~~~~~~~~~

Coordinates are in the core, from its south-west corner, for a core of side S.

* The lanes fill the west half, next to the front-end pads, with the
  front-end capture registers against the west edge at ``fe_clk``.
* ``u_mem_dump`` lies on the south edge of the west half (x from 0 to 703 um,
  y from 0 to 137 um), pins facing north to the lanes. The dump writer and the
  core-side read capture sit along its pin edge.
* The four strips form one block against the north edge, flush with it. With
  its west channel the block is 913 um wide and 638 um high. It spans x from
  S - 953 to S - 40 um (537 to 1,450 um at S = 1,490), and a second 40 um
  channel separates it from the east edge. ``u_mem_cov0`` and ``u_mem_cov1`` lie side by
  side on top with pins facing south, and ``u_mem_fp0`` and ``u_mem_fp1`` below
  them with pins facing north. ``clk_core`` and ``rst_n`` enter from the north
  over the channel at the block's west end.
* The FMA, the covariance path and the PHt register file fill the band between
  the two pairs.
* ``u_mem_meas``, ``u_mem_chan`` and ``u_mem_filt`` form a column in the
  south-east corner (x from S - 417 um to S, y from 0 to 516 um),
  ``u_mem_meas`` on the south edge, all pins facing north, with 80 um pin
  channels.
* The sequencer, host bridge, dump reader and BIST controller fill the area
  between that column, the strip block and the lanes.

Macros keep at least 40 um from each other and are placed flush with the core
edge where their back faces it. The side channels of the strips stay open for
routing, with soft placement blockages at their mouths.

Strip block and band
~~~~~~~~~~~~~~~~~~~~

========================================= ================================= =============
Size                                      Derivation                        Figure
========================================= ================================= =============
Width of a pair                           2 x 416.64 + 40                   873.3 um
Width of the block with its west channel  873.3 + 40                        913.3 um
Band                                      873.3 wide, 400 high              349,300 um2
Height of the block                       118.78 + 400 + 118.78             637.6 um
Pins on the band's edges                  4 x 186                           744
Vertical tracks in a 40 um channel        40 / 0.48 on Metal2 and Metal4    166
Height of the south-east column           3 x 118.78 + 2 x 80               516.3 um
Horizontal tracks in an 80 um channel     80 / 0.42 on Metal3 and Metal5    380
========================================= ================================= =============

The band is 400 um high rather than 300 um because of finding DR-8 of the
design review, which put the covariance path at 160,000 to 177,000 um2, 46 to
51% of the band before repair. The trial synthesis gives ``u_cov_path`` 1,790
registers (113,700 um2 as scan flops), which is at the upper end of that range.
The four strip BIST engines (about 150 registers each) are not counted there.
In the band they would take it to 68 to 70% full, and outside it their
308 BIST nets and the covariance path's roughly 220 nets to the sequencer
would need more than the 498 vertical tracks of the three channels through the
block. Their place is decided on the first placement's density map of the
band. A band of 500 um (block 738 um high) keeps it near 56% with the engines
inside, and still leaves about 400 um between the block and the south-east
column at S = 1,654.

Each 80 um channel of the column gives 380 horizontal tracks on Metal3 and
Metal5 for the 186 pins of the macro below it, because the macro above blocks
Metal1 to Metal4. The macros leave Metal5 free except for the power straps.

The covariance logic is held in the band during global placement by a region
over it. The region takes every ``u_cov_path`` register, every other register
at a strip pin, and every gate whose output reaches only those registers and the
strips. After global placement each register at a strip pin is moved to the
middle of the pins that it serves, and the region is removed, because the
legalizer keeps every other cell out of a region even when it is inclusive. The
clock, scan-enable, reset and hold buffers of the later stages can then be placed
beside their loads.

The floorplan check (``make check-floorplan``) holds the placed layout to three
rules:

* At least 90% of the ``u_cov_path`` registers lie in the band.
* No net from a strip pin to its register is longer than 500 um. The multiply-add
  result register writes the same bit into all four strips, whose pins lie
  497 um apart across a pair and 400 um apart across the band, so its net can be
  no shorter than about 449 um. A 500 um net costs about 0.3 ns with one
  repeater at the slow corner, against the 1.0 ns that a read capture keeps
  before wire.
* No register lies more than 150 um beyond the least reach that its own pins
  allow, which adds about 26 fF and under 0.05 ns.

The flat netlist names only the registers, so the gates of the covariance path
are placed by the region but not counted by the check. The picture
``runs/vtl_chip_cov_band.png`` shows the placed strip block with these registers
marked (``make band-picture``).

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Spare-cell groups (NAND2, NOR2, inverters, MUX2, scan flops, inputs tied) sit
on a grid of at most 250 um pitch, so no core point is more than 177 um from a
grid point. A group that falls on a macro is moved to the nearest free rows,
and a move of up to 23 um keeps every point within the 200 um target. At
S = 1,654 the grid has 7 x 7 groups. Spare flops stay off the scan chains.
Decap (``sg13g2_decap_4``, 1.92 um wide) fills every row gap that fits it
before detailed routing, and filler cells fill the rest. Both come out of the
44% of the core that the cells and macros leave free.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 takes the six VDD and six VSS pads.
TopMetal1 stripes run north-south and TopMetal2 stripes east-west over the whole
core, joined down to the Metal1 rails. Over each macro, Metal5 straps cross its
Metal4 power pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) and join
the TopMetal1 stripes. Signals use Metal1 to Metal5 only.

The static drop limit is 2% per rail at 1.25 times the peak workload's power
(all lanes tracking, the filter running every epoch). Drop is linear in
current, so the limit is 1.6% at the peak power, with the pads as the only
sources. The stripe widths and pitch are set by the power grid script and
checked by the static analysis of the sign-off on the activity of the workload
run. The peak is taken over a window of that run, not over the whole of it,
because the set-up and acquisition epochs at its start draw less. The run
prints the window as the figures ``track_start_ns`` and ``track_end_ns``: the
epoch whose records and whose preceding filter cycle used every lane, with a
filter cycle running inside it. In the whole sign-off on the frozen outline the
window gave 30.2 mW (26.1 mW over the whole run) and a drop of 0.215% on VSS,
which is 0.269% at 1.25 times that power, against the 2% limit.

Clock structure
---------------

``clk_core`` enters from the north pad at the strip block's west end and is
built as one tree over the core domain, the SRAM clock pins and the BIST
engines included. Its targets at the slow corner are a skew of at most 150 ps
and an insertion delay of at most 1.5 ns. The skew target is what the hold and
read-capture margins below assume. The insertion target bounds the on-chip
variation, since 5% of 1.5 ns leaves at most 75 ps of derate between launch and
capture on the uncommon part of the tree.

Leaf clusters hold at most eight sinks because of the fanout limit of 8. The
trial synthesis at 8 lanes has about 5,000 core-domain registers (1,790 in the
covariance path, 1,563 in the sequencer, 1,197 in the BIST controller, 417 in
the host bridge) plus 17 macro clock pins, which needs about 630 leaf
clusters and four levels of buffers above them. At about 0.2 to 0.25 ns a level
at the slow corner (``sg13g2_buf_8`` into 0.15 pF takes 0.22 ns) and 0.13 to
0.22 ns in the input pad, the estimate is about 1.3 to 1.5 ns, close to the
target. The tree is measured on the first clock tree run.

On the layout, a root ``sg13g2_buf_16`` sits next to the pad, because the
pad's core-side output slows quickly with load (0.13 ns into 24 fF, 0.21 ns
into 96 fF). From the root a trunk of about 1.3 mm on Metal4 and Metal5 reaches
the centre of the tree and feeds the branch buffers and the filter datapath's
clock gate. Five levels of ``sg13g2_buf_16`` and ``sg13g2_buf_8`` lie below,
with at most eight sinks on a leaf. Every tree net above the leaves that spans
200 um or more is routed with twice the width and spacing. The checklist's
extraction holds one width per layer, so it sees the lower coupling of those
nets but not their lower resistance.

The latest sinks are the BIST engines, the host bridge's capture registers and
the macro clock pins in the south-east of the core, and the sequencer's register
file comes next. In the layout run that introduced the wide nets, the latest
sink's 1.47 ns were 0.126 ns in the input pad, 0.138 ns in the root buffer,
75 ps of trunk wire and 0.16 to 0.23 ns in each of the five levels below.

The routed ECO pulls outlying sinks into a window about the median, capped at
1.48 ns on the router's own extraction, which times vias at the technology LEF's
20 ohm a cut, as sign-off does, and reads the tree 5 to 45 ps after the
checklist's. It sizes the taps described below, resizes the tree buffers above
late sinks where the other loads of their driver come no later, and the leaf
buffers of early ones, and puts a delay buffer only before an early sink that
is alone on its leaf, such as a scan lockup latch. A spread that the sinks of
one leaf share is left to the tree. The checklist's figures of the signed-off
layout are in the README's table.

``clk_smp`` enters at mid-west through its test mux and covers the lanes (611
registers each), the epoch timer, the dump writer, the sample end of the rate
transfer and port A of ``u_mem_dump``, about 5,100 sinks at 8 lanes. The
capture registers and the ``pps`` and ``epoch_irq`` registers are port
registers, so they are kept close to the mean arrival of the tree. ``clk_spi``
enters at mid-east through its test mux and covers about 130 registers.

Clock gates (``vtl_clkgate``, test enable from ``test_mode`` or ``scan_en``)
stop the filter datapath between filter cycles and each disabled lane. From
revision C they also stop the BIST controller and each of its engines outside a
run, each host register of eight bits or more but for its writes, the host
bridge's access capture, read data and macro captures but for their loads, and
the rate transfer's held data but for its accept. Each gate's enable comes from
registers on ``clk_core``, so no crossing ends at a gate. The BIST gates open on
a start request that the synchronized rise of ``mbist_en`` sets on the free
clock, and close on the second edge after the controller is back in IDLE.

The tree stage builds the top of the ``clk_core`` tree itself, because the tree
builder chooses the branch levels of a whole tree from the placement and pads
every branch to the deepest one. The filter datapath's gate gets seven copies,
one for each eighth of its registers, and the ungated sinks four drivers, one
for each part of at most 96. Each gate is placed at the centre of its
registers, and the builder builds only the subtree below each gate and each
ungated driver, so that its choice of levels stays within one part of the die.
Five root buffers beside the ``clk_core`` pad drive the 33 subtrees directly,
and each gate with its first buffer, or each ungated driver, then moves three
quarters of the way from the pad to its part, which splits the long wires
between the root buffers' nets and the first buffers' nets. A datapath register
is behind a root buffer, its gate and three buffer levels. Each branch that
comes 70 ps or more before the latest one gets a tap, a buffer before its gate
or driver sized for the aim, and the tree buffers are then resized on global
routes and again in the routed ECO. The layout at the head of the repository
meets the insertion target and misses the skew target, with 162 ps and
1.468 ns at the slow corner. Its earliest registers are in a datapath branch
and its latest in BIST engine 6's.

Reset distribution
~~~~~~~~~~~~~~~~~~

The chip reset and each synchronized reset are built as buffer trees in a
stage of their own after scan stitching. Their roots are the core side of the
``rst_n`` pad and the test bypass multiplexer of every reset synchronizer. The
sinks are grouped in clusters of at most eight neighbours, and each level
above drives at most eight buffers from the middle of them, so every register
lies the same number of levels from its root. A ``sg13g2_buf_16`` beside the
multiplexer or pad drives the top level, ``sg13g2_buf_16`` cells drive the
inner levels and ``sg13g2_buf_8`` cells the leaves. The trees' nets and buffers
are kept from later repairs.

Left free, those repairs strung the reset nets into chains of up to 25 buffers.
Timing-driven global placement and the slew repairs of later stages time only
the ``func`` mode, where the resets leave the synchronizers with slack to spare,
so cheap chains satisfied them. In ``shift`` the ``rst_n`` pad reaches every
register through the bypasses under a limit of one core period, which is timed
as a recovery check and was first met only after the clock tree stage. In
``func`` and ``mbist`` each reset is timed for recovery and removal against its
own domain's clock. The reset stage, the clock tree stage and the ECO report
the worst of both in every mode and corner.

============================================== ======= ======== ======
Root                                           Sinks   Buffers  Levels
============================================== ======= ======== ======
``rst_n`` pad                                  17      4        2
``u_rst_sync_lane``                            4,864   697      5
``u_rst_sync_core``                            1,292   187      4
``u_rst_sync_filt``                            852     124      4
``u_rst_sync_smp``                             130     21       3
``u_rst_sync_spi``                             46      7        2
``u_rst_sync_xfer_core``                       10      3        2
``u_rst_sync_xfer_smp``, ``u_rst_sync_dump``   5, 2    1, 1     1
============================================== ======= ======== ======

The table is from the clock tree stage of the layout of the current netlist. On
the layout before the trees, the final database held 1,412 buffers on the reset
nets, and the worst ``shift`` reset arrival was 5.81 ns (recovery slack 1.08 ns
at the slow corner). With the trees the final layout of the same netlist held
1,043 buffers, with an arrival of 2.20 ns and a recovery slack of 4.70 ns. The
removal slack in ``func`` went from 0.855 to 0.780 ns at the slow corner.

Timing margins
--------------

The figures in this section are estimates at the slow corner unless marked
fast, from the kit's Liberty at 0.1 ns slews, with the 5% on-chip variation of
the constraints. The SRAM figures rest on the macros' Liberty. Note that the
kit's fast SRAM Liberty is characterized at -55 C while the standard cells'
fast corner is at -40 C.

SRAM read capture
~~~~~~~~~~~~~~~~~

================================ ======================== ========================
Item                             1P macro                 2P macro, port B
================================ ======================== ========================
Clock to read data, 10 fF        5.19 ns                  5.32 ns
With 5% derate                   5.45 ns                  5.59 ns
Capture flop setup               0.35 ns                  0.35 ns
Setup uncertainty and skew       0.20 + 0.15 ns           0.20 + 0.15 ns
Slack in 7.14 ns, before wire    1.0 ns                   0.85 ns
================================ ======================== ========================

The capture register must sit within a few tens of microns of the pins to keep
this slack.

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

The macros ask for long hold times on address and data. A launching scan flop
is too fast for them, so every address and data input needs about one delay
cell.

========================================= ============= =============
Item (ns)                                 Slow          Fast
========================================= ============= =============
Macro hold on A_DIN and A_ADDR            0.85          0.30 to 0.34
Hold uncertainty                          0.05          0.05
Skew allowance                            0.15          0.15
Required arrival after the clock          1.05          0.54
Clock to Q of ``sg13g2_sdfrbp_1``, 10 fF  0.35 to 0.38  0.16 to 0.17
Delay still to add                        0.70          0.38
``sg13g2_dlygate4sd3_1`` into 8 fF        0.63 to 0.65  0.29 to 0.30
========================================= ============= =============

One delay cell and the wire nearly close both corners, and the repair adds a
second where the real skew is worse. The enables (MEN, WEN, REN) need about
0.38 ns of hold at the slow corner and 0.18 ns at the fast one. The hold repair
aims at 0.1 ns of margin into the macros, because their hold tables change by a
factor of two across the slew range. At 43 timed inputs a port, about 690 inputs
over the functional and BIST ports of the eight macros, one and a half delay
cells each come to about 17,000 um2, of which about 8,400 um2 fall in the band.
With a delay cell in front, the enable path still meets setup easily (0.38 +
0.65 + 0.85 ns of setup on MEN, plus uncertainty and skew, about 2.3 ns).

Port budgets
~~~~~~~~~~~~

Port delays are measured, as the sign-off does, from the mean arrival of the
clock at the layout's registers, so the insertion delay of each tree drops out
and each port register's offset from that mean counts against its budget.
Every output drives 10 pF. The output pad takes about 4.3 ns into 10 pF at the
slow corner (4.27 ns rising, 4.05 ns falling) and 1.5 to 1.8 ns at the fast
corner. The input pad is asymmetric, 0.13 ns rising and 0.81 to 0.93 ns falling
at the slow corner for a 0.5 ns edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Specification
     - Budget
     - Path estimate
     - Margin
   * - ``fe_l*``, setup
     - valid 11.4 ns after the ``fe_clk`` edge
     - 28.57 - 11.4 - 0.9 = 16.3 ns
     - pad 0.93, wire 0.1, setup 0.35
     - about 14.8 ns
   * - ``fe_l*``, hold (fast)
     - held 2 ns
     - 2.0 ns less 0.05
     - pad 0.05, flop hold -0.1
     - about 2 ns
   * - ``spi_mosi``, ``spi_cs_n``, setup or recovery
     - valid 45 ns after the falling SCLK edge, sampled at the rising edge
     - 50 - 45 - 3 = 2 ns
     - pad 0.93, wire 0.1, setup 0.35
     - about 0.6 ns
   * - ``spi_mosi``, ``spi_cs_n``, hold (fast)
     - held until the falling SCLK edge
     - 50 ns, half a period, less 0.05 ns uncertainty
     - pad 0.05, flop hold -0.1
     - about 50 ns
   * - ``spi_miso``
     - 40 ns output delay
     - 100 - 40 - 3 = 57 ns
     - 0.38 + 0.3 + 4.27 = 5.0, 5.2 with derate
     - about 52 ns
   * - ``pps``, ``epoch_irq``
     - 12.9 ns output delay
     - 28.57 - 12.9 - 0.9 = 14.8 ns
     - 0.38 + 1.0 + 4.27 = 5.7, 6.0 with derate
     - about 8.8 ns
   * - ``mbist_done``, ``mbist_fail``
     - bounded to one core period
     - 7.14 ns
     - as ``pps``, 6.0
     - about 1.1 ns
   * - ``scan_in``, ``scan_out`` (``shift``)
     - 10 ns at 20 MHz
     - 50 - 10 - 0.2 = 39.8 ns
     - as ``pps``, 6.0
     - about 34 ns

The path estimates take about 1 ns for a buffered route of up to 1.5 mm, so
the ``pps`` and ``epoch_irq`` registers can stay beside the epoch timer. The
BIST status registers keep about 1.1 ns with the same route, so they must not
be placed farther than 1.5 mm from their pads. The SPI inputs have little hold
margin because their minimum input delay is 0, so the hold repair adds a delay
cell wherever the capture register lies late on the SPI tree.

Test
----

Every flop except the spare flops is a scan flop on one of four chains,
balanced to within one flop and stitched by placement from ``scan_in[i]`` to
``scan_out[i]``. A lockup latch is placed wherever a chain passes from one clock
tree to another. At about 10,300 flops (8 lanes) a chain holds about 2,570, so a
full load takes about 129 us at 20 MHz. A scan shift simulation through every
chain runs on the final netlist.

Memory BIST runs March C- (the march test algorithm of section 3 of the paper on
online March BIST of RFID transponder memory) on each macro through its BIST
port at core speed, with one engine a macro, with a background of alternating
ones and zeros and then of all zeros. Each engine compacts its read data in a
MISR-NOT register, with an inverter in the main feedback after the last stage
(x^32 + x^22 + x^2 + x + 1), as in section 3 of *Dependable Testing of
Compactor MISR: an Imperceptible Problem?* (Hlawiczka and Kopec). Before any
signature is trusted, each register is stepped 64 times from zero with no input
and compared with its known self-test signature. The BIST controller holds the
filter and the dump writer in reset from one sample period before the BIST
enables rise until after they fall, because the macros' BIST enables may change
only with the macro idle for a cycle on each side. A run takes about 5,400 core
cycles (39 us). The BIST simulation runs on the final netlist with the lanes running
when it starts, and with a faulty bit in each macro's model.

Checklist figures
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured by
   * - antennas, density after fill, DRC, LVS, static drop
     - sign-off command
   * - antennas on the final GDS, with the gates inside the pads and SRAMs
     - the kit's antenna deck (``make antenna-gds``), once per release
   * - setup and hold in every mode and corner, port budgets, slew, capacitance, fanout
     - sign-off command
   * - utilization at RTL freeze
     - project script
   * - decap in every row gap that fits ``sg13g2_decap_4``
     - project script
   * - distance from every core point to a spare-cell group
     - project script
   * - seal ring in the GDS
     - project script
   * - scan chain balance, scan shift simulation
     - project script
   * - ``clk_core`` skew and insertion delay
     - project script
   * - filter cycles at 8, 10 and 12 lanes
     - testbench workload run, and a project test at 8 and 12 lanes

Every checklist figure must hold for the final GDS. Four of them are read from
the final DEF, which names the cells and nets that they need, and they hold for
the GDS because the same ``make checklist`` run matches the GDS to the DEF.
That check finds every DEF component exactly once in the GDS top cell, with the
same cell, location and orientation, and every via of the DEF's wiring at its
location. Beside them the GDS may hold only what the merge adds: one
``sealring`` cell at the origin, and the fill cells (``fill_metal2_1000`` and
the like, and ``fill_activ_gatpoly``), which must draw on the fill datatype
alone. The check compares cell names and places, not the drawing inside a cell
or the wires between vias. Those are held to the database by the sign-off
command, whose DRC and LVS compare the GDS with it before they run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reads
     - How it holds for the GDS
   * - no antenna violations
     - DEF and GDS
     - the sign-off command reads the DEF, whose pad pins have no gate area,
       and the kit's antenna deck reads the GDS itself
   * - fill density in every window
     - GDS
     - measured on it
   * - decap in every row gap that fits ``sg13g2_decap_4``
     - DEF
     - every decap and filler cell is matched, and the fill cells hold fill
       shapes only
   * - spare-cell groups within 200 um of any core point
     - DEF
     - every spare cell is matched, and LVS holds their tied inputs
   * - seal ring in place
     - GDS
     - measured on it
   * - scan chain balance
     - DEF
     - every scan flop and lockup latch is matched, and LVS holds the chain
       wiring
   * - DRC and LVS clean
     - GDS, and the database for LVS
     - measured on it

On the final layout (``make gds``, then ``make checklist``) the check matched
141,588 of 141,588 components and 542,108 of 542,108 vias, and found one seal
ring and 1,234,966 fill references of 19 fill cells beside them. Its self-test
in ``make checklist-self-test`` fails a copy of the DEF with one cell moved by a
site and a bond pad removed, and a copy of the GDS with a macro turned, a via
removed, an unnamed cell added and a metal shape in a fill cell.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views`` and
reads each one back with a tool other than its writer. ``make signoff`` builds
them as well. The layout tool writes every view except the GDS, from the
final database, each step a stage that reruns only when its inputs change.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Read back by, and checked for
   * - ``vtl_chip.gds``
     - the GDS stage's output, with seal ring and fill
     - KLayout: one top cell ``vtl_chip``, outline and seal ring cell equal
       to the die
   * - ``vtl_chip.v``
     - netlist for simulation, with scan, tie and spare cells, without supply
       pins
     - OpenROAD on the kit's LEF: links, and holds every cell of the final
       layout except those left out
   * - ``vtl_chip.pg.v``
     - netlist for LVS, with supply pins
     - OpenROAD on the kit's LEF: links, every cell as above, every supply
       pin on a supply port of its kind
   * - ``vtl_chip.lef``
     - abstract of the die, whose pins are the 56 bond pads
     - OpenROAD: die size, and a pin shape of the right port over every bond
       pad of the final layout
   * - ``vtl_chip_<corner>.lib``
     - timing model of the ``func`` mode at each corner
     - OpenSTA: ports as in the abstract, an arc for each port, and every
       clock-to-output delay and least period falling from slow to fast
   * - ``vtl_chip_<corner>.spef``
     - parasitics of the routed layout
     - OpenSTA with the simulation netlist: every net that has a load
       annotated, and the timing of ``func``
   * - ``vtl_chip_<mode>.sdc``
     - constraints of ``func``, ``shift`` and ``mbist`` as read after the
       clock trees, with propagated clocks
     - OpenSTA with the simulation netlist: every name matched and every
       clock propagated

The simulation netlist leaves out the cells that have no function: core
fillers, decap, antenna diodes, and the pad ring's fillers, corners and bond
pads. The LVS netlist keeps every cell that holds devices and leaves out only
the core fillers, which are empty in the kit's CDL, and the bond pads, which are
metal alone. Antenna diodes and bond pads therefore appear in the SPEF but not in
the simulation netlist, and the SPEF read-back allows exactly those names to be
missing.

Each timing model is written in a session with only its corner loaded, because
with several corners loaded every model gets the slow corner's clock-to-output
delays. The models are written from a copy of the constraints without driving
cells, which the model would count into every arc. Note that the model leaves
out every exception with ``-through`` or ``-to``, so ``mbist_done``,
``mbist_fail`` and ``scan_out`` carry plain clock-to-output arcs instead of
their bound of one core period. ``test_mode`` and ``scan_en`` have no arc,
since ``func`` holds them by case analysis.

The layout is extracted once with the flow's rules, and each corner's SPEF scales
that extraction's capacitance as sign-off does, by 1.12 at the slow corner and by
0.88 at the fast corner. The scale is written into the file's capacitance unit,
because the router has no command that scales an extraction. Sign-off extracts the
layout again with the kit's rules, so slack on these files comes close to sign-off's
but is not the same.

The ``make views`` run on the current final layout wrote and read back all 13
views in 89 s from an empty folder, and takes 5 s when nothing has changed. With
the scaled files its read-back found the worst ``func`` setup slack at 0.618 ns
on the slow corner and the worst hold slack at 0.089 ns on the fast corner,
against 0.656 and 0.091 ns in the whole sign-off on the frozen outline.

``make views-self-test`` feeds the readers five bad copies and passes only if
each fails for its own fault: an abstract with the ``pps`` pin shape removed, an
abstract cut off in the middle, a SPEF with one net removed, an SDC that names a
port that does not exist, and a fast model that holds the slow corner's delays.
