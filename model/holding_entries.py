# Holding entries of the return buffer, searched over every arrival and read pattern

import argparse
from collections import deque

WIRE_BEATS = 8
BUFFERS = 16
WINDOW_BEATS = 3

# Bank of a short bundle's read: the one that the last read did not take, or, with
# --short-reads balance, chosen in each cycle to park the fewest writes
SHORT_READS = "alternate"
BALANCE = "balance"

# Segments cut since a longer bundle's first beat left the window, counted up to a bound
# past which every later beat of the bundle may leave at once
SINCE_CAP = 14


# The search follows one lane's return buffer cycle by cycle, abstracted:
# - Arrivals: any sequence of returns of eight beats on the wire, each writing its first
#   1 to 8 beats, with pauses anywhere. A bundle of one or two written beats writes each
#   beat to both banks; a longer one writes its beats in turn from either first bank.
# - Reads: in buffer order, at most three beats ahead of the beats that the segment
#   cutter has freed. A beat of a one- or two-beat bundle is read from the bank that the
#   last read did not take. A longer bundle's beats alternate from a first bank that the
#   search chooses, except that two boundaries between longer bundles in a row never
#   both repeat a bank (the first-bank rule's property). Any bundle's first beat may
#   bypass the banks instead. A new bundle is read only once it has arrived: at most 16
#   buffers hold arrived bundles, one being read and one arriving.
# - Frees: the cutter cuts at most one segment a cycle, from a beat in the window, and
#   frees at most one beat a cycle, or the last two beats of a bundle together; beat k
#   of a longer bundle leaves no earlier than 2k segments after its first beat (2k - 1
#   for the last beat), since a segment holds at most 16 bytes.
# - Entries: a write parks when its bank is read or has an entry waiting; each bank that
#   is not read writes its oldest entry. A read is held back when the arriving writes
#   would find no entry.
# The kinds of a read bundle and of an arriving one are chosen independently, so the
# search covers more than the lane can do.

def arrivals_of(arrival, dual_most):
    """Each way the return can go on: (banks written, next arrival state)."""
    position, next_bank, left, dual = arrival
    result = [((), arrival)]
    if position == WIRE_BEATS:
        for first in (0, 1):
            for written in range(1, WIRE_BEATS + 1):
                both = written <= dual_most
                result.append((((0, 1) if both else (first,)), (1, 1 - first, written - 1, both)))
    else:
        after = (position + 1, 1 - next_bank, max(left - 1, 0), dual) if position + 1 < WIRE_BEATS \
            else (WIRE_BEATS, 0, 0, False)
        result.append(((((0, 1) if dual else (next_bank,)) if left > 0 else ()), after))
    return result


def frees_of(window, since):
    """Each way the cutter can free beats at the head of the window: (window, since).

    since counts the segments cut since a longer bundle's first beat left, so it grows
    only in a cycle that cuts a segment, which needs a beat in the window."""
    result = [(window, since)]
    if window:
        result.append((window, min(since + 1, SINCE_CAP)))
    previous = None
    for count in range(2):
        if not window:
            break
        head = window[0]
        if count == 1 and not (head in ("short_last", "last") and previous in ("short", "middle")):
            break
        if head == "first":
            since = 0
        elif head == "middle":
            if since < 2:
                break
            since -= 2
        elif head == "last" and since < 1:
            break
        window, previous = window[1:], head
        result.append((window, min(since + 1, SINCE_CAP)))
    return result


def reads_of(state, dual_most, longer_least, repeats):
    """Each read the window allows: None or (bank or None for a bypass, beat kind, left, next bank, new bundle)."""
    _, _, last, left, next_bank, window, _, _, longer_before, repeated, stored = state
    result = [None]
    if left > 0:
        result.append((next_bank, "last" if left == 1 else "middle", left - 1, 1 - next_bank, False))
    elif left < 0:
        result.append((short_bank(last), "short_last" if left == -1 else "short", left + 1, 0, False))
    elif stored > 0:
        for beats in range(1, dual_most + 1):
            kind = "short_last" if beats == 1 else "short"
            result.append((short_bank(last), kind, -(beats - 1), 0, True))
            result.append((None, kind, -(beats - 1), 0, True))
        for first in (0, 1):
            repeat_allowed = repeats and not (longer_before and repeated)
            for beats in range(longer_least, WIRE_BEATS + 1):
                if first != last or repeat_allowed:
                    result.append((first, "first", beats - 1, 1 - first, True))
                result.append((None, "first", beats - 1, 1 - first, True))
    return result


def short_bank(last):
    return 1 - last if SHORT_READS == "alternate" else BALANCE


