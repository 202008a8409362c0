#!/usr/bin/env python3
# Test vector generator

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cep_group_model import (GROUP_STATUS, NUM_MATCHERS, RuleGroup, auto_offset, class_offset, mask_offset,
                             match_offset, succ_offset)
from frames import ipv4_frame, raw_frame
from vectors import Rules, Run
from yola_cep_model import (COUNTERS, CTRL, GROUP_ENABLE, GROUP_WINDOW, ID, NEW_FLOWS, PACKETS, PROTOCOL_TCP,
                            PROTOCOL_UDP, REPORTS, STATUS, Packet, set_index)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROTOCOL_ICMP = 1
PROTOCOL_GRE = 47
PROTOCOL_TEST = 253

# Byte values
DIGITS = bytes(range(0x30, 0x3A))
UPPER = bytes(range(0x41, 0x5B))
LOWER = bytes(range(0x61, 0x7B))


class Flow:
    def __init__(self, source, destination, protocol=PROTOCOL_TCP, source_port=1024, destination_port=80):
        self.source = source
        self.destination = destination
        self.protocol = protocol
        self.source_port = source_port
        self.destination_port = destination_port

    def frame(self, payload=b"", **options):
        return ipv4_frame(self.source, self.destination, self.protocol, payload,
                          source_port=self.source_port, destination_port=self.destination_port, **options)

    def key(self, source_only=False):
        return Packet(self.frame()).key(source_only)


def random_flow(rng, protocol=PROTOCOL_TCP):
    return Flow(0x0A000000 | rng.randrange(1 << 24), 0xC0A80000 | rng.randrange(1 << 16), protocol,
                rng.randrange(1024, 65536), rng.choice((80, 443, 53, 8080, rng.randrange(1, 65536))))


def random_bytes(rng, count, alphabet=None):
    if alphabet is None:
        return bytes(rng.randrange(256) for _ in range(count))
    return bytes(rng.choice(alphabet) for _ in range(count))


def setup(run, groups, enable=None):
    for g, rules in sorted(groups.items()):
        run.note("rules of group %d" % g)
        run.load(g, rules)
    if enable is None:
        enable = sum(1 << g for g in groups)
    run.enable(enable)


def report_groups(report):
    return 0 if report is None else (report >> 32) & 0xFFFF


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


# Text classes

def text_classes(rules):
    rules.byte_class(0, 0x30, 0x39)
    rules.byte_class(1, 0x41, 0x5A)
    rules.byte_class(2, 0x61, 0x7A)
    rules.byte_class(3, 0xA5, 0xA5)
    rules.byte_class(4, 0x5A, 0x5A)
    rules.byte_class(5, 0x00, 0x1F)
    rules.byte_class(6, 0xF0, 0xFF)
    rules.byte_class(7, 0x20, 0x20)
    return rules


DIGIT, UPPER_CLASS, LOWER_CLASS, HEX_A5, HEX_5A, CONTROL, HIGH, SPACE = (1 << r for r in range(8))


def single_step(rules, a, events):
    """Automaton a completes on any packet whose event is in events."""
    return rules.automaton(a, 0x01, 0x02, {(e, 0): 0x02 for e in events})


def load_rules():
    """Return the workload rules, which report on about a quarter of the packets."""
    groups = {}

    # Match A5 5A or three digits
    rules = text_classes(Rules())
    rules.matcher(0, [HEX_A5, HEX_5A])
    rules.matcher(1, [DIGIT, DIGIT, DIGIT])
    single_step(rules, 0, [0])
    single_step(rules, 1, [1])
    rules.automaton(2, 0x01, 0x04, {(0, 0): 0x02, (1, 1): 0x04})
    rules.automaton(3, 0x00, 0x00, {})
    groups[0] = rules

    # Match a word and a digit
    rules = text_classes(Rules())
    rules.matcher(0, [UPPER_CLASS, LOWER_CLASS, DIGIT], gap=(1, LOWER_CLASS))
    rules.matcher(1, [CONTROL, CONTROL, HIGH])
    single_step(rules, 0, [0, 1])
    rules.automaton(1, 0x01, 0x80, {(0, 0): 0x10, (1, 4): 0x80})
    single_step(rules, 2, [1])
    rules.automaton(3, 0x00, 0x00, {})
    groups[1] = rules

    # Match spaced letters or high bytes
    rules = text_classes(Rules())
    rules.matcher(0, [UPPER_CLASS | LOWER_CLASS, SPACE, UPPER_CLASS | LOWER_CLASS])
    rules.matcher(1, [HIGH, HIGH, HIGH])
    rules.off(2)
    rules.matcher(3, [HEX_5A, HEX_A5])
    single_step(rules, 0, [0])
    single_step(rules, 1, [3])
    rules.automaton(2, 0x03, 0x04, {(1, 0): 0x02, (1, 1): 0x04})
    rules.automaton(3, 0x01, 0x02, {(0, 0): 0x02, (1, 0): 0x02})
    groups[2] = rules

    # Match a digit, spaces and A5
    rules = text_classes(Rules())
    rules.matcher(0, [DIGIT, HEX_A5], gap=(0, SPACE))
    rules.matcher(1, [CONTROL, DIGIT])
    single_step(rules, 0, [0])
    rules.automaton(1, 0x01, 0x02, {})
    single_step(rules, 2, [1])
    rules.automaton(3, 0x01, 0x08, {(0, 0): 0x02, (0, 1): 0x04, (0, 2): 0x08, (1, 0): 0x02})
    groups[3] = rules
    return groups


TRIGGERS = [b"\xa5\x5a", b"314", b"Qabc7", b"\x01\x02\xf5", b"ab cd", b"\xfa\xfb\xfc", b"\x5a\xa5", b"9  \xa5",
            b"\x1f4"]


def workload_payload(rng, size, share=0.25):
    """Random payload that carries one trigger with the given probability."""
    payload = bytearray(random_bytes(rng, size, bytes(range(0x21, 0x30)) + bytes(range(0x80, 0xA0))))
    if rng.random() < share:
        trigger = rng.choice(TRIGGERS)
        at = rng.randrange(size - len(trigger) + 1)
        payload[at:at + len(trigger)] = trigger
    return bytes(payload)


def fill_payload(rng, size):
    """Random payload bytes that no workload rule can match."""
    return random_bytes(rng, size, bytes(range(0x21, 0x30)) + bytes(range(0x80, 0xA0)))


def distinct_flows(rng, count, protocol=PROTOCOL_TCP):
    flows = []
    keys = set()
    while len(flows) < count:
        flow = random_flow(rng, protocol)
        key = flow.key()
        if key not in keys:
            keys.add(key)
            flows.append(flow)
    return flows


# Runs

def run_workload():
    run = Run("workload", "64-byte TCP frames back to back, each opening a new flow, all groups enabled", 101)
    rng = run.random
    setup(run, load_rules())
    run.wait()
    run.mark("workload_start")
    for flow in distinct_flows(rng, 1000):
        run.send(flow.frame(workload_payload(rng, 10), identification=rng.randrange(1 << 16)))
    run.mark("workload_end")
    run.counters()
    return run


