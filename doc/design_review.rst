Design review
=============

The plan was reviewed before any design work by working concrete cases
through it from the requirements and the plan alone, and reviewed again after the
architecture changed. Every finding below has been fixed in the plan. A
finding counts as tested only when the test or run named for it has landed
and passes. Until then its state is "fixed in the plan, test pending".

The first review recomputed these budgets and found them to hold: a core of
about 1,490 um at 56%, 1,120 of 1,640 um of pad ring per side, SRAM read data
into a register at the pins (about 1 ns of setup slack), ``pps`` and
``epoch_irq``, MISO, front-end hold at the fast corner, the filter cycle, the
spare-cell grid (worst point 177 um) and the drop limit of 1.6% at the
workload's own power. FMA stage 3 and the 1.5 ns insertion target of
``clk_core`` came out close to their limits.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - A lane ending its code epoch in the last sample of an epoch is written
       after the tick, so the sequencer read stale words or a word in the cycle
       of its write. A lane whose code period differs from 35,000 samples
       drifts across the tick, leaving one half without its dump and the next
       with two.
     - high
     - Each dump is tagged with the filter epoch and code-epoch counts and
       written into the half its tag selects. The half ready is sent only when
       no dump of the closing epoch is queued. A lane without a new dump is
       skipped, and the frequency update needs a code-epoch count exactly one
       above the stored prompt's.
     - Testbench runs with a lane ending in each of the last 10 x N_LANES
       samples before the tick, all lanes ending together, and a lane drifting
       across the tick both ways.
     - tested: testbench run dr1 passes
   * - DR-2
     - After reset every lane is disabled and gated, so an enable applied at
       the next code epoch never takes effect, and a rate transfer into a gated
       register never acknowledges and blocks every later one.
     - high
     - The lane enable and its clock-gate enable sit in an ungated register
       set when the transfer completes, and the rate transfer's receiving
       registers lie outside the lane gates.
     - Testbench run enabling lanes one by one from reset, then disabling and
       re-enabling one in mid-traffic.
     - tested: testbench run dr2 passes, on the RTL and on both netlists
   * - DR-3
     - With SCLK idle during reset, the SPI reset synchronizer released only
       inside the first frame, so its first bits were lost and the access went
       to a shifted address.
     - high
     - The frame logic is cleared while ``spi_cs_n`` is high and by ``rst_n``,
       and released when ``spi_cs_n`` falls. ``spi_cs_n`` is timed for recovery
       and removal against ``clk_spi``.
     - Testbench run with a frame in the first cycle after each reset ends,
       and frames of every length cut short.
     - tested: testbench run spi passes
   * - DR-4
     - A lane reset alone left the half-ready toggle out of step, so a used
       half was filtered again. A filter reset during a rate transfer could
       give a lane a torn rate or a code rate of 0, which stops it for good.
     - high
     - A lane or filter reset clears both ends of every crossing between the
       two domains, asserted together and released by each end's own
       synchronizer. The sequencer drops a cleared transfer. A lane without a
       code epoch in the previous filter epoch applies its pending rate at the
       tick, and code rates are clamped to a valid range.
     - Testbench runs with each reset alone in mid-traffic, in every cycle of
       a rate transfer and of a half-ready transfer, and both together, from a
       random start state.
     - tested: testbench run resets passes, on the RTL and on both netlists
   * - DR-5
     - Near the sensitivity limit cross over dot is Cauchy-distributed, and an
       exact zero gives infinity from the reciprocal. Through the state the
       fault reaches every lane's rates. A lane's first dump has zero early and
       late power.
     - high
     - The frequency discriminator is the cross product times the sign of the
       dot product over the prompt power. A reciprocal of zero or of a flushed
       value returns the largest finite value and skips the update. Residuals
       are clamped, and a lane with zero early-plus-late power is skipped.
     - Unit testbenches of the FMA (31,362 vectors) and of the reciprocal
       seed (4,554 vectors) against the bit-accurate model, with zero,
       subnormal, overflow, infinite and NaN operands, both passing in the
       unit test run. The model and testbench cases with zero, tiny and
       noise-only dumps are pending.
     - tested: testbench run dr5 and the FMA, reciprocal and converter unit tests pass
   * - DR-6
     - The two-port macro's Liberty times port A's read data only from the
       sample clock, so a BIST read on port A at core speed was never timed.
       A dump write could fall in the cycle in which the BIST enable changes.
     - medium
     - The two-port macro is written through port A's BIST inputs and read
       through port B, both on ``clk_core``. The BIST controller holds the
       dump writer in reset from one sample period before the BIST enable
       rises until after it falls.
     - ``mbist`` mode timed at sign-off with no exception on the read data.
       BIST simulation on the final netlist with the lanes running at its
       start and with a faulty bit in each macro's model.
     - tested: testbench run bist, the BIST simulation of the final netlist and mbist-mode timing pass
   * - DR-7
     - Two strips side by side with open channels did not fit the east
       quadrant, the ``clk_core`` pad sat over a strip, and a stacked macro's
       pins faced the back of the macro above.
     - high
     - The strip block runs from about x = 537 to 1,450 um (at a core of
       1,490 um) with 40 um channels at both ends, ``clk_core`` enters at its
       west end, and the other three 1P macros form a column in the south-east
       corner, pins north, with 80 um pin channels.
     - Floorplan check in CI (macro places, orientation, channels, pin sides)
       and global route with no overflow.
     - tested: the floorplan check passes, and detailed routing ends with no marker
   * - DR-8
     - At 300 um high the band between the strip pairs held 61 to 68% of cells
       before repair and 70 to 80% after hold fixing, with 744 macro pins in
       the same region.
     - medium
     - The band is about 400 um high (349,000 um2), 46 to 51% before repair,
       and the strip block about 638 um high.
     - Placement density map of the band in the run record and global route
       with no overflow there.
     - tested: band cell density 67.7% at placement with the covariance path held in the band
       (99.9% of its registers), routed with no marker

