#!/usr/bin/env python3
"""Half-ready events and the revision switch on the sequencer model"""

import argparse
import os
import sys
import traceback

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
ROM_IMAGE = os.path.join(ROOT, "tests", "cases", "filter_rom.hex")

# Short program that publishes half 0, stores FILT_CYCLES and ends the cycle, with
# two instructions on the way back to WAITH
WAITH = 0x30 << 26
NOP = 0x00000000
MTS_PUBLISH = (0x32 << 26) | 1
MTS_CYCLES = (0x32 << 26) | 2
MTS_END = (0x32 << 26) | 3
BR_START = 0x28 << 26
SHORT_PROGRAM = [WAITH, NOP, NOP, NOP, MTS_PUBLISH, MTS_CYCLES, MTS_END, NOP, NOP, BR_START]

STATUS_HALF_DROPPED = 1 << 6
EPOCH_AT_140_MHZ = 140_000
EPOCH_AT_20_MHZ = 20_000


class Failure(Exception):
    pass


def expect(condition, text):
    if not condition:
        raise Failure(text)


def short_sequencer(revision="A"):
    if revision == "A":
        sequencer = iss.Sequencer(SHORT_PROGRAM, 8)
    else:
        sequencer = iss.Sequencer(SHORT_PROGRAM, 8, revision=revision)
    expect(sequencer.run() == 0 and sequencer.pc == 0, "the program does not start by waiting")
    return sequencer


def offer(sequencer, epoch):
    sequencer.events.append((epoch & 1, epoch, 0xFF))


def step_until_idle(sequencer):
    while sequencer.busy:
        expect(sequencer.step(), f"the program stopped at {sequencer.pc:#05x} with a cycle running")


def status_flag(sequencer):
    return sequencer.read_register(iss.REG_STATUS) & STATUS_HALF_DROPPED


def flagged_sequencer():
    sequencer = short_sequencer("B")
    offer(sequencer, 1)
    sequencer.step()
    offer(sequencer, 2)
    sequencer.run()
    expect(status_flag(sequencer), "STATUS[6] is not set by a half ready dropped during a cycle")
    return sequencer


# Events on the short program
def test_drop_during_cycle():
    sequencer = short_sequencer()
    offer(sequencer, 1)
    sequencer.step()
    expect(sequencer.busy, "WAITH did not start the cycle")
    offer(sequencer, 2)
    sequencer.run()
    expect(sequencer.meas_pub_epoch == 1, f"MEAS_PUB epoch {sequencer.meas_pub_epoch} after the first cycle, not 1")
    executed = sequencer.run()
    expect(executed == 0, f"the dropped event started a cycle ({executed} instructions, "
                          f"MEAS_PUB epoch {sequencer.meas_pub_epoch})")
    offer(sequencer, 3)
    sequencer.run()
    expect(sequencer.meas_pub_epoch == 3, f"MEAS_PUB epoch {sequencer.meas_pub_epoch} after epoch 3, not 3")


def test_taken_on_way_back():
    sequencer = short_sequencer()
    offer(sequencer, 1)
    step_until_idle(sequencer)
    expect(sequencer.pc != 0, "the program is already back at WAITH")
    offer(sequencer, 2)
    sequencer.run()
    expect(sequencer.meas_pub_epoch == 2, f"an event taken before WAITH was lost, MEAS_PUB epoch "
                                          f"{sequencer.meas_pub_epoch}")


def test_second_on_way_back_dropped():
    sequencer = short_sequencer()
    offer(sequencer, 1)
    step_until_idle(sequencer)
    offer(sequencer, 2)
    offer(sequencer, 3)
    sequencer.run()
    expect(sequencer.meas_pub_epoch == 2, f"MEAS_PUB epoch {sequencer.meas_pub_epoch}, not 2 from the event taken first")
    executed = sequencer.run()
    expect(executed == 0, f"the second event started a cycle ({executed} instructions)")


def test_drop_filt_run_and_bist():
    sequencer = short_sequencer()
    sequencer.filt_run = 0
    offer(sequencer, 1)
    expect(sequencer.run() == 0, "an event was taken with FILT_RUN 0")
    sequencer.filt_run = 1
    expect(sequencer.run() == 0, "an event dropped with FILT_RUN 0 started a cycle after FILT_RUN was set")
    sequencer.start_bist()
    offer(sequencer, 2)
    sequencer.end_bist()
    expect(sequencer.run() == 0, "an event that arrived during BIST started a cycle")
    offer(sequencer, 3)
    sequencer.run()
    expect(sequencer.meas_pub_epoch == 3, f"MEAS_PUB epoch {sequencer.meas_pub_epoch} after epoch 3, not 3")


def test_filt_run_cleared_mid_cycle():
    sequencer = short_sequencer()
    offer(sequencer, 1)
    sequencer.step()
    sequencer.filt_run = 0
    sequencer.run()
    expect(sequencer.meas_pub_epoch == 1 and not sequencer.busy, "the running cycle did not complete")
    offer(sequencer, 2)
    expect(sequencer.run() == 0, "a cycle started with FILT_RUN 0")


