from dataclasses import dataclass
from typing import NamedTuple, Optional

from dpd_model import read_taps

# memories by index, tap 2's table last so that a third tap leaves 0 to 5 as they are
DEPTHS = (512, 512, 512, 256, 256, 64, 256)
WIDTHS = (32, 32, 32, 64, 64, 64, 64)
TABLES = (3, 4, 6)
ADDRESSES = 512


def memory_count(taps):
    if taps not in (2, 3):
        raise ValueError(f"the self-test covers two or three taps, not {taps}")
    return 4 + taps


TAPS = read_taps()
MEMORIES = memory_count(TAPS)

CHECKERBOARD = 0
SOLID = 1

# order and operations of M0 to M5, an operation being (write, data bit)
ELEMENTS = (
    ("up", ((True, 0),)),
    ("up", ((False, 0), (True, 1))),
    ("up", ((False, 1), (True, 0))),
    ("down", ((False, 0), (True, 1))),
    ("down", ((False, 1), (True, 0))),
    ("up", ((False, 0),)),
)

# controller timing in clk_core edges after the START edge E0
FIRST_OPERATION_EDGE = 5
OPERATIONS = 2 * sum(ADDRESSES * len(operations) for _, operations in ELEMENTS)
LAST_OPERATION_EDGE = FIRST_OPERATION_EDGE + OPERATIONS - 1
DONE_EDGE = LAST_OPERATION_EDGE + 4
ENABLE_RISE_EDGE = 3
ENABLE_FALL_EDGE = LAST_OPERATION_EDGE + 3

# MBIST_STATUS and MBIST_FAILURE
BUSY = 1 << 0
DONE = 1 << 1
PASS = 1 << 2
REFUSED = 1 << 3
ABORTED = 1 << 4
FAIL_SHIFT = 8
VALID = 1 << 16

KINDS = ("sa0", "sa1", "tf_rise", "tf_fall", "af", "cf_word", "cf_bit")
# every fault of KINDS is first read in M1 to M3, while the matrix's and a table's flags meet only for
# consecutive reads, which M5 alone makes, so such a pair takes an idempotent coupling read first in M5
CODES = KINDS + ("cf_id",)

# STATUS capture flags, which an accepted START clears by release
CAP_GOOD = 1 << 2
CAP_SHORT = 1 << 3
CAP_FB_GAP = 1 << 4
RELEASES = ("1.2", "1.3")
RELEASE = "1.3"


class Operation(NamedTuple):
    index: int
    background: int
    element: int
    address: int
    write: bool
    data: int


class Record(NamedTuple):
    memory: int
    address: int
    element: int
    background: int


def build_operations():
    operations = []
    for background in (CHECKERBOARD, SOLID):
        for element, (order, steps) in enumerate(ELEMENTS):
            addresses = range(ADDRESSES) if order == "up" else range(ADDRESSES - 1, -1, -1)
            for address in addresses:
                for write, data in steps:
                    operations.append(Operation(len(operations), background, element, address, write, data))
    return tuple(operations)


SEQUENCE = build_operations()


def operation_edge(index):
    return FIRST_OPERATION_EDGE + index


def flag_delay(memory):
    # tables compare at A_DOUT, the others from their read registers one edge later
    return 2 if memory in TABLES else 3


def pattern(background, address, data, width):
    ones = (1 << width) - 1
    if background == CHECKERBOARD:
        odd_bits = ones // 3 * 2
        word = ones ^ odd_bits if address & 1 else odd_bits
    else:
        word = 0
    return word ^ ones if data else word


# faults

PARTNERED = ("af", "cf_word", "cf_id")


@dataclass(frozen=True)
class Fault:
    memory: int
    kind: str
    address: int
    bit: int = 0
    partner: int = 0

    def __post_init__(self):
        if not 0 <= self.memory < len(DEPTHS):
            raise ValueError(f"no memory {self.memory}")
        if self.kind not in CODES:
            raise ValueError(f"unknown fault kind {self.kind}")
        depth = DEPTHS[self.memory]
        width = WIDTHS[self.memory]
        top_bit = width - 2 if self.kind == "cf_bit" else width - 1
        if not 0 <= self.address < depth:
            raise ValueError(f"address {self.address} outside memory {self.memory}")
        if self.kind in PARTNERED:
            if not 0 <= self.partner < depth or self.partner == self.address:
                raise ValueError(f"partner {self.partner} does not fit address {self.address}")
        if self.kind != "af" and not 0 <= self.bit <= top_bit:
            raise ValueError(f"bit {self.bit} outside the word of memory {self.memory}")

    @property
    def code(self):
        return CODES.index(self.kind)

    def watched(self):
        if self.kind in PARTNERED:
            return (self.address, self.partner)
        return (self.address,)

    def settle(self, words, shadow):
        a = self.address
        mask = 1 << self.bit
        if self.kind == "sa0":
            words[a] &= ~mask
        elif self.kind == "sa1":
            words[a] |= mask
        elif self.kind == "tf_rise":
            if words[a] & mask and not shadow[a] & mask:
                words[a] &= ~mask
        elif self.kind == "tf_fall":
            if shadow[a] & mask and not words[a] & mask:
                words[a] |= mask
        elif self.kind == "af":
            b = self.partner
            if words[a] != shadow[a]:
                words[b] = words[a]
            elif words[b] != shadow[b]:
                words[a] = words[b]
        elif self.kind == "cf_word":
            if words[a] & mask and not shadow[a] & mask:
                words[self.partner] ^= mask
        elif self.kind == "cf_bit":
            if words[a] & mask and not shadow[a] & mask:
                words[a] ^= mask << 1
        elif self.kind == "cf_id":
            if words[a] & mask and not shadow[a] & mask:
                words[self.partner] &= ~mask


