Lherzolite-VTL interface
========================

Lherzolite-VTL tracks GLONASS FDMA signals on L1 and L2. An RF front end
delivers 2-bit I and Q samples for both bands on its own forwarded clock.
``N_LANES`` correlator lanes (8 in the delivered chip, 8 to 12 by parameter)
integrate the samples against a local carrier and ranging code and dump their
integrators at every code epoch. Between filter epochs a sequencer runs the
navigation filter on those dumps, publishes measurements and sends new NCO rates
back to the lanes. A host configures the chip and reads the measurements over an
SPI slave with 32-bit registers. This document gives everything that can be seen
or driven at the pads, and is the reference for the testbench. The memory
layouts and the filter itself are given in the sequencer document (sections
"Memory layouts" and "Filter cycle").

Ports
-----

Every port is a pad. Inputs are ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``, driving 10 pF. No output is ever tristated.

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Dir
     - Clock
     - Timing at the pad
   * - ``clk_core``
     - N
     - in
     - own
     - 140 MHz (7.1428 ns), core clock
   * - ``rst_n``
     - N
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - ``fe_clk``
     - W
     - in
     - own
     - 35 MHz (28.5714 ns), forwarded sample clock
   * - ``fe_l1_i[1:0]``, ``fe_l1_q[1:0]``, ``fe_l2_i[1:0]``, ``fe_l2_q[1:0]``
     - W
     - in
     - ``fe_clk`` rise
     - valid from 11.4 ns after the edge until 2 ns after the next
   * - ``spi_sclk``
     - E
     - in
     - own
     - 10 MHz maximum, idle low
   * - ``spi_cs_n``
     - E
     - in
     - ``spi_sclk``
     - changes at most 45 ns after a falling SCLK edge
   * - ``spi_mosi``
     - E
     - in
     - ``spi_sclk``
     - changes at most 45 ns after a falling SCLK edge, sampled on the rise
   * - ``spi_miso``
     - E
     - out
     - ``spi_sclk`` rise
     - launched on the rising edge, valid 60 ns after it (40 ns before the next)
   * - ``pps``
     - E
     - out
     - ``fe_clk`` rise
     - registered, valid 12.9 ns before the next rising edge
   * - ``epoch_irq``
     - E
     - out
     - ``fe_clk`` rise
     - registered, valid 12.9 ns before the next rising edge
   * - ``mbist_done``, ``mbist_fail``
     - E
     - out
     - ``clk_core``
     - registered, static status
   * - ``test_mode``, ``scan_en``
     - S
     - in
     - static
     - mode pins, held for the whole mode
   * - ``mbist_en``
     - S
     - in
     - async
     - synchronized into the core clock
   * - ``scan_in[3:0]``
     - S
     - in
     - ``clk_core``
     - scan chain inputs in the shift mode
   * - ``scan_out[3:0]``
     - S
     - out
     - ``clk_core``
     - scan chain outputs, low in functional mode before stitching

The three functional clocks are mutually asynchronous. ``fe_clk`` must run
whenever the lanes or the epoch timer are expected to work, and ``clk_core``
always. ``spi_sclk`` runs only inside a frame.

The front-end bits are sign and magnitude. Bit 1 is the sign (1 is negative)
and bit 0 the magnitude (1 is 3, 0 is 1), so each of I and Q takes the values
-3, -1, +1 and +3.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - What the ports show
   * - functional
     - 0
     - 0
     - 0
     - everything in this document
   * - scan shift
     - 1
     - 1
     - 0
     - every clock is taken from ``clk_core`` and the reset synchronizers are
       bypassed. ``scan_out[i]`` follows ``scan_in[i]`` through chain i. Every other
       output is undefined.
   * - memory BIST
     - 0
     - 0
     - 1
     - as functional, with the sequencer idle and the memories under test (see
       Memory BIST)

Switch ``test_mode`` and ``scan_en`` only while ``rst_n`` is low, and apply a
chip reset after leaving the scan shift mode. Hold ``spi_cs_n`` low in the scan
modes, because it clears the SPI frame logic in every mode.

SPI frame
---------

The SPI slave works in mode 0 (SCLK idle low, data sampled on the rising edge).
A frame is 64 bits, most significant bit first, framed by ``spi_cs_n`` low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 for a write, 0 for a read
   * - 62:58
     - reserved, must be 0. Otherwise the frame makes no access and reads as 0
   * - 57:48
     - word address
   * - 47:32
     - turnaround, ignored
   * - 31:0
     - write data on MOSI, read data on MISO

