# Lane return path simulation

import argparse
import itertools
import math
import multiprocessing
import random
import time
from collections import deque
from dataclasses import dataclass

import hbp_model as hm

BUFFERS = 16
WINDOW_BEATS = 3
HOLD_ENTRIES = 2
BANK_WORDS = 64

# The eighth beat is at the return buffer 3 cycles after the pin edge that takes it,
# and a segment is available 9 cycles after that edge
AVAILABLE_AFTER = 9 - 3

# The release reaches the scheduler's return credit through two registers
CREDIT_DELAY = 2

# Fewest cycles from a read grant to its first beat at the return buffer: 2 to the
# command pin, a read latency of at least 14, and 3 from the pin to the return buffer
MINIMUM_RETURN = 2 + 14 + 3


# First bank of a bundle: "stale" follows the last beat of the buffer before, from
# whatever its table entry holds; "neighbour" follows the buffer before only once that
# one has arrived in the same round of reads, and otherwise ends before the first beat
# of the buffer after, if that one has arrived in this round.
# Layout: "single" puts every bundle's beats in turn from its first bank; "dual" puts
# each beat of a bundle of one or two beats in both banks (beat k in bank b at row
# b ^ k), and the unpacker reads each such beat from the bank that the last read did not
# take.
# Hold-back rule of a read: with "any", while all entries wait for its bank and any beat
# arrives; with "own", while all entries wait for its bank and a beat arrives for it;
# with "need", while the writes of the arriving beat would find no entry; with
# "bubble", also whenever it would take the bank read in the cycle before.
@dataclass(frozen=True)
class Rules:
    first: str = "neighbour"
    hold: str = "own"
    layout: str = "single"
    entries: int = HOLD_ENTRIES

    def name(self):
        if self.layout == "single" and self.entries == HOLD_ENTRIES:
            return f"{self.first}/{self.hold}"
        return f"{self.first}/{self.hold}/{self.layout}/{self.entries}"


FIRST_RULES = ("stale", "neighbour")
PREVIOUS_RULES = Rules("stale", "any")
NEIGHBOUR_RULES = Rules("neighbour", "own")
TWO_ENTRY_RULES = Rules("neighbour", "need", "dual", 2)
SPECIFIED_RULES = Rules("neighbour", "need", "dual", 3)
BUBBLE_RULES = Rules("neighbour", "bubble", "dual", 3)
ALL_RULES = [PREVIOUS_RULES, NEIGHBOUR_RULES, TWO_ENTRY_RULES, BUBBLE_RULES, SPECIFIED_RULES]


def final_beat(length):
    last_row = min((length - 1) >> 4, 14)
    return (last_row + 1) >> 1


def segment_ends(length, ends):
    """Last payload byte of each segment, as the egress cuts the bundle."""
    result = []
    start = 0
    pending = sorted(ends)
    while start < length:
        stop = min(start + hm.SEGMENT_BYTES, length) - 1
        if pending and pending[0] <= stop:
            stop = pending.pop(0)
        result.append(stop)
        start = stop + 1
    return result


def first_bank_of(first, previous_arrived, previous_last, next_arrived, next_first, final):
    if first == "stale" or previous_arrived or not next_arrived:
        return previous_last ^ 1
    return next_first ^ 1 ^ (final & 1)


@dataclass
class Bundle:
    request: int
    length: int
    ends: tuple = ()
    pc: int = 0
    hold: int = 0
    gaps: tuple = (0,) * (hm.BEATS - 1)
    grant_gap: int = 0

    def __post_init__(self):
        self.buffer = self.request % BUFFERS
        self.final = final_beat(self.length)
        self.cuts = segment_ends(self.length, self.ends)


# A held read counts in costly_holds when the egress is idle, with ready high and a
# segment available, before a segment that ends in the held beat or later reaches the
# output. An idle cycle of that kind with no held read waiting counts in idle_unexplained.
@dataclass
class Counts:
    cycles: int = 0
    bundles: int = 0
    segments: int = 0
    overflows: int = 0
    wrong_beats: int = 0
    held_reads: int = 0
    costly_holds: int = 0
    idle_available: int = 0
    idle_unexplained: int = 0
    order_runs: int = 0
    cycle_runs: int = 0
    double_parks: int = 0
    double_parks_held: int = 0
    entry_reads: int = 0
    first_costly: object = None

    def add(self, other):
        for name in ["cycles", "bundles", "segments", "overflows", "wrong_beats", "held_reads", "costly_holds",
                     "idle_available", "idle_unexplained", "order_runs", "cycle_runs", "double_parks",
                     "double_parks_held", "entry_reads"]:
            setattr(self, name, getattr(self, name) + getattr(other, name))


# Return beats

class Source:
    """Grants reads under the return credit and returns their beats one bundle at a time."""

    def __init__(self, bundles, pcs=4, latency=20, arbitration="turn", stalls=None, order=None):
        self.bundles = bundles
        self.pcs = pcs
        self.latency = latency
        self.arbitration = arbitration
        self.stalls = stalls or [None] * pcs
        self.granted = 0
        self.next_grant = bundles[0].grant_gap if bundles else 0
        self.credits = BUFFERS
        self.credit_returns = deque()
        self.queues = [deque() for _ in range(pcs)]
        self.ready_at = {}
        self.turn = 0
        self.current = None
        self.beat = 0
        self.wait = 0
        self.arrival_order = []
        self.order = deque(order) if order else None

    def release(self, cycle):
        self.credit_returns.append(cycle + CREDIT_DELAY)

    def stalled(self, pc, cycle):
        stall = self.stalls[pc]
        if stall is None:
            return False
        period, length, phase = stall
        return (cycle + phase) % period < length

    def step(self, cycle):
        # Return credits and grant one read
        while self.credit_returns and self.credit_returns[0] <= cycle:
            self.credit_returns.popleft()
            self.credits += 1
        if self.granted < len(self.bundles) and self.credits > 0 and cycle >= self.next_grant:
            bundle = self.bundles[self.granted]
            if self.order is None:
                self.queues[bundle.pc].append(bundle)
            self.ready_at[bundle.request] = cycle + self.latency + bundle.hold
            self.credits -= 1
            self.granted += 1
            if self.granted < len(self.bundles):
                self.next_grant = cycle + 1 + self.bundles[self.granted].grant_gap

        # Pick the next bundle when the lane is free
        if self.current is None and self.order is not None:
            if not self.order or self.order[0] not in self.ready_at or self.ready_at[self.order[0]] > cycle:
                return None
            self.current = self.bundles[self.order.popleft()]
            self.beat = 0
            self.wait = 0
            self.arrival_order.append((self.current, cycle))
        elif self.current is None:
            ready = [pc for pc in range(self.pcs) if self.queues[pc]
                     and self.ready_at[self.queues[pc][0].request] <= cycle and not self.stalled(pc, cycle)]
            if not ready:
                return None
            if self.arbitration == "oldest_last" and len(ready) > 1:
                oldest = min(ready, key=lambda p: self.queues[p][0].request)
                ready = [pc for pc in ready if pc != oldest]
                pc = ready[cycle * 7919 % len(ready)]
            elif self.arbitration == "youngest":
                pc = max(ready, key=lambda p: self.queues[p][0].request)
            elif self.arbitration == "random":
                pc = ready[cycle * 7919 % len(ready)]
            else:
                pc = min(ready, key=lambda p: (p - self.turn) % self.pcs)
                self.turn = (pc + 1) % self.pcs
            self.current = self.queues[pc].popleft()
            self.beat = 0
            self.wait = 0
            self.arrival_order.append((self.current, cycle))
        elif self.wait > 0:
            self.wait -= 1
            return None

        # Send one beat
        bundle = self.current
        beat = self.beat
        if beat == hm.BEATS - 1:
            self.current = None
        else:
            self.beat += 1
            self.wait = bundle.gaps[beat]
        return bundle, beat


