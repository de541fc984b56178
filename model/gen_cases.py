#!/usr/bin/env python3
import argparse
import hashlib
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bagley_model import (
    BANK_TOKENS,
    COUNTER_NAMES,
    NOT_FINAL,
    RECORD_SLOTS,
    SCORES_PER_FRAME,
    CachePredictor,
    Engine,
    arc_word,
    beam_register,
    decode_arc,
    decode_node,
    hash_set_of,
    node_word,
)

FLAG_DRAIN_AT_FRAME_END = 1
FLAG_ALL_HIT = 2
CASE_ORDER = (
    "workload", "three_arc", "full_bank", "alias_bignode", "records", "long_costs", "basic", "ring_wrap",
)


class ImageError(Exception):
    pass


class CaseError(Exception):
    pass


class Stream:
    def __init__(self, *labels):
        digest = hashlib.sha256("/".join(labels).encode()).digest()
        self.state = int.from_bytes(digest[:8], "little")

    # splitmix64
    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, n):
        return (self.next64() * n) >> 64

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def pick(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items


class Cursor:
    def __init__(self, address):
        self.address = address

    def take(self, count, align=1):
        self.address = -(-self.address // align) * align
        start = self.address
        self.address += count
        return start


class Image:
    def __init__(self):
        self.words = {}
        self.nodes = {}

    def place(self, address, word):
        if address in self.words:
            raise ImageError(f"word {address:#x} placed twice")
        if not 0 <= address < 1 << 24:
            raise ImageError(f"word address {address:#x} outside 24 bits")
        self.words[address] = word

    # fields are packed as they come, so that verify() sees what the memory would hold
    def add_node(self, address, first, arcs, final=NOT_FINAL):
        self.nodes[address] = (first, len(arcs))
        self.place(address, node_word(first, len(arcs), final))
        for k, arc in enumerate(arcs):
            self.place(first + k, arc_word(*arc))

    def verify(self):
        widest = 0
        for address, (first, count) in self.nodes.items():
            stored_first, stored_count, _ = decode_node(self.words[address])
            if count > 0xFFFF or stored_count != count:
                raise ImageError(f"node {address:#x}: out-degree {count} does not fit 16 bits")
            if count == 0:
                raise ImageError(f"node {address:#x} has no arcs")
            if stored_first & 1:
                raise ImageError(f"node {address:#x}: arc list starts at odd address {stored_first:#x}")
            for k in range(count):
                dest = decode_arc(self.words[first + k])[0]
                if dest not in self.nodes:
                    raise ImageError(f"arc {first + k:#x} points at {dest:#x}, which is not a node")
            widest = max(widest, count)
        return widest

    def hex_lines(self):
        lines = sorted({address >> 2 for address in self.words})
        text = []
        previous = None
        for line in lines:
            if previous is None or line != previous + 1:
                text.append(f"@{line << 2:06x}")
            text.extend(f"{self.words.get((line << 2) + k, 0):016x}" for k in range(4))
            previous = line
        return text


@dataclass
class Case:
    name: str
    image: Image
    start: int
    beam: int
    latency: int
    flags: int
    frames: list
    goals: object = None
    layout: tuple = ()
    readme: str = None
    engine: Engine = None
    results: list = field(default_factory=list)
    misses: list = field(default_factory=list)
    freed: list = field(default_factory=list)


def uniform_scores(stream, low, high):
    return [stream.between(low, high) for _ in range(SCORES_PER_FRAME)]


def build_graph(image, nodes, arcs, degree, arc_of, final_of=lambda node: NOT_FINAL):
    for node in nodes:
        out = [arc_of(node) for _ in range(degree(node))]
        image.add_node(node, arcs.take(len(out), align=2), out, final_of(node))


def word_arc(stream, dest, weight, percent):
    olabel = stream.between(1, 9999) if stream.chance(percent) else 0
    return (dest, weight, stream.below(SCORES_PER_FRAME), olabel)


# cases

def build_basic():
    stream = Stream("basic")
    image = Image()
    nodes = [0x100 + i for i in range(36)]
    finals = set(stream.pick(nodes[1:]) for _ in range(6))
    build_graph(
        image, nodes, Cursor(0x400),
        degree=lambda node: stream.between(2, 5),
        arc_of=lambda node: word_arc(stream, stream.pick(nodes[1:]), stream.between(0, 400), 30),
        final_of=lambda node: stream.between(0, 300) if node in finals else NOT_FINAL,
    )
    frames = [uniform_scores(stream, 0, 1500) for _ in range(5)]
    return Case("basic", image, nodes[0], beam_register(12, 6, 16), 20, 0, frames, goals_basic)


def goals_basic(case):
    if not any(result.best_final_node >> 31 for result in case.results):
        raise CaseError("no final token reached")


def build_workload():
    stream = Stream("workload")
    image = Image()
    start = 0
    hot = [1 + i for i in range(220)]
    arcs = Cursor(1 + len(hot))
    start_arcs = [(node, stream.between(0, 200), stream.below(SCORES_PER_FRAME), 0) for node in hot]
    image.add_node(start, arcs.take(len(start_arcs), align=2), start_arcs)
    finals = set(stream.pick(hot) for _ in range(20))
    build_graph(
        image, hot, arcs,
        degree=lambda node: stream.pick((2, 3, 3, 4, 5, 6, 7, 8)),
        arc_of=lambda node: word_arc(stream, stream.pick(hot), stream.between(0, 300), 5),
        final_of=lambda node: stream.between(0, 200) if node in finals else NOT_FINAL,
    )
    if max(image.words) >= 2048:
        raise CaseError("working set leaves the first 2048 words")
    frames = [uniform_scores(stream, 0, 1800) for _ in range(6)]
    return Case("workload", image, start, beam_register(14, 6, 63), 4, FLAG_ALL_HIT, frames, goals_workload)


def goals_workload(case):
    degrees = {count for node, (_, count) in case.image.nodes.items() if node != case.start}
    if min(degrees) < 2 or max(degrees) > 8 or 3 not in degrees:
        raise CaseError("working set out-degrees must lie in 2..8 and include 3")
    all_hit(case, first=2, low=300, high=1500)


def all_hit(case, first, low, high):
    for frame in range(first, len(case.results)):
        arcs = case.results[frame].arc_sum
        if case.misses[frame] != 0:
            raise CaseError(f"frame {frame} is not predicted all-hit")
        if not low <= arcs <= high:
            raise CaseError(f"frame {frame} expands {arcs} arcs, outside {low}..{high}")
    if len(case.results) - first < 3:
        raise CaseError("fewer than three all-hit frames")


def build_three_arc():
    stream = Stream("three_arc")
    image = Image()
    start = 0
    nodes = [1 + i for i in range(160)]
    arcs = Cursor(1 + len(nodes))
    start_arcs = [(node, stream.between(0, 200), stream.below(SCORES_PER_FRAME), 0) for node in nodes]
    image.add_node(start, arcs.take(len(start_arcs), align=2), start_arcs)
    finals = set(stream.pick(nodes) for _ in range(10))
    build_graph(
        image, nodes, arcs,
        degree=lambda node: 3,
        arc_of=lambda node: word_arc(stream, stream.pick(nodes), stream.between(0, 300), 5),
        final_of=lambda node: stream.between(0, 200) if node in finals else NOT_FINAL,
    )
    if max(image.words) >= 2048:
        raise CaseError("working set leaves the first 2048 words")
    frames = [uniform_scores(stream, 0, 1800) for _ in range(6)]
    return Case("three_arc", image, start, beam_register(16, 6, 63), 0, FLAG_ALL_HIT, frames, goals_three_arc)


def goals_three_arc(case):
    if any(count != 3 for node, (_, count) in case.image.nodes.items() if node != case.start):
        raise CaseError("a node other than the start node without exactly three arcs")
    all_hit(case, first=2, low=300, high=1500)


def build_full_bank():
    stream = Stream("full_bank")
    image = Image()
    population = list(range(3000))
    start = len(population)
    by_set = {}
    for node in population:
        by_set.setdefault(hash_set_of(node), []).append(node)

    # reserved sets hold the nodes of the victim sequence
    crowded = [nodes for nodes in by_set.values() if len(nodes) >= 3]
    first_victim, blocker, survivor = crowded[0][:3]
    reserved = {hash_set_of(first_victim)}
    singles = []
    for nodes in by_set.values():
        if hash_set_of(nodes[0]) not in reserved and len(singles) < 7:
            singles.append(nodes[0])
            reserved.add(hash_set_of(nodes[0]))
    colliding_victim, improved, low_survivor, *spares = singles
    free = [node for node in population if hash_set_of(node) not in reserved]
    stream.shuffle(free)
    fillers = free[:BANK_TOKENS - 7]
    newcomers = free[BANK_TOKENS - 7:BANK_TOKENS + 150]

    # frame 0 scores are low so that a weight sets each start arc's cost
    scores0 = uniform_scores(stream, 0, 255)
    cheap = [[i for i, score in enumerate(scores0) if score <= limit] for limit in range(256)]

    def costed(dest, cost, percent=2):
        ilabel = stream.pick(cheap[min(cost, 255)])
        olabel = stream.between(1, 9999) if stream.chance(percent) else 0
        return (dest, cost - scores0[ilabel], ilabel, olabel)

    # pushes: fillers in bins 0..30, then the worst bin in the order its victims are taken
    plan = [costed(node, stream.between(0, 3967)) for node in fillers]
    plan += [costed(node, 3975 + 8 * i) for i, node in enumerate(spares[:3])]
    plan += [costed(colliding_victim, 4010), costed(first_victim, 4020)]
    plan += [costed(blocker, 2600), costed(improved, 4030)]

    # merges, one of them improving the head of the worst bin
    entries = filler_entries(fillers)
    plan.append(costed(improved, 300))
    for node in entries[:40]:
        plan.append(costed(node, 0 if stream.chance(75) else 4095))

    # replacements: the way collision, a successor for its victim, then survivors and losers
    plan += [costed(low_survivor, 150), costed(survivor, 200), costed(colliding_victim, 250)]
    for node in newcomers[:120]:
        plan.append(costed(node, stream.between(0, 3000)))
        if stream.chance(10):
            plan.append(costed(stream.pick(entries[40:]), stream.between(0, 3000)))
    for node in newcomers[120:]:
        plan.append(costed(node, stream.between(3968, 4095)))

    arcs = Cursor(start + 2)
    image.add_node(start, arcs.take(len(plan), align=2), plan)
    build_graph(
        image, population, arcs,
        degree=lambda node: stream.between(1, 13),
        arc_of=lambda node: word_arc(stream, stream.pick(population), stream.between(0, 600), 1),
        final_of=lambda node: stream.between(0, 500) if node % 97 == 0 else NOT_FINAL,
    )
    frames = [scores0] + [uniform_scores(stream, 0, 1500) for _ in range(2)]
    return Case("full_bank", image, start, beam_register(12, 5, 63), 20, 0, frames, goals_full_bank)


# the first two fillers of a set get its ways
def filler_entries(fillers):
    taken = {}
    entries = []
    for node in fillers:
        hash_set = hash_set_of(node)
        if taken.get(hash_set, 0) < 2:
            entries.append(node)
        taken[hash_set] = taken.get(hash_set, 0) + 1
    return entries


def goals_full_bank(case):
    if not any(result.token_count == BANK_TOKENS for result in case.results):
        raise CaseError("the next bank never reaches 2048 tokens")
    totals = {name: sum(result.counters[name] for result in case.results) for name in COUNTER_NAMES}
    for name in ("replaced", "moved", "merged", "merge_dropped", "set_conflicts", "dropped_full"):
        if totals[name] == 0:
            raise CaseError(f"no {name} events")
    for event in ("way_collision", "victim_node_after_collision"):
        if case.engine.events[event] == 0:
            raise CaseError(f"no {event.replace('_', ' ')}")


def build_alias_bignode():
    stream = Stream("alias_bignode")
    image = Image()
    start, first, second, wide = 0x10, 0x20, 0x21, 0x22
    ordinary = [0x40 + i for i in range(24)]
    word_starts = [0x2000 + i for i in range(300)]
    first_arcs = 0x300

    # the second node's arcs alias the first node's line (same index, other tag)
    second_arcs = first_arcs + 2048
    arcs = Cursor(0x400)

    def plain(dest, weight_low=0, weight_high=400):
        return word_arc(stream, dest, stream.between(weight_low, weight_high), 15)

    start_out = [plain(first)] + [plain(node) for node in ordinary[:6]]
    image.add_node(start, arcs.take(len(start_out), align=2), start_out)
    image.add_node(first, first_arcs, [plain(second)] + [plain(stream.pick(ordinary)) for _ in range(2)])
    image.add_node(second, second_arcs, [plain(wide), plain(stream.pick(ordinary))])
    for node in ordinary:
        out = [plain(stream.pick(ordinary)) for _ in range(stream.between(2, 6))]
        image.add_node(node, arcs.take(len(out), align=2), out)

    # the wide node carries back-off copies: many destinations, high weights
    wide_out = [plain(stream.pick(word_starts), 600, 4095) for _ in range(1200)]
    image.add_node(wide, 0x1000, wide_out, final=stream.between(0, 200))
    tail = Cursor(0x2800)
    for node in word_starts:
        out = [plain(stream.pick(word_starts + ordinary)) for _ in range(stream.between(1, 4))]
        image.add_node(node, tail.take(len(out), align=2), out)

    frames = [uniform_scores(stream, 0, 1500) for _ in range(5)]
    layout = (first, second, first_arcs >> 2, second_arcs >> 2, wide)
    return Case("alias_bignode", image, start, beam_register(12, 6, 63), 50, 0, frames, goals_alias_bignode, layout)


def goals_alias_bignode(case):
    first, second, first_line, second_line, wide = case.layout
    lines = [result.lines for result in case.results]
    node_line = second >> 2
    if node_line != first >> 2 or first_line % 512 != second_line % 512 or first_line == second_line:
        raise CaseError("alias layout broken")
    if not (first_line in lines[1] and node_line in lines[1] and second_line not in lines[0] | lines[1]):
        raise CaseError("frame 1 must cache the first node's arcs and the node line of both")
    if first_line in lines[2] or second_line not in lines[2] or case.misses[2] is None:
        raise CaseError("frame 2 must fetch the aliasing line alone and be predictable")
    wide_first, wide_count = case.image.nodes[wide]
    if wide_count <= 1000 or not any(wide_first >> 2 in frame for frame in lines):
        raise CaseError("the wide node is never expanded")


def build_records():
    stream = Stream("records")
    image = Image()
    start, keeper, sink = 0x10, 0x11, 0x12
    words = [0x100 + i for i in range(720)]
    arcs = Cursor(0x800)

    # the keeper holds its first record through its own loop, which carries no word
    start_out = [(keeper, 5, stream.below(SCORES_PER_FRAME), 1)]
    start_out += [word_arc(stream, stream.pick(words), stream.between(0, 300), 90) for _ in range(60)]
    image.add_node(start, arcs.take(len(start_out), align=2), start_out)
    image.add_node(keeper, arcs.take(2, align=2), [(keeper, 0, 0, 0), (sink, 4000, 1, 7)])
    image.add_node(sink, arcs.take(1, align=2), [(sink, 4000, 1, 0)])
    build_graph(
        image, words, arcs,
        degree=lambda node: stream.between(2, 6),
        arc_of=lambda node: word_arc(stream, stream.pick(words), stream.between(0, 300), 90),
        final_of=lambda node: stream.between(0, 300) if node % 31 == 0 else NOT_FINAL,
    )
    frames = []
    for _ in range(4):
        scores = uniform_scores(stream, 0, 1200)
        scores[0] = 0
        frames.append(scores)
    return Case("records", image, start, beam_register(13, 6, 63), 10, FLAG_DRAIN_AT_FRAME_END, frames, goals_records)


def goals_records(case):
    written = case.engine.records.written
    if written[0][0] != 0 or any(slot == 0 for slot, _, _ in written[1:]):
        raise CaseError("slot 0 must hold the keeper's record for the whole case")
    if len(written) - 1 <= 1024:
        raise CaseError(f"only {len(written) - 1} records after the keeper's")
    keeper = 0x11
    alive = [token for _, _, token in case.engine.current.walk() if token.node == keeper]
    if not alive or alive[0].link != 0 or not alive[0].link_valid:
        raise CaseError("the keeper token lost its link")
    if not any(result.counters["wlr_dropped"] for result in case.results):
        raise CaseError("no successor dropped for want of a record slot")


def build_long_costs():
    stream = Stream("long_costs")
    image = Image()
    nodes = [0x80 + 5 * i for i in range(24)]
    finals = set(nodes[::5])
    build_graph(
        image, nodes, Cursor(0x200),
        degree=lambda node: stream.between(3, 7),
        arc_of=lambda node: word_arc(stream, stream.pick(nodes), stream.between(1000, 3000), 20),
        final_of=lambda node: stream.between(500, 4000) if node in finals else NOT_FINAL,
    )
    frames = [uniform_scores(stream, 12000, 18000) for _ in range(6)]
    return Case("long_costs", image, nodes[0], beam_register(16, 6, 63), 200, 0, frames, goals_long_costs)


def goals_long_costs(case):
    bases = [result.cost_base for result in case.results]
    if any(later <= earlier for earlier, later in zip(bases[1:], bases[2:])):
        raise CaseError("COST_BASE does not grow every frame")
    last = case.results[-1]
    if last.cost_base + (last.best_cost & 0xFFFF) <= 0xFFFF:
        raise CaseError("absolute costs stay within 16 bits")
    if case.engine.events["saturated"]:
        raise CaseError("a normalized cost saturated")


RING_WRAP_README = """Ring wrap case
==============

This case is generated by model/gen_cases.py from the reference model and must not be edited by
hand. It takes the word-link record ring through a wrap, the reuse of freed slots and the all-live
drop, and the bench compares every frame and record with the model.

Frame 0 writes a record into each of the 1,024 slots and drops the successors after them, because
every slot is then live. Most tokens keep their link through a loop arc without a word, and one
token in each group of 64 slots dies in frame 1, so the swap at its end frees one slot in every
group. Frame 1 drops every record it needs, since the ring is still full. Frame 2 allocates from
slot 0 again and takes the freed slot of each of the 16 groups before the ring is full once more.
The successors of the tokens of slots 2 and 3 die in frame 2, and the records of frame 3 reach
these two slots by a search that passes slot 1023 back to slot 0.

The host drains every record at the end of its frame, so no slot is pending when a frame starts
and only the links of the tokens decide which slots the search skips.
"""


def build_ring_wrap():
    stream = Stream("ring_wrap")
    image = Image()
    start, sink = 0x10, 0x20
    slot_nodes = [0x400 + slot for slot in range(RECORD_SLOTS)]
    dying = {64 * group + 5 for group in range(16)}
    late = {2: 0x21, 3: 0x22}
    writers = (7, 8, 9, 10)
    targets = [0x40 + i for i in range(6 * len(writers))]
    followers = [0x80 + i for i in range(len(targets))]
    arcs = Cursor(0x800)

    # senone 0 scores 0 in every frame and senone 1 never does, so a weight of 4095 on senone 1
    # lies outside the beam of 2^12 whatever the threshold index
    def word(dest):
        return (dest, 0, 0, stream.between(1, 9999))

    def loop(dest):
        return (dest, 0, 0, 0)

    def dead_end():
        return (sink, 4095, 1, 0)

    start_out = [word(node) for node in slot_nodes] + [word(node) for node in targets[:6]]
    image.add_node(start, arcs.take(len(start_out), align=2), start_out)
    image.add_node(sink, arcs.take(1, align=2), [dead_end()])
    for slot, node in enumerate(slot_nodes):
        if slot in dying:
            out = [dead_end()]
        elif slot in late:
            out = [loop(late[slot])]
        elif slot in writers:
            first = 6 * writers.index(slot)
            out = [loop(node)] + [word(target) for target in targets[first:first + 6]]
        else:
            out = [loop(node)]
        image.add_node(node, arcs.take(len(out), align=2), out)
    for node in late.values():
        image.add_node(node, arcs.take(1, align=2), [dead_end()])
    for target, follower in zip(targets, followers):
        image.add_node(target, arcs.take(1, align=2), [word(follower)])
        image.add_node(follower, arcs.take(1, align=2), [dead_end()])

    frames = []
    for _ in range(4):
        scores = uniform_scores(stream, 1, 1500)
        scores[0] = 0
        frames.append(scores)
    return Case("ring_wrap", image, start, beam_register(12, 6, 63), 4, FLAG_DRAIN_AT_FRAME_END, frames,
                goals_ring_wrap, readme=RING_WRAP_README)


def goals_ring_wrap(case):
    written = case.engine.records.written
    slots = [slot for slot, _, _ in written]
    frames = [info & 0xFFFF for _, _, info in written]
    if sorted(slots[:RECORD_SLOTS]) != list(range(RECORD_SLOTS)):
        raise CaseError("the first 1024 records leave a slot unwritten")
    steps = zip(slots, slots[1:], frames[1:])
    if not any(later < earlier and frame == frames[-1] for earlier, later, frame in steps):
        raise CaseError("the search of the last frame does not pass slot 1023")
    groups = set()
    for frame, freed in enumerate(case.freed):
        groups |= {slot >> 6 for slot, later in zip(slots, frames) if later > frame and slot in freed}
    if len(groups) != RECORD_SLOTS // 64:
        raise CaseError(f"freed slots reused in {len(groups)} groups of 16")
    if not all(result.counters["wlr_dropped"] for result in case.results):
        raise CaseError("a frame without a successor dropped for want of a record slot")


BUILDERS = {
    "workload": build_workload,
    "three_arc": build_three_arc,
    "full_bank": build_full_bank,
    "alias_bignode": build_alias_bignode,
    "records": build_records,
    "long_costs": build_long_costs,
    "basic": build_basic,
    "ring_wrap": build_ring_wrap,
}


# injected faults that the self-test must reject

def inject_odd_arc_start(case):
    word = case.image.words[case.start]
    case.image.words[case.start] = word + 1


def inject_wide_node(case):
    cursor = Cursor(0x100000)
    case.image.add_node(cursor.take(1), cursor.take(0x10000, align=2), [(case.start, 0, 0, 0)] * 0x10000)


INJECTIONS = {"odd-arc-start": inject_odd_arc_start, "wide-node": inject_wide_node}


# run and render

def run_case(case, dist_entries):
    widest = case.image.verify()
    case.engine = Engine(
        case.image.words, case.start, case.beam, dist_entries,
        drain_at_frame_end=bool(case.flags & FLAG_DRAIN_AT_FRAME_END),
    )
    predictor = CachePredictor()
    for scores in case.frames:
        live = set(case.engine.records.live_current)
        result = case.engine.run_frame(scores)
        case.results.append(result)
        case.freed.append(live - case.engine.records.live_current)
        case.misses.append(predictor.frame(result.lines))
    if not case.engine.records.written:
        raise CaseError(f"{case.name}: no word-link record written")
    try:
        case.goals(case)
    except CaseError as error:
        raise CaseError(f"{case.name}: {error}") from None
    return widest


def render(case):
    records = case.engine.records.written
    config = [len(case.frames), case.start, case.beam, case.latency, case.flags, len(records)]
    config += [0] * (16 - len(config))
    expect = []
    for result, misses in zip(case.results, case.misses):
        words = result.registers() + [0xFFFFFFFF if misses is None else misses]
        expect += words + [0] * (32 - len(words))
    files = {
        "mem.hex": case.image.hex_lines(),
        "scores.hex": [f"{score:04x}" for scores in case.frames for score in scores],
        "config.hex": [f"{word:08x}" for word in config],
        "expect.hex": [f"{word:08x}" for word in expect],
        "records.hex": [f"{word:08x}" for record in records for word in record],
    }
    if case.readme:
        files["README.rst"] = case.readme.splitlines()
    return files


def readme(dist_entries):
    return f"""Test cases
==========

Every file below this directory is generated by model/gen_cases.py from the reference model
(model/bagley_model.py) and must not be edited by hand. They are regenerated with ``make cases``
and checked against the generator with ``make check-model``. The present files were generated
with DIST_ENTRIES = {dist_entries}, so they must be regenerated whenever the core's default changes
(``make cases DIST_ENTRIES=N``).

Each case directory holds the memory image (mem.hex), the score frames (scores.hex), the run
configuration (config.hex), 32 expected register words per frame (expect.hex) and the word-link
records in write order (records.hex).

============== ===========================================================================
Case           Purpose
============== ===========================================================================
workload       all-hit frames of a cached working set, tokens of 2 to 8 arcs
three_arc      all-hit frames of three-arc tokens
full_bank      a full next bank with merges, victim moves, replacements and a way collision
alias_bignode  a cached node whose arcs alias another cached line, and a node of 1,200 arcs
records        a record kept live across more than 1,024 records, and a full record ring
long_costs     absolute costs beyond 16 bits, kept small by the cost base
basic          a short run with words and final nodes, for reset and protocol tests
============== ===========================================================================
"""


def summary(case, widest):
    print(f"{case.name}: {len(case.image.words)} words, widest node {widest} arcs, "
          f"{len(case.engine.records.written)} records, events {dict(sorted(case.engine.events.items()))}")
    for frame, (result, misses) in enumerate(zip(case.results, case.misses)):
        counters = " ".join(f"{result.counters[name]}" for name in COUNTER_NAMES)
        print(f"  frame {frame}: tokens {result.token_count} arcs {result.arc_sum} "
              f"best {result.best_cost & 0xFFFF} base {result.cost_base} "
              f"idx {result.threshold & 0x3F} L {result.threshold >> 16} "
              f"counters [{counters}] records {result.records_written} "
              f"misses {'-' if misses is None else misses}")


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the reference model.")
    parser.add_argument("--out", type=Path, help="write the cases below this directory")
    parser.add_argument("--check", type=Path, help="compare with the cases below this directory")
    parser.add_argument("--dist-entries", type=int, default=32)
    parser.add_argument("--inject", choices=sorted(INJECTIONS), help="corrupt the basic image")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    stale = []
    try:
        for name in CASE_ORDER:
            case = BUILDERS[name]()
            if args.inject and name == "basic":
                INJECTIONS[args.inject](case)
            widest = run_case(case, args.dist_entries)
            if not args.quiet:
                summary(case, widest)
            files = render(case)
            if args.out:
                directory = args.out / name
                directory.mkdir(parents=True, exist_ok=True)
                for file_name, lines in files.items():
                    (directory / file_name).write_text("".join(line + "\n" for line in lines))
            if args.check:
                for file_name, lines in files.items():
                    path = args.check / name / file_name
                    if not path.exists() or path.read_text() != "".join(line + "\n" for line in lines):
                        stale.append(str(path))
    except (ImageError, CaseError, AssertionError) as error:
        sys.exit(f"gen_cases: {error}")

    if args.out:
        (args.out / "README.rst").write_text(readme(args.dist_entries))
    if args.check:
        path = args.check / "README.rst"
        if not path.exists() or path.read_text() != readme(args.dist_entries):
            stale.append(str(path))
    if stale:
        sys.exit("gen_cases: stale or missing case files:\n  " + "\n  ".join(stale))


if __name__ == "__main__":
    main()
