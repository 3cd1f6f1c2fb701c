# Lane throughput simulation

import argparse
import random
from collections import deque
from dataclasses import dataclass, replace

import hbp_model as hm

FREE = 0
OPEN = 1
CLOSED = 2
NOTICED = 3
DRAINING = 4


# Early close picks the fullest eligible bundle; "recent" breaks ties towards
# the queue that took a segment last, "low" towards the lowest queue. With
# "append" the bundle that has just taken a segment closes early instead.
@dataclass
class CloseRule:
    early_bytes: int = 192
    early_ends: int = 9
    early_below: int = 5
    early_interval: int = 12
    early_pick: str = "recent"
    early_count: str = "free_closed"
    full_bytes: int = hm.PAYLOAD_BYTES
    early_after: str = "early"
    # Open bundles at early_bytes or early_ends that also allow an early close (0: never),
    # counted early_group_delay cycles before the segment that closes
    early_group: int = 0
    early_group_delay: int = 3


# Rule of the specification: a bundle closes above 224 bytes, so every segment
# fits an open bundle, and it closes early, after its own segment, while fewer
# than six slots are spare or at least six open bundles hold 168 bytes or nine
# ends, and only when no bundle of the lane has closed in the last 12 cycles
SPECIFIED_RULE = CloseRule(168, 9, 6, 12, "append", full_bytes=hm.CLOSE_ABOVE + 1, early_after="any", early_group=6)

# The same without the count of full open bundles, which fails round robin over
# 24 to 62 queues from an empty start: the queues fill in phase and close in one
# burst every round while too many slots are spare for the early close to act
SPARE_ONLY_RULE = replace(SPECIFIED_RULE, early_group=0)

# Rule before it: a segment that does not fit closes its bundle and opens the next at once,
# and early closes count only from the last early close
PREVIOUS_RULE = CloseRule(176, 9, 6, 12, "append")

# Fullest-bundle search with ties to the most recent queue, the alternative studied
SEARCH_RULE = CloseRule()

# First draft: fullest bundle, ties to the lowest queue, bytes only, which fails round robin
LOWEST_QUEUE_RULE = CloseRule(192, hm.MAX_ENDS + 1, 4, 16, "low")


# The scheduler's grant follows a notice by 7 cycles and more, as the slice
# bench measures it with four lanes writing; the jitter stands for the rest
@dataclass
class LaneTiming:
    slots: int = 64
    grant_latency: int = 7
    grant_jitter: int = 7
    drain_interval: int = 8
    drain_read_offset: int = 2
    notice_delay: int = 2
    notice_credits: int = 4
    credit_delay: int = 2
    write_buffer: int = 5
    header_depth: int = 8
    idle_timeout: int = 1024
    free_order: str = "steer"


# Staging before the change: four rows per bank, and slot classes taken in rotation
PREVIOUS_TIMING = LaneTiming(write_buffer=4, free_order="class")


# Segment sources

class Source:
    """Segments from per-queue packets, in phases of queue order and lengths."""

    def __init__(self, phases, queues=64, seed=1):
        self.phases = list(phases)
        self.random = random.Random(seed)
        self.remaining = [0] * queues
        self.stream = [0] * queues
        self.count = 0
        self.phase_start = 0

    def __iter__(self):
        return self

    def __next__(self):
        length, queue_of, packet_bytes, segment_bytes = self.phases[0]
        if length is not None and self.count - self.phase_start >= length:
            self.phases.pop(0)
            self.phase_start = self.count
            length, queue_of, packet_bytes, segment_bytes = self.phases[0]

        # Pick the queue and start its packet
        queue = queue_of(self.count - self.phase_start, self.random)
        sop = self.remaining[queue] == 0
        if sop:
            self.remaining[queue] = packet_bytes(self.random)

        # Cut the segment
        size = min(self.remaining[queue], segment_bytes(self.random))
        self.remaining[queue] -= size
        first = self.stream[queue]
        data = bytes((queue * 37 + first + i) & 0xFF for i in range(size))
        self.stream[queue] += size
        self.count += 1
        return hm.Segment(queue, data, sop, self.remaining[queue] == 0)