# Revisions
def test_chip_id():
    expect(iss.Sequencer(SHORT_PROGRAM).read_register(iss.REG_ID) == 0x564C5401, "default ID is not 0x564C5401")
    for revision, value in (("A", 0x564C5401), ("B", 0x564C5402)):
        read = iss.Sequencer(SHORT_PROGRAM, revision=revision).read_register(iss.REG_ID)
        expect(read == value, f"revision {revision} ID reads {read:#010x}, not {value:#010x}")
    try:
        iss.Sequencer(SHORT_PROGRAM, revision="C")
    except iss.IssError:
        return
    raise Failure("an unknown revision was accepted")


def test_flag_revision_a():
    sequencer = short_sequencer("A")
    offer(sequencer, 1)
    sequencer.step()
    offer(sequencer, 2)
    sequencer.run()
    expect(len(sequencer.dropped) == 1, f"{len(sequencer.dropped)} events dropped, not 1")
    expect(status_flag(sequencer) == 0, "STATUS[6] is set in revision A")


def test_flag_set_and_sticky():
    sequencer = short_sequencer("B")
    offer(sequencer, 1)
    sequencer.step()
    expect(status_flag(sequencer) == 0, "STATUS[6] is set before any drop")
    offer(sequencer, 2)
    expect(status_flag(sequencer), "STATUS[6] is not set in the cycle of the drop")
    sequencer.run()
    for epoch in (3, 4, 5):
        offer(sequencer, epoch)
        sequencer.run()
    expect(sequencer.meas_pub_epoch == 5, f"MEAS_PUB epoch {sequencer.meas_pub_epoch}, not 5")
    expect(status_flag(sequencer), "STATUS[6] fell without a reset")
    status = sequencer.read_register(iss.REG_STATUS)
    expect(status >> 16 == 5 and status & 0xFFBF == 0, f"STATUS reads {status:#010x}, not 0x00050040")


def test_flag_cleared_by_resets():
    for name in ("filter reset", "chip reset", "BIST run"):
        sequencer = flagged_sequencer()
        if name == "filter reset":
            sequencer.filter_reset()
        elif name == "chip reset":
            sequencer.chip_reset()
        else:
            sequencer.start_bist()
            expect(status_flag(sequencer) == 0, "STATUS[6] is set during a BIST run")
            sequencer.end_bist()
        expect(status_flag(sequencer) == 0, f"STATUS[6] survives a {name}")


def test_flag_not_set_outside_filter_run():
    sequencer = short_sequencer("B")
    offer(sequencer, 1)
    sequencer.step()
    sequencer.filt_run = 0
    offer(sequencer, 2)
    sequencer.run()
    offer(sequencer, 3)
    expect(len(sequencer.dropped) == 2, f"{len(sequencer.dropped)} events dropped, not 2")
    expect(status_flag(sequencer) == 0, "STATUS[6] is set by a drop with FILT_RUN 0")
    sequencer.filt_run = 1
    sequencer.start_bist()
    offer(sequencer, 4)
    sequencer.end_bist()
    expect(status_flag(sequencer) == 0, "STATUS[6] is set by a drop during a BIST run")

    # raise the BIST flag in a running cycle before the filter reset takes hold
    offer(sequencer, 5)
    sequencer.step()
    sequencer.mbist_active = 1
    offer(sequencer, 6)
    expect(sequencer.busy and len(sequencer.dropped) == 4, "the event in the BIST run was not dropped")
    expect(status_flag(sequencer) == 0, "STATUS[6] is set by a drop with the BIST run active")


def test_clear_wins():
    sequencer = flagged_sequencer()
    offer(sequencer, 3)
    sequencer.step()
    expect(sequencer.busy, "the cycle of epoch 3 did not start")
    sequencer.assert_filter_reset()
    offer(sequencer, 4)
    expect(status_flag(sequencer) == 0 and not sequencer.busy, "STATUS[6] or busy set while the filter reset is held")
    sequencer.release_filter_reset()
    expect(status_flag(sequencer) == 0, "STATUS[6] set after the filter reset")
    expect(sequencer.run() == 0, "an event offered in the filter reset started a cycle")


def test_chip_reset_needs_filt_run():
    sequencer = flagged_sequencer()
    sequencer.chip_reset()
    offer(sequencer, 7)
    expect(sequencer.run() == 0 and status_flag(sequencer) == 0, "an event was taken after a chip reset")
    sequencer.filt_run = 1
    offer(sequencer, 8)
    sequencer.run()
    expect(sequencer.meas_pub_epoch == 8, f"MEAS_PUB epoch {sequencer.meas_pub_epoch}, not 8")