def run_same_flow():
    run = Run("same_flow", "64-byte TCP frames back to back on one flow", 102)
    rng = run.random

    # Map events to single bytes
    groups = {}
    for g in range(4):
        rules = Rules()
        for r, value in enumerate(b"EFGHefgh"):
            rules.byte_class(r, value, value)
        for m in range(4):
            rules.matcher(m, [1 << ((m + g) % 8)])
        rules.off(4)
        rules.off(5)
        groups[g] = rules

    # Count event sequences
    rules = groups[0]
    rules.automaton(0, 0x01, 0x04, {(0, 0): 0x02, (1, 1): 0x04})
    rules.automaton(1, 0x01, 0x08, {(2, 0): 0x02, (2, 1): 0x04, (2, 2): 0x08})
    rules.automaton(2, 0x01, 0x04, {(0, 0): 0x02, (0, 1): 0x02, (1, 1): 0x02, (2, 1): 0x02, (3, 1): 0x04})
    rules.automaton(3, 0x01, 0x80, {(1, s): 1 << (s + 1) for s in range(7)})

    # Find pairs in the upper states
    rules = groups[1]
    rules.automaton(0, 0x01, 0x04, {(1, 0): 0x02, (0, 1): 0x04})
    rules.automaton(1, 0x10, 0x80, {(2, 4): 0x20, (2, 5): 0x40, (3, 6): 0x80})
    rules.automaton(2, 0x01, 0x02, {(3, 0): 0x02})
    rules.automaton(3, 0x00, 0x00, {})

    # Find longer sequences
    for g in (2, 3):
        rules = groups[g]
        rules.automaton(0, 0x01, 0x10, {(0, 0): 0x02, (1, 1): 0x04, (2, 2): 0x08, (3, 3): 0x10})
        rules.automaton(1, 0x01, 0x02, {(3, 0): 0x02})
        rules.automaton(2, 0x01, 0x20, {(e, s): 1 << (s + 1) for e in range(4) for s in range(5)})
        rules.automaton(3, 0x01, 0x06, {(0, 0): 0x02, (2, 0): 0x04})
    setup(run, groups)

    run.wait()
    flow = Flow(0x0A0B0C0D, 0xC0A80101, PROTOCOL_TCP, 40000, 443)
    filler = b"0123456789"
    run.mark("same_flow_start")
    for i in range(500):
        payload = bytearray(rng.choice(filler) for _ in range(10))
        for _ in range(rng.choice((0, 1, 1, 1, 2))):
            payload[rng.randrange(10)] = rng.choice(b"EFGHefgh")
        run.send(flow.frame(bytes(payload), identification=i))
    run.mark("same_flow_end")
    run.counters()
    return run


def always_rules():
    """Rules that report every packet with payload in automaton 0."""
    rules = Rules().byte_class(0, 0x00, 0xFF)
    rules.matcher(0, [0x01])
    for m in range(1, NUM_MATCHERS):
        rules.off(m)
    single_step(rules, 0, [0])
    rules.automaton(1, 0x01, 0x04, {(0, 0): 0x02, (0, 1): 0x04})
    rules.automaton(2, 0x01, 0x08, {(0, 0): 0x02, (0, 1): 0x04, (0, 2): 0x08})
    rules.automaton(3, 0x00, 0x00, {})
    return rules


def run_latency():
    run = Run("latency", "isolated packets that each give a report, the queue empty", 103)
    rng = run.random
    setup(run, {0: always_rules(), 1: always_rules()}, enable=0x3)
    run.wait()
    run.mark("latency_start")
    for i in range(50):
        if i < 40:
            size = 64
        else:
            size = rng.choice((48, 80, 128, 200))
        flow = random_flow(rng, PROTOCOL_UDP)
        run.idle(40)
        report = run.send(flow.frame(fill_payload(rng, size - 42), identification=i))
        expect(report is not None, "latency packet without a report")
    run.idle(40)
    run.mark("latency_end")
    run.counters()
    return run


def run_eighth():
    run = Run("eighth", "one 64-byte frame every 8 cycles with groups 2 and 3 disabled, then idle", 104)
    rng = run.random
    groups = load_rules()
    setup(run, {0: groups[0], 1: groups[1]})
    run.wait()
    run.mark("eighth_start")
    for flow in distinct_flows(rng, 400):
        run.send(flow.frame(workload_payload(rng, 10), identification=rng.randrange(1 << 16)))
        run.idle(4)
    run.mark("eighth_end")
    run.wait()
    run.mark("idle_start")
    run.idle(2000)
    run.mark("idle_end")
    run.counters()
    return run


def keys_in_set(rng, target, count, source_only=False, exclude=()):
    flows = []
    seen = set(exclude)
    while len(flows) < count:
        flow = random_flow(rng)
        key = flow.key(source_only)
        if key in seen or set_index(key) != target:
            continue
        seen.add(key)
        flows.append(flow)
    return flows


def run_flows():
    run = Run("flows", "flows that share one set: ages, victims and flow indices", 105)
    rng = run.random
    setup(run, {0: always_rules()}, enable=0x1)
    run.wait()
    run.read(ID)

    def packet(flow, payload=True):
        report = run.send(flow.frame(fill_payload(rng, 12) if payload else b""))
        if payload:
            expect(report is not None, "flows packet without a report")
            return report >> 48 & 0x7FF
        return None

    # Fill one set and replace its oldest way
    first = rng.randrange(512)
    second = (first + 1 + rng.randrange(511)) % 512
    five = keys_in_set(rng, first, 13)
    run.mark("five_flows")
    indices = [packet(flow) for flow in five[:5]]
    expect(indices == [first << 2 | w for w in (0, 1, 2, 3, 0)], "five flows took ways %s" % indices)
    run.counters()

    # Fill a second set twice
    run.mark("eight_flows")
    eight = keys_in_set(rng, second, 8)
    indices = [packet(flow) for flow in eight]
    expect(indices == [second << 2 | w for w in (0, 1, 2, 3, 0, 1, 2, 3)], "eight flows took ways %s" % indices)
    run.counters()

    # Hit the resident flows
    run.mark("hits")
    for flow in five[1:5] + eight[4:]:
        packet(flow)
    for flow in reversed(five[1:5]):
        packet(flow)
    run.counters()

    # Miss in the first set
    run.mark("misses")
    indices = [packet(flow) for flow in five[5:9]]
    expect(indices == [first << 2 | w for w in (1, 2, 3, 0)], "second round took ways %s" % indices)
    for flow in five[:9]:
        packet(flow)

    # Open flows without payload
    run.mark("empty_packets")
    for flow in five[9:13]:
        packet(flow, payload=False)
        packet(flow)
        packet(flow)
    run.counters()

    # Mix hits and misses
    run.mark("mixed")
    pool = five + eight + keys_in_set(rng, first, 4, exclude=[f.key() for f in five])
    pool += [random_flow(rng) for _ in range(12)]
    for _ in range(200):
        packet(rng.choice(pool), payload=rng.random() < 0.9)
    run.counters()

    # Key on the source alone
    run.mark("source_only")
    run.write(CTRL, 1)
    run.read(CTRL)
    sources = keys_in_set(rng, first, 6, source_only=True)
    for flow in sources:
        for _ in range(2):
            variant = Flow(flow.source, rng.randrange(1 << 32), rng.choice((PROTOCOL_TCP, PROTOCOL_UDP, 50)),
                           rng.randrange(65536), rng.randrange(65536))
            packet(variant)
    for _ in range(60):
        packet(rng.choice(pool + sources))
    run.wait()
    run.write(CTRL, 0)
    for _ in range(60):
        packet(rng.choice(pool + sources))
    run.counters()

    # Walk the automata on flows of every bank
    run.mark("state_banks")
    flow_state(run)
    run.counters()

    # Complete automata from START on new flows
    run.mark("start_mask")
    start_mask(run)
    run.counters()
    return run


# Flow state

STATE_BYTES = b"abcdefgh"
STATE_FILLER = b"."


def state_rules(rng, g):
    """Matcher m fits one letter, rotated by group, and each event moves the automata along a random permutation."""
    rules = Rules()
    for r, value in enumerate(STATE_BYTES):
        rules.byte_class(r, value, value)
    for m in range(NUM_MATCHERS):
        rules.matcher(m, [1 << ((m + g) % NUM_MATCHERS)])
    for a in range(4):
        successors = {}
        for e in range(NUM_MATCHERS):
            order = list(range(8))
            rng.shuffle(order)
            for s in range(8):
                if rng.random() < 0.8:
                    successors[(e, s)] = 1 << order[s]
        rules.automaton(a, 0xFF, 0x00, successors)
    return rules


