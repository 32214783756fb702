# ============================================================================
# clock_network.py  Clock network of a final database: cells, wires, power
# ============================================================================
#
# Run under OpenROAD's Python:
#
#   openroad -python -exit -no_init scripts/clock_network.py -- \
#     --db FINAL.odb --power instances.tsv --activity activity.tcl \
#     --lib LIB [--lib LIB ...] --root clk [--root reg_clk] \
#     --report OUT.txt --json OUT.json
#
# The clock network is found by query on the database: from the net of each
# root port, every cell on a clock net is followed to its output. A buffer,
# inverter or delay cell is a clock-tree cell (one with no output net is a
# dummy load), a latch-based clock gate (sg13g2_lgcp, sg13g2_slgcp) is a clock
# gate whose output is followed too, and any other pin is a sink: a flop's or
# latch's clock pin, an SRAM's clock pin, or a hardened partition's clock pin.
#
# Power is signoff's own, at the workload's activity: each cell's internal,
# switching and leakage power is read from signoff's power/instances.tsv,
# which charges a net's switching to the cell that drives it. The sinks'
# share is worked out from the same activity: each sink pin's capacitance
# (from the Liberty views that signoff's power run reads) times the supply
# squared times half its transition density. That share is part of the
# switching power of the tree cell or gate that drives it, and is shown as
# "of which" under the cells' figure, never added to it.
#
# The script fails, with a FAIL line and exit status 1, on a missing file,
# a root port without a net, an empty network, a cell of the network that the
# power table does not list, a sink pin without activity or capacitance, and
# any line of the power table or the activity file that it cannot read.

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\w+$")
DIODE = re.compile(r"^sg13g2_antenna\w*$")
SRAM = re.compile(r"^RM_IHPSG13_\w+$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def finish(code=None):
    if failures:
        print(f"CLOCK NETWORK FAIL ({len(failures)} failures)")
        sys.exit(1)
    if code is not None:
        sys.exit(code)


def arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser(description="clock network report")
    parser.add_argument("--db", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--root", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--level", default="")
    return parser.parse_args(argv)


def read_power(path, wanted):
    """Rows of signoff's instances.tsv for the instances in wanted."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
            return rows
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
                continue
            name = fields[0]
            if name not in wanted:
                continue
            try:
                rows[name] = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
# The file ends with the loop that applies the figures to every pin
ACTIVITY_END = "foreach {objects setter} "


def read_activity(path):
    """Transition density of each pin or port, as signoff's run annotated it."""
    density = {}
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith(ACTIVITY_END):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
                continue
            # Keys are full names with '/' written as '.'
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                density[name] = float(match.group(2))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
    return density


def nominal_voltage(path):
    with open(path) as lib:
        for line in lib:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{path}: no nom_voltage")
    return math.nan


def wire_lengths(net, lengths, vias):
    wire = net.getWire()
    if wire is None:
        return
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            if shape.shape.isVia():
                vias[net.getName()] += 1
                continue
            lengths[shape.shape.getTechLayer().getName()] += shape.shape.getLength()


def main():
    args = arguments()
    for path in [args.db, args.power, args.activity] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    finish()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    for lib in args.lib:
        design.evalTclString(f"read_liberty {{{lib}}}")
    volts = nominal_voltage(args.lib[0])

    # ------------------------------------------------------------------
    # Trace the network
    # ------------------------------------------------------------------
    tree = {}        # instance name -> (master, depth, root, dummy)
    gates = {}       # instance name -> (master, depth, root)
    sinks = []       # (kind, instance, master, pin, net, depth, root)
    diodes = Counter()
    others = []
    clock_nets = {}  # net name -> (root, depth of its driver)
    for root in args.root:
        bterm = block.findBTerm(root)
        if bterm is None or bterm.getNet() is None:
            fail(f"root port {root} has no net")
            continue
        queue = [(bterm.getNet(), 0)]
        while queue:
            net, depth = queue.pop(0)
            if net.getName() in clock_nets:
                continue
            clock_nets[net.getName()] = (root, depth)
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                # signoff's tables write full names without escapes
                name = inst.getName().replace("\\", "")
                pin = iterm.getMTerm().getName()
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
                if TREE_CELL.match(master):
                    nets = [term.getNet() for term in outputs if term.getNet() is not None]
                    tree[name] = (master, depth + 1, root, not nets)
                    queue.extend((out, depth + 1) for out in nets)
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    gates[name] = (master, depth + 1, root)
                    queue.extend((term.getNet(), depth + 1) for term in outputs if term.getNet() is not None)
                elif DIODE.match(master):
                    diodes[master] += 1
                elif SRAM.match(master):
                    sinks.append(("SRAM clock pins", name, master, pin, net.getName(), depth, root))
                elif inst.getMaster().isBlock():
                    sinks.append(("partition clock pins", name, master, pin, net.getName(), depth, root))
                elif pin in ("CLK", "GATE", "GATE_N"):
                    sinks.append(("flop clock pins", name, master, pin, net.getName(), depth, root))
                else:
                    others.append((name, master, pin, net.getName()))
    if not tree and not gates:
        fail("no clock-tree cell or clock gate found from the roots " + " ".join(args.root))
    for name, master, pin, net in others:
        fail(f"clock net {net} reaches {name}/{pin} ({master}), neither a clock pin nor a tree cell")
    finish()

    # ------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------
    cells = set(tree) | set(gates)
    flops = {sink[1] for sink in sinks if sink[0] == "flop clock pins"}
    srams = {sink[1] for sink in sinks if sink[0] == "SRAM clock pins"}
    power = read_power(args.power, cells | flops | srams)
    for name in sorted(cells):
        if name not in power:
            fail(f"clock cell {name} is not in the power table {args.power}")
    density = read_activity(args.activity)
    finish()

    def cell_power(names):
        total = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            total = [a + b for a, b in zip(total, power.get(name, [0.0] * 4))]
        return total

    capacitance = {}
    sink_power = defaultdict(float)
    sink_count = Counter()
    for kind, name, master, pin, net, depth, root in sinks:
        key = (master, pin)
        if key not in capacitance:
            value = design.evalTclString(
                f"set pin [get_lib_pins -quiet {{{master}/{pin}}}]; "
                f"if {{$pin eq {{}}}} {{return {{}}}}; get_property [lindex $pin 0] capacitance").strip()
            try:
                capacitance[key] = float(value) * 1e-12
            except ValueError:
                fail(f"no capacitance for {master}/{pin} in the Liberty views")
                capacitance[key] = math.nan
        transitions = density.get(f"{name}.{pin}")
        if transitions is None:
            transitions = density.get(net.replace("\\", ""))
        if transitions is None:
            fail(f"no activity for {name}/{pin} or its net {net}")
            continue
        sink_power[kind] += 0.5 * capacitance[key] * volts * volts * transitions
        sink_count[kind] += 1
    finish()

    # ------------------------------------------------------------------
    # Wires and structure
    # ------------------------------------------------------------------
    lengths = Counter()
    vias = Counter()
    for net_name in clock_nets:
        wire_lengths(block.findNet(net_name), lengths, vias)

    levels = defaultdict(Counter)
    for name, (master, depth, root, dummy) in tree.items():
        levels[(root, depth)][master] += 1
    for name, (master, depth, root) in gates.items():
        levels[(root, depth)][master] += 1
    leaf_fanout = Counter()
    sink_nets = Counter(sink[4] for sink in sinks)
    for net_name, count in sink_nets.items():
        leaf_fanout[count] += 1
    depth_range = {}
    for kind, name, master, pin, net, depth, root in sinks:
        low, high = depth_range.get(root, (depth, depth))
        depth_range[root] = (min(low, depth), max(high, depth))

    tree_power = cell_power(tree)
    gate_power = cell_power(gates)
    flop_power = cell_power(flops)
    sram_power = cell_power(srams)
    dummies = sum(1 for entry in tree.values() if entry[3])

    def mw(watts):
        return round(watts * 1e3, 3)

    result = {
        "level": args.level,
        "roots": args.root,
        "supply_v": volts,
        "clock_nets": len(clock_nets),
        "tree_cells": len(tree),
        "dummy_loads": dummies,
        "tree_cells_by_master": dict(sorted(Counter(entry[0] for entry in tree.values()).items())),
        "clock_gates": len(gates),
        "clock_gates_by_master": dict(sorted(Counter(entry[0] for entry in gates.values()).items())),
        "sinks": dict(sorted(sink_count.items())),
        "diodes_on_clock_nets": sum(diodes.values()),
        "wire_um_by_layer": {layer: round(length / dbu, 1) for layer, length in sorted(lengths.items())},
        "wire_um": round(sum(lengths.values()) / dbu, 1),
        "vias": sum(vias.values()),
        "power_mw": {
            "tree_cells": mw(tree_power[3]),
            "tree_cells_internal": mw(tree_power[0]),
            "tree_cells_switching": mw(tree_power[1]),
            "tree_cells_leakage": mw(tree_power[2]),
            "clock_gates": mw(gate_power[3]),
            "clock_network": mw(tree_power[3] + gate_power[3]),
            "of_which_flop_clock_pins": mw(sink_power["flop clock pins"]),
            "of_which_sram_clock_pins": mw(sink_power["SRAM clock pins"]),
            "of_which_partition_clock_pins": mw(sink_power["partition clock pins"]),
            "flops_for_reference": mw(flop_power[3]),
            "srams_for_reference": mw(sram_power[3]),
        },
        "levels": [
            {"root": root, "level": depth, "cells": dict(sorted(masters.items()))}
            for (root, depth), masters in sorted(levels.items())
        ],
        "sinks_per_leaf_net": {str(count): nets for count, nets in sorted(leaf_fanout.items())},
        "cells_to_sink": {root: list(bounds) for root, bounds in sorted(depth_range.items())},
    }

    lines = []
    lines.append(f"Clock network of {args.level or block.getName()} from {' '.join(args.root)}")
    lines.append(f"database {args.db}")
    lines.append(f"power table {args.power}, supply {volts:.2f} V")
    lines.append("")
    lines.append(f"clock nets           {len(clock_nets)}")
    lines.append(f"clock-tree cells     {len(tree)} ({dummies} dummy loads)")
    for master, count in result["tree_cells_by_master"].items():
        lines.append(f"  {master:<22} {count}")
    lines.append(f"clock gates          {len(gates)}")
    for master, count in result["clock_gates_by_master"].items():
        lines.append(f"  {master:<22} {count}")
    for kind, count in sorted(sink_count.items()):
        lines.append(f"{kind:<20} {count}")
    lines.append(f"diodes on clock nets {sum(diodes.values())}")
    lines.append("")
    lines.append(f"wire length          {result['wire_um']:.1f} um, {result['vias']} vias")
    for layer, length in result["wire_um_by_layer"].items():
        lines.append(f"  {layer:<22} {length:.1f} um")
    lines.append("")
    figures = result["power_mw"]
    lines.append("power at the workload's activity (signoff's instance power)")
    lines.append(f"  clock-tree cells     {figures['tree_cells']:8.3f} mW  (internal {figures['tree_cells_internal']:.3f},"
                 f" switching {figures['tree_cells_switching']:.3f}, leakage {figures['tree_cells_leakage']:.3f})")
    lines.append(f"  clock gates          {figures['clock_gates']:8.3f} mW")
    lines.append(f"  clock network        {figures['clock_network']:8.3f} mW")
    lines.append("  of which the sinks' pin load (C V^2 density / 2, in the drivers' switching):")
    lines.append(f"    flop clock pins      {figures['of_which_flop_clock_pins']:8.3f} mW")
    lines.append(f"    SRAM clock pins      {figures['of_which_sram_clock_pins']:8.3f} mW")
    lines.append(f"    partition clock pins {figures['of_which_partition_clock_pins']:8.3f} mW")
    lines.append(f"  for reference: the clocked flops {figures['flops_for_reference']:.3f} mW,"
                 f" the SRAMs {figures['srams_for_reference']:.3f} mW (whole cells)")
    lines.append("")
    lines.append("structure: cells per level from each root (level 1 drives from the root's net)")
    for entry in result["levels"]:
        cells_text = ", ".join(f"{count} {master}" for master, count in entry["cells"].items())
        lines.append(f"  {entry['root']:<8} level {entry['level']:<3} {cells_text}")
    lines.append("  sinks per clock net that drives sinks: " +
                 ", ".join(f"{count}:{nets}" for count, nets in sorted(leaf_fanout.items())))
    for root, (low, high) in sorted(depth_range.items()):
        lines.append(f"  {root}: {low} to {high} cells from the port to a sink")
    lines.append("")
    lines.append(f"pass  clock network of {len(tree)} tree cells and {len(gates)} gates,"
                 f" {figures['clock_network']:.3f} mW")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
        out.write("\n")
    print(text, end="")
    finish(0)


main()
