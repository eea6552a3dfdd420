Integration notes
=================

Lherzolite-VTL sits on the receiver board between the RF front end, which sends
2-bit samples of L1 and L2 on its own 35 MHz forwarded clock, and a host
processor, which configures the chip and reads its measurements over a 10 MHz
SPI slave. The chip needs a free-running 140 MHz core clock, a 1.2 V core
supply and a 3.3 V I/O supply, and it drives a 1PPS output and an epoch
interrupt back to the host. It is one flat IHP SG13G2 die of 2,291 um a side
with 56 pads.

The position and bond-pad coordinates of every pad are in *Pinout*, and what
each port and register does is in *Lherzolite-VTL interface*. These notes give
what you need to place the chip on a board or to use its views, with the
figures of its last sign-off run.

The chip is not signed off. Unless a table names another source, every measured
figure below comes from *Release 1.1 sign-off (revision B)* in the run records,
which measured both revisions. Revision A's figures there equal those of release
1.0.1, and revision B's equal them wherever a table gives no figure of its own.
The items that keep the chip open are listed at the end. Revision C is release
2.0, and its figures, from *Release 2.0 sign-off (revision C)*, are given where
it differs from revision B: its power and static drop, its clock tree and its
scan chains. How a board or a tester tells the two apart is given in "Telling
the revisions apart".

Supplies and pads
-----------------

Each side holds 14 pads. The core supply pads are spread over all four sides,
and I/O supply pads fill the positions that no signal or core supply needs.

======= =========================================================== ===== ===== ======= =======
Side    Signal pads                                                 VDD   VSS   IOVDD   IOVSS
======= =========================================================== ===== ===== ======= =======
North   ``clk_core``, ``rst_n``                                     2     2     4       4
West    ``fe_clk``, ``fe_l1_i[1:0]``, ``fe_l1_q[1:0]``,             2     2     1       0
        ``fe_l2_i[1:0]``, ``fe_l2_q[1:0]``
East    ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,     1     1     2       2
        ``pps``, ``epoch_irq``, ``mbist_done``, ``mbist_fail``
South   ``test_mode``, ``scan_en``, ``mbist_en``, ``scan_in[3:0]``, 1     1     0       1
        ``scan_out[3:0]``
Total   30                                                          6     6     7       7
======= =========================================================== ===== ===== ======= =======

======== ========= ================= ================ ==================
Supply   Nominal   Slow (125 C)      Typical (25 C)   Fast (-40 C)
======== ========= ================= ================ ==================
VDD      1.2 V     1.08 V            1.20 V           1.32 V
IOVDD    3.3 V     3.0 V             3.3 V            3.6 V
======== ========= ================= ================ ==================

The chip is timed at these three corners. The pad ring carries all four rails
round the die, so the west side takes its IOVSS and the south side its IOVDD
from the neighbouring sides. Connect every supply pad, because the static drop
below assumes all six VDD and all six VSS pads as sources.

Inputs are the kit's ``sg13g2_IOPadIn`` cells and expect IOVDD levels. Outputs
are ``sg13g2_IOPadOut16mA`` cells, which are never tristated. Tie
``test_mode``, ``scan_en`` and ``mbist_en`` low on a board that does not use
the test modes.

Power and static drop
---------------------

Power and drop are judged over one filter epoch of the testbench's workload run
at eight lanes, in which every lane tracks and the filter runs its cycle. The
run prints that window as the figures ``track_start_ns`` and ``track_end_ns``
(3,999,920 and 4,999,800 ns, the epoch from 4.000 to 5.000 ms). Power is taken
in the ``func`` mode at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit (specification)
     - Run
   * - Power over the tracking epoch (estimate)
     - 16.03 mW (revision B 30.23 mW)
     -
     - Release 2.0 sign-off
   * - Of which the clock network
     - 5.47 mW (revision B 9.89 mW)
     -
     - Release 2.0 sign-off
   * - Of which the eight SRAM macros (estimate)
     - 0.23 mW
     -
     - Release 2.0 sign-off
   * - Of which the pad cells
     - 0.10 mW
     -
     - Release 2.0 sign-off
   * - Power over the whole workload run, set-up included (estimate), revision A
     - 26.1 mW
     -
     - Whole sign-off with every bench run passing
   * - Static drop on VDD at the tracking epoch's power (estimate)
     - 0.167% (2.00 mV); revision B 0.156%
     - 1.6%
     - Release 2.0 sign-off
   * - Static drop on VSS at the tracking epoch's power (estimate)
     - 0.098% (1.17 mV); revision B 0.215%
     - 1.6%
     - Release 2.0 sign-off
   * - Largest static drop at 1.25 times the tracking epoch's power (estimate)
     - 0.208% on VDD; revision B 0.269% on VSS
     - 2%
     - Release 2.0 sign-off

