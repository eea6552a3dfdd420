Filter sequencer
================

The filter sequencer runs one cycle of the 22-state navigation Kalman filter
between two epochs. It is a microcoded, in-order engine on ``clk_core``. Every
floating-point operation goes through the one pipelined FP32 multiply-add
(``vtl_fma``), which sits in the covariance path (``vtl_cov_path``) next to the
four strip macros. The engine (``vtl_sequencer``) holds the program ROM, the
program counter, a 32-word scalar register file, the reciprocal seed and the
integer converters, and it reaches ``u_mem_chan``, ``u_mem_filt``,
``u_mem_meas`` and port B of ``u_mem_dump``. The covariance path runs the
vector loops that touch the covariance matrix at one element per cycle.

An instruction completes before the next one starts. There is no forwarding and
no hazard logic, so the program may use a result in the very next instruction.
The program counter runs one word ahead of the instruction being executed, so
the next word is read from the ROM while the current one executes, and only a
taken branch costs a cycle to fetch its target.

The microprogram source is ``firmware/filter.s``. The assembler
``scripts/asm_filter.py`` turns it into the ROM module ``rtl/vtl_seq_rom.sv``
and the image ``tests/cases/filter_rom.hex`` (one 8-digit hexadecimal word a
line, address 0 first).


Number formats and conventions
------------------------------

Floating-point values are IEEE-754 binary32. The multiply-add follows the rules
of ``vtl_fma`` (fused, round to nearest even, subnormal inputs read as zero
with their sign, subnormal results flushed to zero, canonical NaN
``0x7FC00000``). In this document:

* ``fma(a, b, c)`` is ``c + a*b`` rounded once, with ``sub`` = 0.
* ``fms(a, b, c)`` is ``c - a*b`` rounded once, with ``sub`` = 1. The sign of
  the product is ``sign(a) xor sign(b) xor 1``.
* ``+0`` is ``0x00000000`` and ``1.0`` is ``0x3F800000``.
* ``pass(v)`` is ``fma(+0, +0, v)``. It returns ``v`` unchanged for normal
  numbers and infinities, ``+0`` for either zero and for subnormals, and the
  canonical NaN for a NaN.

Integer values are 32-bit two's complement. Indices count from 0.


Engine
------

Registers
~~~~~~~~~

================== ======= ============================================================
Register           Width   Use
================== ======= ============================================================
``pc``             10      address of the next instruction, wraps from 1023 to 0
``r0``             32      reads as 0, writes are ignored
``r1`` to ``r31``  32      general registers (integer or FP32), not reset
``F``              1       reciprocal flag, written only by ``RCP``, 0 after reset
``first``          1       1 after reset, cleared by ``MTS 4``
``half``           1       half index, captured when an event is taken
``epoch``          16      filter epoch, captured when an event is taken
``written``        12      record mask of the half, captured when an event is taken
================== ======= ============================================================

Instruction formats
~~~~~~~~~~~~~~~~~~~

Every instruction is 32 bits. Fields that an instruction does not use must be
zero.

======== ====================================================================
Format   Fields
======== ====================================================================
R        op 31:26, rd 25:21, ra 20:16, rb 15:11, rc 10:6, fn 5:0
I        op 31:26, rd 25:21, ra 20:16, imm16 15:0
M        op 31:26, rd 25:21, ra 20:16, mem 15:14, zero 13:8, imm8 7:0
B        op 31:26, rd 25:21, ra 20:16, rb 15:11, zero 10, target 9:0
======== ====================================================================

Instruction set
~~~~~~~~~~~~~~~

``R[x]`` is the value of register ``x``. ``sext`` and ``zext`` extend a
16-bit immediate by sign or by zero. Cycles count from the first cycle of the
instruction to the first cycle of the next one. A taken branch takes one cycle
more than the table gives (the fetch of the target). An opcode that is not in
the table executes as ``NOP``. Execution starts at address 0 after reset.

======= ========= ======= =========================================================== ========
Opcode  Mnemonic  Format  Operation                                                   Cycles
======= ========= ======= =========================================================== ========
0x00    NOP       R       none                                                        2
0x01    FMA       R       ``R[rd] = fma(R[ra], R[rb], R[rc])``                        8
0x02    FMS       R       ``R[rd] = fms(R[ra], R[rb], R[rc])``                        8
0x03    RCP       R       ``R[rd] = seed(R[ra])``, ``F`` = seed flag                  3
0x04    ITOF      R       ``R[rd] = int2fp(R[ra])``                                   4
0x05    FTOI      I       ``R[rd] = fp2int(R[ra], shift = imm16[7:0])``               4
0x06    FSGN      R       fn 0: ``{R[rb][31], R[ra][30:0]}``, fn 1:                   2
                          ``{~R[rb][31], R[ra][30:0]}``, fn 2:
                          ``{R[ra][31] ^ R[rb][31], R[ra][30:0]}``
