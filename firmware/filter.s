; Navigation filter microprogram

; u_mem_filt words
.equ X          0
.equ XS         32
.equ Q          64
.equ P0         96
.equ RC         128
.equ RF         144
.equ FLAGS      160
.equ DT         192
.equ LC         193
.equ LF         194
.equ GC         195
.equ KC         196
.equ RCODE      197
.equ RFREQ      198
.equ KPPS       200
.equ PPSBASE    201
.equ PPSEPOCH   202
.equ SEQ        208
.equ PUB        209
.equ INIT       255

; u_mem_chan lane record
.equ SLOT       0
.equ EX         1
.equ EY         2
.equ EZ         3
.equ SRR        4
.equ CNOM       5
.equ CSCALE     6
.equ WNOM       7
.equ WSCALE     8
.equ GF         9
.equ WEIGHT     10
.equ PREVI      11
.equ PREVQ      12
.equ PREVN      13
.equ SPARE      14
.equ ENTRY      15
.equ LANE_WORDS 21
.equ LANES      12

; dump record
.equ DUMP_WORDS 10
.equ TAG        6
.equ TIMING     7
.equ PHASE      8

; u_mem_meas half
.equ M_EPOCH    0
.equ M_MASK     1
.equ M_X        2
.equ M_SPARE    24
.equ M_LANE     32

; special registers
.equ S_HALF     0
.equ S_EPOCH    1
.equ S_ENABLE   2
.equ S_FIRST    3
.equ S_LANES    4
.equ S_WRITTEN  5
.equ T_SKIP     0
.equ T_PUBLISH  1
.equ T_CYCLES   2
.equ T_DONE     3
.equ T_FIRST    4

; registers kept across a step
.reg ONE    r31
.reg LINK   r30
.reg RCV    r29
.reg HB     r28
.reg EP     r27
.reg MB     r26
.reg LANE   r25
.reg CB     r24
.reg EN     r23
.reg CODEOK r22
.reg FREQOK r21
.reg LB     r20
.reg LM     r19
.reg RFV    r18
.reg SEQR   r17

start:
        waith
        lih     ONE, 0x3F80

; initialize after a reset or on request
        mfs     r1, S_FIRST
        bne     r1, r0, init
        ld      r1, filt, r0, INIT
        beq     r1, r0, init_done
init:
        iori    r2, r0, 0
        iori    r3, r0, 22
init_gain:
        ld      r1, filt, r2, P0
        wrg     r2, r1
        iaddi   r2, r2, 1
        bne     r2, r3, init_gain
        vinit
        iori    r2, r0, 0
        iori    r3, r0, LANES*LANE_WORDS
        iori    r4, r0, 256
init_lane:
        st      r0, chan, r2, PREVN
        st      r0, chan, r2, SPARE
        st      r4, chan, r2, ENTRY
        st      r4, chan, r2, ENTRY+3
        iaddi   r2, r2, LANE_WORDS
        bne     r2, r3, init_lane
        st      r0, filt, r0, SEQ
        mfs     r1, S_FIRST
        beq     r1, r0, init_kept
        iori    r1, r0, 1
        st      r1, filt, r0, PUB
init_kept:
        st      r0, filt, r0, INIT
        mts     T_FIRST, r0
init_done:

; keep the state before the updates
        iori    r2, r0, 0
        iori    r3, r0, 22
copy_state:
        ld      r1, filt, r2, X
        st      r1, filt, r2, XS
        iaddi   r2, r2, 1
        bne     r2, r3, copy_state

; select the halves
        mfs     r1, S_HALF
        iori    r2, r0, 7
        isll    HB, r1, r2
        mfs     EP, S_EPOCH
        mfs     EN, S_ENABLE
        ld      r1, filt, r0, PUB
        iori    r3, r0, 1
        isub    r1, r3, r1
        isll    MB, r1, r2

; discriminators and residuals for every lane
        iori    LANE, r0, 0
        iori    CB, r0, 0
        ior     LB, HB, r0
        iaddi   LM, MB, M_LANE
disc_lane:
        st      r0, filt, LANE, FLAGS
        st      r0, filt, LANE, RC
        st      r0, filt, LANE, RF
        isrl    r1, EN, LANE
        iandi   r1, r1, 1
        beq     r1, r0, disc_off

; read the tag only of a record written in the closing epoch
        mfs     r1, S_WRITTEN
        isrl    r1, r1, LANE
        iandi   r1, r1, 1
        beq     r1, r0, disc_none
        ld      r5, dump, LB, TAG
        iext    r1, r5, 16, 16
        bne     r1, EP, disc_none

