# Reference model tests

import random
import unittest

import hbp_model as hm
import holding_entries as he
import lane_sim as ls
import return_sim as rs


def stream(queue_count, segments, seed, max_bytes=16, max_packet=600):
    rng = random.Random(seed)
    remaining = [0] * queue_count
    counter = 0
    result = []
    for _ in range(segments):
        queue = rng.randrange(queue_count)
        sop = remaining[queue] == 0
        if sop:
            remaining[queue] = rng.randint(1, max_packet)
        size = min(remaining[queue], rng.randint(1, max_bytes))
        remaining[queue] -= size
        data = bytes((counter + i) & 0xFF for i in range(size))
        counter += size
        result.append(hm.Segment(queue, data, sop, remaining[queue] == 0))
    return result


def segment(queue, size, sop=False, eop=False, fill=0):
    return hm.Segment(queue, bytes([fill] * size), sop, eop)


class HeaderTest(unittest.TestCase):
    def test_fields(self):
        bundle = hm.Bundle(queue=5, sequence=7, payload=bytes(240), sop=True, ends=[15, 239])
        word = hm.encode_header(bundle)
        self.assertEqual(word & 0x3F, 5)
        self.assertEqual((word >> 6) & 0xFF, 7)
        self.assertEqual((word >> 14) & 0xFF, 240)
        self.assertEqual((word >> 22) & 1, 1)
        self.assertEqual((word >> 23) & 0xF, 2)
        self.assertEqual((word >> 27) & 0xFF, 15)
        self.assertEqual((word >> 35) & 0xFF, 239)
        self.assertEqual(word >> 43, 0)

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(500):
            length = rng.randint(1, 240)
            ends = sorted(rng.sample(range(length), rng.randint(0, min(12, length))))
            bundle = hm.Bundle(rng.randrange(64), rng.randrange(256), bytes(length), rng.random() < 0.5, ends)
            header = hm.decode_header(hm.encode_header(bundle))
            self.assertEqual(header["queue"], bundle.queue)
            self.assertEqual(header["sequence"], bundle.sequence)
            self.assertEqual(header["length"], length)
            self.assertEqual(header["sop"], bundle.sop)
            self.assertEqual(header["ends"], ends)

    def test_rejects_bad_headers(self):
        good = hm.encode_header(hm.Bundle(1, 2, bytes(20), False, [4]))
        self.assertRaises(ValueError, hm.decode_header, good | 1 << 123)
        self.assertRaises(ValueError, hm.decode_header, good & ~(0xFF << 14))
        self.assertRaises(ValueError, hm.decode_header, (good & ~(0xF << 23)) | 13 << 23)
        self.assertRaises(ValueError, hm.decode_header, good | 9 << 35)
        self.assertRaises(ValueError, hm.encode_header, hm.Bundle(1, 2, bytes(241), False, []))
        self.assertRaises(ValueError, hm.encode_header, hm.Bundle(1, 2, bytes(20), False, [7, 3]))