0x07    FMIN      R       ``R[rd]`` = the lower of ``R[ra]``, ``R[rb]`` by key order  2
0x08    FMAX      R       ``R[rd]`` = the higher of ``R[ra]``, ``R[rb]`` by key order 2
0x10    IADD      R       ``R[rd] = R[ra] + R[rb]``                                   2
0x11    ISUB      R       ``R[rd] = R[ra] - R[rb]``                                   2
0x12    IAND      R       ``R[rd] = R[ra] & R[rb]``                                   2
0x13    IOR       R       ``R[rd] = R[ra] | R[rb]``                                   2
0x14    ISLL      R       ``R[rd] = R[ra] << R[rb][4:0]``                             2
0x15    ISRL      R       ``R[rd] = R[ra] >> R[rb][4:0]`` (logical)                   2
0x18    IADDI     I       ``R[rd] = R[ra] + sext(imm16)``                             2
0x19    IANDI     I       ``R[rd] = R[ra] & zext(imm16)``                             2
0x1A    IORI      I       ``R[rd] = R[ra] | zext(imm16)``                             2
0x1B    LIH       I       ``R[rd] = {imm16, 16'h0000}``                               2
0x1C    IEXT      I       ``R[rd] = (R[ra] >> p) & (2^w - 1)``, p = imm16[4:0],       2
                          w = imm16[9:5] (0 means 32)
0x20    LD        M       ``R[rd] = MEM[mem][(R[ra] + imm8) mod 256]``                4
0x21    ST        M       ``MEM[mem][(R[ra] + imm8) mod 256] = R[rd]``                2
0x28    BR        B       ``pc = target``                                             2
0x29    BEQ       B       if ``R[ra] == R[rb]`` then ``pc = target``                  2
0x2A    BNE       B       if ``R[ra] != R[rb]`` then ``pc = target``                  2
0x2B    BLT       B       if ``R[ra] < R[rb]`` (signed) then ``pc = target``          2
0x2C    BF        B       if ``F`` then ``pc = target``                               2
0x2D    BNF       B       if not ``F`` then ``pc = target``                           2
0x2E    JAL       B       ``R[rd]`` = address of the JAL + 1, ``pc = target``         2
0x2F    JR        B       ``pc = R[ra][9:0]``                                         2
0x30    WAITH     R       wait for a filter cycle start, see below                    2 + wait
0x31    MFS       I       ``R[rd]`` = special source ``imm16[3:0]``                   2
0x32    MTS       I       special action ``imm16[3:0]`` with ``R[ra]``                2
0x33    XFER      R       rate transfer: index ``R[ra][3:0]``, seq ``R[rd][7:0]``,    3 + wait
                          word0 ``R[rb]``, word1 ``R[rc]``
0x34    RDPHT     R       ``R[rd] = PHt(R[ra][4:0])``                                 3
0x35    WRG       R       ``g(R[ra][4:0]) = R[rb]``                                   3
0x36    VINIT     R       covariance from ``g``, see vector operations                see below
0x37    VPHT      R       ``PHt = PHt +/- R[ra] * P(:, R[rb][4:0])``                  see below
0x38    VGAIN     R       ``g = PHt * R[ra]``                                         see below
0x39    VXUPD     R       ``x = x + g * R[ra]``                                       see below
0x3A    VPUPD     R       ``P = P - g * PHt'``                                        see below
0x3B    VCOPY     R       copy the current covariance bank to the other               see below
0x3C    VPROPA    R       ``M = P * F'`` with ``dt = R[ra]``                          see below
0x3D    VPROPB    R       ``P = F * M`` with ``dt = R[ra]``                           see below
0x3E    VQADD     R       ``P(i,i) = P(i,i) + g(i)``                                  see below
======= ========= ======= =========================================================== ========

The memory selector ``mem`` is 0 for ``u_mem_chan``, 1 for ``u_mem_filt``, 2
for ``u_mem_meas`` and 3 for the dump buffer (port B, read only). A store to
``mem`` = 3 is not issued, and the assembler rejects it. A store and a later
load of the same word always return the stored value, because requests reach a
macro in program order.

The branch target is an absolute ROM address. ``JAL`` and ``JR`` give one level
of subroutine call per link register.

``FMIN`` and ``FMAX`` compare the key ``k(v) = v[31] ? ~v : v | 0x80000000``
as an unsigned number, so that ``-NaN < -inf < ... < -0 < +0 < ... < +inf <
+NaN``. On equal keys ``FMIN`` and ``FMAX`` return ``R[ra]``.

``RCP`` gives the seed of ``vtl_recip_seed``: biased exponent ``253 - e``,
eight mantissa bits from the seed table and the sign of the operand. The table's
index is mantissa bits 22:16 of the operand. Entry i is 256 x (255 - 2i) / (257 +
2i) rounded to the nearest integer, at most 255, and gives mantissa bits 22:15 of
the seed. An operand with a biased exponent of 253 or 254 gives a zero seed with
its sign and ``F`` clear. For zero, subnormal, infinite or NaN operands it returns
``0x7F7FFFFF`` with the operand's sign and sets ``F``. Two Newton-Raphson steps on the multiply-add
complete the reciprocal: ``e = fms(x, y, 1.0)``, ``y = fma(y, e, y)``, twice.

``ITOF`` and ``FTOI`` follow the converter rules of the arithmetic units
(``vtl_fp_cvt``): ``int2fp`` rounds to nearest even, and ``fp2int`` adds the
signed shift to the exponent, rounds to nearest even and saturates to the
signed 32-bit range.

Special registers
~~~~~~~~~~~~~~~~~

======== ============================================================================
``MFS``  Source
======== ============================================================================
0        ``half`` (0 or 1)
1        ``epoch`` (zero-extended)
2        lane enable mask, bits ``N_LANES`` and up forced to 0
3        ``first``
4        ``N_LANES``
5        ``written``, bits ``N_LANES`` and up forced to 0
======== ============================================================================

======== ============================================================================
``MTS``  Action
======== ============================================================================
0        ``lane_skip = R[ra][11:0]``
1        publish: ``meas_pub_half = R[ra][0]``, ``meas_pub_epoch = epoch``,
         ``meas_pub_valid = 1``
2        ``filter_cycles`` = the cycle counter (see below)
3        end of cycle: ``busy = 0``, ``last_epoch = epoch``
4        ``first = 0``
======== ============================================================================

Filter cycle start
~~~~~~~~~~~~~~~~~~

``half_toggle`` passes through a ``vtl_sync`` and an edge detector, both reset
by ``rst_xfer_n``. Each change of the synchronized toggle is an event, and the
event captures ``half_index``, ``half_epoch`` and ``half_written`` at once.
Those signals are held by the sample domain until the next toggle, so they are
stable when the synchronized edge arrives. Bit ``n`` of ``half_written`` is set
when lane ``n`` wrote its record into the half during the closing epoch.

An event is taken when ``busy`` is 0, ``filt_run`` is 1 and ``mbist_active``
is 0. Taking it copies the captured index, epoch and mask into ``half``,
``epoch`` and ``written``, raises ``busy``, clears the cycle counter and marks the cycle as
started. Any other event is dropped: one that arrives during a filter cycle
(the cycle under way completes), and one that arrives while ``filt_run`` is 0 or
memory BIST runs, so that a stale half is never processed later. ``WAITH``
completes in the first cycle, at least two cycles after its own first cycle, in
which the mark is set, and clears the mark. Because the event is taken while
the program is still on its way back to ``WAITH``, none is lost between two
filter cycles.

Revisions B and C add the register ``half_dropped``, which is set in the cycle
in which an event is dropped with ``busy`` at 1, ``filt_run`` at 1 and
``mbist_active`` at 0. Only ``rst_filt_n`` clears it. The output of the same
name is ``STATUS[6]``.

The cycle counter is 0 in the cycle after the one in which the event is taken
and counts up by one in every cycle. ``MTS 2`` stores the value that it has in
the cycle in which ``MTS 2`` executes (the second cycle of the instruction).

Rate transfer
~~~~~~~~~~~~~

``XFER`` offers the transfer on the sequencer port of ``vtl_rate_xfer``: from
its fourth cycle it asserts ``xfer_valid`` with the index, sequence number and
both words, and holds them until a cycle in which ``xfer_valid`` and
``xfer_ready`` are both 1. ``xfer_valid`` stays low while ``quiesce`` is 1. The
instruction then waits for ``xfer_done`` or ``xfer_dropped`` and completes in
that cycle. ``xfer_ready`` is 1 whenever no transfer is in flight. An offer taken
while a host reset or a BIST hold quiesces the crossing is not sent, and ends
with ``xfer_dropped`` two cycles later. A transfer that a lane or filter reset
clears in flight ends with ``xfer_dropped`` too. In both cases the sequencer goes
on with no retry.

Memory access and the host
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer reaches ``u_mem_chan``, ``u_mem_filt`` and ``u_mem_meas`` through
one request port of the host bridge (``seq_req``, ``seq_sel`` 0, 1 or 2,
``seq_we``, ``seq_addr``, ``seq_wdata``), driven from registers. The bridge
passes a request to the macro in the same cycle, ahead of any host access, and
returns the read data captured at the pins on ``seq_rdata`` in the second
cycle after the request cycle. ``LD`` and ``ST`` form the address in their
first cycle and the request goes out in their second. The sequencer requests
the three macros in at most 38 consecutive cycles (the ``VXUPD`` stream on
``u_mem_filt``), which is within the bound of 64 that the host bridge relies
on.

The dump buffer's port B is driven from registers (``b_men``, ``b_ren``,
``b_addr``) and ``b_dout`` is captured in a register with no logic in front of
it. While ``quiesce`` or ``mbist_active`` is 1 every memory enable is forced to
0 in the next cycle. The BIST controller starts only while ``busy`` is 0, and
``quiesce`` comes before a filter reset, so no complete filter cycle overlaps
either of them.