; prompt power
        ld      r1, dump, LB, 2
        itof    r6, r1
        ld      r1, dump, LB, 3
        itof    r7, r1
        fma     r8, r6, r6, r0
        fma     r8, r7, r7, r8
        iori    r11, r0, 0
        iori    RCV, r0, 0
        iori    RFV, r0, 0

; code discriminator
        ld      r1, dump, LB, 0
        itof    r12, r1
        ld      r1, dump, LB, 1
        itof    r13, r1
        fma     r14, r12, r12, r0
        fma     r14, r13, r13, r14
        ld      r1, dump, LB, 4
        itof    r12, r1
        ld      r1, dump, LB, 5
        itof    r13, r1
        fma     r15, r12, r12, r0
        fma     r15, r13, r13, r15
        fma     r1, ONE, r15, r14
        fms     r16, ONE, r15, r14
        jal     LINK, recip
        bf      code_none
        fma     r9, r16, r2, r0
        iori    r11, r0, 1
code_none:

; frequency discriminator
        ld      r12, chan, CB, PREVN
        iext    r1, r12, 8, 1
        beq     r1, r0, freq_none
        iaddi   r1, r12, 1
        iext    r1, r1, 0, 8
        iext    r2, r5, 8, 8
        bne     r1, r2, freq_none
        ld      r12, chan, CB, PREVI
        ld      r13, chan, CB, PREVQ
        fma     r14, r12, r7, r0
        fms     r14, r13, r6, r14
        fma     r15, r12, r6, r0
        fma     r15, r13, r7, r15
        fsgn    r14, r14, r15, 2
        ior     r1, r8, r0
        jal     LINK, recip
        bf      freq_none
        fma     r10, r14, r2, r0
        iori    r11, r11, 2
freq_none:

; residuals need the rate entry of the dump and a code discriminator
        iext    r1, r5, 0, 1
        iadd    r2, r1, r1
        iadd    r2, r2, r1
        iadd    r4, CB, r2
        ld      r1, chan, r4, ENTRY
        iext    r2, r5, 0, 8
        bne     r1, r2, resid_done
        iext    r1, r11, 0, 1
        beq     r1, r0, resid_done

; code residual
        ld      r1, chan, r4, ENTRY+1
        ld      r2, filt, r0, GC
        fma     r3, r2, r9, r1
        ld      r1, chan, CB, EX
        ld      r2, filt, r0, X+0
        fma     r3, r1, r2, r3
        ld      r1, chan, CB, EY
        ld      r2, filt, r0, X+1
        fma     r3, r1, r2, r3
        ld      r1, chan, CB, EZ
        ld      r2, filt, r0, X+2
        fma     r3, r1, r2, r3
        ld      r2, filt, r0, X+6
        fms     r3, ONE, r2, r3
        ld      r1, chan, CB, SLOT
        ld      r2, filt, r1, X+8
        fms     RCV, ONE, r2, r3
        st      RCV, filt, LANE, RC
        iori    r12, r0, 1

; frequency residual
        iext    r1, r11, 1, 1
        beq     r1, r0, resid_flags
        ld      r1, chan, r4, ENTRY+2
        ld      r2, chan, CB, GF
        fma     r3, r2, r10, r1
        ld      r1, chan, CB, SRR
        fms     r3, ONE, r1, r3
        ld      r1, chan, CB, EX
        ld      r2, filt, r0, X+3
        fma     r3, r1, r2, r3
        ld      r1, chan, CB, EY
        ld      r2, filt, r0, X+4
        fma     r3, r1, r2, r3
        ld      r1, chan, CB, EZ
        ld      r2, filt, r0, X+5
        fma     r3, r1, r2, r3
        ld      r2, filt, r0, X+7
        fms     RFV, ONE, r2, r3
        st      RFV, filt, LANE, RF
        iori    r12, r12, 2
resid_flags:
        st      r12, filt, LANE, FLAGS
resid_done:

; keep the prompt and report the lane
        st      r6, chan, CB, PREVI
        st      r7, chan, CB, PREVQ
        iext    r1, r5, 8, 8
        iori    r1, r1, 256
        st      r1, chan, CB, PREVN
        st      RCV, meas, LM, 0
        st      RFV, meas, LM, 1
        st      r8, meas, LM, 2
        ld      r1, dump, LB, TIMING
        st      r1, meas, LM, 3
        ld      r1, dump, LB, PHASE
        st      r1, meas, LM, 4
        st      r5, meas, LM, 7
