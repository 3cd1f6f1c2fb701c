# Bundle packer reference model

from dataclasses import dataclass, field

SEGMENT_BYTES = 16
ROW_BYTES = 16
BUNDLE_ROWS = 16
PAYLOAD_BYTES = 240
CLOSE_ABOVE = PAYLOAD_BYTES - SEGMENT_BYTES
MAX_ENDS = 12
BEATS = 8
ROW_BITS = 128
BANKS = 4
SEQUENCE_MODULO = 256

# HBM rules between commands of one pseudo-channel, in cycles
T_RRD = 4
T_FAW = 32
FAW_COMMANDS = 5
T_SAME_BANK = 24
T_WRITE_TO_READ = 6
BURST_START_MIN = 1
BURST_START_MAX = 16
COMMAND_SLOTS = 4


@dataclass
class Segment:
    queue: int
    data: bytes
    sop: bool
    eop: bool

    def bytes_field(self):
        return len(self.data) % SEGMENT_BYTES


@dataclass
class Bundle:
    queue: int
    sequence: int
    payload: bytes
    sop: bool
    ends: list = field(default_factory=list)
    reason: str = ""


class ProtocolError(Exception):
    pass


# Header row

def encode_header(bundle):
    length = len(bundle.payload)
    if not 1 <= length <= PAYLOAD_BYTES:
        raise ValueError(f"payload length {length} outside 1 to {PAYLOAD_BYTES}")
    if len(bundle.ends) > MAX_ENDS:
        raise ValueError(f"{len(bundle.ends)} packet ends, at most {MAX_ENDS}")
    if bundle.ends != sorted(set(bundle.ends)) or any(not 0 <= e < length for e in bundle.ends):
        raise ValueError(f"end offsets {bundle.ends} not increasing inside the payload")

    word = bundle.queue & 0x3F
    word |= (bundle.sequence & 0xFF) << 6
    word |= length << 14
    word |= int(bundle.sop) << 22
    word |= len(bundle.ends) << 23
    for k, offset in enumerate(bundle.ends):
        word |= offset << (27 + 8 * k)
    return word


def decode_header(word):
    if word >> 123:
        raise ValueError("header bits 127:123 are not zero")
    length = (word >> 14) & 0xFF
    count = (word >> 23) & 0xF
    if not 1 <= length <= PAYLOAD_BYTES:
        raise ValueError(f"header length {length} outside 1 to {PAYLOAD_BYTES}")
    if count > MAX_ENDS:
        raise ValueError(f"header end count {count} above {MAX_ENDS}")
    ends = [(word >> (27 + 8 * k)) & 0xFF for k in range(count)]
    unused = word >> (27 + 8 * count)
    if unused:
        raise ValueError("end entries beyond the end count are not zero")
    if ends != sorted(set(ends)) or any(e >= length for e in ends):
        raise ValueError(f"end offsets {ends} not increasing inside length {length}")
    return {
        "queue": word & 0x3F,
        "sequence": (word >> 6) & 0xFF,
        "length": length,
        "sop": bool((word >> 22) & 1),
        "ends": ends,
    }


# Rows, beats and staging addresses

def bundle_rows(bundle):
    padded = bundle.payload + bytes(PAYLOAD_BYTES - len(bundle.payload))
    rows = [encode_header(bundle)]
    for r in range(BUNDLE_ROWS - 1):
        chunk = padded[ROW_BYTES * r:ROW_BYTES * (r + 1)]
        rows.append(int.from_bytes(chunk, "little"))
    return rows


def rows_to_beats(rows):
    return [rows[2 * k] | (rows[2 * k + 1] << ROW_BITS) for k in range(BEATS)]


def beats_to_rows(beats):
    mask = (1 << ROW_BITS) - 1
    rows = []
    for beat in beats:
        rows.append(beat & mask)
        rows.append(beat >> ROW_BITS)
    return rows


def bundle_beats(bundle):
    return rows_to_beats(bundle_rows(bundle))


