"""Tagus-PRM reference model"""

from dataclasses import dataclass
from typing import NamedTuple

BLOCKS = 4
DEFAULT_ENTRIES = 256
MIN_ENTRIES = 192
MAX_ENTRIES = 256
PERIOD_NS = 1.2
CLEAR_WORDS = 64

EMPTY = 0
FILLING = 1
FULL = 2

CONTEXT_MASK = (1 << 18) - 1
SOURCE_SHIFT = 18
SOURCE_MASK = (1 << 18) - 1
TAG_SHIFT = 36
TAG_MASK = (1 << 24) - 1
KEY_MASK = (1 << 60) - 1

SLOTS = {"lookup": 1, "post": 2, "consume": 2, "clear": 1}


def context(key):
    return key & CONTEXT_MASK


def source(key):
    return (key >> SOURCE_SHIFT) & SOURCE_MASK


def tag(key):
    return (key >> TAG_SHIFT) & TAG_MASK


def make_key(context_value, source_value, tag_value):
    return (
        (context_value & CONTEXT_MASK)
        | (source_value & SOURCE_MASK) << SOURCE_SHIFT
        | (tag_value & TAG_MASK) << TAG_SHIFT
    )


@dataclass
class Receive:
    key: int
    src_wild: bool
    tag_wild: bool
    desc: int
    live: bool = True

    def matches(self, key):
        if not self.live:
            return False
        if context(self.key) != context(key):
            return False
        if not self.src_wild and source(self.key) != source(key):
            return False
        if not self.tag_wild and tag(self.key) != tag(key):
            return False
        return True


@dataclass(frozen=True)
class Result:
    hit: bool
    index: int
    desc: int
    msg_id: int


class BlockStatus(NamedTuple):
    state: int
    live: int
    fill: int


class Matcher:
    def __init__(self, entries=DEFAULT_ENTRIES):
        if not MIN_ENTRIES <= entries <= MAX_ENTRIES:
            raise ValueError(f"ENTRIES must be {MIN_ENTRIES} to {MAX_ENTRIES}, not {entries}")
        self.entries = entries
        self.reset()

    # Reset and flush

    def reset(self):
        self.posts = 0
        self.headers = 0
        self.hits = 0
        self.refused = 0
        self.flush()

    def flush(self):
        self.blocks = [[] for _ in range(BLOCKS)]
        self.state = [EMPTY] * BLOCKS
        self.live = [0] * BLOCKS
        self.age = []
        self.filling = 0
        self._open(0)

    # Block allocator

    def _open(self, block):
        self.state[block] = FILLING
        self.blocks[block] = []
        self.age.append(block)
        self.filling = block

    def _open_lowest_empty(self):
        for block in range(BLOCKS):
            if self.state[block] == EMPTY:
                self._open(block)
                return

    def post_full(self):
        return len(self.blocks[self.filling]) == self.entries

    def post_ready(self):
        return not self.post_full()

    def post(self, key, src_wild=False, tag_wild=False, desc=0):
        """Post a receive; return (block, entry), or None when refused."""
        if self.post_full():
            self.refused += 1
            return None
        block = self.filling
        entry = len(self.blocks[block])
        self.blocks[block].append(Receive(key & KEY_MASK, src_wild, tag_wild, desc))
        self.live[block] += 1
        self.posts += 1
        if len(self.blocks[block]) == self.entries:
            self.state[block] = FULL
            self._open_lowest_empty()
        return block, entry

    def _consume(self, block, entry):
        self.blocks[block][entry].live = False
        self.live[block] -= 1
        if self.state[block] == FULL and self.live[block] == 0:
            self.state[block] = EMPTY
            self.blocks[block] = []
            self.age.remove(block)
            if self.state[self.filling] != FILLING:
                self._open_lowest_empty()

    # Matching

    def find(self, key):
        """Return (block, entry) of the oldest candidate, or None."""
        for block in self.age:
            for entry, receive in enumerate(self.blocks[block]):
                if receive.matches(key):
                    return block, entry
        return None

    def header(self, key, msg_id=0):
        self.headers += 1
        found = self.find(key & KEY_MASK)
        if found is None:
            return Result(False, 0, 0, msg_id)
        block, entry = found
        desc = self.blocks[block][entry].desc
        self._consume(block, entry)
        self.hits += 1
        return Result(True, block << 8 | entry, desc, msg_id)

    # Status

    def block_status(self, block):
        return BlockStatus(self.state[block], self.live[block], len(self.blocks[block]))

    def free_entries(self):
        return BLOCKS * self.entries - sum(self.live)


class Cost:
    """Issue slots of an accepted sequence of operations."""

    def __init__(self, matcher=None, period_ns=PERIOD_NS):
        self.matcher = matcher if matcher is not None else Matcher()
        self.period_ns = period_ns
        self.slots = []

    def post(self, key, src_wild=False, tag_wild=False, desc=0):
        placed = self.matcher.post(key, src_wild, tag_wild, desc)
        if placed is not None:
            self.slots.append(("post", SLOTS["post"]))
        return placed

    def header(self, key, msg_id=0):
        result = self.matcher.header(key, msg_id)
        self.slots.append(("lookup", SLOTS["lookup"]))
        if result.hit:
            self.slots.append(("consume", SLOTS["consume"]))
        return result

    def flush(self):
        self.matcher.flush()
        self.slots.append(("clear", SLOTS["clear"] * CLEAR_WORDS))

    def total(self):
        return sum(slots for _, slots in self.slots)

    def rate(self, items):
        """Items per second when the sequence repeats back to back."""
        return items / (self.total() * self.period_ns * 1e-9)


def sustained_rate(slots_per_item, period_ns=PERIOD_NS):
    return 1.0 / (slots_per_item * period_ns * 1e-9)


MATCHED_SLOTS = SLOTS["post"] + SLOTS["lookup"] + SLOTS["consume"]
MATCHED_RATE = sustained_rate(MATCHED_SLOTS)
UNMATCHED_RATE = sustained_rate(SLOTS["lookup"])
