"""Cycle-level, bit-exact reference model of the Medaka-PGC pulse generator channel."""

from collections import deque

MIN_LEAD = 23
LEAD_ENV = 9
LEAD_CARRIER = 19
LEAD_GATE = 4
MIN_SPACING = 4

ENV_WORDS = 4096
TABLE_ROWS = 128
ENV_READ_STAGES = 3
CARRIER_DELAY = 12
MIXER_STAGES = 3

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
CORDIC_GAIN = 1.646760

TABLE_BASE = 0x8000
STATUS_ADDR = 0xC004
STATUS_WRITE_IDLE = 1 << 0
STATUS_LATE = 1 << 1
STATUS_SYNC_JUMP = 1 << 2
STATUS_SYNC_SAME = 1 << 3
STICKY_CORE = STATUS_LATE | STATUS_SYNC_JUMP | STATUS_SYNC_SAME

OP_END = 0
OP_FIRE = 1
OP_SYNC = 2
OP_APB_WRITE = 3
OP_STATUS = 4

MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def time_at_or_after(x, y):
    return wrap(x - y, 32) >= 0


# Arithmetic

def cordic(amplitude, phase):
    quadrant = (phase >> 30) & 3
    x, y = [(amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude)][quadrant]
    z = (phase >> 12) & 0x3FFFF

    for i, angle in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        x, y, z = wrap(x, 19), wrap(y, 19), wrap(z, 20)

    return wrap(x >> 2, 16), wrap(y >> 2, 16)


def step_multiply(carrier, step_i, step_q):
    c_i, c_q = carrier
    real = c_i * step_i - c_q * step_q
    imag = c_i * step_q + c_q * step_i
    return wrap(real >> 15, 16), wrap(imag >> 15, 16)


def mix(sample, carrier):
    e_i, e_q = sample
    c_i, c_q = carrier
    return e_i * c_i - e_q * c_q, e_i * c_q + e_q * c_i


def round_saturate(value):
    rounded = (value + (1 << 16)) >> 17
    return max(-8192, min(8191, rounded))


def clamp(now, fire_time, prev, prev_valid):
    earliest = (now + MIN_LEAD) & MASK32
    on_time = wrap(fire_time - now, 32) >= MIN_LEAD
    first = fire_time if on_time else earliest
    if prev_valid and not time_at_or_after(first, prev + MIN_SPACING):
        start = (prev + MIN_SPACING) & MASK32
    else:
        start = first
    return start, start != fire_time


def split_sample(sample):
    return wrap(sample, 16), wrap(sample >> 16, 16)


# Descriptor

class Descriptor:
    def __init__(self, freq=0, step_i=32767, step_q=0, amplitude=0, phase=0, env_start=0,
                 env_length=0, enable_i=1, enable_q=1, mark_i=0, mark_q=0, reserved=0):
        self.freq = freq & MASK32
        self.step_i = step_i
        self.step_q = step_q
        self.amplitude = amplitude
        self.phase = phase
        self.env_start = env_start
        self.env_length = env_length
        self.enable_i = enable_i
        self.enable_q = enable_q
        self.mark_i = mark_i
        self.mark_q = mark_q
        self.reserved = reserved

    def words(self):
        word1 = (self.step_i & 0xFFFF) | (self.step_q & 0xFFFF) << 16
        word2 = (self.amplitude & 0xFFFF) | (self.phase & 0xFFFF) << 16
        word3 = ((self.env_start & 0xFFF) | (self.env_length & 0xFFF) << 12
                 | self.enable_i << 24 | self.enable_q << 25 | self.mark_i << 26
                 | self.mark_q << 27 | (self.reserved & 0xF) << 28)
        return [self.freq, word1, word2, word3]

    @classmethod
    def from_bits(cls, bits):
        def field(low, width):
            return (bits >> low) & ((1 << width) - 1)
        return cls(freq=field(0, 32), step_i=wrap(field(32, 16), 16),
                   step_q=wrap(field(48, 16), 16), amplitude=field(64, 16),
                   phase=field(80, 16), env_start=field(96, 12), env_length=field(108, 12),
                   enable_i=field(120, 1), enable_q=field(121, 1), mark_i=field(122, 1),
                   mark_q=field(123, 1), reserved=field(124, 4))


