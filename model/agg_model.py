#!/usr/bin/env python3
"""Transaction-level reference model of the partial-aggregate combiner."""

import argparse
import pathlib
import random
import sys

BANKS = 4
SLOTS = 256

OP_FLUSH = 0x01
OP_STATS = 0x02
OP_STATS_CLEAR = 0x03

KIND_EVICT = 1
KIND_FLUSH = 2
KIND_FLUSH_DONE = 3
KIND_STATS = 4
KIND_ERROR = 5

STREAM_RESPONSE = 4
STREAM_END = 0xF

STEP_BEAT = 0x00
STEP_BARRIER = 0x01
STEP_IDLE = 0x02

WRITE_COMMAND = "python3 model/agg_model.py --write tests/cases"


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def key_hash(key):
    folded = 0
    for shift in range(0, 60, 10):
        folded ^= (key >> shift) & 0x3FF
    folded ^= (key >> 60) & 0xF
    return folded


def bank_slot(key):
    folded = key_hash(key)
    return folded & 3, folded >> 2


def key_for(bank, slot, upper):
    """A key whose upper bits are taken from upper and whose hash lands on bank and slot."""
    key = (upper & mask(64)) & ~mask(10)
    return key | (key_hash(key) ^ (slot << 2 | bank))


def record_beat(key, total, count, minimum, maximum, reserved=0):
    return ((key & mask(64))
            | (total & mask(64)) << 64
            | (count & mask(32)) << 128
            | (minimum & mask(32)) << 160
            | (maximum & mask(32)) << 192
            | (reserved & mask(31)) << 224)


def config_beat(opcode, tag, filler=0, reserved=0):
    return ((filler & mask(224))
            | (tag & 0xFFFF) << 224
            | (opcode & 0xFF) << 240
            | (reserved & 0x7F) << 248
            | 1 << 255)


def field(beat, low, width):
    return (beat >> low) & mask(width)


class Group:
    __slots__ = ("key", "total", "count", "minimum", "maximum", "epoch")

    def __init__(self, key, total, count, minimum, maximum, epoch):
        self.key = key
        self.total = total
        self.count = count
        self.minimum = minimum
        self.maximum = maximum
        self.epoch = epoch

    def merge(self, total, count, minimum, maximum):
        self.total = (self.total + total) & mask(64)
        self.count = (self.count + count) & mask(32)
        self.minimum = min(self.minimum, minimum)
        self.maximum = max(self.maximum, maximum)

    def beat(self, kind):
        return (record_beat(self.key, self.total, self.count, self.minimum, self.maximum)
                | (self.epoch & 0xFFFF) << 224
                | kind << 240)


class Emission:
    """One egress beat. Walk beats of one bank and one FLUSH share a set, in which order is free."""

    __slots__ = ("stream", "beat", "order_set")

    def __init__(self, stream, beat, order_set):
        self.stream = stream
        self.beat = beat
        self.order_set = order_set


