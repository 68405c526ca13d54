# Markov prefetcher reference model

from dataclasses import dataclass, field

LINE_BITS = 34
LINE_MASK = (1 << LINE_BITS) - 1
DELTA_MIN = -(1 << 23)
DELTA_MAX = (1 << 23) - 1
COUNT_MAX = 7
SLOTS = 4

# register word addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_THRESHOLD = 0x02
REG_DEPTH_LIMIT = 0x03
REG_TRAIN_SOURCE = 0x04
REG_LOOKUP_SOURCE = 0x05
REG_COMMAND = 0x06

COUNTER_NAMES = (
    "triggers",
    "training_writes",
    "tree_lookups",
    "prefetches",
    "duplicates",
    "overflow",
    "deltas_rejected",
    "tag_misses",
)

# timing bounds in clk cycles, taken from the stage table
FIRST_CANDIDATE = 6
FIRST_HANDSHAKE = 9
LAST_HANDSHAKE = 22
HISTORY_MIN = 256
HISTORY_MAX = 512
MERGE_DEPTH_MIN = 24
MERGE_DEPTH_MAX = 48

# Allow generous margins on every bound that contention can stretch, so a
# case is only called exact when every legal timing gives the same result.
STEP_SLACK = 40
TREE_SPAN = 40
WRITE_SPAN = 64
OUTPUT_SLACK = 40


class AmbiguousCase(Exception):
    pass


def bank_of(addr):
    bank = 0
    for group in range(9):
        bank ^= (addr >> (4 * group)) & 0xF
    return bank


def row_of(addr):
    return (addr >> 4) & 0xFF


def tag_of(addr):
    return (addr >> 12) & 0x3FFFF


def entry_of(addr):
    return (bank_of(addr), row_of(addr))


def line_delta(previous, current):
    delta = (current - previous) & LINE_MASK
    if delta >= 1 << (LINE_BITS - 1):
        delta -= 1 << LINE_BITS
    return delta


def delta_recordable(delta):
    return delta != 0 and DELTA_MIN <= delta <= DELTA_MAX


def add_delta(addr, delta):
    return (addr + delta) & LINE_MASK


def source_passes(source, match, mask):
    return (source & mask) == (match & mask)


@dataclass
class Variant:
    # Behaviour left open to the RTL. A case is only written when its
    # results agree under every variant.
    pointer_reset: int = 0
    clear_resets_pointer: bool = False
    reallocation_advances_pointer: bool = False


def all_variants():
    for pointer in range(SLOTS):
        for clear_resets in (False, True):
            for realloc_advances in (False, True):
                yield Variant(pointer, clear_resets, realloc_advances)


@dataclass
class Entry:
    tag: int
    deltas: list = field(default_factory=lambda: [0] * SLOTS)
    counts: list = field(default_factory=lambda: [0] * SLOTS)

    def ranked(self):
        # order by count, ties to the lower slot, empty slots left out
        slots = [slot for slot in range(SLOTS) if self.counts[slot] > 0]
        slots.sort(key=lambda slot: (-self.counts[slot], slot))
        return [(self.deltas[slot], self.counts[slot]) for slot in slots]


class Table:
    def __init__(self, variant):
        self.variant = variant
        self.entries = {}
        self.pointer = variant.pointer_reset

    def clear(self):
        self.entries = {}
        if self.variant.clear_resets_pointer:
            self.pointer = self.variant.pointer_reset

    def read(self, addr):
        entry = self.entries.get(entry_of(addr))
        if entry is None or entry.tag != tag_of(addr):
            return None
        return entry.ranked()

    def tag_hit(self, addr):
        return self.read(addr) is not None

    def update(self, previous, delta):
        key = entry_of(previous)
        entry = self.entries.get(key)

        # reallocate on a tag miss, returning the tag it overwrote
        if entry is None or entry.tag != tag_of(previous):
            old_tag = None if entry is None else entry.tag
            entry = Entry(tag_of(previous))
            entry.deltas[0] = delta
            entry.counts[0] = 1
            self.entries[key] = entry
            if self.variant.reallocation_advances_pointer:
                self.pointer = (self.pointer + 1) % SLOTS
            return (old_tag,)

        # increment a match, halving first at saturation
        for slot in range(SLOTS):
            if entry.counts[slot] > 0 and entry.deltas[slot] == delta:
                if entry.counts[slot] == COUNT_MAX:
                    entry.counts = [count >> 1 for count in entry.counts]
                entry.counts[slot] += 1
                return None

        # replace the first weakest slot at or after the pointer
        weakest = min(entry.counts)
        for step in range(SLOTS):
            slot = (self.pointer + step) % SLOTS
            if entry.counts[slot] == weakest:
                break
        entry.deltas[slot] = delta
        entry.counts[slot] = 1
        self.pointer = (slot + 1) % SLOTS
        return None