Number the rising SCLK edges of a frame from 1, counting from the fall of
``spi_cs_n``. Edge k samples MOSI bit 64 - k. The host changes MOSI after each
falling edge and presents bit 63 before the first rising edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``spi_cs_n`` falls
     - the frame logic leaves reset, MISO is 0. The fall must come at least
       50 ns before edge 1
   * - 1 to 16
     - header bits 63 to 48 are sampled
   * - 16
     - a read request is issued to the core
   * - 32
     - MISO is launched with read data bit 31
   * - 32 + j (j = 0 to 31)
     - MISO is launched with read data bit 31 - j, which the host samples at
       edge 33 + j, together with MOSI bit 31 - j
   * - 64
     - a write request is issued, with the data of bits 31 to 0
   * - ``spi_cs_n`` rises
     - the frame logic is cleared and MISO returns to 0. The rise must come after
       the falling edge that follows the last rising edge

MISO is 0 from the fall of ``spi_cs_n`` until edge 32, from edge 64 on,
throughout a write frame and a frame with a nonzero reserved field, and while
``spi_cs_n`` is high. Edges after the 64th have no
effect, so a frame longer than 64 bits makes exactly the access of its first 64.

A frame cut short by ``spi_cs_n`` before edge 64 writes nothing. A read cut short
after edge 16 still reads, and since no register has a read side effect it
changes nothing. ``spi_cs_n`` must stay high for at least 100 ns between frames.

A read returns its data in time for edge 32 at any SCLK frequency up to 10 MHz,
because the sequencer holds a memory for at most 64 core cycles in a row. A write
takes effect before edge 16 of the next frame, so accesses take effect in frame
order and a read returns the data of every earlier write.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Access
   * - 0x000 to 0x0FF
     - registers
     - see below. Unused addresses read 0 and ignore writes
   * - 0x100 to 0x1FF
     - ``u_mem_chan`` word 0 to 255, per-lane state
     - read and write
   * - 0x200 to 0x2FF
     - ``u_mem_filt`` word 0 to 255, filter state, noise and constants
     - read and write
   * - 0x300 to 0x3FF
     - ``u_mem_meas`` word 0 to 255, measurements
     - read only, writes are ignored

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x564C5401 (A), 0x564C5402 (B and C)
     - chip identifier, which gives the revision
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] FILT_RUN, [1] LANE_RST, [2] FILT_RST, [3] PPS_EN, [4] IRQ_EN. Bits 31:5 read 0
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] lane reset active, [1] filter reset active, [2] filter busy, [3] BIST done,
       [4] BIST failed, [5] host rate transfer pending, [6] half ready dropped
       (revisions B and C, 0 in revision A), [31:16] filter epoch of the last completed
       filter cycle
   * - 0x03
     - LANE_EN
     - RW
     - 0
     - [11:0] bit n enables lane n. Bits 31:12 read 0
   * - 0x04
     - LANE_BAND
     - RW
     - 0
     - [11:0] bit n selects the band of lane n (0 L1, 1 L2). Bits 31:12 read 0
   * - 0x05
     - MEAS_PUB
     - RO
     - 0
     - [0] published half of ``u_mem_meas``, [1] valid, [31:16] filter epoch of
       the published half
   * - 0x06
     - FILT_CYCLES
     - RO
     - 0
     - core cycles of the last completed filter cycle
   * - 0x07
     - LANE_SKIP
     - RO
     - 0
     - bit n set when lane n got no update in the last completed filter cycle
   * - 0x08
     - MBIST
     - RO
     - 0
     - [7:0] failing macro, [8] done, [9] a signature register failed its own check
   * - 0x10
     - HOST_CODE_RATE
     - RW
     - 0
     - code NCO rate for the next host rate transfer
   * - 0x11
     - HOST_CARR_RATE
     - RW
     - 0
     - carrier NCO rate for the next host rate transfer
   * - 0x12
     - HOST_RATE_GO
     - WO
     -
     - [3:0] lane index. A write starts a rate transfer of HOST_CODE_RATE and
       HOST_CARR_RATE to that lane. Reads return 0