# Write port and memories

class WritePort:
    def __init__(self):
        self.envelope = [None] * ENV_WORDS
        self.table = [None] * TABLE_ROWS
        self.held_even = None
        self.held_table = [None, None, None]
        self.fifo = deque()

    def target(self, addr):
        if addr < TABLE_BASE and addr & 4:
            return ("envelope", (addr >> 3) & (ENV_WORDS - 1))
        if TABLE_BASE <= addr < TABLE_BASE + 16 * TABLE_ROWS and (addr & 0xC) == 0xC:
            return ("table", (addr - TABLE_BASE) >> 4)
        return None

    def apply(self, addr, data):
        """Apply one posted write and return the sticky bits it clears."""
        data &= MASK32
        if addr & 3:
            raise ModelError("unaligned write 0x%04x" % addr)
        if addr < TABLE_BASE:
            if addr & 4:
                if self.held_even is None:
                    raise ModelError("odd sample written before any even sample")
                self.envelope[(addr >> 3) & (ENV_WORDS - 1)] = data << 32 | self.held_even
            else:
                self.held_even = data
            return 0
        if addr < TABLE_BASE + 16 * TABLE_ROWS:
            word = (addr >> 2) & 3
            if word < 3:
                self.held_table[word] = data
                return 0
            if None in self.held_table:
                raise ModelError("descriptor committed before words 0 to 2 were held")
            held = self.held_table
            self.table[(addr - TABLE_BASE) >> 4] = (data << 96 | held[2] << 64
                                                     | held[1] << 32 | held[0])
            return 0
        if addr == STATUS_ADDR:
            return data & STICKY_CORE
        raise ModelError("write to 0x%04x has no effect on the core side" % addr)

    def post(self, arrival, addr, data):
        self.fifo.append((arrival, addr, data))

    def head(self, cycle):
        if self.fifo and self.fifo[0][0] <= cycle:
            return self.fifo[0]
        return None

    def idle(self):
        return not self.fifo


# Time base

class TimeBase:
    def __init__(self, count_before):
        self.count = count_before & MASK32
        self.sync_q = False
        self.sync_time_q = 0

    def flush(self):
        return self.sync_q and self.sync_time_q != self.count

    def same(self):
        return self.sync_q and self.sync_time_q == self.count

    def now(self):
        return self.sync_time_q if self.sync_q else self.count

    def clock(self, sync):
        if self.sync_q:
            self.count = (self.sync_time_q + 1) & MASK32
        else:
            self.count = (self.count + 1) & MASK32
        self.sync_q = sync is not None
        self.sync_time_q = sync & MASK32 if sync is not None else 0


# Fire unit

class FireUnit:
    def __init__(self):
        self.accept = None
        self.table_out = None
        self.stage1 = None
        self.stage2 = None
        self.stage3 = None
        self.now1 = 0
        self.now2 = 0
        self.prev = 0
        self.prev_valid = False

    def table_read(self):
        return self.accept["index"] if self.accept else None

    def clamp(self):
        """Clamp of the fire in stage 2, and whether prev_valid may clear in this cycle."""
        earliest = (self.now2 + MIN_LEAD) & MASK32
        expired = time_at_or_after(earliest, self.prev + MIN_SPACING)
        if self.stage2 is None:
            return None, expired
        fire = self.stage2
        start, late = clamp(fire["now"], fire["fire_time"], self.prev, self.prev_valid)
        return (start, late), expired

    def clock(self, fire, now, table_rows, flush, clamped, expired):
        if self.stage2 is not None and clamped is not None and not flush:
            self.stage2["start"], self.stage2["late"] = clamped
            self.stage2["prev"] = self.prev if self.prev_valid else None

        # Previous start flag
        if flush:
            self.prev_valid = False
        elif clamped is not None:
            self.prev = clamped[0]
            self.prev_valid = True
        elif expired:
            self.prev_valid = False

        # Pipeline, discarding fires of the old time base
        self.stage3 = None if flush else self.stage2
        self.stage2 = None if flush else self.stage1
        if self.stage2 is not None:
            self.stage2["descriptor"] = self.table_out
        self.table_out = None
        if self.accept is not None:
            row = table_rows[self.accept["index"]]
            if row is None:
                raise ModelError("fire of unwritten descriptor %d" % self.accept["index"])
            self.table_out = Descriptor.from_bits(row)
            self.accept["now"] = now
        self.stage1 = self.accept
        self.now2 = self.now1
        self.now1 = now
        self.accept = fire