disc_next:
        iaddi   LANE, LANE, 1
        iaddi   CB, CB, LANE_WORDS
        iaddi   LB, LB, DUMP_WORDS
        iaddi   LM, LM, 8
        iori    r1, r0, LANES
        bne     LANE, r1, disc_lane
        br      updates

; clear the words of a disabled lane, or the dump words of a lane without a matching dump
disc_off:
        st      r0, meas, LM, 5
        st      r0, meas, LM, 6
disc_none:
        st      r0, meas, LM, 0
        st      r0, meas, LM, 1
        st      r0, meas, LM, 2
        st      r0, meas, LM, 3
        st      r0, meas, LM, 4
        st      r0, meas, LM, 7
        br      disc_next

; scalar updates, code then frequency for every lane
updates:
        iori    LANE, r0, 0
        iori    CB, r0, 0
        iori    CODEOK, r0, 0
        iori    FREQOK, r0, 0
update_lane:
        ld      r11, filt, LANE, FLAGS
        iext    r1, r11, 0, 1
        beq     r1, r0, update_freq
        ld      r12, chan, CB, EX
        ld      r13, chan, CB, EY
        ld      r14, chan, CB, EZ
        ld      r15, chan, CB, SLOT
        iaddi   r15, r15, 8

; correct the code residual by the updates so far
        ld      r16, filt, LANE, RC
        ld      r1, filt, r0, X+0
        ld      r2, filt, r0, XS+0
        fms     r1, ONE, r2, r1
        fma     r16, r12, r1, r16
        ld      r1, filt, r0, X+1
        ld      r2, filt, r0, XS+1
        fms     r1, ONE, r2, r1
        fma     r16, r13, r1, r16
        ld      r1, filt, r0, X+2
        ld      r2, filt, r0, XS+2
        fms     r1, ONE, r2, r1
        fma     r16, r14, r1, r16
        ld      r1, filt, r0, X+6
        ld      r2, filt, r0, XS+6
        fms     r1, ONE, r2, r1
        fms     r16, ONE, r1, r16
        ld      r1, filt, r15, X
        ld      r2, filt, r15, XS
        fms     r1, ONE, r2, r1
        fms     r16, ONE, r1, r16
        ld      r1, filt, r0, LC
        fmin    r16, r16, r1
        fsgn    r2, r1, r1, 1
        fmax    r16, r16, r2

; code row of H
        iori    r1, r0, 0
        vpht    r12, r1, 3
        iori    r1, r0, 1
        vpht    r13, r1, 2
        iori    r1, r0, 2
        vpht    r14, r1, 2
        iori    r1, r0, 6
        vpht    ONE, r1, 0
        vpht    ONE, r15, 0

; code innovation variance
        ld      r1, filt, r0, RCODE
        ld      r2, chan, CB, WEIGHT
        fma     r1, r1, r2, r0
        iori    r2, r0, 0
        rdpht   r4, r2
        fms     r1, r12, r4, r1
        iori    r2, r0, 1
        rdpht   r4, r2
        fms     r1, r13, r4, r1
        iori    r2, r0, 2
        rdpht   r4, r2
        fms     r1, r14, r4, r1
        iori    r2, r0, 6
        rdpht   r4, r2
        fma     r1, ONE, r4, r1
        rdpht   r4, r15
        fma     r1, ONE, r4, r1
        jal     LINK, recip
        bf      update_freq
        vgain   r2
        vxupd   r16
        vpupd
        iori    r1, r0, 1
        isll    r1, r1, LANE
        ior     CODEOK, CODEOK, r1

update_freq:
        iext    r1, r11, 1, 1
        beq     r1, r0, update_next
        ld      r12, chan, CB, EX
        ld      r13, chan, CB, EY
        ld      r14, chan, CB, EZ

; correct the frequency residual
        ld      r16, filt, LANE, RF
        ld      r1, filt, r0, X+3
        ld      r2, filt, r0, XS+3
        fms     r1, ONE, r2, r1
        fma     r16, r12, r1, r16
        ld      r1, filt, r0, X+4
        ld      r2, filt, r0, XS+4
        fms     r1, ONE, r2, r1
        fma     r16, r13, r1, r16
        ld      r1, filt, r0, X+5
        ld      r2, filt, r0, XS+5
        fms     r1, ONE, r2, r1
        fma     r16, r14, r1, r16
        ld      r1, filt, r0, X+7
        ld      r2, filt, r0, XS+7
        fms     r1, ONE, r2, r1
        fms     r16, ONE, r1, r16
        ld      r1, filt, r0, LF
        fmin    r16, r16, r1
        fsgn    r2, r1, r1, 1
        fmax    r16, r16, r2