Datapath clock
~~~~~~~~~~~~~~

A clock gate (``vtl_clkgate``) in the sequencer stops the filter datapath
between filter cycles. Its output ``clk_filt`` clocks every register of the
covariance path (the multiply-add, the ``PHt`` register file and the registers
at the strip macros) and, in the sequencer, ``r1`` to ``r31``, the operand
registers, the capture register of ``b_dout``, the reciprocal seed, the
converters, the cycle counter and the rate-transfer words. The gate is enabled
in every cycle in which ``busy`` is 1, an event is taken, or the engine is in
any state other than the wait of ``WAITH``. It is therefore closed only while
the program waits in ``WAITH`` for an event with ``busy`` at 0, and the
``clk_filt`` edge at the end of the cycle in which an event is taken already
reaches the datapath. The test enable input (``test_mode`` or ``scan_en``)
opens it for scan.

The registers below stay on ``clk_core``, because they must act while the
datapath waits or because another unit reads them at any time:

* the program counter, the instruction register, the engine state, ``F`` and
  ``first``,
* the half-ready synchronizer and its edge detector, ``busy``, ``half``,
  ``epoch`` and ``written``,
* the request registers to the host bridge and to the dump buffer's port B,
* ``cov_start``, ``cov_op``, ``cov_fn``, ``cov_index`` and ``xfer_valid``,
* the status outputs that the host bridge reads (``filter_cycles``,
  ``lane_skip``, ``last_epoch`` and the ``meas_pub`` outputs).

An instruction ends only when its result is written, and a vector operation
only with its last element, so nothing is in flight in the datapath when the
program reaches ``WAITH``. Every strip enable and ``cov_filt_req`` is then 0,
and it stays 0 for as long as the gate is closed. A host access reaches only
``u_mem_chan``, ``u_mem_filt`` and ``u_mem_meas`` through the bridge, and BIST
drives the strips through their BIST ports while ``busy`` is 0, so neither
needs the gate open. The clock pins of the strip macros stay on ``clk_core``.
The gate changes no result or cycle count of the instruction set.


Covariance path
---------------

Storage
~~~~~~~