class EndShareSource:
    """Segments in queue order, each ending its packet with the given chance; packets of a
    geometric number of segments."""

    def __init__(self, queue_of, end_share, last_bytes, middle_bytes, queues=64, seed=1):
        self.queue_of = queue_of
        self.end_share = end_share
        self.last_bytes = last_bytes
        self.middle_bytes = middle_bytes
        self.random = random.Random(seed)
        self.in_packet = [False] * queues
        self.stream = [0] * queues
        self.count = 0

    def __iter__(self):
        return self

    def __next__(self):
        queue = self.queue_of(self.count, self.random)
        eop = self.random.random() < self.end_share
        size = self.last_bytes(self.random) if eop else self.middle_bytes(self.random)
        sop = not self.in_packet[queue]
        self.in_packet[queue] = not eop
        data = bytes((queue * 37 + self.stream[queue] + i) & 0xFF for i in range(size))
        self.stream[queue] += size
        self.count += 1
        return hm.Segment(queue, data, sop, eop)


def round_robin(queues):
    return lambda n, rng: n % queues


def reverse_round_robin(queues):
    return lambda n, rng: queues - 1 - n % queues


def random_queue(queues):
    return lambda n, rng: rng.randrange(queues)


def fixed(value):
    return lambda rng: value


def uniform(low, high):
    return lambda rng: rng.randint(low, high)


# Lane model