; frequency row of H
        iori    r1, r0, 3
        vpht    r12, r1, 3
        iori    r1, r0, 4
        vpht    r13, r1, 2
        iori    r1, r0, 5
        vpht    r14, r1, 2
        iori    r1, r0, 7
        vpht    ONE, r1, 0

; frequency innovation variance
        ld      r1, filt, r0, RFREQ
        ld      r2, chan, CB, WEIGHT
        fma     r1, r1, r2, r0
        iori    r2, r0, 3
        rdpht   r4, r2
        fms     r1, r12, r4, r1
        iori    r2, r0, 4
        rdpht   r4, r2
        fms     r1, r13, r4, r1
        iori    r2, r0, 5
        rdpht   r4, r2
        fms     r1, r14, r4, r1
        iori    r2, r0, 7
        rdpht   r4, r2
        fma     r1, ONE, r4, r1
        jal     LINK, recip
        bf      update_next
        vgain   r2
        vxupd   r16
        vpupd
        iori    r1, r0, 1
        isll    r1, r1, LANE
        ior     FREQOK, FREQOK, r1

update_next:
        iaddi   LANE, LANE, 1
        iaddi   CB, CB, LANE_WORDS
        iori    r1, r0, LANES
        bne     LANE, r1, update_lane

; report the updated state
        st      EP, meas, MB, M_EPOCH
        iori    r1, r0, 16
        isll    r1, FREQOK, r1
        ior     r1, r1, CODEOK
        st      r1, meas, MB, M_MASK
        iori    r2, r0, 0
        iori    r3, r0, 22
        iaddi   r4, MB, M_X
report_state:
        ld      r1, filt, r2, X
        st      r1, meas, r4, 0
        iaddi   r2, r2, 1
        iaddi   r4, r4, 1
        bne     r2, r3, report_state
        st      r0, meas, MB, M_SPARE
        st      r0, meas, MB, M_SPARE+1
        st      r0, meas, MB, M_SPARE+2
        st      r0, meas, MB, M_SPARE+3
        st      r0, meas, MB, M_SPARE+4
        st      r0, meas, MB, M_SPARE+5
        st      r0, meas, MB, M_SPARE+6
        st      r0, meas, MB, M_SPARE+7
        iori    r1, r0, 1
        mfs     r2, S_LANES
        isll    r1, r1, r2
        iaddi   r1, r1, -1
        isub    r1, r1, CODEOK
        mts     T_SKIP, r1

; propagate the state
        ld      r5, filt, r0, DT
        ld      r1, filt, r0, X+0
        ld      r2, filt, r0, X+3
        fma     r1, r5, r2, r1
        st      r1, filt, r0, X+0
        ld      r1, filt, r0, X+1
        ld      r2, filt, r0, X+4
        fma     r1, r5, r2, r1
        st      r1, filt, r0, X+1
        ld      r1, filt, r0, X+2
        ld      r2, filt, r0, X+5
        fma     r1, r5, r2, r1
        st      r1, filt, r0, X+2
        ld      r1, filt, r0, X+6
        ld      r2, filt, r0, X+7
        fma     r1, r5, r2, r1
        st      r1, filt, r0, X+6

; propagate the covariance
        vcopy
        vpropa  r5
        vpropb  r5
        iori    r2, r0, 0
        iori    r3, r0, 22
load_noise:
        ld      r1, filt, r2, Q
        wrg     r2, r1
        iaddi   r2, r2, 1
        bne     r2, r3, load_noise
        vqadd

; next rate sequence number
        ld      r1, filt, r0, SEQ
        iaddi   r1, r1, 1
        iandi   SEQR, r1, 255
        st      SEQR, filt, r0, SEQ

; PPS phase from the clock bias
        ld      r1, filt, r0, KPPS
        ld      r2, filt, r0, X+6
        ld      r3, filt, r0, PPSBASE
        fma     r3, r1, r2, r3
        ftoi    r3, r3, 0
        ld      r4, filt, r0, PPSEPOCH
        iori    r5, r0, 35000
        blt     r3, r0, pps_early
        blt     r3, r5, pps_limit
        isub    r3, r3, r5
        iaddi   r4, r4, 1
        br      pps_limit
