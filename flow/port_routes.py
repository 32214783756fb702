# ============================================================================
# port_routes.py  Routed nets that do not reach their port
# ============================================================================
#
# openroad -python -exit -no_init flow/port_routes.py -- DATABASE REPORT
#
# Writes to REPORT the name of every routed signal net that has a port and
# no wire or via shape touching that port's pin on the pin's layer, one per
# line. The router of an ECO left reg_clk with its long run to the port gone
# and no error (R28).

import sys

import odb
from openroad import Design, Tech


def touches(box, rect):
    return (box.xMin() <= rect.xMax() and rect.xMin() <= box.xMax()
            and box.yMin() <= rect.yMax() and rect.yMin() <= box.yMax())


def shapes(wire):
    """Layer name and rectangle of every wire segment and via enclosure."""
    found = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            rect = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is not None:
                    found.append((via.getTopLayer().getName(), rect))
                    found.append((via.getBottomLayer().getName(), rect))
            else:
                found.append((shape.getTechLayer().getName(), rect))
    return found


def main():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    database, report = argv
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    broken = []
    checked = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        bterms = list(net.getBTerms())
        wire = net.getWire()
        if not bterms or wire is None:
            continue
        checked += 1
        pieces = shapes(wire)
        for bterm in bterms:
            reached = False
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if any(name == layer and touches(box, rect) for name, rect in pieces):
                        reached = True
            if not reached:
                broken.append(net.getName())
                break
    with open(report, "w") as out:
        for name in broken:
            out.write(name + "\n")
    print(f"port_routes: {checked} routed nets with a port, {len(broken)} not reaching it"
          + (": " + " ".join(broken) if broken else ""))


main()