# Timed queue

class TimedQueue:
    def __init__(self, name):
        self.name = name
        self.entries = deque()
        self.pop_q = False
        self.most_used = 0

    def release(self):
        return self.entries[0][1] if self.pop_q else None

    def clock(self, count, flush, push):
        due = (bool(self.entries) and not self.pop_q
               and time_at_or_after(count, self.entries[0][0]))
        if flush:
            self.entries.clear()
            self.pop_q = False
            return
        if self.pop_q:
            self.entries.popleft()
        if push is not None:
            self.entries.append(push)
        self.most_used = max(self.most_used, len(self.entries))
        self.pop_q = due


# Envelope reader

class EnvelopeReader:
    def __init__(self):
        self.word = 0
        self.remaining = 0
        self.pipe = deque([None] * ENV_READ_STAGES)

    def read_word(self, release):
        if release is not None:
            return release["env_start"] if release["env_length"] else None
        return self.word if self.remaining else None

    def output(self):
        return self.pipe[0]

    def clock(self, flush, release, word, envelope):
        data = None
        if word is not None:
            data = envelope[word]
            if data is None:
                raise ModelError("read of unwritten envelope word %d" % word)
        self.pipe.popleft()
        self.pipe.append(data)

        if flush:
            self.remaining = 0
        elif release is not None:
            self.word = (release["env_start"] + 1) % ENV_WORDS
            self.remaining = max(release["env_length"] - 1, 0)
        elif self.remaining:
            self.word = (self.word + 1) % ENV_WORDS
            self.remaining -= 1


# Carrier

class Carrier:
    def __init__(self):
        self.loaded = None
        self.phase = 0
        self.pipe = deque([None] * CARRIER_DELAY)

    def output(self):
        return self.pipe[0]

    def pair(self):
        if self.loaded is None:
            return None
        even = cordic(self.loaded["amplitude"], self.phase)
        odd = step_multiply(even, self.loaded["step_i"], self.loaded["step_q"])
        return even, odd

    def clock(self, flush, release):
        self.pipe.popleft()
        self.pipe.append(self.pair())

        if flush:
            self.loaded = None
        elif release is not None:
            self.loaded = release
            self.phase = (release["phase"] << 16) & MASK32
        elif self.loaded is not None:
            self.phase = (self.phase + 2 * self.loaded["freq"]) & MASK32


# Mixer

class Mixer:
    def __init__(self):
        self.pipe = deque([None] * MIXER_STAGES)

    def output(self):
        return self.pipe[0]

    def clock(self, envelope_word, carrier_pair):
        sums = None
        if envelope_word is not None and carrier_pair is not None:
            even = split_sample(envelope_word & MASK32)
            odd = split_sample(envelope_word >> 32)
            sums = (mix(even, carrier_pair[0]), mix(odd, carrier_pair[1]))
        self.pipe.popleft()
        self.pipe.append(sums)


# Gate path and output stage