@dataclass
class Config:
    train_enable: int = 1
    lookup_enable: int = 1
    thresholds: tuple = (1, 1, 1)
    depth_limit: int = 3
    train_match: int = 0
    train_mask: int = 0
    lookup_match: int = 0
    lookup_mask: int = 0


@dataclass
class Node:
    addr: int
    depth: int
    conf: int
    order: tuple


@dataclass
class Tree:
    candidates: list
    entries_read: set
    lookups: int
    tag_misses: int


def expand_tree(table, config, trigger_addr):
    candidates = []
    entries_read = set()
    lookups = 0
    tag_misses = 0

    # children taken per level: two, two, then one
    fanout = {0: 2, 1: 2, 2: 1}
    level = [Node(trigger_addr, 0, COUNT_MAX, ())]
    while level:
        next_level = []
        for node in level:
            lookups += 1
            entries_read.add(entry_of(node.addr))
            successors = table.read(node.addr)
            if successors is None:
                tag_misses += 1
                continue
            for k, (delta, count) in enumerate(successors[: fanout[node.depth]]):
                depth = node.depth + 1
                child = Node(
                    add_delta(node.addr, delta),
                    depth,
                    min(node.conf, count),
                    node.order + (k,),
                )
                if depth > config.depth_limit:
                    continue
                if child.conf < config.thresholds[depth - 1]:
                    continue
                candidates.append(child)
                if depth + 1 <= min(config.depth_limit, 3):
                    next_level.append(child)
        level = next_level

    return Tree(candidates, entries_read, lookups, tag_misses)


@dataclass
class TriggerRecord:
    index: int
    addr: int
    source: int
    earliest: int
    segment: int
    entries_read: set
    tree: bool
    tag_hit: bool = True
    write_entry: tuple = None
    write_previous: int = -1
    write_tag: int = None
    replaced_tag: tuple = None
    tag_ambiguous: bool = False
    had_candidates: bool = False
    pending_reads: list = field(default_factory=list)


@dataclass
class HistoryEntry:
    addr: int
    trigger: int
    insert_number: int


