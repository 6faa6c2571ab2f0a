"""Bonobo-IWF reference model at byte level, both directions."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

# Line characters
K28_5 = 0xBC
K28_7 = 0xFC
LEGAL_K = (K28_5, K28_7)

# RP3 frame
GROUP_BYTES = 400
SLOT_BYTES = 19
SLOTS = 21
SAMPLE_SLOTS = 20
CONTROL_SLOT = 20
IDLE_BYTE = 399
GROUPS_PER_FRAME = 1920

# CPRI frame
BF_BYTES = 16
BF_PER_HF = 256
HF_PER_FRAME = 150
BF_PER_FRAME = BF_PER_HF * HF_PER_FRAME
BF_PER_GROUP = 20
BFN_MODULUS = 4096
CARRIERS = 4

# Message types
TYPE_CONTROL = 0x00
TYPE_SAMPLE = 0x02
TYPE_TIMING = 0x0E
TYPE_EMPTY = 0x1F

# Time base: 720 ticks to a basic frame, so every clock has a whole number of ticks
TICKS_PER_BF = 720
CORE_CYCLE = 20
RP3_BYTE = 36
CPRI_BYTE = 45
GROUP_TICKS = GROUP_BYTES * RP3_BYTE
SLOT_TICKS = SLOT_BYTES * RP3_BYTE
HF_TICKS = BF_PER_HF * TICKS_PER_BF

# Planned latencies (estimates); legal offsets make the outcome independent of them
DL_RX_LATENCY = 19 * CORE_CYCLE
UL_RX_LATENCY = 15 * CORE_CYCLE
DL_READ_LEAD = 24 * CPRI_BYTE + CPRI_BYTE - 3 * CORE_CYCLE
UL_READ_LEAD = 29 * RP3_BYTE + RP3_BYTE - 3 * CORE_CYCLE

# Control-word buffers
DL_WRITER_LAG = 32
UL_READER_LAG = 128
WINDOW = (16, 240)
QUEUE_DEPTH = 4
RECORD_BYTES = 17

DL_OFFSET_RANGE = (24, 236)
UL_OFFSET_RANGE = (8, 250)


# Message header and samples

def pack_header(address, msg_type, timestamp):
    word = (address & 0x1FFF) << 11 | (msg_type & 0x1F) << 6 | (timestamp & 0x3F)
    return bytes([word >> 16, (word >> 8) & 0xFF, word & 0xFF])


def unpack_header(message):
    word = message[0] << 16 | message[1] << 8 | message[2]
    return word >> 11, (word >> 6) & 0x1F, word & 0x3F


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_to_15(x):
    if not -32768 <= x <= 32767:
        raise ValueError(f"not a 16-bit sample: {x}")
    return min((x + 1) >> 1, 16383)


def expand_to_16(x):
    if not -16384 <= x <= 16383:
        raise ValueError(f"not a 15-bit sample: {x}")
    return x * 2


def sample_payload(samples):
    data = bytearray()
    for i, q in samples:
        data += (i & 0xFFFF).to_bytes(2, "big") + (q & 0xFFFF).to_bytes(2, "big")
    return bytes(data)


def payload_samples(payload):
    samples = []
    for k in range(4):
        chunk = payload[4 * k:4 * k + 4]
        samples.append((to_signed(int.from_bytes(chunk[0:2], "big"), 16),
                        to_signed(int.from_bytes(chunk[2:4], "big"), 16)))
    return samples


def sample_message(address, m, samples):
    return pack_header(address, TYPE_SAMPLE, m) + sample_payload(samples)


def empty_message():
    return pack_header(0, TYPE_EMPTY, 0) + bytes(16)


def sample_position(group, m, k):
    return (BF_PER_GROUP * group + 4 * m + k) % BF_PER_FRAME


def pack_iq(samples15):
    field_bits = 0
    for i, q in samples15:
        field_bits = field_bits << 30 | (i & 0x7FFF) << 15 | (q & 0x7FFF)
    return field_bits.to_bytes(15, "big")


def unpack_iq(data):
    field_bits = int.from_bytes(bytes(data), "big")
    samples = []
    for c in range(CARRIERS):
        word = field_bits >> (90 - 30 * c) & ((1 << 30) - 1)
        samples.append((to_signed(word >> 15, 15), to_signed(word, 15)))
    return samples


# Control words and vendor records

def effective_pointer(cw_pointer):
    return 64 if cw_pointer == 0 else cw_pointer


def vendor_index(w, pe):
    ns, xs = w % 64, w // 64
    if 16 <= ns < pe:
        return (pe - 16) * xs + ns - 16
    return None


def vendor_basic_frame(v, pe):
    xs, rest = divmod(v, pe - 16)
    return 64 * xs + 16 + rest


def vendor_bytes_per_hyperframe(pe):
    return 4 * (pe - 16)


def records_per_hyperframe(pe):
    return vendor_bytes_per_hyperframe(pe) // RECORD_BYTES


def record_first_frames(pe):
    return [vendor_basic_frame(RECORD_BYTES * r, pe) for r in range(records_per_hyperframe(pe))]


def record_last_frames(pe):
    return [vendor_basic_frame(RECORD_BYTES * r + RECORD_BYTES - 1, pe)
            for r in range(records_per_hyperframe(pe))]


@dataclass(frozen=True)
class ControlMessage:
    timing: bool
    timestamp: int
    payload: bytes
    label: object = field(default=None, compare=False)


def pack_record(message):
    if message is None:
        return bytes(RECORD_BYTES)
    descriptor = 0x80 | (0x40 if message.timing else 0) | (message.timestamp & 0x3F)
    return bytes([descriptor]) + bytes(message.payload)


def unpack_record(data):
    descriptor = data[0]
    if not descriptor & 0x80:
        return None
    return ControlMessage(bool(descriptor & 0x40), descriptor & 0x3F, bytes(data[1:RECORD_BYTES]))


def control_message_from_rp3(message):
    _, msg_type, timestamp = unpack_header(message)
    return ControlMessage(msg_type == TYPE_TIMING, timestamp, bytes(message[3:19]))


def rp3_control_message(address, message):
    msg_type = TYPE_TIMING if message.timing else TYPE_CONTROL
    return pack_header(address, msg_type, message.timestamp) + bytes(message.payload)


def control_word(w, hfn, bfn, regs, lof=False, vendor_byte=0):
    """Byte 0 of basic frame w and its K flag."""
    ns, xs = w % 64, w // 64
    pe = effective_pointer(regs.cw_pointer)
    if ns == 0:
        return [(K28_5, True), (hfn, False), (bfn & 0xFF, False), ((bfn >> 8) & 0x0F, False)][xs]
    if ns == 2:
        z130 = regs.l1_reset | int(lof) << 1 | regs.l1_sdi << 2 | int(lof) << 4
        return [(regs.l1_version, False), (regs.l1_startup, False), (z130, False),
                (regs.cw_pointer & 0x3F, False)][xs]
    if 16 <= ns < pe:
        return vendor_byte, False
    return 0, False


# Registers

@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int
    mask: int


REGISTERS = [
    Register("ID", 0x00, "RO", 0xB01F, 0xFFFF),
    Register("CONTROL", 0x01, "RW", 0x0003, 0x0003),
    Register("CARRIER_ENABLE", 0x02, "RW", 0x00FF, 0x00FF),
    Register("SOFT_RESET", 0x03, "RW", 0x0000, 0x000F),
    Register("DL_OFFSET", 0x04, "RW", 40, 0x00FF),
    Register("UL_OFFSET", 0x05, "RW", 40, 0x00FF),
    Register("CW_POINTER", 0x06, "RW", 0, 0x003F),
    Register("L1_TX_VERSION_STARTUP", 0x07, "RW", 0x0001, 0xFFFF),
    Register("L1_TX_CONTROL", 0x08, "RW", 0, 0x0005),
    Register("UL_CTRL_ADDR", 0x09, "RW", 0, 0x1FFF),
    *[Register(f"UL_ADDR{c}", 0x0A + c, "RW", 0, 0x1FFF) for c in range(CARRIERS)],
    Register("STATUS", 0x10, "RO", 0, 0x003F),
    Register("IRQ_STATUS", 0x11, "RW1C", 0, 0x07FF),
    Register("IRQ_ENABLE", 0x12, "RW", 0x0001, 0x07FF),
    Register("DL_CW_DROPS", 0x13, "COUNTER", 0, 0xFFFF),
    Register("UL_CW_DROPS", 0x14, "COUNTER", 0, 0xFFFF),
    Register("UNMAPPED_COUNT", 0x15, "COUNTER", 0, 0xFFFF),
    Register("DL_ALIGN_ERROR", 0x16, "RO", 0, 0xFFFF),
    Register("UL_ALIGN_ERROR", 0x17, "RO", 0, 0xFFFF),
    Register("RX_L1_VERSION_STARTUP", 0x18, "RO", 0, 0xFFFF),
    Register("RX_L1_CONTROL", 0x19, "RO", 0, 0x3FFF),
    Register("LINE_ERRORS", 0x1A, "RO", 0, 0xFFFF),
    Register("MALFORMED_COUNT", 0x1B, "COUNTER", 0, 0xFFFF),
    *[Register(f"MAP{e}", 0x20 + e, "RW", 0, 0xFFFF) for e in range(16)],
]

REGISTER_BY_NAME = {r.name: r for r in REGISTERS}
REGISTER_BY_ADDRESS = {r.address: r for r in REGISTERS}

IRQ_BITS = {
    "DL_CW_DROP": 0, "CONFIG_REJECT": 1, "RP3_RX_ALIGN_LOSS": 2, "CPRI_RX_SYNC_LOSS": 3,
    "UNMAPPED": 4, "MALFORMED": 5, "DL_RELOCK": 6, "UL_RELOCK": 7, "UL_CW_DROP": 8,
    "RP3_RX_LINE_ERROR": 9, "CPRI_RX_LINE_ERROR": 10,
}

STATUS_BITS = {
    "RP3_RX_ALIGNED": 0, "CPRI_RX_SYNC": 1, "DL_LOCKED": 2, "UL_LOCKED": 3,
    "CPRI_TX_ALIGNED": 4, "RP3_TX_ALIGNED": 5,
}

EVENT_COUNTERS = {
    "DL_CW_DROP": "DL_CW_DROPS", "UL_CW_DROP": "UL_CW_DROPS",
    "UNMAPPED": "UNMAPPED_COUNT", "MALFORMED": "MALFORMED_COUNT",
}


def dl_offset_legal(value):
    return DL_OFFSET_RANGE[0] <= value <= DL_OFFSET_RANGE[1]


def ul_offset_legal(value):
    return UL_OFFSET_RANGE[0] <= value <= UL_OFFSET_RANGE[1]


def cw_pointer_legal(value):
    return value == 0 or 20 <= value <= 63


LEGALITY = {"DL_OFFSET": dl_offset_legal, "UL_OFFSET": ul_offset_legal, "CW_POINTER": cw_pointer_legal}


def align_error_word(cycles):
    return max(-127, min(127, cycles)) & 0xFFFF


class RegisterFile:
    def __init__(self):
        self.values = {r.name: r.reset for r in REGISTERS}
        self.rp3_line_errors = 0
        self.cpri_line_errors = 0

    # SPI side
    def read(self, address):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return 0
        if register.name == "LINE_ERRORS":
            return self.cpri_line_errors << 8 | self.rp3_line_errors
        return self.values[register.name] & register.mask

    def write(self, address, value):
        self.step(write=(address, value))

    def step(self, write=None, events=()):
        """One core cycle: an SPI write and design events that meet in it."""
        cleared = set()
        if write is not None:
            cleared = self._apply_write(*write)
        for event in events:
            self._apply_event(event, cleared)

    def _apply_write(self, address, value):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None or register.access == "RO":
            return set()
        if register.access == "COUNTER":
            self.values[register.name] = 0
            return {register.name}
        if register.access == "RW1C":
            self.values[register.name] &= ~value & register.mask
            return set()
        field_value = value & register.mask
        check = LEGALITY.get(register.name)
        if check is not None and not check(field_value):
            self.values["IRQ_STATUS"] |= 1 << IRQ_BITS["CONFIG_REJECT"]
            return set()
        self.values[register.name] = field_value
        return set()

    def _apply_event(self, event, cleared=frozenset()):
        counter = EVENT_COUNTERS.get(event)
        if counter is not None and counter not in cleared:
            self.values[counter] = min(self.values[counter] + 1, 0xFFFF)
        if event == "RP3_RX_LINE_ERROR":
            self.rp3_line_errors = min(self.rp3_line_errors + 1, 0xFF)
        if event == "CPRI_RX_LINE_ERROR":
            self.cpri_line_errors = min(self.cpri_line_errors + 1, 0xFF)
        self.values["IRQ_STATUS"] |= 1 << IRQ_BITS[event]

    def event(self, name, count=1):
        for _ in range(count):
            self._apply_event(name)

    def set_status(self, name, level):
        bit = 1 << STATUS_BITS[name]
        self.values["STATUS"] = self.values["STATUS"] | bit if level else self.values["STATUS"] & ~bit

    @property
    def irq(self):
        return bool(self.values["IRQ_STATUS"] & self.values["IRQ_ENABLE"])

    # Configuration fields
    def field(self, name):
        return self.values[name] & REGISTER_BY_NAME[name].mask

    @property
    def dl_enable(self):
        return bool(self.field("CONTROL") & 1)

    @property
    def ul_enable(self):
        return bool(self.field("CONTROL") & 2)

    def dl_carrier_enabled(self, c):
        return bool(self.field("CARRIER_ENABLE") >> c & 1)

    def ul_carrier_enabled(self, c):
        return bool(self.field("CARRIER_ENABLE") >> (4 + c) & 1)

    @property
    def dl_offset(self):
        return self.field("DL_OFFSET")

    @property
    def ul_offset(self):
        return self.field("UL_OFFSET")

    @property
    def cw_pointer(self):
        return self.field("CW_POINTER")

    @property
    def l1_version(self):
        return self.field("L1_TX_VERSION_STARTUP") & 0xFF

    @property
    def l1_startup(self):
        return self.field("L1_TX_VERSION_STARTUP") >> 8

    @property
    def l1_reset(self):
        return self.field("L1_TX_CONTROL") & 1

    @property
    def l1_sdi(self):
        return self.field("L1_TX_CONTROL") >> 2 & 1

    @property
    def ul_ctrl_addr(self):
        return self.field("UL_CTRL_ADDR")

    def ul_addr(self, c):
        return self.field(f"UL_ADDR{c}")

    def map_entry(self, e):
        word = self.field(f"MAP{e}")
        return bool(word >> 15), word >> 13 & 3, word & 0x1FFF

    def lookup(self, address):
        for e in range(16):
            valid, carrier, entry_address = self.map_entry(e)
            if valid and entry_address == address:
                return carrier
        return None


def map_word(valid, carrier, address):
    return int(valid) << 15 | (carrier & 3) << 13 | (address & 0x1FFF)


# SPI frames

def spi_bits(read, address, data=0):
    word = int(read) << 23 | (address & 0x7F) << 16 | (data & 0xFFFF)
    return [word >> (23 - b) & 1 for b in range(24)]


def spi_transaction(regs, mosi_bits):
    """Bits on spi_mosi, one per rising edge; returns the spi_miso bit of each edge's data phase."""
    miso = [0] * len(mosi_bits)
    if len(mosi_bits) < 8:
        return miso
    command = int("".join(map(str, mosi_bits[:8])), 2)
    read, address = command >> 7, command & 0x7F
    if read:
        value = regs.read(address)
        for b in range(16):
            if 8 + b < len(mosi_bits):
                miso[8 + b] = value >> (15 - b) & 1
    elif len(mosi_bits) >= 24:
        regs.write(address, int("".join(map(str, mosi_bits[8:24])), 2))
    return miso