class ScriptSource:
    """Returns bundles at given cycles, in the given order, each as 8 beats in a row."""

    def __init__(self, bundles, starts):
        self.bundles = {b.request: b for b in bundles}
        self.plan = {}
        self.releases = []
        self.arrival_order = []
        order = sorted(starts.items(), key=lambda item: item[1])
        for (request, start), later in zip(order, order[1:] + [(None, math.inf)]):
            if later[1] < start + hm.BEATS:
                raise ValueError(f"bundle {request} at cycle {start} overlaps bundle {later[0]} at {later[1]}")
            for beat in range(hm.BEATS):
                self.plan[start + beat] = (self.bundles[request], beat)
            self.arrival_order.append((self.bundles[request], start))

    def release(self, cycle):
        self.releases.append(cycle)

    def step(self, cycle):
        arrival = self.plan.get(cycle)
        if arrival and arrival[1] == 0 and arrival[0].request >= BUFFERS:
            previous = arrival[0].request - BUFFERS
            if previous >= len(self.releases) or cycle < self.releases[previous] + CREDIT_DELAY + MINIMUM_RETURN:
                raise ValueError(f"bundle {arrival[0].request} returns before its buffer is free")
        return arrival


def ready_pattern(kind, cycles, rng):
    if kind == "high":
        return [True] * cycles
    if kind.startswith("random"):
        share = float(kind.split(":")[1])
        return [rng.random() < share for _ in range(cycles)]
    if kind.startswith("bursts"):
        high, low = (int(x) for x in kind.split(":")[1:])
        pattern = []
        while len(pattern) < cycles:
            pattern += [True] * (1 + int(rng.expovariate(1 / high)))
            pattern += [False] * (1 + int(rng.expovariate(1 / low)))
        return pattern[:cycles]
    if kind.startswith("periodic"):
        period, low = (int(x) for x in kind.split(":")[1:])
        return [cycle % period >= low for cycle in range(cycles)]
    raise ValueError(f"ready pattern {kind}")


# Lane return buffer, beat window, segment cutter and west output