class Combiner:
    COUNTERS = ("accepted", "merged", "installed", "evicted", "walked", "dropped")

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.table = [[None] * SLOTS for _ in range(BANKS)]
        self.epoch = 0
        self.counters = dict.fromkeys(self.COUNTERS, 0)
        self.walk = None
        self.order_set = 0
        self.emitted = []

    def egress_reset(self, dropped_words):
        """Only the count is modelled, since which words sat in the crossing FIFO depends on timing."""
        self.counters["dropped"] = (self.counters["dropped"] + dropped_words) & mask(32)

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & mask(32)

    def _emit(self, stream, beat, order_set=None):
        if order_set is None:
            self.order_set += 1
            order_set = self.order_set
        self.emitted.append(Emission(stream, beat, order_set))

    # ingress

    def beat(self, value):
        if value >> 255:
            opcode = field(value, 240, 8)
            tag = field(value, 224, 16)
            if opcode == OP_FLUSH:
                self.flush(tag)
            elif opcode == OP_STATS:
                self.stats(tag)
            elif opcode == OP_STATS_CLEAR:
                self.stats_clear(tag)
            else:
                self.error(tag, opcode)
        else:
            self.record(field(value, 0, 64),
                        field(value, 64, 64),
                        field(value, 128, 32),
                        to_signed(field(value, 160, 32), 32),
                        to_signed(field(value, 192, 32), 32))

    def record(self, key, total, count, minimum, maximum):
        bank, slot = bank_slot(key)
        group = self.table[bank][slot]
        self._count("accepted")

        if group is not None and group.key == key and group.epoch == self.epoch:
            group.merge(total, count, minimum, maximum)
            self._count("merged")
            return

        if group is not None:
            self._emit(bank, group.beat(KIND_EVICT))
            self._count("evicted")
            if self.walk is not None and group.epoch == self.walk["epoch"]:
                self.walk["emitted"] += 1
        self.table[bank][slot] = Group(key, total & mask(64), count & mask(32), minimum, maximum, self.epoch)
        self._count("installed")

    def flush(self, tag):
        if self.walk is not None:
            self.finish_walk()
        self.walk = {"epoch": self.epoch, "tag": tag, "position": [0] * BANKS, "emitted": 0,
                     "order_sets": []}
        for _ in range(BANKS):
            self.order_set += 1
            self.walk["order_sets"].append(self.order_set)
        self.epoch = (self.epoch + 1) & 0xFFFF

    def step_walk(self, slots):
        """Advance every bank's walk by up to slots slots, and send FLUSH_DONE once all banks are done."""
        walk = self.walk
        if walk is None:
            return
        for bank in range(BANKS):
            end = min(SLOTS, walk["position"][bank] + slots)
            for slot in range(walk["position"][bank], end):
                group = self.table[bank][slot]
                if group is not None and group.epoch == walk["epoch"]:
                    self._emit(bank, group.beat(KIND_FLUSH), walk["order_sets"][bank])
                    self._count("walked")
                    walk["emitted"] += 1
                    self.table[bank][slot] = None
            walk["position"][bank] = end
        if min(walk["position"]) < SLOTS:
            return
        done = (walk["tag"]
                | (walk["emitted"] & mask(32)) << 32
                | walk["epoch"] << 224
                | KIND_FLUSH_DONE << 240)
        self._emit(STREAM_RESPONSE, done)
        self.walk = None

    def finish_walk(self):
        self.step_walk(SLOTS)

    def stats(self, tag):
        values = [self.counters[name] for name in self.COUNTERS]
        beat = tag | self.epoch << 224 | KIND_STATS << 240
        for index, value in enumerate(values):
            beat |= value << (32 + 32 * index)
        self._emit(STREAM_RESPONSE, beat)

    def stats_clear(self, tag):
        """STATS, after which the counters restart, so every later event is reported by the next response."""
        self.stats(tag)
        self.counters = dict.fromkeys(self.COUNTERS, 0)

    def error(self, tag, opcode):
        self._emit(STREAM_RESPONSE, tag | opcode << 16 | self.epoch << 224 | KIND_ERROR << 240)


# scenarios

