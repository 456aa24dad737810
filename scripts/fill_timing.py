#!/usr/bin/env python3
"""Change of net capacitance and endpoint slack when the fill is extracted as grounded metal."""

import re
import sys
from pathlib import Path

WORST_ENDPOINTS = 200
NEAR_WORST = 0.2
SRAM_READ = re.compile(r"^u_axial_sram\.b_dout_q\[\d+\]_reg/D$")


def net_caps(path):
    names = {}
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                caps[names.get(key, key)] = float(total)
            elif line.startswith("*") and not caps:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if not caps:
        sys.exit(f"{path}: no nets")
    return caps


def endpoint_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            endpoint, startpoint, slack = line.rstrip("\n").split("\t")
            slacks[endpoint] = (startpoint, float(slack))
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def capacitance_lines(folder):
    drawn = net_caps(folder / "drawn.spef")
    grounded = net_caps(folder / "grounded.spef")
    if drawn.keys() != grounded.keys():
        sys.exit("the two extractions hold different nets")
    changes = [100.0 * (grounded[net] / drawn[net] - 1.0) for net in drawn if drawn[net] > 0]
    if max(changes) <= 0.0:
        sys.exit("the grounded fill changed no net's capacitance, so the extraction did not see it")
    mean = sum(changes) / len(changes)
    total = 100.0 * (sum(grounded.values()) / sum(drawn.values()) - 1.0)
    return [
        f"nets {len(changes)}, total capacitance {sum(drawn.values()):.1f} pF drawn, {total:+.2f}% grounded",
        f"net capacitance change: mean {mean:+.2f}%, 95th percentile {percentile(changes, 0.95):+.2f}%, "
        f"max {max(changes):+.2f}%",
    ]


def slack_lines(folder, side, corner, check):
    drawn = endpoint_slacks(folder / f"drawn_{side}.tsv")
    grounded = endpoint_slacks(folder / f"grounded_{side}.tsv")
    if drawn.keys() != grounded.keys():
        sys.exit(f"the {side} endpoints differ between the two extractions")
    ranked = sorted(drawn, key=lambda endpoint: drawn[endpoint][1])
    worst = {name: min(slack for _, slack in table.values()) for name, table in (("drawn", drawn), ("grounded", grounded))}
    change = {endpoint: grounded[endpoint][1] - drawn[endpoint][1] for endpoint in drawn}

    top = ranked[:WORST_ENDPOINTS]
    near = [endpoint for endpoint in drawn
            if drawn[endpoint][1] <= worst["drawn"] + NEAR_WORST or grounded[endpoint][1] <= worst["grounded"] + NEAR_WORST]
    largest = min(near, key=lambda endpoint: change[endpoint])
    lines = [
        f"{check} at {corner}: worst slack {worst['drawn']:.3f} ns drawn, {worst['grounded']:.3f} ns grounded "
        f"({worst['grounded'] - worst['drawn']:+.3f} ns)",
        f"  worst {len(top)} endpoints: change min {min(change[e] for e in top):+.3f}, "
        f"mean {sum(change[e] for e in top) / len(top):+.4f}, max {max(change[e] for e in top):+.3f} ns",
        f"  {len(near)} endpoints within {NEAR_WORST} ns of the worst: largest loss {change[largest]:+.3f} ns at {largest} "
        f"from {drawn[largest][0]} ({drawn[largest][1]:.3f} to {grounded[largest][1]:.3f} ns)",
        f"  all {len(change)} endpoints: largest loss {min(change.values()):+.3f} ns, largest gain {max(change.values()):+.3f} ns",
    ]
    reads = [endpoint for endpoint in drawn if SRAM_READ.match(endpoint)]
    if side == "max":
        if not reads:
            sys.exit("no u_axial_sram.b_dout_q endpoint among the setup paths")
        weakest = min(reads, key=lambda endpoint: grounded[endpoint][1])
        lines.append(
            f"  u_axial_sram B_DOUT to b_dout_q, {len(reads)} endpoints: worst {min(drawn[e][1] for e in reads):.3f} ns drawn, "
            f"{grounded[weakest][1]:.3f} ns grounded ({weakest}), change min {min(change[e] for e in reads):+.3f}, "
            f"max {max(change[e] for e in reads):+.3f} ns")
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fill_timing.py FOLDER REPORT")
    folder = Path(sys.argv[1])
    fill = (folder / "grounded_fill.txt").read_text().split()
    lines = [
        "Fill extracted as grounded metal against fill as drawn. Grounding the fill adds more",
        "capacitance than floating fill would, so the load added here is an upper bound.",
        "fill shapes " + ", ".join(f"{layer} {count}" for layer, count in zip(fill[::2], fill[1::2])),
    ]
    lines += capacitance_lines(folder)
    lines += slack_lines(folder, "max", "slow", "setup")
    lines += slack_lines(folder, "min", "fast", "hold")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
