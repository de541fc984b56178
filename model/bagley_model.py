from collections import Counter, deque
from dataclasses import dataclass

MAX_COST = 0xFFFF
NOT_FINAL = 0xFFF
BINS = 32
BANK_TOKENS = 2048
HASH_SETS = 1024
RECORD_SLOTS = 1024
SCORES_PER_FRAME = 4096
CACHE_INDEXES = 512

COUNTER_NAMES = (
    "pruned",
    "merged",
    "merge_dropped",
    "pushed",
    "replaced",
    "dropped_full",
    "set_conflicts",
    "moved",
    "wlr_dropped",
)


# word formats

def node_word(first, count, final=NOT_FINAL):
    return (first & 0xFFFFFF) | (count & 0xFFFF) << 24 | (final & 0xFFF) << 40


def arc_word(dest, weight, ilabel, olabel=0):
    return (dest & 0xFFFFFF) | (weight & 0xFFF) << 24 | (ilabel & 0xFFF) << 36 | (olabel & 0xFFFF) << 48


def decode_node(word):
    return word & 0xFFFFFF, (word >> 24) & 0xFFFF, (word >> 40) & 0xFFF


def decode_arc(word):
    return word & 0xFFFFFF, (word >> 24) & 0xFFF, (word >> 36) & 0xFFF, (word >> 48) & 0xFFFF


def beam_register(shift, decay, threshold_init):
    return (shift & 0x1F) | (decay & 0xF) << 5 | (threshold_init & 0x3F) << 9


def hash_set_of(node):
    return (node & 0x3FF) ^ ((node >> 10) & 0x3FF)


def link_field(link, valid):
    return (link & 0x3FF) << 16 | int(valid) << 26


@dataclass(slots=True)
class Token:
    node: int
    cost: int
    link: int
    link_valid: bool
    next: int = 0
    has_entry: bool = False
    way: int = 0


@dataclass(slots=True)
class Entry:
    tag: int
    index: int
    key: int


@dataclass(slots=True)
class Best:
    node: int
    cost: int
    link: int
    link_valid: bool


@dataclass
class FrameResult:
    token_count: int
    best_node: int
    best_cost: int
    cost_base: int
    threshold: int
    arc_sum: int
    best_final_node: int
    best_final_cost: int
    counters: dict
    frame_count: int
    dist_share: int
    records_written: int
    lines: set

    def registers(self):
        return [
            self.token_count,
            self.best_node,
            self.best_cost,
            self.cost_base,
            self.threshold,
            self.arc_sum,
            self.best_final_node,
            self.best_final_cost,
            *(self.counters[name] for name in COUNTER_NAMES),
            self.frame_count,
            self.dist_share,
            self.records_written,
        ]


class Bank:
    def __init__(self):
        self.tokens = [None] * BANK_TOKENS
        self.head = [0] * BINS
        self.count = [0] * BINS
        self.total = 0

    def insert(self, index, bin_, token):
        token.next = self.head[bin_]
        self.tokens[index] = token
        self.head[bin_] = index
        self.count[bin_] += 1

    def unlink_head(self, bin_):
        index = self.head[bin_]
        self.head[bin_] = self.tokens[index].next
        self.count[bin_] -= 1
        return index

    def worst_bin(self):
        for bin_ in range(BINS - 1, -1, -1):
            if self.count[bin_]:
                return bin_
        raise AssertionError("worst bin of an empty bank")

    def walk(self):
        for bin_ in range(BINS):
            index = self.head[bin_]
            for _ in range(self.count[bin_]):
                token = self.tokens[index]
                yield bin_, index, token
                index = token.next


class HashTable:
    def __init__(self):
        self.ways = [[None] * HASH_SETS, [None] * HASH_SETS]

    def clear(self):
        self.ways = [[None] * HASH_SETS, [None] * HASH_SETS]

    def lookup(self, hash_set, tag):
        for way in (0, 1):
            entry = self.ways[way][hash_set]
            if entry is not None and entry.tag == tag:
                return entry
        return None