Second review
-------------

The second review's cases are numbered on from the first.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-9
     - No code phase was recorded, so neither the pseudorange nor the 1PPS
       alignment could be obtained.
     - high
     - Each dump also holds the sample count within the filter epoch and the
       code and carrier NCO phases at the code epoch. Records are 10 words,
       120 words a half at 12 lanes, and the half ready follows within
       10 x N_LANES sample clocks.
     - Lane testbench comparing all ten words of every record with the
       reference model (three scenarios, passing in the unit test run), and a
       top-level run reading words 7 to 9 through the host.
     - tested: the lane unit test checks all ten dump words, and testbench
       run review checks words 7 and 8 in the measurement record and passes
   * - DR-10
     - Each scalar update reused a residual formed before the earlier
       updates, so a common error was corrected once per lane. With ten lanes
       and a 30 m clock-bias error the gains summed to 2.9 and the state moved
       87 m.
     - high
     - Before each scalar update the residual is corrected by
       H (x - x_start), x_start being the state before the epoch's first
       update, about five FMA operations an update.
     - Model and testbench case with ten lanes and a 30 m common clock-bias
       error, in which the clock bias moves by no more than the 30 m error.
     - tested: testbench run review passes
   * - DR-11
     - Dumps integrated on old NCO rates were compared with a state that had
       already been corrected for them.
     - high
     - Each dump carries the sequence number of the rates it ran on. The two
       most recent rate entries of each lane are kept in ``u_mem_chan``, and
       the residual is formed from those rates plus the discriminator minus
       the prediction from the current state.
     - Testbench case with rates changing every epoch and dumps one rate
       sequence behind.
     - tested: testbench run review passes
   * - DR-12
     - After a reset of one domain the epoch that the sequencer expected never
       matched the dump tags again, so no lane was updated.
     - high
     - The half-ready crossing carries the closing filter epoch count with the
       half index, and each lane's tag is compared with that count.
     - Testbench runs with a lane reset alone and a filter reset alone in
       mid-traffic, checking that updates resume within two epochs.
     - tested: testbench run resets passes, on the RTL and on both netlists
   * - DR-13
     - A host reading on the epoch interrupt got measurements from two epochs,
       because the filter cycle was rewriting them during the read.
     - medium
     - ``u_mem_meas`` is written in alternate halves, and the half index and
       epoch are published in MEAS_PUB at the end of each filter cycle.
     - Testbench run in which the host reads on every epoch interrupt and
       checks that every word read belongs to the published epoch.
     - tested: testbench run workload reads every half by MEAS_PUB and passes
   * - DR-14
     - A host-requested reset could land during an SRAM access and corrupt
       words that should survive it.
     - high
     - The reset controller first drops the affected memory enables
       synchronously in each port's own clock domain, waits one cycle of that
       clock, and only then asserts the reset.
     - Testbench runs with host resets in every cycle of an SRAM access,
       then a check of every host-written word.
     - tested: testbench run resets passes, on the RTL and on both netlists.
       The macro pin bench (``tests/pins``) watches every macro port at each
       assertion of the filter, lane and dump resets, with a filter reset
       in a running filter cycle (``fe_clk`` running and stopped), a lane
       reset in a dump burst and the BIST hold, and its runs pass

