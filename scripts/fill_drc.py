# ============================================================================
# fill_drc.py  Kit decks on the fill layers of a final GDS
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Fill on every metal, the top metals' own shapes and the transistor marker.
# Metal1 to Metal5 are left out, so the fill's space to them (MnFil.c) is
# judged by the drc of signoff alone.
LAYERS = {
    "Metal1_filler": (8, 22), "Metal2_filler": (10, 22), "Metal3_filler": (30, 22),
    "Metal4_filler": (50, 22), "Metal5_filler": (67, 22),
    "TopMetal1": (126, 0), "TopMetal1_filler": (126, 22),
    "TopMetal2": (134, 0), "TopMetal2_filler": (134, 22),
    "TRANS": (26, 0),
}

# Rules that each deck must report on, whether broken or not
MAIN_RULES = ["TM1Fil.a1", "TM1Fil.c", "TM2Fil.a1", "TM2Fil.c"] + [f"M{n}Fil.a2" for n in range(1, 6)]
UNJUDGED = {f"M{n}Fil.c": f"Metal{n} is not in the cut" for n in range(1, 6)}
EXTRA_RULES = ["TM1Fil.a", "TM1Fil.b", "TM1Fil.d", "TM2Fil.a", "TM2Fil.b", "TM2Fil.d"] + \
    [f"M{n}Fil.{rule}" for n in range(1, 6) for rule in ("a1", "b", "d")]

failures = []


def fail(message):
    print(f"FAIL  fill_drc  {message}")
    print("CHECK FAIL 1 of 1")
    sys.exit(1)


arguments = argparse.ArgumentParser()
arguments.add_argument("--gds", required=True)
arguments.add_argument("--top", required=True)
arguments.add_argument("--out", required=True)
arguments.add_argument("--threads", type=int, required=True)
arguments.add_argument("--minutes", type=float, default=60.0)
arguments.add_argument("--no-fill-on", nargs="*", default=[], metavar="LAYER",
                       help="filler layers that must stay empty, by their names below")
options = arguments.parse_args()

kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
if not (kit / "run_drc.py").is_file() or not (kit / "rule_decks/sg13g2_maximal.drc").is_file():
    fail(f"no kit decks under {kit}")
if not Path(options.gds).is_file() or os.path.getsize(options.gds) == 0:
    fail(f"no layout at {options.gds}")
out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------

# The layers are flattened into one cell of the same name
layout = db.Layout()
layout.read(options.gds)
top = layout.cell(options.top)
if top is None:
    fail(f"no cell {options.top} in {options.gds}")
cut = db.Layout()
cut.dbu = layout.dbu
cut_top = cut.create_cell(options.top)
for name, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    target = cut.layer(number, datatype)
    count = 0
    if index is not None:
        region = db.Region(top.begin_shapes_rec(index))
        cut_top.shapes(target).insert(region)
        count = region.count()
    print(f"layer {name:18s} {number}/{datatype}  {count} shapes")
cut_gds = out / "fill_cut.gds"
for name in options.no_fill_on:
    if name not in LAYERS or not name.endswith("_filler"):
        fail(f"no filler layer named {name}")
    count = cut_top.shapes(cut.layer(*LAYERS[name])).size()
    if count:
        box = cut_top.dbbox(cut.layer(*LAYERS[name]))
        print(f"FAIL  {name:10s} {count} fill shapes on a layer that this level leaves unfilled, "
              f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        failures.append(name)
    else:
        print(f"pass  {name:10s} no fill shapes")
cut.write(str(cut_gds))
del layout, cut

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# run_drc.py runs the main deck and then the maximal one. Density needs the
# whole layout and is left to signoff.
run_dir = out / "decks"
for old in run_dir.glob("*"):
    old.unlink()
run_dir.mkdir(exist_ok=True)
command = [sys.executable, str(kit / "run_drc.py"), f"--path={cut_gds}", f"--topcell={options.top}",
           f"--run_dir={run_dir}", "--run_mode=flat", "--no_density", f"--density_thr={options.threads}"]
start = time.time()
with open(out / "fill_drc.log", "w") as log:
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.minutes * 60).returncode
    except subprocess.TimeoutExpired:
        fail(f"the decks did not end within {options.minutes:g} minutes; see {out / 'fill_drc.log'}")
print(f"decks on {options.top}: {time.time() - start:.0f} s, run_drc.py exit {status}")


def read_report(path, expected):
    if not path.is_file():
        fail(f"no report {path}")
    root = ElementTree.parse(path).getroot()
    if root.findtext("top-cell") != options.top or root.find("items") is None:
        fail(f"{path} is no report on {options.top}")
    rules = {entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")}
    missing = [rule for rule in expected if rule not in rules]
    if missing:
        fail(f"{path.name} has no rule {', '.join(missing)}")
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(-?\d[\d.]*),(-?\d[\d.]*)", shapes)
        found.setdefault(rule, []).append(tuple(map(float, points[0])) if points else None)
    return rules, found


# run_drc.py merges the two reports into one and keeps each deck's log
for deck, finished in (("main", r"KLayout DRC run for tables 'main' completed"),
                       ("sg13g2_maximal", r"KLayout DRC run for maximum ruleSet completed")):
    deck_log = run_dir / f"fill_cut_{options.top}_{deck}.log"
    if not deck_log.is_file() or not re.search(finished, deck_log.read_text()):
        fail(f"the {deck} deck did not run to its end; see {deck_log}")
rules, found = read_report(run_dir / f"fill_cut_{options.top}_full.lyrdb", MAIN_RULES + EXTRA_RULES)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for rule in sorted(rules):
    places = found.get(rule, [])
    if places:
        first = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in [p for p in places if p][:3])
        print(f"FAIL  {rule:10s} {len(places)} markers, first at {first} um")
        failures.append(rule)
    elif rule in UNJUDGED:
        print(f"note  {rule:10s} not judged, {UNJUDGED[rule]}")
    elif rule in MAIN_RULES + EXTRA_RULES:
        print(f"pass  {rule:10s} 0 markers")
for rule in found:
    if rule not in rules:
        fail(f"a marker of rule {rule}, which the report does not declare")
if status != 0 and not failures:
    fail(f"run_drc.py ended with exit {status} and no marker; see {out / 'fill_drc.log'}")
print(f"CHECK {'FAIL' if failures else 'PASS'} {len(failures)} of {len(rules) + len(options.no_fill_on)} rules")
sys.exit(1 if failures else 0)