Both power figures and the drop are estimates, because the macros' share rests
on the kit's SRAM Liberty (see SRAM models below) and because the activity comes
from a simulation without cell delays, which leaves glitch power out. The drop
analysis is static and takes the VDD and VSS pads as ideal sources at their
TopMetal2 pins. It leaves out the package, the bond wires, the pads' own
current and the I/O rails. No IOVDD current and no dynamic drop have been
computed.

Clocks
------

The three functional clocks are mutually asynchronous, and every crossing
between them passes a synchronizer or a handshake with held data.

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Pad
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``clk_core``
     - ``clk_core``, north
     - 140 MHz (7.1428 ns)
     - 0.2 ns
     - 0.05 ns
     - board oscillator
   * - ``clk_smp``
     - ``fe_clk``, west
     - 35 MHz (28.5714 ns)
     - 0.9 ns
     - 0.05 ns
     - RF front end, forwarded with the samples
   * - ``clk_spi``
     - ``spi_sclk``, east
     - 10 MHz at most (100 ns)
     - 3.0 ns
     - 0.05 ns
     - host, SPI mode 0, idle low
   * - ``clk_scan`` (``shift`` mode)
     - ``clk_core``, north
     - 20 MHz (50 ns)
     - 0.2 ns
     - 0.05 ns
     - tester

Every clock is constrained with a 50% duty cycle, and the sign-off's
pulse-width check passed with 2.51 ns to spare on ``clk_core`` at the slow
corner. No other duty cycle was timed. The specification gives no separate
jitter figure, so the setup uncertainty is the whole allowance for the board
clock's jitter and for margin. The clock pads are timed for board edges of
0.3 ns between 20 and 80%, and every other input for 0.5 ns. Slower edges were
not timed.

Because the host changes ``spi_mosi`` and ``spi_cs_n`` up to 45 ns after the
falling SCLK edge, the low phase of ``spi_sclk`` must last at least 50 ns.

``clk_core`` must run whenever the chip is powered, including during the chip
reset. ``fe_clk`` must run during the chip reset and whenever the lanes or the
epoch timer are expected to work. If it stops, the epoch timer and the lanes
stop with it, no filter cycle starts, and a host reset completes without the
sample domain after 255 core cycles. A lane reset made while ``fe_clk`` is stopped
still resets the lanes, and they leave the reset through their synchronizer once
``fe_clk`` runs again. ``spi_sclk`` runs only inside a frame.

Port delays count from each clock's edge at its pad, so the insertion delay of
the clock tree is inside the chip's budget. The table gives the trees as the
checklist measured them on the final layout at the head of the repository, for
reference.

========================== ============= ============= =============
Clock tree insertion       Slow          Typical       Fast
========================== ============= ============= =============
``clk_core``               1.468 ns      1.031 ns      0.768 ns
``clk_smp``                2.100 ns      1.360 ns      0.923 ns
``clk_spi``                0.923 ns      0.598 ns      0.409 ns
``clk_scan`` (``shift``)   3.230 ns      2.142 ns      1.512 ns
========================== ============= ============= =============

The ``clk_core`` tree meets the plan's target of 1.5 ns of insertion delay at
the slow corner and misses its 150 ps of skew, with 162 ps and 1.468 ns (run
record *Core clock tree built from the pad*). Release 2.0 had 242 ps and
1.634 ns, and release 1.1 met both targets with 128 ps and 1.476 ns.

Reset sequence
--------------

The chip has no power-on reset of its own. Hold ``rst_n`` low while the
supplies ramp and until ``clk_core`` and ``fe_clk`` run, and then for at least
60 ns more with both clocks running. For functional use, ``test_mode``,
``scan_en`` and ``mbist_en`` must be low during the reset and ``spi_cs_n`` must
be high. The SPI frame logic is released by the fall of ``spi_cs_n``, which is
timed against ``spi_sclk``, and not by the rise of ``rst_n``, so keep
``spi_cs_n`` high while ``rst_n`` rises.