class Lane:
    def __init__(self, source, rule=None, timing=None, seed=1, flush_after=None, keep_bundles=False):
        self.source = source
        self.rule = rule or CloseRule()
        self.timing = timing or LaneTiming()
        self.random = random.Random(seed)
        self.flush_after = flush_after
        self.keep_bundles = keep_bundles
        slots = self.timing.slots

        # Slot and packer state
        self.packer = hm.Packer()
        self.slot_of = {}
        self.state = [FREE] * slots
        self.free = deque(range(slots))
        self.wanted_class = 0
        self.pending = [0] * slots
        self.closed_count = 0

        # Staging rows, reserved from the commit until their write
        self.reserved = [0] * hm.BANKS
        self.buffers = [deque() for _ in range(hm.BANKS)]
        self.arrivals = deque()
        self.row_serial = 0
        self.unwritten = deque()
        self.written_rows = set()
        self.headers = deque()
        self.squash_until = 0

        # Notices, scheduler and drain
        self.notice_ready = deque()
        self.credits = self.timing.notice_credits
        self.credit_returns = deque()
        self.waiting = deque()
        self.last_grant = -10 ** 9
        self.drains = deque()
        self.frees = deque()

        # Close timers, and the count of open bundles at the early length, as it was
        # early_group_delay cycles ago
        self.last_early = -10 ** 9
        self.past_counts = deque([0] * max(1, self.rule.early_group_delay), maxlen=max(1, self.rule.early_group_delay))
        self.activity = deque()
        self.last_segment = {}
        self.flushing = False
        self.head = None

        # Counters
        self.cycle = 0
        self.accepted = 0
        self.closes = {}
        self.stalls = {}
        self.bundle_bytes = 0
        self.bundle_count = 0
        self.bundles = []

    def count(self, table, key):
        table[key] = table.get(key, 0) + 1

    # Staging rows

    def residue_row(self, length):
        # Payload row that holds a bundle's last bytes
        return (length - 1) // hm.ROW_BYTES + 1

    def segment_rows(self, length, size, closes):
        # A segment writes the residue row when it overflows it, and the new residue row at a close
        rows = []
        low = length % hm.ROW_BYTES
        if length and (low == 0 or low + size > hm.ROW_BYTES):
            rows.append(self.residue_row(length))
        if closes and self.residue_row(length + size) not in rows:
            rows.append(self.residue_row(length + size))
        return rows

    def close_rows(self, queue):
        length = self.packer.open_bundle(queue).length()
        return [self.residue_row(length)] if length else []

    def room(self, slot, rows, header):
        # Reservations run from the commit to the write, as the RTL counts them
        for row in rows:
            if self.reserved[hm.staging_location(slot, row)[0]] >= self.timing.write_buffer:
                return False
        return not header or len(self.headers) < self.timing.header_depth

    def reserve(self, slot, rows):
        for row in rows:
            bank = hm.staging_location(slot, row)[0]
            self.reserved[bank] += 1
            self.row_serial += 1
            self.arrivals.append((self.cycle + 2, bank, slot, self.row_serial))
            self.unwritten.append(self.row_serial)
            self.pending[slot] += 1

    def close(self, queue, reason, rows=None):
        slot = self.slot_of.pop(queue)
        length = self.packer.open_bundle(queue).length()
        self.reserve(slot, self.close_rows(queue) if rows is None else rows)
        bundle = self.packer.close(queue, reason)
        self.headers.append((slot, self.row_serial, self.cycle + 2))
        self.pending[slot] += 1
        self.state[slot] = CLOSED
        self.closed_count += 1
        if self.rule.early_after == "any":
            self.last_early = self.cycle
        self.count(self.closes, reason)
        self.bundle_count += 1
        self.bundle_bytes += length
        if self.keep_bundles:
            self.bundles.append((slot, bundle))

    def write_row(self, bank, slot, serial):
        self.reserved[bank] -= 1
        self.pending[slot] -= 1
        self.written_rows.add(serial)
        while self.unwritten and self.unwritten[0] in self.written_rows:
            self.written_rows.discard(self.unwritten.popleft())

    def write_banks(self, t, busy):
        # Rows reach their bank two cycles after the commit; the model's timed close can add a
        # second row to a bank in a cycle, and that row goes to the buffer
        arriving = {}
        while self.arrivals and self.arrivals[0][0] <= t:
            _, bank, slot, serial = self.arrivals.popleft()
            if bank in arriving:
                self.buffers[bank].append((slot, serial))
            else:
                arriving[bank] = (slot, serial)

        # Each free bank writes the ready header, its oldest buffered row or the new row
        head = self.headers[0] if self.headers and self.headers[0][2] <= t else None
        head_bank = hm.staging_location(head[0], 0)[0] if head else None
        direct = {}
        for bank in range(hm.BANKS):
            if bank in busy or bank == head_bank:
                continue
            if self.buffers[bank]:
                self.write_row(bank, *self.buffers[bank].popleft())
            elif bank in arriving:
                direct[bank] = arriving.pop(bank)
        if head is not None and head_bank not in busy:
            # The header waits for every row committed before it, but one that goes directly into another bank
            ahead = []
            for serial in self.unwritten:
                if serial > head[1]:
                    break
                if serial not in self.written_rows:
                    ahead.append(serial)
            through = {serial for _, serial in direct.values()}
            if all(serial in through for serial in ahead):
                self.write_header(t)
            elif self.buffers[head_bank]:
                self.write_row(head_bank, *self.buffers[head_bank].popleft())
            elif head_bank in arriving:
                direct[head_bank] = arriving.pop(head_bank)
        for bank, (slot, serial) in direct.items():
            self.write_row(bank, slot, serial)
        for bank, entry in arriving.items():
            self.buffers[bank].append(entry)

    def write_header(self, t):
        slot, _, _ = self.headers.popleft()
        self.pending[slot] -= 1
        self.notice_ready.append((slot, t + 2))

    def try_close(self, queue, reason):
        if not self.room(self.slot_of[queue], self.close_rows(queue), True):
            self.squash(self.cycle, "bank")
            return False
        self.close(queue, reason)
        return True

    def squash(self, t, reason):
        # A squashed operation is issued again two cycles later
        self.count(self.stalls, reason)
        self.squash_until = t + 2

    # Slot choice

    def next_slot(self):
        # Take the lowest free slot of the wanted bank class, or of the classes after it
        if self.timing.free_order == "fifo":
            return self.free[0]
        if self.timing.free_order == "lifo":
            return self.free[-1]
        for step in range(hm.BANKS):
            wanted = (self.wanted_class + step) % hm.BANKS
            slots = [slot for slot in self.free if slot % hm.BANKS == wanted]
            if slots:
                return min(slots)
        raise AssertionError("no free slot")

    def steer(self, slot, length, opened):
        # "class" rotates the class at each new bundle. "steer" wants the class of the bank that
        # this queue writes at its next turn, one after the bank of the row its segment may
        # write now, or one after its new slot's class, so that the next new bundle's first
        # row lands one bank later and queues next to each other in round robin keep writing
        # different banks.
        if self.timing.free_order == "class" and opened:
            self.wanted_class = (slot + 1) % hm.BANKS
        elif self.timing.free_order == "steer":
            row = 0 if opened else self.residue_row(length)
            self.wanted_class = (hm.staging_location(slot, row)[0] + 1) % hm.BANKS

    # Early close

    def fullest(self, eligible, pick="low"):
        best = None
        best_key = None
        for queue in sorted(self.packer.open):
            bundle = self.packer.open[queue]
            if not eligible(bundle):
                continue
            if pick == "first":
                return queue
            if pick == "low":
                key = (bundle.length(), -queue)
            elif pick == "high":
                key = (bundle.length(), queue)
            else:
                key = (bundle.length(), self.last_segment.get(queue, -1))
            if best_key is None or key > best_key:
                best = queue
                best_key = key
        return best

    def early_allowed(self, t):
        if t - self.last_early < self.rule.early_interval:
            return False
        spare = len(self.free)
        if self.rule.early_count == "free_closed":
            spare += self.closed_count
        if self.rule.early_group and self.past_counts[0] >= self.rule.early_group:
            return True
        return spare < self.rule.early_below

    def early_eligible(self, bundle):
        return bundle.length() >= self.rule.early_bytes or len(bundle.ends) >= self.rule.early_ends

    # One cycle

    def step(self):
        t = self.cycle
        timing = self.timing

        # Return credits and freed slots
        while self.credit_returns and self.credit_returns[0] <= t:
            self.credit_returns.popleft()
            self.credits += 1
        while self.frees and self.frees[0][0] <= t:
            _, slot = self.frees.popleft()
            self.state[slot] = FREE
            self.free.append(slot)
            self.closed_count -= 1

        # Grant the oldest waiting bundle
        if self.waiting and self.waiting[0][1] <= t and t - self.last_grant >= timing.drain_interval:
            slot, _ = self.waiting.popleft()
            if self.pending[slot]:
                raise AssertionError(f"slot {slot} drained with {self.pending[slot]} rows unwritten")
            self.state[slot] = DRAINING
            self.last_grant = t
            start = t + timing.drain_read_offset
            self.drains.append((start, slot))
            self.frees.append((start + hm.BEATS, slot))
            self.credit_returns.append(t + timing.credit_delay)

        # Mark banks read by the drain, two rows of one beat each cycle
        busy = set()
        while self.drains and self.drains[0][0] + hm.BEATS <= t:
            self.drains.popleft()
        for start, slot in self.drains:
            k = t - start
            if 0 <= k < hm.BEATS:
                busy.add(hm.staging_location(slot, 2 * k)[0])
                busy.add(hm.staging_location(slot, 2 * k + 1)[0])

        # Read a written header back for its notice; the read takes its bank for the cycle
        if self.notice_ready and self.notice_ready[0][1] <= t and self.credits > 0:
            slot, _ = self.notice_ready[0]
            bank = hm.staging_location(slot, 0)[0]
            if bank not in busy:
                self.notice_ready.popleft()
                busy.add(bank)
                self.credits -= 1
                self.state[slot] = NOTICED
                jitter = self.random.randint(0, timing.grant_jitter) if timing.grant_jitter else 0
                self.waiting.append((slot, t + timing.notice_delay + timing.grant_latency + jitter))

        # Take a segment, then at most one timed close, unless a squash holds the issue
        if t >= self.squash_until:
            closed = self.ingress(t)
            if not closed and t >= self.squash_until:
                self.timed_close(t)

        self.write_banks(t, busy)
        if self.rule.early_group:
            self.past_counts.append(sum(1 for b in self.packer.open.values() if self.early_eligible(b)))
        self.cycle += 1

    def ingress(self, t):
        if self.flushing:
            self.count(self.stalls, "flush")
            return False
        if self.head is None:
            self.head = next(self.source, None)
            if self.head is None:
                return False
        segment = self.head
        queue = segment.queue
        bundle = self.packer.open_bundle(queue)
        close_old = bundle is not None and not bundle.fits(segment)
        needs_slot = bundle is None or close_old

        # Wait for a slot, closing what can be closed
        if needs_slot and not self.free:
            self.squash(t, "slot")
            if close_old:
                return self.try_close(queue, "no_fit")
            if self.closed_count == 0:
                pick = "recent" if self.rule.early_pick == "append" else self.rule.early_pick
                victim = self.fullest(lambda b: True, pick)
                if victim is not None and self.try_close(victim, "forced"):
                    return True
            return False

        # Plan the staging writes
        if needs_slot:
            slot = self.next_slot()
            length = 0
            ends = 0
        else:
            slot = self.slot_of[queue]
            length = bundle.length()
            ends = len(bundle.ends)
        size = len(segment.data)
        complete = length + size >= self.rule.full_bytes or ends + segment.eop == hm.MAX_ENDS
        early = False
        if not complete and self.rule.early_pick == "append" and self.early_allowed(t):
            early = length + size >= self.rule.early_bytes or ends + segment.eop >= self.rule.early_ends
        rows = self.segment_rows(length, size, complete or early)
        if close_old and not self.room(self.slot_of[queue], self.close_rows(queue), True):
            self.squash(t, "bank")
            return False
        if not self.room(slot, rows, complete or early):
            self.squash(t, "bank")
            return False

        # Commit the segment
        if close_old:
            self.close(queue, "no_fit")
        if needs_slot:
            self.free.remove(slot)
            self.packer.start(queue)
            self.slot_of[queue] = slot
            self.state[slot] = OPEN
        self.steer(slot, length, needs_slot)
        self.packer.append(segment)
        self.head = None
        self.accepted += 1
        self.last_segment[queue] = t
        self.activity.append((t, queue))
        if complete or early:
            full = length + size >= self.rule.full_bytes
            self.close(queue, "early" if not complete else "full" if full else "ends", rows)
            if early:
                self.last_early = t
        else:
            self.reserve(slot, rows)
        if self.flush_after is not None and self.accepted == self.flush_after:
            self.flushing = True
        return close_old or complete or early

    def timed_close(self, t):
        # Close one bundle per cycle while a flush runs
        if self.flushing:
            if not self.packer.open:
                self.flushing = False
                return
            self.try_close(min(self.packer.open), "flush")
            return

        # Close a queue that has been idle
        timeout = self.timing.idle_timeout
        while timeout and self.activity and self.activity[0][0] + timeout <= t:
            cycle, queue = self.activity[0]
            if queue in self.packer.open and self.last_segment.get(queue) == cycle:
                if self.try_close(queue, "idle"):
                    self.activity.popleft()
                return
            self.activity.popleft()

        # Close the fullest bundle early while slots run short
        if self.rule.early_pick == "append" or not self.early_allowed(t):
            return
        victim = self.fullest(self.early_eligible, self.rule.early_pick)
        if victim is not None and self.try_close(victim, "early"):
            self.last_early = t

    def run(self, cycles, warmup=0, window=1000):
        # Count segments over every window of the measurement, not only aligned ones
        counts = []
        start = None
        for n in range(warmup + cycles):
            if n == warmup:
                start = self.accepted
                closes_before = dict(self.closes)
                stalls_before = dict(self.stalls)
                bundles_before = (self.bundle_count, self.bundle_bytes)
            if n >= warmup:
                counts.append(self.accepted)
            self.step()
        counts.append(self.accepted)
        windows = [b - a for a, b in zip(counts, counts[window:])] or [counts[-1] - counts[0]]
        return {
            "rate": 1000.0 * (self.accepted - start) / cycles,
            "worst_window": min(windows) * 1000.0 / min(window, cycles),
            "closes": {k: v - closes_before.get(k, 0) for k, v in self.closes.items()},
            "stalls": {k: v - stalls_before.get(k, 0) for k, v in self.stalls.items()},
            "mean_bundle": (self.bundle_bytes - bundles_before[1]) / max(1, self.bundle_count - bundles_before[0]),
        }