The covariance matrix ``P`` is symmetric, and only its upper triangle is
stored, row by row, at ``tri(i, j) = b(i) + j - i`` for ``i <= j``, where
``b(i) = i*(45 - i)/2`` (0, 22, 43, 63, 82, 100, 117, 133, 148, 162, 175, 187,
198, 208, 217, 225, 232, 238, 243, 247, 250, 252). ``P(i, j)`` for ``i > j``
reads ``P(j, i)``. Words 253 to 255 are unused.

Two banks (``u_mem_cov0``, ``u_mem_cov1``) alternate. A flag ``cur`` names the
bank that holds the current ``P``. It is 0 after reset.

``u_mem_fp0`` and ``u_mem_fp1`` hold the gain vector ``g`` during the updates
and the product ``M = P*F'`` during the propagation:

* ``g(i)`` is ``u_mem_fp0`` word ``i`` (``i`` = 0 to 21).
* ``M(k, j)`` is word ``(k div 2)*22 + j`` of ``u_mem_fp0`` for even ``k`` and
  of ``u_mem_fp1`` for odd ``k``. The split by parity places every row ``k``
  and the row ``a(k)`` below in different macros.

``M`` overwrites ``g``. ``PHt`` is a 22-word register file in the covariance
path. It is not reset.

The transition matrix is ``F = I + dt*A``, where ``A`` has a one at ``(k,
a(k))`` for ``a(0) = 3``, ``a(1) = 4``, ``a(2) = 5`` and ``a(6) = 7``. The rows
``k`` in ``{0, 1, 2, 6}`` are called modified.

Vector operations
~~~~~~~~~~~~~~~~~

Every element is one multiply-add. The order of elements is the order of the
list below. Where an element reads a value that an earlier element of the same
operation writes, it reads the new value only in ``VPHT``, which reads
``PHt(i)`` after the element of the previous ``VPHT`` has written it.

========== =====================================================================================
Operation  Elements
========== =====================================================================================
VPHT       for ``i`` = 0..21: ``PHt(i) = f(h, P(i, c), base)``, where ``h = R[ra]``,
           ``c = R[rb][4:0]``, ``base`` = ``+0`` if fn bit 0 is 1, else ``PHt(i)``, and ``f``
           is ``fms`` if fn bit 1 is 1, else ``fma``. ``P`` is read from bank ``cur``.
VGAIN      for ``i`` = 0..21: ``g(i) = fma(R[ra], PHt(i), +0)``
VXUPD      for ``i`` = 0..21: ``x(i) = fma(g(i), R[ra], x(i))``, where ``x(i)`` is
           ``u_mem_filt`` word ``i``
VPUPD      for every ``i <= j`` in address order: ``P'(i, j) = fms(g(i), PHt(j), P(i, j))``,
           read from bank ``cur`` and written to the other bank, then ``cur`` is inverted
VCOPY      for every word ``t`` = 0..252: other bank word ``t`` = ``pass`` (bank ``cur`` word ``t``)
VPROPA     for ``k`` = 0..21, then ``j`` = 0..21: ``M(k, j) = fma(dt, P(k, a(j)), P(k, j))`` if
           ``j`` is modified, else ``pass(P(k, j))``. ``P(k, a(j))`` is read from
           ``u_mem_cov1`` and ``P(k, j)`` from ``u_mem_cov0``, so both banks must hold ``P``
           (``VCOPY`` first).
VPROPB     for every ``i <= j`` in address order: ``P'(i, j) = fma(dt, M(a(i), j), M(i, j))`` if
           ``i`` is modified, else ``pass(M(i, j))``. The result is written to both banks.
VQADD      for ``i`` = 0..21: ``u_mem_cov1`` word ``tri(i, i)`` = ``fma(1.0, g(i),`` ``u_mem_cov0``
           word ``tri(i, i))``, then ``cur = 1``
VINIT      for every ``i <= j``: ``pass(g(i))`` if ``i = j``, else ``+0``, written to both banks,
           then ``cur = 0``
RDPHT      ``R[rd] = PHt(R[ra][4:0])``
WRG        ``g(R[ra][4:0]) = R[rb]``, written without rounding
========== =====================================================================================

A ``PHt`` or ``g`` index above 21 has no defined result, and the program never
uses one.

Because ``F*P*F'`` is symmetric, ``VPROPB`` writes only the upper triangle of
``F*M``. ``VPROPA`` and ``VPROPB`` together give ``F*P*F'`` exactly as the two
element formulas state, and ``VQADD`` then adds the diagonal process noise.

Timing
~~~~~~

Each element starts one cycle after the previous one, except in ``VXUPD``,
where an element takes two cycles so that the reads and writes of
``u_mem_filt`` alternate. In the loop of ``VPUPD`` an element puts the address
of ``P(i, j)`` on bank ``cur`` in cycle 0, the macro is accessed and the data
captured at the pins in cycle 1, the addend enters stage 3 of the multiply-add
in cycle 2, and the result register drives the write of the other bank in
cycle 5. The product is formed from ``g(i)``, read from ``u_mem_fp0`` three
cycles earlier, and ``PHt(j)`` during cycles 0 and 1. The read-to-write latency
of the loop is therefore 6 cycles.

The addend of every element comes either straight from the capture register of
``u_mem_cov0`` or ``u_mem_cov1`` (``VPUPD``, ``VCOPY``, ``VPROPA``, ``VQADD``)
or from a register that is loaded in cycle 1 (``PHt(i)`` in ``VPHT``,
``x(i)`` in ``VXUPD``, zero in ``VGAIN`` and ``VINIT``). ``VPROPB`` and the
diagonal of ``VINIT`` read their addend together with the multiplier operand,
three cycles early, and delay it by two registers, because in ``VPROPB`` the row
``a(i)`` of a later element can lie in the macro that the current element
reads.