pps_early:
        iadd    r3, r3, r5
        iaddi   r4, r4, -1
pps_limit:
        blt     r3, r0, pps_floor
        blt     r3, r5, pps_epoch
        iaddi   r3, r5, -1
        br      pps_epoch
pps_floor:
        iori    r3, r0, 0
pps_epoch:
        iori    r6, r0, 1000
        blt     r4, r0, pps_wrap_up
        blt     r4, r6, pps_send
        isub    r4, r4, r6
        br      pps_send
pps_wrap_up:
        iadd    r4, r4, r6
pps_send:
        iori    r6, r0, 16
        isll    r4, r4, r6
        ior     r4, r4, r3
        iori    r1, r0, 14
        xfer    SEQR, r1, r4, r0

; NCO rates for every enabled lane
        iori    LANE, r0, 0
        iori    CB, r0, 0
        iaddi   LM, MB, M_LANE
rate_lane:
        isrl    r1, EN, LANE
        iandi   r1, r1, 1
        beq     r1, r0, rate_next
        ld      r12, chan, CB, EX
        ld      r13, chan, CB, EY
        ld      r14, chan, CB, EZ

; predicted range rate
        ld      r1, chan, CB, SRR
        ld      r2, filt, r0, X+3
        fms     r1, r12, r2, r1
        ld      r2, filt, r0, X+4
        fms     r1, r13, r2, r1
        ld      r2, filt, r0, X+5
        fms     r1, r14, r2, r1
        ld      r2, filt, r0, X+7
        fma     r1, ONE, r2, r1

; predicted range
        ld      r2, filt, r0, X+6
        ld      r3, filt, r0, X+0
        fms     r2, r12, r3, r2
        ld      r3, filt, r0, X+1
        fms     r2, r13, r3, r2
        ld      r3, filt, r0, X+2
        fms     r2, r14, r3, r2
        ld      r15, chan, CB, SLOT
        ld      r3, filt, r15, X+8
        fma     r2, ONE, r3, r2

; range that the code NCO reaches with the last rates
        iaddi   r3, SEQR, -1
        iandi   r3, r3, 255
        iext    r4, r3, 0, 1
        iadd    r5, r4, r4
        iadd    r5, r5, r4
        iadd    r5, r5, CB
        ld      r6, chan, r5, ENTRY
        ior     r7, r2, r0
        bne     r6, r3, rate_steer
        ld      r7, chan, r5, ENTRY+1
rate_steer:
        fms     r8, ONE, r7, r2
        ld      r9, filt, r0, KC
        fma     r8, r9, r8, r1
        ld      r9, filt, r0, DT
        fma     r10, r9, r8, r7

; rate words
        ld      r9, chan, CB, CSCALE
        ld      r11, chan, CB, CNOM
        fma     r9, r9, r8, r11
        ftoi    r9, r9, 0
        ld      r11, chan, CB, WSCALE
        ld      r12, chan, CB, WNOM
        fma     r11, r11, r1, r12
        ftoi    r11, r11, 0

; keep the entry and send
        iext    r4, SEQR, 0, 1
        iadd    r5, r4, r4
        iadd    r5, r5, r4
        iadd    r5, r5, CB
        st      SEQR, chan, r5, ENTRY
        st      r10, chan, r5, ENTRY+1
        st      r1, chan, r5, ENTRY+2
        st      r9, meas, LM, 5
        st      r11, meas, LM, 6
        xfer    SEQR, LANE, r9, r11
rate_next:
        iaddi   LANE, LANE, 1
        iaddi   CB, CB, LANE_WORDS
        iaddi   LM, LM, 8
        iori    r1, r0, LANES
        bne     LANE, r1, rate_lane
        mts     T_CYCLES, r0

; publish and finish
        ld      r1, filt, r0, PUB
        iori    r2, r0, 1
        isub    r1, r2, r1
        mts     T_PUBLISH, r1
        st      r1, filt, r0, PUB
        mts     T_DONE, r0
        br      start

; reciprocal of r1 into r2, F set when flagged, uses r3
recip:
        rcp     r2, r1
        bf      recip_end
        fms     r3, r1, r2, ONE
        fma     r2, r2, r3, r2
        fms     r3, r1, r2, ONE
        fma     r2, r2, r3, r2
recip_end:
        jr      LINK