def start_and_accept(rng):
    """Return an AUTO value with one start state and three accept states."""
    accept = 0
    while bin(accept).count("1") < 3:
        accept |= 1 << rng.randrange(8)
    return 1 << rng.randrange(8) | accept << 8


def flow_state(run):
    """Fill sets of both parities so that every state bank holds flows, then walk them.

    Each flow gets a series of packets with chosen events, so that a state bit
    kept wrong in any bank or automaton changes a later report. The start and
    accept states change twice, so that every state is entered.
    """
    rng = run.random
    run.wait()
    setup(run, {g: state_rules(rng, g) for g in range(4)}, enable=0xF)

    # Pick empty sets of both parities
    table = run.engine.table
    sets = []
    for parity in (0, 1):
        free = [s for s in range(parity, 512, 2) if all(key is None for key in table.keys[s])]
        sets += rng.sample(free, 3)
    flows = []
    for target in sets:
        flows += keys_in_set(rng, target, 4)

    def payload(event):
        data = bytearray(STATE_FILLER * rng.randrange(6, 20))
        if event is not None:
            data[rng.randrange(len(data))] = STATE_BYTES[event]
            if rng.random() < 0.3:
                data[rng.randrange(len(data))] = rng.choice(STATE_BYTES)
        return bytes(data)

    # Move the start and accept states, then walk every flow four times
    for phase in range(3):
        run.wait()
        for g in range(4):
            for a in range(4):
                run.write(GROUP_WINDOW + 0x200 * g + auto_offset(a), start_and_accept(rng))
        if phase == 0:
            for flow in flows:
                run.send(flow.frame(payload(rng.randrange(NUM_MATCHERS))))
        for _ in range(4):
            rng.shuffle(flows)
            for flow in flows:
                event = rng.randrange(NUM_MATCHERS) if rng.random() < 0.85 else None
                run.send(flow.frame(payload(event), identification=rng.randrange(1 << 16)))


def start_rules(g):
    """Automaton a follows event (a + g) mod NUM_MATCHERS, so that every event completes one in some group.

    Automata 0, 2 and 3 reach ACCEPT in one step from a START bit, in the low
    half, from the high half and across the halves. Automaton 1 needs a
    stored state as well and completes on the second step.
    """
    rules = Rules()
    for r, value in enumerate(STATE_BYTES[:NUM_MATCHERS]):
        rules.byte_class(r, value, value)
    for m in range(NUM_MATCHERS):
        rules.matcher(m, [1 << m])
    shapes = [(0x01, 0x02, {0: 0x02}),
              (0x01, 0x04, {0: 0x02, 1: 0x04}),
              (0x81, 0x40, {0: 0x02, 7: 0x40}),
              (0x10, 0x01, {4: 0x01})]
    for a, (start, accept, steps) in enumerate(shapes):
        event = (a + g) % NUM_MATCHERS
        rules.automaton(a, start, accept, {(event, state): mask for state, mask in steps.items()})
    return rules


def start_mask(run):
    """Give new flows a first packet whose event takes START to an accept state.

    Half of the new flows take the ways of flows that have stored state, so a
    fresh packet that started from the stored state could change a report.
    """
    rng = run.random
    run.wait()
    setup(run, {g: start_rules(g) for g in range(4)}, enable=0xF)

    def payload(event):
        data = bytearray(STATE_FILLER * rng.randrange(4, 14))
        if event is not None:
            data[rng.randrange(len(data))] = STATE_BYTES[event]
        return bytes(data)

    # Leave state in the ways of two sets
    table = run.engine.table
    free = [s for s in range(512) if all(key is None for key in table.keys[s])]
    sets = rng.sample(free, 2)
    old = keys_in_set(rng, sets[0], 4) + keys_in_set(rng, sets[1], 4)
    for flow in old:
        for _ in range(2):
            run.send(flow.frame(payload(rng.randrange(NUM_MATCHERS))))

    # Open flows on the old ways and on empty ones
    new = keys_in_set(rng, sets[0], 4) + keys_in_set(rng, sets[1], 4) + distinct_flows(rng, 8)
    for n, flow in enumerate(new):
        report = run.send(flow.frame(payload(n % NUM_MATCHERS)))
        expect(report is not None, "a new flow's first packet did not complete from START")

    # Follow with a second event, then with none
    for flow in new:
        run.send(flow.frame(payload(rng.randrange(NUM_MATCHERS))))
        run.send(flow.frame(payload(None)))

    # Open flows without an event first
    for flow in distinct_flows(rng, 5):
        run.send(flow.frame(payload(None)))
        report = run.send(flow.frame(payload(rng.randrange(NUM_MATCHERS))))
        expect(report is not None, "a flow's first event did not complete from START")


# Payload boundaries

MARKER = b"\xd1\xd2\xd3\xd4"
PAYLOAD_FILL = bytes(range(0x20, 0x7F))


def marker_rules():
    """Group 0 finds the whole marker, 1 its first byte, 2 its last, 3 its middle pair."""
    patterns = {0: [0x01, 0x02, 0x04, 0x08], 1: [0x01], 2: [0x08], 3: [0x02, 0x04]}
    groups = {}
    for g, masks in patterns.items():
        rules = Rules()
        for r, value in enumerate(MARKER):
            rules.byte_class(r, value, value)
        rules.matcher(0, masks)
        for m in range(1, NUM_MATCHERS):
            rules.off(m)
        single_step(rules, 0, [0])
        for a in range(1, 4):
            rules.automaton(a, 0x00, 0x00, {})
        groups[g] = rules
    return groups


def marker_vector(payload_part):
    """Return the match vector expected from the payload's part of the marker."""
    vector = 0
    text = bytes(payload_part)
    if MARKER in text:
        vector |= 0x0001
    if MARKER[0:1] in text:
        vector |= 0x0010
    if MARKER[3:4] in text:
        vector |= 0x0100
    if MARKER[1:3] in text:
        vector |= 0x1000
    return vector


PAYLOAD_KINDS = [
    ("tcp", dict(protocol=PROTOCOL_TCP)),
    ("tcp_options", dict(protocol=PROTOCOL_TCP, tcp_offset=8)),
    ("tcp_full_options", dict(protocol=PROTOCOL_TCP, tcp_offset=15)),
    ("tcp_ihl7", dict(protocol=PROTOCOL_TCP, ihl=7)),
    ("tcp_ihl6_options", dict(protocol=PROTOCOL_TCP, ihl=6, tcp_offset=11)),
    ("udp", dict(protocol=PROTOCOL_UDP)),
    ("udp_ihl8", dict(protocol=PROTOCOL_UDP, ihl=8)),
    ("icmp", dict(protocol=PROTOCOL_ICMP)),
    ("gre_ihl6", dict(protocol=PROTOCOL_GRE, ihl=6)),
    ("other_ihl15", dict(protocol=PROTOCOL_TEST, ihl=15)),
]


def header_length(options):
    ihl = options.get("ihl", 5)
    protocol = options["protocol"]
    transport = {PROTOCOL_TCP: 4 * options.get("tcp_offset", 5), PROTOCOL_UDP: 8}.get(protocol, 0)
    return 14 + 4 * ihl + transport