class LayoutTest(unittest.TestCase):
    def test_beats(self):
        payload = bytes(range(240))
        bundle = hm.Bundle(9, 1, payload, False, [239])
        beats = hm.bundle_beats(bundle)
        self.assertEqual(len(beats), 8)
        self.assertEqual(beats[0] & ((1 << 128) - 1), hm.encode_header(bundle))

        # Check payload byte j sits in row j // 16 + 1
        for j in [0, 15, 16, 100, 239]:
            row = 1 + j // 16
            beat = beats[row // 2]
            bit = 128 * (row % 2) + 8 * (j % 16)
            self.assertEqual((beat >> bit) & 0xFF, payload[j])
        self.assertEqual(hm.beats_to_bundle(beats), bundle)

    def test_staging_banks(self):
        for slot in range(64):
            banks = [hm.staging_location(slot, row)[0] for row in range(16)]
            addresses = {hm.staging_location(slot, row) for row in range(16)}
            self.assertEqual(len(addresses), 16)
            for k in range(8):
                self.assertNotEqual(banks[2 * k], banks[2 * k + 1])
        self.assertEqual(hm.staging_location(5, 6), (3, 21))


class PackingTest(unittest.TestCase):
    def test_closes_at_240(self):
        packer = hm.Packer()
        closed = []
        for n in range(15):
            closed += packer.push(segment(3, 16, sop=n == 0))
        self.assertEqual([b.reason for b in closed], ["full"])
        self.assertEqual(len(closed[0].payload), 240)
        self.assertEqual(packer.open_bundle(3), None)

    def test_closes_above_224(self):
        packer = hm.Packer()
        closed = []
        for n in range(15):
            closed += packer.push(segment(0, 15, sop=n == 0))
        self.assertEqual([(b.reason, len(b.payload)) for b in closed], [("full", 225)])
        self.assertEqual(packer.open_bundle(0), None)
        packer.push(segment(0, 16))
        self.assertEqual(packer.open_bundle(0).length(), 16)

    def test_224_bytes_take_a_full_segment(self):
        packer = hm.Packer()
        for n in range(14):
            self.assertEqual(packer.push(segment(1, 16, sop=n == 0)), [])
        self.assertEqual(packer.open_bundle(1).length(), 224)
        closed = packer.push(segment(1, 16))
        self.assertEqual([(b.reason, len(b.payload)) for b in closed], [("full", 240)])

    def test_segment_must_fit(self):
        packer = hm.Packer()
        packer.push(segment(2, 16, sop=True))
        packer.add(segment(2, 214))
        self.assertRaises(AssertionError, packer.push, segment(2, 16))

    def test_end_list_full(self):
        packer = hm.Packer()
        closed = []
        for n in range(13):
            closed += packer.push(segment(2, 10, sop=True, eop=True))
        self.assertEqual([b.reason for b in closed], ["ends"])
        self.assertEqual(closed[0].ends, [9 + 10 * k for k in range(12)])
        self.assertTrue(closed[0].sop)

    def test_sequence_wraps(self):
        packer = hm.Packer()
        sequences = []
        for n in range(257 * 15):
            sequences += [b.sequence for b in packer.push(segment(1, 16, sop=n == 0))]
        self.assertEqual(sequences[:3], [0, 1, 2])
        self.assertEqual(sequences[255:257], [255, 0])

    def test_framing_errors(self):
        packer = hm.Packer()
        self.assertRaises(hm.ProtocolError, packer.push, segment(0, 4))
        packer.push(segment(0, 4, sop=True))
        self.assertRaises(hm.ProtocolError, packer.push, segment(0, 4, sop=True))
        self.assertRaises(hm.ProtocolError, packer.push, segment(0, 17))

    def test_round_trip(self):
        for seed in range(5):
            segments = stream(64, 4000, seed)
            bundles = hm.pack(segments)
            for bundle in bundles:
                self.assertLessEqual(len(bundle.payload), 240)
                self.assertEqual(hm.beats_to_bundle(hm.bundle_beats(bundle)).payload, bundle.payload)
            returned = []
            for bundle in bundles:
                returned += hm.unpack(hm.beats_to_bundle(hm.bundle_beats(bundle)), bundle.queue)
            self.assertEqual(hm.packets_of(returned), hm.packets_of(segments))

    def test_unpack_cuts(self):
        bundle = hm.Bundle(4, 0, bytes(40), False, [2, 20])
        sizes = [(len(s.data), s.sop, s.eop) for s in hm.unpack(bundle, 11)]
        self.assertEqual(sizes, [(3, False, True), (16, True, False), (2, False, True), (16, True, False),
                                 (3, False, False)])


class TimingTest(unittest.TestCase):
    def legal(self):
        commands = [hm.Command(0, True, 0), hm.Command(8, True, 1 << 17), hm.Command(32, False, 2 << 17),
                    hm.Command(40, True, 3 << 17), hm.Command(64, False, 0)]
        beats = []
        for start in [2, 10, 42]:
            beats += [(start + k, k == 7) for k in range(8)]
        return commands, beats

    def test_legal_trace(self):
        commands, beats = self.legal()
        self.assertEqual(hm.check_port(commands, beats, credits=[20, 30, 50]), [])

    def assertViolation(self, word, commands, beats, credits=None):
        errors = hm.check_port(commands, beats, credits)
        self.assertTrue(any(word in e for e in errors), errors)

    def test_each_rule_fails(self):
        commands, beats = self.legal()
        self.assertViolation("tRRD", commands + [hm.Command(66, False, 1 << 17)], beats)
        faw = [hm.Command(4 * n, False, n << 17) for n in range(5)]
        self.assertViolation("tFAW", faw, [])
        self.assertViolation("same bank", [hm.Command(0, False, 5), hm.Command(20, False, 9)], [])
        late_read = [hm.Command(0, True, 0), hm.Command(12, False, 1 << 17)]
        self.assertViolation("write-to-read", late_read, [(2 + k, k == 7) for k in range(8)])
        self.assertViolation("overlap", commands, beats + [(3, False)])
        self.assertViolation("broken", [hm.Command(0, True, 0)], [(1, False), (3, False)])
        self.assertViolation("starts", [hm.Command(0, True, 0)], [(17 + k, k == 7) for k in range(8)])
        self.assertViolation("credit", commands, beats, credits=[])


class LaneTest(unittest.TestCase):
    def test_bundles_match_packer(self):
        segments = stream(64, 6000, 7)
        lane = ls.Lane(iter(segments), keep_bundles=True, timing=ls.LaneTiming(idle_timeout=0))
        lane.run(9000)
        self.assertEqual(lane.accepted, len(segments))
        returned = []
        for _, bundle in lane.bundles:
            returned += hm.unpack(bundle, bundle.queue)
        for queue, bundle in sorted(lane.packer.open.items()):
            returned += hm.unpack(bundle.to_bundle("end"), queue)
        self.assertEqual(hm.packets_of(returned), hm.packets_of(segments))

    def test_specified_rule_meets_round_robin(self):
        for case in ["rr64_full", "rr64_reverse", "rr64_byte"]:
            result = ls.run_case(case, ls.SPECIFIED_RULE, scale=0.3)
            print(f"  {case} specified rule: {result['rate']:.1f} per 1000")
            self.assertGreaterEqual(result["rate"], 990)

    def test_search_rule_meets_round_robin(self):
        for case in ["rr64_full", "rr64_single16"]:
            result = ls.run_case(case, ls.SEARCH_RULE, scale=0.3)
            print(f"  {case} search rule: {result['rate']:.1f} per 1000")
            self.assertGreaterEqual(result["rate"], 990)

    def test_lowest_queue_rule_misses_round_robin(self):
        result = ls.run_case("rr64_full", ls.LOWEST_QUEUE_RULE, scale=0.3)
        print(f"  rr64_full lowest-queue rule: {result['rate']:.1f} per 1000")
        self.assertLess(result["rate"], 990)
        result = ls.run_case("rr64_single16", ls.CloseRule(192, 13, 4, 16, "recent"), scale=0.3)
        print(f"  rr64_single16 bytes-only rule, recent ties: {result['rate']:.1f} per 1000")
        self.assertLess(result["rate"], 990)

    def test_previous_rule_misses_short_ends(self):
        # One segment in five ends its packet in 1 to 16 bytes, from an empty start
        worst = []
        for seed in range(1, 5):
            result = ls.run_case("rr64_short_ends", ls.PREVIOUS_RULE, ls.PREVIOUS_TIMING, seed)
            print(f"  rr64_short_ends previous rule, seed {seed}: {result['rate']:.1f} per 1000, "
                  f"worst window {result['worst_window']:.0f}, closes {result['closes']}, stalls {result['stalls']}")
            worst.append(result["worst_window"])
        self.assertLess(min(worst), 990)

    def test_specified_rule_meets_short_ends(self):
        for seed in range(1, 5):
            result = ls.run_case("rr64_short_ends", ls.SPECIFIED_RULE, seed=seed)
            print(f"  rr64_short_ends specified rule, seed {seed}: {result['rate']:.1f} per 1000, "
                  f"worst window {result['worst_window']:.0f}, closes {result['closes']}, stalls {result['stalls']}")
            self.assertGreaterEqual(result["rate"], 990)
            self.assertGreaterEqual(result["worst_window"], 990)
            self.assertNotIn("no_fit", result["closes"])

    def test_specified_rule_meets_every_mix(self):
        for share, last, middle in ls.mixes():
            for seed in (1, 2):
                result = ls.run_mix(share, last, middle, ls.SPECIFIED_RULE, seed=seed)
                self.assertGreaterEqual(result["worst_window"], 990, (share, last, middle, seed, result))
                self.assertNotIn("no_fit", result["closes"])

    def test_previous_staging_misses_mixes(self):
        # Four rows per bank and slot classes in rotation let queues next to each other in
        # round robin write one bank while a drain reads it every other cycle
        worst = min(ls.run_mix(0.1, "short", "full", ls.SPECIFIED_RULE, ls.PREVIOUS_TIMING, seed)["worst_window"]
                    for seed in range(1, 5))
        print(f"  10% short ends, specified rule on the previous staging: worst window {worst:.0f}")
        self.assertLess(worst, 990)

    def test_specified_rule_meets_round_robin_over_any_queue_count(self):
        # Round robin over 2 to 64 queues from an empty start, 10,000 cycles from cycle 3,000
        worst = {}
        for kind in ("queues", "ends"):
            for queues in range(2, 65):
                result = ls.run_case(f"rr_{kind}_{queues}", ls.SPECIFIED_RULE)
                worst[kind] = min(worst.get(kind, 1000.0), result["rate"])
                self.assertGreaterEqual(result["rate"], 990, (kind, queues, result))
        print("  round robin over 2 to 64 queues: " + ", ".join(f"{k} worst {r:.1f}" for k, r in worst.items()))

    def test_spare_only_rule_misses_round_robin_over_fewer_queues(self):
        # Without the count of open bundles that could close early, the queues close in one
        # burst every round
        for kind in ("queues", "ends"):
            rates = {q: ls.run_case(f"rr_{kind}_{q}", ls.SPARE_ONLY_RULE)["rate"] for q in (40, 48, 56)}
            print(f"  {kind}, spare slots alone: " + ", ".join(f"{q} queues {r:.1f}" for q, r in rates.items()))
            for queues, rate in rates.items():
                self.assertLess(rate, 990, (kind, queues))

    def test_fewer_slots_than_queues_fail(self):
        for case in ["rr64_byte"]:
            result = ls.run_case(case, ls.SPECIFIED_RULE, ls.LaneTiming(slots=63), scale=0.3)
            print(f"  {case} with 63 slots: {result['rate']:.1f} per 1000")
            self.assertLess(result["rate"], 990)


class ReturnPathTest(unittest.TestCase):
    def test_segments_match_reference(self):
        rng = random.Random(5)
        for _ in range(300):
            length = rng.randint(1, hm.PAYLOAD_BYTES)
            ends = sorted(rng.sample(range(length), rng.randint(0, min(hm.MAX_ENDS, length))))
            bundle = hm.Bundle(0, 0, bytes(length), False, ends)
            stops = []
            for piece in hm.unpack(bundle, 0):
                stops.append((stops[-1] if stops else -1) + len(piece.data))
            self.assertEqual(rs.segment_ends(length, ends), stops)

    def test_final_beat(self):
        for length, final in [(1, 0), (16, 0), (17, 1), (48, 1), (49, 2), (224, 7), (225, 7), (240, 7)]:
            self.assertEqual(rs.final_beat(length), final, length)

    def test_one_beat_bundles_in_one_bank_idle_the_egress_under_previous_rules(self):
        counts = rs.run_reproduction(rs.PREVIOUS_RULES).counts
        print(f"  previous rules: {counts.held_reads} held reads, {counts.idle_available} idle cycles")
        self.assertEqual(counts.held_reads, 1)
        self.assertEqual(counts.costly_holds, 1)
        self.assertEqual(counts.idle_available, 1)
        self.assertEqual(counts.first_costly, (190, 19, 0, 195))
        self.assertEqual(counts.overflows + counts.wrong_beats, 0)

    def test_one_beat_bundles_keep_the_egress_busy_under_specified_rules(self):
        counts = rs.run_reproduction(rs.SPECIFIED_RULES).counts
        self.assertEqual(counts.held_reads, 0)
        self.assertEqual(counts.idle_available, 0)
        self.assertEqual(counts.overflows + counts.wrong_beats, 0)
        self.assertEqual(counts.segments, 154)

    def test_alternating_bundles_lose_an_egress_cycle_unless_short_bundles_sit_in_both_banks(self):
        for rules, held in [(rs.PREVIOUS_RULES, 2), (rs.NEIGHBOUR_RULES, 1), (rs.SPECIFIED_RULES, 0)]:
            counts = rs.run_alternating(rules).counts
            print(f"  {rules.name()}: {counts.held_reads} held reads, {counts.idle_available} idle cycles")
            self.assertEqual(counts.held_reads, held, rules)
            self.assertEqual(counts.idle_available, held, rules)
            self.assertEqual(counts.overflows + counts.wrong_beats, 0, rules)

    def test_neighbour_rule_never_reads_one_bank_three_times(self):
        for closed in (False, True):
            result = rs.check_orders("neighbour", 6, closed)
            print(f"  neighbour, 6 buffers, closed {closed}: {result['cases']} cases")
            self.assertEqual(result["cases"], 720 * 2 ** 6 * 2 ** 5 * (2 if closed else 1))
            self.assertEqual(result["triples"], 0)
            self.assertEqual(result["double_boundaries"], 0)

    def test_stale_rule_reads_one_bank_three_times(self):
        result = rs.check_orders("stale", 3)
        self.assertEqual(result["example"]["order"], [3, 2, 1])
        self.assertEqual(result["example"]["reads"], [0, 1, 1, 1, 0])
        for closed in (False, True):
            result = rs.check_orders("stale", 5, closed)
            print(f"  stale, 5 buffers, closed {closed}: {result['triples']} of {result['cases']} cases")
            self.assertGreater(result["triples"], 0)

    def test_short_search(self):
        # Seed 100041 holds back a read under the previous rules and idles the egress, and
        # seed 100007 does so with one- and two-beat bundles in both banks and two entries,
        # or three entries and a bubble at each repeat
        done, totals, worst, failing = rs.search([100007, 100041], 12000, report=lambda line: None)
        for rules, counts in totals.items():
            print(f"  {rules.name()}: {counts.held_reads} held reads, {counts.costly_holds} followed by an idle "
                  f"egress, {counts.order_runs} runs of three reads in one bank")
            self.assertEqual(counts.overflows + counts.wrong_beats, 0, rules)
            self.assertEqual(counts.idle_unexplained, 0, rules)
        self.assertGreater(totals[rs.PREVIOUS_RULES].costly_holds, 0)
        self.assertGreater(totals[rs.PREVIOUS_RULES].order_runs, 0)
        self.assertGreater(totals[rs.TWO_ENTRY_RULES].costly_holds, 0)
        self.assertGreater(totals[rs.BUBBLE_RULES].costly_holds, 0)
        self.assertEqual(totals[rs.SPECIFIED_RULES].held_reads, 0)
        self.assertEqual(totals[rs.SPECIFIED_RULES].cycle_runs, 0)


class HoldingEntryTest(unittest.TestCase):
    def test_no_wait_while_short_bundles_are_read(self):
        trace, states = he.search(entries=3, dual_most=2, longer_least=9)
        print(f"  one- and two-beat bundles read, three entries: {states} states, no read waits")
        self.assertIsNone(trace)

    def test_wait_with_two_entries(self):
        trace, _ = he.search(entries=2, dual_most=2, longer_least=9)
        self.assertIsNotNone(trace)

    def test_balanced_read_parks_fewest(self):
        # A write arriving for bank 1 parks only if bank 1 is read; an entry for bank 0
        # drains only while bank 1 is read; with nothing to tell apart, the read alternates
        self.assertEqual(he.balance_bank((0, 0), (1,), last=0), 0)
        self.assertEqual(he.balance_bank((1, 0), (), last=1), 1)
        self.assertEqual(he.balance_bank((0, 0), (0, 1), last=1), 0)


if __name__ == "__main__":
    unittest.main()