An operation ends in the cycle in which its last element is written, and the
next instruction starts in the cycle after. Every read of a later operation
therefore sees the data that the previous one wrote.

=========== ========= ==========================
Operation   Elements  Cycles
=========== ========= ==========================
VPHT        22        33
VGAIN       22        33
VXUPD       22        54
VPUPD       253       264
VCOPY       253       264
VPROPA      484       495
VPROPB      253       264
VQADD       22        33
VINIT       253       264
=========== ========= ==========================

In general an operation of ``N`` elements takes ``12 + (N - 1)`` cycles, and
``VXUPD`` takes ``12 + 2(N - 1)``.


Memory layouts
--------------

Words marked *host* are written by the host before ``CTRL.FILT_RUN`` is set
and can be changed between filter cycles. Words marked *seq* are written by
the sequencer. The host must not write them while the filter runs. All values
are FP32 unless the type says integer.

u_mem_chan
~~~~~~~~~~

Lane ``n`` (0 to 11) owns words ``21n`` to ``21n + 20``. Words 252 to 255 are
unused.

====== ======== ========= ===============================================================
Word   Writer   Unit      Content
====== ======== ========= ===============================================================
0      host     integer   frequency slot plus 7 (0 to 13), state of its bias ``8 + slot``
1      host               line-of-sight unit vector ``ex`` (receiver to satellite)
2      host               ``ey``
3      host               ``ez``
4      host     m/s       satellite range rate ``s``, the satellite velocity along ``e``
5      host     rate word code NCO rate word at zero range rate
6      host     per m/s   code rate scale (change of the rate word per m/s of range rate)
7      host     rate word carrier NCO rate word at zero range rate
8      host     per m/s   carrier rate scale
9      host     m/s       frequency discriminator scale ``Gf`` (range-rate error per unit)
10     host               measurement noise weight ``w`` (1.0 nominal)
11     seq                previous prompt ``I``
12     seq                previous prompt ``Q``
13     seq      integer   previous code-epoch count in bits 7:0, bit 8 set when valid
14     seq                reserved, written 0 by the initialization
15     seq      integer   rate entry 0 sequence number (256 = empty)
16     seq      m         rate entry 0 code range ``rho_end``
17     seq      m/s       rate entry 0 range rate ``rdot``
18     seq      integer   rate entry 1 sequence number (256 = empty)
19     seq      m         rate entry 1 code range ``rho_end``
20     seq      m/s       rate entry 1 range rate ``rdot``
====== ======== ========= ===============================================================

Rate entry ``p`` holds the values that the rates with sequence number ``s``
(``s mod 2 = p``) were computed from. A dump whose rate tag is ``s`` ran on
those rates.

u_mem_filt
~~~~~~~~~~

========= ======== ============ =========================================================
Word      Writer   Unit         Content
========= ======== ============ =========================================================
0-21      host     see states   state vector ``x``, read and written by the sequencer
32-53     seq                   ``x_start``, the state before the first update of the cycle
64-85     host     unit^2       process noise ``Q(i)``, added once per filter cycle
96-117    host     unit^2       initial covariance diagonal ``P0(i)``
128-139   seq                   code residual ``rc`` of lane 0 to 11
144-155   seq                   frequency residual ``rf`` of lane 0 to 11
160-171   seq      integer      lane flags: bit 0 code update ready, bit 1 frequency
192       host     s            filter epoch ``dt`` (0.001)
193       host     m            code residual limit ``Lc``
194       host     m/s          frequency residual limit ``Lf``
195       host     m            code discriminator scale ``Gc`` (range error per unit)
196       host     1/s          code steering gain ``kc``
197       host     m^2          code measurement noise ``Rc``
198       host     (m/s)^2      frequency measurement noise ``Rf``
200       host     samples/m    PPS scale ``kpps``
201       host     samples      PPS offset ``pps_base``
202       host     integer      PPS epoch ``pps_epoch`` (0 to 999)
208       seq      integer      last rate sequence number
209       seq      integer      last published measurement half
255       host/seq integer      initialization request, nonzero to request, cleared by
                                the sequencer
========= ======== ============ =========================================================

The states are: ``x(0..2)`` position in m, ``x(3..5)`` velocity in m/s,
``x(6)`` clock bias in m, ``x(7)`` clock drift in m/s, ``x(8..21)``
inter-frequency bias of slot ``k`` = -7 to +6 in m. Position and velocity are
offsets in the frame of the line-of-sight vectors, from a reference that the
host chooses. The predicted range and range rate of lane ``n`` are
``rho = -e.x(0..2) + x(6) + x(8 + slot)`` and ``rdot = s - e.x(3..5) + x(7)``.

u_mem_meas
~~~~~~~~~~

Half ``w`` occupies words ``128w`` to ``128w + 127``. The sequencer writes the
half that is not published and publishes it at the end of the cycle.

=============== ========= ====================================================
Word (in half)  Unit      Content
=============== ========= ====================================================
0               integer   filter epoch
1               integer   code updates applied (bits 11:0, bit n for lane n),
                          frequency updates applied (bits 27:16, bit 16 + n
                          for lane n)
2-23                      state ``x`` after the updates, before propagation
32 + 8n         m         lane ``n`` code residual ``rc``
33 + 8n         m/s       frequency residual ``rf``
34 + 8n                   prompt power ``pp``
35 + 8n         integer   band, enabled and sample in epoch (dump word 7)
36 + 8n         integer   code NCO phase at the code epoch (dump word 8)
37 + 8n         integer   code rate word sent
38 + 8n         integer   carrier rate word sent
39 + 8n         integer   dump tag (dump word 6)
=============== ========= ====================================================