class ThresholdUnit:
    def __init__(self, entries):
        if not 16 <= entries <= 64:
            raise ValueError(f"DIST_ENTRIES {entries} outside 16..64")
        self.entries = entries
        self.limit = MAX_COST

    def configure(self, beam):
        self.shift = min(max(beam & 0x1F, 6), 16)
        self.decay = max((beam >> 5) & 0xF, 1)
        self.index = min((beam >> 9) & 0x3F, self.entries - 1)
        self.share = [(i + 1) * MAX_COST // self.entries for i in range(self.entries)]

    def start_frame(self, arc_sum):
        self.limit = min(MAX_COST, (1 << 27) // arc_sum) if arc_sum else MAX_COST

    def test(self, cost):
        step = (cost * self.entries) >> self.shift
        passed = step <= self.index
        share = self.share[self.index]

        for i in range(self.entries):
            if step <= i:
                self.share[i] += (MAX_COST - self.share[i]) >> self.decay
            else:
                self.share[i] -= self.share[i] >> self.decay

        if share > self.limit and self.index > 0:
            self.index -= 1
        elif share < self.limit and self.index < self.entries - 1:
            self.index += 1
        return passed

    def register(self):
        return self.index | self.limit << 16


class RecordRing:
    def __init__(self, drain_at_frame_end):
        self.drain_at_frame_end = drain_at_frame_end
        self.write_pointer = 0
        self.live_current = set()
        self.live_next = set()
        self.union_live = 0
        self.pending = deque()
        self.pending_slots = set()
        self.written = []

    def allocate(self):
        if self.union_live == RECORD_SLOTS:
            return None
        while True:
            slot = self.write_pointer
            self.write_pointer = (slot + 1) % RECORD_SLOTS
            if slot in self.live_current or slot in self.live_next:
                continue
            if slot in self.pending_slots:
                self.wait_for_drain(slot)
            return slot

    # the engine stalls here until the host has drained up to and including this slot
    def wait_for_drain(self, slot):
        if self.drain_at_frame_end:
            raise AssertionError(f"slot {slot} waits for a drain that comes only at the frame end")
        while True:
            drained = self.pending.popleft()
            self.pending_slots.discard(drained)
            if drained == slot:
                return

    def write(self, slot, word, link, link_valid, frame, cost):
        info = (frame & 0xFFFF) | cost << 16
        self.written.append((slot, word | link_field(link, link_valid), info))
        self.pending.append(slot)
        self.pending_slots.add(slot)

    def mark_live(self, slot):
        if slot in self.live_next:
            return
        if slot not in self.live_current:
            self.union_live += 1
        self.live_next.add(slot)

    def swap(self):
        self.live_current = self.live_next
        self.live_next = set()
        self.union_live = len(self.live_current)
        if self.drain_at_frame_end:
            self.pending.clear()
            self.pending_slots.clear()


class Engine:
    def __init__(self, memory, start_node, beam, dist_entries=32, drain_at_frame_end=False):
        self.memory = memory
        self.threshold = ThresholdUnit(dist_entries)
        self.threshold.configure(beam)
        self.shift = self.threshold.shift
        self.records = RecordRing(drain_at_frame_end)
        self.hash = HashTable()
        self.events = Counter()
        self.collision_victim = None

        self.current = Bank()
        self.current.insert(0, 0, Token(start_node, 0, 0, False))
        self.current.total = 1
        self.next = Bank()

        self.frame = 0
        self.cost_base = 0
        self.base_next = 0
        self.arc_sum = 0

    def read(self, address):
        self.lines.add(address >> 2)
        try:
            return self.memory[address]
        except KeyError:
            raise AssertionError(f"read of undefined word {address:#x}") from None

    def bin_of(self, cost):
        return (cost >> (self.shift - 6)) >> 1

    def add(self, a, b):
        total = a + b
        if total > MAX_COST:
            self.events["saturated"] += 1
            return MAX_COST
        return total

    # frame

    def run_frame(self, scores):
        if len(scores) != SCORES_PER_FRAME:
            raise ValueError("a frame holds 4096 scores")
        self.start_frame()

        base = self.base
        for _, _, token in self.current.walk():
            self.expand(token, base, scores)

        return self.end_frame()

    def start_frame(self):
        self.base = self.base_next if self.current.total else 0
        self.cost_base = (self.cost_base + self.base) & 0xFFFFFFFF
        self.threshold.start_frame(self.arc_sum)
        self.hash.clear()
        self.next = Bank()
        self.best = None
        self.best_final = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.arc_count = 0
        self.records_before = len(self.records.written)
        self.lines = set()

    def end_frame(self):
        self.current, self.next = self.next, Bank()
        self.arc_sum = self.arc_count
        self.records.swap()
        self.frame += 1
        self.check_bank()

        best = self.best or Best(0, MAX_COST, 0, False)
        self.base_next = best.cost
        final = self.best_final
        if final is None:
            final_node, final_cost = 0, MAX_COST
        else:
            final_node = final.node | 1 << 31
            final_cost = final.cost | link_field(final.link, final.link_valid)

        return FrameResult(
            token_count=self.current.total,
            best_node=best.node,
            best_cost=best.cost | link_field(best.link, best.link_valid),
            cost_base=self.cost_base,
            threshold=self.threshold.register(),
            arc_sum=self.arc_count,
            best_final_node=final_node,
            best_final_cost=final_cost,
            counters=dict(self.counters),
            frame_count=self.frame,
            dist_share=self.threshold.share[self.threshold.index],
            records_written=len(self.records.written) - self.records_before,
            lines=self.lines,
        )

    # token expansion

    def expand(self, token, base, scores):
        start_cost = token.cost - base
        assert start_cost >= 0, "token cheaper than the frame base"
        first, count, final = decode_node(self.read(token.node))

        if final != NOT_FINAL:
            final_cost = self.add(start_cost, final)
            if self.best_final is None or final_cost < self.best_final.cost:
                self.best_final = Best(token.node, final_cost, token.link, token.link_valid)

        for k in range(count):
            dest, weight, ilabel, olabel = decode_arc(self.read(first + k))
            cost = self.add(self.add(start_cost, weight), scores[ilabel])
            self.successor(cost, dest, olabel, token.link, token.link_valid)
            self.arc_count += 1

    def successor(self, cost, dest, olabel, link, link_valid):
        if self.collision_victim is not None:
            if dest == self.collision_victim:
                self.events["victim_node_after_collision"] += 1
            self.collision_victim = None

        # beam test
        if not self.threshold.test(cost):
            self.counters["pruned"] += 1
            return
        key = cost >> (self.shift - 6)
        bin_ = key >> 1
        hash_set = hash_set_of(dest)
        tag = dest >> 10

        # action
        entry = self.hash.lookup(hash_set, tag)
        victim = None
        if entry is not None:
            if key >= entry.key:
                self.counters["merge_dropped"] += 1
                return
        elif self.next.total == BANK_TOKENS:
            victim = self.find_victim()
            if cost >= self.next.tokens[victim[1]].cost:
                self.counters["dropped_full"] += 1
                return

        # word link
        if olabel:
            slot = self.records.allocate()
            if slot is None:
                self.counters["wlr_dropped"] += 1
                return
            self.records.write(slot, olabel, link, link_valid, self.frame, cost)
            link, link_valid = slot, True
        if link_valid:
            self.records.mark_live(link)

        # apply
        if entry is not None:
            self.merge(entry, cost, key, link, link_valid)
        elif victim is None:
            self.push(Token(dest, cost, link, link_valid), bin_, hash_set, tag, key)
        else:
            self.replace(victim, Token(dest, cost, link, link_valid), bin_, hash_set, tag, key)

        if self.best is None or cost < self.best.cost:
            self.best = Best(dest, cost, link, link_valid)

    def find_victim(self):
        bank = self.next
        while True:
            worst = bank.worst_bin()
            index = bank.head[worst]
            home = self.bin_of(bank.tokens[index].cost)
            if home >= worst:
                return worst, index
            bank.unlink_head(worst)
            bank.insert(index, home, bank.tokens[index])
            self.counters["moved"] += 1

    def merge(self, entry, cost, key, link, link_valid):
        token = self.next.tokens[entry.index]
        token.cost = cost
        token.link = link
        token.link_valid = link_valid
        entry.key = key
        self.counters["merged"] += 1

    def push(self, token, bin_, hash_set, tag, key):
        index = self.next.total
        self.next.insert(index, bin_, token)
        self.next.total += 1
        self.file_entry(token, index, hash_set, tag, key, excluded=None)
        self.counters["pushed"] += 1

    def replace(self, victim, token, bin_, hash_set, tag, key):
        worst, index = victim
        self.next.unlink_head(worst)
        old = self.next.tokens[index]

        excluded = None
        if old.has_entry:
            old_set = hash_set_of(old.node)
            self.hash.ways[old.way][old_set] = None
            if old_set != hash_set:
                excluded = old.way

        self.next.insert(index, bin_, token)
        if not self.file_entry(token, index, hash_set, tag, key, excluded):
            if excluded is not None and self.hash.ways[excluded][hash_set] is None:
                self.events["way_collision"] += 1
                self.collision_victim = old.node
        self.counters["replaced"] += 1

    def file_entry(self, token, index, hash_set, tag, key, excluded):
        for way in (0, 1):
            if way != excluded and self.hash.ways[way][hash_set] is None:
                self.hash.ways[way][hash_set] = Entry(tag, index, key)
                token.has_entry = True
                token.way = way
                return True
        self.counters["set_conflicts"] += 1
        return False

    # consistency of the new current bank and the liveness maps
    def check_bank(self):
        bank = self.current
        seen = set()
        for bin_, index, token in bank.walk():
            assert index not in seen, f"token {index} listed twice"
            seen.add(index)
            assert self.bin_of(token.cost) <= bin_, f"token {index} filed above its cost"
            if token.link_valid:
                assert token.link in self.records.live_current, f"link {token.link} not live"
            if token.has_entry:
                entry = self.hash.ways[token.way][hash_set_of(token.node)]
                assert entry is not None and entry.index == index, f"token {index} lost its entry"
        assert seen == set(range(bank.total)), "bank lists do not cover the bank"
        assert sum(bank.count) == bank.total <= BANK_TOKENS
        for way in (0, 1):
            for hash_set, entry in enumerate(self.hash.ways[way]):
                if entry is None:
                    continue
                token = bank.tokens[entry.index]
                assert token.has_entry and token.way == way, f"entry {hash_set}/{way} names a token without it"
                assert hash_set_of(token.node) == hash_set and token.node >> 10 == entry.tag
        assert self.records.union_live == len(self.records.live_current)
        if bank.total:
            assert min(bank.tokens[i].cost for i in seen) == self.best.cost, "best is not the cheapest"


class CachePredictor:
    unknown = object()

    def __init__(self):
        self.held = {}

    # misses of a frame, or None when an index sees two lines and the order decides
    def frame(self, lines):
        by_index = {}
        for line in lines:
            by_index.setdefault(line % CACHE_INDEXES, set()).add(line)

        misses = 0
        predictable = True
        for index, group in by_index.items():
            if len(group) > 1:
                predictable = False
                self.held[index] = self.unknown
                continue
            (line,) = group
            held = self.held.get(index)
            if held is self.unknown:
                predictable = False
            elif held != line:
                misses += 1
            self.held[index] = line
        return misses if predictable else None