The bits of MBIST[7:0] and their macros are: 0 ``u_mem_cov0``, 1
``u_mem_cov1``, 2 ``u_mem_fp0``, 3 ``u_mem_fp1``, 4 ``u_mem_chan``, 5
``u_mem_filt``, 6 ``u_mem_meas``, 7 ``u_mem_dump``. STATUS[3] and STATUS[4] are
copies of ``mbist_done`` and ``mbist_fail``.

A write to LANE_EN, LANE_BAND or CTRL that changes a lane bit, PPS_EN or IRQ_EN
sends the new lane control to the sample clock domain at once. With ``clk_core``
at 140 MHz and no other transfer in flight, the lanes load the new enables and
bands at sample clock edge 4 to 6 after SCLK edge 64 of the write, counting the
first sample clock edge after it as edge 1. A transfer in flight delays them by
up to one transfer, about four sample clocks. Bits of lanes at or above N_LANES
are stored and have no effect.

A write of HOST_RATE_GO is ignored when bits 31:4 are not all 0, when the index
is 12 or more, while STATUS[5] shows the previous host transfer still waiting,
and while a host reset is active. STATUS[5] is high from the write of
HOST_RATE_GO until the rate transfer accepts it. An accepted transfer completes
whole, unless a host reset drops it. Poll STATUS[5] before the next one. A transfer
to a lane at or above N_LANES has no effect. Rates sent by the host carry rate
sequence number 0.

Lanes
-----

Each lane works on the band that LANE_BAND selects and runs one sample per
``fe_clk`` cycle while it is enabled. A disabled lane holds its phases, code
state and code-epoch count, and has its clock stopped. After a chip or lane reset
a lane stands at code phase 0, carrier phase 0, half-chip 0 and code-epoch count
0. Enabling a lane (a 0 to 1 change of its LANE_EN bit) restarts its integrators
and applies its pending rates and band, and the lane resumes from the state it
held. The first sample after the enable is still mixed with the band, and stepped
with the rates, that were active before it. A band change of a lane that is
already enabled is held pending with its rates and applied wherever pending rates
are applied (the lane's next code epoch, or the first sample of a filter epoch
that follows one without a code epoch), whether or not new rates have arrived
(see Rates). A lane reset keeps the band that the
lane works on. A lane that is disabled in mid-epoch dumps nothing for the part of the
epoch that it ran.

The arithmetic is exact and is given here so that a model can match every dump
word. For each sample, with register values as they stand before the sample:

* The carrier index is p = ``carr_phase[31:29]``. cos is +2, +1, -1, -2, -2, -1,
  +1, +2 and sin is +1, +2, +2, +1, -1, -2, -2, -1 for p = 0 to 7.
* The band's sample is I and Q in -3, -1, +1, +3. The mixed sample is
  Im = I cos + Q sin and Qm = Q cos - I sin.
* The code chip a(k) of chip k is the sequence with a(0) to a(8) equal to 1 and
  a(k+9) = a(k+4) XOR a(k), repeating every 511 chips. Half-chip h (0 to 1021)
  lies in chip h/2 (rounded down), and a chip value of 0 is +1 and 1 is -1. The
  prompt replica is the chip of half-chip hc, the early replica that of hc + 1
  and the late replica that of hc - 1, both taken modulo 1022.
* The integrators add Im and Qm times the early, prompt and late replicas
  (IE, QE, IP, QP, IL, QL, 24 bits signed, wrapping).
* Then ``carr_phase`` += ``carr_rate`` and ``code_phase`` += ``code_rate``, both
  modulo 2^32, and a carry out of ``code_phase`` advances hc by one, from 1021
  to 0. The rates used here are those active before the sample, so a sample at
  which new rates are applied still advances by the old ones.

The code epoch is the first sample with hc = 0 after hc has wrapped from 1021.
At that sample, before its own product is added, the dump record takes the
integrators, which then restart from that sample's product. A lane with code
rate R thus has a code epoch every 1022 carries, about 1022 x 2^32 / R samples.

Code rates are clamped on application to the range CODE_RATE_MIN to
CODE_RATE_MAX, which is 125,413,045 (two half-chips per chip at 511 kchip/s and
35 Msample/s) minus and plus a sixteenth, with the sixteenth rounded down before
it is subtracted or added: CODE_RATE_MIN is 117,574,730 and CODE_RATE_MAX is
133,251,360. The clamp compares the code rate as an unsigned word, so a word of
2^31 or more is clamped to CODE_RATE_MAX. The carrier rate is a
signed frequency in units of 35 MHz / 2^32, and a signal at +f is wiped off by a
rate of f / 35 MHz x 2^32. After a lane reset the active rates are the nominal
code rate and carrier rate 0, with rate sequence number 0.

