#!/usr/bin/env python3
# Writes the testbench's case files in tests/cases from the reference model.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spb_model as spb

THRESHOLD_ADDRESS = 0x0008
BOUND_ADDRESS = 0x0010
KCONST_ADDRESS = 0x0040

# Section kinds, in bits 63:56 of a section's first word
SECTION_CASE = 0x10
SECTION_REGISTERS = 0x20
SECTION_HOLD_REGISTERS = 0x21
SECTION_TABLES = 0x30
SECTION_HOLD_TABLES = 0x31
SECTION_AXIAL = 0x40
SECTION_STEREO = 0x41
SECTION_POINTS = 0x50
SECTION_COUNTERS = 0x60
SECTION_PREFIX = 0x61
SECTION_END = 0xF0

# Case flags
FLAG_BIST_LOAD = 1
FLAG_RATE = 2
FLAG_NO_COUNTERS = 4
FLAG_HOLD = 8
FLAG_CUT = 16

HOLD_MARK = 1 << 32

TABLE_OVERLAP, TABLE_X, TABLE_Y, TABLE_Z = range(4)


def header(kind, count, argument=0):
    return kind << 56 | (argument & 0xFFFFFF) << 32 | count


def clamp(value, low, high):
    return max(low, min(high, value))


class Case:
    def __init__(self, config, flags=0, note=""):
        self.config = config
        self.flags = flags
        self.note = note
        self.axial = []
        self.stereo = []
        self.axial_hold = None
        self.stereo_hold = None
        self.hold_config = None
        self.model = None
        self.prefix = None

    def add(self, module, axial, stereo, junk=None):
        if axial is not None:
            self.axial += spb.module_words(module, axial, junk)
        if stereo is not None:
            self.stereo += spb.module_words(module, stereo, junk)

    def hold_here(self, config=None):
        """The bench stops both streams here; config, if given, is loaded before they go on."""
        self.axial_hold = len(self.axial)
        self.stereo_hold = len(self.stereo)
        self.hold_config = config
        self.flags |= FLAG_HOLD

    def evaluate(self):
        if self.flags & FLAG_HOLD:
            model = spb.Model(self.config)
            model.feed(self.axial[:self.axial_hold], self.stereo[:self.stereo_hold])
            self.prefix = model.snapshot()
            if self.hold_config is not None:
                model.config = self.hold_config
            model.feed(self.axial[self.axial_hold:], self.stereo[self.stereo_hold:])
            self.model = model
        else:
            self.model = spb.run(self.config, self.axial, self.stereo)
        if not self.flags & FLAG_CUT:
            assert self.model.clean(), f"case '{self.note}' leaves a module open or unpaired"
        return self.model

    def records(self, number):
        words = [header(SECTION_CASE, number, self.flags)]
        words += config_records(self.config, SECTION_REGISTERS, SECTION_TABLES)

        for kind, stream, hold in ((SECTION_AXIAL, self.axial, self.axial_hold),
                                   (SECTION_STEREO, self.stereo, self.stereo_hold)):
            words.append(header(kind, len(stream)))
            words += [word | (HOLD_MARK if index == hold else 0) for index, word in enumerate(stream)]

        if self.hold_config is not None:
            words += config_records(self.hold_config, SECTION_HOLD_REGISTERS, SECTION_HOLD_TABLES)
        if self.prefix is not None:
            points, counters = self.prefix
            words.append(header(SECTION_PREFIX, len(points)))
            words += counters
        words.append(header(SECTION_POINTS, len(self.model.points)))
        words += self.model.points
        words.append(header(SECTION_COUNTERS, len(spb.COUNTER_NAMES)))
        words += self.model.counters.as_list()
        return words


def config_records(config, register_kind, table_kind):
    registers = [(THRESHOLD_ADDRESS, config.threshold)]
    registers += [(BOUND_ADDRESS + 4 * index, bound) for index, bound in enumerate(config.bounds)]
    registers += [(KCONST_ADDRESS + 4 * index, constant) for index, constant in enumerate(config.kconst)]
    words = [header(register_kind, len(registers))]
    words += [address << 32 | data for address, data in registers]

    entries = [(TABLE_OVERLAP, index, data) for index, data in sorted(config.overlap.items())]
    for table, bank in ((TABLE_X, config.bank_x), (TABLE_Y, config.bank_y), (TABLE_Z, config.bank_z)):
        entries += [(table, index, data) for index, data in sorted(bank.items())]
    words.append(header(table_kind, len(entries)))
    for table, index, data in entries:
        words += [table << 9 | index, data]
    return words


def write_file(path, cases, command):
    words = []
    for number, case in enumerate(cases):
        if case.model is None:
            case.evaluate()
        words += case.records(number)
    words.append(header(SECTION_END, 0))
    with open(path, "w") as handle:
        handle.write(f"// {command}\n")
        for number, case in enumerate(cases):
            counters = ", ".join(f"{name.lower()} {value}" for name, value in
                                 zip(spb.COUNTER_NAMES, case.model.counters.as_list()))
            handle.write(f"// case {number}: {case.note}; {counters}\n")
        for word in words:
            handle.write(f"{word:016x}\n")
    print(f"{path}: {len(cases)} cases, {len(words)} words")


# Table sources

def overlap_source(rng, low_range, high_range):
    def make(index):
        return spb.overlap_word(-rng.randint(*low_range), rng.randint(*high_range), rng.randrange(64))
    return make


def uniform_overlap(windows):
    """Same window for every entry of a type; windows maps type to (low, high)."""
    def make(index):
        low, high = windows[index >> 6]
        return spb.overlap_word(low, high)
    return make


def bank_source(rng, translation_range, rotation_range=32767):
    def make(bank, index):
        return spb.bank_word(rng.randint(-rotation_range - 1, rotation_range),
                             rng.randint(-rotation_range - 1, rotation_range),
                             rng.randint(-translation_range, translation_range),
                             rng.randrange(256))
    return make


# Module shapes