After ``rst_n`` rises, give ``clk_core`` at least eight periods and ``fe_clk``
at least four before you use the chip, because the core domain is released at
the sixth core clock edge. An SPI frame may start at once, because the frame
logic takes its first request at the 16th SCLK edge. A rise of ``mbist_en``
while the reset is released starts a BIST run, so keep it low unless you want
one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Minimum length
     - Clocks needed
   * - chip
     - ``rst_n`` low
     - 60 ns
     - ``clk_core`` and ``fe_clk`` running
   * - lane
     - CTRL.LANE_RST written 1, then 0
     - one register write
     - ``clk_core``, and ``fe_clk`` or the 255-cycle time-out
   * - filter
     - CTRL.FILT_RST written 1, then 0
     - one register write
     - ``clk_core``, and ``fe_clk`` or the 255-cycle time-out
   * - SPI frame
     - ``spi_cs_n`` high
     - 100 ns
     - none

A host reset holds its logic in reset for at least 16 sample clocks and for as
long as its CTRL bit is 1. STATUS[0] or STATUS[1] stays high until the release
is complete, so poll it before you use the lanes or the filter again. What each
reset clears and keeps is in *Lherzolite-VTL interface*, section "Resets".

Change ``test_mode`` and ``scan_en`` only while ``rst_n`` is low, and apply a
chip reset after you leave the scan shift mode.

Port timing
-----------

The port budgets below are the specification's, as the SDC of each mode and the
sign-off limits give them. Every output is timed into 10 pF. The slack is the
worst over the port group, read from the sign-off's timing reports, with the
corner at which it occurs. The ``mbist`` mode gives the same figures as
``func``.

.. list-table:: Functional and memory BIST modes
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Delay, max and min
     - Worst setup or recovery slack
     - Worst hold or removal slack
   * - ``fe_l1_*``, ``fe_l2_*``
     - ``clk_smp`` rise
     - input 11.4 and 2.0 ns
     - 15.93 ns (slow)
     - 0.95 ns (slow)
   * - ``spi_mosi``
     - ``clk_spi`` fall
     - input 45.0 and 0 ns
     - 1.13 ns (slow)
     - 49.48 ns (slow)
   * - ``spi_cs_n``
     - ``clk_spi`` fall
     - input 45.0 and 0 ns, timed as recovery and removal
     - 0.68 ns (slow)
     - 50.38 ns (fast)
   * - ``spi_miso``
     - ``clk_spi`` rise
     - output 40.0 and 0 ns
     - 50.15 ns (slow)
     - 2.15 ns (fast)
   * - ``pps``, ``epoch_irq``
     - ``clk_smp`` rise
     - output 12.9 and 0 ns
     - 6.92 ns (slow)
     - 2.54 ns (fast)
   * - ``mbist_done``, ``mbist_fail``
     - none
     - bounded to 7.1428 ns, hold not checked
     - 1.32 ns (slow)
     - not checked
   * - ``rst_n``
     - none
     - bounded to 7.1428 ns, hold not checked
     - 3.30 ns (slow)
     - not checked
   * - ``mbist_en``
     - none
     - bounded to 7.1428 ns, hold not checked
     - 5.83 ns (slow)
     - not checked
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - none
     - bounded to 7.1428 ns, hold not checked
     - 0.91 ns (slow)
     - not checked

.. list-table:: Scan shift mode
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Delay, max and min
     - Worst setup slack
     - Worst hold slack
   * - ``scan_in[3:0]``
     - ``clk_scan`` rise
     - input 10.0 and 0 ns
     - 36.40 ns (slow)
     - 0.22 ns (fast)
   * - ``scan_out[3:0]``
     - ``clk_scan`` rise
     - output 10.0 and 0 ns
     - 30.87 ns (slow)
     - 2.24 ns (fast)
   * - every functional pad
     - none
     - bounded to 7.1428 ns, hold not checked
     - 1.27 ns (slow, ``epoch_irq``)
     - not checked

The BIST status pads hold their level once a run ends, so read them at rest. In
the functional modes ``scan_out[3:0]`` show the last flop of each chain and
toggle with the logic, so leave them unconnected or ignore them. The sign-off
also holds the port registers of each clock close to the tree's mean arrival.
The worst offset was 82 ps on ``clk_smp`` against 0.857 ns, 6 ps on
``clk_spi`` against 3 ns, and 0.805 ns on ``clk_scan`` against 1.5 ns, all at the
slow corner.