Rates
-----

Rates reach a lane by a rate transfer, from the sequencer (one per lane per
filter cycle) or from the host (HOST_RATE_GO). A transfer carries the code rate,
the carrier rate and an 8-bit rate sequence number, which the lane holds as its
pending rates. The lane applies its pending rates at its next code epoch, so the
phase step after the sample that follows the code epoch sample is the first to
use them. Where a lane had no code epoch during
the whole previous filter epoch, it applies them at the first sample of the
filter epoch, so that no rate can stop a lane for good. A second transfer before
the pending rates are applied replaces them whole. While the lanes are in reset
nothing is applied, neither rates nor a band, and an epoch tick that falls inside
the reset counts as no tick. The first tick after the release applies the pending
rates and band of a lane that has had no code epoch since the release.

The sequencer's transfers take priority over the host's. A transfer to a
disabled lane is held pending and applied when the lane is enabled.

Dump records
------------

A lane writes ten words at each code epoch. Words 0 to 5 are sign-extended to
32 bits.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 5
     - IE, QE, IP, QP, IL, QL
   * - 6
     - tag: [31:16] filter epoch count, [15:8] code-epoch count, [7:0] rate
       sequence number
   * - 7
     - [31] band, [30] 1, [29:16] 0, [15:0] sample in epoch (0 to 34,999)
   * - 8
     - ``code_phase`` at the code epoch sample
   * - 9
     - ``carr_phase`` at the code epoch sample

The filter epoch count and the sample in epoch are the epoch timer's at the code
epoch sample. The code-epoch count is 0 after a chip or lane reset and advances
by one at each code epoch, so the first dump after a reset carries 1. A lane that
is disabled and enabled again continues its count from where it stopped.
The rate sequence number is that of the rates that were active during the
integration that the record closes, so it changes in the record after the one
whose code epoch applied new rates.

The dump buffer holds two halves of 128 words. Lane n writes its record to words
h x 128 + n x 10 to h x 128 + n x 10 + 9, where h is bit 0 of the record's filter
epoch count. The dump buffer is not addressable by the host; the sequencer copies
what the host needs into ``u_mem_meas`` as the sequencer document describes.

The dump writer keeps, for each half, a mask of the lanes whose record it has
written since the epoch tick that opened the half's epoch. That tick clears the
mask of the half that the new epoch fills, and the chip reset, a lane reset and
a memory BIST run clear both masks. The half ready carries the mask of the
closing half, and the sequencer uses a lane's record only when its bit is set.
A word that was not written in the closing epoch is therefore never taken as a
record, whatever the buffer held before: random contents after power-up, a
record from before a lane reset or a BIST run, or a record 65,536 epochs old
whose tag matches again.

Epoch timer, interrupt and PPS
------------------------------

The epoch timer counts 35,000 samples per filter epoch (1 ms) and a 16-bit
filter epoch count, from 0 at the release of the chip reset. A lane reset leaves
it running. The pipeline from the front-end pins to the lanes and to the epoch
timer adds a fixed latency of one to four sample clocks, the same for every lane,
every epoch and after every reset.

With CTRL.IRQ_EN set, ``epoch_irq`` is high for the first 64 samples of each
filter epoch. It is high in samples 0 to 63 of an epoch while IRQ_EN is set, so
an enable set inside that window raises it for the rest of the window. With
CTRL.PPS_EN set, ``pps`` is high for 3,500 samples (100 us) once a second,
starting at the sample and the epoch (modulo 1000) given by the last PPS phase
transfer, or at sample 0 of an epoch whose count modulo 1000 is 0 before the
first. A ``pps`` pulse starts only if PPS_EN is set at its first sample. Both
outputs are low while their enable bit is 0 and during the chip reset.

Filter cycle
------------