# Workload cases

def case_source(name, seed=1):
    full = fixed(hm.SEGMENT_BYTES)
    long_packet = fixed(96 * hm.SEGMENT_BYTES)
    if name == "rr64_full":
        return Source([(None, round_robin(64), long_packet, full)], seed=seed), None
    if name == "rr64_reverse":
        return Source([(None, reverse_round_robin(64), long_packet, full)], seed=seed), None
    if name == "flush16":
        scramble = (20000, random_queue(16), uniform(1, 1600), full)
        return Source([scramble, (None, round_robin(16), long_packet, full)], seed=seed), 20000
    if name == "random_packets":
        return Source([(None, random_queue(64), uniform(1, 1600), full)], seed=seed), None
    if name == "random_segments":
        return Source([(None, random_queue(64), uniform(1, 1600), uniform(1, 16))], seed=seed), None
    if name == "rr64_byte":
        return Source([(None, round_robin(64), long_packet, fixed(1))], seed=seed), None
    if name == "rr64_byte_packets":
        return Source([(None, round_robin(64), fixed(1), fixed(1))], seed=seed), None
    if name == "rr64_single16":
        return Source([(None, round_robin(64), full, full)], seed=seed), None
    if name == "random_single16":
        return Source([(None, random_queue(64), full, full)], seed=seed), None
    if name == "rr64_short_ends":
        return EndShareSource(round_robin(64), 0.2, uniform(1, 16), full, seed=seed), None
    if name.startswith("rr_queues_"):
        queues = int(name[len("rr_queues_"):])
        return Source([(None, round_robin(queues), long_packet, full)], seed=seed), None
    if name.startswith("rr_ends_"):
        queues = int(name[len("rr_ends_"):])
        return EndShareSource(round_robin(queues), 1.0, uniform(1, 16), full, seed=seed), None
    raise ValueError(f"unknown case {name}")


