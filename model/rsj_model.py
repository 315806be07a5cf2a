# ==========================================================================
# rsj_model.py: transaction-level reference model of rsj
# ==========================================================================

from collections import deque
from dataclasses import dataclass, field

PLANES        = 4
TAGS          = 128
ADDRESS_LIMIT = 1 << 52
ADDRESS_MASK  = ADDRESS_LIMIT - 1
MAX_LENGTH    = 262_144
SUB_BYTES     = 4096
BEAT_BYTES    = 32
GENERATIONS   = 256
READ_LIMIT    = 0x20
BEAT_LIMIT    = 0x1000
PARENT_SLOTS  = 128

COUNTERS = ("DESC_COUNT", "CPL_COUNT", "ERROR_COUNT", "REISSUE_COUNT")


class ModelError(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def make_descriptor(host_address, length, remote_address, queue_pair=0,
                    context=0, reserved=0):
    # reserved bits 14:0 go to 191:177, bits 16:15 to 255:254
    return ((host_address & (1 << 64) - 1)
            | (length & 0xFFFF_FFFF) << 64
            | (remote_address & (1 << 64) - 1) << 96
            | (queue_pair & 0x1FFFF) << 160
            | (reserved & 0x7FFF) << 177
            | (context & (1 << 62) - 1) << 192
            | (reserved >> 15 & 0x3) << 254)


def default_remote(address):
    return (address ^ address >> 8 ^ address >> 16 ^ address >> 24 ^ 0x5A) & 0xFF


def header(tag, generation, beat, count):
    return tag | generation << 7 | beat << 15 | (count - 1) << 22


# --------------------------------------------------------------------------
# Read and sub-request
# --------------------------------------------------------------------------

class Read:
    def __init__(self, slot, descriptor):
        self.slot           = slot
        self.descriptor     = descriptor
        self.host_address   = bits(descriptor, 63, 0)
        self.length         = bits(descriptor, 95, 64)
        self.remote_address = bits(descriptor, 159, 96)
        self.queue_pair     = bits(descriptor, 176, 160)
        self.context        = bits(descriptor, 253, 192)

        self.length_error = self.length == 0 or self.length > MAX_LENGTH
        self.address_error = (self.host_address + self.length > ADDRESS_LIMIT
                              or self.remote_address + self.length > ADDRESS_LIMIT)

        self.sub_count = 0 if self.error else -(-self.length // SUB_BYTES)
        self.count = self.sub_count
        self.written = {}

    @property
    def error(self):
        return self.length_error or self.address_error

    @property
    def completion(self):
        return self.context | self.length_error << 62 | self.address_error << 63

    def subrequest(self, index):
        return SubRequest(self, index)


class SubRequest:
    def __init__(self, read, index):
        self.read           = read
        self.index          = index
        self.offset         = index * SUB_BYTES
        self.length         = min(SUB_BYTES, read.length - self.offset)
        self.beats          = -(-self.length // BEAT_BYTES)
        self.remote_address = (read.remote_address + self.offset) & ADDRESS_MASK
        self.host_address   = read.host_address + self.offset
        self.queue_pair     = read.queue_pair

        self.plane = None
        self.tag = None
        self.generation = None
        self.remaining = self.beats
        self.received = set()

    def beat_bytes(self, beat):
        return min(BEAT_BYTES, self.length - BEAT_BYTES * beat)

    def pack(self):
        return (self.remote_address
                | (self.length - 1) << 52
                | self.tag << 64
                | self.generation << 71
                | self.queue_pair << 79)

    def response(self, remote=default_remote, generation=None):
        if generation is None:
            generation = self.generation
        beats = []
        for beat in range(self.beats):
            count = self.beat_bytes(beat)
            start = self.remote_address + BEAT_BYTES * beat
            data = int.from_bytes(bytes(remote(start + i) for i in range(count)), "little")
            beats.append((header(self.tag, generation, beat, count), data))
        return beats


@dataclass
class HostWrite:
    plane:   int
    address: int
    data:    int
    strobe:  int
    sub:     SubRequest = field(repr=False)
    final:   bool = False


def unpack_subrequest(value):
    return {"remote_address": bits(value, 51, 0),
            "byte_count":     bits(value, 63, 52),
            "tag":            bits(value, 70, 64),
            "generation":     bits(value, 78, 71),
            "queue_pair":     bits(value, 95, 79)}


# --------------------------------------------------------------------------
# Plane
# --------------------------------------------------------------------------

class Plane:
    def __init__(self, index):
        self.index = index

        # reset state
        self.enabled    = False
        self.fenced     = True
        self.drained    = True
        self.down       = False
        self.generation = 0
        self.read_limit = READ_LIMIT
        self.beat_limit = BEAT_LIMIT

        self.outstanding = {}
        self.pending     = {}
        self.beats       = 0
        self.requests    = deque()
        self.lane        = deque()
        self.writes      = 0
        self.drops       = 0

    @property
    def reads(self):
        return len(self.outstanding)

    @property
    def in_service(self):
        return not self.fenced

    def free_tag(self):
        for tag in range(TAGS):
            if tag not in self.outstanding and tag not in self.pending:
                return tag
        return None

    def eligible(self, beats):
        return (self.enabled and not self.fenced
                and self.reads < self.read_limit
                and self.beats + beats <= self.beat_limit
                and self.free_tag() is not None)


# --------------------------------------------------------------------------
# Block
# --------------------------------------------------------------------------

class Block:
    def __init__(self, parent_slots=PARENT_SLOTS):
        self.parent_slots = parent_slots
        self.planes = [Plane(n) for n in range(PLANES)]
        self.slots = {}
        self.counters = dict.fromkeys(COUNTERS, 0)

        self.splitter = deque()
        self.split_index = 0
        self.walk = deque()
        self.walker_held = None
        self.last_plane = PLANES - 1

        self.completions = []
        self.host = {}

    # registers and plane status

    def set_enable(self, plane, on):
        state = self.planes[plane]
        if on:
            state.enabled = True
            self._check_return(state)
        elif state.in_service:
            self.fence(plane)
        else:
            state.enabled = False

    def set_limits(self, plane, read_limit=None, beat_limit=None):
        state = self.planes[plane]
        if read_limit is not None:
            state.read_limit = read_limit
        if beat_limit is not None:
            state.beat_limit = beat_limit

    def set_plane_down(self, plane, level):
        state = self.planes[plane]
        rising = level and not state.down
        state.down = bool(level)
        if rising and not state.fenced:
            self.fence(plane)
        else:
            self._check_return(state)

    def fence(self, plane):
        state = self.planes[plane]
        if state.fenced:
            return
        state.enabled = False
        state.fenced = True
        state.drained = False
        state.generation = (state.generation + 1) % GENERATIONS

        # withdrawn requests keep their tags, which the drain hands to the walker
        state.requests.clear()
        self._check_drain(state)

    def _check_drain(self, state):
        if not state.fenced or state.drained or state.lane:
            return
        for tag in sorted(state.outstanding):
            state.pending[tag] = state.outstanding[tag]
            self.walk.append((state.index, tag))
        state.outstanding.clear()
        state.beats = 0
        state.drained = True
        self._check_return(state)

    def _check_return(self, state):
        if state.fenced and state.drained and state.enabled and not state.down:
            state.fenced = False

    # descriptor intake

    def submit(self, descriptor):
        free = [slot for slot in range(self.parent_slots) if slot not in self.slots]
        if not free:
            return None
        read = Read(free[0], descriptor)
        self.slots[read.slot] = read
        self.counters["DESC_COUNT"] += 1
        if read.error:
            self.completions.append(read)
        else:
            self.splitter.append(read)
        return read

    # issue slot, walker before splitter

    def _walker_next(self):
        if self.walker_held is None and self.walk:
            plane, tag = self.walk.popleft()
            old = self.planes[plane].pending.pop(tag)
            self.walker_held = old.read.subrequest(old.index)
        return self.walker_held

    def _splitter_next(self):
        if not self.splitter:
            return None
        return self.splitter[0].subrequest(self.split_index)

    def _choose(self, beats, plane):
        if plane is not None:
            return plane if self.planes[plane].eligible(beats) else None
        for step in range(1, PLANES + 1):
            candidate = (self.last_plane + step) % PLANES
            if self.planes[candidate].eligible(beats):
                return candidate
        return None

    def issue(self, plane=None):
        walker = self._walker_next()
        if walker is not None:
            chosen = self._choose(walker.beats, plane)
            if chosen is not None:
                self.walker_held = None
                self.counters["REISSUE_COUNT"] += 1
                return self._issue_on(chosen, walker)

        sub = self._splitter_next()
        if sub is None:
            return None
        chosen = self._choose(sub.beats, plane)
        if chosen is None:
            return None
        self.split_index += 1
        if self.split_index == sub.read.sub_count:
            self.splitter.popleft()
            self.split_index = 0
        return self._issue_on(chosen, sub)

    def _issue_on(self, plane, sub):
        state = self.planes[plane]
        sub.plane = plane
        sub.tag = state.free_tag()
        sub.generation = state.generation
        state.outstanding[sub.tag] = sub
        state.beats += sub.beats
        state.requests.append(sub)
        self.last_plane = plane
        return sub

    def take_request(self, plane):
        requests = self.planes[plane].requests
        return requests.popleft() if requests else None

    # response lane

    def accept_beat(self, plane, value, data):
        state = self.planes[plane]
        tag        = bits(value, 6, 0)
        generation = bits(value, 14, 7)
        beat       = bits(value, 21, 15)
        count      = bits(value, 26, 22) + 1

        sub = state.outstanding.get(tag)
        if (state.fenced or sub is None or generation != state.generation
                or generation & 0x1F != sub.generation & 0x1F):
            state.drops += 1
            return None

        if beat >= sub.beats or beat in sub.received:
            raise ModelError(f"plane {plane} tag {tag}: beat {beat} unexpected")
        if count != sub.beat_bytes(beat):
            raise ModelError(f"plane {plane} tag {tag} beat {beat}: {count} bytes")

        sub.received.add(beat)
        sub.remaining -= 1
        state.beats -= 1
        write = HostWrite(plane=plane,
                          address=(sub.host_address + BEAT_BYTES * beat) & ADDRESS_MASK,
                          data=data,
                          strobe=(1 << count) - 1,
                          sub=sub,
                          final=sub.remaining == 0)
        state.lane.append(write)
        return write

    def write_host(self, plane):
        state = self.planes[plane]
        if not state.lane:
            return None
        write = state.lane.popleft()
        read = write.sub.read
        state.writes += 1

        # host memory, strobes contiguous from lane 0
        data = write.data.to_bytes(BEAT_BYTES, "little")
        for lane in range(write.strobe.bit_length()):
            address = write.address + lane
            if read.written.setdefault(address, data[lane]) != data[lane]:
                raise ModelError(f"host byte {address:#x} rewritten with other data")
            self.host[address] = data[lane]

        # tag retirement
        if write.final:
            if state.outstanding.get(write.sub.tag) is not write.sub:
                raise ModelError(f"plane {plane} tag {write.sub.tag} not outstanding")
            del state.outstanding[write.sub.tag]
            read.count -= 1
            if read.count == 0:
                self.completions.append(read)

        self._check_drain(state)
        return write

    # completion port

    def take_completion(self, value=None):
        if not self.completions:
            return None
        if value is None:
            read = self.completions.pop(0)
        else:
            matches = [read for read in self.completions if read.completion == value]
            if not matches:
                raise ModelError(f"completion {value:#018x} not expected")
            read = matches[0]
            self.completions.remove(read)

        del self.slots[read.slot]
        self.counters["CPL_COUNT"] += 1
        if read.error:
            self.counters["ERROR_COUNT"] += 1
        return read.completion

    @property
    def idle(self):
        return (not self.slots and not self.walk and self.walker_held is None
                and all(not p.outstanding and not p.pending and not p.lane
                        for p in self.planes))

    # ideal planes, answering in order

    def serve(self, remote=default_remote):
        progress = False
        while self.issue() is not None:
            progress = True
        for state in self.planes:
            while (sub := self.take_request(state.index)) is not None:
                for value, data in sub.response(remote):
                    self.accept_beat(state.index, value, data)
                progress = True
            while self.write_host(state.index) is not None:
                progress = True
        return progress


def simulate(descriptors, remote=default_remote, parent_slots=PARENT_SLOTS):
    block = Block(parent_slots)
    for plane in range(PLANES):
        block.set_enable(plane, True)

    waiting = deque(descriptors)
    reads = []
    while waiting or block.slots:
        while waiting and (read := block.submit(waiting[0])) is not None:
            reads.append(read)
            waiting.popleft()
        progress = block.serve(remote)
        while block.take_completion() is not None:
            progress = True
        if not progress:
            raise ModelError("no progress with reads in flight")

    return [(read.completion, len(read.written), read.sub_count) for read in reads]
