#!/usr/bin/env python3
"""Transaction-level reference model of the Sharjah-CLA compressed-line allocator."""

import argparse
import sys

GRANULES = 8
GRANULE_BYTES = 8
BIN_BYTES = GRANULES * GRANULE_BYTES
LINES = 64
PAIRS = LINES // 2
REGION_BINS = 64
ADDRESS_MASK = (1 << 34) - 1

SHARED = 0
SPLIT = 1

BASE_RULE = "base"
BORROW_RULE = "borrow"


def check_class(value):
    if not isinstance(value, int) or value < 0 or value > GRANULES:
        raise ValueError(f"class {value!r} outside 0 to {GRANULES}")
    return value


def pair_fits(a, b, rule=BASE_RULE):
    check_class(a)
    check_class(b)
    if rule == BASE_RULE:
        return a + b <= GRANULES
    if rule == BORROW_RULE:
        # a line may take more than half the bin only while its buddy keeps one granule of slack
        return a + b <= GRANULES - 1 or (a + b == GRANULES and (a == 4 or a == 0 or b == 0))
    raise ValueError(f"unknown fit rule {rule!r}")


def first_granule(line, cls):
    return 0 if line % 2 == 0 else GRANULES - cls


def byte_mask(line, cls):
    start = first_granule(line, cls) * GRANULE_BYTES
    mask = 0
    for k in range(start, start + cls * GRANULE_BYTES):
        mask |= 1 << k
    return mask


def bin_index(pair_states, line):
    pair = line // 2
    index = pair + sum(1 for i in range(pair) if pair_states[i] != SHARED)
    if line % 2 == 1 and pair_states[pair] != SHARED:
        index += 1
    return index


def bin_count(pair_states):
    return PAIRS + sum(1 for state in pair_states if state != SHARED)


def layout(classes, rule=BASE_RULE):
    return [SHARED if pair_fits(classes[2 * i], classes[2 * i + 1], rule) else SPLIT for i in range(PAIRS)]


def place(line, cls, data):
    """Return (bin bytes, mask) for a compressed line given as its first 8*cls bytes."""
    check_class(cls)
    if len(data) < cls * GRANULE_BYTES:
        raise ValueError("line shorter than its class")
    start = first_granule(line, cls) * GRANULE_BYTES
    bin_data = bytearray(BIN_BYTES)
    bin_data[start:start + cls * GRANULE_BYTES] = data[:cls * GRANULE_BYTES]
    return bytes(bin_data), byte_mask(line, cls)


def extract(line, cls, bin_data):
    start = first_granule(line, cls) * GRANULE_BYTES
    out = bytearray(BIN_BYTES)
    out[:cls * GRANULE_BYTES] = bin_data[start:start + cls * GRANULE_BYTES]
    return bytes(out)


def merge(old, new, mask):
    return bytes(new[k] if (mask >> k) & 1 else old[k] for k in range(BIN_BYTES))


class PageRecord:
    def __init__(self, base, capacity=PAIRS, pair_states=None, classes=None):
        if capacity < PAIRS or capacity > REGION_BINS:
            raise ValueError(f"capacity {capacity} outside {PAIRS} to {REGION_BINS}")
        self.base = base & ADDRESS_MASK
        self.capacity = capacity
        self.pair_states = list(pair_states) if pair_states else [SHARED] * PAIRS
        self.classes = list(classes) if classes else [0] * LINES
        for value in self.classes:
            check_class(value)

    @property
    def count(self):
        return bin_count(self.pair_states)

    def address(self, line):
        return (self.base + bin_index(self.pair_states, line)) & ADDRESS_MASK

    def encode(self):
        """The 64-byte record as memory holds it."""
        state = self.base | (self.capacity << 34) | (self.count << 41)
        for i, pair_state in enumerate(self.pair_states):
            state |= pair_state << (48 + 2 * i)
        vector = 0
        for j, cls in enumerate(self.classes):
            vector |= cls << (4 * j)
        return (state | (vector << 128)).to_bytes(BIN_BYTES, "little")

    @classmethod
    def decode(cls, raw):
        value = int.from_bytes(raw, "little")
        states = []
        for i in range(PAIRS):
            code = (value >> (48 + 2 * i)) & 3
            # reserved codes are treated as split
            states.append(SHARED if code == 0 else SPLIT)
        classes = [(value >> (128 + 4 * j)) & 0xF for j in range(LINES)]
        return cls(value & ADDRESS_MASK, (value >> 34) & 0x7F, states, classes)