Output edges at 10 pF
---------------------

The 10 pF load lies above the pad pin's own capacitance limit in the kit's
Liberty (2.1, 4.2 and 6.5 pF at the slow, typical and fast corners), but within
its delay and transition tables, which reach 15 pF at every corner. The
sign-off holds the load to that table range. The table below gives the edge
that the board sees, read from the kit's Liberty of ``sg13g2_IOPadOut16mA`` for
a sharp input edge (the 0.02 ns row), linear between its 9 and 12 pF points.
These are the kit's figures, not a measurement of the layout.

======== ============ ============ ================ ================
Corner   Rise delay   Fall delay   Rise transition  Fall transition
======== ============ ============ ================ ================
slow     4.24 ns      4.05 ns      3.75 ns          3.55 ns
typical  2.58 ns      2.25 ns      2.45 ns          2.26 ns
fast     1.81 ns      1.49 ns      1.73 ns          1.61 ns
======== ============ ============ ================ ================

A heavier load slows the outputs (about 5.1 ns of delay and 5.4 ns of edge
into 15 pF at the slow corner) and takes slack from ``spi_miso``, ``pps`` and
``epoch_irq``. Beyond 15 pF the tables give no figure.

Scan
----

Every flop except the spare flops sits on one of four chains, stitched by
placement from ``scan_in[i]`` to ``scan_out[i]``. A lockup latch joins two flops
wherever a chain passes from one clock tree to another. The layout writes the
order of every chain to ``scan_chains.txt`` in its build folder. The table
gives revision C's chains (release 2.0).

======= ======= ===============
Chain   Flops   Lockup latches
======= ======= ===============
0       2,579   0
1       2,579   1
2       2,578   0
3       2,578   1
======= ======= ===============

=============================== ===================================================
Pin                             Value during shift
=============================== ===================================================
``test_mode``                   1
``scan_en``                     1
``mbist_en``                    0
``spi_cs_n``                    0, because it clears the SPI frame logic in every mode
``rst_n``                       low while you enter the mode, then high
``clk_core``                    shift clock, 20 MHz
``fe_clk``, ``spi_sclk``        held still (the test clock muxes take every domain
                                to ``clk_core``)
=============================== ===================================================

To shift, hold ``rst_n`` low, set the pins as above, release ``rst_n`` and
clock ``clk_core`` at 20 MHz. Drive ``scan_in`` within 10 ns after each rising
edge, and sample ``scan_out`` between 40 ns after a rising edge and the next
rising edge. A chain returns its input after 2,579 clocks at most (2,577 in
revisions A and B), so a full load takes about 129 us. Apply a chip reset after you leave the mode.

The scan shift simulation of the final netlist passed on every chain, with
2,835 or 2,836 bits compared on each and every clock gate passing the shift
clock through its test enable. No capture mode is constrained or simulated, and
no test patterns have been generated, so only shifting is covered.

Memory BIST
-----------

A BIST run tests all eight SRAM macros at core speed with March C-. Start it
with ``test_mode`` and ``scan_en`` low, ``clk_core`` at 140 MHz and ``rst_n``
high:

1. If the filter runs, clear CTRL.FILT_RUN and wait for STATUS[2] to fall.
2. Raise ``mbist_en``. It is synchronized into ``clk_core``, and its rise
   starts a run. A rise that reaches the controller while a run is under way
   is ignored (*Lherzolite-VTL interface*, section "Memory BIST").
3. Wait for ``mbist_done``. The specification's bound is 20,000 core cycles.
4. Read ``mbist_fail`` at the pad, or the MBIST register (0x08) over SPI.
5. Lower ``mbist_en``. The result holds until the next run or chip reset.

A run overwrites every word of every macro and leaves 0 in each, so load the
memories again before functional use. During the run the filter is held in
reset (STATUS[1] is high), a read of a memory window returns 0 and a write to
it is lost.

.. list-table::
   :header-rows: 1

   * - Result
     - ``mbist_done``
     - ``mbist_fail``
     - MBIST register
   * - every macro and signature register good
     - 1
     - 0
     - 0x100
   * - macro k fails its March C-
     - 1
     - 1
     - 0x100 with bit k set
   * - the signature register of engine k fails its own check
     - 1
     - 1
     - 0x300 with bit k set

