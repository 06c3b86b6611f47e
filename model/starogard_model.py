from dataclasses import dataclass, field

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
HOPS = 6
BANKS = 4
BUCKETS = 256
SLOTS = 1024

# FRAME AND REPORT CODES

POSTCARD_A = 0x11
POSTCARD_B = 0x12
DROP_A = 0x21
DROP_B = 0x22
CONFIG_WRITE = 0x31
CONFIG_READ = 0x32
PACKET_REPORT = 0x81
READ_REPLY = 0x90

# REGISTER MAP

ID_VALUE = 0x504E5201

REGISTER_RESET = {
    0x0004: 0x00000062,
    0x0008: 0x00000001,
    0x000C: 0x00080001,
    0x0010: 0x0000000A,
    0x0014: 0x00080050,
}

REGISTER_MASK = {
    0x0004: 0x7FFF,
    0x0008: 0x1FFFFF,
    0x000C: 0x1FFFFF,
    0x0010: 0x1FFFFF,
    0x0014: 0x1FFFFF,
}

COUNTERS = {
    0x0040: "postcards",
    0x0044: "drops",
    0x0048: "malformed",
    0x004C: "hop_range",
    0x0050: "duplicates",
    0x0054: "collisions",
    0x0058: "late",
    0x005C: "reports",
    0x0060: "timeouts",
    0x0064: "reordered",
    0x0068: "missing",
}

COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}

TIMEOUT = 0x0004
A_LATENCY_SCALE = 0x0008
A_QDEPTH_SCALE = 0x000C
B_LATENCY_SCALE = 0x0010
B_QDEPTH_SCALE = 0x0014
NOW = 0x0018


# CRC-32C

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def key_of(flow, sequence):
    return (flow & MASK32) | ((sequence & MASK32) << 32)


def key_crc(key):
    return crc32c(key.to_bytes(8, "little"))


def bank_bucket(key):
    crc = key_crc(key)
    return crc & 0x3, (crc >> 2) & 0xFF


def flow_slot(flow):
    return (flow ^ (flow >> 10) ^ (flow >> 20)) & 0x3FF


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# RESCALING

def rescale(raw, scale, width):
    multiplier = scale & 0xFFFF
    shift = (scale >> 16) & 0x1F
    value = ((raw & MASK32) * multiplier) >> shift
    return min(value, (1 << width) - 1)


def hop_record(switch, port, latency, qdepth):
    return (switch & 0xFFFF) | ((port & 0xFF) << 16) | ((latency & 0xFFFFF) << 24) | ((qdepth & 0xFFF) << 44)


# FRAME BUILDERS

def postcard_a(flow, sequence, hop, switch, port, latency, qdepth, last=False, drop=False):
    word = DROP_A if drop else POSTCARD_A
    word |= (1 if last else 0) << 8
    word |= (hop & 0xFF) << 16
    word |= (flow & MASK32) << 32
    word |= (sequence & MASK32) << 64
    word |= (switch & 0xFFFF) << 96
    word |= (port & 0xFF) << 112
    word |= (latency & MASK32) << 128
    word |= (qdepth & MASK32) << 160
    return word


def postcard_b(flow, sequence, hop, switch, port, latency, qdepth, last=False, drop=False):
    word = DROP_B if drop else POSTCARD_B
    word |= (hop & 0xF) << 8
    word |= (1 if last else 0) << 15
    word |= (switch & 0xFFFF) << 16
    word |= (sequence & MASK32) << 32
    word |= (flow & MASK32) << 64
    word |= (port & 0xFF) << 96
    word |= (latency & 0xFFFFFF) << 104
    word |= (qdepth & 0xFFFF) << 128
    return word


def config_write(address, data):
    return CONFIG_WRITE | ((address & 0xFFFF) << 16) | ((data & MASK32) << 32)


def config_read(address):
    return CONFIG_READ | ((address & 0xFFFF) << 16)


def read_reply(address, value):
    return READ_REPLY | ((address & 0xFFFF) << 16) | ((value & MASK32) << 32)


# PACKET STATE

@dataclass
class Record:
    key: int
    hop: int
    record: int
    end: bool
    drop: bool
    sequence: tuple


@dataclass
class Entry:
    valid: bool = False
    closed: bool = False
    key: int = 0
    present: int = 0
    duplicates: int = 0
    end_known: bool = False
    end_index: int = 0
    end_drop: bool = False
    stamp: int = 0
    sequence: tuple = (0, 0, 0)
    records: list = field(default_factory=lambda: [0] * HOPS)

    def complete(self):
        if not self.end_known:
            return False
        needed = (1 << (self.end_index + 1)) - 1
        return (self.present & needed) == needed

    def gaps(self):
        if self.end_known:
            limit = self.end_index
        else:
            limit = self.present.bit_length() - 1
        return ~self.present & ((1 << limit) - 1) & 0x3F