class Allocator:
    """Function of the block at transaction level: requests complete one at a time in arrival order."""

    def __init__(self, meta_base=0, rule=BASE_RULE):
        self.meta_base = meta_base
        self.rule = rule
        self.memory = {}
        self.records = {}
        self.free_regions = []
        self.released_regions = []
        self.counters = {"writes": 0, "reads": 0, "class_errors": 0, "repacks": 0, "relocations": 0}

    def setup_page(self, page, base, capacity=PAIRS):
        record = PageRecord(base, capacity)
        self.records[page] = record
        self.memory[(self.meta_base + page) & ADDRESS_MASK] = record.encode()

    def record(self, page):
        if page not in self.records:
            raw = self.memory.get((self.meta_base + page) & ADDRESS_MASK)
            if raw is None:
                raise KeyError(f"page {page:#x} has no metadata record")
            self.records[page] = PageRecord.decode(raw)
        return self.records[page]

    def bin(self, address):
        return self.memory.get(address, bytes(BIN_BYTES))

    def write(self, page, line, cls, data):
        """Returns 'dropped', 'written' or 'repacked'."""
        if not isinstance(cls, int) or cls < 0 or cls > 15:
            raise ValueError(f"cmp_class {cls!r} is not a 4-bit value")
        if cls > GRANULES:
            self.counters["class_errors"] += 1
            return "dropped"
        record = self.record(page)
        self.counters["writes"] += 1
        buddy_class = record.classes[line ^ 1]
        overflow = record.pair_states[line // 2] == SHARED and not pair_fits(cls, buddy_class, self.rule)
        record.classes[line] = cls
        shifted, mask = place(line, cls, data)
        if overflow:
            self.repack(page, line, shifted, mask)
            return "repacked"
        if cls:
            address = record.address(line)
            self.memory[address] = merge(self.bin(address), shifted, mask)
        return "written"

    def repack(self, page, held_line, held_data, held_mask):
        record = self.record(page)
        old_states = list(record.pair_states)
        buffer = [self.bin((record.base + k) & ADDRESS_MASK) for k in range(bin_count(old_states))]
        new_states = layout(record.classes, self.rule)
        base, capacity = record.base, record.capacity
        if bin_count(new_states) > capacity:
            if not self.free_regions:
                raise RuntimeError("repack waits: free-region queue empty")
            self.released_regions.append(record.base // REGION_BINS)
            base, capacity = self.free_regions.pop(0) * REGION_BINS, REGION_BINS
            self.counters["relocations"] += 1
        new_bins = [bytearray(BIN_BYTES) for _ in range(bin_count(new_states))]
        for line in range(LINES):
            cls = record.classes[line]
            old = buffer[bin_index(old_states, line)]
            target = new_bins[bin_index(new_states, line)]
            start = first_granule(line, cls) * GRANULE_BYTES
            target[start:start + cls * GRANULE_BYTES] = old[start:start + cls * GRANULE_BYTES]
        held_bin = bin_index(new_states, held_line)
        new_bins[held_bin] = bytearray(merge(bytes(new_bins[held_bin]), held_data, held_mask))
        for k, data in enumerate(new_bins):
            self.memory[(base + k) & ADDRESS_MASK] = bytes(data)
        record.base, record.capacity, record.pair_states = base, capacity, new_states
        self.counters["repacks"] += 1

    def read(self, page, line):
        """Returns (class, 64-byte line with zeros above its class)."""
        record = self.record(page)
        self.counters["reads"] += 1
        cls = record.classes[line]
        if cls == 0:
            return 0, bytes(BIN_BYTES)
        return cls, extract(line, cls, self.bin(record.address(line)))


def line_data(seed, cls):
    return bytes((seed * 31 + k) & 0xFF for k in range(cls * GRANULE_BYTES))


def run_trace(path, rule):
    """Replay a request list: 'W page line class seed', 'R page line', 'F region', 'P page base [capacity]'."""
    block = Allocator(rule=rule)
    with open(path) as trace:
        for number, text in enumerate(trace, 1):
            fields = text.split("#")[0].split()
            if not fields:
                continue
            op, values = fields[0], [int(v, 0) for v in fields[1:]]
            if op == "P":
                block.setup_page(*values)
            elif op == "F":
                block.free_regions.append(values[0])
            elif op == "W":
                page, line, cls, seed = values
                outcome = block.write(page, line, cls, line_data(seed, min(cls, GRANULES)))
                print(f"{number}: write page {page:#x} line {line} class {cls}: {outcome}")
            elif op == "R":
                cls, data = block.read(*values)
                print(f"{number}: read page {values[0]:#x} line {values[1]}: class {cls} data {data.hex()}")
            else:
                raise ValueError(f"line {number}: unknown request {op!r}")
    print(" ".join(f"{name}={value}" for name, value in block.counters.items()))


def selftest():
    failures = []

    def expect(name, value, wanted):
        if value != wanted:
            failures.append(f"{name}: got {value!r}, expected {wanted!r}")

    # fit rules
    expect("fit 3+5 base", pair_fits(3, 5), True)
    expect("fit 4+5 base", pair_fits(4, 5), False)
    expect("fit 5+3 borrow", pair_fits(5, 3, BORROW_RULE), False)
    expect("fit 4+4 borrow", pair_fits(4, 4, BORROW_RULE), True)
    expect("fit 8+0 borrow", pair_fits(8, 0, BORROW_RULE), True)
    expect("fit 6+1 borrow", pair_fits(6, 1, BORROW_RULE), True)
    for a in range(9):
        for b in range(9):
            if pair_fits(a, b, BORROW_RULE) and not pair_fits(a, b):
                failures.append(f"borrow rule admits {a}+{b} that the base rule rejects")
            if pair_fits(a, b, BORROW_RULE) != pair_fits(b, a, BORROW_RULE):
                failures.append(f"borrow rule not symmetric at {a},{b}")

    # bin index with pairs 1 and 3 split
    states = [SHARED] * PAIRS
    states[1] = states[3] = SPLIT
    expect("index line 0", bin_index(states, 0), 0)
    expect("index line 3", bin_index(states, 3), 2)
    expect("index line 4", bin_index(states, 4), 3)
    expect("index line 7", bin_index(states, 7), 5)
    expect("index line 63", bin_index(states, 63), 33)
    expect("count", bin_count(states), 34)

    # placement: odd class 3 starts at granule 5
    shifted, mask = place(1, 3, bytes(range(24)))
    expect("odd mask", mask, ((1 << 24) - 1) << 40)
    expect("odd round trip", extract(1, 3, shifted)[:24], bytes(range(24)))

    # the specification's example: pair 5 at classes 3 and 4, line 10 grows to 5
    block = Allocator()
    block.setup_page(7, 0x1000, 33)
    block.write(7, 10, 3, line_data(1, 3))
    block.write(7, 11, 4, line_data(2, 4))
    expect("grow to 5", block.write(7, 10, 5, line_data(3, 5)), "repacked")
    expect("pair 5 split", block.record(7).pair_states[5], SPLIT)
    expect("line 11 address", block.record(7).address(11), 0x1000 + 6)
    expect("line 11 kept", block.read(7, 11), (4, line_data(2, 4) + bytes(32)))
    expect("line 10 new", block.read(7, 10), (5, line_data(3, 5) + bytes(24)))
    expect("shrink to 2", block.write(7, 10, 2, line_data(4, 2)), "written")
    expect("still split", block.record(7).pair_states[5], SPLIT)

    # relocation once the bin count exceeds the capacity
    block.write(7, 20, 8, line_data(5, 8))
    block.free_regions.append(3)
    expect("second split", block.write(7, 21, 1, line_data(6, 1)), "repacked")
    expect("pair 5 merged back", block.record(7).pair_states[5], SHARED)
    expect("no relocation at 33", block.record(7).base, 0x1000)
    block.write(7, 30, 6, line_data(7, 6))
    expect("third split", block.write(7, 31, 3, line_data(8, 3)), "repacked")
    expect("relocated", (block.record(7).base, block.released_regions), (3 * REGION_BINS, [0x1000 // REGION_BINS]))
    expect("data after move", block.read(7, 20), (8, line_data(5, 8)))

    # borrowing rule: classes 4 and 3, line 0 grows to 5
    for rule, outcome in ((BASE_RULE, "written"), (BORROW_RULE, "repacked")):
        block = Allocator(rule=rule)
        block.setup_page(1, 0x40, 64)
        block.write(1, 0, 4, line_data(1, 4))
        block.write(1, 1, 3, line_data(2, 3))
        expect(f"{rule} grow 4+3 to 5+3", block.write(1, 0, 5, line_data(3, 5)), outcome)
        expect(f"{rule} rewrite 5 stays", block.write(1, 0, 5, line_data(4, 5)), "written")
        expect(f"{rule} buddy intact", block.read(1, 1), (3, line_data(2, 3) + bytes(40)))

    # zero line, class error and the record format
    block = Allocator()
    block.setup_page(2, 0x80)
    expect("zero write", block.write(2, 5, 0, b""), "written")
    expect("zero read", block.read(2, 5), (0, bytes(BIN_BYTES)))
    expect("class 9", block.write(2, 5, 9, bytes(72)), "dropped")
    expect("class errors", block.counters["class_errors"], 1)
    record = PageRecord(0x3_0000_0040, 40, states, [j % 9 for j in range(LINES)])
    again = PageRecord.decode(record.encode())
    expect("record round trip", (again.base, again.capacity, again.pair_states, again.classes),
           (record.base, record.capacity, record.pair_states, record.classes))

    # bad inputs must be refused
    for name, call in (("class 9 fit", lambda: pair_fits(9, 0)),
                       ("negative class", lambda: place(0, -1, b"")),
                       ("capacity 65", lambda: PageRecord(0, 65)),
                       ("unknown rule", lambda: pair_fits(1, 1, "loose"))):
        try:
            call()
            failures.append(f"{name}: accepted")
        except ValueError:
            pass

    for text in failures:
        print(f"FAIL {text}")
    print("selftest", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--rule", choices=(BASE_RULE, BORROW_RULE), default=BASE_RULE)
    parser.add_argument("trace", nargs="?")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.trace:
        parser.error("give --selftest or a trace file")
    run_trace(args.trace, args.rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