# Filter program with a tick every epoch_cycles core cycles
def run_epochs(epoch_cycles, ticks, revision):
    rom = iss.load_image(ROM_IMAGE)
    case = compare.Case("epochs", 21, n_lanes=8)
    if revision == "A":
        sequencer = iss.Sequencer(rom, case.n_lanes)
    else:
        sequencer = iss.Sequencer(rom, case.n_lanes, revision=revision)
    compare.host_setup(sequencer, case)
    expect(sequencer.run() == 0 and sequencer.pc == 0, "the filter program does not start by waiting")

    sent = {}
    ticks_seen = []
    next_tick = sequencer.cycles
    for tick in range(1, ticks + 1):
        while sequencer.cycles < next_tick:
            if not sequencer.step():
                # the core idles in WAITH up to the tick
                sequencer.cycles = next_tick
        epoch = 0x0100 + tick
        running = sequencer.busy
        sent[tick - 1] = sequencer.filt[208]
        half, written = compare.write_dumps(sequencer, case, tick, epoch, sent)
        sequencer.events.append((half, epoch, written))
        flag = status_flag(sequencer) if revision == "B" else 0
        ticks_seen.append((epoch, running, sequencer.meas_pub_epoch, flag, sequencer.filter_cycles))
        next_tick += epoch_cycles
    sequencer.run()
    return sequencer, ticks_seen


def published_epochs(ticks_seen, sequencer):
    epochs = []
    for entry in ticks_seen[1:] + [(None, None, sequencer.meas_pub_epoch, None, None)]:
        if not epochs or entry[2] != epochs[-1]:
            epochs.append(entry[2])
    return epochs


def test_epochs_at_140_mhz():
    sequencer, ticks_seen = run_epochs(EPOCH_AT_140_MHZ, 8, "B")
    epochs = published_epochs(ticks_seen, sequencer)
    print(f"  140 MHz: MEAS_PUB epochs {', '.join(f'{epoch:#06x}' for epoch in epochs)}, "
          f"longest FILT_CYCLES {max(entry[4] for entry in ticks_seen)}")
    expect(epochs == [0x0101 + index for index in range(8)], "an epoch is missing from MEAS_PUB at 140 MHz")
    expect(not any(entry[1] for entry in ticks_seen), "a tick came while a cycle ran at 140 MHz")
    expect(status_flag(sequencer) == 0, "STATUS[6] is set at 140 MHz")


def test_epochs_lost_at_20_mhz():
    for revision in ("A", "B"):
        sequencer, ticks_seen = run_epochs(EPOCH_AT_20_MHZ, 12, revision)
        epochs = published_epochs(ticks_seen, sequencer)
        print(f"  20 MHz, revision {revision}: MEAS_PUB epochs {', '.join(f'{epoch:#06x}' for epoch in epochs)}")
        lost = [entry[0] for entry in ticks_seen if entry[1]]
        expect(lost, "no tick came while a cycle ran, so the case shows nothing")
        gaps = [later - earlier for earlier, later in zip(epochs, epochs[1:])]
        expect(max(gaps) == 2 and min(gaps) == 1, f"MEAS_PUB epoch steps {gaps}, not steps of 1 and 2")
        missing = sorted(set(range(epochs[0], epochs[-1] + 1)) - set(epochs))
        expect(missing == lost, f"epochs missing from MEAS_PUB {[hex(e) for e in missing]}, "
                                f"ticks during a cycle {[hex(e) for e in lost]}")
        if revision == "B":
            first = lost[0]
            flags = [(entry[0], entry[3]) for entry in ticks_seen]
            expect(all(bool(flag) == (epoch >= first) for epoch, flag in flags),
                   f"STATUS[6] at each tick {flags}, not set from epoch {first:#06x} on")


TESTS = [
    ("drop_during_cycle", test_drop_during_cycle),
    ("taken_on_way_back", test_taken_on_way_back),
    ("second_on_way_back_dropped", test_second_on_way_back_dropped),
    ("drop_filt_run_and_bist", test_drop_filt_run_and_bist),
    ("filt_run_cleared_mid_cycle", test_filt_run_cleared_mid_cycle),
    ("chip_id", test_chip_id),
    ("flag_revision_a", test_flag_revision_a),
    ("flag_set_and_sticky", test_flag_set_and_sticky),
    ("flag_cleared_by_resets", test_flag_cleared_by_resets),
    ("flag_not_set_outside_filter_run", test_flag_not_set_outside_filter_run),
    ("clear_wins", test_clear_wins),
    ("chip_reset_needs_filt_run", test_chip_reset_needs_filt_run),
    ("epochs_at_140_mhz", test_epochs_at_140_mhz),
    ("epochs_lost_at_20_mhz", test_epochs_lost_at_20_mhz),
]


def main():
    global iss, compare
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(ROOT, "model"), help="folder of the models")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    import vtl_iss as iss
    import compare_filter as compare
    print(f"model {os.path.relpath(iss.__file__, ROOT)}")

    passed = 0
    failed = 0
    for name, test in TESTS:
        print(f"running {name}")
        try:
            test()
        except Failure as failure:
            print(f"FAIL {name}: {failure}")
            failed += 1
            continue
        except Exception:
            print(f"FAIL {name}: {traceback.format_exc().strip().splitlines()[-1]}")
            failed += 1
            continue
        print(f"PASS {name}")
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
