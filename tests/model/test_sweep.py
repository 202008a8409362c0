# Matcher sweep tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from cep_group_model import RuleGroup, class_offset, match_offset
from gen_cases import (SWEEP_CLASSES, SWEEP_FILLER, SWEEP_PAYLOAD_AT, SWEEP_ROUNDS, Alphabet, span_rule,
                       sweep_payload, sweep_rule)


def group_with(rule):
    group = RuleGroup(0)
    for r, (low, high) in enumerate(SWEEP_CLASSES):
        group.write(class_offset(r), low | high << 8)
    for m in range(1, 6):
        group.write(match_offset(m), 0)
    for offset, value in rule.writes(0):
        group.write(offset, value)
    return group


class SweepTest(unittest.TestCase):

    def test_runs_land_on_their_lanes(self):
        print("sweep: each run's chosen byte lands on its lane, and free lanes are each taken once")
        rng = random.Random(1)
        for trial in range(100):
            pieces = []
            for lane in rng.sample(range(16), 16):
                run = bytes([0x41]) * rng.randrange(1, 30)
                pieces.append((run, rng.randrange(len(run)), None if trial % 2 else lane))
            payload = sweep_payload(rng, pieces)
            at = 0
            lanes = []
            for run, offset, lane in pieces:
                at = payload.index(run, at)
                lanes.append((SWEEP_PAYLOAD_AT + at + offset) % 16)
                if lane is not None:
                    self.assertEqual(lanes[-1], lane)
                if at:
                    self.assertEqual(payload[at - 1], SWEEP_FILLER)
                at += len(run)
            self.assertEqual(sorted(lanes), list(range(16)))

    def test_whole_runs_hit_and_broken_runs_miss(self):
        print("sweep: whole runs hit, and broken runs miss, always without a gap and mostly with one")
        rng = random.Random(2)
        alphabet = Alphabet(rng, SWEEP_CLASSES)
        filler = bytes([SWEEP_FILLER])
        broken_runs = 0
        broken_hits = 0
        for round_number in range(SWEEP_ROUNDS):
            for trial in range(24):
                rule = sweep_rule(rng, round_number, trial % 6, trial % 4)
                group = group_with(rule)
                for gap_length in (0, 1, 4):
                    self.assertEqual(group.event(filler + rule.run(alphabet, gap_length) + filler), 0)
                    for position in range(rule.length):
                        run = rule.run(alphabet, gap_length, broken=position)
                        hit = group.event(filler + run + filler) is not None
                        if not rule.active:
                            self.assertFalse(hit, (rule.masks, position))
                        broken_runs += 1
                        broken_hits += hit
        self.assertLess(broken_hits, broken_runs // 10)

    def test_broken_gaps_mostly_miss(self):
        print("sweep: a byte outside the gap classes mostly stops the run")
        rng = random.Random(3)
        alphabet = Alphabet(rng, SWEEP_CLASSES)
        filler = bytes([SWEEP_FILLER])
        misses = 0
        for trial in range(200):
            rule = sweep_rule(rng, 1 + trial % 2, trial % 6, trial % 4)
            group = group_with(rule)
            gap_length = rng.randrange(6, 14)
            run = rule.run(alphabet, gap_length, gap_break=rng.randrange(gap_length))
            misses += group.event(filler + run + filler) is None
        self.assertGreater(misses, 150)

    def test_span_gaps_hit_and_stop(self):
        print("sweep: span rules hit across gaps of 16 to 47 bytes, and a filler byte inside the gap stops them")
        rng = random.Random(4)
        alphabet = Alphabet(rng, SWEEP_CLASSES)
        filler = bytes([SWEEP_FILLER])
        for trial in range(66):
            rule = span_rule(rng, trial % 11)
            group = group_with(rule)
            gap_length = rng.randrange(16, 48)
            self.assertEqual(group.event(filler + rule.run(alphabet, gap_length) + filler), 0)
            run = bytearray(rule.run(alphabet, gap_length))
            run[rule.split + 1 + rng.randrange(gap_length)] = SWEEP_FILLER
            self.assertIsNone(group.event(filler + bytes(run) + filler))

if __name__ == "__main__":
    unittest.main()