def run_payload():
    run = Run("payload", "markers in headers, payload, padding and beyond the frame", 106)
    rng = run.random
    run.junk = True
    setup(run, marker_rules())
    run.wait()

    def send(flow, kind, payload, place=None, length=None, total_length=None, pad=60, expected=None):
        options = dict(kind)
        protocol = options.pop("protocol")
        flow.protocol = protocol
        data = bytearray(flow.frame(payload, length=length, total_length=total_length, pad=pad,
                                    identification=rng.randrange(1 << 16), **options))
        if place is not None:
            data[place:place + 4] = MARKER[:len(data) - place]
        report = run.send(bytes(data))
        if expected is not None:
            vector = report_groups(report)
            expect(vector == expected, "payload case %s: vector %04x, expected %04x" % (
                kind, vector, expected))
        return report

    for name, kind in PAYLOAD_KINDS:
        run.mark("payload_" + name)
        flow = random_flow(rng)
        start = header_length(kind)
        ihl = kind.get("ihl", 5)

        # Place the marker inside the payload
        for at in (0, 1, 5, 12):
            payload = bytearray(random_bytes(rng, 16, PAYLOAD_FILL))
            payload[at:at + 4] = MARKER
            send(flow, kind, bytes(payload), expected=0x1111)
        send(flow, kind, MARKER, expected=0x1111)

        # Cross the payload start
        for inside in range(4):
            payload = random_bytes(rng, 12, PAYLOAD_FILL)
            send(flow, kind, payload, place=start - 4 + inside,
                 expected=marker_vector(MARKER[4 - inside:]))

        # Cross the payload end
        for inside in range(4):
            payload = random_bytes(rng, 12, PAYLOAD_FILL)
            end = start + len(payload)
            send(flow, kind, payload, place=end - inside, pad=end + 20,
                 expected=marker_vector(MARKER[:inside]))

        # Hide it in the padding
        payload = random_bytes(rng, 6, PAYLOAD_FILL)
        send(flow, kind, payload, place=start + 10, pad=start + 40, expected=0)

        # Cut the payload short
        send(flow, kind, random_bytes(rng, 30, PAYLOAD_FILL), place=start + 8,
             total_length=start - 14 + 8, expected=0)
        send(flow, kind, random_bytes(rng, 30, PAYLOAD_FILL), place=start + 6,
             total_length=start - 14 + 8, expected=marker_vector(MARKER[:2]))

        # Extend past the frame
        payload = bytearray(random_bytes(rng, 20, PAYLOAD_FILL))
        payload[16:20] = MARKER
        send(flow, kind, bytes(payload), total_length=start - 14 + 200, expected=0x1111)

        # Send packets without payload
        send(flow, kind, b"", place=start, pad=start + 16, expected=0)
        send(flow, kind, random_bytes(rng, 10, PAYLOAD_FILL), place=start + 2,
             total_length=max(20, start - 14 - 2), expected=0)

        # Put it in header fields
        header_flow = Flow(int.from_bytes(MARKER, "big"), int.from_bytes(MARKER, "big"), protocol=kind["protocol"],
                           source_port=0xD1D2, destination_port=0xD3D4)
        send(header_flow, kind, random_bytes(rng, 8, PAYLOAD_FILL), expected=0)
        if ihl > 5:
            send(flow, kind, random_bytes(rng, 8, PAYLOAD_FILL), place=34, expected=0)
            send(flow, kind, random_bytes(rng, 8, PAYLOAD_FILL), place=14 + 4 * ihl - 4, expected=0)
        if kind["protocol"] == PROTOCOL_TCP and kind.get("tcp_offset", 5) > 5:
            send(flow, kind, random_bytes(rng, 8, PAYLOAD_FILL), place=start - 4, expected=0)
            send(flow, kind, random_bytes(rng, 8, PAYLOAD_FILL), place=14 + 4 * ihl + 20, expected=0)
        send(flow, kind, random_bytes(rng, 8, PAYLOAD_FILL), place=0, expected=0)
        send(flow, kind, random_bytes(rng, 8, PAYLOAD_FILL), place=6, expected=0)

    # Put it past pkt_tkeep
    run.mark("payload_beyond_frame")
    run.wait()
    flow = random_flow(rng)
    for size in range(56, 64):
        data = flow.frame(random_bytes(rng, size - 54, PAYLOAD_FILL), length=size)
        report = run.send(data, tail=MARKER * 4)
        expect(report is None, "a marker after the frame's end gave a report")
    run.counters()
    return run


def run_stalls():
    run = Run("stalls", "random and held-low rpt_tready, queue overflow and recovery, counters cleared one by one", 107)
    rng = run.random
    setup(run, {0: always_rules(), 2: always_rules()}, enable=0x5)
    run.wait()

    def traffic(count, share):
        for _ in range(count):
            if rng.random() < 0.03:
                run.send(raw_frame(rng.choice((42, 60, 64)), rng.choice((0x86DD, 0x0806))))
                continue
            flow = random_flow(rng, rng.choice((PROTOCOL_TCP, PROTOCOL_UDP)))
            payload = fill_payload(rng, 10) if rng.random() < share else b""
            run.send(flow.frame(payload))

    def clear_each(order):
        """Clear the counters one at a time, reading all five after each write."""
        run.counters()
        for address in order:
            run.write(address, rng.randrange(1 << 32))
            for other in COUNTERS:
                run.read(other)

    # Stall at random
    run.mark("random_ready")
    run.ready("r")
    traffic(300, 0.9)
    run.wait()
    run.counters()

    # Overflow the report queue
    run.mark("queue_overflow")
    run.ready("0")
    traffic(600, 0.95)
    run.idle(64)
    run.mark("queue_release")
    run.ready("1")
    run.wait()
    expect(run.drops > 0, "no report was dropped")
    expect(all(run.engine.counters[address] for address in COUNTERS), "a counter is still zero")
    clear_each(COUNTERS)

    # Stall in short bursts
    run.mark("after_overflow")
    traffic(100, 0.8)
    run.wait()
    for _ in range(4):
        run.ready("0")
        traffic(rng.randrange(20, 60), 0.9)
        run.idle(64)
        run.ready("r")
        traffic(rng.randrange(10, 40), 0.9)
        run.wait()
    run.ready("1")
    clear_each(tuple(reversed(COUNTERS)))
    return run


# Gap matches

LETTER_A, LETTER_B, LETTER_C, LOWER_GAP, DIGIT_GAP, LETTER_D = (1 << r for r in range(6))
GAP_FILL = b"."


def gap_rules():
    rules = Rules()
    for r, (low, high) in enumerate([(0x41, 0x41), (0x42, 0x42), (0x43, 0x43), (0x61, 0x7A), (0x30, 0x39),
                                     (0x44, 0x44)]):
        rules.byte_class(r, low, high)
    rules.matcher(0, [LETTER_A, LETTER_B, LETTER_C], gap=(0, LOWER_GAP))
    rules.matcher(1, [LETTER_D, LETTER_D, LETTER_B, LETTER_C], gap=(1, LOWER_GAP | DIGIT_GAP))
    rules.matcher(2, [LETTER_C, LETTER_A], gap=(1, LOWER_GAP))
    rules.registers[match_offset(3)] = 2 | 0 << 4 | 0 << 8 | LOWER_GAP << 16
    rules.registers[mask_offset(3, 0)] = LETTER_B | LETTER_D << 8
    rules.matcher(4, [LETTER_D, LETTER_A], gap=(0, LOWER_GAP | LETTER_D))
    rules.matcher(5, [LETTER_A, LETTER_B, LETTER_C, LETTER_D] * 3, gap=(5, DIGIT_GAP))
    single_step(rules, 0, [0])
    single_step(rules, 1, [1])
    single_step(rules, 2, [2])
    rules.automaton(3, 0x01, 0x0E, {(3, 0): 0x02, (4, 0): 0x04, (5, 0): 0x08})
    return rules