def beats_to_bundle(beats):
    if len(beats) != BEATS:
        raise ValueError(f"{len(beats)} beats, a bundle has {BEATS}")
    rows = beats_to_rows(beats)
    header = decode_header(rows[0])
    payload = b"".join(row.to_bytes(ROW_BYTES, "little") for row in rows[1:])
    return Bundle(
        queue=header["queue"],
        sequence=header["sequence"],
        payload=payload[:header["length"]],
        sop=header["sop"],
        ends=header["ends"],
    )


def staging_location(slot, row):
    bank = (row + slot) % BANKS
    address = 4 * slot + row // 4
    return bank, address


# Packing

class OpenBundle:
    def __init__(self, queue, sequence):
        self.queue = queue
        self.sequence = sequence
        self.payload = bytearray()
        self.ends = []
        self.sop = False

    def length(self):
        return len(self.payload)

    def fits(self, segment):
        return len(self.payload) + len(segment.data) <= PAYLOAD_BYTES

    def append(self, segment):
        if not self.payload:
            self.sop = segment.sop
        self.payload += segment.data
        if segment.eop:
            self.ends.append(len(self.payload) - 1)

    def complete(self):
        # Above 224 bytes a 16-byte segment may not fit, so the bundle closes
        return len(self.payload) > CLOSE_ABOVE or len(self.ends) == MAX_ENDS

    def to_bundle(self, reason):
        return Bundle(self.queue, self.sequence, bytes(self.payload), self.sop, list(self.ends), reason)


class Packer:
    """Close rules that do not depend on time: full, end list, flush."""

    def __init__(self, queues=64):
        self.queues = queues
        self.open = {}
        self.sequence = [0] * queues
        self.in_packet = [False] * queues

    def check_framing(self, segment):
        if not 0 <= segment.queue < self.queues:
            raise ProtocolError(f"queue {segment.queue} outside 0 to {self.queues - 1}")
        if not 1 <= len(segment.data) <= SEGMENT_BYTES:
            raise ProtocolError(f"segment of {len(segment.data)} bytes")
        if segment.sop == self.in_packet[segment.queue]:
            raise ProtocolError(f"queue {segment.queue}: sop {int(segment.sop)} breaks packet framing")

    def open_bundle(self, queue):
        return self.open.get(queue)

    def start(self, queue):
        bundle = OpenBundle(queue, self.sequence[queue])
        self.open[queue] = bundle
        return bundle

    def close(self, queue, reason):
        bundle = self.open.pop(queue, None)
        if bundle is None:
            return None
        self.sequence[queue] = (self.sequence[queue] + 1) % SEQUENCE_MODULO
        return bundle.to_bundle(reason)

    def append(self, segment):
        self.check_framing(segment)
        self.add(segment)

    def add(self, segment):
        self.in_packet[segment.queue] = not segment.eop
        self.open[segment.queue].append(segment)

    def push(self, segment):
        closed = []
        self.check_framing(segment)
        bundle = self.open.get(segment.queue)
        if bundle is None:
            bundle = self.start(segment.queue)
        if not bundle.fits(segment):
            raise AssertionError(f"queue {segment.queue}: a segment of {len(segment.data)} bytes does not fit "
                                 f"an open bundle of {bundle.length()}")
        self.add(segment)

        # Close a bundle that is full
        if bundle.complete():
            reason = "full" if bundle.length() > CLOSE_ABOVE else "ends"
            closed.append(self.close(segment.queue, reason))
        return closed

    def flush(self):
        return [self.close(q, "flush") for q in sorted(self.open)]


def pack(segments, queues=64):
    packer = Packer(queues)
    bundles = []
    for segment in segments:
        bundles += packer.push(segment)
    bundles += packer.flush()
    return bundles


# Unpacking

def unpack(bundle, queue):
    segments = []
    payload = bundle.payload
    ends = sorted(bundle.ends)
    start = 0
    sop = bundle.sop
    while start < len(payload):
        stop = min(start + SEGMENT_BYTES, len(payload))
        for end in ends:
            if start <= end < stop:
                stop = end + 1
                break
        eop = (stop - 1) in ends
        segments.append(Segment(queue, payload[start:stop], sop, eop))
        sop = eop
        start = stop
    return segments