Every word of the half is written in every filter cycle. Words 24 to 31 are 0.
For an enabled lane with a matching dump, the three dump words are copied as
they were read, and ``rc`` and ``rf`` are 0.0 where they were not formed. For an
enabled lane without a matching dump, words 32 + 8n to 36 + 8n and 39 + 8n are
0. Words 37 + 8n and 38 + 8n take the rate words sent to every enabled lane.
Every word of a lane that is disabled or at or above ``N_LANES`` is 0.
The sample in epoch and the code phase give the host the time of the lane's
code epoch within the filter epoch, which it needs for a pseudorange and for the
PPS constants in ``u_mem_filt``.

Dump words
~~~~~~~~~~

Lane ``n`` of half ``h`` starts at dump address ``128h + 10n``. The sequencer
reads words 0 to 8: ``IE``, ``QE``, ``IP``, ``QP``, ``IL``, ``QL`` (sign-extended
integers), the tag ``{filter_epoch[15:0], code_epoch_count[7:0],
rate_seq[7:0]}``, word 7 ``{band, enabled, 14'b0, sample_in_epoch[15:0]}`` and
word 8, the code NCO phase at the code epoch sample. Words 7 and 8 are only
copied to the measurements.

Word 9, the carrier NCO phase, is not read and not reported. A lane record of
the measurement half has eight words, which fill the half at 12 lanes (32 + 8 x
12 = 128), so a ninth word would not fit. The filter tracks the carrier
frequency from successive prompts and never the carrier phase, and neither the
pseudorange nor the PPS placement needs it.


Filter cycle
------------

The program runs the steps below once per event. ``x`` is ``u_mem_filt`` words
0 to 21 and ``xs`` is ``x_start``. For lane ``n``, ``e``, ``s``, ``slot``,
``Gf`` and ``w`` are its ``u_mem_chan`` words and ``q = 8 + slot``.

1. Wait (``WAITH``). The dump half is ``h = half`` and the epoch ``E =
   epoch``.

2. Initialize if ``first`` is 1 or ``u_mem_filt`` word 255 is nonzero:
   ``g(i) = P0(i)`` for every state, ``VINIT``, and for every lane word 13 = 0,
   word 14 = 0, words 15 and 18 = 256. Then word 208 = 0, word 209 = 1 if
   ``first`` is 1, word 255 = 0 and ``first`` = 0. ``x`` is not changed. After a
   chip, filter or BIST reset MEAS_PUB is clear and the cycle writes half 0. On a
   restart request word 209 keeps the published half, so the cycle writes the
   other one.

3. Copy ``x`` to ``xs``. The measurement half is ``m = 1 - word 209``. The cycle
   reads LANE_EN once, here, and steps 4 and 9 use that mask.

4. Discriminators, for lane ``n`` = 0 to 11 in order. The lane's flags,
   ``rc`` and ``rf`` start at 0. A lane that is not enabled is left here, and
   its measurement words 32 + 8n to 39 + 8n are written 0. A lane whose bit of
   ``written`` is clear, or whose tag epoch (bits 31:16) differs from ``E``, is
   left here too, with words 32 + 8n to 36 + 8n and 39 + 8n written 0, and it
   has no matching dump. The tag is read only when the bit is set. Otherwise,
   with ``ip = int2fp(IP)`` and so on:

   * ``pp = fma(qp, qp, fma(ip, ip, +0))``
   * ``pE = fma(qe, qe, fma(ie, ie, +0))``, ``pL = fma(ql, ql, fma(il, il,
     +0))``, ``sum = fma(1.0, pL, pE)``, ``diff = fms(1.0, pL, pE)``. If
     ``RCP(sum)`` sets ``F`` there is no code discriminator. Else ``y`` is the
     reciprocal of ``sum`` after two Newton-Raphson steps and ``Dc = fma(diff,
     y, +0)``.
   * The frequency discriminator needs word 13 bit 8 set and ``(word 13 + 1)
     mod 256`` equal to the tag's code-epoch count. Then ``cross = fms(Qprev,
     ip, fma(Iprev, qp, +0))``, ``dot = fma(Qprev, qp, fma(Iprev, ip, +0))``,
     ``cs = FSGN fn 2 (cross, dot)``. If ``RCP(pp)`` sets ``F`` there is none.
     Else ``y`` is the reciprocal of ``pp`` and ``Df = fma(cs, y, +0)``.
   * The rate entry is ``p = tag mod 2``. If its sequence number differs from
     the tag's ``rate_seq``, or there is no ``Dc``, no residual is formed.
   * Code residual, if ``Dc`` exists: ``rc = fma(Gc, Dc, rho_end)``, then
     ``rc = fma(ex, x(0), rc)``, ``fma(ey, x(1), rc)``, ``fma(ez, x(2), rc)``,
     ``fms(1.0, x(6), rc)``, ``fms(1.0, x(q), rc)``, and flag bit 0 is set.
   * Frequency residual, if ``Df`` exists: ``rf = fma(Gf, Df, rdot)``, then
     ``fms(1.0, s, rf)``, ``fma(ex, x(3), rf)``, ``fma(ey, x(4), rf)``,
     ``fma(ez, x(5), rf)``, ``fms(1.0, x(7), rf)``, and flag bit 1 is set.
   * Words 11, 12 and 13 take ``ip``, ``qp`` and ``count + 256``. The
     measurement words of the lane are written.