Third review
------------

The plan's revision C, which gates the idle core-clock logic, was reviewed in the same way.
Its case is numbered on from the second review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-15
     - A run started from the one-cycle detect of the synchronized ``mbist_en`` rising at
       core edge k. Behind a registered gate enable the first gated edge reaches the
       controller at k + 2, when the detect has been 0 since k + 1, so the controller stayed
       in IDLE and no run started, also with ``mbist_en`` high as ``rst_n`` is released.
     - high
     - A start request flop on the free clock is set by the detect while the controller is
       in IDLE and cleared once it has left IDLE. The controller starts from the request, and
       the gates' enable is the registered "request set or controller not idle". A rise
       during a run is ignored.
     - BIST start test (``tests/bist_gate``) on the RTL and the delivered netlist: runs after
       a 5,000-cycle idle with the gates closed, a rise in the first cycle after the chip
       reset, the pin held high through it, one-cycle pulses, and second rises during a run
       and in the cycles around the controller's return to IDLE. The sign-off's planted fault
       (``tests/faults/bist_start_detect.patch``) starts the controller from the detect, and
       the chip testbench's bist run must fail it.
     - closed: ``make bist-gate`` passes on the RTL and its self-test fails all four bad
       copies. In the release 2.0 run the netlist run passed, its self-test failed both
       damaged netlists, and the planted fault failed the bench's bist run

Open points
-----------

These weaknesses were found after the reviews, by working through the synthesis and
layout runs and the other documents.

* The standard cells come to about 870,000 um2 at eight lanes (run *First placement at full
  size*), against the first estimate of 800,000 um2 at ten, so the core is 1,531 um a side.
* The filter cycle takes 21,655 core cycles at eight lanes in the testbench's workload run,
  about 1.2 times the first per-lane estimate, because the engine does not overlap its
  instructions. It stays well within the 70,000-cycle limit.
* The kit's fast SRAM Liberty is characterized at -55 C, the standard cells' fast corner at
  -40 C.
* The SPI frame logic is cleared by ``spi_cs_n`` in every mode, so the tester must hold
  ``spi_cs_n`` low during scan shift and capture.
* The dump record's carrier phase (word 9) is not copied into the measurements, because a
  ninth word per lane does not fit a half at twelve lanes.
* A filter reset request that arrived while a lane reset was held asserted the filter reset
  without first quiescing the sequencer's memories. It was found by reasoning. The reset
  controller now takes every clear through a quiesce of its own, also one whose request joins
  while another is held, its assertions fail a run that breaks the order, and the testbench's
  resets run drives the case.
* After power-up the dump buffer holds random words, and before a lane's first dump a stale word
  whose tag carried the current filter epoch would have been taken as that lane's record. The
  same held for a record written before a lane reset or a BIST run, and for one 65,536 epochs
  old. It was found by reasoning. The dump writer now keeps a mask of the records written in
  each half's epoch and hands it over with the half ready, and the sequencer reads a lane's tag
  only when its bit is set. The resets run's record-mask case fails on the RTL before the change
  and passes on it. The epoch count wrap test (``tests/epoch_wrap/run.sh``) drives the
  65,536-epoch case on the core. It sets the epoch count to 65,534 after a lane has written its
  record of epoch 0, and disables the lane across the wrap until late in epoch 0, so that the old
  record's tag matches again. The filter cycle of epoch 0 skips the lane, and the test passes. It
  fails on copies of the RTL in which the tick does not clear the mask or the sequencer ignores it.
* A tick that fell inside a lane reset applied a lane's pending band. It was found by reading
  the RTL. The lanes now apply nothing while in reset, as the interface document states. The
  resets run holds a lane reset across a tick with a band change pending, and fails on the RTL
  before the change.