def packets_of(segments):
    """Whole packets per queue, and the bytes of an unfinished packet."""
    packets = {}
    partial = {}
    for segment in segments:
        current = partial.setdefault(segment.queue, bytearray())
        if segment.sop and current:
            raise ProtocolError(f"queue {segment.queue}: sop inside a packet")
        current += segment.data
        if segment.eop:
            packets.setdefault(segment.queue, []).append(bytes(current))
            partial[segment.queue] = bytearray()
    return packets, {q: bytes(b) for q, b in partial.items() if b}


# HBM command timing

@dataclass
class Command:
    cycle: int
    write: bool
    address: int


def bank_of(address):
    # Address below the pseudo-channel: column 2, row 15, bank 2, bank group 2
    return (address >> 17) & 0xF


def split_bursts(beats):
    """Group write beats (cycle, last) into bursts; return bursts and errors."""
    bursts = []
    errors = []
    current = []
    previous = None
    for cycle, last in sorted(beats):
        if previous is not None and cycle == previous:
            errors.append(f"burst overlap: two write beats in cycle {cycle}")
            continue
        if current and cycle != previous + 1:
            errors.append(f"burst broken: beat {len(current)} at {previous}, next beat at {cycle}")
            current = []
        current.append(cycle)
        previous = cycle
        if last:
            if len(current) != BEATS:
                errors.append(f"wlast on beat {len(current)} at cycle {cycle}")
            else:
                bursts.append((current[0], cycle))
            current = []
        elif len(current) == BEATS:
            errors.append(f"no wlast on the eighth beat at cycle {cycle}")
            current = []
    if current:
        errors.append(f"burst unfinished at the end of the trace, started at {current[0]}")
    return bursts, errors


def check_port(commands, beats, credits=None):
    """Check one pseudo-channel's trace against the HBM rules; return violations."""
    errors = []
    commands = sorted(commands, key=lambda c: c.cycle)

    # Check spacing of all commands
    for a, b in zip(commands, commands[1:]):
        if b.cycle - a.cycle < T_RRD:
            errors.append(f"tRRD: commands at {a.cycle} and {b.cycle}")
    for i in range(len(commands) - FAW_COMMANDS + 1):
        first = commands[i].cycle
        fifth = commands[i + FAW_COMMANDS - 1].cycle
        if fifth - first < T_FAW:
            errors.append(f"tFAW: commands at {first} and {fifth}")

    # Check commands to one bank
    last_by_bank = {}
    for command in commands:
        bank = bank_of(command.address)
        if bank in last_by_bank and command.cycle - last_by_bank[bank] < T_SAME_BANK:
            errors.append(f"same bank {bank}: commands at {last_by_bank[bank]} and {command.cycle}")
        last_by_bank[bank] = command.cycle

    # Match bursts to write commands
    bursts, burst_errors = split_bursts(beats)
    errors += burst_errors
    writes = [c for c in commands if c.write]
    if len(bursts) != len(writes):
        errors.append(f"{len(writes)} write commands but {len(bursts)} write bursts")
    for command, (start, _) in zip(writes, bursts):
        delay = start - command.cycle
        if not BURST_START_MIN <= delay <= BURST_START_MAX:
            errors.append(f"burst at {start} starts {delay} cycles after its command at {command.cycle}")

    # Check each read against the last write before it
    last_write = None
    write_index = -1
    for command in commands:
        if command.write:
            write_index += 1
            last_write = command
            continue
        if last_write is None:
            continue
        if write_index >= len(bursts):
            errors.append(f"write-to-read: read at {command.cycle} before the burst of the write at {last_write.cycle}")
            continue
        wlast = bursts[write_index][1]
        if command.cycle - wlast < T_WRITE_TO_READ:
            errors.append(f"write-to-read: wlast at {wlast}, read at {command.cycle}")

    # Check command credits
    if credits is not None:
        returned = sorted(credits)
        for n, command in enumerate(commands):
            back = sum(1 for c in returned if c < command.cycle)
            if n - back >= COMMAND_SLOTS:
                errors.append(f"credit: command at {command.cycle} with {COMMAND_SLOTS} commands outstanding")
    return errors
