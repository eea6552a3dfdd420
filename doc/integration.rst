Integration notes
=================

Lherzolite-VTL sits on the receiver board between the RF front end, which
feeds it samples on a forwarded clock, and a host processor, which reaches it
over SPI. It needs a free-running 140 MHz core clock and its two supplies, and
it drives a 1PPS output and an epoch interrupt back to the host. The pinout
(side and order of every pad) is in the plan, section "Pads". What each port
and register does is in *Lherzolite-VTL interface*.

Supplies and pads
-----------------

======== ======= ============ ================================================
Supply   Pads    Nominal      Corners the chip is timed at
======== ======= ============ ================================================
VDD      6       1.2 V        1.08 V (slow, 125 C), 1.32 V (fast, -40 C)
VSS      6       0 V
IOVDD    7       3.3 V        3.0 V (slow), 3.6 V (fast)
IOVSS    7       0 V
======== ======= ============ ================================================

The core supply pads are spread over all four sides, and the I/O supply pads
fill the positions that no signal needs, so connect every one of them. All
signal pads are the kit's 3.3 V cells. Inputs (``sg13g2_IOPadIn``) expect
IOVDD levels. Outputs (``sg13g2_IOPadOut16mA``) are never tristated and are
timed into 10 pF. That load lies above the pad pin's own capacitance limit of
the kit's Liberty (2.1, 4.2 and 6.5 pF at the slow, typical and fast corners),
but within its delay and transition tables, which reach 15 pF at every corner.
The table below gives the edge that the board sees at 10 pF, read from those
tables for a sharp input edge (linear between their 9 and 12 pF points).

======== ============ ============ ================ ================
Corner   Rise delay   Fall delay   Rise transition  Fall transition
======== ============ ============ ================ ================
slow     4.24 ns      4.05 ns      3.75 ns          3.55 ns
typical  2.58 ns      2.25 ns      2.45 ns          2.26 ns
fast     1.81 ns      1.49 ns      1.73 ns          1.61 ns
======== ============ ============ ================ ================

A heavier load slows the outputs (about 5.1 ns of delay and 5.4 ns of edge into
15 pF at the slow corner), which eats into the budgets of ``spi_miso``, ``pps``
and ``epoch_irq`` given in the plan, section "Port budgets". Beyond 15 pF the
tables give no figure.

Clocks
------

=============== ============= ======================================================
Pad             Frequency     Source and requirements
=============== ============= ======================================================
``clk_core``    140 MHz       board oscillator, asynchronous to the other clocks.
                              It must run whenever the chip is powered and out of
                              reset. In the scan shift mode the tester drives it at
                              20 MHz
``fe_clk``      35 MHz        forwarded by the RF front end with the sample bits,
                              which are valid from 11.4 ns after its rising edge
                              until 2 ns after the next one
``spi_sclk``    10 MHz max    host, SPI mode 0, idle low, runs only inside a frame
=============== ============= ======================================================

``fe_clk`` must run whenever the lanes or the epoch timer are expected to work.
If it stops, the epoch timer and the lanes stop with it, no filter cycle
starts, and a host reset completes without the sample domain after about
255 core cycles.

Reset sequencing
----------------

Hold ``rst_n`` low for at least 60 ns with both supplies up, ``test_mode``,
``scan_en`` and ``mbist_en`` low, and ``clk_core`` and ``fe_clk`` running.
After ``rst_n`` rises, give both clocks at least four periods before you use
the chip. An SPI frame may start at once, because the frame logic is reset by
``spi_cs_n`` and takes its first request at the 16th SCLK edge.

Change ``test_mode`` and ``scan_en`` only while ``rst_n`` is low, and apply a
chip reset after leaving the scan shift mode. The lane and filter resets are
requested through CTRL and never corrupt the SRAMs, so they can be used in
operation (step 9 below).

Bring-up
--------

Addresses are SPI word addresses. ``N_LANES`` is 8, so lanes 0 to 7 exist and
LANE_EN and LANE_BAND bits 8 to 11 have no effect.

1. Release the chip reset as above and read ID (0x000). It must return
   0x564C5401.
2. If you run memory BIST, do it now, because it overwrites every word of every
   macro. Raise ``mbist_en``, wait for ``mbist_done`` (within 20,000 core
   cycles), and read MBIST (0x008). 0x100 means every macro and every signature
   register passed. Lower ``mbist_en``.
3. Load each lane record that you will use into ``u_mem_chan``: words 0 to 10
   of lane n at 0x100 + 21n to 0x100 + 21n + 10 (slot, line-of-sight vector,
   range rate, rate words and scales, discriminator scale, noise weight).
4. Load ``u_mem_filt``: the initial state at 0x200 to 0x215, the process noise
   and initial covariance diagonal at 0x240 to 0x275, and the filter constants
   at 0x2C0 to 0x2CA. Then write 1 to 0x2FF, which makes the first filter cycle
   initialize the covariance and the lane state.
5. Write LANE_BAND (0x004), then LANE_EN (0x003). A newly enabled lane starts
   on the nominal code rate and carrier rate 0, or on rates that you sent
   before with HOST_CODE_RATE (0x010), HOST_CARR_RATE (0x011) and
   HOST_RATE_GO (0x012). Poll STATUS[5] (0x002) before each HOST_RATE_GO.
6. Write CTRL (0x001) = 0x19 to set FILT_RUN, PPS_EN and IRQ_EN. From the next
   epoch on, one filter cycle runs per millisecond.
7. On each ``epoch_irq``, read MEAS_PUB (0x005). When bit 1 is set, read the
   words you need from the published half (0x300 + 128 x bit 0), then read
   MEAS_PUB again. The set is consistent when both reads give the same epoch
   (bits 31:16). A frame takes 6.4 us at 10 MHz, so one epoch allows about 150
   words. At 8 lanes the 96 words of header and lane records take about
   0.63 ms. The layout of a half is in *Filter sequencer*, section "Memory
   layouts".
8. Update the line-of-sight vectors and range rates (words 1 to 4 of each lane
   record) while STATUS[2] is 0, between filter cycles, so that a cycle never
   mixes old and new values of one lane. At 8 lanes a cycle takes about 0.15 ms
   of every millisecond (an estimate from the plan, section "Cycle budget").
   FILT_CYCLES (0x006) gives the measured length of the last cycle.
9. To restart the lanes, write CTRL with LANE_RST set and then cleared, and wait
   for STATUS[0] to fall. To restart the filter, do the same with FILT_RST and
   STATUS[1]. The next filter cycle then initializes from the loaded constants.
   Before running memory BIST in operation, clear FILT_RUN and wait for
   STATUS[2] to fall.

Hand-off views
--------------

``make`` builds every view from a clean checkout with the installed tools, as
the README describes. All of them describe the final routed layout.

============ ==================================================================
View         Use
============ ==================================================================
GDS          the whole die with seal ring and metal fill, for mask making and
             for merging into a reticle or a larger die
LEF          outline, pad pins and blockages of the die, for placing it in a
             package or reusing it as a hard block
Liberty      timing of every port at the slow, typical and fast corners, with
             the clock insertion delays, for board-level or higher-level timing
Netlist      gate-level Verilog with the spare cells, for gate-level
             simulation, equivalence checks, LVS and later metal-only changes
SPEF         parasitics extracted from the routed layout, for timing the netlist
SDC          constraints of the ``func``, ``shift`` and ``mbist`` modes: clocks,
             port budgets, case analysis and the bounds on every crossing
============ ==================================================================

Port budgets in the SDC are taken from the mean clock arrival at the port
registers, so time the board against the Liberty view, which holds the delay
from each clock pad to those registers.