# Warm-up and measured cycles; a case that starts every queue empty is measured from cycle 3,000
CASES = {
    "rr64_full": (30000, 100000),
    "rr64_reverse": (30000, 100000),
    "flush16": (0, 100000),
    "random_packets": (30000, 100000),
    "random_segments": (30000, 100000),
    "rr64_byte": (60000, 160000),
    "rr64_byte_packets": (30000, 100000),
    "rr64_single16": (30000, 100000),
    "random_single16": (30000, 100000),
    "rr64_short_ends": (3000, 30000),
}

# Round robin over 2 to 64 queues from an empty start, measured over 10,000 cycles
# from cycle 3,000: full 16-byte segments of long packets, and packets of one
# segment of 1 to 16 bytes, whose bundles close at 12 ends
for _queues in range(2, 65):
    CASES[f"rr_queues_{_queues}"] = (3000, 10000)
    CASES[f"rr_ends_{_queues}"] = (3000, 10000)


def run_case(name, rule=None, timing=None, seed=1, scale=1.0):
    source, flush_after = case_source(name, seed)
    lane = Lane(source, rule, timing, seed=seed, flush_after=flush_after)
    warmup, cycles = CASES[name]
    if flush_after is not None:
        # Measure from shortly after the flush
        while lane.accepted < flush_after or lane.flushing:
            lane.step()
            if lane.cycle > 10 * flush_after:
                raise RuntimeError(f"flush did not finish by cycle {lane.cycle}")
        warmup = 64
    return lane.run(int(cycles * scale), int(warmup * scale) if flush_after is None else warmup)