def diagonal_module(rng, size, spread=36):
    """Axial and stereo clusters matched one to one, stereo order shuffled."""
    base = rng.randrange(8, 4096 - spread * size - 16)
    axial = [(base + spread * index + rng.randrange(8), rng.randint(20, 240)) for index in range(size)]
    stereo = [(centroid + rng.randint(-6, 6), clamp(charge + rng.randint(-8, 8), 1, 255))
              for centroid, charge in axial]
    rng.shuffle(stereo)
    return axial, stereo


def diagonal_config(rng):
    config = spb.Config(threshold=6, bounds=[64 * (index + 1) for index in range(7)],
                        kconst=[rng.randint(1, 255) for _ in range(8)])
    config.overlap_source = overlap_source(rng, (8, 14), (8, 14))
    config.bank_source = bank_source(rng, 300000)
    return config


def random_size(rng, empty, overflow):
    draw = rng.random()
    if draw < empty:
        return 0
    if draw < empty + overflow:
        return rng.randint(17, 24)
    return rng.randint(1, 16)


def random_module(rng, axial_size, stereo_size, spread=None, offset=20):
    if spread is None:
        spread = rng.choice([60, 300, 1000, 1500])
    center = rng.randint(spread + 40, 4095 - spread - 40)
    axial = [(clamp(center + rng.randint(-spread, spread), 0, 4095), rng.randint(1, 255))
             for _ in range(axial_size)]
    partners = rng.sample(axial, len(axial))
    stereo = []
    for index in range(stereo_size):
        if index < len(partners) and rng.random() < 0.8:
            centroid, charge = partners[index]
            stereo.append((clamp(centroid + rng.randint(-offset, offset), 0, 4095),
                           clamp(charge + rng.randint(-20, 20), 1, 255)))
        else:
            stereo.append((clamp(center + rng.randint(-spread, spread), 0, 4095), rng.randint(1, 255)))
    return axial, stereo


# Workload, alternating sizes and point_ready toggling