Bit k of MBIST[7:0] stands for ``u_mem_cov0``, ``u_mem_cov1``, ``u_mem_fp0``,
``u_mem_fp1``, ``u_mem_chan``, ``u_mem_filt``, ``u_mem_meas`` and
``u_mem_dump`` for k = 0 to 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Length of a run, from the rise of ``mbist_en`` to ``mbist_done``
     - 5,242 core cycles (37.4 us)
     - BIST fault test and BIST simulation of the delivered netlist, release 1.0 sign-off
   * - Register value with a stuck bit in macro k
     - 0x100 with bit k set, for every k
     - BIST fault test, release 1.0 sign-off
   * - Register value with a stuck signature bit in engine k
     - 0x300 with bit k set, for every k
     - BIST fault test, release 1.0 sign-off

Host access and the epoch interrupt
-----------------------------------

The host reaches every register and the three host memory windows with 64-bit
SPI frames in mode 0, most significant bit first. Keep ``spi_cs_n`` high for at
least 100 ns between frames and let it fall at least 50 ns before the first
rising SCLK edge. A frame takes 6.4 us at 10 MHz. The frame format, the address
map and every register are in *Lherzolite-VTL interface*, sections "SPI
frame", "Address map" and "Registers".

With CTRL.IRQ_EN set, ``epoch_irq`` is high for the first 64 sample clocks
(1.83 us) of every 1 ms filter epoch, so take its rising edge. With CTRL.PPS_EN
set, ``pps`` is high for 100 us once a second. A short bring-up runs as follows:

1. Release the chip reset and read ID (0x00), which returns 0x564C5401 on
   revision A and 0x564C5402 on revisions B and C.
2. Run memory BIST now if you want it, because it clears every macro.
3. Write the lane records and the filter constants as *Filter sequencer*,
   section "Host setup", describes.
4. Write LANE_BAND, then LANE_EN. With eight lanes, bits 8 to 11 have no effect.
5. Write CTRL = 0x19 to set FILT_RUN, PPS_EN and IRQ_EN.
6. On each ``epoch_irq``, read MEAS_PUB, then the words you need from the
   published half, then MEAS_PUB again. The set is consistent when both reads
   give the same epoch. One epoch leaves time for about 150 words.

The measurements carry each lane's code phase at its code epoch but not its
carrier phase, which the dump records hold and the measurement half has no
room for at twelve lanes.

Telling the revisions apart
---------------------------

Revision B differs from revision A (release 1.0.1) only in ID and in
STATUS[6], as *Lherzolite-VTL interface*, section "Revisions", gives. Host
software that must run on both reads ID once after each chip reset, before it
sets CTRL.FILT_RUN, and keeps the result. Revision A reads 0x564C5401 and
revision B 0x564C5402.

In both revisions a half ready that arrives while a filter cycle runs is
dropped, and its epoch gets no filter cycle. This happens only when the core
clock runs slow enough, or stops long enough, for a cycle to outlast an epoch.
How you detect it depends on the revision:

* With revision A the loss shows only in MEAS_PUB. Keep the epoch of the last
  publication that you read, and treat a step of more than one to the next
  publication, counted modulo 65,536, as lost epochs.
* With revision B, poll STATUS[6], which stays set from the first loss on. To
  count losses again you clear it with a filter reset (CTRL.FILT_RST written 1
  and then 0). Note that the filter reset also clears MEAS_PUB and makes the
  next filter cycle initialize the filter again.

Revision C (release 2.0) has revision B's programming model and
reads the same ID, so host software treats it as revision B and no register
tells the two apart. They differ only outside the programming model:

* A tester tells them apart by the lengths of the scan chains. Revision B keeps
  release 1.0.1's four chains of 2,577 flops. Revision C's chains 0 to 3 hold
  2,579, 2,579, 2,578 and 2,578 flops (``scripts/check_chains.py`` on the final
  layout of release 2.0).
* A board tells them apart by the core supply current over the tracking epoch,
  which is lower in revision C because its idle core-clock logic is gated. At the
  typical corner the sign-off puts the core power at 16.03 mW in revision C and
  30.23 mW in revision B, about 13 mA and 25 mA at 1.2 V.
* A BIST run starts two core cycles later in revision C, because the start
  request and the enable of the BIST clock gates each take a register stage
  before the first gated edge reaches the controller. ``mbist_done`` rises two
  core cycles later for the same rise of ``mbist_en``, within the same bound of
  20,000 core cycles, and no host access can see the difference.

SRAM models
-----------