class Model:
    def __init__(self, variant=None):
        self.variant = variant or Variant()
        self.table = Table(self.variant)
        self.config = Config()
        self.previous = None
        self.previous_index = -1
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.tag_miss_spread = 0
        self.triggers = []
        self.history = []
        self.inserts = 0
        self.epoch_start = 0
        self.segment = 0
        self.time = 0
        self.config_pending = False

    # ring access
    def ring_write(self, register, data):
        config = self.config
        if register == REG_CONTROL:
            config.train_enable = data & 1
            config.lookup_enable = (data >> 1) & 1
        elif register == REG_THRESHOLD:
            config.thresholds = (data & 7, (data >> 4) & 7, (data >> 8) & 7)
        elif register == REG_DEPTH_LIMIT:
            config.depth_limit = data & 3
        elif register == REG_TRAIN_SOURCE:
            config.train_match = data & 0xFF
            config.train_mask = (data >> 8) & 0xFF
        elif register == REG_LOOKUP_SOURCE:
            config.lookup_match = data & 0xFF
            config.lookup_mask = (data >> 8) & 0xFF
        elif register == REG_COMMAND:
            if data & 1:
                self.table.clear()
                self.previous = None
                self.previous_index = -1
        else:
            raise ValueError(f"register 0x{register:02x} is not writable")

        # The write lands in the core an unknown time later.
        self.segment += 1
        self.config_pending = True

    def wait_idle(self):
        # Idle for 600 cycles: every write has landed and all history expired.
        self.epoch_start = len(self.triggers)
        self.history = []
        self.config_pending = False
        self.time += 600

    # timing bounds between two triggers of one epoch
    def min_distance(self, earlier, later):
        return later.earliest - earlier.earliest

    def max_distance(self, earlier, later):
        if earlier.segment != later.segment:
            return None
        steps = later.index - earlier.index
        return later.earliest - earlier.earliest + STEP_SLACK * steps

    def trigger(self, addr, source, gap):
        if self.config_pending:
            raise AmbiguousCase("trigger follows a ring write without a wait")
        addr &= LINE_MASK
        config = self.config
        self.time += gap
        record = TriggerRecord(
            len(self.triggers), addr, source, self.time, self.segment, set(), False
        )
        self.time += 1
        self.counters["triggers"] += 1

        train = config.train_enable and source_passes(
            source, config.train_match, config.train_mask
        )
        lookup = (
            config.lookup_enable
            and source_passes(source, config.lookup_match, config.lookup_mask)
            and config.depth_limit >= 1
        )

        # tree or training-only read
        candidates = []
        if lookup:
            tree = expand_tree(self.table, config, addr)
            record.tree = True
            record.entries_read = tree.entries_read
            candidates = tree.candidates
            self.counters["tree_lookups"] += tree.lookups
            self.counters["tag_misses"] += tree.tag_misses
        elif train:
            record.entries_read = {entry_of(addr)}
            hit_before = self.table.tag_hit(addr)
            if not hit_before:
                self.counters["tag_misses"] += 1
            record.tag_hit = hit_before

        # races with earlier writes still in flight
        for earlier in self.triggers[self.epoch_start :]:
            if self.min_distance(earlier, record) < WRITE_SPAN:
                self.read_race(record, earlier)
            if earlier.entries_read and self.min_distance(earlier, record) < TREE_SPAN:
                record.pending_reads.append(earlier)

        # training update of the previous trigger
        if train:
            if self.previous is not None:
                delta = line_delta(self.previous, addr)
                if delta_recordable(delta):
                    record.write_entry = entry_of(self.previous)
                    record.write_previous = self.previous_index
                    record.write_tag = tag_of(self.previous)
                    record.replaced_tag = self.table.update(self.previous, delta)
                    self.counters["training_writes"] += 1
                else:
                    self.counters["deltas_rejected"] += 1
            self.previous = addr
            self.previous_index = record.index

        # races of this write with reads still in flight
        self.read_race(record, record)
        for earlier in record.pending_reads:
            self.read_race(earlier, record)

        self.triggers.append(record)
        return self.merge(record, candidates)

    def read_race(self, reader, writer):
        if writer.write_entry is None or writer.write_entry not in reader.entries_read:
            return

        # The write waits for the previous trigger's level-1 read, and level-1
        # reads are granted in trigger order, so none before it can race.
        if not reader.tree and reader.index <= writer.write_previous:
            return
        if reader.tree:
            raise AmbiguousCase(
                f"tree of trigger {reader.index} reads the entry that trigger "
                f"{writer.index} writes"
            )

        # A training-only read feeds only the tag miss counter, which can then
        # differ by one when the write reallocates the entry.
        if writer.replaced_tag is None or reader.tag_ambiguous:
            return
        old_tag = writer.replaced_tag[0]
        reader_tag = tag_of(reader.addr)
        if (old_tag == reader_tag) != (writer.write_tag == reader_tag):
            reader.tag_ambiguous = True
            self.tag_miss_spread += 1

    def merge(self, record, candidates):
        survivors = []
        first_copy = {}
        for node in sorted(candidates, key=lambda node: (node.depth, node.order)):
            if node.addr in first_copy:
                kept = first_copy[node.addr]
                if kept.depth == node.depth and kept.conf != node.conf:
                    raise AmbiguousCase(
                        f"trigger {record.index} has two depth-{node.depth} copies of "
                        f"line 0x{node.addr:09x} with different confidence"
                    )
                self.counters["duplicates"] += 1
                continue
            if self.in_history(record, node.addr):
                self.counters["duplicates"] += 1
                continue
            first_copy[node.addr] = node
            survivors.append(node)

        record.had_candidates = bool(candidates)
        if candidates:
            self.check_overlap(record)
        for node in survivors:
            self.inserts += 1
            self.history.append(HistoryEntry(node.addr, record.index, self.inserts))
        self.counters["prefetches"] += len(survivors)
        return [(node.addr, node.conf, node.depth) for node in survivors]

    def in_history(self, record, addr):
        found = False
        for item in self.history:
            if item.addr != addr:
                continue
            earlier = self.triggers[item.trigger]
            since = self.inserts - item.insert_number
            longest = self.max_distance(earlier, record)
            live = (
                longest is not None
                and longest + TREE_SPAN - FIRST_HANDSHAKE < HISTORY_MIN
                and since < MERGE_DEPTH_MIN
            )
            shortest = self.min_distance(earlier, record)
            expired = (
                shortest + FIRST_CANDIDATE - LAST_HANDSHAKE - OUTPUT_SLACK > HISTORY_MAX
                or since >= MERGE_DEPTH_MAX
            )
            if live:
                found = True
            elif not expired:
                raise AmbiguousCase(
                    f"trigger {record.index} meets line 0x{addr:09x} of trigger "
                    f"{item.trigger} while its history may or may not have expired"
                )
        return found

    def check_overlap(self, record):
        # Two trees in flight together share merge cycles, so overflow and
        # duplicate order would depend on the scheduler.
        for earlier in self.triggers[self.epoch_start : record.index]:
            if not earlier.had_candidates:
                continue
            if self.min_distance(earlier, record) < TREE_SPAN:
                raise AmbiguousCase(
                    f"trees of triggers {earlier.index} and {record.index} may overlap"
                )

    def counter_bounds(self):
        bounds = {name: (value, value) for name, value in self.counters.items()}
        low = self.counters["tag_misses"]
        spread = self.tag_miss_spread
        bounds["tag_misses"] = (max(0, low - spread), low + spread)
        return bounds