class Scenario:
    """Ingress steps and the model's emissions for one bench run. Every FLUSH is followed by a barrier."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Combiner()
        self.steps = []
        self.tag = 0x100 * (seed & 0xFF)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFFFF
        return self.tag

    def send(self, value):
        self.steps.append((STEP_BEAT, value))
        self.model.beat(value)

    def barrier(self):
        self.model.finish_walk()
        self.steps.append((STEP_BARRIER, 0))

    def idle(self, cycles):
        self.steps.append((STEP_IDLE, cycles))

    def random_record(self, key, wide=False):
        draw = self.random
        if wide:
            total = draw.getrandbits(64)
            count = draw.getrandbits(32)
        else:
            total = draw.randint(-(1 << 40), 1 << 40)
            count = draw.randint(1, 1000)
        first = draw.randint(-(1 << 31), (1 << 31) - 1)
        second = draw.randint(-(1 << 31), (1 << 31) - 1)
        return record_beat(key, total, count, min(first, second), max(first, second),
                           draw.getrandbits(31))

    def random_config(self, opcode):
        return config_beat(opcode, self.next_tag(), self.random.getrandbits(224), self.random.getrandbits(7))

    def flush_and_stats(self):
        self.send(self.random_config(OP_FLUSH))
        self.barrier()
        self.send(self.random_config(OP_STATS))
        self.barrier()

    def distinct_keys(self, number, banks=range(BANKS)):
        used, keys = set(), []
        while len(keys) < number:
            bank = self.random.choice(list(banks))
            slot = self.random.randrange(SLOTS)
            if (bank, slot) in used:
                continue
            used.add((bank, slot))
            keys.append(key_for(bank, slot, self.random.getrandbits(64)))
        return keys

    def write(self, folder):
        header = f"// generated by: {WRITE_COMMAND}\n"
        lines = [f"{operation:02x}{value & mask(256):064x}" for operation, value in self.steps]
        (folder / f"{self.name}_in.hex").write_text(header + "\n".join(lines) + "\n")
        lines = [f"{emission.stream:x}{emission.order_set & 0xFFF:03x}{emission.beat:064x}"
                 for emission in self.model.emitted]
        lines.append(f"{STREAM_END:x}{0:067x}")
        (folder / f"{self.name}_out.hex").write_text(header + "\n".join(lines) + "\n")
        return len(self.steps), len(self.model.emitted)


def uniform_scenario():
    scenario = Scenario("uniform", 11)
    keys = scenario.distinct_keys(320)
    for _ in range(6000):
        scenario.send(scenario.random_record(scenario.random.choice(keys)))
    scenario.flush_and_stats()
    return scenario


def hot_scenario():
    scenario = Scenario("hot", 12)
    key = scenario.distinct_keys(1)[0]
    for _ in range(3000):
        scenario.send(scenario.random_record(key))
    scenario.flush_and_stats()
    return scenario


def bank_scenario():
    scenario = Scenario("bank", 13)
    keys = scenario.distinct_keys(200, banks=[0])
    previous = None
    while len(scenario.steps) < 4000:
        order = keys[:]
        scenario.random.shuffle(order)
        if order[0] == previous:
            order.append(order.pop(0))
        for key in order:
            scenario.send(scenario.random_record(key))
        previous = order[-1]
    scenario.flush_and_stats()
    return scenario


def collide_scenario():
    scenario = Scenario("collide", 14)
    draw = scenario.random

    # two keys alternating on one slot
    bank, slot = 2, 77
    first = key_for(bank, slot, draw.getrandbits(64))
    second = key_for(bank, slot, draw.getrandbits(64))
    for index in range(200):
        scenario.send(scenario.random_record(first if index % 2 else second))
    scenario.idle(40)

    # three keys on one slot with repeats
    trio = [key_for(1, 5, draw.getrandbits(64)) for _ in range(3)]
    for _ in range(300):
        scenario.send(scenario.random_record(draw.choice(trio), wide=True))
    scenario.idle(40)

    # extreme values
    edge = key_for(3, 200, draw.getrandbits(64))
    scenario.send(record_beat(edge, mask(63), mask(32), (1 << 31) - 1, -(1 << 31)))
    scenario.send(record_beat(edge, 1, 2, -(1 << 31), (1 << 31) - 1))
    scenario.send(record_beat(edge, -5, 0, 0, 0))

    # many keys on a few slots of every bank
    places = [(bank, draw.randrange(SLOTS)) for bank in range(BANKS) for _ in range(4)]
    pool = [key_for(bank, slot, draw.getrandbits(64)) for bank, slot in places for _ in range(4)]
    for _ in range(1500):
        scenario.send(scenario.random_record(draw.choice(pool)))
    scenario.flush_and_stats()

    # the same slots in the next epoch
    for _ in range(600):
        scenario.send(scenario.random_record(draw.choice(pool + trio)))
    scenario.send(scenario.random_config(0x00))
    scenario.flush_and_stats()

    # STATS_CLEAR with records right behind it
    scenario.send(scenario.random_config(OP_STATS_CLEAR))
    for _ in range(60):
        scenario.send(scenario.random_record(draw.choice(pool)))
    scenario.send(scenario.random_config(OP_STATS_CLEAR))
    for _ in range(20):
        scenario.send(scenario.random_record(draw.choice(pool)))
    scenario.barrier()
    scenario.send(scenario.random_config(OP_STATS_CLEAR))
    scenario.flush_and_stats()
    return scenario


SCENARIOS = (uniform_scenario, hot_scenario, bank_scenario, collide_scenario)


def write_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for build in SCENARIOS:
        scenario = build()
        steps, emissions = scenario.write(folder)
        print(f"{scenario.name}: {steps} steps, {emissions} egress beats")


# self-check

def check_equal(seen, expected, what):
    if seen != expected:
        raise AssertionError(f"{what}: expected {expected:#x}, seen {seen:#x}")


def beats(model, stream=None):
    return [emission.beat for emission in model.emitted if stream is None or emission.stream == stream]


def self_check():
    # hash
    check_equal(key_hash(0), 0, "hash of zero")
    check_equal(key_hash(0x3FF), 0x3FF, "hash of 0x3ff")
    check_equal(key_hash(1 << 10 | 1), 0, "hash of two equal fields")
    check_equal(key_hash(0xF << 60), 0xF, "hash of the top nibble")
    check_equal(key_hash(0x0123456789ABCDEF), 0x115, "hash of 0x0123456789abcdef")
    check_equal(bank_slot(0x3FF)[0], 3, "bank of 0x3ff")
    check_equal(bank_slot(0x3FF)[1], 255, "slot of 0x3ff")

    # merge and flush
    model = Combiner()
    model.beat(record_beat(5, 10, 1, -3, 7))
    model.beat(record_beat(5, -15, 2, -8, 2))
    model.beat(config_beat(OP_FLUSH, 0x11))
    model.finish_walk()
    group, done = beats(model)
    check_equal(group, 5 | mask(64) - 4 << 64 | 3 << 128 | mask(32) - 7 << 160 | 7 << 192 | KIND_FLUSH << 240,
                "merged group")
    check_equal(done, 0x11 | 1 << 32 | KIND_FLUSH_DONE << 240, "FLUSH_DONE of one group")

    # wrap of sum and count
    model = Combiner()
    model.beat(record_beat(9, mask(63), mask(32), 0, 0))
    model.beat(record_beat(9, 1, 2, 0, 0))
    model.beat(config_beat(OP_FLUSH, 0))
    model.finish_walk()
    group = beats(model)[0]
    check_equal(field(group, 64, 64), 1 << 63, "sum wraps")
    check_equal(field(group, 128, 32), 1, "count wraps")

    # alternating keys on one slot
    model = Combiner()
    first, second = 0x2, 0x3 << 10 | 0x1
    check_equal(key_hash(second), key_hash(first), "colliding keys")
    for key in (first, second, first):
        model.beat(record_beat(key, key, 1, 0, 0))
    model.beat(config_beat(OP_FLUSH, 0x22))
    model.finish_walk()
    model.beat(config_beat(OP_STATS, 0x23))
    evicted_first, evicted_second, flushed, done, stats = beats(model)
    check_equal(evicted_first, record_beat(first, first, 1, 0, 0) | KIND_EVICT << 240, "first eviction")
    check_equal(evicted_second, record_beat(second, second, 1, 0, 0) | KIND_EVICT << 240, "second eviction")
    check_equal(flushed, record_beat(first, first, 1, 0, 0) | KIND_FLUSH << 240, "walk emission")
    check_equal(done, 0x22 | 1 << 32 | KIND_FLUSH_DONE << 240, "evictions before FLUSH are not counted")
    check_equal(stats, 0x23 | 3 << 32 | 0 << 64 | 3 << 96 | 2 << 128 | 1 << 160 | 1 << 224 | KIND_STATS << 240,
                "STATS after collisions")

    # new-epoch record ahead of the walk
    model = Combiner()
    model.beat(record_beat(first, 4, 1, 0, 0))
    model.beat(config_beat(OP_FLUSH, 0x30))
    model.beat(record_beat(first, 6, 1, 0, 0))
    model.finish_walk()
    evicted, done = beats(model)
    check_equal(evicted, record_beat(first, 4, 1, 0, 0) | KIND_EVICT << 240, "closed group evicted with its epoch")
    check_equal(done, 0x30 | 1 << 32 | KIND_FLUSH_DONE << 240, "eviction after the advance is counted")
    model.beat(config_beat(OP_FLUSH, 0x31))
    model.finish_walk()
    check_equal(beats(model)[-2], record_beat(first, 6, 1, 0, 0) | 1 << 224 | KIND_FLUSH << 240,
                "current group left by the first walk")

    # a walk that has passed one slot and not yet the other
    model = Combiner()
    early, late = key_for(0, 10, 0x1000), key_for(0, 200, 0x2000)
    model.beat(record_beat(early, 1, 1, 0, 0))
    model.beat(record_beat(late, 2, 1, 0, 0))
    model.beat(config_beat(OP_FLUSH, 0x40))
    model.step_walk(100)
    model.beat(record_beat(early, 3, 1, 0, 0))
    model.beat(record_beat(late, 4, 1, 0, 0))
    model.finish_walk()
    walked, evicted, done = beats(model)
    check_equal(walked, record_beat(early, 1, 1, 0, 0) | KIND_FLUSH << 240, "slot behind the walk")
    check_equal(evicted, record_beat(late, 2, 1, 0, 0) | KIND_EVICT << 240, "slot ahead of the walk")
    check_equal(done, 0x40 | 2 << 32 | KIND_FLUSH_DONE << 240, "FLUSH_DONE counts both")

    # unknown opcode
    model = Combiner()
    model.beat(config_beat(0x7F, 0x1234, mask(224), 0x7F))
    model.beat(config_beat(0x00, 0x1235))
    check_equal(beats(model)[0], 0x1234 | 0x7F << 16 | KIND_ERROR << 240, "ERROR response")
    check_equal(beats(model)[1], 0x1235 | KIND_ERROR << 240, "ERROR for opcode 0x00")

    # counters restart at STATS_CLEAR
    model = Combiner()
    for key in (1, 2, 1):
        model.beat(record_beat(key, key, 1, 0, 0))
    model.egress_reset(3)
    model.beat(config_beat(OP_STATS_CLEAR, 0x50))
    model.beat(record_beat(2, 5, 1, 0, 0))
    model.beat(config_beat(OP_STATS, 0x51))
    model.beat(config_beat(OP_STATS_CLEAR, 0x52))
    model.beat(config_beat(OP_STATS, 0x53))
    cleared, after, cleared_again, empty = beats(model)
    check_equal(cleared, 0x50 | 3 << 32 | 1 << 64 | 2 << 96 | 3 << 192 | KIND_STATS << 240,
                "STATS_CLEAR reports the counts before it")
    check_equal(after, 0x51 | 1 << 32 | 1 << 64 | KIND_STATS << 240, "STATS counts from the clear")
    check_equal(cleared_again, 0x52 | 1 << 32 | 1 << 64 | KIND_STATS << 240, "STATS leaves the counters")
    check_equal(empty, 0x53 | KIND_STATS << 240, "STATS right after STATS_CLEAR")

    # epoch wrap and resets
    model = Combiner()
    model.epoch = 0xFFFF
    model.beat(config_beat(OP_FLUSH, 1))
    model.finish_walk()
    check_equal(model.epoch, 0, "epoch wraps")
    model.beat(record_beat(3, 1, 1, 0, 0))
    model.egress_reset(3)
    model.beat(config_beat(OP_STATS, 2))
    check_equal(beats(model)[-1], 2 | 1 << 32 | 1 << 96 | 3 << 192 | KIND_STATS << 240, "dropped words counted")
    model.core_reset()
    model.beat(config_beat(OP_STATS, 4))
    check_equal(beats(model)[-1], 4 | KIND_STATS << 240, "core reset clears counters")

    # reserved bits
    model = Combiner()
    model.beat(record_beat(8, 1, 1, 2, 3, mask(31)))
    model.beat(config_beat(OP_FLUSH, 0, mask(224), mask(7)))
    model.finish_walk()
    check_equal(beats(model)[0], record_beat(8, 1, 1, 2, 3) | KIND_FLUSH << 240, "reserved bits ignored")

    print("model check passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="assert the worked cases")
    parser.add_argument("--write", metavar="FOLDER", type=pathlib.Path, help="write the bench's test cases")
    arguments = parser.parse_args()
    if not arguments.check and arguments.write is None:
        parser.error("give --check or --write FOLDER")
    if arguments.check:
        self_check()
    if arguments.write is not None:
        write_cases(arguments.write)


if __name__ == "__main__":
    sys.exit(main())