# Offset budget, in basic frames (see the specification's offset derivation)

def offset_margins(dl_pipeline_cycles=19, ul_pipeline_cycles=15, dl_range=DL_OFFSET_RANGE,
                   ul_range=UL_OFFSET_RANGE):
    """Slack in basic frames at each end of both offset ranges; negative means unsafe."""
    core = Fraction(1, 36)
    rp3_byte = Fraction(1, 20)
    cpri_byte = Fraction(1, 16)
    slot = SLOT_BYTES * rp3_byte
    latency_max = Fraction(1)
    dl_tolerance = 4 * core + 2 * cpri_byte
    ul_tolerance = 4 * core + 2 * rp3_byte
    dl_read_ahead = 24 * cpri_byte + 2 * cpri_byte
    ul_read_ahead = 29 * rp3_byte + 2 * rp3_byte

    dl_last_message = SLOTS * slot
    dl_low = dl_last_message + dl_pipeline_cycles * core + dl_read_ahead + dl_tolerance
    dl_high = BF_PER_HF - 19 + slot - latency_max - dl_tolerance

    slot16_lead = 19 - 16 * slot
    ul_low = slot16_lead + 1 + ul_pipeline_cycles * core + ul_read_ahead + ul_tolerance
    ul_high = BF_PER_HF + 1 - 3 * slot - latency_max - ul_tolerance

    return {
        "dl_low": dl_range[0] - dl_low,
        "dl_high": dl_high - dl_range[1],
        "ul_low": ul_range[0] - ul_low,
        "ul_high": ul_high - ul_range[1],
    }


