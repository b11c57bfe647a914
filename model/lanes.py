# Lane receivers and slot scheduler

from collections import deque, namedtuple

FRAME_WRAP = 4096
BUFFER_DEPTH = 32
TIMEOUT = 64
MIN_RELEASE = 16
PATHS = 4

Group = namedtuple('Group', 'start frame position slots')


def parity(value):
    return bin(value).count('1') & 1


def pack_entry(sample, frame, start):
    bits = (sample & 0xFFFFFFFF) | (frame & 0xFFF) << 32 | (1 if start else 0) << 44
    return bits | parity(bits) << 45


def unpack_entry(entry):
    return entry & 0xFFFFFFFF, (entry >> 32) & 0xFFF, (entry >> 44) & 1


def classify(word):
    if (word >> 16) & 0xFFFF != 0x8000:
        return 'sample', word
    if (word >> 12) & 0xF == 0x1:
        return 'marker', word & 0xFFF
    return 'fill', None


def marker(frame):
    return 0x80001000 | (frame & 0xFFF)


FILL = 0x80000000


class Receiver:
    def __init__(self, frame_len, enabled=True):
        self.frame_len = frame_len
        self.enabled = enabled
        self.buffer = deque()
        self.events = []
        self.overflow = False
        self.reset()

    def reset(self):
        self.locked = False
        self.markers = 0
        self.count = 0
        self.frame = 0
        self.errors = 0
        self.buffer.clear()

    def push(self, word, time=0):
        if not self.enabled:
            return None
        kind, value = classify(word)
        if kind == 'fill':
            return None
        if not self.locked:
            self.search(kind, value)
            return None
        if kind == 'marker':
            if self.count == self.frame_len:
                self.errors = 0
                self.count = 0
                self.frame = value
            else:
                self.error(kind, value)
            return None

        # a sample at FRAME_LEN stands in for a missing marker
        if self.count == self.frame_len:
            if self.error(kind, value):
                return None
            self.frame = (self.frame + 1) % FRAME_WRAP
            self.count = 0

        # drop a write into a full buffer and search again
        if len(self.buffer) >= BUFFER_DEPTH:
            self.overflow = True
            self.events.append('overflow')
            self.unlock()
            self.search(kind, value)
            return None

        entry = pack_entry(value, self.frame, self.count == 0)
        self.count += 1
        self.buffer.append((time, entry))
        return entry

    def search(self, kind, value):
        if kind == 'marker':
            self.markers = self.markers + 1 if self.count == self.frame_len else 1
            self.count = 0
            self.frame = value
            if self.markers == 3:
                self.locked = True
                self.errors = 0
                self.overflow = False
                self.events.append('lock')
            return
        if self.count == self.frame_len:
            self.markers = 0
        self.count = (self.count + 1) % FRAME_WRAP

    def error(self, kind, value):
        self.errors += 1
        self.events.append('error')
        if self.errors < 2:
            return False
        self.unlock()
        self.search(kind, value)
        return True

    def unlock(self):
        self.locked = False
        self.markers = 0
        self.events.append('unlock')