def workload_case(rng, clusters, points):
    config = diagonal_config(rng)
    case = Case(config, FLAG_BIST_LOAD | FLAG_RATE, f"sustained {clusters}x{clusters} modules")
    modules = -(-points // clusters)
    for module in range(modules):
        case.add(module % 512, *diagonal_module(rng, clusters))
    model = case.evaluate()
    assert model.counters.as_list() == [clusters * modules, modules, 0, 0, 0, 0, 0]
    return case


def alternating_case(rng, clusters, points):
    config = diagonal_config(rng)
    case = Case(config, FLAG_BIST_LOAD | FLAG_RATE, f"alternating {clusters}x{clusters} and 1x1 modules")
    pairs = -(-points // (clusters + 1))
    for pair in range(pairs):
        case.add(2 * pair % 512, *diagonal_module(rng, clusters))
        case.add((2 * pair + 1) % 512, *diagonal_module(rng, 1))
    model = case.evaluate()
    assert model.counters.values["POINTS"] == pairs * (clusters + 1)
    assert model.counters.values["PAIR_DROPS"] == 0 and model.counters.values["SATURATIONS"] == 0
    return case


# Small-module streams

# Sizes of the mixed stream, repeated in this order. Every size follows every size once, itself
# included, which is the de Bruijn sequence of pairs over 1 to 4.
MIXED_SIZES = [1, 1, 2, 1, 3, 1, 4, 2, 2, 3, 2, 4, 3, 3, 4, 4]


def stream_case(rng, sizes, modules, note):
    """n x n modules, n taken from sizes in turn, each axial cluster matching exactly one stereo cluster."""
    config = diagonal_config(rng)
    case = Case(config, FLAG_BIST_LOAD | FLAG_RATE, note)
    points = 0
    for step in range(modules):
        module = step % spb.MODULE_COUNT
        size = sizes[step % len(sizes)]
        axial, stereo = diagonal_module(rng, size)
        matrix = spb.candidates(config, spb.module_type(module, config.bounds), axial, stereo)
        assert len(matrix) == size, (module, sorted(matrix))
        assert len({row for row, _ in matrix}) == size and len({column for _, column in matrix}) == size
        case.add(module, axial, stereo)
        points += size
    model = case.evaluate()
    assert model.counters.as_list() == [points, modules, 0, 0, 0, 0, 0], model.counters.values
    last_flags = [bool(word & spb.FLAG_LAST) for word in model.points]
    assert sum(last_flags) == modules and last_flags[-1]
    return case


def owed_window(case, lanes):
    """Comparator cycles owed by points 10% to 90% of an n x n stream, ceil(n / lanes) a point."""
    owed = []
    size = 0
    for word in case.axial:
        size += 1
        if word >> 31 & 1:
            owed += [-(-size // lanes)] * size
            size = 0
    first = len(owed) // 10
    last = len(owed) - len(owed) // 10
    return sum(owed[first + 1:last + 1])


# Streams whose pace is measured on the inputs, without gaps and with point_ready high

def one_by_three_module(rng):
    """One axial cluster and three stereo clusters, one of which matches it."""
    centroid = rng.randint(200, 3800)
    charge = rng.randint(20, 240)
    match = rng.randrange(3)
    stereo = [(centroid + rng.randint(-6, 6), clamp(charge + rng.randint(-8, 8), 1, 255)) if index == match
              else (centroid + 40 * (index - match), rng.randint(20, 240)) for index in range(3)]
    return [(centroid, charge)], stereo


def paced_case(rng, groups, shape, note):
    """Groups of modules sent back to back, each side one word a cycle; shape is one of

    empty: a 1x1 module and two modules empty on both sides,
    dropped: a 1x1 module, then a two-cluster module on the axial side only and one on the stereo side
    only, which the number check drops one after the other,
    two: a 2x2 module,
    three: a 1x3 module and a 3x1 module.
    """
    config = diagonal_config(rng)
    case = Case(config, FLAG_BIST_LOAD | FLAG_RATE, note)
    module = 0

    def add_matching(axial, stereo):
        nonlocal module
        number = module % spb.MODULE_COUNT
        matrix = spb.candidates(config, spb.module_type(number, config.bounds), axial, stereo)
        assert len(matrix) == min(len(axial), len(stereo)), (number, sorted(matrix))
        case.add(number, axial, stereo)
        module += 1

    for _ in range(groups):
        if shape == "two":
            add_matching(*diagonal_module(rng, 2))
        elif shape == "three":
            add_matching(*one_by_three_module(rng))
            stereo, axial = one_by_three_module(rng)
            add_matching(axial, stereo)
        else:
            add_matching(*diagonal_module(rng, 1))
        if shape == "empty":
            case.add(module % spb.MODULE_COUNT, [], [])
            case.add((module + 1) % spb.MODULE_COUNT, [], [])
            module += 2
        elif shape == "dropped":
            case.add(module % spb.MODULE_COUNT, diagonal_module(rng, 2)[0], None)
            case.add((module + 1) % spb.MODULE_COUNT, None, diagonal_module(rng, 2)[1])
            module += 2

    # one more module, so that the last stereo head of the dropped shape meets its successor
    if shape == "dropped":
        add_matching(*diagonal_module(rng, 1))
    assert len(case.axial) == len(case.stereo)
    model = case.evaluate()
    points = {"empty": groups, "dropped": groups + 1, "two": 2 * groups, "three": 2 * groups}[shape]
    paired = {"empty": 3 * groups, "dropped": groups + 1, "two": groups, "three": 2 * groups}[shape]
    mismatches = 2 * groups if shape == "dropped" else 0
    assert model.counters.as_list() == [points, paired, 0, 0, 0, mismatches, 0], model.counters.values
    return case


# Unusual sizes packed back to back, then small modules that drop candidates

def packed_slots(members):
    """Slots as the fit rule fills them from modules that arrive back to back."""
    slots = [[]]
    for member in members:
        if not spb.slot_fits(slots[-1], member[1], member[2]):
            slots.append([])
        slots[-1].append(member)
    return slots


def packing_case(rng):
    config = diagonal_config(rng)
    case = Case(config, FLAG_BIST_LOAD, "unusual sizes packed back to back, then small modules with drops")
    members = []

    def add(axial, stereo, expected=None):
        module = len(members)
        matrix = spb.candidates(config, spb.module_type(module, config.bounds), axial, stereo)
        if expected is not None:
            want = {(row, column) for row, columns in enumerate(expected) for column in columns}
            assert matrix == want, (module, sorted(matrix), sorted(want))
        case.add(module, axial, stereo)
        members.append((matrix, len(axial), len(stereo)))

    # Matching pairs lie within 7 of each other and others at least 15 apart, because every
    # window reaches 8 to 14 half-strips on each side.
    def place(count, step=40):
        base = rng.randint(200, 3800 - step * count)
        return [base + step * index for index in range(count)]

    def clusters(centroids):
        return [(centroid, 100) for centroid in centroids]

    # seven 1x1 modules and a 9x9 module fill one slot exactly
    for _ in range(7):
        add(*diagonal_module(rng, 1))
    add(*diagonal_module(rng, 9))

    # a 9x1 module whose last row matches, then seven 1x1 modules, which fill its slot by count
    axial = place(9)
    add(clusters(axial), clusters([axial[8] + 3]), [[]] * 8 + [[0]])
    for _ in range(7):
        add(*diagonal_module(rng, 1))

    # two 1x8 modules take all sixteen columns, so the 1x1 module after them opens a slot
    for _ in range(2):
        match = rng.randrange(8)
        centroid = rng.randint(400, 3600)
        stereo = [centroid + 40 * (index - match) + (3 if index == match else 0) for index in range(8)]
        add(clusters([centroid]), clusters(stereo), [[match]])
    add(*diagonal_module(rng, 1))

    # small modules with ghosts: worked cases e, b and a, and two with one pair kept and two dropped
    def ghosts(kind):
        centroid = rng.randint(200, 3800)
        if kind == "e":
            add(clusters([centroid]), clusters([centroid - 3, centroid + 3]), [[0, 1]])
        elif kind == "b":
            add(clusters([centroid, centroid + 4]), clusters([centroid + 2]), [[0], [0]])
        elif kind == "a":
            add(clusters([centroid, centroid + 10]), clusters([centroid - 5, centroid + 5]), [[0, 1], [1]])
        elif kind == "2x3":
            add(clusters([centroid, centroid + 40]), clusters([centroid + 1, centroid + 38, centroid + 43]),
                [[0], [1, 2]])
        elif kind == "3x2":
            add(clusters([centroid, centroid + 4, centroid + 40]), clusters([centroid + 2, centroid + 41]),
                [[0], [0], [1]])
        else:
            add(*diagonal_module(rng, 1))

    for _ in range(48):
        ghosts(rng.choice(["e", "b", "a", "2x3", "3x2", "1x1"]))

    model = case.evaluate()
    slots = packed_slots(members)
    shapes = [[(rows, columns) for _, rows, columns in slot] for slot in slots]
    assert shapes[0] == [(1, 1)] * 7 + [(9, 9)], shapes[0]
    assert shapes[1] == [(9, 1)] + [(1, 1)] * 7, shapes[1]
    assert shapes[2] == [(1, 8), (1, 8)] and shapes[3][0] == (1, 1), shapes[2:4]
    dropping = [sum(1 for found, _, _ in slot if spb.prune(found)[1]) for slot in slots]
    assert sum(1 for count in dropping if count >= 2) >= 3, dropping
    assert model.counters.values["PAIR_DROPS"] >= 40, model.counters.values
    return case


# Random traffic

def random_case(rng, modules, mismatch=0.0, errors=0.0, junk=0.0, unsorted=False, load=0,
                translation=1 << 19, note="random"):
    if unsorted:
        bounds = [rng.randrange(0, 700) for _ in range(7)]
    else:
        bounds = sorted(rng.randrange(0, 560) for _ in range(7))
    config = spb.Config(threshold=rng.randint(2, 15), bounds=bounds,
                        kconst=[rng.randint(0, 255) for _ in range(8)])
    config.overlap_source = overlap_source(rng, (0, 30), (0, 30))
    config.bank_source = bank_source(rng, translation)
    case = Case(config, load, note)
    module = rng.randrange(512)
    for _ in range(modules):
        module = (module + (1 if rng.random() < 0.9 else rng.randint(2, 4))) % 512
        axial, stereo = random_module(rng, random_size(rng, 0.1, 0.05), random_size(rng, 0.1, 0.05))
        number_junk = None
        if rng.random() < 0.5:
            number_junk = lambda index: rng.randrange(1024)
        draw = rng.random()
        if draw < mismatch / 2:
            axial = None
        elif draw < mismatch:
            stereo = None
        case.add(module, axial, stereo, number_junk)
        if rng.random() < junk:
            side = rng.choice([case.axial, case.stereo])
            side += [spb.cluster_word(rng.randrange(4096), rng.randrange(256), rng.randrange(1024),
                                      False, rng.random() < 0.5) for _ in range(rng.randint(1, 3))]
        if rng.random() < errors:
            side = rng.choice([case.axial, case.stereo])
            if rng.random() < 0.5:
                bad = rng.randrange(512, 1024)
                length = rng.randint(1, 4)
                side += [spb.cluster_word(rng.randrange(4096), rng.randint(1, 255), bad, index == 0,
                                          index == length - 1) for index in range(length)]
            else:
                cut = rng.randint(1, 5)
                side += [spb.cluster_word(rng.randrange(4096), rng.randint(1, 255),
                                          (module + 1) % 512, index == 0, False) for index in range(cut)]

    # two whole modules on both sides close the case, so that the next case starts clean
    if modules:
        for _ in range(2):
            module = (module + 1) % 512
            case.add(module, *random_module(rng, rng.randint(1, 4), rng.randint(1, 4)))
    case.evaluate()
    return case


# Overflow, protocol errors, lost modules and empty modules

def error_cases(rng):
    cases = []

    def plain_config():
        config = spb.Config(threshold=8, bounds=[100, 200, 300, 400, 450, 480, 500],
                            kconst=[rng.randint(1, 255) for _ in range(8)])
        config.overlap_source = overlap_source(rng, (8, 14), (8, 14))
        config.bank_source = bank_source(rng, 400000, 16000)
        return config

    # overflow on either side and both
    case = Case(plain_config(), note="overflow")
    # copies of kept clusters beyond the 16th would add ghosts if they were stored
    axial, stereo = diagonal_module(rng, 16, 36)
    case.add(10, axial + axial[:1], stereo)
    axial, stereo = diagonal_module(rng, 16, 36)
    case.add(11, axial, stereo + stereo[:4])
    axial, stereo = diagonal_module(rng, 16, 36)
    case.add(12, axial + axial[:8], stereo + stereo[:8])
    axial, stereo = diagonal_module(rng, 3, 36)
    case.add(13, axial + [(rng.randrange(4096), rng.randint(1, 255)) for _ in range(37)], stereo)
    case.add(14, *diagonal_module(rng, 5))
    axial, _ = diagonal_module(rng, 17)
    case.add(15, axial, [])
    axial, stereo = diagonal_module(rng, 17, 36)
    case.add(16, axial, sorted(stereo))
    case.add(17, *diagonal_module(rng, 2))
    model = case.evaluate()
    assert model.counters.values["OVERFLOWS"] == 8, model.counters.values
    cases.append(case)

    # protocol errors, words outside modules
    case = Case(plain_config(), note="protocol errors")
    junk = [spb.cluster_word(100, 50, 20, False, False), spb.cluster_word(200, 60, 20, False, True)]
    case.axial += junk
    case.stereo += junk[1:]
    case.add(20, *diagonal_module(rng, 3))
    case.axial.append(spb.cluster_word(100, 90, 600, True, True))
    case.stereo.append(spb.empty_word(1000, 77))
    case.add(21, *diagonal_module(rng, 4))
    case.axial += [spb.cluster_word(300, 40, 700, True, False), spb.cluster_word(310, 40, 22, False, False),
                   spb.cluster_word(320, 40, 22, False, True), spb.cluster_word(330, 40, 22, False, True)]
    case.add(22, *diagonal_module(rng, 3))
    axial, stereo = diagonal_module(rng, 3)
    case.axial += spb.module_words(23, axial)[:-1]
    case.stereo += spb.module_words(23, stereo)
    case.add(24, *diagonal_module(rng, 2))
    axial, stereo = diagonal_module(rng, 4)
    case.axial += spb.module_words(25, axial)
    case.stereo += spb.module_words(25, stereo)[:2] + [spb.empty_word(25)]
    case.add(26, *diagonal_module(rng, 3))
    case.stereo += [spb.cluster_word(55, 9, 900, False, True), spb.cluster_word(56, 9, 901, False, False)]
    case.add(27, *diagonal_module(rng, 2))
    axial, stereo = diagonal_module(rng, 2)
    case.stereo += [spb.cluster_word(80, 30, 28, True, False)]
    case.add(28, axial, stereo)
    # an overflowing module cut by a start word never closes, so it is not an overflow
    axial, stereo = diagonal_module(rng, 18, 30)
    case.axial += spb.module_words(29, axial)[:-1]
    case.stereo += spb.module_words(29, stereo[:3])
    case.add(30, *diagonal_module(rng, 2))
    # a start word above 511 inside an open module is two errors
    axial, stereo = diagonal_module(rng, 3)
    case.axial += spb.module_words(31, axial)[:2] + [spb.cluster_word(500, 20, 700, True, False),
                                                     spb.cluster_word(510, 20, 31, False, True)]
    case.stereo += spb.module_words(31, stereo)
    case.add(32, *diagonal_module(rng, 2))
    model = case.evaluate()
    assert model.counters.values["PROTOCOL_ERRORS"] == 9, model.counters.values
    assert model.counters.values["OVERFLOWS"] == 0 and model.counters.values["MISMATCHES"] == 3
    cases.append(case)

    # modules lost on one side, and the comparison limits
    case = Case(plain_config(), note="lost modules")
    lost = {33: "axial", 36: "stereo", 38: "axial", 39: "axial", 41: "axial", 42: "stereo"}
    for module in range(30, 45):
        axial, stereo = diagonal_module(rng, rng.randint(1, 4))
        case.add(module, None if lost.get(module) == "axial" else axial,
                 None if lost.get(module) == "stereo" else stereo)
    case.add(100, diagonal_module(rng, 2)[0], None)
    case.add(355, *diagonal_module(rng, 2))
    case.add(356, None, diagonal_module(rng, 2)[1])
    case.add(100, *diagonal_module(rng, 2))
    case.add(510, *diagonal_module(rng, 2))
    case.add(511, diagonal_module(rng, 2)[0], None)
    case.add(0, *diagonal_module(rng, 2))
    case.add(1, *diagonal_module(rng, 2))
    model = case.evaluate()
    assert model.counters.values["MISMATCHES"] == 9, model.counters.values
    cases.append(case)

    # empty modules, and a charge-0 word that is not an empty module
    case = Case(plain_config(), note="empty modules")
    case.add(60, [], diagonal_module(rng, 3)[1])
    case.add(61, diagonal_module(rng, 3)[0], [])
    case.add(62, [], [])
    axial, stereo = diagonal_module(rng, 2)
    case.axial += [spb.cluster_word(axial[0][0], 0, 63, True, False),
                   spb.cluster_word(axial[1][0], axial[1][1], 63, False, True)]
    case.stereo += spb.module_words(63, [(axial[0][0] + 2, 0), stereo[1] if stereo[1][0] != stereo[0][0]
                                         else stereo[0]])
    case.axial.append(spb.empty_word(64, 1234))
    case.stereo.append(spb.empty_word(64, 4095))
    case.add(65, *diagonal_module(rng, 4))
    case.evaluate()
    cases.append(case)

    # two full events of 512 modules with lost modules, wrap included
    config = plain_config()
    case = Case(config, note="two events of 512 modules with lost modules")
    busy = set(rng.sample(range(1024), 24)) | {99, 101, 299, 301, 510, 512}
    lost = {100: "axial", 300: "stereo", 511: "axial", 512: "stereo", 700: "axial", 701: "stereo"}
    for step in range(1024):
        module = step % 512
        if step in busy:
            axial, stereo = diagonal_module(rng, rng.randint(1, 6))
        else:
            axial, stereo = [], []
        case.add(module, None if lost.get(step) == "axial" else axial,
                 None if lost.get(step) == "stereo" else stereo)
    model = case.evaluate()
    assert model.counters.values["MISMATCHES"] == 6, model.counters.values
    assert model.counters.values["MODULES"] == 1018
    cases.append(case)

    # the same errors on both sides, which the bench sends without gaps so that they meet in one cycle
    case = Case(plain_config(), note="the same errors on both sides at once")
    words = []
    axial, _ = diagonal_module(rng, 20, 30)
    words += spb.module_words(40, axial)
    words += [spb.cluster_word(100, 30, 800, True, False), spb.cluster_word(110, 30, 40, False, True)]
    words += spb.module_words(41, diagonal_module(rng, 3)[0])
    words += spb.module_words(42, diagonal_module(rng, 3)[0])[:2]
    words += spb.module_words(43, diagonal_module(rng, 4)[0])
    case.axial += words
    case.stereo += words
    model = case.evaluate()
    assert model.counters.values["OVERFLOWS"] == 2 and model.counters.values["PROTOCOL_ERRORS"] == 4
    cases.append(case)
    return cases


# Ghost pruner

def pass_features(matrix):
    """What each pass meets: accepted pairs and eligible pairs in conflict, by group of four."""
    features = set()
    left = set(matrix)
    for number in range(spb.PRUNER_PASSES):
        accepted, _ = spb.prune(left, 1)
        rows = {row for row, _ in left}
        columns = {column for _, column in left}
        row_count = {row: sum(1 for pair in left if pair[0] == row) for row in rows}
        column_count = {column: sum(1 for pair in left if pair[1] == column) for column in columns}
        eligible = {pair for pair in left if row_count[pair[0]] == 1 or column_count[pair[1]] == 1}
        for row, column in eligible:
            for other in eligible:
                if other == (row, column):
                    continue
                if other[0] == row:
                    features.add(("row conflict", number, row // 4, column // 4 == other[1] // 4))
                if other[1] == column:
                    features.add(("column conflict", number, column // 4, row // 4 == other[0] // 4))
        for row, column in accepted[0]:
            features.add(("accepted row", number, row // 4))
            features.add(("accepted column", number, column // 4))
        taken_rows = {row for row, _ in accepted[0]}
        taken_columns = {column for _, column in accepted[0]}
        left = {(row, column) for row, column in left
                if row not in taken_rows and column not in taken_columns}
    if left:
        features.add(("left", min(len(left), 40) // 10))
    return features


def conflict_modules(rng, config, count):
    """Greedy choice of random narrow-window modules that add pass features."""
    chosen = []
    seen = set()
    for _ in range(6000):
        spread = rng.choice([80, 120, 160, 220])
        base = rng.randint(100, 3600)
        axial = [(base + rng.randint(0, spread), 100) for _ in range(rng.randint(4, 16))]
        stereo = [(base + rng.randint(0, spread), 100) for _ in range(rng.randint(4, 16))]
        features = pass_features(spb.candidates(config, 0, axial, stereo))
        if features - seen:
            seen |= features
            chosen.append((axial, stereo))
            if len(chosen) == count:
                break
    return chosen


def pruner_cases(rng, clusters):
    config = spb.Config(threshold=1, bounds=[256, 1023, 1023, 1023, 1023, 1023, 1023],
                        kconst=[3, 200, 0, 0, 0, 0, 0, 0])
    config.overlap_source = uniform_overlap({0: (-10, 10), 1: (-30, 30)})
    config.bank_source = bank_source(rng, 200000, 16000)
    case = Case(config, note="worked pruner cases and ghost-heavy modules")

    def module_from(module, axial_centroids, stereo_centroids, expected=None, charge=100):
        axial = [(centroid, charge) for centroid in axial_centroids]
        stereo = [(centroid, charge) for centroid in stereo_centroids]
        if expected is not None:
            kind = spb.module_type(module, config.bounds)
            matrix = spb.candidates(config, kind, axial, stereo)
            want = {(row, column) for row, columns in enumerate(expected) for column in columns}
            assert matrix == want, (module, sorted(matrix), sorted(want))
        case.add(module, axial, stereo)

    base = 1000
    module_from(1, [base, base + 20], [base - 10, base + 10], [[0, 1], [1]])
    module_from(2, [base, base + 4], [base + 2], [[0], [0]])
    module_from(3, [base, base + 20, base + 40], [base - 10, base + 10, base + 30], [[0, 1], [1, 2], [2]])
    module_from(4, [base + 20 * row for row in range(10)], [base - 10 + 20 * column for column in range(11)],
                [[row, row + 1] for row in range(10)])
    module_from(5, [base], [base - 5, base + 5], [[0, 1]])
    module_from(6, [base + 20 * row for row in range(16)], [base - 10 + 20 * column for column in range(16)],
                [[row, row + 1] for row in range(15)] + [[15]])
    module_from(9, [base + 40 * row for row in range(16)], [base + 40 * column + 3 for column in range(16)])
    module_from(10, [2000, 2020, 2040, 3000], [1990, 2010, 2030, 2050, 3001, 3002], None)
    module_from(12, [base + 20 * row for row in range(6)] + [base + 100],
                [base - 10 + 20 * column for column in range(7)],
                [[0, 1], [1, 2], [2, 3], [3, 4], [4, 5], [5, 6], [5, 6]])
    # a row with two eligible pairs among rows 4 to 7, unresolved through all four passes
    module_from(15, [1931, 1938, 1933, 1928, 1951], [1962, 1952, 1933, 1953, 1929, 1942],
                [[2, 4], [2, 4, 5], [2, 4, 5], [2, 4], [1, 3, 5]])

    # modules chosen so that every pass meets accepted pairs and conflicts in every group of four
    # rows and columns
    for number, (axial, stereo) in enumerate(conflict_modules(rng, config, 60)):
        case.add(20 + number, axial, stereo)
    module_from(260, [base + row for row in range(16)], [base + column for column in range(16)])
    module_from(261, [base + row for row in range(6)], [base + column for column in range(6)])

    # ghost-heavy random modules of the wide window type
    for module in range(300, 340):
        center = rng.randint(200, 3800)
        axial = [(center + rng.randint(-60, 60), rng.choice([100, 100, 100, 60]))
                 for _ in range(rng.randint(2, 16))]
        stereo = [(center + rng.randint(-60, 60), rng.choice([100, 100, 100, 140]))
                  for _ in range(rng.randint(2, 16))]
        case.add(module, axial, stereo)

    model = case.evaluate()
    trace = {entry[1]: entry[2:] for entry in model.trace if entry[0] == "module"}
    assert trace[1] == (2, 0) and trace[2] == (0, 2) and trace[3] == (3, 0)
    assert trace[4] == (8, 4) and trace[5] == (0, 2) and trace[260] == (0, 256) and trace[261] == (0, 36)
    assert trace[9] == (16, 0) and trace[12] == (4, 6)
    by_pass, _ = spb.prune({(row, column) for row in range(10) for column in (row, row + 1)})
    assert all(by_pass)

    # 2,560 points in each stream keep the 10% to 90% window over 2,000 cycles even at one point a cycle
    alternating = alternating_case(rng, clusters, 2600)
    single = stream_case(rng, [1], 2560, "1x1 modules, five events")
    pairs = {(MIXED_SIZES[index - 1], MIXED_SIZES[index]) for index in range(len(MIXED_SIZES))}
    assert pairs == {(first, second) for first in range(1, 5) for second in range(1, 5)}
    mixed = stream_case(rng, MIXED_SIZES, 1024, "1x1 to 4x4 modules in a fixed mixed order, two events")
    packing = packing_case(rng)
    empty = paced_case(rng, 867, "empty", "1x1 modules, each followed by two modules empty on both sides")
    dropped = paced_case(rng, 866, "dropped", "1x1 modules, each followed by one module on each side alone")
    two = paced_case(rng, 1300, "two", "2x2 modules")
    three = paced_case(rng, 650, "three", "1x3 and 3x1 modules alternating")

    # Streams whose long modules tie up the 16-entry lane banks. The bench weighs each point by the
    # comparator cycles its module owes, so both must keep the window over 2,000 owed cycles.
    groups = -(-2600 // (clusters + 6))
    lane_mix = stream_case(rng, [clusters, 3, 3], 3 * groups,
                           f"{clusters}x{clusters} modules, each followed by two 3x3 modules")
    assert owed_window(lane_mix, clusters) > 2000
    # The sizes have their own seed, so that they are the same for every lane count.
    uniform_sizes = random.Random(51).choices(range(1, 17), k=400)
    assert set(uniform_sizes) == set(range(1, 17))
    uniform = stream_case(rng, uniform_sizes, len(uniform_sizes), "n x n modules, n uniform from 1 to 16")
    assert owed_window(uniform, clusters) > 2000

    # A long module may start in the comparator only when its load has at most four reads left, so
    # the loader must run LANES - 4 modules of 1 x 1 ahead of it. Four 1 x 1 modules after a long one
    # leave no spare module at LANES = 8, and seven leave three.
    lead_sizes = [clusters] + [1] * 4 + [clusters] + [1] * 7
    lead_groups = -(-2600 // sum(lead_sizes))
    lane_lead = stream_case(rng, lead_sizes, len(lead_sizes) * lead_groups,
                            f"{clusters}x{clusters} modules, each followed by four or by seven 1x1 modules in turn")
    assert owed_window(lane_lead, clusters) > 2000

    # The long modules stay 16 x 16 at every lane count and span two groups of stereo clusters
    # below 16 lanes. They are drawn last to keep the cases above unchanged.
    wide_groups = -(-2600 // 22)
    wide_mix = stream_case(rng, [16, 3, 3], 3 * wide_groups, "16x16 modules, each followed by two 3x3 modules")
    assert owed_window(wide_mix, clusters) > 2000
    return [case, alternating, single, mixed, packing, empty, dropped, two, three, lane_mix, uniform, lane_lead,
            wide_mix]


# 16 x 16 modules after runs of 1 x 1 modules

def wide_lead_cases(rng, clusters):
    """A 16 x 16 module may start in the comparator only with four reads of its load left, so after
    any run of 1 x 1 modules the loader must still be 12 modules ahead. Runs of 13 and 20 are longer
    than that lead, and 20 is also longer than the module queue. The third stream changes the run
    length after every 16 x 16 module, from 1 to 20 and again, so that short and long runs of odd
    and even length follow each other."""
    cases = []
    for ones in (13, 20):
        sizes = [16] + [1] * ones
        groups = -(-2600 // sum(sizes))
        case = stream_case(rng, sizes, len(sizes) * groups,
                           f"16x16 modules, each followed by {ones} 1x1 modules")
        assert owed_window(case, clusters) > 2000
        cases.append(case)

    # drawn after the two above to keep them unchanged
    sizes = []
    for ones in range(1, 21):
        sizes += [16] + [1] * ones
    rounds = -(-2600 // sum(sizes))
    case = stream_case(rng, sizes, len(sizes) * rounds,
                       "16x16 modules, each followed by 1 to 20 1x1 modules in turn")
    assert owed_window(case, clusters) > 2000
    cases.append(case)
    return cases


# Saturation and rounding

def extreme_cases(rng):
    config = spb.Config(threshold=1, bounds=[100, 200, 300, 400, 500, 1023, 1023],
                        kconst=[1, 255, 151, 128, 0, 7, 0, 0])
    config.overlap_source = uniform_overlap({kind: (-4096, 4095) for kind in range(8)})
    case = Case(config, note="saturation and rounding")
    half = 1 << 14
    top = (1 << 19) - 1

    def point(module, pairs, x, y, z):
        case.add(module, [(centroid, charge) for centroid, _, charge in pairs],
                 [(centroid, charge) for _, centroid, charge in pairs])
        config.bank_x[module] = spb.bank_word(*x)
        config.bank_y[module] = spb.bank_word(*y)
        config.bank_z[module] = spb.bank_word(*z)

    # exact halves with u = 8 and v = 1 or -1
    point(0, [(2049, 2050, 100)], (2048, 0, 5), (0, 16384, -5), (-2048, 0, 0))
    point(1, [(2049, 2050, 100)], (2047, 0, -7), (0, -16384, -7), (-6144, 0, 3))
    point(2, [(2049, 2048, 100)], (0, 16384, 11), (0, -16384, -11), (2048, -16384, -1))
    # translation at and beyond the output range
    point(3, [(2048, 2048, 100)], (0, 0, (1 << 23) - 1), (0, 0, -(1 << 23)), (0, 0, top))
    point(4, [(2049, 2049, 100)], (0, 0, -(1 << 19)), (2048, 0, top), (-2049, 0, -(1 << 19)))
    point(5, [(2049, 2049, 100)], (-2048, 0, -(1 << 19)), (2047, 0, top), (0, 0, (1 << 19)))
    # rounding of random exact halves around zero and the range ends
    for module in range(6, 40):
        translation = rng.choice([rng.randint(-40, 40), rng.randint(top - 40, top),
                                  rng.randint(-(1 << 19), -(1 << 19) + 40)])
        rotation = 2048 + 4096 * rng.randint(-8, 7)
        point(module, [(2049, 2049, 100)], (rotation, 0, translation), (0, rotation, translation),
              (rotation, rng.randint(-32768, 32767), -translation))
    # v beyond 16 bits, both signs, and products at full scale
    point(100, [(0, 4095, 100)], (-32768, 32767, 0), (-32768, -32768, 1000), (32767, 32767, -1000))
    point(101, [(4095, 0, 100)], (32767, -32768, 0), (-32768, -32768, -(1 << 23)), (0, 32767, 77))
    point(102, [(1000, 1100, 10), (3000, 3129, 200)], (100, 200, 300), (-400, 500, -600), (7, 8, 9))
    point(200, [(1000, 1217, 100)], (0, 32767, 0), (0, -32768, 0), (16, 16, 16))
    point(201, [(1000, 1218, 100)], (0, 32767, 0), (0, -32768, 0), (16, 16, 16))
    point(300, [(2000, 1744, 100)], (0, 32767, 0), (0, -32768, 0), (0, 0, 0))
    point(301, [(2000, 1743, 100)], (0, 32767, 0), (0, -32768, 0), (0, 0, 0))
    point(400, [(0, 4095, 100)], (-32768, 32767, -5), (-32768, 0, 0), (0, 0, 0))
    for module in range(500, 512):
        centroid = rng.choice([0, 1, 4094, 4095])
        point(module, [(centroid, 4095 - centroid, 100)],
              (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]), rng.randint(-(1 << 23), (1 << 23) - 1)),
              (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]), rng.randint(-1000, 1000)),
              (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]), rng.randint(-(1 << 19), 1 << 19)))
    model = case.evaluate()
    points = [spb.split_point(word) for word in model.points]
    assert points[0][:3] == (6, -4, 0) and points[1][:3] == (-7, -7, 2) and points[2][:3] == (11, -10, 0)
    assert points[3][:3] == (top, -(1 << 19), top) and points[3][5]
    assert points[4][:3] == (-(1 << 19), top, -(1 << 19)) and points[4][5]
    assert points[5][:3] == (-(1 << 19), top, top) and points[5][5]
    random_full = random_case(rng, 50, translation=(1 << 23) - 1,
                              note="random traffic with full-range translations")
    return [case, random_full]


# Interface tests: refusals while running, hold in mid-module, disable in mid-traffic

def interface_cases(rng):
    cases = []
    cases.append(random_case(rng, 40, note="traffic during refused accesses"))
    case = random_case(rng, 0, note="hold in mid-module, new tables and registers while disabled")
    config = case.config
    for module in range(50, 62):
        case.add(module, *random_module(rng, rng.randint(1, 8), rng.randint(1, 8)))
    axial, stereo = random_module(rng, 6, 5)
    case.axial += spb.module_words(62, axial)[:3]
    case.stereo += spb.module_words(62, stereo)[:2]
    changed = spb.Config(threshold=(config.threshold + 5) % 16, bounds=list(reversed(config.bounds)),
                         kconst=[rng.randint(0, 255) for _ in range(8)])
    changed.overlap_source = overlap_source(rng, (0, 40), (0, 40))
    changed.bank_source = bank_source(rng, 1 << 19)
    case.hold_here(changed)
    case.axial += spb.module_words(62, axial)[3:]
    case.stereo += spb.module_words(62, stereo)[2:]
    for module in range(63, 70):
        case.add(module, *random_module(rng, rng.randint(1, 8), rng.randint(1, 8)))
    case.evaluate()
    assert case.prefix[1][1] == 12
    cases.append(case)
    case = random_case(rng, 60, note="disable in mid-traffic")
    case.flags |= FLAG_NO_COUNTERS
    cases.append(case)
    return cases


def restart_cases(rng, note, clusters=8):
    """A long case that a reset or BIST cuts, and one that starts inside a module."""
    config = diagonal_config(rng)
    before = Case(config, FLAG_CUT, f"{note}, cut in mid-traffic")
    for module in range(150):
        before.add(module, *random_module(rng, rng.randint(1, clusters), rng.randint(1, clusters)))
    before.evaluate()
    config = diagonal_config(rng)
    after = Case(config, 0, f"{note}, resumes inside a module")
    axial, stereo = random_module(rng, 6, 6)
    after.axial += spb.module_words(37, axial)[2:]
    after.stereo += spb.module_words(36, stereo)[5:]
    for module in range(38, 80):
        if rng.random() < 0.3:
            axial, stereo = random_module(rng, rng.randint(0, clusters), rng.randint(0, clusters))
        else:
            axial, stereo = diagonal_module(rng, rng.randint(2, clusters))
        after.add(module, axial if module > 39 else None, stereo)
    model = after.evaluate()
    assert model.counters.values["MISMATCHES"] == 2

    # a stream of 1x1 modules long enough to be cut with the pruner queue full, and small modules
    # after it that start inside a module
    config = diagonal_config(rng)
    small_before = Case(config, FLAG_CUT | FLAG_BIST_LOAD, f"{note}, cut in a stream of 1x1 modules")
    for step in range(700):
        small_before.add(step % spb.MODULE_COUNT, *diagonal_module(rng, 1))
    small_before.evaluate()
    config = diagonal_config(rng)
    small_after = Case(config, FLAG_BIST_LOAD, f"{note}, small modules resuming inside a module")
    axial, stereo = diagonal_module(rng, 3)
    small_after.axial += spb.module_words(200, axial)[1:]
    small_after.stereo += spb.module_words(200, stereo)[2:]
    for step in range(160):
        small_after.add(201 + step, *diagonal_module(rng, MIXED_SIZES[step % len(MIXED_SIZES)]))
    model = small_after.evaluate()
    assert model.counters.values["MODULES"] == 160 and model.counters.values["PAIR_DROPS"] == 0
    return [before, after, small_before, small_after]


def ready_case(rng, clusters):
    config = diagonal_config(rng)
    case = Case(config, FLAG_BIST_LOAD, f"{clusters}x{clusters} modules under point_ready toggling")
    for module in range(-(-1800 // clusters)):
        case.add(module, *diagonal_module(rng, clusters))
    case.evaluate()
    return case


def stall_case(rng):
    config = diagonal_config(rng)
    case = Case(config, FLAG_BIST_LOAD, "1x1 modules around a 16x16 module under long point_ready stalls")
    for step in range(601):
        case.add(step % spb.MODULE_COUNT, *diagonal_module(rng, 16 if step == 300 else 1))
    model = case.evaluate()
    assert model.counters.as_list() == [616, 601, 0, 0, 0, 0, 0], model.counters.values
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=16, help="LANES of the top level (8 to 16)")
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    assert 8 <= arguments.lanes <= 16
    clusters = min(16, arguments.lanes)
    command = "python3 model/gen_cases.py" + ("" if arguments.lanes == 16 else f" --lanes {arguments.lanes}")
    os.makedirs(arguments.out, exist_ok=True)

    def write(name, cases):
        write_file(os.path.join(arguments.out, name + ".hex"), cases, command)

    write("workload", [workload_case(random.Random(1), clusters, 3200)])
    write("random_1", [random_case(random.Random(11), 110, note="random traffic, tables through APB"),
                       random_case(random.Random(12), 30, mismatch=0.1, load=FLAG_BIST_LOAD,
                                   note="random traffic with lost modules")])
    write("random_2", [random_case(random.Random(21), 150, mismatch=0.04, junk=0.05, load=FLAG_BIST_LOAD,
                                   note="random traffic with lost modules and stray words")])
    write("random_3", [random_case(random.Random(31), 150, mismatch=0.04, errors=0.05, junk=0.05,
                                   unsorted=True, load=FLAG_BIST_LOAD,
                                   note="random traffic with protocol errors and unsorted bounds")])
    write("errors", error_cases(random.Random(4)))
    write("pruner", pruner_cases(random.Random(5), clusters))
    write("extremes", extreme_cases(random.Random(6)))
    write("interface", interface_cases(random.Random(7)))
    write("core_reset", restart_cases(random.Random(8), "core reset"))
    write("apb_reset", [random_case(random.Random(9), 90, note="traffic across an APB reset")])
    write("bist", restart_cases(random.Random(10), "BIST"))
    rng = random.Random(13)
    write("ready", [ready_case(rng, clusters), stall_case(rng)])
    write("wide_lead", wide_lead_cases(random.Random(14), clusters))


if __name__ == "__main__":
    main()