The eight macros are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (seven) and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (one). The project uses the kit's own
views of them and no model of its own.

.. list-table::
   :header-rows: 1

   * - Kit view
     - Used for
     - What it leaves out
   * - Behavioural Verilog (the 1P core model and the ideal 2P core model)
     - every RTL and netlist simulation, the scan, reset and BIST simulations
     - timing, and any effect of a write and a read of one word on the two
       ports of the 2P macro in the same moment
   * - Liberty at the slow, typical and fast corners
     - timing and power
     - the fast view is characterized at -55 C, the cells' fast corner at
       -40 C, and the power view gives one energy per access and no leakage
   * - LEF
     - placement, routing and the static drop
     - the inside of the macro beyond its pins and blockages
   * - GDS
     - the chip's GDS
     - DRC and LVS take it as a black box

Every power and drop figure in these notes is therefore an estimate. Timing
through the macros rests on their Liberty. The chip's worst hold slack, 0.091 ns
at the fast corner into ``A_ADDR`` of ``u_mem_dump``, uses the -55 C view and is
an estimate for the -40 C corner.

Hand-off views
--------------

``make views`` writes every view from the final layout into ``build/views/``,
and reads each one back with a tool other than its writer. It runs ``make
pinout`` first, which writes the pinout beside them. How each view is written
and checked is in the plan, section "Hand-off views". No figure in these notes
comes from the views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents and use
   * - GDS
     - ``vtl_chip.gds``
     - the whole die with seal ring and metal fill, for mask making or for
       merging into a larger layout
   * - Simulation netlist
     - ``vtl_chip.v``
     - gate-level Verilog with the spare, scan and tie cells, without supply
       pins and without fill, decap, antenna diodes, pad-ring fillers, corners
       and bond pads, for gate-level simulation and equivalence
   * - LVS netlist
     - ``vtl_chip.pg.v``
     - gate-level Verilog with supply pins and every cell that holds devices,
       for LVS against the GDS
   * - LEF
     - ``vtl_chip.lef``
     - an abstract of the die with its bond pads as pins, for the package
       or a higher level
   * - Liberty
     - ``vtl_chip_<corner>.lib``
     - timing of every port in the ``func`` mode, one file for each of the
       slow, typical and fast corners, for board-level or higher-level timing
   * - SPEF
     - ``vtl_chip_<corner>.spef``
     - the parasitics of the routed layout at each corner, for timing the
       netlist
   * - SDC
     - ``vtl_chip_<mode>.sdc``
     - the constraints of ``func``, ``shift`` and ``mbist`` as read on the final
       layout, with propagated clocks
   * - Pinout
     - ``vtl_chip_pinout.csv``
     - every pad with its side, position, cell, net and bond-pad centre, as in
       *Pinout*

Two points matter when you time the board from these views. Each SPEF file
scales one extraction's capacitance to its corner as sign-off does (1.12 at
slow, 0.88 at fast), but sign-off extracts again with the kit's rules, so slack
that you compute from them comes close to the sign-off's without equalling it. The timing models leave out the
bound of one core period on ``mbist_done``, ``mbist_fail`` and
``scan_out[3:0]`` and give them plain clock-to-output arcs instead.

Antennas
--------

The router protects long nets with ``sg13g2_antennanp`` diodes, and the
sign-off command checks antennas on the routed database. That check leaves out
the pins of the bond pads and output pads, whose LEF gives no gate area, so it
does not judge the nets from the core to the output pads' predrivers. ``make
antenna-gds`` therefore runs the kit's antenna deck (``antenna.drc`` from the
PDK) on the final GDS, where every gate of the pads and SRAMs is drawn, and
``scripts/check_antenna_gds.py`` judges its report.

The check fails on every marker whose net the design's wiring reaches, whether
the gate lies in a standard cell, an SRAM or a pad. A marker on a net that lies
wholly inside a kit cell is listed with its cause and does not fail the check,
because the design cannot change that drawing. A deck run that did not finish,
an unreadable report and a rule that the check does not know fail it as well.
The deck takes 25 to 30 minutes, almost all of it on one core whatever thread
count it is given. Nothing in ``make signoff`` runs beside it, so it would add
its whole time to that run, and it is run once before each release instead.