# the faults settle after every write, as the testbench settles them at the falling edge
class Memory:

    def __init__(self, index, faults=(), words=None):
        self.index = index
        self.depth = DEPTHS[index]
        self.width = WIDTHS[index]
        self.faults = tuple(fault for fault in faults if fault.memory == index)
        self.words = list(words) if words is not None else [0] * self.depth
        self.watched = sorted({a for fault in self.faults for a in fault.watched()})
        self.shadow = {a: self.words[a] for a in self.watched}
        self.settle()

    def settle(self):
        for fault in self.faults:
            fault.settle(self.words, self.shadow)
        for a in self.watched:
            self.shadow[a] = self.words[a]

    def write(self, address, value):
        self.words[address] = value
        if self.faults:
            self.settle()

    def read(self, address):
        return self.words[address]


# (edge, address, word) of every read of one memory
def expected_reads(memory):
    depth = DEPTHS[memory]
    width = WIDTHS[memory]
    return [(operation_edge(op.index), op.address, pattern(op.background, op.address, op.data, width))
            for op in SEQUENCE if not op.write and op.address < depth]


def march(memory, faults=(), words=None, stop_at_first=False):
    store = Memory(memory, faults, words)
    width = store.width
    depth = store.depth
    failures = []
    for op in SEQUENCE:
        if op.address >= depth:
            continue
        value = pattern(op.background, op.address, op.data, width)
        if op.write:
            store.write(op.address, value)
        elif store.read(op.address) != value:
            failures.append(op)
            if stop_at_first:
                break
    return failures, store.words


@dataclass
class Result:
    fail: int
    record: Optional[Record]
    record_edge: Optional[int]
    contents: list
    failures: dict

    @property
    def passed(self):
        return self.fail == 0

    @property
    def status(self):
        return status_word(self.fail)

    @property
    def failure(self):
        return failure_word(self.record)


def status_word(fail):
    word = DONE | (fail << FAIL_SHIFT)
    return word | PASS if fail == 0 else word


def capture_flags_after_start(flags, release=RELEASE):
    """Capture flags once a START is accepted; release 1.2 kept CAP_GOOD, 1.3 clears it."""
    if release not in RELEASES:
        raise ValueError(f"no release {release}")
    if release == "1.2":
        return flags
    return flags & ~CAP_GOOD


def fit_accepted(flags, busy=False):
    """A FIT needs a good capture and no fit, refill or self-test running."""
    return bool(flags & CAP_GOOD) and not busy


def failure_word(record):
    if record is None:
        return 0
    return (record.address | record.element << 9 | record.background << 12 | record.memory << 13 | VALID)


def run(faults=(), contents=None, memories=None, stop_at_first=False, taps=None):
    faults = tuple(faults)
    count = memory_count(TAPS if taps is None else taps)
    if memories is None:
        memories = range(count)
    for memory in set(memories) | {fault.memory for fault in faults}:
        if memory >= count:
            raise ValueError(f"no memory {memory} with {count} memories")
    fail = 0
    failures = {}
    words = {}
    first = None
    for memory in memories:
        start = None if contents is None else contents.get(memory)
        failing, final = march(memory, faults, start, stop_at_first)
        words[memory] = final
        failures[memory] = failing
        if not failing:
            continue
        fail |= 1 << memory
        op = failing[0]
        # the controller sees the flag at this edge, and the lower index wins a tie
        seen = operation_edge(op.index) + flag_delay(memory)
        candidate = (seen, memory, Record(memory, op.address, op.element, op.background))
        if first is None or candidate[:2] < first[:2]:
            first = candidate
    if first is None:
        return Result(fail, None, None, words, failures)
    return Result(fail, first[2], first[0], words, failures)


# the other memories pass, so only the faulty one is simulated
def single(fault, taps=None):
    return run([fault], memories=[fault.memory], stop_at_first=True, taps=taps)


# one fault in each of two memories, each memory stopping at its own first failure
def pair(first, second, taps=None):
    if first.memory == second.memory:
        raise ValueError(f"both faults are in memory {first.memory}")
    return run([first, second], memories=sorted((first.memory, second.memory)), stop_at_first=True, taps=taps)


# the edge at which the fault's first failing read raises the compare flag, or None if the test misses it
def flag_edge(fault, taps=None):
    return single(fault, taps).record_edge