5. Updates, for lane ``n`` = 0 to 11 in order: the code update if flag bit 0
   is set, then the frequency update if flag bit 1 is set. An update is:

   * ``d(i) = fms(1.0, xs(i), x(i))`` for each state ``i`` of the row ``H``.
   * Code: ``z = fma(ex, d(0), rc)``, ``fma(ey, d(1), z)``, ``fma(ez, d(2),
     z)``, ``fms(1.0, d(6), z)``, ``fms(1.0, d(q), z)``, ``z = FMAX(FMIN(z,
     Lc), -Lc)``. Frequency: ``z = fma(ex, d(3), rf)``, ``fma(ey, d(4), z)``,
     ``fma(ez, d(5), z)``, ``fms(1.0, d(7), z)``, clamped by ``Lf``.
   * Code: ``VPHT`` fn 3 with ``ex`` at column 0, fn 2 with ``ey`` at 1 and
     ``ez`` at 2, fn 0 with ``1.0`` at 6 and at ``q``. Frequency: fn 3 with
     ``ex`` at 3, fn 2 with ``ey`` at 4 and ``ez`` at 5, fn 0 with ``1.0`` at 7.
   * Code: ``S = fma(Rc, w, +0)``, then ``fms(ex, PHt(0), S)``, ``fms(ey,
     PHt(1), S)``, ``fms(ez, PHt(2), S)``, ``fma(1.0, PHt(6), S)``, ``fma(1.0,
     PHt(q), S)``. Frequency: ``S = fma(Rf, w, +0)``, then with ``PHt(3..5)``
     and ``fma(1.0, PHt(7), S)``.
   * If ``RCP(S)`` sets ``F`` the update is skipped. Else ``y`` is the
     reciprocal of ``S``, and ``VGAIN y``, ``VXUPD z``, ``VPUPD`` follow. The
     update counts as applied.

6. Measurement words 0, 1 and 2 to 23 are written, and words 24 to 31 are
   written 0. ``lane_skip`` is set to the
   lanes below ``N_LANES`` that had no code update applied. A frequency update
   needs a code residual, so a lane with a frequency update always has its
   code update formed, and a lane whose frequency update alone is skipped is
   not marked.

7. Propagation: ``x(0) = fma(dt, x(3), x(0))``, then ``x(1)``, ``x(2)``
   likewise and ``x(6) = fma(dt, x(7), x(6))``. ``VCOPY``, ``VPROPA dt``,
   ``VPROPB dt``, ``g(i) = Q(i)`` for every state, ``VQADD``.

8. PPS phase. The sequence number becomes ``seq = (word 208 + 1) mod 256`` and
   is stored. Then ``t = fp2int(fma(kpps, x(6), pps_base), 0)`` and ``v =
   pps_epoch``. If ``t < 0``, ``t += 35000`` and ``v -= 1``, else if ``t >=
   35000``, ``t -= 35000`` and ``v += 1``. ``t`` is then limited to 0 to 34999,
   and ``v`` is brought into 0 to 999 by adding or subtracting 1000 once.
   ``XFER`` index 14, sequence ``seq``, word0 ``v*65536 + t``, word1 0.

9. Rates, for every enabled lane ``n`` in order:

   * ``rdot = fms(ex, x(3), s)``, ``fms(ey, x(4), rdot)``, ``fms(ez, x(5),
     rdot)``, ``fma(1.0, x(7), rdot)``.
   * ``rho = fms(ex, x(0), x(6))``, ``fms(ey, x(1), rho)``, ``fms(ez, x(2),
     rho)``, ``fma(1.0, x(q), rho)``.
   * ``rho_ref`` is ``rho_end`` of entry ``(seq - 1) mod 2`` if that entry's
     sequence number is ``(seq - 1) mod 256``, else ``rho``.
   * ``u = fma(kc, fms(1.0, rho_ref, rho), rdot)``, ``rho_end = fma(dt, u,
     rho_ref)``.
   * ``code = fp2int(fma(code scale, u, code nominal), 0)``, ``carrier =
     fp2int(fma(carrier scale, rdot, carrier nominal), 0)``.
   * Entry ``seq mod 2`` takes ``seq``, ``rho_end`` and ``rdot``. Measurement
     words 37 + 8n and 38 + 8n take the two rate words.
   * ``XFER`` index ``n``, sequence ``seq``, word0 ``code``, word1 ``carrier``.

   After the last lane ``MTS 2`` stores ``filter_cycles``, so the count ends
   with the last rate transfer.

10. Publish half ``m`` (``MTS 1``), store ``m`` in word 209, end the cycle
    (``MTS 3``) and return to step 1.


Host setup
----------

Before you set ``CTRL.FILT_RUN`` you must write, through the host memory
window:

* every lane record's words 0 to 10 for the lanes that you will enable,
* ``u_mem_filt`` words 0 to 21 (the initial state, usually 0), 64 to 117 and
  192 to 202,
* ``u_mem_filt`` word 255 = 1, which makes the first cycle initialize the
  covariance and the lane state.

The sequencer initializes by itself in the first cycle after a filter reset.
To restart the filter without a reset, write the new state and set word 255
again. The initializing cycle then writes and publishes the half that is not
published, as every cycle does. A lane that you enable later gets no update until the filter has sent
it one set of rates and its next dump arrives.


Ports
-----

vtl_sequencer
~~~~~~~~~~~~~

The parameter ``N_LANES`` (8 to 12) sets the lanes that the program may enable.