* A published measurement half left the words of disabled lanes unwritten, so the host read
  random words after power-up and the resets run failed four-state. The sequencer now writes
  every word of the half in its cycle. The resets run reads every word of each published half
  against the sequencer document, and ``tests/fourstate/run.sh`` runs the resets and workload
  runs four-state in the event simulator.
* Placement and the slew repairs strung the reset nets into chains of up to 25 buffers,
  because only the ``func`` mode, where the resets have slack, was timed there. The reset nets
  are now built as planned trees in a stage of their own (plan, "Reset distribution").
* The placer left 17% of the covariance path's registers outside the band between the strip
  pairs, with strip pin nets up to 1,103 um. A region now holds them during global placement,
  and the floorplan check holds the band share and the pin nets (plan, "Strip block and
  band").
* The chip testbench sees the design at its ports only, so two mutants survived it that only
  the macro pins show: the filter quiesce held low, which lets the sequencer's memory enables
  run into a filter reset, and ``u_mem_fp0``'s BIST clock inverted, which leaves word 0
  uncompared in the last March element. The macro pin bench catches both, with a
  neighbourhood write fault in ``u_mem_fp0`` that only the last element can see. The sign-off
  counts that bench as an extra bench, which a release run leaves out, so the testbench alone
  stays at 24 of 30 mutants over all modules. The watchers and the fault were moved into the
  chip testbench once, as runs of its own, and it then caught 26 of 30 alone (commit 4b0ff71,
  make signoff from an empty build). The sign-off's design check failed that testbench, because
  a bind into a kit macro reaches inside the design, which the design's own bench must not do.
  The move was taken back. Neither mutant changes a chip port in a zero-delay simulation
  without a fault in a macro model, so the testbench cannot catch them at its ports.
* The background flag of the ``u_mem_fp1`` BIST engine with its ``SELF_CHECK`` match inverted
  survives, and no input can catch it. The flag is read only in ``RUN``, where the mutant keeps
  the original's logic. Outside ``RUN`` the mutant clears the flag in every state but
  ``SELF_CHECK``, where it holds the flag instead of clearing it. The flag is already zero
  there, because the mutant clears it in ``IDLE`` and ``SELF_TEST``. Both versions therefore run
  the checkerboard pass and then the zeros pass, with the same length, reads, writes and
  signature, and no memory fault tells them apart. They differ only from the end of a run to
  the next ``SELF_CHECK``, where the original keeps the flag at one and nothing reads it. The
  sign-off's own proof did not decide the mutant within its time limit. ``make bist-bg-proof``
  proves it outside CI. The script copies the engine with the mutation, checks the copy against
  the same select inverted in the elaborated engine, and proves by k-induction that a miter of
  the engine and the copy, with the same inputs and reset, keeps every output equal for all
  time. The outputs alone are not inductive even at depth 80, because a state pair that reset
  never reaches can hide a difference for thousands of cycles. The miter therefore also
  asserts that every other register is equal (the capture register where a read uses it), that
  the mutant's flag is zero in ``SELF_CHECK``, that both flags are zero in ``ENABLE`` and that
  they are equal in ``RUN``. In the run recorded beside the script the proof closes at induction
  depth 1 with an 80-step base case in 15 s. Its self-test sees the miter fail at step 69 on
  ``bist_din`` when the copy writes the opposite pattern in ``RUN``, and sees an undecided and a
  timed-out proof fail the target. The proof covers the engine's RTL, not the netlist.
* Inverting bit 0 of the reciprocal seed changes no reciprocal after the two Newton-Raphson
  steps for any of the 2^32 FP32 operands (``make recip-exhaustive-all``, 41 minutes), so
  that mutant cannot be caught.

Revision B
----------

These points concern the metal-only change of revision B (STATUS[6] and the new ID), which
reuses the release's layout, as *Lherzolite-VTL interface*, section "Revisions", describes.

* The release drops a half ready that arrives during a filter cycle, while the interface
  document of release 1.0.1 said it was kept. No run at 140 MHz shows it, since a cycle takes
  21,655 of the 140,000 core cycles of an epoch. ``make half-drop`` shows the drop on the
  release RTL at a core clock of 430 ns, and its self-test fails a copy of the RTL that keeps
  the event. The documents and the model now follow the RTL.
* The flag's flop joins no scan chain, as the plan keeps every spare flop off the chains, so the
  scan test does not reach the flag's flop or its set term. The chains keep the release's
  lengths, 4 x 2,577 flops. A first version held the flag through the flop's own scan
  multiplexer, with the scan enable on the flag. The crossing check then took the shift mode as
  capturing and failed 7,476 unlisted crossings there, so a spare multiplexer of a third group
  holds the flag instead, and the flop's scan pins stay tied.
* The router moved four nets that the change does not touch to make way for the new wires.
  A trial with an earlier choice of spare group, which held the wiring of 8,009 nets around
  the change fixed as special wiring, ended with two spacing markers at the spare flop's pins
  after 9 minutes of routing, so the ECO lets the router move its neighbours, and the goal on
  rerouted nets counts them.
* Revision B's testbench does not test a drop and a clear in the same core cycle at the chip's
  ports, and no half ready can arrive during a BIST run, because the run holds the dump writer
  idle. The model's unit check covers both, without cycle timing.
* Revision B's testbench takes 37.9 s of its 40 s budget, so a later test needs time taken
  from another run.

Revision C
----------

These points were found while revision C's clock gates were added and tested.

* The plan, section "Clock structure", has a clock gate stop the BIST engines outside the
  ``mbist`` mode since release 1.0, but releases 1.0 to 1.1 clocked the controller and all
  eight engines from the free core clock, and no document listed the gap. In the release 1.1
  run the controller and its engines took 7.13 mW of the 30.23 mW over the tracking epoch, by
  the sign-off's power table summed by unit. Revision C adds the gates and the start request
  of DR-15.
* The host access test (``tests/host_gate``) cannot see HOST_CODE_RATE's gate open one cycle
  late, nor HOST_CARR_RATE's, which is built the same way. The late edge ends ANSWER instead
  of DECODE, and the write data is still held in the access capture then. Only a later read
  or HOST_RATE_GO uses the register, and its DECODE comes at least three core cycles after
  the write's, so no port shows the late load. A gate left open one cycle too long loads the
  same write data again and changes no value. The test checks values, not the gate, and has no
  bad copy for either case.
* The core clock tree misses the clock plan's skew target and meets its insertion target, with
  162 ps and 1.468 ns at the slow corner on the layout at the head of the repository against
  150 ps and 1.5 ns (release 2.0: 242 ps and 1.634 ns). The tree builder chooses the branch
  levels of a whole tree from the placement and pads every branch to the deepest one, so the
  tree stage builds the top of ``clk_core`` itself: copies of the filter datapath's gate, one for
  each eighth of its registers, drivers for four parts of the ungated sinks, a subtree from the
  builder below each, and root buffers at the pad that drive them all, with taps for the early
  branches. On the placement before the reset mends the same stage gives 136 ps and 1.450 ns.
  The extraction that the routed ECO balances on reads some branches up to 70 ps later than
  the checklist's extraction of the routed DEF, and trials that balanced on the latter did not
  bring the skew down (run record *Core clock tree built from the pad*).
* No host write can be decoded in the first core cycle after the chip reset ends, because the
  SPI request's synchronizer is reset with the bridge. The host access test makes each gated
  register's first write at the earliest decode, in the third core cycle, and for the rate
  transfer also in the first cycle after a lane or filter reset's transfer reset ends.
* Mutant 17, ``mbist_misr_fail`` not cleared at the start of a run, survives every bench.
  The flag is written again when the engines finish, before ``mbist_fail`` is formed, so the
  mutant differs only in MBIST[9] read during a run, and only after a run whose signature
  register failed its own check. That needs a faulty compactor, which the chip testbench has
  no way to make. This rests on reading the RTL, not on a proof.
* In release 2.0's draw, mutant 29, the core end of the transfer reset left out of
  ``core_released``, survived as in release 1.0. It would have needed the core end released
  after the sample end was seen released. Both clears fell on one core edge and the core end was
  released two core edges later, while the sample end's release passed two sample-clock flops
  and a two-flop core synchronizer, so it was seen no earlier, and the 255-cycle time-out came
  far later. This too rested on reading the RTL. The reset controller that followed the release
  has no such term.

After release 2.0
-----------------

These defects were found after release 2.0, by simulation at the chip's ports and by reading the
RTL and constraints. Releases 1.0 to 2.0 share all five. Each is mended at its cause and built
into the layout at the head of the repository (run record *Reset and transfer mends after release
2.0*).

* A restart request, ``u_mem_filt`` word 255 set again without a reset, made the next filter
  cycle write the published measurement half, because the initialization stored 1 to word 209
  every time. A host read of the published half could then mix two epochs and still find
  MEAS_PUB unchanged. The initialization now stores word 209 only when the filter starts from a
  reset, and the sequencer document's step 2 says so. The chip testbench's workload and dr5 runs
  fail on the old firmware, and the host reset test (``tests/host_reset``) watches the
  ``u_mem_meas`` pins through restart requests with either half published.
* The reset controller ran one quiesce, hold and release sequence for all its clears, so a lane
  reset stayed asserted, with STATUS[0] high, while a filter reset or a BIST run was held, and a
  filter reset while a lane reset was held, with every memory window write lost. Each clear now
  has its own sequence and is held by its own requests only, the crossings stay in reset while
  any reset holds them, and the dump writer's records wait only for the lane and dump buffer
  clears. The host reset test ends each reset while the other or a BIST run is held, and each
  ends 19.8 to 21.6 sample clocks after its own bit is written 0.
* The rate transfer answered the sequencer only while no host reset quiesced it, so a lane reset
  during a filter cycle held the cycle in its rate transfers for the whole reset, and a cycle took
  219,677 core cycles in one case. An offer made during a reset is now taken and dropped, and the
  cycle goes on. The host reset test holds lane resets of 49,000 samples and of the minimum length
  over the transfers, and the cycles take 21,557 and 21,613 core cycles against 21,658 and 21,657
  undisturbed.
* The registers behind the SRAM pins cleared asynchronously on the chip reset, each at its own
  time through the reset tree, so a chip reset asserted near a core clock edge could enable
  ``u_mem_chan`` or ``u_mem_filt`` with a partly cleared address or data and corrupt a
  host-written word. The core domain now catches ``rst_n`` in a reset synchronizer and asserts
  its resets through two more flops on a core clock edge. A zero-delay simulation cannot show
  this case. The checklist times the assertion from the last of those flops through the reset
  pins into every SRAM input pin, with the preset and clear arcs enabled.
* The shift constraints held the BIST start synchronizer's output at 0, so its scan link into the
  next chain element was never timed, and the mission constraints held it at 0 or 1, which left
  its path into the BIST controller untimed. No constant is set on it now. The checklist reports
  the setup and hold slack of both paths in every mode and corner.

The tests moved with the mends, and the mutants were drawn again from the mended RTL:

* With the sequencer's offers dropped during a reset, no transfer went through the rate
  transfer's held data in the first cycle after a reset any more, so the host access test's
  copy whose held-data gate misses that cycle passed its self-test. The test now holds the sample
  clock, so that a lane reset ends on its time-outs in a known cycle, and aims that cycle at a
  sequencer offer (case 2b); the copy fails there.
* One survivor of the new draw held ``rst_n`` off the SPI reset synchronizer's test bypass, which
  only test mode shows. The macro pin bench's run test_bypass compares every bypass with ``rst_n``
  and both test clock muxes with ``clk_core`` in test mode, and catches it.
* Mutant 6, the reset controller's ``continuing`` term stuck at 1, keeps the quiesce one core
  cycle longer after a reset's last release. A transfer after the reset then starts one cycle
  later, and a lane applies its rates or control at its next code epoch anyway, so no port shows
  the cycle unless it meets a code epoch. This rests on reading the RTL.
* Mutant 16, bit 9 of the integer converter's normalized value stuck at 0, changes only integers
  of 2^22 or more in magnitude. The firmware converts only the dump's integrator words, and a
  mixed sample is at most 9 in magnitude, so an integrator stays under 2^19 over a code epoch of
  at most 37,334 samples and no input at the ports reaches the bit. This too rests on reading the
  RTL and the firmware.
* Control mutant 105 ends a clear's sequence as soon as the clear falls, not once its release is
  seen, which ends STATUS[0] or STATUS[1] two or three sample clocks early. No bench times the
  STATUS bits against the sample-side release that closely.

From a random start state with ``rst_n`` falling before the first core clock edge, the reset
controller's two assertions can fire before the core domain has asserted its reset, because their
disable input is itself still random. A run must give the chip reset two core clock edges, as the
integration notes' reset sequence requires, before it judges them.
