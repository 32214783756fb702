# ============================================================================
# antenna_strict.py  Verdict and marked gates of the strict antenna run
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from datetime import datetime

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_STEPS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_STEPS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Step ratio of each rule
RATIOS = {}
for index, metal in enumerate(METALS):
    for family in ("Ant.b", "Ant.e"):
        RATIOS[f"{family}_{metal}"] = (METAL_SUMS[index], METAL_STEPS[:index + 1])
for index, via in enumerate(VIAS):
    for family in ("Ant.d", "Ant.f"):
        RATIOS[f"{family}_{via}"] = (VIA_SUMS[index], VIA_STEPS[:index + 1])
ORDER = [f"Ant.b_{metal}" for metal in METALS] + [f"Ant.d_{via}" for via in VIAS]
CATEGORIES = set(RATIOS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

LOG_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
LOG_TIME = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d)")
FLOAT_VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE_VALUE = re.compile(r"^(polygon|box): \((.*)\)$")
LIMIT = re.compile(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")
LAST_STEP = "Executing rule Ant.i"
RULE_CHECKS = ["markers", "Ant.b", "Ant.d", "Ant.e Ant.f", "Ant.a Ant.c", "Ant.g Ant.h Ant.i"]

# Gate polygons of one net within this distance are one gate pin; the n and
# p gates of a cell input sit one row height apart at most.
PIN_REACH = 4.0


class Verdicts:
    def __init__(self):
        self.lines = []

    def add(self, name, passed, detail):
        self.lines.append((name, passed, detail))
        print(f"{'pass' if passed else 'FAIL'}  {name}  {detail}")

    def close(self):
        failed = sum(1 for _, passed, _ in self.lines if not passed)
        total = len(self.lines)
        print(f"CHECK PASS {total}" if failed == 0 else f"CHECK FAIL {failed} of {total}")
        return 1 if failed else 0


# Deck log
def check_log(args, verdicts):
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        verdicts.add("log", False, f"no deck log: {error}")
        return
    messages, stray, stamps = [], [], []
    for line in lines:
        match = LOG_LINE.match(line)
        if match:
            messages.append(match.group(1))
            stamps.append(LOG_TIME.match(line).group(1))
        elif line.strip():
            stray.append(line.strip())
    problems = []
    if args.exit_status is not None and args.exit_status != 0:
        problems.append(f"klayout exit {args.exit_status}")
    if not messages or not messages[0].startswith("Starting running IHP-SG13G2 Klayout DRC antenna runset"):
        problems.append("no deck start")
    if "Loading database to memory is complete." not in messages:
        problems.append("layout not loaded")
    threads = [m for m in messages if re.match(r"KLayout will use \d+ thread", m)]
    if not threads:
        problems.append("no thread count")
    elif args.threads is not None and threads[0] != f"KLayout will use {args.threads} thread(s) in tiling mode.":
        problems.append(f"'{threads[0]}' where {args.threads} were pinned")
    if not messages or messages[-1] != LAST_STEP:
        problems.append(f"log ends at '{messages[-1] if messages else ''}', not at '{LAST_STEP}'")
    errors = [m for m in messages if re.search(r"\berror\b", m, re.IGNORECASE)]
    if errors:
        problems.append(f"deck error '{errors[0]}'")
    if stray:
        problems.append(f"{len(stray)} unparsed lines, first '{stray[0][:120]}'")
    if args.seconds is not None:
        took = f"{args.seconds} s"
    elif len(stamps) > 1:
        first, last = (datetime.strptime(stamp, "%Y-%m-%d %H:%M:%S") for stamp in (stamps[0], stamps[-1]))
        took = f"{int((last - first).total_seconds())} s by its stamps"
    else:
        took = "unknown time"
    if problems:
        verdicts.add("log", False, "; ".join(problems))
    else:
        count = re.match(r"KLayout will use (\d+)", threads[0]).group(1)
        verdicts.add("log", True, f"deck ran to its end in {took} on {count} threads")


# Report
def read_report(args, verdicts):
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        verdicts.add("report", False, f"cannot read {args.report}: {error}")
        return None
    problems = []
    top = (root.findtext("top-cell") or "").strip()
    if args.top and top != args.top:
        problems.append(f"top cell '{top}', not '{args.top}'")
    limits = {}
    categories = root.find("categories")
    for category in categories if categories is not None else []:
        name = (category.findtext("name") or "").strip()
        match = LIMIT.search(category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    missing = sorted(CATEGORIES - set(limits))
    if missing:
        problems.append(f"no category {', '.join(missing)}")
    unknown = sorted(set(limits) - CATEGORIES)
    if unknown:
        problems.append(f"unknown category {', '.join(unknown)}")
    no_limit = sorted(name for name in RATIOS if name in limits and limits[name] is None)
    if no_limit:
        problems.append(f"no limit in {', '.join(no_limit)}")
    items = root.find("items")
    if items is None:
        problems.append("no items section")
    if problems:
        verdicts.add("report", False, "; ".join(problems))
        return None
    verdicts.add("report", True, f"{top}, {len(items)} markers in {len(limits)} categories")
    return top, limits, list(items)


# One marker
def parse_marker(item, limits):
    category = (item.findtext("category") or "").strip().strip("'")
    if category not in CATEGORIES:
        return None, f"unknown category '{category}'"
    cell = (item.findtext("cell") or "").strip()
    values, boxes = {}, []
    for value in item.iter("value"):
        text = (value.text or "").strip()
        number = FLOAT_VALUE.match(text)
        shape = SHAPE_VALUE.match(text)
        if number:
            try:
                values[number.group(1)] = float(number.group(2))
            except ValueError:
                return None, f"{category}: value '{text}'"
        elif shape:
            try:
                points = [tuple(float(c) for c in point.split(",")) for point in shape.group(2).split(";")]
            except ValueError:
                return None, f"{category}: shape '{text[:80]}'"
            if not points or any(len(point) != 2 for point in points):
                return None, f"{category}: shape '{text[:80]}'"
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        else:
            return None, f"{category}: value '{text[:80]}'"
    if len(boxes) != 1:
        return None, f"{category}: {len(boxes)} shapes"
    marker = {"rule": category, "cell": cell, "box": boxes[0], "values": values}
    if category not in RATIOS:
        return marker, f"{category} has no ratio"
    key, steps = RATIOS[category]
    if key not in values or any(step not in values for step in steps):
        return marker, f"{category}: no {key} or its layer ratios"
    # Step sum against layer ratios
    total = sum(values[step] for step in steps)
    if abs(total - values[key]) > 1e-6 * max(1.0, abs(total)):
        return marker, f"{category}: {key} {values[key]:.3f} against layer sum {total:.3f}"
    if values.get("has_diode") != 0:
        return marker, f"{category}: diode flag {values.get('has_diode')}, deck is not the strict one"
    if values[key] < limits[category]:
        return marker, f"{category}: {key} {values[key]:.3f} under its limit {limits[category]}"
    marker["ratio"] = values[key]
    return marker, None


# Gate pins
def group_gates(markers):
    polygons = {}
    for marker in markers:
        polygons.setdefault((marker["cell"], marker["box"]), []).append(marker)
    pins = []
    for (cell, box), found in polygons.items():
        signature = tuple(sorted((k, round(v, 9)) for k, v in found[0]["values"].items() if not k.startswith("sum_")))
        for pin in pins:
            near = any(max(b[0] - box[2], box[0] - b[2], b[1] - box[3], box[1] - b[3]) <= PIN_REACH
                       for b in pin["boxes"])
            if pin["cell"] == cell and pin["signature"] == signature and near:
                pin["boxes"].append(box)
                pin["markers"].extend(found)
                break
        else:
            pins.append({"cell": cell, "signature": signature, "boxes": [box], "markers": list(found)})
    gates = []
    for pin in pins:
        rules = {m["rule"]: m["ratio"] for m in pin["markers"]}
        boxes = pin["boxes"]
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        for family in ("Ant.b", "Ant.d"):
            ordered = [rule for rule in ORDER if rule in rules and rule.startswith(family + "_")]
            if ordered:
                gates.append({"rule": ordered[0], "ratio": rules[ordered[0]],
                              "worst": max(rules[rule] for rule in ordered), "last": ordered[-1],
                              "x": x, "y": y, "cell": pin["cell"], "polygons": len(boxes), "family": family})
    gates.sort(key=lambda gate: (-gate["worst"], gate["x"], gate["y"]))
    return gates


# Rule verdicts
def check_rules(top, limits, items, verdicts):
    markers, unread, unmapped = [], [], []
    for item in items:
        marker, problem = parse_marker(item, limits)
        if marker is None:
            unread.append(problem)
        elif problem:
            unmapped.append((marker, problem))
        else:
            markers.append(marker)
    problems = []
    if unread:
        problems.append(f"{len(unread)} unreadable, first {unread[0]}")
    if unmapped:
        problems.append(f"{len(unmapped)} rejected, first {unmapped[0][1]}")
    if problems:
        verdicts.add("markers", False, "; ".join(problems))
    else:
        verdicts.add("markers", True, f"{len(markers)} read, each with its step ratio and no diode flag")

    gates = group_gates(markers)
    for family, what in (("Ant.b", "cumulative metal"), ("Ant.d", "cumulative via")):
        limit = limits[f"{family}_Metal1" if family == "Ant.b" else f"{family}_Via1"]
        over = [gate for gate in gates if gate["family"] == family]
        if over:
            worst = over[0]
            verdicts.add(family, False, f"{len(over)} gate{'s' if len(over) > 1 else ''} at or over {limit:g} "
                         f"in {what} ratio, worst "
                         f"{worst['worst']:.1f} first at {worst['rule']} ({worst['x']:.2f}, {worst['y']:.2f})")
        else:
            verdicts.add(family, True, f"no gate at or over {limit:g} in {what} ratio")
    # The strict deck never sets the diode flag, so these stay empty
    for name, rules in (("Ant.e Ant.f", [r for r in RATIOS if r.startswith(("Ant.e", "Ant.f"))]),
                        ("Ant.a Ant.c", ["Ant.a", "Ant.c"]), ("Ant.g Ant.h Ant.i", ["Ant.g", "Ant.h", "Ant.i"])):
        found = [m for m, _ in unmapped if m["rule"] in rules] + [m for m in markers if m["rule"] in rules]
        if found:
            verdicts.add(name, False, f"{len(found)} marker{'s' if len(found) > 1 else ''}, first {found[0]['rule']} at "
                         f"({found[0]['box'][0]:.2f}, {found[0]['box'][1]:.2f})")
        else:
            verdicts.add(name, True, "no marker")

    # Marked gates
    if gates:
        print(f"{'':6}{'ratio':>8}  {'first rule':<16}{'x':>10}{'y':>10}  polygons  through")
    for gate in gates:
        where = "" if gate["cell"] == top else f"  in cell {gate['cell']}"
        print(f"gate  {gate['ratio']:8.1f}  {gate['rule']:<16}{gate['x']:10.2f}{gate['y']:10.2f}  "
              f"{gate['polygons']:>8}  {gate['last']} {gate['worst']:.1f}{where}")
    for marker, problem in unmapped:
        box = marker["box"]
        print(f"marker  {marker['rule']:<16}{(box[0] + box[2]) / 2:10.2f}{(box[1] + box[3]) / 2:10.2f}  {problem}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int)
    parser.add_argument("--exit-status", type=int)
    parser.add_argument("--seconds", type=int)
    args = parser.parse_args()
    verdicts = Verdicts()
    try:
        check_log(args, verdicts)
        report = read_report(args, verdicts)
        if report:
            check_rules(*report, verdicts)
        else:
            for name in RULE_CHECKS:
                verdicts.add(name, False, "not run without a report")
    except Exception as error:
        verdicts.add("parser", False, f"crashed: {type(error).__name__}: {error}")
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
