# Holding entries of the return buffer

import argparse
from collections import deque

WIRE_BEATS = 8


# Each cycle has at most one read of the unpacker and one arriving beat. The read
# takes its macro, each macro that is not read writes its oldest waiting entry, and
# an arriving beat waits in an entry when its macro is read or has an entry waiting.
# A read must wait when both entries and the arriving beat are for its macro. The
# reads are any sequence that the first-macro rule allows, so the search covers
# every order of returns and every bundle length at once.
def successors(state, max_repeats):
    """Every next state, with the read and the arrival that lead to it"""
    entries, reads, arrival = state
    last_macro, run, repeat_macro, repeats = reads
    position, next_macro, left = arrival

    # Arrivals: a bundle takes eight cycles on the wire and writes its first beats in turn
    arrivals = []
    if position == WIRE_BEATS:
        arrivals.append((None, (WIRE_BEATS, 0, 0)))
        for first in (0, 1):
            for more in range(WIRE_BEATS):
                arrivals.append((first, (1, 1 - first, more)))
    elif left > 0:
        after = (position + 1, 1 - next_macro, left - 1) if position + 1 < WIRE_BEATS else (WIRE_BEATS, 0, 0)
        arrivals.append((next_macro, after))
    else:
        after = (position + 1, next_macro, 0) if position + 1 < WIRE_BEATS else (WIRE_BEATS, 0, 0)
        arrivals.append((None, after))

    # Reads: at most two of one macro in a row, and at most max_repeats repeats of one macro in a row
    choices = [(None, reads)]
    for macro in (0, 1):
        if macro != last_macro:
            choices.append((macro, (macro, 1, repeat_macro, repeats)))
        elif run < 2:
            count = repeats + 1 if repeat_macro == macro else 1
            if count <= max_repeats:
                choices.append((macro, (macro, 2, macro, count)))

    for read, next_reads in choices:
        for beat, next_arrival in arrivals:
            if read is not None and beat == read and entries.count(read) == 2:
                yield (read, beat), None
                continue
            kept = list(entries)
            for macro in (0, 1):
                if read != macro and macro in kept:
                    kept.remove(macro)
            if beat is not None and (beat == read or beat in entries):
                kept.append(beat)
            if len(kept) > 2:
                raise AssertionError(f"entries overflow after {entries}, read {read}, beat {beat}")
            yield (read, beat), (tuple(kept), next_reads, next_arrival)


def search(max_repeats):
    """Breadth-first search for a read that must wait; returns its trace or None, and the states seen"""
    start = ((), (None, 0, None, 0), (WIRE_BEATS, 0, 0))
    seen = {start: None}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        for step, after in successors(state, max_repeats):
            if after is None:
                trace = [step]
                while seen[state] is not None:
                    state, previous = seen[state]
                    trace.append(previous)
                return list(reversed(trace)), len(seen)
            if after not in seen:
                seen[after] = (state, step)
                queue.append(after)
    return None, len(seen)


def main():
    parser = argparse.ArgumentParser(description="Search the holding entries for a read that must wait")
    parser.add_argument("--max-repeats", type=int, default=1,
                        help="most repeats of one macro in a row along the read order")
    args = parser.parse_args()
    trace, states = search(args.max_repeats)
    print(f"{states} states")
    if trace is None:
        print("no read waits")
        return
    print("a read waits; (read macro, arriving macro) per cycle:")
    print(" ".join(f"({'-' if r is None else r},{'-' if a is None else a})" for r, a in trace))


if __name__ == "__main__":
    main()