def random_rules(rng, alphabet, matchers=NUM_MATCHERS):
    """Return random rules over an alphabet.

    Earlier matchers get longer patterns, so that later event numbers occur too.
    """
    rules = Rules()
    for r in range(8):
        low = rng.randrange(len(alphabet))
        high = min(len(alphabet) - 1, low + rng.choice((0, 0, 1, 2, 3)))
        rules.byte_class(r, alphabet[low], alphabet[high])
    for m in range(NUM_MATCHERS):
        if m >= matchers or rng.random() < 0.1:
            rules.off(m)
            continue
        longest = max(1, 8 - 2 * m)
        length = rng.randrange(max(1, longest - 3), longest + 1)
        if rng.random() < 0.1:
            length = 12
        masks = []
        for _ in range(length):
            mask = 1 << rng.randrange(8)
            if rng.random() < 0.4:
                mask |= 1 << rng.randrange(8)
            masks.append(mask)
        gap = None
        if rng.random() < 0.7 and length > 1:
            gap = (rng.randrange(length - 1), rng.randrange(1, 256))
        elif rng.random() < 0.3:
            gap = (rng.randrange(length - 1, 16), rng.randrange(256))
        rules.matcher(m, masks, gap)
        if gap is not None and gap[0] >= length - 1 and rng.random() < 0.5:
            rules.registers[match_offset(m)] &= ~0x100
    events = rules.events()
    for a in range(4):
        states = 8 if rng.random() < 0.4 else 4
        start = 1 << rng.randrange(states) | (1 if rng.random() < 0.7 else 0)
        accept = 1 << rng.randrange(states)
        if rng.random() < 0.3:
            accept |= 1 << rng.randrange(states)
        successors = {}
        for e in events:
            for s in range(states):
                if rng.random() < 0.5:
                    successors[(e, s)] = 1 << rng.randrange(states)
                    if rng.random() < 0.3:
                        successors[(e, s)] |= 1 << rng.randrange(states)
        rules.automaton(a, start, accept, successors)
    return rules


def balanced_rules(rng, alphabet, payload_sizes, matchers=NUM_MATCHERS, attempts=40):
    """Return the random rules, of several draws, whose rarest event is the most common.

    No event counts as one more event, and draws that report on too few or
    too many sample packets lose.
    """
    samples = [random_bytes(rng, rng.choice(payload_sizes), alphabet) for _ in range(80)]
    best = None
    for _ in range(attempts):
        rules = random_rules(rng, alphabet, matchers)
        group = RuleGroup(0)
        for offset, value in rules.writes():
            group.write(offset, value)
        counts = collections.Counter(group.event(payload) for payload in samples)
        score = min(counts.get(e, 0) for e in rules.events() + [None])

        # Penalize too few or many reports
        matched = sum(bool(group.process(payload, n % 4, n < 4)) for n, payload in enumerate(samples))
        if not 0.15 <= matched / len(samples) <= 0.6:
            score -= len(samples)
        if best is None or score > best[0]:
            best = (score, rules)
    return best[1]


# Matcher sweep

SWEEP_CLASSES = [(0x41, 0x44), (0x45, 0x48), (0x49, 0x4C), (0x4D, 0x50), (0x61, 0x64), (0x65, 0x68), (0x30, 0x33),
                 (0x43, 0x46)]
SWEEP_FILLER = 0x2E
SWEEP_PAYLOAD_AT = 34
SWEEP_ROUNDS = 5


class Alphabet:
    """Bytes sorted by their class bits, to build runs that fit or miss a rule."""

    def __init__(self, rng, classes):
        self.rng = rng
        self.bits = [0] * 256
        for r, (low, high) in enumerate(classes):
            for b in range(low, high + 1):
                self.bits[b] |= 1 << r
        self.classed = [b for b in range(256) if self.bits[b]]

    def fitting(self, mask, avoid=0):
        choices = [b for b in self.classed if self.bits[b] & mask and not self.bits[b] & avoid]
        if not choices:
            choices = [b for b in self.classed if self.bits[b] & mask]
        return self.rng.choice(choices)

    def missing(self, mask):
        """Return a byte that has classes but none of the mask, else the filler."""
        choices = [b for b in self.classed if not self.bits[b] & mask]
        return self.rng.choice(choices) if choices else SWEEP_FILLER


class SweepRule:
    """One matcher's rule, with masks set beyond its length too."""

    def __init__(self, rng, length, gap_position, gap_enable):
        self.masks = [self.random_mask(rng) for _ in range(12)]
        self.length = length
        self.gap_position = gap_position
        self.gap_enable = gap_enable
        self.gap_mask = self.random_mask(rng)
        self.active = gap_enable and gap_position + 1 < length
        self.split = gap_position if self.active else length - 1

    @staticmethod
    def random_mask(rng):
        mask = 1 << rng.randrange(8)
        if rng.random() < 0.3:
            mask |= 1 << rng.randrange(8)
        return mask

    def writes(self, m):
        words = []
        for word in range(3):
            value = 0
            for lane in range(4):
                value |= self.masks[4 * word + lane] << (8 * lane)
            words.append((mask_offset(m, word), value))
        match = self.length | self.gap_position << 4 | int(self.gap_enable) << 8 | self.gap_mask << 16
        words.append((match_offset(m), match))
        return words

    def run(self, alphabet, gap_length, broken=None, gap_break=None):
        """Return the bytes of one run, with a position or a gap byte broken on request."""
        body = [alphabet.fitting(mask) for mask in self.masks[:self.length]]
        if broken is not None:
            body[broken] = alphabet.missing(self.masks[broken])
        gap = []
        if self.active:
            gap = [alphabet.fitting(self.gap_mask, self.masks[self.split + 1]) for _ in range(gap_length)]
            if gap_break is not None:
                gap[gap_break] = alphabet.missing(self.gap_mask)
        return bytes(body[:self.split + 1] + gap + body[self.split + 1:])

    def offset(self, position, gap_length):
        """Return the offset in a run of a position."""
        if self.active and position > self.split:
            return position + gap_length
        return position


def sweep_rule(rng, round_number, slot, group):
    """Round 0 uses all twelve positions, then a gap early, a gap in the middle, anything, and two positions."""
    if round_number == SWEEP_ROUNDS - 1:
        return SweepRule(rng, 2, 0, True)
    if round_number == 0:
        enable = rng.random() < 0.5
        return SweepRule(rng, 12, rng.randrange(11, 16) if enable else rng.randrange(16), enable)
    if round_number == 1:
        return SweepRule(rng, 12, (group + slot) % 3, True)
    if round_number == 2:
        position = 3 + (group + 2 * slot) % 5
        return SweepRule(rng, rng.randrange(position + 2, 13), position, True)
    length = rng.randrange(1, 13)
    if length > 1 and rng.random() < 0.6:
        return SweepRule(rng, length, rng.randrange(length - 1), True)
    return SweepRule(rng, length, rng.randrange(max(0, length - 1), 16), rng.random() < 0.5)


def sweep_payload(rng, pieces):
    """Join runs with filler so that a chosen offset of each lands on a chosen lane.

    pieces holds (run, offset, lane), where a lane of None takes the unused
    lane that needs the least filler. Runs are kept apart by at least one
    filler byte, which fits no position and no gap. The frame ends in the
    beat of the last run, at the fourth beat or later, because a beat after
    a complete run would find the run again from the carried partial runs.
    """
    payload = bytearray()
    unused = set(range(16))
    for run, offset, lane in pieces:
        here = (SWEEP_PAYLOAD_AT + len(payload) + offset) % 16
        least = 1 if payload else 0
        if lane is None:
            lane = min(unused, key=lambda choice: (choice - here - least) % 16)
        unused.discard(lane)
        pad = (lane - here) % 16
        if pad < least:
            pad += 16
        payload += bytes([SWEEP_FILLER]) * pad + run
    while (SWEEP_PAYLOAD_AT + len(payload) - 1) // 16 < 3:
        payload[:0] = bytes([SWEEP_FILLER]) * 16
    last_lane = (SWEEP_PAYLOAD_AT + len(payload) - 1) % 16
    payload += bytes([SWEEP_FILLER]) * rng.randrange(16 - last_lane)
    return bytes(payload)