========================================== ===== ===================================================
Port                                       Dir   Function
========================================== ===== ===================================================
``clk_core``                               in    core clock
``test_enable``                            in    opens the datapath clock gate (``test_mode`` or ``scan_en``)
``clk_filt``                               out   gated datapath clock, to ``vtl_cov_path``
``rst_filt_n``                             in    chip or filter reset, asynchronous, active low
``rst_xfer_n``                             in    reset of the core end of the half-ready crossing
``quiesce``                                in    drop memory enables, offer no new transfer
``mbist_active``                           in    memory BIST running, take no event
``filt_run``                               in    ``CTRL.FILT_RUN``
``lane_enable[11:0]``                      in    ``LANE_EN``
``half_toggle``                            in    half-ready toggle from the dump writer
``half_index``, ``half_epoch[15:0]``       in    held by the dump writer with the toggle
``half_written[11:0]``                     in    record mask of the half, held with the toggle
``b_men``, ``b_ren``, ``b_addr[7:0]``      out   dump buffer port B, from registers
``b_dout[31:0]``                           in    dump buffer port B read data, captured at once
``seq_req``, ``seq_sel[1:0]``, ``seq_we``  out   request to the host bridge (0 chan, 1 filt, 2 meas)
``seq_addr[7:0]``, ``seq_wdata[31:0]``     out   address and write data of the request
``seq_rdata[31:0]``                        in    read data, second cycle after the request
``xfer_valid``                             out   rate transfer offered
``xfer_ready``                             in    rate transfer accepts an offer
``xfer_index[3:0]``, ``xfer_seq[7:0]``     out   index and sequence number
``xfer_word0[31:0]``, ``xfer_word1[31:0]`` out   rate words
``xfer_done``, ``xfer_dropped``            in    end of the accepted transfer
``busy``                                   out   filter cycle running (``STATUS[2]``)
``half_dropped``                           out   revisions B and C, event dropped during a cycle (``STATUS[6]``)
``filter_cycles[31:0]``                    out   ``FILT_CYCLES``
``lane_skip[11:0]``                        out   ``LANE_SKIP``
``last_epoch[15:0]``                       out   ``STATUS[31:16]``
``meas_pub_half``, ``meas_pub_valid``      out   ``MEAS_PUB`` bits 0 and 1
``meas_pub_epoch[15:0]``                   out   ``MEAS_PUB`` bits 31:16
``cov_*``                                  both  to ``vtl_cov_path``, connected by name
========================================== ===== ===================================================

The operation codes on ``cov_op`` are 0 FMA, 1 RDPHT, 2 WRG, 3 VPHT, 4 VGAIN,
5 VXUPD, 6 VPUPD, 7 VCOPY, 8 VPROPA, 9 VPROPB, 10 VQADD and 11 VINIT. The
sequencer passes ``R[ra]`` on ``cov_a``, ``R[rb]`` on ``cov_b`` and ``R[rc]`` on
``cov_c``, and ``cov_fn`` bit 0 is 1 for FMS.

vtl_cov_path
~~~~~~~~~~~~

================================================= ===== ==============================================
Port                                              Dir   Function
================================================= ===== ==============================================
``clk_filt``                                      in    gated datapath clock from ``vtl_sequencer``
``rst_filt_n``                                    in    as above
``quiesce``, ``mbist_active``                     in    as above
``cov0_men``, ``cov0_wen``, ``cov0_ren``          out   ``u_mem_cov0`` functional port, from registers
``cov0_addr[7:0]``, ``cov0_din[31:0]``            out   address and write data
``cov0_dout[31:0]``                               in    ``u_mem_cov0`` read data, captured at once
``cov1_*``, ``fp0_*``, ``fp1_*``                  both  the same for the other three strips
``cov_start``, ``cov_op[3:0]``, ``cov_fn[1:0]``   in    operation, a one-cycle start
``cov_a[31:0]``, ``cov_b[31:0]``, ``cov_c[31:0]`` in    operands, held until ``cov_done``
``cov_index[4:0]``                                in    column or index
``cov_done``                                      out   the last cycle of the operation
``cov_result[31:0]``                              out   scalar result, valid with ``cov_done``
``cov_filt_req``, ``cov_filt_we``                 out   ``u_mem_filt`` requests of ``VXUPD``
``cov_filt_addr[7:0]``, ``cov_filt_wdata[31:0]``  out   address and write data of those requests
``seq_rdata[31:0]``                               in    read data from the host bridge
================================================= ===== ==============================================


Cycle estimate
--------------

The figures below come from a Verilator simulation of ``vtl_sequencer`` and
``vtl_cov_path`` with behavioral memories and a rate-transfer model that
completes a transfer 18 cycles after it accepts it, running the ROM of this
document at ``N_LANES`` = 12 with every lane enabled, every bit of
``half_written`` set, a matching dump in every lane and both updates applied in
every lane (the fourth to sixth filter cycles after the initialization). They
are counted from the cycle in which the event is taken. That harness is not
kept in the repository. The whole-chip test ``tests/lanes/run.sh`` measures the
same figure through the chip's ports, 21,656 cycles at 8 lanes and 30,913 at 12
with the ROM of this document.

=================================================== ==============
Step                                                Core cycles
=================================================== ==============
Start, copy of the state, selection of the halves   276
Discriminators and residuals, 12 lanes              6,886
24 updates                                          18,715
Report of the state and the lane flags              329
Propagation of the state and the covariance         1,399
PPS phase and rates, 12 lanes                       3,381
``filter_cycles``, against 70,000                   30,990
=================================================== ==============

One update takes about 780 cycles, of which 516 are vector operations (five
``VPHT``, ``VGAIN``, ``VXUPD`` and ``VPUPD`` for a code update) and the rest
scalar work. The same run at ``N_LANES`` = 8 gives 21,710 cycles, so a lane
costs about 2,320 cycles in all and the cycle stays under 70,000 at every lane
count from 8 to 12. Every cycle that a rate transfer takes beyond the 18 of the
model adds 13 cycles (12 lanes and the PPS phase). The first cycle after a reset
or an initialization request adds about 700 cycles for the initialization.