class ReturnPath:
    def __init__(self, rules, source, ready, trace=False):
        self.rules = rules
        self.source = source
        self.ready = ready
        self.counts = Counts()
        self.trace = [] if trace else None
        self.bundles = {}
        self.bundle_banks = {}

        # Return buffer
        self.arrive_count = 0
        self.arrive_buffer = 0
        self.first_bank = [0] * BUFFERS
        self.final_table = [0] * BUFFERS
        self.arrived = [False] * BUFFERS
        self.complete = [False] * BUFFERS
        self.release_buffer = 0
        self.banks = [[None] * BANK_WORDS, [None] * BANK_WORDS]
        # Holding entries as (bank, address, beat), oldest first
        self.hold = []

        # Beat window
        self.window = []
        self.landing = None
        self.fetch_request = 0
        self.fetch_beat = 0
        self.last_read_bank = None
        self.last_bank = 0
        self.read_run = 0
        self.last_order_bank = None
        self.order_run = 0

        # Segment cutter
        self.waiting = True
        self.head_request = -1
        self.position = 0
        self.last_byte = 0
        self.ends = []
        self.start_cut = 0

        # Aligner and west output, each holding (request, segment, last beat)
        self.segment = None
        self.aligned = None
        self.skid = None
        self.out = None

        # Egress availability and held reads
        self.last_beat_cycle = {}
        self.available_from = {}
        self.prefix = 0
        self.egress_request = 0
        self.egress_taken = 0
        self.held = []

    def step(self, cycle):
        counts = self.counts
        rules = self.rules
        hold = self.hold
        window = self.window

        # Take a segment at each edge with valid and ready
        ready = self.ready[cycle] if cycle < len(self.ready) else True
        out = self.out
        available = cycle >= self.available_from.get(self.egress_request, math.inf)
        idle = ready and out is None and available
        if idle:
            counts.idle_available += 1
            if not self.held:
                counts.idle_unexplained += 1
            for entry in self.held:
                if entry[3] is None:
                    entry[3] = cycle
                    counts.costly_holds += 1
                    if counts.first_costly is None:
                        counts.first_costly = tuple(entry)
        if out is not None:
            self.held = [entry for entry in self.held if (out[0], out[2]) < (entry[1], entry[2])]
            if ready:
                self.egress_taken += 1
                if self.egress_taken == len(self.bundles[out[0]].cuts):
                    self.egress_request += 1
                    self.egress_taken = 0

        # Sample the head buffer and the entries before they change
        head_buffer = (self.head_request + (1 if self.waiting else 0)) % BUFFERS
        release_held = any(e is not None and e[1] >> 2 == self.release_buffer for e in hold)

        # Decode the arriving beat
        arrival = self.source.step(cycle)
        return_valid = arrival is not None
        write_needed = False
        write_bank = write_address = arrival_bank = arrival_final = None
        writes = []
        if return_valid:
            bundle, beat = arrival
            self.bundles[bundle.request] = bundle
            if beat != self.arrive_count:
                raise AssertionError(f"cycle {cycle}: beat {beat} of bundle {bundle.request} with count {self.arrive_count}")
            buffer = bundle.buffer
            if beat == 0:
                arrival_final = bundle.final
                previous = (buffer - 1) % BUFFERS
                following = (buffer + 1) % BUFFERS
                arrival_bank = first_bank_of(
                    rules.first, self.arrived[previous] and buffer != self.release_buffer,
                    self.first_bank[previous] ^ (self.final_table[previous] & 1),
                    self.arrived[following] and following != self.release_buffer, self.first_bank[following],
                    arrival_final)
                self.bundle_banks[bundle.request] = arrival_bank
                write_first = arrival_bank
            else:
                write_first = self.first_bank[buffer]
            write_needed = beat == 0 or beat <= self.final_table[buffer]
            write_bank = (beat & 1) ^ write_first
            write_address = buffer * 4 + (beat >> 1)
            final = arrival_final if beat == 0 else self.final_table[buffer]
            if write_needed and rules.layout == "dual" and final <= 1:
                # A bundle of one or two beats goes to both banks: beat k in bank b at row b ^ k
                writes = [(bank, buffer * 4 + (bank ^ (beat & 1))) for bank in (0, 1)]
            elif write_needed:
                writes = [(write_bank, write_address)]
            if beat == hm.BEATS - 1:
                self.last_beat_cycle[bundle.request] = cycle
                while self.prefix in self.last_beat_cycle:
                    earlier = self.available_from.get(self.prefix - 1, 0)
                    self.available_from[self.prefix] = max(earlier, self.last_beat_cycle[self.prefix] + AVAILABLE_AFTER)
                    self.prefix += 1

        # Look up the fetched beat
        fetch_request = self.fetch_request
        fetch_buffer = fetch_request % BUFFERS
        fetch_beat = self.fetch_beat
        if return_valid and self.arrive_count == 0 and bundle.buffer == fetch_buffer:
            fetch_final = arrival_final
        else:
            fetch_final = self.final_table[fetch_buffer]
        fetch_stored = self.complete[fetch_buffer] or (
            self.arrive_count != 0 and self.arrive_buffer == fetch_buffer and self.arrive_count > fetch_beat)
        fetch_arriving = return_valid and bundle.buffer == fetch_buffer and self.arrive_count == fetch_beat
        short = rules.layout == "dual" and self.final_table[fetch_buffer] <= 1
        if short:
            # Either bank holds the beat: take the one that the last read did not
            fetch_bank = 1 - self.last_bank
            read_address = fetch_buffer * 4 + (fetch_bank ^ (fetch_beat & 1))
        else:
            fetch_bank = (fetch_beat & 1) ^ self.first_bank[fetch_buffer]
            read_address = fetch_buffer * 4 + (fetch_beat >> 1)

        # Entries that a write would need, and entries free, if the read goes ahead
        def parks_and_free(read_bank):
            parks = sum(1 for bank, _ in writes if bank == read_bank or any(e[0] == bank for e in hold))
            draining = sum(1 for bank in (0, 1) if bank != read_bank and any(e[0] == bank for e in hold))
            return parks, rules.entries - len(hold) + draining

        both_wait = len(hold) == rules.entries and all(e[0] == fetch_bank for e in hold)
        if rules.hold == "any":
            fetch_blocked = return_valid and both_wait
        elif rules.hold == "own":
            fetch_blocked = write_needed and write_bank == fetch_bank and both_wait
        elif rules.hold == "need":
            parks, free_entries = parks_and_free(fetch_bank)
            fetch_blocked = parks > free_entries
        else:
            parks, free_entries = parks_and_free(fetch_bank)
            fetch_blocked = fetch_bank == self.last_read_bank or parks > free_entries

        # Decide the cut from the cutter's registers
        segment_ready = self.segment is None or self.aligned is None or self.skid is None
        issue = current_free = next_drop = bundle_done = cut_at_end = False
        if window and not self.waiting:
            position = self.position
            row = position >> 4
            offset = position & 15
            row_next = (row + 1) & 15
            last_byte = self.last_byte
            ends_left = len(self.ends)
            end_offset = self.ends[0] if ends_left else 0
            end_same_row = (end_offset >> 4) == row
            end_near = ends_left != 0 and (end_same_row or ((end_offset >> 4) == row_next and (end_offset & 15) < offset))
            last_same_row = (last_byte >> 4) == row
            last_near = last_same_row or ((last_byte >> 4) == row_next and (last_byte & 15) < offset)
            cut_at_end = end_near and end_offset < last_byte
            bundle_done = last_near and not cut_at_end
            high_half = not (position & 16)
            spans_next_beat = high_half and offset != 0 and not (ends_left != 0 and end_same_row) and not last_same_row
            issue = (len(window) >= 2 or not spans_next_beat) and segment_ready
            finishing = high_half and (last_byte >> 4) == row_next and (last_byte & 15) < offset
            leaves_row = not cut_at_end or not end_same_row or (end_offset & 15) == 15
            current_free = issue and (bundle_done or (high_half and leaves_row))
            next_drop = issue and bundle_done and finishing
            if window[0] != (self.head_request, (row + 1) >> 1):
                counts.wrong_beats += 1

        # Issue a read, or take the arriving beat straight into the window
        depth = WINDOW_BEATS
        room = len(window) < depth - 1 or (len(window) < depth and self.landing is None) or current_free
        want_read = room and fetch_stored
        read_enable = want_read and not fetch_blocked
        bypass = self.landing is None and (len(window) < depth or current_free) and fetch_arriving

        # Serve each bank: the read, then the older parked write, then the arriving write
        read_tag = None
        kept = list(hold)
        parked = []
        for bank in (0, 1):
            waiting = [e for e in hold if e[0] == bank]
            arriving = [w for w in writes if w[0] == bank]
            if read_enable and fetch_bank == bank:
                hit = [e for e in waiting if e[1] == read_address]
                read_tag = hit[0][2] if hit else self.banks[bank][read_address]
                counts.entry_reads += bool(hit)
                parked += arriving
            elif waiting:
                self.banks[bank][waiting[0][1]] = waiting[0][2]
                kept.remove(waiting[0])
                parked += arriving
            elif arriving:
                self.banks[bank][arriving[0][1]] = (bundle.request, beat)

        # Park a write that finds its bank taken, in an entry that is empty or drains now
        # Count cycles that park two writes, and those among them with an entry still held
        if len(parked) == 2:
            counts.double_parks += 1
            counts.double_parks_held += len(kept) > 0
        kept += [(bank, address, (bundle.request, beat)) for bank, address in parked]
        if len(kept) > rules.entries:
            counts.overflows += 1
        self.hold = kept

        # Count held reads, and reads of one bank in a row in buffer order and in consecutive cycles
        if want_read and fetch_blocked:
            counts.held_reads += 1
            self.held.append([cycle, fetch_request, fetch_beat, None])
        if read_enable:
            self.last_bank = fetch_bank
            self.read_run = self.read_run + 1 if fetch_bank == self.last_read_bank else 1
            self.order_run = self.order_run + 1 if fetch_bank == self.last_order_bank else 1
            counts.cycle_runs += self.read_run == 3
            counts.order_runs += self.order_run == 3
            self.last_read_bank = fetch_bank
            self.last_order_bank = fetch_bank
        else:
            self.last_read_bank = None
            if bypass:
                self.last_order_bank = None

        # Step the fetch
        if read_enable or bypass:
            if fetch_beat == fetch_final:
                self.fetch_request += 1
                self.fetch_beat = 0
            else:
                self.fetch_beat += 1

        # Shift the window and queue the landing beat
        landing_tag = self.landing if self.landing is not None else ((bundle.request, beat) if bypass else None)
        if next_drop:
            kept = window[2:]
        elif current_free:
            kept = window[1:]
        else:
            kept = list(window)
        current_load = (current_free or not window) and (len(kept) > 0 or landing_tag is not None)
        if landing_tag is not None:
            if len(kept) >= WINDOW_BEATS:
                raise AssertionError(f"cycle {cycle}: beat lands in a full window")
            kept.append(landing_tag)
        self.window = kept
        self.landing = read_tag if read_enable else None
        if read_enable and read_tag != (fetch_request, fetch_beat):
            counts.wrong_beats += 1

        # Cut a segment
        new_segment = None
        if issue:
            head = self.bundles[self.head_request]
            last = (self.ends[0] if cut_at_end else self.last_byte) if (cut_at_end or bundle_done) else self.position + 15
            if last != head.cuts[self.start_cut]:
                raise AssertionError(f"cycle {cycle}: bundle {self.head_request} cut at {last}, not {head.cuts[self.start_cut]}")
            new_segment = (self.head_request, self.start_cut, ((last >> 4) + 1) >> 1)
            self.start_cut += 1
            counts.segments += 1
            if bundle_done:
                counts.bundles += 1
            elif cut_at_end:
                self.position = self.ends.pop(0) + 1
            else:
                self.position = (((self.position >> 4) + 1) & 15) << 4 | (self.position & 15)

        # Load the next header as its beat enters the window
        if current_load and (self.waiting or (issue and bundle_done)):
            expected = self.head_request + 1
            if self.window[0] != (expected, 0):
                counts.wrong_beats += 1
            head = self.bundles[expected]
            self.head_request = expected
            self.position = 0
            self.last_byte = head.length - 1
            self.ends = list(head.ends)
            self.start_cut = 0
            self.waiting = False
        elif issue and bundle_done:
            self.waiting = True

        # Advance the aligner and output registers
        aligned_ready = self.aligned is None or self.skid is None
        take = out is None or ready
        accept = self.aligned is not None and self.skid is None
        if take:
            self.out = self.skid if self.skid is not None else (self.aligned if accept else None)
            self.skid = None
        elif accept:
            self.skid = self.aligned
        if aligned_ready:
            self.aligned = self.segment
        if segment_ready:
            self.segment = new_segment

        # Release whole bundles in order
        if self.release_buffer != head_buffer and self.complete[self.release_buffer] and not release_held:
            self.complete[self.release_buffer] = False
            self.arrived[self.release_buffer] = False
            self.release_buffer = (self.release_buffer + 1) % BUFFERS
            self.source.release(cycle)

        # Note the arrival in the tables
        if return_valid:
            if beat == 0:
                self.first_bank[bundle.buffer] = arrival_bank
                self.final_table[bundle.buffer] = arrival_final
                self.arrived[bundle.buffer] = True
            if beat == hm.BEATS - 1:
                self.complete[bundle.buffer] = True
            self.arrive_count = 0 if beat == hm.BEATS - 1 else beat + 1
            self.arrive_buffer = bundle.buffer

        if self.trace is not None:
            self.trace.append({
                "cycle": cycle,
                "arrival": (bundle.request, beat, write_bank if write_needed else None) if return_valid else None,
                "read": (fetch_request, fetch_beat, fetch_bank) if read_enable else None,
                "held": (fetch_request, fetch_beat, fetch_bank) if want_read and fetch_blocked else None,
                "bypass": (fetch_request, fetch_beat) if bypass else None,
                "entries": [(e[0], e[2]) for e in self.hold],
                "window": len(self.window),
                "issue": issue,
                "out": out,
                "ready": ready,
                "idle": idle,
            })
        counts.cycles += 1

    def run(self, cycles):
        for cycle in range(cycles):
            self.step(cycle)
        return self.counts