def sweep_packets(rng, alphabet, rule):
    """Return payloads that hit the rule once at every lane, and near misses at every lane."""
    payloads = []
    gaps = (0, 1, 2, 3, 5, 9, 17)

    # Hit once from every lane
    for lane in range(16):
        gap_length = rng.choice(gaps)
        payloads.append(sweep_payload(rng, [(rule.run(alphabet, gap_length), 0, lane)]))

    # End a beat at every position after the split and inside the gap
    if rule.active:
        for position in range(rule.split, rule.length - 1):
            gap_length = rng.choice(gaps)
            run = rule.run(alphabet, gap_length)
            payloads.append(sweep_payload(rng, [(run, rule.offset(position, gap_length), 15)]))
        for _ in range(3):
            gap_length = rng.randrange(2, 20)
            run = rule.run(alphabet, gap_length)
            payloads.append(sweep_payload(rng, [(run, rule.split + 1 + rng.randrange(gap_length), 15)]))

    # Break each position, from every lane
    for position in range(rule.length):
        pieces = [(rule.run(alphabet, rng.randrange(5), broken=position), 0, None) for _ in range(16)]
        payloads.append(sweep_payload(rng, pieces))

    # Break the gap at varied places
    if rule.active:
        for _ in range(2):
            pieces = []
            for _ in range(16):
                gap_length = rng.randrange(6, 14)
                broken = rng.randrange(gap_length)
                run = rule.run(alphabet, gap_length, gap_break=broken)
                pieces.append((run, rule.split + 1 + broken, None))
            payloads.append(sweep_payload(rng, pieces))
    return payloads


def gap_pairs(rng, alphabet, rule):
    """Return payloads that put the head and the tail of a two-position rule on every pair of lanes.

    A pair inside one beat meets in the tree of one beat, and a sample of
    pairs across the beat boundary continues a carried run.
    """
    payloads = []
    for head in range(16):
        for tail in range(head + 1, 16):
            payloads.append(sweep_payload(rng, [(rule.run(alphabet, tail - head - 1), 0, head)]))
    for _ in range(24):
        head = rng.randrange(16)
        tail = rng.randrange(16)
        payloads.append(sweep_payload(rng, [(rule.run(alphabet, 15 - head + tail), 0, head)]))
    return payloads


def sweep_flows(rng, source, destination):
    """Return six flows of the test protocol, which has no L4 header."""
    return [Flow(source | rng.randrange(1 << 16), destination | rng.randrange(256), PROTOCOL_TEST) for _ in range(6)]


def slot_rounds(run, name, rounds):
    """Yield each matcher slot, the last first, with each of its rounds, at a named point and with the engine idle."""
    for slot in reversed(range(NUM_MATCHERS)):
        for round_number in range(rounds):
            run.mark("%s_slot%d_round%d" % (name, slot, round_number))
            run.wait()
            yield slot, round_number


def matcher_sweep(run):
    """Test every matcher of every group with rules of all lengths and gap places.

    Automaton a completes when bit a of the event number plus one is set, so
    each group's nibble of a report names its event. The slots are swept
    from the last down to 0 with the slots below the one under test off, so
    the slot under test decides the event whenever it hits. Each group gets
    a rule of its own, except in the last round, where all four share one.
    """
    rng = run.random
    alphabet = Alphabet(rng, SWEEP_CLASSES)

    # Load the classes, turn every matcher off and name the events
    run.wait()
    for g in range(4):
        base = GROUP_WINDOW + 0x200 * g
        for r, (low, high) in enumerate(SWEEP_CLASSES):
            run.write(base + class_offset(r), low | high << 8)
        for m in range(NUM_MATCHERS):
            run.write(base + match_offset(m), 0)
        for a in range(4):
            run.write(base + auto_offset(a), 0x0201)
            for e in range(NUM_MATCHERS):
                run.write(base + succ_offset(a, e, False), 0x02 if (e + 1) >> a & 1 else 0x00)

    # Load one rule a group into the slot under test and send its packets
    flows = sweep_flows(rng, 0x0A200000, 0xC0A80300)
    for slot, round_number in slot_rounds(run, "sweep", SWEEP_ROUNDS):
        shared = round_number == SWEEP_ROUNDS - 1
        if shared:
            rules = [sweep_rule(rng, round_number, slot, 0)] * 4
        else:
            rules = [sweep_rule(rng, round_number, slot, g) for g in range(4)]
        for g, rule in enumerate(rules):
            for offset, value in rule.writes(slot):
                run.write(GROUP_WINDOW + 0x200 * g + offset, value)
        payloads = []
        for rule in rules[:1] if shared else rules:
            payloads += sweep_packets(rng, alphabet, rule)
        if shared:
            payloads += gap_pairs(rng, alphabet, rules[0])
        for payload in payloads:
            flow = rng.choice(flows)
            run.send(flow.frame(payload, identification=rng.randrange(1 << 16), pad=0))


# Gap bytes fit class 6 alone, which no position of a span rule uses
SPAN_GAP_CLASS = 1 << 6
SPAN_ROUNDS = 3


def span_rule(rng, gap_position):
    """Return a rule with an active gap whose bytes can never fit a position."""
    rule = SweepRule(rng, rng.randrange(gap_position + 2, 13), gap_position, True)
    rule.masks = [1 << rng.randrange(6) for _ in range(12)]
    rule.gap_mask = SPAN_GAP_CLASS
    return rule


def span_packets(rng, alphabet, rule):
    """Return payloads whose gap fills the rest of the head's beat and at least one whole beat more."""
    payloads = []
    for lane in range(16):
        gap_length = 31 - lane + rng.randrange(17)
        payloads.append(sweep_payload(rng, [(rule.run(alphabet, gap_length), rule.split, lane)]))

    # Break the gap inside its whole beat
    for _ in range(4):
        lane = rng.randrange(16)
        gap_length = 31 - lane + rng.randrange(17)
        broken = 15 - lane + rng.randrange(16)
        run = rule.run(alphabet, gap_length, gap_break=broken)
        payloads.append(sweep_payload(rng, [(run, rule.split, lane)]))
    return payloads


def gap_span_sweep(run):
    """Test every matcher with gaps that span whole beats, from every gap position.

    The automata and classes stay as the matcher sweep left them. Every
    matcher is turned off first, so the slot under test decides the event.
    """
    rng = run.random
    alphabet = Alphabet(rng, SWEEP_CLASSES)

    # Turn every matcher off
    run.wait()
    for g in range(4):
        for m in range(NUM_MATCHERS):
            run.write(GROUP_WINDOW + 0x200 * g + match_offset(m), 0)

    # Place each gap position in each slot
    flows = sweep_flows(rng, 0x0A300000, 0xC0A80400)
    for slot, round_number in slot_rounds(run, "span", SPAN_ROUNDS):
        rules = [span_rule(rng, (4 * round_number + g) % 11) for g in range(4)]
        for g, rule in enumerate(rules):
            for offset, value in rule.writes(slot):
                run.write(GROUP_WINDOW + 0x200 * g + offset, value)
        for rule in rules:
            for payload in span_packets(rng, alphabet, rule):
                run.send(rng.choice(flows).frame(payload, identification=rng.randrange(1 << 16), pad=0))