The kit's deck takes a net as protected once any layer joins a diffusion to it,
even where only a higher metal joins the driver. ``make antenna-gds-strict``
runs a copy of the deck, made at run time, that counts a diffusion only once
the layer being judged joins it, as the etch of that layer sees the net. A
ratio up to 220 against the limit of 200 may stand there. Note that the ``c2p``
net of every output pad holds 4.5 um2 of source and drain diffusion, which the
``sg13g2_IOPadOut16mA`` cell joins to it on Metal2. Both decks therefore count
the router's wiring on the core-to-pad nets as protected, and the kit's deck
holds these nets to the ratio with a protection diode (20,000). With the 3.66
um2 of predriver gate on such a net, about 73,000 um2 of metal would be needed
to break it.

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers on the design's wiring
     - Markers inside kit cells
     - Wall time
     - Run
   * - The kit's ``antenna.drc``, revision A
     - 0 in 31 rules
     - 0
     - 1,550 s
     - Release 1.0.1 sign-off
   * - Strict copy, revision A
     - 0 in 31 rules
     - 0
     - 1,477 s
     - Release 1.0.1 sign-off
   * - The kit's ``antenna.drc``, revision B
     - 0 in 31 rules
     - 0
     - 1,696 s
     - Release 1.1 sign-off
   * - Strict copy, revision B
     - 0 in 31 rules
     - 0
     - 1,430 s
     - Release 1.1 sign-off
   * - The kit's ``antenna.drc``, revision C
     - 0 in 31 rules
     - 0
     - 1,397 s
     - Release 2.0 sign-off
   * - Strict copy, revision C
     - 0 in 31 rules
     - 0
     - 1,328 s
     - Release 2.0 sign-off

``make antenna-gds-self-test`` (about 40 s) shows the check failing on its bad
cases: a Metal3 plate on the ``pps`` pad's ``c2p`` net in a window clipped
around the pad, wiring joined to a cell's inner net, and broken runs. It also
shows a gate whose driver joins it only on Metal3 passing the kit's deck and
failing the strict copy. Each pair of decks in the table ran side by side with
four threads each, beside ``make signoff``, and used up to 6.5 GB. On revision B
the kit's deck and its strict copy ran one after the other, beside revision B's
sign-off. On revision C they ran side by side with two threads each, beside
``make signoff``.

Open items
----------

The first row binds at a release, and the second keeps the release run open.
The sign-off's pending list (``signoff/pending``) holds every item that is
still open, with its latest figure. The other rows were not run or lie outside
what the sign-off checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Mutants caught by the chip testbench alone, over all modules
     - 24 of 30 (80%) against a bar of 26 (85%), which binds at a release.
       With the macro pin bench 26 of 30 are caught and the bar is met. In
       control logic 17 of 20 are caught against 14. The chip testbench may
       not reach inside the design, where the two pin-level mutants show. The
       survivors and the input each would need are in the run records
     - Release 1.1 and 2.0 sign-offs
   * - ``clk_core`` skew and insertion delay at the slow corner (own check)
     - 242 ps and 1.634 ns in revision C against the plan's 150 ps and 1.5 ns.
       The tree builder hangs the small gated branches of the BIST engines and
       host registers too deep. The layout at the head of the repository has
       162 ps and 1.468 ns
     - Release 2.0 sign-off; head: Core clock tree built from the pad
   * - Routing layer check
     - fails on the 30 signal pads' bond pads. The check counts ports as well
       as wires, as its documentation states, and the chip's ports are its
       bond pads, which lie on TopMetal2 by the kit's pad design. The
       project's own check finds every routed signal wire on Metal1 to Metal5
     - Release 1.1 and 2.0 sign-offs
   * - Scan capture
     - no capture mode constrained or simulated, no test patterns
     - not run
   * - DRC and LVS inside the SRAM and pad cells
     - taken as the kit's black boxes, and 800 markers where a bond pad meets
       its I/O cell are not counted
     - Release 1.1 sign-off
   * - Drop on the I/O rails, package and dynamic drop
     - not analysed
     - not run
   * - Fast-corner timing of the macros
     - the kit's fast SRAM view is at -55 C
     - Release 1.1 sign-off
   * - Crossings inside the 2P macro
     - not seen by the crossing check
     - Release 1.1 sign-off
   * - A dump record 65,536 epochs old whose tag matches again
     - skipped by the filter cycle, as the section *Dump records* of the
       interface document requires. The bench sets the epoch count to 65,534
       on the core, and the sign-off's benches do not drive the case, so its
       coverage and mutants do not count it
     - epoch count wrap test