# Traces

def format_trace(path, first, last):
    """One line per cycle: arrival, read, holding entries, window, egress."""
    lines = ["cycle  arrival (request.beat bank)  read (request.beat bank)  entries              window  egress"]
    for record in path.trace[max(first, 0):last + 1]:
        arrival = "-"
        if record["arrival"]:
            request, beat, bank = record["arrival"]
            arrival = f"{request}.{beat} " + ("unwritten" if bank is None else f"bank {bank}")
        if record["held"]:
            request, beat, bank = record["held"]
            read = f"{request}.{beat} bank {bank} held back"
        elif record["read"]:
            request, beat, bank = record["read"]
            read = f"{request}.{beat} bank {bank}"
        elif record["bypass"]:
            read = f"{record['bypass'][0]}.{record['bypass'][1]} bypass"
        else:
            read = "-"
        entries = " ".join(f"{tag[0]}.{tag[1]}/{bank}" for bank, tag in record["entries"]) or "-"
        if record["out"]:
            egress = f"segment {record['out'][0]}.{record['out'][1]}" + ("" if record["ready"] else " (not ready)")
        else:
            egress = "idle, segment available" if record["idle"] else ("-" if record["ready"] else "- (not ready)")
        lines.append(f"{record['cycle']:5d}  {arrival:27s} {read:25s} {entries:20s} {record['window']:6d}  {egress}")
    return "\n".join(lines)