class OutputStage:
    def __init__(self):
        self.remaining = 0
        self.flags = None
        self.fire_id = None
        self.out = (0, 0, 0, 0, 0, 0)
        self.out_pulse = None

    def active(self):
        return self.remaining != 0

    def clock(self, flush, release, sums):
        if self.remaining:
            if sums is None:
                raise ModelError("gate active without envelope or carrier data")
            flags = self.flags
            (even_i, even_q), (odd_i, odd_q) = sums
            i_on = flags["enable_i"]
            q_on = flags["enable_q"]
            self.out = (round_saturate(even_i) if i_on else 0,
                        round_saturate(odd_i) if i_on else 0,
                        round_saturate(even_q) if q_on else 0,
                        round_saturate(odd_q) if q_on else 0,
                        flags["mark_i"], flags["mark_q"])
            self.out_pulse = (self.fire_id, flags["env_length"] - self.remaining)
        else:
            self.out = (0, 0, 0, 0, 0, 0)
            self.out_pulse = None

        if flush:
            self.remaining = 0
        elif release is not None:
            self.remaining = release["env_length"]
            self.flags = release
            self.fire_id = release["fire"]
        elif self.remaining:
            self.remaining -= 1


# DDR output

class DdrOut:
    """XOR DDR cells of one group: 14 data lanes and the marker."""

    def __init__(self):
        self.rise = 0
        self.hold = 0
        self.fall = 0

    def clock(self, even, odd):
        self.rise = even ^ self.fall
        self.hold = odd
        after_rise = self.rise ^ self.fall
        self.fall = self.hold ^ self.rise
        after_fall = self.rise ^ self.fall
        return after_rise, after_fall


def lane_word(mark, data):
    return (mark & 1) << 14 | (data & 0x3FFF)


def expect_word(i_pins, q_pins):
    (i_even, i_odd), (q_even, q_odd) = i_pins, q_pins
    if i_even >> 14 != i_odd >> 14 or q_even >> 14 != q_odd >> 14:
        raise ModelError("marker changed inside a pair")
    return ((q_even >> 14) << 57 | (i_even >> 14) << 56
            | (q_odd & 0x3FFF) << 42 | (q_even & 0x3FFF) << 28
            | (i_odd & 0x3FFF) << 14 | (i_even & 0x3FFF))


# Channel

class Result:
    def __init__(self):
        self.expect = []
        self.status = []
        self.write_idle = []
        self.fires = []
        self.pins_pulse = []
        self.write_stalls = 0
        self.queue_use = {}


