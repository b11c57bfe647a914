# Trace parsing and replay checker

import sys

from model.canceller import Canceller, ModelError, Settings, split_iq

SHOWN = 10


class TraceError(Exception):
    pass


def number(text, low, high, base=10):
    if text.lower().startswith('0x'):
        base = 16
    value = int(text, base)
    if not low <= value <= high:
        raise TraceError('%s is outside %d to %d' % (text, low, high))
    return value


def parse_cfg(fields):
    if len(fields) != 6:
        raise TraceError('cfg needs 6 fields')
    engine = number(fields[0], 0, 7)
    return engine, Settings(number(fields[1], 0, 1), number(fields[2], 0, (1 << 40) - 1, 16),
                            number(fields[3], 0, 31), number(fields[4], 0, 31),
                            number(fields[5], 0, 15))


class EventReader:
    # collect cfg lines until their switch line
    def __init__(self, engine_count, with_valid):
        self.engine_count = engine_count
        self.with_valid = with_valid
        self.pending = {}
        self.events = []
        self.expected = []
        self.problems = []

    def settings(self):
        settings = [self.pending.get(engine, Settings(0, 0, 0, 0, 0))
                    for engine in range(self.engine_count)]
        self.pending = {}
        return settings

    def feed(self, fields, line_number):
        kind = fields[0] if fields else ''
        rest = fields[1:]
        if kind == 'cfg':
            engine, setting = parse_cfg(rest)
            if engine < self.engine_count:
                self.pending[engine] = setting
        elif kind == 'switch':
            if len(rest) != 1:
                raise TraceError('switch needs 1 field')
            self.events.append(('switch', int(rest[0]), self.settings()))
        elif kind == 'slot' and self.with_valid:
            if len(rest) != 4:
                raise TraceError('slot needs 4 fields')
            self.events.append(('slot', int(rest[0]), number(rest[1], 0, 3),
                                number(rest[2], 0, 1), number(rest[3], 0, 0xFFFFFFFF, 16)))
        elif kind == 'slot':
            if len(rest) != 4:
                raise TraceError('slot needs 4 fields')
            edge, path = int(rest[0]), number(rest[1], 0, 3)
            x = number(rest[2], 0, 0xFFFFFFFF, 16)
            residual = number(rest[3], 0, 0xFFFFFFFF, 16)
            self.events.append(('slot', edge, path, 1, x))
            self.expected.append((edge, path, x, residual, line_number))
        else:
            raise TraceError('unknown record %r' % kind)


def read_events(lines, engine_count=6):
    reader = EventReader(engine_count, with_valid=True)
    for line_number, line in enumerate(lines, 1):
        fields = line.split('#')[0].split()
        if fields:
            reader.feed(fields, line_number)
    return reader.events


def show(word):
    i, q = split_iq(word)
    return '%08x (%d, %d)' % (word, i, q)


def replay(stream, engine_count=6, out=sys.stdout):
    reader = EventReader(engine_count, with_valid=False)
    bad = 0
    for line_number, line in enumerate(stream, 1):
        at = line.find('TRACE ')
        if at < 0:
            continue
        try:
            reader.feed(line[at:].split()[1:], line_number)
        except (TraceError, ValueError) as problem:
            bad += 1
            if bad <= SHOWN:
                out.write('line %d: cannot parse (%s): %s\n' % (line_number, problem, line.strip()))

    slots = len(reader.expected)
    switches = sum(1 for event in reader.events if event[0] == 'switch')
    out.write('replay: %d slots, %d mode switches\n' % (slots, switches))

    # recompute every residual
    seen = set()
    for edge, path, _, _, line_number in reader.expected:
        if (edge, path) in seen:
            bad += 1
            out.write('line %d: slot %d path %d appears twice\n' % (line_number, edge, path))
        seen.add((edge, path))
    model = Canceller(engine_count)
    try:
        results = {(edge, path): word for edge, path, word in model.run(reader.events)}
    except ModelError as problem:
        out.write('model stopped: %s\n' % problem)
        out.write('0 passed, %d failed\n' % (slots + bad))
        return 1

    # compare in output order
    passed = failed = 0
    for edge, path, x, residual, line_number in reader.expected:
        want = results.get((edge, path))
        if want == residual:
            passed += 1
            continue
        failed += 1
        if failed <= SHOWN:
            out.write('line %d: slot %d path %d x %s: log %s, model %s\n'
                      % (line_number, edge, path, show(x), show(residual), show(want)))
    out.write('%d passed, %d failed\n' % (passed, failed + bad))
    return 1 if failed or bad else 0


def write_trace(events, results, out):
    # emit a log in the bench's format, for round trips
    lookup = {(edge, path): word for edge, path, word in results}
    for event in sorted(events, key=lambda event: (event[1], 0 if event[0] == 'switch' else 1)):
        if event[0] == 'switch':
            for engine, setting in enumerate(event[2]):
                out.write('TRACE cfg %d %d %010x %d %d %d\n' % ((engine,) + tuple(setting)))
            out.write('TRACE switch %d\n' % event[1])
        elif event[3]:
            out.write('TRACE slot %d %d %08x %08x\n'
                      % (event[1], event[2], event[4], lookup[(event[1], event[2])]))