def format_arrivals(path, first, last):
    lines = ["arrival  request  buffer  length  beats  first bank"]
    for bundle, cycle in path.source.arrival_order:
        if first <= cycle <= last:
            bank = path.bundle_banks.get(bundle.request, "-")
            lines.append(f"{cycle:7d}  {bundle.request:7d}  {bundle.buffer:6d}  {bundle.length:6d}  {bundle.final + 1:5d}  {bank}")
    return "\n".join(lines)


# Reproduction: buffers 0 to 3 of the second use hold one-beat bundles that return in
# the order 3, 2, 1 and then 0 after 15. Buffer 8 of the first use returns last of
# all, so the window restarts from its bypass with no beat to spare, and the two-beat
# bundles in buffers 9 to 15 each take one read per segment. An 8-beat bundle in
# buffer 4 arrives while buffers 0 to 3 are read.

def reproduction_bundles():
    lengths = {request: 240 for request in range(21)}
    lengths.update({request: 32 for request in range(9, 16)})
    lengths.update({request: 16 for request in (8, 16, 17, 18, 19)})
    bundles = [Bundle(request, lengths[request]) for request in range(21)]
    starts = {request: 20 + 8 * request for request in range(8)}
    starts.update({request: 84 + 8 * (request - 9) for request in range(9, 16)})
    starts.update({19: 140, 18: 148, 17: 156, 16: 164, 8: 172, 20: 184})
    return bundles, starts


def run_reproduction(rules, trace=False, cycles=260):
    bundles, starts = reproduction_bundles()
    path = ReturnPath(rules, ScriptSource(bundles, starts), [True] * cycles, trace)
    path.run(cycles)
    return path


# Case that the neighbour rule alone holds back: buffers 1 to 13 of the second use
# alternate two-beat and one-beat bundles. The two-beat bundles return first, so each
# takes its first bank from the table entry of the buffer before, whose previous use
# ended in bank 0, and starts in bank 1. The one-beat bundles return after both
# neighbours and follow the bundle before, so they sit in bank 1 as well, and bank 1 is
# read in two cycles of every three. Buffer 0 returns last, so the window restarts from
# its bypass with no beat to spare, and two 8-beat bundles follow it, writing bank 1
# every other cycle. With the bundles of one and two beats in both banks, the reads
# alternate and no read waits.

def alternating_bundles():
    lengths = {request: 240 for request in range(32)}
    lengths.update({request: 32 for request in range(17, 30, 2)})
    lengths.update({request: 16 for request in range(18, 30, 2)})
    lengths[16] = 30
    bundles = [Bundle(request, lengths[request]) for request in range(32)]
    starts = {request: 20 + 8 * request for request in range(16)}
    order = list(range(17, 30, 2)) + list(range(18, 30, 2)) + [16, 30, 31]
    starts.update({request: 220 + 8 * index for index, request in enumerate(order)})
    return bundles, starts


def run_alternating(rules, trace=False, cycles=400):
    bundles, starts = alternating_bundles()
    path = ReturnPath(rules, ScriptSource(bundles, starts), [True] * cycles, trace)
    path.run(cycles)
    return path


# Random return orders

LENGTH_MIXES = {
    "short": (0.45, 0.25, 0.25, 0.05, 0.0),
    "one_eight": (0.5, 0.0, 0.5, 0.0, 0.0),
    "two_eight": (0.0, 0.5, 0.5, 0.0, 0.0),
    "ones": (0.8, 0.1, 0.1, 0.0, 0.0),
    "uniform": (0.07, 0.13, 0.07, 0.73, 0.0),
    "threes": (0.2, 0.3, 0.2, 0.0, 0.3),
    "threes_only": (0.0, 0.1, 0.3, 0.0, 0.6),
}
# Kinds of length: one beat, two beats, eight beats, three to seven beats, three beats
LENGTH_RANGES = [(1, 16), (17, 48), (225, 240), (49, 224), (49, 80)]


# With "groups" the lane takes bundles in a planned order, group by group: a late
# head bundle of one or two beats, a run of short bundles from three pseudo-channels
# that return before it, and 8-beat bundles from the head's pseudo-channel that follow
# it while the run is read. The run returns mostly the youngest first and ends mostly
# in one-beat bundles, or it alternates two-beat and one-beat bundles and the one-beat
# bundles return last. Otherwise each pseudo-channel returns its reads in order after
# a random hold, and the lane takes the ready ones by the arbitration given.
@dataclass
class Scenario:
    seed: int
    cycles: int = 12000
    order: str = "groups"
    mix: str = "short"
    ends: float = 0.0
    placement: str = "random"
    hold: str = "random:16"
    stalls: bool = False
    arbitration: str = "turn"
    gaps: float = 0.0
    grant_idle: float = 0.0
    latency: int = 20
    ready: str = "high"

    def describe(self):
        if self.order == "groups":
            returns = "planned groups"
        else:
            returns = (f"pseudo-channels {self.placement}, hold {self.hold}, stalls {self.stalls}, "
                       f"arbitration {self.arbitration}, grant idle {self.grant_idle}")
        return (f"seed {self.seed}: {returns}, mix {self.mix}, packet ends {self.ends}, beat gaps {self.gaps}, "
                f"latency {self.latency}, ready {self.ready}")