def balance_bank(waiting, writes, last):
    """The bank whose read parks the fewest writes less the entries that drain, else the one not read last"""
    best = None
    for bank in (1 - last, last):
        parks = sum(1 for w in writes if w == bank or waiting[w] > 0)
        drains = sum(1 for b in (0, 1) if b != bank and waiting[b] > 0)
        if best is None or parks - drains < best[0]:
            best = (parks - drains, bank)
    return best[1]


def search(entries=3, dual_most=2, longer_least=3, repeats=True):
    """Breadth-first search for a held read; returns its trace or None, and the states seen"""
    # entries for bank 0 and 1, last bank read, beats left of the read bundle (negative for
    # a short one), its next bank, beat kinds in the window, cycles since, arrival, whether
    # the last bundle read is a longer one and started on a repeated bank, arrived bundles
    start = (0, 0, 0, 0, 0, (), 0, (WIRE_BEATS, 0, 0, False), False, False, 0)
    seen = {start: None}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        waiting0, waiting1, last, left, next_bank, window, since, arrival, longer_before, repeated, stored = state
        for freed, since_after in frees_of(window, since):
            reads = reads_of(state, dual_most, longer_least, repeats) if len(freed) < WINDOW_BEATS else [None]
            for read in reads:
                for writes, arrival_after in arrivals_of(arrival, dual_most):
                    if read is None:
                        bank, window_after, left_after, next_after, new = None, freed, left, next_bank, False
                        kind = None
                    else:
                        bank, kind, left_after, next_after, new = read
                        window_after = freed + (kind,)
                    if bank == BALANCE:
                        bank = balance_bank((waiting0, waiting1), writes, last)
                    last_after = last if bank is None else bank
                    longer_after, repeated_after = longer_before, repeated
                    if new:
                        longer_after = kind == "first"
                        repeated_after = longer_after and longer_before and bank == last
                    stored_read = stored - (1 if new else 0)
                    starts = arrival[0] == WIRE_BEATS and arrival_after[0] != WIRE_BEATS
                    if starts and stored_read + 2 > BUFFERS:
                        continue
                    waiting = (waiting0, waiting1)
                    parks = sum(1 for w in writes if w == bank or waiting[w] > 0)
                    drains = sum(1 for b in (0, 1) if b != bank and waiting[b] > 0)
                    step = (bank, kind, writes)
                    if parks > entries - waiting0 - waiting1 + drains:
                        trace = [(state, step)]
                        while seen[state] is not None:
                            state, previous = seen[state]
                            trace.append((state, previous))
                        return list(reversed(trace)), len(seen)
                    after = [waiting[b] - (1 if (b != bank and waiting[b] > 0) else 0) for b in (0, 1)]
                    for w in writes:
                        if w == bank or waiting[w] > 0:
                            after[w] += 1
                    next_state = (after[0], after[1], last_after, left_after, next_after, window_after,
                                  since_after, arrival_after, longer_after, repeated_after,
                                  stored_read + (1 if starts else 0))
                    if next_state not in seen:
                        seen[next_state] = (state, step)
                        queue.append(next_state)
    return None, len(seen)