class LaneSide:
    def __init__(self, frame_len, release=64, ref_lane=0, enable=0xF):
        self.receivers = [Receiver(frame_len, bool(enable >> lane & 1)) for lane in range(PATHS)]
        self.frame_len = frame_len
        self.release_register = release
        self.release = max(MIN_RELEASE, release & 0x7F)
        self.ref_lane = ref_lane
        self.state = ['off'] * PATHS
        self.head = [None] * PATHS
        self.view = [False] * PATHS
        self.timed_out = [False] * PATHS
        self.last_move = [0] * PATHS
        self.overflow_seen = [False] * PATHS
        self.active = None
        self.running = False
        self.restart_pending = True
        self.frame = 0
        self.position = 0
        self.group = None
        self.group_end = None
        self.groups = []
        self.events = []
        self.sticky = {'deskew': 0, 'overflow': 0, 'parity': 0, 'lock_lost': 0, 'timeout': 0}

    def note(self, cycle, kind, lane=None):
        self.events.append((cycle, kind, lane))
        if kind in self.sticky and lane is not None:
            self.sticky[kind] |= 1 << lane

    def write(self, cycle, name, value):
        if name == 'enable':
            for lane, receiver in enumerate(self.receivers):
                receiver.enabled = bool(value >> lane & 1)
                if not receiver.enabled:
                    receiver.reset()
        elif name == 'release':
            self.release_register = value
            self.restart_pending = True
        elif name == 'ref_lane':
            if value != self.ref_lane:
                self.restart_pending = True
            self.ref_lane = value
        else:
            raise ValueError('unknown register %s' % name)

    def flush(self, lane):
        self.receivers[lane].buffer.clear()
        self.head[lane] = None

    def update_view(self, cycle):
        for lane, receiver in enumerate(self.receivers):
            # the timeout counts only while the lock level is 1
            if not receiver.locked:
                self.last_move[lane] = cycle
            stalled = receiver.locked and cycle - self.last_move[lane] >= TIMEOUT
            if stalled and not self.timed_out[lane]:
                self.note(cycle, 'timeout', lane)
            self.timed_out[lane] = stalled
            locked = receiver.enabled and receiver.locked and not stalled
            if self.view[lane] and not locked and receiver.enabled:
                self.note(cycle, 'lock_lost', lane)
            if receiver.overflow and not self.overflow_seen[lane]:
                self.note(cycle, 'overflow', lane)
            self.overflow_seen[lane] = receiver.overflow
            self.view[lane] = locked
            if not locked:
                self.flush(lane)
                self.state[lane] = 'off'
            elif self.state[lane] == 'off':
                self.state[lane] = 'seek'

    def reference(self):
        if self.view[self.ref_lane]:
            return self.ref_lane
        for lane in range(PATHS):
            if self.view[lane]:
                return lane
        return None

    def restart(self, cycle):
        self.restart_pending = False
        self.running = False
        self.release = max(MIN_RELEASE, self.release_register & 0x7F)
        self.active = self.reference()
        if self.active is not None:
            self.flush(self.active)
        for lane in range(PATHS):
            if self.state[lane] == 'admitted':
                self.state[lane] = 'seek'
            if lane == self.active and self.state[lane] == 'head':
                self.state[lane] = 'seek'
        self.note(cycle, 'restart', self.active)

    def next_frame(self):
        # frame number of the next frame start to be released
        if self.position == 0:
            return self.frame
        return (self.frame + 1) % FRAME_WRAP

    def older(self, frame):
        return 0 < (self.next_frame() - frame) % FRAME_WRAP < 2048

    def seek(self):
        for lane in range(PATHS):
            buffer = self.receivers[lane].buffer

            # drop a head that the next frame start has passed
            if self.state[lane] == 'head' and self.running and self.older(self.head[lane]):
                buffer.popleft()
                self.head[lane] = None
                self.state[lane] = 'seek'
            if self.state[lane] != 'seek':
                continue
            while buffer:
                _, entry = buffer[0]
                _, frame, start = unpack_entry(entry)
                if start and not (self.running and self.older(frame)):
                    self.head[lane] = frame
                    self.state[lane] = 'head'
                    break
                buffer.popleft()

    def admit(self):
        for lane in range(PATHS):
            if self.state[lane] == 'head' and self.head[lane] == self.frame:
                self.state[lane] = 'admitted'

    def try_release(self, cycle):
        if self.group is not None or self.active is None:
            return
        if self.group_end is not None and cycle < self.group_end:
            return
        lane = self.active
        buffer = self.receivers[lane].buffer
        if not self.running:
            if self.state[lane] != 'head':
                return
        elif not buffer:
            return
        if cycle - buffer[0][0] < self.release:
            return

        # first trigger after a restart takes the head's identity
        if not self.running:
            self.running = True
            self.frame = self.head[lane]
            self.position = 0
        if self.position == 0:
            self.admit()
        self.group = Group(cycle, self.frame, self.position, [None] * PATHS)

    def read_slot(self, cycle):
        group = self.group
        lane = cycle - group.start
        if self.state[lane] == 'admitted':
            buffer = self.receivers[lane].buffer
            if buffer and buffer[0][0] <= cycle:
                _, entry = buffer.popleft()
                sample, frame, start = unpack_entry(entry)
                if parity(entry):
                    self.note(cycle, 'parity', lane)
                good = frame == group.frame and start == (group.position == 0)
            else:
                good = False
            if good:
                group.slots[lane] = sample
            else:
                self.note(cycle, 'deskew', lane)
                self.state[lane] = 'seek'
                if lane == self.active:
                    self.restart_pending = True

        # close the group after its last slot
        if lane == PATHS - 1:
            self.groups.append(group)
            self.group = None
            self.group_end = group.start + PATHS
            self.position += 1
            if self.position == self.frame_len:
                self.position = 0
                self.frame = (self.frame + 1) % FRAME_WRAP

    def run(self, words, writes=(), tail=400):
        words = sorted(words, key=lambda word: word[0])
        writes = sorted(writes, key=lambda write: write[0])
        if not words:
            return self.groups
        first = min([words[0][0]] + [write[0] for write in writes])
        last = max([words[-1][0]] + [write[0] for write in writes]) + tail
        word_index = write_index = 0
        for cycle in range(first, last):
            while write_index < len(writes) and writes[write_index][0] <= cycle:
                self.write(*writes[write_index])
                write_index += 1
            while word_index < len(words) and words[word_index][0] <= cycle:
                _, lane, word = words[word_index]
                if self.receivers[lane].push(word, cycle) is not None:
                    self.last_move[lane] = cycle
                word_index += 1
            self.step(cycle)
        return self.groups

    def step(self, cycle):
        self.update_view(cycle)
        if self.reference() != self.active:
            self.restart_pending = True
        if self.group is not None:
            self.read_slot(cycle)
        if self.restart_pending and self.group is None:
            self.restart(cycle)
        self.seek()
        if self.group is None:
            self.try_release(cycle)
            if self.group is not None:
                self.read_slot(cycle)


def lane_words(lane, frames, frame_len, first_frame=0, start=0, skew=0, fills=(), data=None):
    # one word every 4.32 core cycles, fill words inserted after the listed word numbers
    words = []
    stream = []
    for number in range(frames):
        stream.append(marker(first_frame + number))
        for position in range(frame_len):
            if data is None:
                sample = ((first_frame + number) * frame_len + position) & 0x7FFF
                sample = (sample << 16) | (lane << 12) | (position & 0xFFF)
            else:
                sample = data(lane, first_frame + number, position)
            stream.append(sample)
    index = 0
    for position, word in enumerate(stream):
        words.append((start + skew + (index * 432) // 100, lane, word))
        index += 1
        for _ in range(list(fills).count(position)):
            words.append((start + skew + (index * 432) // 100, lane, FILL))
            index += 1
    return words
