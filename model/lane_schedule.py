#!/usr/bin/env python3
"""Cycle model of the sequencer's loader and comparator, used to size the lane banks.

The loader reads one stereo word a cycle into a narrow bank (one or two clusters) or into ring
slots of LANES entries (one per group of LANES clusters). The comparator issues A x ceil(S / LANES)
rows per module, may start a module when its load has at most four reads left, and a module's bank
is free again in the fourth cycle after its last row. The module queue counts the module being
loaded, and its full flag is the count at the start of the cycle. Descriptors are always waiting
and the pruner credits are left out, so the figures are estimates of what the banks and the module
queue allow.
"""

import argparse
import math
import random


def ring_slots(lanes):
    return 32 // lanes + 4


NARROW_BANKS = 16
QUEUE_DEPTH = 13


def simulate(modules, lanes, slots, slot_size, narrow_banks, depth):
    """Returns the cycles from the first row to the last for modules, a list of (A, S)."""
    next_module = 0
    load_left = 0
    queue = []
    compare_left = 0
    current = None
    frees = []
    slots_used = 0
    narrow_used = 0
    done = 0
    cycle = 0
    first_row = None
    last_row = None
    while done < len(modules):
        for when, narrow, count in [entry for entry in frees if entry[0] == cycle]:
            if narrow:
                narrow_used -= count
            else:
                slots_used -= count
        frees = [entry for entry in frees if entry[0] != cycle]

        queue_full = len(queue) >= depth

        # comparator
        if compare_left == 0 and queue and (len(queue) >= 2 or load_left <= 4):
            current = queue.pop(0)
            axial, stereo = modules[current]
            compare_left = axial * math.ceil(stereo / lanes)
        if compare_left > 0:
            compare_left -= 1
            if first_row is None:
                first_row = cycle
            last_row = cycle
            if compare_left == 0:
                stereo = modules[current][1]
                narrow = stereo <= 2
                frees.append((cycle + 4, narrow, 1 if narrow else math.ceil(stereo / slot_size)))
                done += 1

        # loader
        if load_left == 0 and next_module < len(modules) and not queue_full:
            stereo = modules[next_module][1]
            if stereo <= 2:
                free = narrow_used < narrow_banks
            else:
                need = math.ceil(stereo / slot_size)
                free = slots_used + need <= slots
            if free:
                if stereo <= 2:
                    narrow_used += 1
                else:
                    slots_used += need
                queue.append(next_module)
                next_module += 1
                load_left = stereo - 1
        elif load_left > 0:
            load_left -= 1
        cycle += 1
    return last_row - first_row + 1


def pace(modules, lanes, **banks):
    """100 x the cycles that the comparator and the stereo load need, over the cycles taken."""
    compare = sum(axial * math.ceil(stereo / lanes) for axial, stereo in modules)
    need = max(compare, sum(stereo for _, stereo in modules), sum(axial for axial, _ in modules))
    return 100.0 * need / simulate(modules, lanes, **banks)


def streams(lanes, largest):
    """Named streams: a long module followed by 1 to 24, 32 or 40 short ones, repeated, and random mixes."""
    for long_size in range(3, largest + 1):
        for short_size in range(1, largest + 1):
            for count in list(range(1, 25)) + [32, 40]:
                group = [(long_size, long_size)] + [(short_size, short_size)] * count
                yield f"{long_size}x{long_size} + {count} x {short_size}x{short_size}", group * max(2, 150 // len(group))
    rng = random.Random(7)
    for _ in range(300):
        group = [(size, size) for size in (rng.randint(1, largest) for _ in range(rng.randint(2, 8)))]
        yield f"repeated {group}", group * (400 // len(group))
    for _ in range(300):
        group = [(rng.randint(1, largest), rng.randint(1, largest)) for _ in range(rng.randint(2, 6))]
        yield f"repeated {group}", group * (400 // len(group))
    for seed in range(5):
        sizes = random.Random(100 + seed)
        yield f"uniform 1 to 16, seed {100 + seed}", [(size, size) for size in (sizes.randint(1, 16) for _ in range(1000))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--largest", type=int, default=16, help="largest module size")
    parser.add_argument("--old", action="store_true", help="three 16-entry banks, six narrow, queue of 4")
    parser.add_argument("--slots", type=int, help="ring slots in place of 32 / LANES + 4")
    parser.add_argument("--narrow", type=int, help="narrow banks in place of 16")
    parser.add_argument("--depth", type=int, help="module queue entries in place of 13")
    arguments = parser.parse_args()
    lanes = arguments.lanes
    largest = arguments.largest
    if arguments.old:
        banks = dict(slots=3, slot_size=16, narrow_banks=6, depth=4)
    else:
        banks = dict(slots=ring_slots(lanes), slot_size=lanes, narrow_banks=NARROW_BANKS, depth=QUEUE_DEPTH)
    for key, value in (("slots", arguments.slots), ("narrow_banks", arguments.narrow), ("depth", arguments.depth)):
        if value is not None:
            banks[key] = value
    results = sorted((pace(modules, lanes, **banks), name) for name, modules in streams(lanes, largest))
    print(f"LANES {lanes}, modules up to {largest} x {largest}, {banks}")
    for figure, name in results[:5]:
        print(f"{figure:7.2f}  {name}")
    sizes = random.Random(1)
    named = {
        f"{lanes}x{lanes}, 3x3, 3x3": [(lanes, lanes), (3, 3), (3, 3)] * 300,
        "16x16, 3x3, 3x3": [(16, 16), (3, 3), (3, 3)] * 300,
        "16x16, 13 x 1x1": ([(16, 16)] + [(1, 1)] * 13) * 40,
        "16x16, 20 x 1x1": ([(16, 16)] + [(1, 1)] * 20) * 30,
        "uniform 1 to 16": [(size, size) for size in (sizes.randint(1, 16) for _ in range(2000))],
    }
    for name, modules in named.items():
        print(f"{pace(modules, lanes, **banks):7.2f}  {name}")


if __name__ == "__main__":
    main()