GAP_ALPHABET = b"ABCDabcdxyz019."


def run_gaps():
    run = Run("gaps", "gap matches across the beat boundary at every lane, and random gap rules", 108)
    rng = run.random
    groups = {0: gap_rules()}
    for g in (1, 2, 3):
        groups[g] = balanced_rules(rng, GAP_ALPHABET, (4, 10, 16, 30, 50, 90), matchers=6 if g == 1 else 4)
    setup(run, groups)
    run.wait()

    def frame_with(text, lane, protocol=PROTOCOL_TEST):
        """Return a frame whose payload holds text from a given lane on."""
        flow = Flow(0x0A010000 | rng.randrange(1 << 16), 0xC0A80202, protocol)
        start = 34 if protocol == PROTOCOL_TEST else 42
        position = start + (lane - start) % 16 + 16 * rng.randrange(2)
        payload = GAP_FILL * (position - start) + text + GAP_FILL * rng.randrange(1, 20)
        return flow.frame(payload, identification=rng.randrange(1 << 16))

    # Cross beats from every lane
    run.mark("gap_every_lane")
    for lane in range(16):
        for gap in list(range(0, 15)) + [15, 16, 17, 31, 40]:
            text = b"A" + random_bytes(rng, gap, LOWER) + b"BC"
            report = run.send(frame_with(text, lane, rng.choice((PROTOCOL_TEST, PROTOCOL_UDP))))
            expect(report_groups(report) & 0xF == 0x1, "gap case lane %d gap %d missed" % (lane, gap))

    # Break the gap
    run.mark("gap_broken")
    for lane in range(16):
        for gap in (1, 5, 11, 14, 20):
            letters = bytearray(random_bytes(rng, gap, LOWER))
            letters[rng.randrange(gap)] = ord(".")
            text = b"A" + bytes(letters) + b"BC"
            report = run.send(frame_with(text, lane))
            expect(report_groups(report) & 0x1 == 0, "broken gap matched")
            text = b"A" + random_bytes(rng, gap, LOWER) + b"B.C"
            run.send(frame_with(text, lane))

    # Try the other matchers
    run.mark("gap_other_matchers")
    for lane in range(16):
        for text in (b"DD" + random_bytes(rng, rng.randrange(0, 24), LOWER + DIGITS) + b"BC",
                     b"C" + random_bytes(rng, rng.randrange(0, 3), LOWER) + b"A",
                     b"B" + random_bytes(rng, rng.randrange(0, 3), LOWER) + b"D",
                     b"D" + random_bytes(rng, rng.randrange(0, 12), LOWER + b"D") + b"A",
                     b"ABCDAB" + random_bytes(rng, rng.randrange(0, 20), DIGITS) + b"CDABCD",
                     b"ABCDAB" + random_bytes(rng, rng.randrange(0, 20), DIGITS) + b"CDABC"):
            run.send(frame_with(text, lane, rng.choice((PROTOCOL_TEST, PROTOCOL_UDP))))

    # Send random payloads
    run.mark("gap_random")
    flows = [random_flow(rng, rng.choice((PROTOCOL_TCP, PROTOCOL_UDP, PROTOCOL_TEST))) for _ in range(40)]
    for _ in range(400):
        flow = rng.choice(flows)
        payload = random_bytes(rng, rng.choice((4, 10, 16, 30, 50, 90)), GAP_ALPHABET)
        run.send(flow.frame(payload, identification=rng.randrange(1 << 16)))
    run.counters()

    # Sweep every matcher
    matcher_sweep(run)
    run.counters()

    # Span whole beats with gaps
    gap_span_sweep(run)
    run.counters()
    return run