With CTRL.FILT_RUN set the sequencer runs one filter cycle per filter epoch. At
the tick that closes epoch e the dump writer finishes the records of epoch e,
at most 10 x N_LANES + 1 sample clocks later, and then signals the half ready, with
h = e mod 2 and epoch e. The sequencer starts the cycle when the signal reaches
the core clock, sets STATUS[2] and runs the steps of the sequencer document. The
cycle ends with the last rate transfer. At its end the sequencer publishes the
half of ``u_mem_meas`` that it wrote, sets MEAS_PUB to that half with valid set
and epoch e, writes FILT_CYCLES, LANE_SKIP and STATUS[31:16], and clears
STATUS[2].

FILT_CYCLES counts core cycles from the cycle in which the half ready is seen
by the sequencer to the cycle of the last rate write. The specification's limit
is 70,000 at every lane count from 8 to 12.

A lane gets no update, and its LANE_SKIP bit is set, when it is disabled, when
its record was not written in epoch e (its bit of the half ready's mask is
clear), when its record does not carry epoch e, when its early-plus-late power
is zero, when the rate sequence number of its record differs from that of its
rate entry, or when the reciprocal of its innovation variance is flagged. The
sequence numbers differ in the first two cycles after an initialization, for a
record that ran on host rates, and for a lane enabled since the filter last sent
it rates. Its
frequency update is skipped, without setting LANE_SKIP, when its code-epoch
count is not exactly one above that of the previous prompt.

Clearing FILT_RUN lets a running cycle finish and starts no new one. A half ready
that arrives while FILT_RUN is 0 or during a BIST run is discarded, so a stale
half is never processed when the filter is started later.

A half ready that arrives while a filter cycle runs (STATUS[2] high) is dropped
as well. Its epoch is not filtered, and the next cycle starts with the first half
ready that arrives after STATUS[2] has fallen. At 140 MHz this never happens,
because a cycle takes 21,655 core cycles at eight lanes (the testbench's workload
run) and an epoch lasts 140,000. If the core clock runs slow enough, or stops
long enough, for a cycle to outlast an epoch, whole epochs are lost. Revision A
shows such a loss to the host only as a gap in the epoch of MEAS_PUB, and
revisions B and C also flag it in STATUS[6] (see Revisions).

Measurements
------------

``u_mem_meas`` is double-buffered. Half 0 is words 0 to 127 and half 1 words 128
to 255. Each half holds the filter epoch, the state after the updates and, for
every lane, its residuals, discriminators, prompt power, the rate words sent and
the dump tag, at the word offsets of the sequencer document. A filter cycle
writes every word of the half that is not published, and publishes it at its
end through MEAS_PUB, in one core cycle. The words of a lane that is disabled,
at or above N_LANES, or without a matching record are written with the values
that the sequencer document gives for that case, so a published half holds no
word from before its cycle. A published half is not
written again until the next filter cycle after the one that replaces it, one
filter epoch later at the earliest. To read a consistent set, read MEAS_PUB,
read the words of its half, and read MEAS_PUB again. The set is consistent when
both reads give the same epoch.

Memory BIST
-----------

Raising ``mbist_en`` starts March C- on all eight macros at core speed. The
two-port macro is written through port A and read through port B. Each engine
compacts its read data in a signature register with an inverter in its main
feedback, and checks that register with its own test sequence before the
signature is trusted.

Before you raise ``mbist_en`` you should clear CTRL.FILT_RUN and wait for
STATUS[2] to fall. The run holds the filter in reset and the dump writer idle
from its start until after its end, so STATUS[1] is high for the whole run. A
filter cycle still under way is abandoned as by a filter reset, and the run and
its result are unaffected. ``mbist_done`` rises within 20,000 core cycles of the
rise of ``mbist_en``.

A run is started by a rise of ``mbist_en`` as its synchronizer passes it into
``clk_core``. Every later rise that is passed before the core cycle in which
``mbist_done`` rises is ignored, and it is not kept for a later run. This
includes a rise in the last core cycle of the run. A rise that is passed in the
core cycle in which ``mbist_done`` rises, or later, starts a new run. To run
BIST again, lower ``mbist_en`` once ``mbist_done`` is high and raise it again.

.. list-table::
   :header-rows: 1

   * - Result
     - ``mbist_done``
     - ``mbist_fail``
     - MBIST register
   * - all macros and signature registers good
     - 1
     - 0
     - [7:0] = 0, [8] = 1, [9] = 0
   * - macro k fails its March C-
     - 1
     - 1
     - bit k set, [8] = 1
   * - the signature register of macro k fails its own check
     - 1
     - 1
     - bit k and [9] set, [8] = 1