def draw_scenario(seed, cycles=12000):
    rng = random.Random(seed)
    return Scenario(
        seed=seed,
        cycles=cycles,
        order=rng.choice(["groups", "groups", "queues"]),
        mix=rng.choice(list(LENGTH_MIXES)),
        ends=rng.choice([0.0, 0.0, 0.3, 1.0]),
        placement=rng.choice(["random", "rotate", "pairs", "one"]),
        hold=rng.choice(["none", "random:8", "random:40", "random:150", "reverse:4:9", "reverse:4:17",
                         "bursts:0.05:200"]),
        stalls=rng.random() < 0.4,
        arbitration=rng.choice(["turn", "youngest", "oldest_last", "random"]),
        gaps=rng.choice([0.0, 0.0, 0.0, 0.05, 0.3]),
        grant_idle=rng.choice([0.0, 0.01, 0.05]),
        latency=rng.choice([14, 20, 40]),
        ready=rng.choice(["high", "high", "high", "random:0.95", "random:0.7", "bursts:40:4", "bursts:200:30",
                          "periodic:50:10"]),
    )


def draw_length(rng, kind):
    low, high = LENGTH_RANGES[kind]
    return rng.randint(low, high)


def draw_groups(rng, count, weights):
    """Lengths, pseudo-channels and the planned return order of each group."""
    one_share = weights[0] / (weights[0] + weights[1]) if weights[0] + weights[1] else 0.5
    lengths, pcs, order = [], [], []
    while len(lengths) < count:
        head = len(lengths)
        size = rng.randint(9, BUFFERS)
        tail = rng.randint(1, 2)
        run = list(range(head + 1, head + size - tail))
        lengths.append(draw_length(rng, rng.randrange(2)))
        pcs.append(0)

        # Run returned mostly youngest first from three pseudo-channels
        if rng.random() < 0.5:
            ones_from = len(run) - rng.randint(3, 6)
            chains = [[], [], []]
            for index, request in enumerate(run):
                share = 0.8 if index >= ones_from else one_share
                kind = 0 if rng.random() < share else 1
                lengths.append(draw_length(rng, 4 if rng.random() < weights[4] else kind))
                pc = rng.randrange(3)
                chains[pc].append(request)
                pcs.append(pc + 1)
            merged = []
            while any(chains):
                ready = [chain for chain in chains if chain]
                chain = max(ready, key=lambda c: c[0]) if rng.random() < 0.8 else rng.choice(ready)
                merged.append(chain.pop(0))

        # Run of two-beat and one-beat bundles in turn, the one-beat bundles returned last
        else:
            parity = rng.randrange(2)
            chains = [[], [], []]
            for index, request in enumerate(run):
                one_beat = index % 2 == parity
                kind = 0 if one_beat == (rng.random() < 0.9) else 1
                lengths.append(draw_length(rng, 4 if not one_beat and rng.random() < weights[4] else kind))
                pc = 2 if one_beat else rng.randrange(2)
                chains[pc].append(request)
                pcs.append(pc + 1)
            merged = []
            while chains[0] or chains[1]:
                ready = [chain for chain in chains[:2] if chain]
                chain = max(ready, key=lambda c: c[0]) if rng.random() < 0.5 else rng.choice(ready)
                merged.append(chain.pop(0))
            merged += chains[2]

        late = merged[rng.randint(len(merged) // 2, len(merged)):] if rng.random() < 0.2 else []
        early = merged[:len(merged) - len(late)]
        for request in range(head + size - tail, head + size):
            lengths.append(draw_length(rng, 2))
            pcs.append(0)
        order += early + [head] + list(range(head + size - tail, head + size)) + late
    return lengths[:count], pcs[:count], [request for request in order if request < count]


def draw_triples(rng, count):
    """Groups of a late head, runs of a short bundle and two three- or four-beat bundles,
    the second of which returns after both its neighbours, and a tail of 8-beat bundles
    and two-beat bundles that return while the runs are read."""
    lengths, pcs, order = [], [], []
    while len(lengths) < count:
        head = len(lengths)
        lengths.append(draw_length(rng, rng.randrange(2)))
        pcs.append(0)
        early = []
        for _ in range(rng.randint(1, 4)):
            short, first, second = len(lengths), len(lengths) + 1, len(lengths) + 2
            lengths += [draw_length(rng, rng.randrange(2)), rng.randint(49, 112), rng.randint(49, 112)]
            pcs += [1, 2, 3]
            early += rng.choice([[second, short, first], [short, second, first], [second, first, short]])
        tail = []
        for _ in range(rng.randint(1, 2)):
            tail.append(len(lengths))
            lengths.append(draw_length(rng, 2))
            pcs.append(0)
        for _ in range(rng.randint(1, 3)):
            tail.append(len(lengths))
            lengths.append(draw_length(rng, 1))
            pcs.append(0)
        order += early + [head] + tail
    return lengths[:count], pcs[:count], [request for request in order if request < count]


def draw_bundles(scenario):
    rng = random.Random(scenario.seed * 7 + 1)
    weights = LENGTH_MIXES[scenario.mix]
    count = scenario.cycles // hm.BEATS + BUFFERS
    order = None
    if scenario.order == "groups":
        lengths, pcs, order = draw_groups(rng, count, weights)
    elif scenario.order == "triples":
        lengths, pcs, order = draw_triples(rng, count)
    kind, *values = scenario.hold.split(":")
    bundles = []
    for request in range(count):
        if order:
            length, pc, hold = lengths[request], pcs[request], 0
        else:
            length = draw_length(rng, rng.choices(range(len(weights)), weights)[0])
            if scenario.placement == "rotate":
                pc = request % 4
            elif scenario.placement == "pairs":
                pc = (request // 2) % 4
            elif scenario.placement == "one":
                pc = 0 if rng.random() < 0.7 else rng.randrange(1, 4)
            else:
                pc = rng.randrange(4)
            if kind == "random":
                hold = int(rng.expovariate(1 / float(values[0])))
            elif kind == "reverse":
                group, step = int(values[0]), int(values[1])
                hold = (group - 1 - request % group) * step
            elif kind == "bursts":
                hold = int(values[1]) if rng.random() < float(values[0]) else 0
            else:
                hold = 0
        ends = ()
        if rng.random() < scenario.ends:
            ends = tuple(sorted(rng.sample(range(length), rng.randint(1, min(hm.MAX_ENDS, length)))))
        gaps = tuple(rng.choice([1, 1, 2, 5]) if rng.random() < scenario.gaps else 0 for _ in range(hm.BEATS - 1))
        grant_gap = rng.randint(20, 300) if not order and rng.random() < scenario.grant_idle else 0
        bundles.append(Bundle(request, length, ends, pc, hold, gaps, grant_gap))
    return bundles, order


def draw_stalls(scenario):
    if not scenario.stalls or scenario.order == "groups":
        return None
    rng = random.Random(scenario.seed * 7 + 2)
    stalls = []
    for _ in range(4):
        period = rng.choice([64, 128, 256, 512])
        stalls.append((period, rng.randint(period // 8, period // 2), rng.randrange(period)))
    return stalls


def run_scenario(scenario, rules, trace=False):
    bundles, order = draw_bundles(scenario)
    source = Source(bundles, latency=scenario.latency, arbitration=scenario.arbitration,
                    stalls=draw_stalls(scenario), order=order)
    ready = ready_pattern(scenario.ready, scenario.cycles, random.Random(scenario.seed * 7 + 3))
    path = ReturnPath(rules, source, ready, trace)
    path.run(scenario.cycles)
    return path


def search_seed(arguments):
    seed, cycles = arguments
    scenario = draw_scenario(seed, cycles)
    return seed, {rules: run_scenario(scenario, rules).counts for rules in ALL_RULES}


def search(seeds, cycles=12000, processes=1, minutes=None, report=print):
    """Run every rule pair on each seed's return order until the seeds or the time run out."""
    totals = {rules: Counts() for rules in ALL_RULES}
    worst = {rules: (None, None, None) for rules in ALL_RULES}
    failing = {rules: [] for rules in ALL_RULES}
    done = 0
    started = time.time()
    deadline = started + 60 * minutes if minutes else math.inf
    seeds = iter(seeds)
    batch_size = max(processes * 8, 1)
    pool = multiprocessing.Pool(processes) if processes > 1 else None
    try:
        while time.time() < deadline:
            batch = [(seed, cycles) for seed in itertools.islice(seeds, batch_size)]
            if not batch:
                break
            results = pool.map(search_seed, batch) if pool else [search_seed(item) for item in batch]
            for seed, counts in results:
                for rules, result in counts.items():
                    totals[rules].add(result)
                    if result.costly_holds or result.overflows or result.wrong_beats:
                        failing[rules].append(seed)
                    key = (result.overflows + result.wrong_beats, result.costly_holds, result.held_reads)
                    if worst[rules][0] is None or key > worst[rules][0]:
                        worst[rules] = (key, seed, result)
            done += len(batch)
            report(f"search: {done} seeds in {time.time() - started:.0f} s, held reads followed by an idle egress "
                   + ", ".join(f"{rules.name()} {totals[rules].costly_holds}" for rules in ALL_RULES))
    finally:
        if pool:
            pool.close()
            pool.join()
    return done, totals, worst, failing


# Runs of short and three- or four-beat bundles, with random holds on each return

def run_triples(seed, rules=None, trace=False):
    rng = random.Random(seed)
    scenario = Scenario(seed=seed, cycles=6000, order="triples", ends=rng.choice([0.0, 0.3, 1.0]),
                        gaps=rng.choice([0.0, 0.0, 0.05, 0.2]), latency=rng.choice([14, 20]))
    bundles, order = draw_bundles(scenario)
    for bundle in bundles:
        bundle.hold = rng.choice([0, 0, rng.randint(0, 40)])
    path = ReturnPath(rules or SPECIFIED_RULES, Source(bundles, latency=scenario.latency, order=order),
                      [True] * scenario.cycles, trace)
    path.run(scenario.cycles)
    return path


def triples_task(seed):
    return seed, run_triples(seed).counts


# Read order of a run of buffers under each first-bank rule

def check_orders(first, run, closed=False):
    """Every arrival order of buffers 1 to run after buffer 0, with one- or two-beat
    bundles and any bank left in each buffer's table by its previous use. Buffer 0
    has its last beat in bank 0. With closed, buffer run + 1 has arrived before them,
    with its first beat in either bank; otherwise it arrives after them."""
    result = {"orders": math.factorial(run), "cases": 0, "triples": 0, "double_boundaries": 0, "example": None}
    firsts = [None] * (run + 2)
    finals = [0] * (run + 2)
    stale_used = {}
    order = []

    # Read the run in buffer order
    def finish():
        weight = 2 ** (run - 1 - len(stale_used))
        result["cases"] += weight
        banks = [0]
        for buffer in range(1, run + 1):
            banks += [firsts[buffer] ^ (beat & 1) for beat in range(finals[buffer] + 1)]
        following = firsts[run + 1] if closed else banks[-1] ^ 1
        banks.append(following)
        lasts = [0] + [firsts[b] ^ finals[b] for b in range(1, run + 1)]
        starts = [firsts[b] for b in range(1, run + 1)] + [following]
        same = [lasts[b] == starts[b] for b in range(run + 1)]
        if any(same[b] and same[b + 1] for b in range(run)):
            result["double_boundaries"] += weight
        if any(banks[k] == banks[k + 1] == banks[k + 2] for k in range(len(banks) - 2)):
            result["triples"] += weight
            if result["example"] is None:
                result["example"] = {"order": list(order), "beats": [finals[b] + 1 for b in range(1, run + 1)],
                                     "previous use": dict(stale_used), "first banks": firsts[1:run + 1],
                                     "reads": banks}

    # Place each remaining buffer next, branching on a previous use's bank only where the rule reads it
    def place(remaining):
        if not remaining:
            finish()
            return
        for buffer in remaining:
            rest = [b for b in remaining if b != buffer]
            previous = buffer - 1
            previous_arrived = previous == 0 or firsts[previous] is not None
            following = buffer + 1
            next_arrived = firsts[following] is not None
            stale = not previous_arrived and (first == "stale" or not next_arrived)
            if previous_arrived:
                choices = [0 if previous == 0 else firsts[previous] ^ finals[previous]]
            else:
                choices = [0, 1] if stale else [None]
            for final in (0, 1):
                for previous_last in choices:
                    if stale:
                        stale_used[previous] = previous_last
                    firsts[buffer] = first_bank_of(first, previous_arrived, previous_last, next_arrived,
                                                   firsts[following], final)
                    finals[buffer] = final
                    order.append(buffer)
                    place(rest)
                    order.pop()
                    firsts[buffer] = None
                    finals[buffer] = 0
                    if stale:
                        del stale_used[previous]

    for following_first in ((0, 1) if closed else (None,)):
        firsts[run + 1] = following_first
        place(list(range(1, run + 1)))
    return result


def check_orders_task(arguments):
    return arguments, check_orders(*arguments)


# Command line

def print_case(title, path, first, last):
    counts = path.counts
    print(f"{title}, rules {path.rules.name()}: {counts.held_reads} held reads, {counts.costly_holds} followed by "
          f"an idle egress, {counts.idle_available} idle cycles with a segment available, "
          f"{counts.overflows} holding entry overflows")
    print(format_arrivals(path, first - 60, last))
    print(format_trace(path, first, last))
    print(flush=True)


def trace_seed(seed, cycles, rules):
    scenario = draw_scenario(seed, cycles)
    path = run_scenario(scenario, rules, trace=True)
    counts = path.counts
    print(scenario.describe())
    print(f"rules {rules.name()}: {counts.held_reads} held reads, {counts.costly_holds} followed by an idle egress, "
          f"{counts.idle_available} idle cycles with a segment available, {counts.overflows} overflows")
    if counts.first_costly:
        held, request, beat, idle = counts.first_costly
        print(f"first: read of request {request} beat {beat} held back in cycle {held}, egress idle in cycle {idle}")
        print(format_arrivals(path, held - 120, held + 10))
        print(format_trace(path, held - 20, idle + 2))


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of a lane's return path (return buffer banks and holding entries, beat window, "
                    "segment cutter, west egress) under the previous rules, the neighbour rule alone, and the "
                    "specified rules with one- and two-beat bundles in both banks")
    parser.add_argument("check", choices=["reproduce", "alternating", "search", "triples", "orders", "seed"],
                        help="reproduce: four one-beat bundles in one bank under the previous rules; alternating: "
                             "two-beat and one-beat bundles in turn, which the neighbour rule alone holds back; "
                             "search: random return orders; triples: runs of short and three- or four-beat "
                             "bundles under the specified rules; "
                             "orders: every arrival order of a run of buffers; seed: trace one seed of the search")
    parser.add_argument("--minutes", type=float, default=15.0, help="time limit of the search")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=1000000, help="number of seeds to search")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=12000, help="cycles per seed")
    parser.add_argument("--run", type=int, default=7, help="longest run of buffers in the order check")
    parser.add_argument("--seed", type=int, default=1, help="seed to trace")
    parser.add_argument("--rules", choices=[rules.name() for rules in ALL_RULES], default=SPECIFIED_RULES.name())
    args = parser.parse_args()

    if args.check == "reproduce":
        for rules in (PREVIOUS_RULES, SPECIFIED_RULES):
            print_case("One-beat bundles in buffers 0 to 3", run_reproduction(rules, trace=True), 182, 198)

    elif args.check == "alternating":
        for rules in (PREVIOUS_RULES, NEIGHBOUR_RULES, SPECIFIED_RULES):
            print_case("Two-beat and one-beat bundles in turn", run_alternating(rules, trace=True), 324, 352)

    elif args.check == "search":
        seeds = range(args.first_seed, args.first_seed + args.seeds)
        done, totals, worst, failing = search(seeds, args.cycles, args.processes, args.minutes)
        print(f"\n{done} seeds of {args.cycles} cycles from seed {args.first_seed}")
        print("rules           bundles   segments  overflows  wrong beats  held reads  followed by idle  "
              "idle available  other idle  3 reads in order  3 in a row")
        for rules in ALL_RULES:
            t = totals[rules]
            print(f"{rules.name():14s} {t.bundles:8d}  {t.segments:9d}  {t.overflows:9d}  {t.wrong_beats:11d}  "
                  f"{t.held_reads:10d}  {t.costly_holds:16d}  {t.idle_available:14d}  {t.idle_unexplained:10d}  "
                  f"{t.order_runs:16d}  {t.cycle_runs:10d}")
        t = totals[SPECIFIED_RULES]
        print(f"{SPECIFIED_RULES.name()}: {t.double_parks} cycles parking two writes, {t.double_parks_held} of them "
              f"with an entry still held; {t.entry_reads} reads of a beat that still waits in an entry")
        for rules in ALL_RULES:
            key, seed, result = worst[rules]
            print(f"{rules.name()}: {len(failing[rules])} seeds with a held read followed by an idle egress or a "
                  f"lost beat; worst seed {seed}, {result.costly_holds} of {result.held_reads} held reads "
                  f"followed by an idle egress")
            if failing[rules]:
                print(f"  seeds {failing[rules][:20]}")
        key, seed, result = worst[SPECIFIED_RULES]
        if result.costly_holds:
            print()
            trace_seed(seed, args.cycles, SPECIFIED_RULES)

    elif args.check == "triples":
        totals = Counts()
        held = []
        with multiprocessing.Pool(args.processes) as pool:
            for seed, counts in pool.imap(triples_task, range(args.first_seed, args.first_seed + args.seeds)):
                totals.add(counts)
                if counts.held_reads or counts.overflows or counts.wrong_beats:
                    held.append(seed)
        print(f"{args.seeds} seeds from {args.first_seed}: {totals.segments} segments, {totals.held_reads} held "
              f"reads, {totals.costly_holds} followed by an idle egress, {totals.overflows} overflows, "
              f"{totals.wrong_beats} wrong beats, {totals.idle_unexplained} other idle cycles, "
              f"{totals.double_parks} cycles parking two writes ({totals.double_parks_held} with an entry held)")
        if held:
            print(f"seeds with a held read: {held[:20]}")

    elif args.check == "orders":
        tasks = [(first, run, closed) for run in range(2, args.run + 1) for first in FIRST_RULES
                 for closed in (False, True)]
        with multiprocessing.Pool(args.processes) as pool:
            for (first, run, closed), result in pool.imap(check_orders_task, tasks):
                print(f"{first:9s} run {run} {'closed' if closed else 'open  '}: {result['orders']:5d} orders, "
                      f"{result['cases']:9d} cases, {result['triples']:9d} read one bank three times in a row, "
                      f"{result['double_boundaries']:9d} have two same-bank boundaries in a row", flush=True)
                if result["example"] and run == 3:
                    print(f"    for example {result['example']}")

    else:
        trace_seed(args.seed, args.cycles, next(rules for rules in ALL_RULES if rules.name() == args.rules))


if __name__ == "__main__":
    main()