def run_short():
    run = Run("short", "long frames followed by 1-, 2- and 3-beat frames, and frames under 38 bytes", 109)
    rng = run.random
    run.junk = True
    groups = {0: always_rules()}
    rules = text_classes(Rules())
    rules.matcher(0, [DIGIT])
    rules.matcher(1, [UPPER_CLASS])
    for m in range(2, NUM_MATCHERS):
        rules.off(m)
    single_step(rules, 0, [0])
    rules.automaton(1, 0x01, 0x04, {(0, 0): 0x02, (1, 1): 0x04, (0, 1): 0x02})
    rules.automaton(2, 0x01, 0x08, {(1, 0): 0x02, (1, 1): 0x04, (1, 2): 0x08, (0, 2): 0x04})
    rules.automaton(3, 0x00, 0x00, {})
    groups[1] = rules
    setup(run, groups)
    run.wait()

    same = Flow(0x0A00FF01, 0xC0A80505, PROTOCOL_UDP, 5000, 53)
    other = [random_flow(rng, protocol) for protocol in (PROTOCOL_UDP, PROTOCOL_UDP, PROTOCOL_TEST, PROTOCOL_TEST,
                                                            PROTOCOL_TCP, PROTOCOL_TCP)]

    def short_ipv4(flow, size):
        """Return an IPv4 frame of 38 to 48 bytes whose payload fills the frame."""
        header = {PROTOCOL_UDP: 42, PROTOCOL_TCP: 54}.get(flow.protocol, 34)
        payload = random_bytes(rng, max(0, size - header), DIGITS + UPPER + b".")

        # End a TCP packet before its header when the data offset byte is missing
        total_length = 20 if flow.protocol == PROTOCOL_TCP and size < 47 else None
        return flow.frame(payload, length=size, pad=0, total_length=total_length)

    def tiny(size):
        kind = rng.choice(("ipv4", "raw"))
        if kind == "ipv4":
            return same.frame(b"", length=size, pad=0)
        return raw_frame(size, rng.choice((0x0800, 0x86DD, 0x0806)))

    # Follow long frames with short
    run.mark("short_after_long")
    for _ in range(240):
        long_size = rng.choice((64, 65, 96, 128, 200, 600))
        flow = same if rng.random() < 0.5 else rng.choice(other)
        data = flow.frame(random_bytes(rng, long_size - 42, DIGITS + UPPER + b"."), length=long_size)
        run.send(data)
        beats = rng.choice((1, 2, 3, 3, 3))
        if beats == 1:
            run.send(tiny(rng.randrange(1, 17)))
        elif beats == 2:
            run.send(tiny(rng.randrange(17, 33)))
        else:
            size = rng.randrange(33, 49)
            target = same if rng.random() < 0.5 else rng.choice(other)
            run.send(short_ipv4(target, size) if size >= 38 else tiny(size))
    run.counters()

    # Send runs of short frames
    run.mark("short_runs")
    for i in range(200):
        size = rng.choice((38, 40, 42, 44, 47, 48, 48, 33, 20, 8))
        flow = same if i % 3 else rng.choice(other)
        run.send(short_ipv4(flow, size) if size >= 38 else tiny(size))
    run.counters()

    # Idle between beats
    run.mark("short_gaps")
    for i in range(60):
        size = rng.choice((40, 48, 64, 100))
        flow = same if i % 2 else rng.choice(other)
        if size <= 48:
            data = short_ipv4(flow, size)
        else:
            data = flow.frame(random_bytes(rng, size - 42, DIGITS + UPPER), length=size)
        run.send(data, gaps={b: rng.choice((0, 1, 2, 5)) for b in range(1, (size + 15) // 16)})
        if rng.random() < 0.3:
            run.idle(rng.randrange(1, 6))

    # Idle before each of the first four beats of frames of one to five beats
    run.mark("short_beat_gaps")

    def sized(size):
        flow = same if rng.random() < 0.5 else rng.choice(other)
        if size < 38:
            return tiny(size)
        if size <= 48:
            return short_ipv4(flow, size)
        return flow.frame(random_bytes(rng, size - 42, DIGITS + UPPER), length=size)

    for count in range(1, 6):
        for beat in range(min(count, 4)):
            for idle in (1, 2, 3, 4, 5, 6, 9):
                run.send(sized(rng.randrange(16 * count - 15, 16 * count + 1)), gaps={beat: idle})
    for _ in range(40):
        count = rng.randrange(1, 6)
        gaps = {b: rng.randrange(1, 7) for b in range(count) if rng.random() < 0.5}
        run.send(sized(rng.randrange(16 * count - 15, 16 * count + 1)), gaps=gaps)

    # Send frames that are not IPv4
    run.mark("not_ipv4")
    for i in range(40):
        choice = i % 4
        if choice == 0:
            data = raw_frame(rng.choice((42, 60, 64, 100)), 0x0806)
        elif choice == 1:
            data = same.frame(random_bytes(rng, 20, DIGITS), version=6)
        elif choice == 2:
            data = bytearray(same.frame(random_bytes(rng, 20, DIGITS)))
            data[14] = 0x40 | rng.randrange(5)
            data = bytes(data)
        else:
            data = same.frame(random_bytes(rng, 20, DIGITS), ethertype=0x0801)
        report = run.send(data)
        expect(report is None, "non-IPv4 frame gave a report")
        run.send(same.frame(random_bytes(rng, 20, DIGITS)))
    run.counters()

    # Pause for 40 cycles before the third beat
    run.mark("short_third_beat_pause")
    pause = {2: 40}
    for i in range(8):
        size = rng.choice((38, 44, 48, 64, 100, 200))
        flow = same if i % 2 else rng.choice(other)
        if size <= 48:
            data = short_ipv4(flow, size)
        else:
            data = flow.frame(random_bytes(rng, size - 42, UPPER + b"."), length=size)
        run.send(data, gaps=pause)
    run.counters()

    # Drop a 36-byte frame of a new flow, then open the flow
    opened = run.engine.counters[NEW_FLOWS]
    fresh = random_flow(rng, PROTOCOL_UDP)
    run.send(fresh.frame(b"", length=36, pad=0), gaps=pause)
    run.counters()
    report = run.send(fresh.frame(random_bytes(rng, 22, UPPER + b"."), length=64), gaps=pause)
    expect(report is not None, "the flow after the dropped frame gave no report")
    for _ in range(3):
        run.send(same.frame(random_bytes(rng, 22, UPPER + b"."), length=64), gaps=pause)
    run.counters()
    expect(run.engine.counters[NEW_FLOWS] == opened + 1, "the 36-byte frame was looked up")
    return run


def run_random():
    run = Run("random", "random rules and random IPv4 traffic, key mask on and off", 110)
    rng = run.random
    run.junk = True
    alphabet = b"\x00\x01\x7f\x80\xffABCDEFabcdef0123 ."
    groups = {g: balanced_rules(rng, alphabet, (10, 30, 60, 100), matchers=6 if g < 2 else 4) for g in range(4)}
    setup(run, groups)
    run.wait()

    # Read back rules and holes
    run.read(ID)
    for offset, value in groups[1].writes()[::4]:
        run.read(GROUP_WINDOW + 0x200 + offset)
    for address in (0x024, 0x7FC, GROUP_WINDOW + 0x0D0, GROUP_WINDOW + 0x0D4, GROUP_WINDOW + match_offset(6),
                    GROUP_WINDOW + 0x600 + succ_offset(3, 7, True), GROUP_WINDOW + 0x200 + class_offset(7) + 0x20):
        run.read(address)
    run.write(GROUP_WINDOW + match_offset(7), 0x3)
    run.write(GROUP_WINDOW + succ_offset(0, 6, False), 0xFF)
    run.read(GROUP_WINDOW + match_offset(7))
    run.read(GROUP_WINDOW + succ_offset(0, 6, False))
    run.write(0x000, 0x12345678)
    run.read(0x000)

    flows = [random_flow(rng, rng.choice((PROTOCOL_TCP, PROTOCOL_TCP, PROTOCOL_UDP, PROTOCOL_ICMP, PROTOCOL_GRE)))
             for _ in range(120)]
    shared_sources = [flow.source for flow in flows[:10]]
    for flow in flows[60:90]:
        flow.source = rng.choice(shared_sources)

    def traffic(count):
        for _ in range(count):
            roll = rng.random()
            if roll < 0.04:
                run.send(raw_frame(rng.randrange(1, 120), rng.choice((0x86DD, 0x0806, 0x0800))))
                continue
            flow = rng.choice(flows)
            size = rng.choice((38, 47, 48, 60, 64, 64, 64, 64, 80, 100, 128, 200))
            options = {}
            if rng.random() < 0.15:
                options["ihl"] = rng.randrange(6, 16)
            if flow.protocol == PROTOCOL_TCP and rng.random() < 0.2:
                options["tcp_offset"] = rng.randrange(5, 16)
            data = bytearray(flow.frame(random_bytes(rng, size, alphabet), length=size, **options))
            if rng.random() < 0.1:
                total = rng.randrange(20, size + 40)
                data[16:18] = total.to_bytes(2, "big")
            data = bytes(data)
            if flow.protocol == PROTOCOL_TCP and len(data) <= 14 + 4 * options.get("ihl", 5) + 12:
                data = bytearray(data)
                data[16:18] = (4 * options.get("ihl", 5)).to_bytes(2, "big")
                data = bytes(data)
            gaps = None
            if rng.random() < 0.15:
                gaps = {b: rng.randrange(1, 4) for b in range(1, (size + 15) // 16) if rng.random() < 0.4}
            run.send(data, gaps=gaps)
            if rng.random() < 0.05:
                run.idle(rng.randrange(1, 30))

    # Use the full key
    run.mark("random_full_key")
    traffic(400)
    run.counters()

    # Key on the source alone
    run.mark("random_source_only")
    run.quiet()
    run.write(CTRL, 1)
    traffic(300)
    run.counters()

    # Reload group 3 while disabled
    run.mark("random_new_rules")
    run.write(CTRL, 0)
    run.enable(0x7)
    groups[3] = balanced_rules(rng, alphabet, (10, 30, 60, 100), matchers=5)
    run.load(3, groups[3])
    traffic(200)
    run.counters()
    run.write(PACKETS, 0)
    run.write(NEW_FLOWS, 0)
    run.write(REPORTS, 0)

    # Restart a clear
    run.mark("random_clear_restart")
    run.write(GROUP_ENABLE, 0xF)
    run.read(STATUS)
    run.idle(1000)
    run.write(GROUP_ENABLE, 0x7)
    run.write(GROUP_ENABLE, 0xF)
    run.idle(1500)
    run.read(STATUS)
    run.read(GROUP_WINDOW + 0x600 + GROUP_STATUS)
    run.idle(800)
    run.wait()
    run.read(STATUS)
    run.read(GROUP_ENABLE)
    for g in range(4):
        run.read(GROUP_WINDOW + 0x200 * g + GROUP_STATUS)
        for offset, value in groups[g].writes()[g::9]:
            run.read(GROUP_WINDOW + 0x200 * g + offset)
    traffic(250)
    run.counters()
    return run


RUNS = [run_workload, run_same_flow, run_latency, run_eighth, run_flows, run_payload, run_stalls, run_gaps,
        run_short, run_random]


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases.")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("runs", nargs="*", help="run names, all when none is given")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for build in RUNS:
        name = build.__name__[len("run_"):]
        if arguments.runs and name not in arguments.runs:
            continue
        run = build()
        path = run.save(arguments.output)
        print("gen_cases: %-10s %5d frames %5d reports %4d dropped, about %6d cycles, %s" % (
            run.name, run.frames, run.reports, run.drops, run.cycles, os.path.relpath(path, REPOSITORY)))


if __name__ == "__main__":
    main()
