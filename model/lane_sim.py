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
# the queue that took a segment last, "low" towards the lowest queue
@dataclass
class CloseRule:
    early_bytes: int = 192
    early_ends: int = 9
    early_below: int = 5
    early_interval: int = 12
    early_pick: str = "recent"
    early_count: str = "free_closed"


# Rule of the specification: the bundle that has just taken a segment closes early
SPECIFIED_RULE = CloseRule(176, 9, 6, 12, "append")

# Fullest-bundle search with ties to the most recent queue, the alternative studied
SEARCH_RULE = CloseRule()

# First draft: fullest bundle, ties to the lowest queue, bytes only, which fails round robin
LOWEST_QUEUE_RULE = CloseRule(192, hm.MAX_ENDS + 1, 4, 16, "low")


@dataclass
class LaneTiming:
    slots: int = 64
    grant_latency: int = 8
    grant_jitter: int = 0
    drain_interval: int = 8
    drain_read_offset: int = 2
    notice_delay: int = 1
    notice_credits: int = 4
    credit_delay: int = 2
    write_buffer: int = 4
    idle_timeout: int = 1024
    free_order: str = "fifo"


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
        self.pending = [0] * slots
        self.closed_count = 0
        self.buffers = [deque() for _ in range(hm.BANKS)]

        # Notices, scheduler and drain
        self.notice_ready = deque()
        self.credits = self.timing.notice_credits
        self.credit_returns = deque()
        self.waiting = deque()
        self.last_grant = -10 ** 9
        self.drains = deque()
        self.frees = deque()

        # Close timers
        self.last_early = -10 ** 9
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

    # Staging write buffers

    def room(self, writes, busy):
        need = [0] * hm.BANKS
        for slot, row in writes:
            need[(row + slot) % hm.BANKS] += 1
        for bank in range(hm.BANKS):
            limit = self.timing.write_buffer + (0 if bank in busy else 1)
            if need[bank] and len(self.buffers[bank]) + need[bank] > limit:
                return False
        return True

    def enqueue(self, slot, rows):
        for row in rows:
            self.buffers[(row + slot) % hm.BANKS].append((slot, row))
            self.pending[slot] += 1

    def close_writes(self, queue):
        bundle = self.packer.open_bundle(queue)
        slot = self.slot_of[queue]
        return [(slot, row) for row in hm.rows_at_close(bundle.length())]

    def close(self, queue, reason):
        slot = self.slot_of.pop(queue)
        length = self.packer.open_bundle(queue).length()
        bundle = self.packer.close(queue, reason)
        self.enqueue(slot, hm.rows_at_close(length))
        self.state[slot] = CLOSED
        self.closed_count += 1
        self.count(self.closes, reason)
        self.bundle_count += 1
        self.bundle_bytes += length
        if self.keep_bundles:
            self.bundles.append((slot, bundle))

    def try_close(self, queue, reason, busy):
        if not self.room(self.close_writes(queue), busy):
            return False
        self.close(queue, reason)
        return True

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

        # Mark banks read by the drain
        busy = set()
        while self.drains and self.drains[0][0] + hm.BEATS <= t:
            self.drains.popleft()
        for start, slot in self.drains:
            k = t - start
            if 0 <= k < hm.BEATS:
                busy.add((slot + 2 * k) % hm.BANKS)
                busy.add((slot + 2 * k + 1) % hm.BANKS)

        # Send a notice
        if self.notice_ready and self.notice_ready[0][1] <= t and self.credits > 0:
            slot, _ = self.notice_ready.popleft()
            self.credits -= 1
            self.state[slot] = NOTICED
            jitter = self.random.randint(0, timing.grant_jitter) if timing.grant_jitter else 0
            self.waiting.append((slot, t + timing.grant_latency + jitter))

        # Take a segment, then at most one timed close
        closed = self.ingress(t, busy)
        if not closed:
            self.timed_close(t, busy)

        # Write one row per bank that the drain leaves free
        for bank in range(hm.BANKS):
            if bank in busy or not self.buffers[bank]:
                continue
            slot, _ = self.buffers[bank].popleft()
            self.pending[slot] -= 1
            if self.pending[slot] == 0 and self.state[slot] == CLOSED:
                self.notice_ready.append((slot, t + timing.notice_delay))
        self.cycle += 1

    def ingress(self, t, busy):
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
        writes = self.close_writes(queue) if close_old else []

        # Wait for a slot, closing what can be closed
        if needs_slot and not self.free:
            self.count(self.stalls, "slot")
            if close_old:
                return self.try_close(queue, "no_fit", busy)
            if self.closed_count == 0:
                pick = "recent" if self.rule.early_pick == "append" else self.rule.early_pick
                victim = self.fullest(lambda b: True, pick)
                if victim is not None and self.try_close(victim, "forced", busy):
                    return True
            return False

        # Plan the staging writes
        if needs_slot:
            slot = self.free[0] if self.timing.free_order == "fifo" else self.free[-1]
            length = 0
            ends = 0
        else:
            slot = self.slot_of[queue]
            length = bundle.length()
            ends = len(bundle.ends)
        size = len(segment.data)
        rows = hm.rows_completed(length, size)
        complete = length + size == hm.PAYLOAD_BYTES or ends + segment.eop == hm.MAX_ENDS
        early = False
        if not complete and self.rule.early_pick == "append" and self.early_allowed(t):
            early = length + size >= self.rule.early_bytes or ends + segment.eop >= self.rule.early_ends
        if complete or early:
            rows += hm.rows_at_close(length + size)
        writes += [(slot, row) for row in rows]
        if not self.room(writes, busy):
            self.count(self.stalls, "bank")
            return False

        # Commit the segment
        if close_old:
            self.close(queue, "no_fit")
        if needs_slot:
            if self.timing.free_order == "fifo":
                self.free.popleft()
            else:
                self.free.pop()
            self.packer.start(queue)
            self.slot_of[queue] = slot
            self.state[slot] = OPEN
        self.packer.append(segment)
        self.enqueue(slot, hm.rows_completed(length, size))
        self.head = None
        self.accepted += 1
        self.last_segment[queue] = t
        self.activity.append((t, queue))
        if complete:
            full = length + size == hm.PAYLOAD_BYTES
            self.close(queue, "full" if full else "ends")
        if early:
            self.close(queue, "early")
            self.last_early = t
        if self.flush_after is not None and self.accepted == self.flush_after:
            self.flushing = True
        return close_old or complete or early

    def timed_close(self, t, busy):
        # Close one bundle per cycle while a flush runs
        if self.flushing:
            if not self.packer.open:
                self.flushing = False
                return
            self.try_close(min(self.packer.open), "flush", busy)
            return

        # Close a queue that has been idle
        timeout = self.timing.idle_timeout
        while timeout and self.activity and self.activity[0][0] + timeout <= t:
            cycle, queue = self.activity[0]
            if queue in self.packer.open and self.last_segment.get(queue) == cycle:
                if self.try_close(queue, "idle", busy):
                    self.activity.popleft()
                return
            self.activity.popleft()

        # Close the fullest bundle early while slots run short
        if self.rule.early_pick == "append" or not self.early_allowed(t):
            return
        victim = self.fullest(self.early_eligible, self.rule.early_pick)
        if victim is not None and self.try_close(victim, "early", busy):
            self.last_early = t

    def run(self, cycles, warmup=0, window=1000):
        marks = []
        start = None
        for n in range(warmup + cycles):
            if n == warmup:
                start = self.accepted
            if n >= warmup and (n - warmup) % window == 0:
                marks.append(self.accepted)
            self.step()
        marks.append(self.accepted)
        windows = [b - a for a, b in zip(marks, marks[1:])]
        return {
            "rate": 1000.0 * (self.accepted - start) / cycles,
            "worst_window": min(windows) * 1000.0 / window,
            "closes": dict(self.closes),
            "stalls": dict(self.stalls),
            "mean_bundle": self.bundle_bytes / max(1, self.bundle_count),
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
    raise ValueError(f"unknown case {name}")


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
}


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


