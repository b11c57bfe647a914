# Canceller engines and summing stage

import bisect
import heapq
from collections import namedtuple

PHASE_MASK = (1 << 40) - 1
BINS = 128
PATHS = 4
LOOP = 11
CLEAR_LEN = 128
EARLY = 4

Settings = namedtuple('Settings', 'enable freq kp ki mu')
OFF = Settings(0, 0, 0, 0, 0)


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def split_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def hi(value):
    return value >> 14


def bin_location(path, bin):
    return 2 * (path >> 1) + (bin & 1), ((path & 1) << 6) | (bin >> 1)


def pair_reads(path, bin):
    # return the A and B locations as the bank pair sees them
    even = 2 * (path >> 1)
    row = (path & 1) << 6
    if bin & 1 == 0:
        return (even, row | (bin >> 1)), (even + 1, row | (bin >> 1))
    # odd bin: A comes from the odd bank, so the operands swap
    return (even + 1, row | (bin >> 1)), (even, row | (((bin + 1) % BINS) >> 1))


def interpolate(a, b, weight):
    slope = hi(b) - hi(a)
    return hi(a) + ((slope * weight) >> 9), slope


def residual(x, predictions):
    total = 4 * x - sum(predictions)
    return clamp((total + 2) >> 2, -32767, 32767)


def steps(error, weight, mu):
    return ((error * (512 - weight)) << 7) >> mu, ((error * weight) << 7) >> mu


def phase_fields(phase):
    return (phase >> 33) & 0x7F, (phase >> 24) & 0x1FF


class Engine:
    def __init__(self, index):
        self.index = index
        self.banks = [[(0, 0)] * BINS for _ in range(4)]
        self.settings = OFF
        self.mode = None
        self.phase = 0
        self.integrator = 0
        self.corrections = [0, 0, 0, 0]
        self.error = 0

    def read_bin(self, path, bin):
        bank, address = bin_location(path, bin)
        return self.banks[bank][address]

    def write_bin(self, path, bin, value):
        bank, address = bin_location(path, bin)
        self.banks[bank][address] = value

    def start_group(self, mode, settings):
        # fresh mode: phi = F, integrator and stored corrections zero
        if mode != self.mode:
            self.mode = mode
            self.settings = settings
            self.phase = settings.freq
            self.integrator = 0
            self.corrections = [0, 0, 0, 0]
            self.error = 0
            return

        self.finish_group()
        self.phase = (self.phase + self.settings.freq + self.corrections[0]) & PHASE_MASK

    def finish_group(self):
        error = signed(self.error, 38)
        self.error = 0
        self.integrator = (self.integrator + (error >> self.settings.ki)) & PHASE_MASK
        correction = ((error >> self.settings.kp) + self.integrator) & PHASE_MASK
        self.corrections = self.corrections[1:] + [correction]

    def predict(self, path):
        bin, weight = phase_fields(self.phase)
        where_a, where_b = pair_reads(path, bin)
        a = self.banks[where_a[0]][where_a[1]]
        b = self.banks[where_b[0]][where_b[1]]
        y_i, slope_i = interpolate(a[0], b[0], weight)
        y_q, slope_q = interpolate(a[1], b[1], weight)
        return (y_i, y_q), (slope_i, slope_q), (path, bin, weight, a, b)


