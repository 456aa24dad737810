#!/usr/bin/env python3
# Reference model of the Gunnlod-SPB space-point builder, cycle free and bit exact.

from collections import deque
from dataclasses import dataclass, field

MODULE_COUNT = 512
SLOT_CLUSTERS = 16
PRUNER_PASSES = 4
PRUNER_SIZE = 16
PRUNER_SLOT_MODULES = 8

COUNTER_NAMES = [
    "POINTS",
    "MODULES",
    "PAIR_DROPS",
    "OVERFLOWS",
    "PROTOCOL_ERRORS",
    "MISMATCHES",
    "SATURATIONS",
]

COUNTER_LIMIT = 0xFFFFFFFF

FLAG_LAST = 1 << 60
FLAG_OVERFLOW = 1 << 61
FLAG_SATURATED = 1 << 62
FLAG_PRUNED = 1 << 63


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clip(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


# Cluster words

def cluster_word(centroid, charge, module, start=False, end=False):
    assert 0 <= centroid < 4096 and 0 <= charge < 256 and 0 <= module < 1024
    return (centroid | charge << 12 | module << 20
            | (1 << 30 if start else 0) | (1 << 31 if end else 0))


def empty_word(module, centroid=0):
    return cluster_word(centroid, 0, module, True, True)


def split_word(word):
    return (word & 0xFFF, (word >> 12) & 0xFF, (word >> 20) & 0x3FF,
            bool(word >> 30 & 1), bool(word >> 31 & 1))


def module_words(module, clusters, junk_module=None):
    """Words of one module; clusters is a list of (centroid, charge)."""
    if not clusters:
        return [empty_word(module)]
    words = []
    last = len(clusters) - 1
    for index, (centroid, charge) in enumerate(clusters):
        number = module if index == 0 or junk_module is None else junk_module(index)
        words.append(cluster_word(centroid, charge, number, index == 0, index == last))
    return words


# Configuration

@dataclass
class Config:
    threshold: int = 0
    bounds: list = field(default_factory=lambda: [0x3FF] * 7)
    kconst: list = field(default_factory=lambda: [0] * 8)
    overlap: dict = field(default_factory=dict)
    bank_x: dict = field(default_factory=dict)
    bank_y: dict = field(default_factory=dict)
    bank_z: dict = field(default_factory=dict)
    overlap_source: object = None
    bank_source: object = None

    # A missing entry is made by the source when one is given, so that a case loads
    # only the entries that its traffic reads.
    def overlap_entry(self, index):
        if index not in self.overlap:
            if self.overlap_source is None:
                raise KeyError(f"overlap entry {index} read but never loaded")
            self.overlap[index] = self.overlap_source(index)
        return self.overlap[index]

    def bank_entry(self, bank, index):
        table = (self.bank_x, self.bank_y, self.bank_z)[bank]
        if index not in table:
            if self.bank_source is None:
                raise KeyError(f"bank {'XYZ'[bank]} entry {index} read but never loaded")
            table[index] = self.bank_source(bank, index)
        return table[index]


def overlap_word(low, high, ignored=0):
    """Table entry with signed 13-bit LO and HI; ignored fills bits 15:13 and 31:29."""
    return ((low & 0x1FFF) | (high & 0x1FFF) << 16
            | (ignored & 0x7) << 13 | (ignored >> 3 & 0x7) << 29)


def bank_word(rotation_u, rotation_v, translation, ignored=0):
    return ((rotation_u & 0xFFFF) | (rotation_v & 0xFFFF) << 16
            | (translation & 0xFFFFFF) << 32 | (ignored & 0xFF) << 56)


# Lookup and lanes

def module_type(module, bounds):
    return sum(1 for bound in bounds if module >= bound)


def overlap_index(kind, centroid):
    return kind << 6 | centroid >> 6


def window(config, kind, centroid):
    entry = config.overlap_entry(overlap_index(kind, centroid))
    low = signed(entry, 13)
    high = signed(entry >> 16, 13)
    return centroid + low, centroid + high


def charge_match(axial_charge, stereo_charge, threshold):
    return 8 * abs(axial_charge - stereo_charge) <= threshold * (axial_charge + stereo_charge)


def candidates(config, kind, axial, stereo):
    found = set()
    for row, (axial_centroid, axial_charge) in enumerate(axial):
        low, high = window(config, kind, axial_centroid)
        for column, (stereo_centroid, stereo_charge) in enumerate(stereo):
            if low <= stereo_centroid <= high and charge_match(axial_charge, stereo_charge,
                                                                config.threshold & 0xF):
                found.add((row, column))
    return found


# Ghost pruner

def prune(matrix, passes=PRUNER_PASSES):
    """Returns the accepted pairs by pass and the pairs left over."""
    left = set(matrix)
    accepted = []
    for _ in range(passes):
        row_count = {}
        column_count = {}
        for row, column in left:
            row_count[row] = row_count.get(row, 0) + 1
            column_count[column] = column_count.get(column, 0) + 1
        eligible = {(row, column) for row, column in left
                    if row_count[row] == 1 or column_count[column] == 1}
        chosen = set()
        for row, column in eligible:
            rivals = [pair for pair in eligible
                      if pair != (row, column) and (pair[0] == row or pair[1] == column)]
            if not rivals:
                chosen.add((row, column))
        accepted.append(sorted(chosen))
        rows = {row for row, _ in chosen}
        columns = {column for _, column in chosen}
        left = {(row, column) for row, column in left if row not in rows and column not in columns}
    return accepted, left


# A pruner slot carries several modules along its diagonal, each in rows and columns of its own, so
# the pass rule sees every module as if it were alone. Members are (candidates, rows, columns).

def slot_fits(members, rows, columns):
    used_rows = sum(member[1] for member in members)
    used_columns = sum(member[2] for member in members)
    return (len(members) < PRUNER_SLOT_MODULES and used_rows + rows <= PRUNER_SIZE
            and used_columns + columns <= PRUNER_SIZE)


def prune_slot(members):
    """Prunes the members together and returns each member's (accepted by pass, left over)."""
    matrix = set()
    offsets = []
    first_row = 0
    first_column = 0
    for found, rows, columns in members:
        offsets.append((first_row, first_column, rows))
        matrix |= {(first_row + row, first_column + column) for row, column in found}
        first_row += rows
        first_column += columns
    assert first_row <= PRUNER_SIZE and first_column <= PRUNER_SIZE
    by_pass, left = prune(matrix)

    def own(pairs, first_row, first_column, rows):
        return {(row - first_row, column - first_column) for row, column in pairs
                if first_row <= row < first_row + rows}

    results = []
    for first_row, first_column, rows in offsets:
        member_passes = [sorted(own(accepted, first_row, first_column, rows)) for accepted in by_pass]
        results.append((member_passes, own(left, first_row, first_column, rows)))
    return results


# Crossing and rotation

def crossing(axial_centroid, stereo_centroid, constant):
    u = (axial_centroid - 2048) * 8
    v, saturated = clip((stereo_centroid - axial_centroid) * constant, 16)
    return u, v, saturated


def round_half_up(accumulator):
    return (accumulator + (1 << 14)) >> 15


def rotate(word, u, v):
    rotation_u = signed(word, 16)
    rotation_v = signed(word >> 16, 16)
    translation = signed(word >> 32, 24)
    accumulator = translation * (1 << 15) + rotation_u * u + rotation_v * v
    return clip(round_half_up(accumulator), 20)


def point_word(x, y, z, last=False, overflow=False, saturated=False, pruned=False):
    return ((x & 0xFFFFF) | (y & 0xFFFFF) << 20 | (z & 0xFFFFF) << 40
            | (FLAG_LAST if last else 0) | (FLAG_OVERFLOW if overflow else 0)
            | (FLAG_SATURATED if saturated else 0) | (FLAG_PRUNED if pruned else 0))


def split_point(word):
    return (signed(word, 20), signed(word >> 20, 20), signed(word >> 40, 20),
            bool(word & FLAG_LAST), bool(word & FLAG_OVERFLOW),
            bool(word & FLAG_SATURATED), bool(word & FLAG_PRUNED))


# Cluster buffer, one per side

@dataclass
class Descriptor:
    module: int
    clusters: list
    overflow: bool


class ClusterBuffer:
    def __init__(self, counters):
        self.counters = counters
        self.open = None
        self.descriptors = deque()
        self.bad_start_in_module = 0

    def close(self):
        if self.open.overflow:
            self.counters.add("OVERFLOWS")
        self.descriptors.append(self.open)
        self.open = None

    def push(self, word):
        centroid, charge, module, start, end = split_word(word)
        if start:
            if self.open is not None and module >= MODULE_COUNT:
                self.bad_start_in_module += 1
            if self.open is not None:
                self.counters.add("PROTOCOL_ERRORS")
                self.open = None
            if module >= MODULE_COUNT:
                self.counters.add("PROTOCOL_ERRORS")
                return
            self.open = Descriptor(module, [], False)
            if end and charge == 0:
                self.close()
                return
        elif self.open is None:
            return
        if len(self.open.clusters) < SLOT_CLUSTERS:
            self.open.clusters.append((centroid, charge))
        else:
            self.open.overflow = True
        if end:
            self.close()


class Counters:
    def __init__(self):
        self.values = {name: 0 for name in COUNTER_NAMES}

    def add(self, name, amount=1):
        self.values[name] = min(COUNTER_LIMIT, self.values[name] + amount)

    def as_list(self):
        return [self.values[name] for name in COUNTER_NAMES]


# Whole block

class Model:
    def __init__(self, config):
        self.config = config
        self.counters = Counters()
        self.axial = ClusterBuffer(self.counters)
        self.stereo = ClusterBuffer(self.counters)
        self.points = []
        self.trace = []
        self.slot = []

    def snapshot(self):
        return list(self.points), self.counters.as_list()

    def feed(self, axial_words, stereo_words):
        for word in axial_words:
            self.axial.push(word)
        for word in stereo_words:
            self.stereo.push(word)
        self.sequence()

    def sequence(self):
        axial = self.axial.descriptors
        stereo = self.stereo.descriptors
        while axial and stereo:
            if axial[0].module == stereo[0].module:
                self.build(axial.popleft(), stereo.popleft())
                continue
            self.counters.add("MISMATCHES")
            distance = (stereo[0].module - axial[0].module) % MODULE_COUNT
            if distance < 256:
                self.trace.append(("mismatch", "axial", axial.popleft().module))
            else:
                self.trace.append(("mismatch", "stereo", stereo.popleft().module))
        self.close_slot()

    def build(self, axial, stereo):
        config = self.config
        self.counters.add("MODULES")
        if not axial.clusters or not stereo.clusters:
            self.trace.append(("module", axial.module, 0, 0))
            return
        kind = module_type(axial.module, config.bounds)
        matrix = candidates(config, kind, axial.clusters, stereo.clusters)
        rows = len(axial.clusters)
        columns = len(stereo.clusters)
        if not slot_fits([member[:3] for member in self.slot], rows, columns):
            self.close_slot()
        self.slot.append((matrix, rows, columns, axial, stereo, kind))

    def close_slot(self):
        """Prunes the open slot. The block closes it when the comparator runs dry; so does the
        model, at the end of what it was fed, and the points come out unchanged by the packing."""
        members = self.slot
        self.slot = []
        if not members:
            return
        results = prune_slot([member[:3] for member in members])
        self.counters.add("PAIR_DROPS", sum(len(left) for _, left in results))
        for (_, _, _, axial, stereo, kind), (by_pass, left) in zip(members, results):
            self.emit(axial, stereo, kind, by_pass, left)

    def emit(self, axial, stereo, kind, by_pass, left):
        config = self.config
        pairs = sorted(pair for accepted in by_pass for pair in accepted)
        self.trace.append(("module", axial.module, len(pairs), len(left)))
        overflow = axial.overflow or stereo.overflow
        constant = config.kconst[kind] & 0xFF
        for number, (row, column) in enumerate(pairs):
            axial_centroid = axial.clusters[row][0]
            stereo_centroid = stereo.clusters[column][0]
            u, v, saturated = crossing(axial_centroid, stereo_centroid, constant)
            coordinates = []
            for bank in range(3):
                value, clipped = rotate(config.bank_entry(bank, axial.module), u, v)
                coordinates.append(value)
                saturated = saturated or clipped
            self.points.append(point_word(*coordinates, last=number == len(pairs) - 1,
                                          overflow=overflow, saturated=saturated,
                                          pruned=bool(left)))
            self.counters.add("POINTS")
            if saturated:
                self.counters.add("SATURATIONS")

    def clean(self):
        """True when no module is open and no descriptor waits for its partner."""
        return (self.axial.open is None and self.stereo.open is None
                and not self.axial.descriptors and not self.stereo.descriptors)


def run(config, axial_words, stereo_words):
    model = Model(config)
    model.feed(axial_words, stereo_words)
    return model


# Checks against the worked cases

def self_test():
    def matrix_of(rows):
        return {(row, column) for row, columns in enumerate(rows) for column in columns}

    cases = {
        "a": ([[0, 1], [1]], [[(0, 0), (1, 1)], [], [], []], 0),
        "b": ([[0], [0]], [[], [], [], []], 2),
        "c": ([[0, 1], [1, 2], [2]], [[(0, 0), (2, 2)], [(1, 1)], [], []], 0),
        "d": ([[0, 1], [1, 2], [2, 3], [3, 4], [4, 5], [5, 6], [5, 6]],
              [[(0, 0)], [(1, 1)], [(2, 2)], [(3, 3)]], 6),
        "chain of ten": ([[column, column + 1] for column in range(10)],
                         [[(0, 0), (9, 10)], [(1, 1), (8, 9)], [(2, 2), (7, 8)], [(3, 3), (6, 7)]], 4),
        "e": ([[0, 1]], [[], [], [], []], 2),
    }
    for name, (rows, expected, dropped) in cases.items():
        by_pass, left = prune(matrix_of(rows))
        assert by_pass == expected, (name, by_pass)
        assert len(left) == dropped, (name, left)
        print(f"pruner case {name}: passes {by_pass}, dropped {len(left)}")

    slot_members = [(matrix_of(rows), len(rows), 1 + max(column for row in rows for column in row))
                    for name, (rows, _, _) in cases.items() if name in "abce"]
    for (found, _, _), (by_pass, left) in zip(slot_members, prune_slot(slot_members)):
        assert (by_pass, left) == prune(found), by_pass
    print("worked cases a, b, c and e pruned together in one slot give their own results")

    import random
    generator = random.Random(1)
    slots = 0
    while slots < 2000:
        members = []
        while True:
            rows = generator.choice([1, 1, 2, 3, 4, 8, 9, 16])
            columns = generator.choice([1, 1, 2, 3, 4, 8, 9, 16])
            if not slot_fits(members, rows, columns):
                break
            found = {(row, column) for row in range(rows) for column in range(columns)
                     if generator.random() < 0.3}
            members.append((found, rows, columns))
        for (found, _, _), result in zip(members, prune_slot(members)):
            assert result == prune(found), (members, result)
        slots += 1
    assert slot_fits([({(0, 0)}, 1, 1)] * 7, 1, 1) and not slot_fits([({(0, 0)}, 1, 1)] * 8, 1, 1)
    assert not slot_fits([(set(), 8, 2)], 9, 1) and slot_fits([(set(), 8, 2)], 8, 14)
    print("2000 random slots give every member its own result")

    assert rotate(bank_word(0x4000, 0x4000, 1000), 800, 41) == (1421, False)
    assert round_half_up(-20 * (1 << 15) - (1 << 14)) == -20
    assert round_half_up(1 << 14) == 1
    assert round_half_up((1 << 14) - 1) == 0
    assert round_half_up(-(1 << 14)) == 0
    assert round_half_up(-(1 << 14) - 1) == -1
    assert round_half_up(-3 * (1 << 14)) == -1
    assert round_half_up(3 * (1 << 14)) == 2
    assert rotate(bank_word(2048, 0, 5), 8, 0) == (6, False)
    assert rotate(bank_word(-2048, 0, 5), 8, 0) == (5, False)
    assert rotate(bank_word(-6144, 0, 5), 8, 0) == (4, False)
    assert rotate(bank_word(0, 0, (1 << 23) - 1), 0, 0) == ((1 << 19) - 1, True)
    assert rotate(bank_word(0, 0, -(1 << 23)), 0, 0) == (-(1 << 19), True)
    assert rotate(bank_word(0, 0, (1 << 19) - 1), 0, 0) == ((1 << 19) - 1, False)
    assert rotate(bank_word(0, 0, -(1 << 19)), 0, 0) == (-(1 << 19), False)
    assert rotate(bank_word(2048, 0, (1 << 19) - 1), 8, 0) == ((1 << 19) - 1, True)
    assert rotate(bank_word(-32768, -32768, 0), -16384, -32768) == (49152, False)
    assert rotate(bank_word(-32768, -32768, (1 << 19) - 49152), -16384, -32768) == ((1 << 19) - 1, True)
    assert crossing(2048, 2248, 255) == (0, 32767, True)
    assert crossing(2048, 1848, 255) == (0, -32768, True)
    assert crossing(0, 4095, 8) == (-16384, 32760, False)
    assert crossing(4095, 0, 1) == (16376, -4095, False)
    print("rounding and saturation examples pass")

    config = Config(threshold=8)
    config.overlap[overlap_index(0, 100)] = overlap_word(-4, 4)
    config.bank_x[7] = bank_word(0x7FFF, 0, 10)
    config.bank_y[7] = bank_word(0, 0x4000, -10)
    config.bank_z[7] = bank_word(0, 0, 0)
    config.kconst[0] = 2
    model = run(config, module_words(7, [(100, 50)]), module_words(7, [(103, 60)]))
    x, y, z, last, overflow, saturated, pruned = split_point(model.points[0])
    assert (x, y, z) == (10 + round_half_up(0x7FFF * (100 - 2048) * 8) - 0, -10 + 3, 0), (x, y, z)
    assert last and not (overflow or saturated or pruned)
    assert model.counters.as_list() == [1, 1, 0, 0, 0, 0, 0]
    print("one-point module example passes")


if __name__ == "__main__":
    self_test()
