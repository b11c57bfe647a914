# Directed self-test

import io
import random

from model.canceller import (BINS, PATHS, Canceller, Engine, Settings, bin_location, hi,
                             interpolate, join_iq, pair_reads, phase_fields, residual, split_iq,
                             steps)
from model.lanes import (FILL, LaneSide, Receiver, lane_words, marker, pack_entry, parity,
                         unpack_entry)
from model.replay import replay, write_trace

CASES = []
MASK = (1 << 40) - 1


def case(function):
    CASES.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def equal(got, want, what):
    check(got == want, '%s is %r, expected %r' % (what, got, want))


def one_engine(freq=0, kp=31, ki=31, mu=0):
    return [Settings(1, freq, kp, ki, mu)] + [Settings(0, 0, 0, 0, 0)] * 5


def run(events):
    model = Canceller()
    return model, {(edge, path): word for edge, path, word in model.run(events)}


@case
def bank_addresses_of_every_bin():
    # every bin lives in one word, and the pair read finds b and b + 1
    owners = {}
    for path in range(PATHS):
        for bin in range(BINS):
            bank, address = bin_location(path, bin)
            equal(bank, (2 if path >= 2 else 0) + bin % 2, 'bank of path %d bin %d' % (path, bin))
            equal(address, (64 if path % 2 else 0) + bin // 2, 'address of path %d bin %d' % (path, bin))
            owners[(bank, address)] = (path, bin)
            where_a, where_b = pair_reads(path, bin)
            equal(where_a, (bank, address), 'A of path %d bin %d' % (path, bin))
            equal(where_b, bin_location(path, (bin + 1) % BINS), 'B of path %d bin %d' % (path, bin))
            check({where_a[0], where_b[0]} == {bank & 2, (bank & 2) + 1},
                  'path %d bin %d reads outside one bank pair' % (path, bin))
    equal(len(owners), 4 * 128, 'number of distinct bank words')

    # bin 127 wraps to bin 0 of its own path
    for path, want in ((0, ((1, 63), (0, 0))), (1, ((1, 127), (0, 64))),
                       (2, ((3, 63), (2, 0))), (3, ((3, 127), (2, 64)))):
        equal(pair_reads(path, 127), want, 'reads of path %d bin 127' % path)

    # interpolate across the wrap with a real engine
    engine = Engine(0)
    for path in range(PATHS):
        for bin in range(BINS):
            engine.write_bin(path, bin, ((path * 128 + bin) << 14, -((path * 128 + bin) << 14)))
    for path in range(PATHS):
        for bin in range(BINS):
            engine.phase = bin << 33
            prediction, slope, _ = engine.predict(path)
            following = (bin + 1) % BINS
            equal(slope, (following - bin, bin - following), 'slope of path %d bin %d' % (path, bin))
            equal(prediction, (path * 128 + bin, -(path * 128 + bin)),
                  'prediction of path %d bin %d' % (path, bin))


@case
def same_cycle_bypass():
    x = join_iq(1000, -500)

    # a read at the write-back edge takes the new value
    _, results = run([('switch', 0, one_engine()), ('slot', 200, 0, 1, x), ('slot', 211, 0, 1, x)])
    equal(results[(200, 0)], x, 'first residual')
    equal(results[(211, 0)], 0, 'residual read at the write edge')

    # a read one edge earlier does not
    _, results = run([('switch', 0, one_engine()), ('slot', 200, 0, 1, x), ('slot', 210, 0, 1, x)])
    equal(results[(210, 0)], x, 'residual read before the write edge')


@case
def two_updates_in_flight():
    x = join_iq(1000, 0)
    model, results = run([('switch', 0, one_engine()), ('slot', 200, 0, 1, x),
                          ('slot', 204, 0, 1, x), ('slot', 226, 0, 1, join_iq(2000, 0))])
    equal(results[(204, 0)], x, 'second residual, before the first write-back')
    model.advance(300)
    equal(model.engines[0].read_bin(0, 0), (2000 << 16, 0), 'bin 0 after both write-backs')
    equal(results[(226, 0)], 0, 'residual that sees both updates')


@case
def update_in_flight_at_clear():
    x = join_iq(1000, 0)
    model, results = run([('switch', 0, one_engine()), ('slot', 190, 0, 1, x),
                          ('slot', 200, 0, 1, x), ('switch', 205, one_engine()),
                          ('slot', 400, 0, 1, x)])
    equal(results[(200, 0)], x, 'residual of the void sample')
    equal(results[(400, 0)], x, 'residual after the clear')
    model.advance(400)
    for bank in range(4):
        for address in range(128):
            equal(model.engines[0].banks[bank][address], (0, 0),
                  'bank %d address %d after the clear' % (bank, address))


@case
def correction_reaches_nco_four_groups_later():
    freq = (3 << 33) | (100 << 24)
    kp, ki = 2, 5
    model = Canceller()
    model.phase_log = []
    model.switch(0, one_engine(freq, kp, ki, 15))
    model.advance(200)
    for path in range(PATHS):
        for bin in range(BINS):
            model.engines[0].write_bin(path, bin, (bin << 20, 0))

    # one valid sample, then empty groups
    residual_word = model.slot(200, 0, 1, join_iq(3000, 0))
    for group in range(1, 8):
        model.slot(200 + 8 * group, 0, 0, 0)
    error = split_iq(residual_word)[0] * 64
    check(error > 0, 'phase detector value is %d' % error)
    integrator = (error >> ki) & MASK
    first = ((error >> kp) + integrator) & MASK
    want = [freq, 2 * freq, 3 * freq, 4 * freq, 5 * freq + first,
            6 * freq + first + integrator, 7 * freq + first + 2 * integrator,
            8 * freq + first + 3 * integrator]
    got = [phases[0] for _, phases in model.phase_log]
    for group, (phase, expected) in enumerate(zip(got, want)):
        equal(phase, expected & MASK, 'phi of group %d' % group)


@case
def mode_switch_restarts_nco_and_voids():
    freq = 5 << 33
    x = join_iq(1000, 0)
    events = [('switch', 0, one_engine(freq, 0, 0, 0))]
    events += [('slot', 140 + 4 * group, 0, 1, x) for group in range(20)]
    events += [('switch', 300, one_engine(7 << 33, 31, 31, 0))]
    events += [('slot', 289 + 4 * group, 0, 1, x) for group in range(40)]
    model = Canceller()
    model.phase_log = []
    results = {(edge, path): word for edge, path, word in model.run(events)}
    phases = dict(model.phase_log)
    equal(phase_fields(phases[301][0])[0], 7, 'bin of the first group of the new mode')
    equal(phase_fields(phases[297][0])[0] == 7, False, 'old mode reaching the new bin early')
    for edge in range(289, 429, 4):
        equal(results[(edge, 0)], x, 'residual of void sample at %d' % edge)


@case
def rounding_and_saturation():
    for x, predictions, want in (
            (0, [2], 0), (0, [3], -1), (0, [-2], 1), (0, [-1], 0), (0, [6], -1),
            (0, [-6], 2), (5, [-2], 6), (5, [2], 5), (32767, [-8], 32767),
            (32767, [-1], 32767), (-32767, [8], -32767), (-32767, [2], -32767),
            (-32768, [], -32767), (100, [131071] * 8, -32767),
            (-100, [-131071] * 8, 32767), (1234, [], 1234)):
        equal(residual(x, predictions), want, 'residual of x %d, y %r' % (x, predictions[:2]))

    # floors, not truncation
    equal(hi(-1), -1, 'hi(-1)')
    equal(hi(-0x4001), -2, 'hi(-0x4001)')
    equal(hi(0x3FFF), 0, 'hi(0x3fff)')
    equal(interpolate(0, -(1 << 14), 511), (-1, -1), 'interpolation down by one step')
    equal(interpolate(0, 1 << 14, 511), (0, 1), 'interpolation up by one step')
    equal(steps(-1, 511, 15), (-1, -2), 'updates of e = -1')
    equal(steps(1, 511, 15), (0, 1), 'updates of e = 1')
    equal(steps(32767, 0, 0), (32767 << 16, 0), 'updates at w = 0')

    # template words clamp at 32 bits
    model = Canceller()
    engine = model.engines[0]
    top, bottom = (1 << 31) - 1, -(1 << 31)
    engine.write_bin(1, 5, (top - 100, bottom + 100))
    engine.write_bin(1, 6, (top - 100, bottom + 100))
    model.write_back(engine, 1, 5, 256, (32767, -32767), 0, None, None)
    equal(engine.read_bin(1, 5), (top, bottom), 'bin A after a saturating update')
    equal(engine.read_bin(1, 6), (top, bottom), 'bin B after a saturating update')
    model.write_back(engine, 1, 5, 0, (-1, 1), 15, None, None)
    equal(engine.read_bin(1, 5), (top - 2, bottom + 2), 'bin A after a small update')


def feed(receiver, words):
    return [receiver.push(word) for word in words]


def frame(number, length=4, first=0):
    return [marker(number)] + [((first + position + 1) << 16) | number for position in range(length)]


@case
def lock_after_three_markers():
    receiver = Receiver(4)
    feed(receiver, frame(7) + frame(8))
    feed(receiver, [marker(9)])
    check(receiver.locked, 'lane not locked after three markers')
    receiver = Receiver(4)
    written = feed(receiver, frame(7) + frame(8) + [FILL, marker(9)] + [FILL] + frame(10)[1:])
    check(receiver.locked, 'lane not locked with fill words between')
    entries = [unpack_entry(entry) for entry in written if entry is not None]
    equal([(frame_number, start) for _, frame_number, start in entries],
          [(9, 1), (9, 0), (9, 0), (9, 0)], 'first entries after lock')

    # two markers are not enough
    receiver = Receiver(4)
    feed(receiver, frame(7) + frame(8))
    check(not receiver.locked, 'lane locked after two markers')


@case
def search_restarts_on_bad_spacing():
    # a marker early sets the counter to 1
    receiver = Receiver(4)
    feed(receiver, frame(1) + frame(2, 3) + [marker(3)])
    check(not receiver.locked, 'locked with a short frame')
    feed(receiver, frame(4)[1:] + [marker(4)] + frame(5)[1:] + [marker(5)])
    check(receiver.locked, 'not locked three good markers after a short frame')

    # a sample at FRAME_LEN sets the counter to 0, even when the count wraps
    for length in (5, 4 + 4096):
        receiver = Receiver(4)
        feed(receiver, frame(1) + frame(2, length) + [marker(3)])
        check(not receiver.locked, 'locked after a frame of %d samples' % length)
        equal(receiver.markers, 1, 'marker counter after a frame of %d samples' % length)


@case
def missing_and_misplaced_markers():
    receiver = Receiver(4)
    feed(receiver, frame(1) + frame(2) + frame(3))

    # a missing marker starts the next frame and counts as an error
    written = feed(receiver, [0x00010000])
    check(receiver.locked, 'unlocked by one missing marker')
    equal(unpack_entry(written[0])[1:], (4, 1), 'frame and start after a missing marker')
    equal(receiver.errors, 1, 'error count after a missing marker')

    # a marker in its place clears the count
    feed(receiver, [0x00030000] * 3 + [marker(5)])
    equal(receiver.errors, 0, 'error count after a good marker')

    # a misplaced marker is ignored
    written = feed(receiver, [0x00040000, marker(9), 0x00050000])
    equal(unpack_entry(written[2])[1:], (5, 0), 'entry after a misplaced marker')
    equal(receiver.errors, 1, 'error count after a misplaced marker')

    # a second error in a row unlocks, and the marker restarts the search
    written = feed(receiver, [marker(9)])
    check(not receiver.locked, 'locked after two errors in a row')
    equal(receiver.markers, 1, 'marker counter after unlock on a marker')

    # two missing markers in a row unlock and the sample is not written
    receiver = Receiver(4)
    feed(receiver, frame(1) + frame(2) + frame(3))
    feed(receiver, [0x00010000] * 4)
    written = feed(receiver, [0x00010000] * 4 + [0x00020000])
    check(not receiver.locked, 'locked after two missing markers')
    equal(written[-1], None, 'sample that unlocks the lane')


@case
def overflow_unlocks_until_lock():
    receiver = Receiver(4)
    feed(receiver, frame(1) + frame(2) + [marker(3)])
    words = []
    for number in range(3, 12):
        words += frame(number)[1:] + [marker(number + 1)]
    written = feed(receiver, words)
    entries = [entry for entry in written if entry is not None]
    equal(len(entries), 32, 'entries written before the overflow')
    equal(len(receiver.buffer), 32, 'buffer occupancy')
    check(not receiver.locked and receiver.overflow, 'overflow did not unlock the lane')
    receiver.buffer.clear()
    feed(receiver, frame(20) + frame(21))
    check(receiver.overflow, 'overflow level cleared before lock')
    feed(receiver, frame(22))
    check(receiver.locked and not receiver.overflow, 'overflow level kept after lock')


@case
def entry_fields_and_parity():
    rng = random.Random(5)
    for _ in range(200):
        sample, number, start = rng.getrandbits(32), rng.getrandbits(12), rng.getrandbits(1)
        entry = pack_entry(sample, number, start)
        equal(unpack_entry(entry), (sample, number, start), 'fields of an entry')
        equal(parity(entry), 0, 'parity of entry %012x' % entry)
        equal(entry >> 46, 0, 'bits above 45')
    receiver = Receiver(4, enabled=False)
    check(not any(feed(receiver, frame(1) + frame(2) + frame(3) + frame(4))),
          'disabled lane wrote an entry')


def traffic(skews, frames=8, frame_len=8, first=100, extra=None):
    words = []
    for lane, skew in enumerate(skews):
        if skew is not None:
            words += lane_words(lane, frames, frame_len, first_frame=first, skew=skew,
                                **(extra or {}).get(lane, {}))
    return words


def aligned(groups):
    for group in groups:
        samples = {sample & 0xFFFF0FFF for sample in group.slots if sample is not None}
        check(len(samples) <= 1, 'group at %d mixes instants %r' % (group.start, group.slots))
        for sample in group.slots:
            if sample is not None:
                equal(sample & 0xFFF, group.position, 'position of the sample at %d' % group.start)


@case
def admission_at_frame_start():
    side = LaneSide(8, release=64, ref_lane=2)
    groups = side.run(traffic([0, 13, 30, 57]))
    aligned(groups)
    equal((groups[0].frame, groups[0].position), (102, 0), 'first group')
    check(all(all(sample is not None for sample in group.slots) for group in groups[:40]),
          'a lane was not admitted at the first frame start')
    equal(side.sticky['deskew'], 0, 'deskew errors')

    # the reference lane's entry issues RELEASE cycles after it became visible
    words = traffic([0, 13, 30, 57])
    first_start = min(time for time, lane, word in words
                      if lane == 2 and word == ((102 * 8) << 16 | 0x2000))
    equal(groups[0].start, first_start + 64, 'first group start')


@case
def stalled_lane_gets_deskew_error():
    # lane 3's entries from 280 to 330 become visible together at 330
    side = LaneSide(8, release=20, ref_lane=0)
    words = [(330 if lane == 3 and 280 < time < 330 else time, lane, word)
             for time, lane, word in traffic([0, 0, 0, 0], frames=30)]
    groups = side.run(words)
    aligned(groups)
    equal(side.sticky['deskew'], 0x8, 'deskew error flags')
    check(any(group.slots[3] is None for group in groups), 'lane 3 kept its slots')
    check(all(None not in group.slots for group in groups[-40:]), 'lane 3 not admitted again')


@case
def heads_compared_with_next_frame_start():
    side = LaneSide(8)
    side.running = True
    side.frame, side.position = 40, 0
    for lane, head in enumerate((40, 39, 40 + 2048, (40 - 2047) % 4096)):
        side.state[lane] = 'head'
        side.head[lane] = head
        side.receivers[lane].buffer.append((0, pack_entry(0, head, 1)))
    side.seek()
    side.admit()
    equal(side.state, ['admitted', 'seek', 'head', 'seek'], 'lane states after the comparison')
    equal([len(receiver.buffer) for receiver in side.receivers], [1, 0, 1, 0], 'heads kept')


@case
def late_head_catches_next_frame_start():
    # the new reference lane leads, so the others' first heads are one frame old
    for change in range(300, 360, 4):
        side = LaneSide(8, release=64, ref_lane=1)
        groups = side.run(traffic([6, 6, 6, 0], frames=40), writes=[(change, 'ref_lane', 3)])
        aligned(groups)
        check(all(None not in group.slots for group in groups[-40:]),
              'a lane never admitted again after a change at %d' % change)


@case
def wrong_frame_number_gets_deskew_error():
    # lane 3's marker 106 carries 300, so that frame fails the identity check
    side = LaneSide(8, release=64, ref_lane=0)
    words = [(time, lane, marker(300) if lane == 3 and word == marker(106) else word)
             for time, lane, word in traffic([0, 0, 0, 0], frames=12)]
    groups = side.run(words)
    aligned(groups)
    equal(side.sticky['deskew'], 0x8, 'deskew error flags')
    equal([group.frame for group in groups if group.slots[3] is None], [106] * 8,
          'frames without lane 3')


@case
def reference_change_restarts():
    side = LaneSide(8, release=64, ref_lane=1)
    groups = side.run(traffic([0, 5, 10, 15]), writes=[(300, 'ref_lane', 3)])
    aligned(groups)
    restarts = [event for event in side.events if event[1] == 'restart' and event[2] is not None]
    equal([event[2] for event in restarts[-2:]], [1, 3], 'reference lanes of the restarts')
    instants = [group.slots[0] for group in groups if group.slots[0] is not None]
    equal(len(instants), len(set(instants)), 'number of distinct instants')
    check(instants == sorted(instants), 'instants out of order after the restart')


@case
def replay_flags_a_wrong_residual():
    rng = random.Random(11)
    events = [('switch', 10, one_engine((1 << 33) + 12345, 4, 9, 3))]
    for group in range(300):
        for path in range(PATHS):
            if rng.random() < 0.9:
                events.append(('slot', 200 + 6 * group + path, path, 1,
                               join_iq(rng.randint(-3000, 3000), rng.randint(-3000, 3000))))
    results = Canceller().run(events)
    log = io.StringIO()
    write_trace(events, results, log)
    lines = log.getvalue().splitlines(True)
    equal(replay(lines, out=io.StringIO()), 0, 'replay status of a clean log')

    # flip one residual
    index = max(number for number, line in enumerate(lines) if line.startswith('TRACE slot'))
    fields = lines[index].split()
    fields[-1] = '%08x' % (int(fields[-1], 16) ^ 1)
    lines[index] = ' '.join(fields) + '\n'
    report = io.StringIO()
    equal(replay(lines + ['TRACE slot x\n'], out=report), 1, 'replay status of a bad log')
    summary = report.getvalue().splitlines()[-1]
    equal(summary, '%d passed, 2 failed' % (len(results) - 1), 'replay summary')


def main():
    passed = failed = 0
    for function in CASES:
        name = function.__name__.replace('_', ' ')
        try:
            function()
        except Exception as problem:
            failed += 1
            print('FAIL  %s: %s: %s' % (name, type(problem).__name__, problem), flush=True)
            continue
        passed += 1
        print('pass  %s' % name, flush=True)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0