class Canceller:
    def __init__(self, engine_count=6):
        self.engine_count = engine_count
        self.engines = [Engine(index) for index in range(engine_count)]
        self.switches = []
        self.modes = []
        self.mode_starts = []
        self.writes = []
        self.serial = 0
        self.clear_serial = 0
        self.group_start = None
        self.edge = None
        self.phase_log = None

    def plan_switch(self, edge):
        if edge not in self.switches:
            bisect.insort(self.switches, edge)

    def void(self, edge):
        index = bisect.bisect_left(self.switches, edge - CLEAR_LEN)
        return index < len(self.switches) and self.switches[index] < edge + LOOP

    def left_early(self, edge):
        # a void read at S - 4 or earlier has left the engine with its prediction
        index = bisect.bisect_left(self.switches, edge + EARLY)
        return index < len(self.switches) and self.switches[index] < edge + LOOP

    def mode_at(self, edge):
        return bisect.bisect_right(self.mode_starts, edge) - 1

    def schedule(self, edge, engine, kind, data):
        self.serial += 1
        heapq.heappush(self.writes, (edge, self.serial, engine, kind, data))

    def advance(self, edge):
        # apply every bank write at or before this edge (same-cycle bypass)
        while self.writes and self.writes[0][0] <= edge:
            _, _, engine, kind, data = heapq.heappop(self.writes)
            if kind == 'clear':
                address, serial = data
                if serial != self.clear_serial:
                    continue
                for engine in self.engines:
                    for bank in engine.banks:
                        bank[address] = (0, 0)
                continue
            self.write_back(self.engines[engine], *data)

    def write_back(self, engine, path, bin, weight, error, mu, a_read, b_read):
        # base is the newest value, after every earlier write-back
        where_a, where_b = pair_reads(path, bin)
        base_a = engine.banks[where_a[0]][where_a[1]]
        base_b = engine.banks[where_b[0]][where_b[1]]
        new_a, new_b = [], []
        for part in range(2):
            step_a, step_b = steps(error[part], weight, mu)
            new_a.append(sat32(base_a[part] + step_a))
            new_b.append(sat32(base_b[part] + step_b))
        engine.banks[where_a[0]][where_a[1]] = tuple(new_a)
        engine.banks[where_b[0]][where_b[1]] = tuple(new_b)

    def check_order(self, edge):
        if self.edge is not None and edge < self.edge:
            raise ModelError('edge %d is before edge %d' % (edge, self.edge))
        self.edge = edge

    def switch(self, edge, settings):
        self.check_order(edge)
        self.plan_switch(edge)
        self.advance(edge)
        settings = list(settings)[:self.engine_count]
        settings += [OFF] * (self.engine_count - len(settings))
        self.modes.append((edge, settings))
        self.mode_starts.append(edge)

        # restart the clear from address 0
        self.clear_serial += 1
        for address in range(CLEAR_LEN):
            self.schedule(edge + 1 + address, None, 'clear', (address, self.clear_serial))

    def start_group(self, start):
        # the NCO steps at cycle -1, so a group at S + 1 is the new mode's first
        mode = self.mode_at(start - 1)
        settings = self.modes[mode][1] if mode >= 0 else [OFF] * self.engine_count
        for engine, setting in zip(self.engines, settings):
            engine.start_group(mode, setting)
        if self.phase_log is not None:
            self.phase_log.append((start, [engine.phase for engine in self.engines]))

    def slot(self, edge, path, valid, x):
        self.check_order(edge)
        if not 0 <= path < PATHS:
            raise ModelError('path %d out of range' % path)
        start = edge - path
        if start != self.group_start:
            if self.group_start is not None and start < self.group_start + PATHS:
                raise ModelError('group at %d overlaps group at %d' % (start, self.group_start))
            self.group_start = start
            self.start_group(start)
        if not valid:
            return None

        self.advance(edge)
        void = self.void(edge)
        predicting = not void or self.left_early(edge)
        active = [engine for engine in self.engines if engine.settings.enable] if predicting else []

        # predict and sum
        terms = []
        for engine in active:
            prediction, slope, where = engine.predict(path)
            terms.append((engine, prediction, slope, where))
        x_i, x_q = split_iq(x)
        e_i = residual(x_i, [term[1][0] for term in terms])
        e_q = residual(x_q, [term[1][1] for term in terms])

        # phase detector and write-back
        if void:
            terms = []
        for engine, prediction, slope, (path, bin, weight, a, b) in terms:
            engine.error += e_i * slope[0] + e_q * slope[1]
            self.schedule(edge + LOOP, engine.index, 'update',
                          (path, bin, weight, (e_i, e_q), engine.settings.mu, a, b))
        return join_iq(e_i, e_q)

    def run(self, events):
        for event in events:
            if event[0] == 'switch':
                self.plan_switch(event[1])
        ordered = sorted(events, key=lambda event: (event[1], 0 if event[0] == 'switch' else 1))
        results = []
        for event in ordered:
            if event[0] == 'switch':
                self.switch(event[1], event[2])
            else:
                _, edge, path, valid, x = event[:5]
                residual_word = self.slot(edge, path, valid, x)
                if residual_word is not None:
                    results.append((edge, path, residual_word))
        return results