def main():
    parser = argparse.ArgumentParser(description="Lane throughput in segments per 1,000 cycles")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--rule", choices=["specified", "search", "lowest"], default="specified")
    parser.add_argument("--early-bytes", type=int)
    parser.add_argument("--early-ends", type=int)
    parser.add_argument("--early-below", type=int)
    parser.add_argument("--early-interval", type=int)
    parser.add_argument("--early-pick", choices=["low", "high", "recent", "first", "append"])
    parser.add_argument("--early-count", choices=["free_closed", "free"])
    parser.add_argument("--slots", type=int, default=64)
    parser.add_argument("--latency", type=int, default=8)
    parser.add_argument("--jitter", type=int, default=0)
    parser.add_argument("--write-buffer", type=int, default=4)
    parser.add_argument("--free-order", choices=["fifo", "lifo"], default="fifo")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()

    # Apply the options to the chosen rule
    rule = {"specified": SPECIFIED_RULE, "search": SEARCH_RULE, "lowest": LOWEST_QUEUE_RULE}[args.rule]
    for name in ["early_bytes", "early_ends", "early_below", "early_interval", "early_pick", "early_count"]:
        if getattr(args, name) is not None:
            rule = replace(rule, **{name: getattr(args, name)})
    timing = LaneTiming(
        slots=args.slots,
        grant_latency=args.latency,
        grant_jitter=args.jitter,
        write_buffer=args.write_buffer,
        free_order=args.free_order,
    )
    print(f"rule {rule}")
    print(f"timing {timing}")
    for name in args.cases:
        result = run_case(name, rule, timing, args.seed, args.scale)
        closes = " ".join(f"{k}={v}" for k, v in sorted(result["closes"].items()))
        stalls = " ".join(f"{k}={v}" for k, v in sorted(result["stalls"].items()))
        print(f"{name:18s} {result['rate']:7.1f} per 1000  worst window {result['worst_window']:6.1f}  "
              f"mean bundle {result['mean_bundle']:5.1f} B  closes {closes}  stalls {stalls}", flush=True)


if __name__ == "__main__":
    main()