``mbist_done``, ``mbist_fail`` and the MBIST register are cleared at the start
of a run and hold their result after ``mbist_en`` falls, until the next chip
reset or run. A run overwrites every word of every macro, so load the memories
again before functional use. During the run the registers stay accessible, a
read of a memory window returns 0 and a write to it is lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Keeps
     - Minimum length
   * - chip
     - ``rst_n`` low
     - every register of every domain. ``pps``, ``epoch_irq`` and ``spi_miso`` go
       low at once, ``mbist_done`` and ``mbist_fail`` at the second ``clk_core``
       edge
     - SRAM contents
     - 60 ns
   * - lane
     - CTRL.LANE_RST
     - the lanes (phases, code state, code-epoch counts, integrators, active and
       pending rates to their reset values), the dump writer, both ends of the
       half-ready and rate-transfer crossings
     - lane enables and bands, epoch timer, ``pps``, ``epoch_irq``, sequencer,
       SRAM contents, registers
     - one register write
   * - filter
     - CTRL.FILT_RST
     - the sequencer (a cycle under way is abandoned, the next one initializes
       the filter), both ends of the half-ready and rate-transfer crossings,
       STATUS[2], [6] and [31:16], MEAS_PUB, FILT_CYCLES, LANE_SKIP
     - lanes (they run on their active rates, a transfer in flight is dropped),
       epoch timer, SRAM contents, other registers
     - one register write
   * - SPI frame
     - ``spi_cs_n`` high
     - the frame logic (bit count, shift register, MISO)
     - every register and every access already issued
     - 100 ns

The chip reset is asserted asynchronously in the sample and SPI domains. The
core domain catches it in a reset synchronizer of its own and asserts it at the
second ``clk_core`` edge after ``rst_n`` falls, so that every core register
clears in step with the clock and no SRAM is enabled, or sees its address or
data change while enabled, because the reset asserts. A pulse of any length is
caught. Each domain is released through a two-flop synchronizer, the core domain
at the sixth ``clk_core`` edge after ``rst_n`` rises. ``clk_core`` must run for
at least eight periods and ``fe_clk`` for at least four after the rise before
the chip is used, but an SPI frame may start in the first SCLK cycle after the
rise, because the frame logic takes its reset from ``spi_cs_n`` and the first
request is issued at edge 16.

A host reset is requested by writing 1 to its CTRL bit and ended by writing 0.
The chip first stops the memory accesses and crossing transfers of the logic
concerned, then asserts the reset at both ends of each crossing together, holds
it for at least 16 sample clocks and for as long as the bit is 1, and releases
each end through its own synchronizer. The hold ends 73 core cycles after the
write of 0 is decoded, or after the reset was asserted if that comes later. With
``clk_core`` at 140 MHz and the reset already asserted, the lanes leave a lane
reset at sample clock edge 21 to 23 after SCLK edge 64 of the write of 0,
counting the first sample clock edge after it as edge 1. STATUS[0] or STATUS[1]
is high from the write of 1 until the release is complete, a few core cycles
later. A write of 1 followed at once by a write of 0 is a full reset. Both bits may be set together. Each reset is held and released on its own
bit alone, so a lane reset ends while a filter reset or a BIST run goes on, and a
filter reset ends while a lane reset goes on. The half-ready and rate-transfer
crossings stay in reset while either host reset or a BIST run holds them.

No port accepts a transfer while the logic behind it is in reset:

* During the chip reset the SPI frame logic is held cleared, so no frame is
  received, and MISO is 0.
* While STATUS[0] or STATUS[1] is high, a write of HOST_RATE_GO is ignored. A
  write to LANE_EN or LANE_BAND is stored, and the lane control is sent once
  neither host reset is active, so the lanes follow the registers after every
  host reset. The lanes keep their enables and bands through a lane reset, so
  lanes whose reset ends while a filter reset goes on run and dump their records
  again, and the half ready follows once the filter reset has ended.
* While STATUS[0] or STATUS[1] is high, or a BIST run holds the crossings, a
  rate or PPS phase transfer that the sequencer offers is dropped at once, and
  the filter cycle goes on without it. A lane reset during a filter cycle
  therefore never stretches the cycle, which ends and publishes in its usual
  time.
* While the lanes are in reset the front-end pins are not used and no record is
  dumped. While the filter is in reset no half ready is taken and no cycle runs.