def search_egress(entries=3, dual_most=2, longer_least=3, repeats=True):
    """Search for a held read that delays a beat that the cutter could need.

    Reads now follow the window's timing: a read lands in the window two cycles after
    it is issued, a bypassed beat one cycle after, and a stored beat is read as soon as
    the window has room. A read held in cycle t delays its beat from t + 2 to t + 3, so
    it is found costly where, in cycle t + 2, the window holds no beat, or one beat of
    the same bundle that a segment could span into the delayed one."""
    start = (0, 0, 0, 0, 0, (), None, 0, (WIRE_BEATS, 0, 0, False), False, False, 0, False, 3)
    seen = {start: None}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        (waiting0, waiting1, last, left, next_bank, window, pending, since, arrival,
         longer_before, repeated, stored, stored_next, hold_age) = state
        starved = not window or (len(window) == 1 and window[0] in ("short", "first", "middle"))
        if hold_age == 1 and starved:
            trace = [(state, None)]
            while seen[state] is not None:
                state, previous = seen[state]
                trace.append((state, previous))
            return list(reversed(trace)), len(seen)
        for freed, since_after in frees_of(window, since):
            room = len(freed) + (1 if pending is not None else 0) <= WINDOW_BEATS - 1
            for ready in ([True] if stored_next else [False, True]):
                reads = [None]
                if ready and room:
                    view = (waiting0, waiting1, last, left, next_bank, (), 0, arrival, longer_before, repeated, stored)
                    reads = [read for read in reads_of(view, dual_most, longer_least, repeats) if read] or [None]
                for read in reads:
                    for writes, arrival_after in arrivals_of(arrival, dual_most):
                        # Each way the return goes on starts from the read as issued
                        bank, kind, left_after, next_after, new = read if read else (None, None, left, next_bank, False)
                        if bank == BALANCE:
                            bank = balance_bank((waiting0, waiting1), writes, last)
                        read_bank = bank
                        starts = arrival[0] == WIRE_BEATS and arrival_after[0] != WIRE_BEATS
                        waiting = (waiting0, waiting1)
                        held = False
                        if bank is not None:
                            parks = sum(1 for w in writes if w == bank or waiting[w] > 0)
                            drains = sum(1 for b in (0, 1) if b != bank and waiting[b] > 0)
                            held = parks > entries - waiting0 - waiting1 + drains
                        if held:
                            bank, kind, left_after, next_after, new = None, None, left, next_bank, False
                        stored_read = stored - (1 if new else 0)
                        if starts and stored_read + 2 > BUFFERS:
                            continue
                        after = [waiting[b] - (1 if (b != bank and waiting[b] > 0) else 0) for b in (0, 1)]
                        for w in writes:
                            if w == bank or waiting[w] > 0:
                                after[w] += 1
                        longer_after, repeated_after = longer_before, repeated
                        if new:
                            longer_after = kind == "first"
                            repeated_after = longer_after and longer_before and bank == last
                        window_after = freed + ((pending,) if pending is not None else ())
                        pending_after = None
                        if kind is not None and bank is None:
                            window_after += (kind,)
                        elif kind is not None:
                            pending_after = kind
                        next_state = (after[0], after[1], last if bank is None else bank, left_after, next_after,
                                      window_after, pending_after, since_after, arrival_after, longer_after,
                                      repeated_after, stored_read + (1 if starts else 0), ready and held,
                                      0 if held else min(hold_age + 1, 3))
                        if next_state not in seen:
                            step = (read_bank, read[1], writes, True) if held else (bank, kind, writes, False)
                            seen[next_state] = (state, step)
                            queue.append(next_state)
    return None, len(seen)


def main():
    global WINDOW_BEATS, SHORT_READS
    parser = argparse.ArgumentParser(description="Search the return buffer's holding entries for a held read")
    parser.add_argument("--entries", type=int, default=3)
    parser.add_argument("--dual-most", type=int, default=2, help="most written beats of a bundle put in both banks")
    parser.add_argument("--longer-least", type=int, default=3,
                        help="fewest beats of a bundle read in turn from its first bank; 9 reads none")
    parser.add_argument("--no-repeats", action="store_true",
                        help="no longer bundle starts on the bank of the read before it")
    parser.add_argument("--egress", action="store_true",
                        help="follow the window's timing and look for a held read that delays a beat the cutter "
                             "could need")
    parser.add_argument("--window", type=int, default=WINDOW_BEATS, help="beats that the window holds")
    parser.add_argument("--short-reads", choices=["alternate", BALANCE], default="alternate",
                        help="bank of a short bundle's read: the one not read last, or the one that parks fewest")
    args = parser.parse_args()
    WINDOW_BEATS = args.window
    SHORT_READS = args.short_reads
    if args.egress:
        trace, states = search_egress(args.entries, args.dual_most, args.longer_least, not args.no_repeats)
        print(f"{states} states")
        if trace is None:
            print("no held read delays a beat that the cutter could need")
            return
        print("a held read delays a beat that the cutter could need; per cycle: entries for bank 0 and 1, "
              "valid beats, landing beat, then the read's bank, its beat and the banks written")
        for state, step in trace[-12:]:
            line = f"  {state[0]} {state[1]}  {' '.join(state[5]) or '-':26s} {state[6] or '-':11s}"
            if step:
                bank, kind, writes, held = step
                line += (f" read {'-' if bank is None else bank} {kind or ''}{' held back' if held else ''}, "
                         f"writes {' '.join(map(str, writes)) or '-'}")
            print(line)
        return
    trace, states = search(args.entries, args.dual_most, args.longer_least, not args.no_repeats)
    print(f"{states} states")
    if trace is None:
        print("no read is held")
        return
    print("a read is held; per cycle: entries for bank 0 and 1, window, then the read's bank and the banks written")
    for state, step in trace[-16:]:
        bank, kind, writes = step
        print(f"  {state[0]} {state[1]}  {' '.join(state[5]) or '-':32s} read {'-' if bank is None else bank} "
              f"{kind or ''}, writes {' '.join(map(str, writes)) or '-'}")


if __name__ == "__main__":
    main()