# Control-message queue

def run_control_queue(arrivals, takes, depth=QUEUE_DEPTH):
    """arrivals: (tick, message); takes: (tick, key). Arrivals go first at equal ticks.

    Returns (taken, dropped): taken maps each key to a message or None.
    """
    events = [(tick, 0, index, item) for index, (tick, item) in enumerate(arrivals)]
    events += [(tick, 1, index, key) for index, (tick, key) in enumerate(takes)]
    events.sort(key=lambda e: e[:3])
    queue = deque()
    taken = {}
    dropped = []
    for _, kind, _, item in events:
        if kind == 0:
            if len(queue) >= depth:
                dropped.append(item)
            else:
                queue.append(item)
        else:
            taken[item] = queue.popleft() if queue else None
    return taken, dropped


def even_pattern(ones, length):
    return [((j + 1) * ones) // length - (j * ones) // length for j in range(length)]


def downlink_queue_pattern(pattern, rotation, dl_offset, pe=64, depth=QUEUE_DEPTH, periods=20,
                           slot=CONTROL_SLOT, rx_latency=DL_RX_LATENCY):
    """Control messages in the groups that the pattern marks, against the record schedule.

    Returns (drops in the first half of the run, drops in the second half, records used).
    """
    length = len(pattern)
    groups = length * periods
    arrivals = []
    for g in range(groups):
        if pattern[(g + rotation) % length]:
            arrivals.append((g * GROUP_TICKS + (slot + 1) * SLOT_TICKS + rx_latency, g))
    horizon = groups * GROUP_TICKS
    takes = []
    for hyperframe in range(horizon // HF_TICKS + 2):
        for w in record_first_frames(pe):
            n = hyperframe * BF_PER_HF + w
            commit = n - (BF_PER_HF - DL_WRITER_LAG)
            tick = TICKS_PER_BF * (commit + dl_offset)
            if commit >= 0 and tick < horizon:
                takes.append((tick, n))
    taken, dropped = run_control_queue(arrivals, takes, depth)
    half = groups // 2
    early = sum(1 for g in dropped if g < half)
    used = sum(1 for m in taken.values() if m is not None)
    return early, len(dropped) - early, used


# RP3 receiver

@dataclass
class ReceivedMessage:
    group: int
    slot: int
    data: bytes
    end_tick: int

    @property
    def group_start_tick(self):
        return self.end_tick - (self.slot + 1) * SLOT_TICKS


class Rp3Receiver:
    def __init__(self):
        self.aligned = False
        self.group = 0
        self.byte = 0
        self.misses = 0
        self.tick = 0
        self.buffer = bytearray()
        self.buffer_k = False
        self.messages = []
        self.group_starts = []
        self.events = []

    def push(self, value, k):
        start = self.tick
        self.tick += RP3_BYTE
        if not self.aligned:
            if k and value not in LEGAL_K:
                self.events.append("RP3_RX_LINE_ERROR")
            if k and value == K28_7:
                self.aligned = True
                self.group = 0
                self.byte = 0
                self.misses = 0
            return

        if self.byte == 0:
            self.group_starts.append((start, self.group))

        if self.byte < IDLE_BYTE:
            self.buffer.append(value)
            self.buffer_k |= bool(k)
            if len(self.buffer) == SLOT_BYTES:
                slot = self.byte // SLOT_BYTES
                if self.buffer_k:
                    self.events.append("RP3_RX_LINE_ERROR")
                else:
                    self.messages.append(ReceivedMessage(self.group, slot, bytes(self.buffer), self.tick))
                self.buffer = bytearray()
                self.buffer_k = False
            self.byte += 1
            return

        self.byte = 0
        if k and value == K28_7:
            self.group = 0
            self.misses = 0
        elif k and value == K28_5:
            self.group = (self.group + 1) % GROUPS_PER_FRAME
            self.misses = 0
        else:
            if k:
                self.events.append("RP3_RX_LINE_ERROR")
            self.group = (self.group + 1) % GROUPS_PER_FRAME
            self.misses += 1
            if self.misses == 4:
                self.aligned = False
                self.events.append("RP3_RX_ALIGN_LOSS")


def rp3_group_bytes(group, messages):
    """400 bytes and K flags of one group from 21 messages of 19 bytes."""
    if len(messages) != SLOTS or any(len(m) != SLOT_BYTES for m in messages):
        raise ValueError("a group holds 21 messages of 19 bytes")
    data = [(b, False) for m in messages for b in m]
    data.append((K28_7 if group == GROUPS_PER_FRAME - 1 else K28_5, True))
    return data


def rp3_stream(groups, lead_in=True):
    """groups: list of (group number, 21 messages). A K28.7 comes first so the receiver aligns."""
    stream = [(K28_7, True)] if lead_in else []
    for number, messages in groups:
        stream += rp3_group_bytes(number, messages)
    return stream


# Position-addressed sample storage

def replay_sample_fifos(writes, reads):
    """writes: (tick, carrier, entry, sample); reads: (tick, key, carrier, entry).

    A read returns the entry and leaves zero behind. Reads go first at equal ticks.
    """
    events = [(tick, 0, index, key, carrier, entry, None) for index, (tick, key, carrier, entry) in enumerate(reads)]
    events += [(tick, 1, index, None, carrier, entry, sample)
               for index, (tick, carrier, entry, sample) in enumerate(writes)]
    events.sort(key=lambda e: e[:3])
    memory = [[(0, 0)] * BF_PER_HF for _ in range(CARRIERS)]
    result = {}
    for _, kind, _, key, carrier, entry, sample in events:
        if kind == 0:
            result[key] = memory[carrier][entry]
            memory[carrier][entry] = (0, 0)
        else:
            memory[carrier][entry] = sample
    return result


# Downlink: RP3 receive to CPRI transmit

@dataclass
class BasicFrame:
    n: int
    hfn: int
    w: int
    bfn: int
    start_tick: int
    data: bytes
    k: tuple
    samples: list

    @property
    def position(self):
        return BF_PER_HF * self.hfn + self.w


class DownlinkModel:
    def __init__(self, regs, rx_latency=DL_RX_LATENCY, read_lead=DL_READ_LEAD, queue_depth=QUEUE_DEPTH,
                 bfn_start=0, lof=False):
        self.regs = regs
        self.rx_latency = rx_latency
        self.read_lead = read_lead
        self.queue_depth = queue_depth
        self.bfn_start = bfn_start
        self.lof = lof
        self.receiver = Rp3Receiver()
        self.dropped = []

    def run(self, stream, extra_frames=None):
        """Basic frames from the first hyperframe mark after the lock to the end of the stream."""
        for value, k in stream:
            self.receiver.push(value, k)
        for event in self.receiver.events:
            self.regs.event(event)
        if not self.receiver.group_starts:
            return []

        regs = self.regs
        offset = regs.dl_offset
        lock_tick, lock_group = self.receiver.group_starts[0]

        def unwrapped_group(message):
            index = lock_group + (message.group_start_tick - lock_tick) // GROUP_TICKS
            if index % GROUPS_PER_FRAME != message.group:
                raise ValueError("RP3 realignment is not modelled")
            return index

        def frame_tick(n):
            return lock_tick + TICKS_PER_BF * (n + offset - BF_PER_GROUP * lock_group)

        # Messages
        writes = []
        arrivals = []
        for message in self.receiver.messages:
            if not regs.dl_enable:
                continue
            address, msg_type, timestamp = unpack_header(message.data)
            tick = message.end_tick + self.rx_latency
            group = unwrapped_group(message)
            if msg_type == TYPE_SAMPLE:
                if timestamp > 4:
                    regs.event("MALFORMED")
                    continue
                carrier = regs.lookup(address)
                if carrier is None:
                    regs.event("UNMAPPED")
                    continue
                if not regs.dl_carrier_enabled(carrier):
                    continue
                for k, sample in enumerate(payload_samples(message.data[3:])):
                    entry = (BF_PER_GROUP * group + 4 * timestamp + k) % BF_PER_HF
                    writes.append((tick, carrier, entry, sample))
            elif msg_type in (TYPE_CONTROL, TYPE_TIMING):
                arrivals.append((tick, control_message_from_rp3(message.data)))
            elif msg_type != TYPE_EMPTY:
                regs.event("MALFORMED")

        # Frames to produce
        first_locked = BF_PER_GROUP * lock_group - offset
        first = -(-first_locked // BF_PER_HF) * BF_PER_HF
        end_tick = self.receiver.tick + TICKS_PER_BF * (offset + 2 if extra_frames is None else extra_frames)
        last = first
        while frame_tick(last) < end_tick:
            last += 1

        # Samples
        reads = []
        for n in range(first, last):
            for c in range(CARRIERS):
                reads.append((frame_tick(n) - self.read_lead, (n, c), c, n % BF_PER_HF))
        samples = replay_sample_fifos(writes, reads)

        # Records
        pe = effective_pointer(regs.cw_pointer)
        first_frames = record_first_frames(pe)
        takes = []
        for hyperframe in range(first // BF_PER_HF, -(-last // BF_PER_HF)):
            for w in first_frames:
                n = hyperframe * BF_PER_HF + w
                commit = n - (BF_PER_HF - DL_WRITER_LAG)
                if commit >= first_locked:
                    takes.append((frame_tick(commit), n))
        taken, self.dropped = run_control_queue(arrivals, takes, self.queue_depth)
        for _ in self.dropped:
            regs.event("DL_CW_DROP")

        frames = []
        for n in range(first, last):
            position = n % BF_PER_FRAME
            hfn, w = divmod(position, BF_PER_HF)
            bfn = (self.bfn_start + n // BF_PER_FRAME - first // BF_PER_FRAME) % BFN_MODULUS
            vendor = 0
            v = vendor_index(w, pe)
            if v is not None and v < RECORD_BYTES * records_per_hyperframe(pe):
                record, byte = divmod(v, RECORD_BYTES)
                first_n = n - w + first_frames[record]
                vendor = pack_record(taken.get(first_n))[byte]
            word, word_k = control_word(w, hfn, bfn, regs, self.lof, vendor)
            iq = []
            for c in range(CARRIERS):
                i, q = samples[(n, c)]
                if not (regs.dl_enable and regs.dl_carrier_enabled(c)):
                    i, q = 0, 0
                iq.append((round_to_15(i), round_to_15(q)))
            data = bytes([word]) + pack_iq(iq)
            frames.append(BasicFrame(n, hfn, w, bfn, frame_tick(n), data, (word_k,) + (False,) * 15, iq))
        return frames


def cpri_stream(frames):
    return [(b, k) for frame in frames for b, k in zip(frame.data, frame.k)]


# CPRI receiver

@dataclass
class ReceivedFrame:
    hfn: int
    w: int
    data: bytes
    start_tick: int
    end_tick: int


class CpriReceiver:
    def __init__(self, pe=64):
        self.pe = pe
        self.state = "hunt"
        self.count = 0
        self.misses = 0
        self.hfn_known = False
        self.hfn = 0
        self.tick = 0
        self.frame = bytearray()
        self.frame_start = 0
        self.frames = []
        self.hyperframe_starts = []
        self.sync_losses = []
        self.control_words = []
        self.l1 = {}
        self.l1_visible = None
        self.events = []

    @property
    def lof(self):
        return self.state != "sync"

    def push(self, value, k):
        start = self.tick
        self.tick += CPRI_BYTE

        if self.state != "sync":
            if k and value == K28_5:
                if self.state == "check" and self.count == BF_PER_HF * BF_BYTES:
                    self.state = "sync"
                    self.misses = 0
                    self.count = 0
                else:
                    self.state = "check"
                    self.count = 1
                    return
            else:
                if k:
                    self.events.append("CPRI_RX_LINE_ERROR")
                if self.state == "check":
                    self.count += 1
                    if self.count > BF_PER_HF * BF_BYTES:
                        self.state = "hunt"
                return

        position = self.count
        self.count = (self.count + 1) % (BF_PER_HF * BF_BYTES)
        w, byte = divmod(position, BF_BYTES)

        if position == 0:
            if k and value == K28_5:
                self.misses = 0
            else:
                if k:
                    self.events.append("CPRI_RX_LINE_ERROR")
                self.misses += 1
                if self.misses == 3:
                    self.state = "hunt"
                    self.hfn_known = False
                    self.sync_losses.append(start)
                    self.events.append("CPRI_RX_SYNC_LOSS")
                    return
            if self.hfn_known:
                self.hfn = (self.hfn + 1) % HF_PER_FRAME
                self.hyperframe_starts.append((start, self.hfn))
            self.l1 = {}
        elif k:
            self.events.append("CPRI_RX_LINE_ERROR")

        if byte == 0:
            self.frame = bytearray()
            self.frame_start = start
            self.control_words.append((start, w, value))
            if w == 64:
                self.hfn = value % HF_PER_FRAME
                self.hfn_known = True
            if w in (2, 66, 130, 194):
                self.l1[w] = value
        self.frame.append(value)

        if byte == BF_BYTES - 1:
            if self.hfn_known:
                self.frames.append(ReceivedFrame(self.hfn, w, bytes(self.frame), self.frame_start, self.tick))
            if w == BF_PER_HF - 1 and len(self.l1) == 4:
                self.l1_visible = dict(self.l1)

    def rx_l1_registers(self):
        if self.l1_visible is None:
            return 0, 0
        l1 = self.l1_visible
        return l1[66] << 8 | l1[2], (l1[194] & 0x3F) << 8 | l1[130]


# Uplink: CPRI receive to RP3 transmit

@dataclass
class Rp3Group:
    index: int
    group: int
    start_tick: int
    messages: list

    def stream(self):
        return rp3_group_bytes(self.group, self.messages)


class UplinkModel:
    def __init__(self, regs, rx_latency=UL_RX_LATENCY, read_lead=UL_READ_LEAD, queue_depth=QUEUE_DEPTH):
        self.regs = regs
        self.rx_latency = rx_latency
        self.read_lead = read_lead
        self.queue_depth = queue_depth
        self.receiver = CpriReceiver(effective_pointer(regs.cw_pointer))
        self.dropped = []

    def run(self, stream, extra_groups=2):
        """RP3 groups from the first mark after the uplink lock to the end of the stream."""
        for value, k in stream:
            self.receiver.push(value, k)
        regs = self.regs
        for event in self.receiver.events:
            regs.event(event)
        version_startup, control = self.receiver.rx_l1_registers()
        regs.values["RX_L1_VERSION_STARTUP"] = version_startup
        regs.values["RX_L1_CONTROL"] = control
        if not self.receiver.hyperframe_starts:
            return []

        offset = regs.ul_offset
        lock_tick, lock_hfn = self.receiver.hyperframe_starts[0]
        lock_position = BF_PER_HF * lock_hfn

        def unwrapped(frame_tick, hfn, w):
            position = lock_position + (frame_tick - lock_tick) // TICKS_PER_BF
            if position % BF_PER_FRAME != BF_PER_HF * hfn + w:
                raise ValueError("CPRI resynchronization is not modelled")
            return position

        def position_tick(position):
            return lock_tick + TICKS_PER_BF * (position - lock_position)

        def group_tick(index):
            return position_tick(BF_PER_GROUP * index + offset)

        # Samples
        writes = []
        if regs.ul_enable:
            for frame in self.receiver.frames:
                position = unwrapped(frame.start_tick, frame.hfn, frame.w)
                for c, (i, q) in enumerate(unpack_iq(frame.data[1:])):
                    if regs.ul_carrier_enabled(c):
                        writes.append((frame.end_tick + self.rx_latency, c, position % BF_PER_HF,
                                       (expand_to_16(i), expand_to_16(q))))

        # Groups to produce
        first = -(-(lock_position - offset) // BF_PER_GROUP)
        first = -(-first // 5) * 5
        last = first
        while group_tick(last) < self.receiver.tick + extra_groups * GROUP_TICKS:
            last += 1

        reads = []
        for index in range(first, last):
            for slot in range(SAMPLE_SLOTS):
                c, m = slot % 4, slot // 4
                if not regs.ul_carrier_enabled(c):
                    continue
                for k in range(4):
                    entry = (BF_PER_GROUP * index + 4 * m + k) % BF_PER_HF
                    reads.append((group_tick(index) + slot * SLOT_TICKS - self.read_lead, (index, slot, k), c, entry))
        samples = replay_sample_fifos(writes, reads)

        # Records, read half a hyperframe after they arrive
        arrivals = []
        pe = effective_pointer(regs.cw_pointer)
        words = {}
        for tick, w, value in self.receiver.control_words:
            words[tick] = (w, value)
        hyperframe_ticks = [tick for tick, _ in self.receiver.hyperframe_starts]
        last_frames = record_last_frames(pe)
        if regs.ul_enable:
            for hf_tick in hyperframe_ticks:
                for r in range(records_per_hyperframe(pe)):
                    data = []
                    for byte in range(RECORD_BYTES):
                        w = vendor_basic_frame(RECORD_BYTES * r + byte, pe)
                        entry = words.get(hf_tick + TICKS_PER_BF * w)
                        if entry is None or entry[0] != w:
                            data = None
                            break
                        data.append(entry[1])
                    if data is None:
                        continue
                    ready = hf_tick + TICKS_PER_BF * (last_frames[r] + UL_READER_LAG)
                    written = hf_tick + TICKS_PER_BF * vendor_basic_frame(RECORD_BYTES * r, pe)
                    if any(written < loss <= ready for loss in self.receiver.sync_losses):
                        continue
                    message = unpack_record(bytes(data))
                    if message is not None:
                        arrivals.append((ready, message))
        takes = [(group_tick(index) + CONTROL_SLOT * SLOT_TICKS - self.read_lead, index)
                 for index in range(first, last)]
        taken, self.dropped = run_control_queue(arrivals, takes, self.queue_depth)
        for _ in self.dropped:
            regs.event("UL_CW_DROP")

        groups = []
        for index in range(first, last):
            messages = []
            for slot in range(SAMPLE_SLOTS):
                c, m = slot % 4, slot // 4
                if not regs.ul_carrier_enabled(c):
                    messages.append(empty_message())
                    continue
                values = [samples[(index, slot, k)] for k in range(4)]
                if not regs.ul_enable:
                    values = [(0, 0)] * 4
                messages.append(sample_message(regs.ul_addr(c), m, values))
            control = taken.get(index)
            messages.append(empty_message() if control is None else rp3_control_message(regs.ul_ctrl_addr, control))
            groups.append(Rp3Group(index, index % GROUPS_PER_FRAME, group_tick(index), messages))
        return groups
