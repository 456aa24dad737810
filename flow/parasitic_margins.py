"""Estimate against extraction, pin by pin and endpoint by endpoint, from the reports of scripts/parasitic_margins.tcl."""

import re
import sys

CHECK_LINE = re.compile(r"^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$")
END_LINE = re.compile(r"^(\S+)\s+\(\S+\)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$")
PORT_END_LINE = re.compile(r"^(\S+)\s+\(output\)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$")


def read_checks(path):
    checks = {"max slew": {}, "max capacitance": {}}
    check = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line in checks:
                check = line
                continue
            match = CHECK_LINE.match(line)
            if match and check:
                pin, limit, value = match.group(1), float(match.group(2)), float(match.group(3))
                if limit > 0:
                    checks[check][pin] = (limit, value)
    return checks


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = END_LINE.match(line.strip())
            if match:
                slacks[match.group(1)] = float(match.group(4))
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main(folder, estimate):
    shares = (0.5, 0.9, 0.95, 0.99)
    estimated = read_checks(f"{folder}/{estimate}_electrical.txt")
    extracted = read_checks(f"{folder}/extracted_electrical.txt")
    for check in ("max slew", "max capacitance"):
        both = [(pin, extracted[check][pin], estimated[check][pin]) for pin in extracted[check]
                if pin in estimated[check]]
        near = [(pin, ext, est) for pin, ext, est in both if ext[1] >= 0.5 * ext[0]]
        growth = [(ext[1] - est[1]) / ext[0] for pin, ext, est in near]
        print(f"{check}: {len(both)} pins in both reports, {len(near)} at 50% of their limit or more once extracted")
        print("  extracted less estimated, as a share of the limit, at percentiles "
              + ", ".join(f"{int(share * 100)}: {percentile(growth, share):+.3f}" for share in shares))
        over = sum(1 for pin, ext, est in both if ext[1] >= 0.95 * ext[0])
        print(f"  pins at 95% of the limit or more: {over} extracted, "
              f"{sum(1 for pin, ext, est in both if est[1] >= 0.95 * est[0])} estimated")
        for margin in (0.05, 0.1, 0.15, 0.2, 0.25, 0.3):
            caught = sum(1 for pin, ext, est in both
                         if ext[1] >= 0.95 * ext[0] and est[1] <= (1 - margin) * est[0])
            print(f"  with a margin of {int(margin * 100)}%: {caught} of them estimated within the margin")
    for name, corner in (("setup", "slow"), ("hold", "fast")):
        estimated_slack = read_slacks(f"{folder}/{estimate}_{name}_{corner}.txt")
        extracted_slack = read_slacks(f"{folder}/extracted_{name}_{corner}.txt")
        common = [pin for pin in extracted_slack if pin in estimated_slack]
        near = [pin for pin in common if extracted_slack[pin] < 0.5]
        loss = [estimated_slack[pin] - extracted_slack[pin] for pin in near]
        print(f"{name} at {corner}: {len(common)} endpoints in both, {len(near)} under 0.5 ns once extracted; "
              f"worst {min(estimated_slack.values()):.3f} ns estimated, {min(extracted_slack.values()):.3f} ns extracted")
        print("  estimated less extracted slack (ns) at percentiles "
              + ", ".join(f"{int(share * 100)}: {percentile(loss, share):+.3f}" for share in shares))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