# Mixes of 64 queues in round robin from an empty start: share of segments that end a packet,
# and the sizes of last and other segments
MIX_SHARES = [0.0, 0.05, 0.1, 0.2, 0.3, 0.5, 0.75, 1.0]
MIX_SIZES = {"short": uniform(1, 16), "full": fixed(hm.SEGMENT_BYTES)}


def mixes():
    for share in MIX_SHARES:
        for middle in ["full", "short"]:
            for last in ["short", "full"]:
                if (share == 0.0 and last == "full") or (share == 1.0 and middle == "short"):
                    continue
                yield share, last, middle


def run_mix(share, last, middle, rule=None, timing=None, seed=1, warmup=3000, cycles=30000):
    source = EndShareSource(round_robin(64), share, MIX_SIZES[last], MIX_SIZES[middle], seed=seed)
    lane = Lane(source, rule, timing, seed=seed)
    return lane.run(cycles, warmup)


def main():
    parser = argparse.ArgumentParser(description="Lane throughput in segments per 1,000 cycles")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--rule", choices=["specified", "spare_only", "previous", "search", "lowest"], default="specified")
    parser.add_argument("--staging", choices=["specified", "previous"], default="specified")
    parser.add_argument("--mixes", action="store_true", help="run the mixes of round robin from an empty start")
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--early-bytes", type=int)
    parser.add_argument("--early-ends", type=int)
    parser.add_argument("--early-below", type=int)
    parser.add_argument("--early-interval", type=int)
    parser.add_argument("--early-pick", choices=["low", "high", "recent", "first", "append"])
    parser.add_argument("--early-count", choices=["free_closed", "free"])
    parser.add_argument("--early-after", choices=["early", "any"])
    parser.add_argument("--full-bytes", type=int)
    parser.add_argument("--early-group", type=int)
    parser.add_argument("--slots", type=int, default=64)
    parser.add_argument("--latency", type=int, default=7)
    parser.add_argument("--jitter", type=int, default=7)
    parser.add_argument("--write-buffer", type=int)
    parser.add_argument("--free-order", choices=["fifo", "lifo", "class", "steer"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()

    # Apply the options to the chosen rule and staging
    rule = {"specified": SPECIFIED_RULE, "spare_only": SPARE_ONLY_RULE, "previous": PREVIOUS_RULE,
            "search": SEARCH_RULE, "lowest": LOWEST_QUEUE_RULE}[args.rule]
    for name in ["early_bytes", "early_ends", "early_below", "early_interval", "early_pick", "early_count",
                 "early_after", "full_bytes", "early_group"]:
        if getattr(args, name) is not None:
            rule = replace(rule, **{name: getattr(args, name)})
    timing = LaneTiming() if args.staging == "specified" else PREVIOUS_TIMING
    timing = replace(timing, slots=args.slots, grant_latency=args.latency, grant_jitter=args.jitter)
    for name in ["write_buffer", "free_order"]:
        if getattr(args, name) is not None:
            timing = replace(timing, **{name: getattr(args, name)})
    print(f"rule {rule}")
    print(f"timing {timing}")
    if args.mixes:
        for share, last, middle in mixes():
            results = [run_mix(share, last, middle, rule, timing, seed) for seed in range(1, args.seeds + 1)]
            print(f"end share {100 * share:3.0f}%, last {last:5s}, others {middle:5s}: "
                  f"rate {min(r['rate'] for r in results):6.1f}  worst window {min(r['worst_window'] for r in results):6.1f}  "
                  f"mean bundle {sum(r['mean_bundle'] for r in results) / len(results):5.1f} B", flush=True)
        return
    for name in args.cases:
        result = run_case(name, rule, timing, args.seed, args.scale)
        closes = " ".join(f"{k}={v}" for k, v in sorted(result["closes"].items()))
        stalls = " ".join(f"{k}={v}" for k, v in sorted(result["stalls"].items()))
        print(f"{name:18s} {result['rate']:7.1f} per 1000  worst window {result['worst_window']:6.1f}  "
              f"mean bundle {result['mean_bundle']:5.1f} B  closes {closes}  stalls {stalls}", flush=True)


if __name__ == "__main__":
    main()
