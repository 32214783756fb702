#!/usr/bin/env python3
# ============================================================================
# clock_compare.py  Clock stage estimate against the routed clock, per group
# ============================================================================
#
# Reads two lists from scripts/clock_arrivals.tcl, the clock stage's database
# on its own wire estimate and the routed database with its extraction, and
# gives per group of clock pins (the instance's first name component, two for
# u_front_end) the pin count, both arrival ranges and the change of the mean
# and the largest change. A uniform shift moves every arrival alike and leaves
# the skew as it was, so each group is judged by its mean change less the mean
# change of all pins: within the tolerance, the estimate closes for that group.
# Fails on an unreadable line, a pin in one list only, or an empty list.

import argparse
import re
import statistics
import sys


def read(path):
    arrivals = {}
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                arrivals[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"FAIL  {path}:{number}: cannot read '{line.strip()[:80]}'")
    if not arrivals:
        sys.exit(f"FAIL  {path}: no clock pins")
    return arrivals


def group(pin):
    instance = pin.rsplit("/", 1)[0]
    parts = instance.split(".")
    if len(parts) == 1:
        return "partition clk pins" if re.fullmatch(r"u_part\d+", instance) else "top-level flops"
    if parts[0] == "u_front_end" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    only = sorted(set(estimate) ^ set(routed))
    if only:
        sys.exit(f"FAIL  {len(only)} clock pins in one list only, first {only[0]}")
    shift = statistics.mean(routed[pin] - estimate[pin] for pin in estimate)
    groups = {}
    for pin in estimate:
        groups.setdefault(group(pin), []).append(pin)
    print(f"{'Group':<28} {'Pins':>5}  {'Clock stage':>16}  {'Routed':>16}  {'Change, mean':>12}"
          f"  {'(largest)':>9}  {'Less shift':>10}")
    failed = []
    for name in sorted(groups):
        pins = groups[name]
        before = [estimate[pin] for pin in pins]
        after = [routed[pin] for pin in pins]
        changes = [routed[pin] - estimate[pin] for pin in pins]
        mean = statistics.mean(changes)
        largest = max(changes, key=abs)
        relative = mean - shift
        mark = "" if abs(relative) <= args.tolerance else "  over"
        if mark:
            failed.append(name)
        print(f"{name:<28} {len(pins):>5}  {min(before):7.3f} to {max(before):5.3f}"
              f"  {min(after):7.3f} to {max(after):5.3f}  {mean:+12.3f}  {largest:+9.3f}  {relative:+10.3f}{mark}")
    all_before = list(estimate.values())
    all_after = list(routed.values())
    print(f"{'all':<28} {len(estimate):>5}  {min(all_before):7.3f} to {max(all_before):5.3f}"
          f"  {min(all_after):7.3f} to {max(all_after):5.3f}  {shift:+12.3f}")
    print(f"spread: clock stage {max(all_before) - min(all_before):.3f} ns, routed {max(all_after) - min(all_after):.3f} ns")
    if failed:
        print(f"FAIL  {len(failed)} groups move more than {args.tolerance:.3f} ns against the mean shift: {' '.join(failed)}")
        return 1
    print(f"pass  every group within {args.tolerance:.3f} ns of the mean shift {shift:+.3f} ns")
    return 0


sys.exit(main())