class Channel:
    def __init__(self, setup, timed, write_latency=30, count_before=None):
        self.timed = sorted(timed, key=lambda entry: entry[0])
        if not self.timed or self.timed[0][:2] != (0, OP_SYNC):
            raise ModelError("the timed part must open with a sync at edge 0")
        ends = [entry[0] for entry in self.timed if entry[1] == OP_END]
        if len(ends) != 1:
            raise ModelError("the timed part needs exactly one end entry")
        self.end = ends[0]
        self.write_latency = write_latency

        first_sync = self.timed[0][2]
        if count_before is None:
            count_before = first_sync ^ 0x80000000

        self.write_port = WritePort()
        for addr, data in setup:
            self.write_port.apply(addr, data)

        self.time_base = TimeBase(count_before)
        self.fire_unit = FireUnit()
        self.env_queue = TimedQueue("envelope")
        self.car_queue = TimedQueue("carrier")
        self.gate_queue = TimedQueue("gate")
        self.reader = EnvelopeReader()
        self.carrier = Carrier()
        self.mixer = Mixer()
        self.output_stage = OutputStage()
        self.ddr_i = DdrOut()
        self.ddr_q = DdrOut()
        self.sticky = 0
        self.result = Result()

    def run(self):
        ops = {}
        for entry in self.timed:
            ops.setdefault(entry[0], []).append(entry[1:])
        for edge in range(self.end):
            self.clock(edge, ops.get(edge, []))
        self.result.queue_use = {queue.name: queue.most_used
                                 for queue in (self.env_queue, self.car_queue, self.gate_queue)}
        return self.result

    def clock(self, edge, ops):
        cycle = edge - 1
        fires = self.result.fires

        # Inputs sampled at this edge
        sync = None
        fire = None
        for op, a, b in ops:
            if op == OP_SYNC:
                sync = a & MASK32
            elif op == OP_FIRE:
                if fire is not None:
                    raise ModelError("two fires at edge %d" % edge)
                fire = {"fire": len(fires), "edge": edge, "index": a & 0x7F,
                        "fire_time": b & MASK32, "fate": "in flight"}
                fires.append(fire)
            elif op == OP_APB_WRITE:
                self.write_port.post(edge + self.write_latency, a & 0xFFFF, b)

        # Cycle before this edge
        time_base = self.time_base
        count = time_base.count
        flush = time_base.flush()
        now = time_base.now()

        env_release = self.env_queue.release()
        car_release = self.car_queue.release()
        gate_release = self.gate_queue.release()
        for release, key in ((env_release, "env_release"), (car_release, "car_release"),
                             (gate_release, "gate_release")):
            if release is not None:
                fires[release["fire"]][key] = cycle
        if gate_release is not None:
            fires[gate_release["fire"]]["fate"] = "played"

        read_word = self.reader.read_word(env_release)
        table_busy = self.fire_unit.table_read() is not None
        clamped, expired = self.fire_unit.clamp()

        push = self.fire_unit.stage3
        if push is not None and not flush:
            push["fate"] = "queued"
        else:
            push = None

        # Posted write from the FIFO head, waiting while its macro is read
        clear = 0
        head = self.write_port.head(cycle)
        if head is not None:
            target = self.write_port.target(head[1])
            busy = ((target and target[0] == "envelope" and read_word is not None
                     and (read_word & 15) == (target[1] & 15))
                    or (target and target[0] == "table" and table_busy))
            if busy:
                self.result.write_stalls += 1
            else:
                self.write_port.fifo.popleft()
                clear = self.write_port.apply(head[1], head[2])

        # Sticky status bits; a set wins over a clear in the same cycle
        events = 0
        if clamped is not None and clamped[1]:
            events |= STATUS_LATE
        if flush:
            events |= STATUS_SYNC_JUMP
        if time_base.same():
            events |= STATUS_SYNC_SAME
        if flush:
            for record in fires:
                if record["fate"] in ("in flight", "queued") and record["edge"] < cycle:
                    record["fate"] = "flushed"
                    record["flush"] = cycle

        # Registers
        out = self.output_stage.out
        out_pulse = self.output_stage.out_pulse
        envelope_in = self.reader.output()
        carrier_in = self.carrier.output()
        sums = self.mixer.output()
        self.output_stage.clock(flush, gate_release, sums)
        self.mixer.clock(envelope_in, carrier_in)
        self.carrier.clock(flush, car_release)
        self.reader.clock(flush, env_release, read_word, self.write_port.envelope)

        for queue, lead in ((self.env_queue, LEAD_ENV), (self.car_queue, LEAD_CARRIER),
                            (self.gate_queue, LEAD_GATE)):
            entry = None
            if push is not None:
                entry = ((push["start"] - lead) & MASK32, self.payload(push))
            queue.clock(count, flush, entry)

        self.fire_unit.clock(fire, now, self.write_port.table, flush, clamped, expired)
        time_base.clock(sync)
        self.sticky = (self.sticky & ~clear) | events

        # Pins launched by this edge
        i_pins = self.ddr_i.clock(lane_word(out[4], out[0]), lane_word(out[4], out[1]))
        q_pins = self.ddr_q.clock(lane_word(out[5], out[2]), lane_word(out[5], out[3]))
        self.result.expect.append(expect_word(i_pins, q_pins))
        self.result.pins_pulse.append(out_pulse)
        self.result.status.append(self.sticky)
        self.result.write_idle.append(self.write_port.idle())

    @staticmethod
    def payload(push):
        descriptor = push["descriptor"]
        payload = dict(vars(descriptor))
        payload["fire"] = push["fire"]
        return payload


def run(setup, timed, write_latency=30, count_before=None):
    return Channel(setup, timed, write_latency, count_before).run()


def count_at(syncs, edge):
    """Count seen by a fire accepted at edge, given the (edge, time) list of syncs."""
    last = None
    for sync_edge, sync_time in syncs:
        if sync_edge <= edge:
            last = (sync_edge, sync_time)
    if last is None:
        raise ModelError("edge %d lies before the first sync" % edge)
    return (last[1] + edge - last[0]) & MASK32