* While STATUS[1] is high a read of a memory window returns 0 and a write to it
  is lost, because the sequencer's side of the memories is in reset. The
  registers stay accessible during both host resets.

A host reset never writes to an SRAM, so every word that the host wrote and the
sequencer never writes keeps its value through both host resets and through the
chip reset. Which words the sequencer writes is given in the sequencer document.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host access and sequencer on ``u_mem_chan``, ``u_mem_filt`` or ``u_mem_meas``
     - the sequencer goes first. The host access waits at most 64 core cycles and
       is made whole. On a word that the sequencer never writes the host's write
       stands. On a word that both write the later write in core-clock order
       stands and the order is free, and a read returns the whole old or the
       whole new value
   * - host write to ``u_mem_meas``
     - ignored
   * - host read of a measurement while the filter writes measurements
     - the published half is never written by the cycle under way, so a read of
       it returns the published value. A read of the other half returns the old
       or the new word, order free
   * - host read of MEAS_PUB at the end of a filter cycle
     - returns either the old or the new publication, whole
   * - two or more lanes end their code epoch in one sample clock, or within
       10 x N_LANES sample clocks of one another
     - every record is written whole into the half of its tag. The order of the
       lanes' writes is free. The half ready follows the last record of the
       closing epoch
   * - a lane ends its code epoch in the last sample of a filter epoch
     - the record carries that epoch and belongs to its half
   * - a lane has two code epochs in one filter epoch
     - the second record replaces the first in the half, and its code-epoch count
       tells the sequencer that a prompt was missed
   * - a lane has no code epoch in a filter epoch
     - the lane's bit of the half's mask stays clear, so the sequencer skips the
       lane and does not read the record of two epochs before
   * - a rate transfer completes in the sample clock of the lane's code epoch
     - the code epoch applies the rates pending before that clock. The new rates
       are applied at the next code epoch
   * - host and sequencer rate transfers to the same lane in one epoch
     - the transfers are serialized and each is applied whole. Which is applied
       last depends on their order of arrival, which is free
   * - a write to LANE_EN or LANE_BAND during a filter cycle
     - taken at once, and the lane control is sent at once. A lane disabled in
       mid-epoch dumps nothing for that epoch. The cycle reads LANE_EN once, at
       step 3 of the sequencer document, and steps 4 and 9 use that mask
   * - half ready while a filter cycle runs
     - dropped, and its epoch is not filtered. The running cycle completes, and
       the next one starts with the first half ready after it. Revisions B and C
       set STATUS[6]
   * - clearing FILT_RUN during a filter cycle
     - the cycle completes, no new one starts
   * - ``mbist_en`` rises during a filter cycle
     - the BIST run starts at once and passes on good macros. The rates,
       measurements and PPS phase of that cycle are undefined
   * - host reset during a rate transfer or a half-ready transfer
     - the transfer is dropped at both ends. A lane keeps its old rates or
       takes the new ones whole, never a mixture
   * - the sequencer offers a rate or PPS phase transfer during a host reset
     - the offer is dropped, and the filter cycle goes on without it
   * - SPI write of CTRL with LANE_RST or FILT_RST while a memory window access
       is pending
     - the accesses take effect in frame order, so the earlier access completes

Revisions
---------

Revision A of the chip is release 1.0.1 and revision B is release 1.1. Revision B
adds STATUS[6] and changes ID, and nothing else changes at the ports or registers.
Revision C (release 2.0) has revision B's ports, registers and ID.
You tell revision A from the others by reading ID. How revisions B and C differ
outside this document is given in the integration notes, section "Telling the
revisions apart".

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - STATUS[6]
   * - A
     - 0x564C5401
     - reads 0
   * - B and C
     - 0x564C5402
     - half ready dropped

In revisions B and C, STATUS[6] is set in the core cycle in which a half ready is
dropped because a filter cycle runs while FILT_RUN is 1 and no BIST run is under
way. The bit is sticky. Only a chip reset, a filter reset (CTRL.FILT_RST) or a
BIST run clears it, because each of them holds the sequencer in reset. A half
ready dropped while FILT_RUN is 0 or during a BIST run does not set it. When a
drop and a clear fall in the same core cycle the clear wins, because the reset
is asynchronous and clears STATUS[2] as well, so no drop is seen while it is
asserted. STATUS[6] is read like the other STATUS bits, as it stands when the
register is sampled for the read.