def packet_report(entry, timeout=False, collision=False):
    checked, kind, missing = entry.sequence
    word = PACKET_REPORT
    word |= int(timeout) << 8
    word |= int(entry.end_known) << 9
    word |= int(entry.end_drop) << 10
    word |= checked << 11
    word |= kind << 12
    word |= int(collision) << 14
    word |= entry.end_index << 16
    word |= entry.present << 24
    word |= entry.gaps() << 32
    word |= entry.duplicates << 40
    word |= (entry.stamp & MASK16) << 48
    word |= (entry.key & MASK32) << 64
    word |= (entry.key >> 32) << 96
    word |= missing << 128
    for hop in range(HOPS):
        if entry.present >> hop & 1:
            word |= entry.records[hop] << (176 + 56 * hop)
    return word


# BLOCK

class Starogard:
    def __init__(self):
        self.tod = 0
        self.core_reset(tod=0)

    def core_reset(self, tod=None):
        if tod is not None:
            self.tod = tod
        self.registers = dict(REGISTER_RESET)
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.now = 0
        self.unit = (self.tod >> 10) & MASK16
        self.tod_in_reset = False
        self.slots = [None] * SLOTS
        self.banks = [[Entry() for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.held = []

    # TIME BASE

    def set_tod(self, tod):
        self.tod = tod & ((1 << 64) - 1)
        if self.tod_in_reset:
            return
        unit = (self.tod >> 10) & MASK16
        step = (unit - self.unit) & MASK16
        if step < 0x8000:
            self.now = (self.now + step) & MASK16
        self.unit = unit

    def tod_reset_begin(self):
        self.tod_in_reset = True

    def tod_reset_end(self):
        self.tod_in_reset = False
        self.unit = (self.tod >> 10) & MASK16

    # COUNTERS

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, MASK32)

    def expired(self, entry):
        return ((self.now - entry.stamp) & MASK16) > self.registers[TIMEOUT]

    # INGRESS

    def frame(self, data, last=True):
        """Apply one accepted beat and return the reports and replies it makes."""
        kind = data & 0xFF
        if not last or kind not in (POSTCARD_A, POSTCARD_B, DROP_A, DROP_B, CONFIG_WRITE, CONFIG_READ):
            self.count("malformed")
            return []

        if kind == CONFIG_WRITE:
            self.write(bits(data, 31, 16), bits(data, 63, 32))
            return []
        if kind == CONFIG_READ:
            address = bits(data, 31, 16)
            return [("reply", read_reply(address, self.read(address)))]

        drop = kind in (DROP_A, DROP_B)
        if kind in (POSTCARD_A, DROP_A):
            hop = bits(data, 23, 16)
            end = drop or bool(data >> 8 & 1)
            flow = bits(data, 63, 32)
            sequence = bits(data, 95, 64)
            switch = bits(data, 111, 96)
            port = bits(data, 119, 112)
            latency = rescale(bits(data, 159, 128), self.registers[A_LATENCY_SCALE], 20)
            qdepth = rescale(bits(data, 191, 160), self.registers[A_QDEPTH_SCALE], 12)
        else:
            hop = bits(data, 11, 8)
            end = drop or bool(data >> 15 & 1)
            switch = bits(data, 31, 16)
            sequence = bits(data, 63, 32)
            flow = bits(data, 95, 64)
            port = bits(data, 103, 96)
            latency = rescale(bits(data, 127, 104), self.registers[B_LATENCY_SCALE], 20)
            qdepth = rescale(bits(data, 143, 128), self.registers[B_QDEPTH_SCALE], 12)

        if hop >= HOPS:
            self.count("hop_range")
            return []
        self.count("drops" if drop else "postcards")

        sequence_result = (0, 0, 0)
        if hop == 0:
            sequence_result = self.check_sequence(flow, sequence)

        record = Record(key_of(flow, sequence), hop, hop_record(switch, port, latency, qdepth), end, drop,
                        sequence_result)
        return [("report", word) for word in self.access(record)]

    # SEQUENCE CHECK

    def check_sequence(self, flow, sequence):
        slot = flow_slot(flow)
        tag = flow >> 10
        state = self.slots[slot]
        if state is None or state[1] != tag:
            self.slots[slot] = (sequence, tag)
            return (1, 0, 0)

        distance = (sequence - state[0]) & MASK32
        if distance == 1:
            self.slots[slot] = (sequence, tag)
            return (1, 1, 0)
        if 1 < distance < 0x80000000:
            self.slots[slot] = (sequence, tag)
            self.count("missing")
            return (1, 2, min(distance - 1, 1023))
        self.count("reordered")
        return (1, 3, 0)

    # REASSEMBLY

    def start(self, entry, record):
        entry.valid = True
        entry.closed = False
        entry.key = record.key
        entry.present = 1 << record.hop
        entry.duplicates = 0
        entry.end_known = record.end
        entry.end_index = record.hop if record.end else 0
        entry.end_drop = record.drop if record.end else False
        entry.stamp = self.now
        entry.sequence = record.sequence
        entry.records = [0] * HOPS
        entry.records[record.hop] = record.record

    def merge(self, entry, record):
        if entry.present >> record.hop & 1:
            entry.duplicates |= 1 << record.hop
            self.count("duplicates")
        else:
            entry.present |= 1 << record.hop
            entry.records[record.hop] = record.record
        if record.end and not entry.end_known:
            entry.end_known = True
            entry.end_index = record.hop
            entry.end_drop = record.drop
        if record.hop == 0 and entry.sequence[0] == 0:
            entry.sequence = record.sequence

    def close(self, entry, timeout):
        word = packet_report(entry, timeout=timeout)
        self.count("reports")
        if timeout:
            self.count("timeouts")
        entry.closed = True
        entry.stamp = self.now
        return word

    def access(self, record):
        bank, bucket = bank_bucket(record.key)
        entry = self.banks[bank][bucket]
        reports = []

        if not entry.valid:
            self.start(entry, record)
            if entry.complete():
                reports.append(self.close(entry, timeout=False))
            return reports

        expired = self.expired(entry)
        if not entry.closed and entry.key == record.key:
            self.merge(entry, record)
            if entry.complete():
                reports.append(self.close(entry, timeout=False))
            elif expired:
                reports.append(self.close(entry, timeout=True))
            return reports

        if not entry.closed and not expired:
            single = Entry()
            self.start(single, record)
            self.count("collisions")
            self.count("reports")
            reports.append(packet_report(single, collision=True))
            return reports

        if not entry.closed:
            reports.append(self.close(entry, timeout=True))
            self.start(entry, record)
            if entry.complete():
                self.held.append(entry)
            return reports

        if entry.key == record.key and not expired:
            self.count("late")
            return reports

        self.start(entry, record)
        if entry.complete():
            reports.append(self.close(entry, timeout=False))
        return reports

    # AGING SCANNER

    def scan(self):
        """One full sweep of every bucket with `now` held, as the scanner makes when the banks are idle."""
        reports = []
        self.held = []
        for bank in self.banks:
            for entry in bank:
                if not entry.valid:
                    continue
                if not entry.closed:
                    if entry.complete():
                        reports.append(self.close(entry, timeout=False))
                    elif self.expired(entry):
                        reports.append(self.close(entry, timeout=True))
                elif self.expired(entry):
                    entry.valid = False
        return reports

    def close_held(self):
        """The scanner's next visit to each complete entry that an expired-entry access left open."""
        reports = [self.close(entry, timeout=False) for entry in self.held
                   if entry.valid and not entry.closed and entry.complete()]
        self.held = []
        return reports

    def open_entries(self):
        return [entry for bank in self.banks for entry in bank if entry.valid and not entry.closed]

    # REGISTERS

    def read(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == NOW:
            return self.now
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        return 0

    def write(self, address, data):
        if address in self.registers:
            self.registers[address] = data & REGISTER_MASK[address]
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0


# REPORT FIELDS

def decode_report(word):
    fields = {
        "type": bits(word, 7, 0),
        "timeout": bits(word, 8, 8),
        "end_known": bits(word, 9, 9),
        "end_drop": bits(word, 10, 10),
        "checked": bits(word, 11, 11),
        "kind": bits(word, 13, 12),
        "collision": bits(word, 14, 14),
        "end_index": bits(word, 18, 16),
        "present": bits(word, 29, 24),
        "gaps": bits(word, 37, 32),
        "duplicates": bits(word, 45, 40),
        "first_seen": bits(word, 63, 48),
        "flow": bits(word, 95, 64),
        "sequence": bits(word, 127, 96),
        "missing": bits(word, 137, 128),
    }
    for hop in range(HOPS):
        fields[f"hop{hop}"] = bits(word, 176 + 56 * hop + 55, 176 + 56 * hop)
    return fields
