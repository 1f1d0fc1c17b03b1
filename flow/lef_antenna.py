# Antenna areas of trk_engine's signal pins, for the LEF abstract
#
# write_abstract_lef gives the pins no antenna areas, so a chip router would see no
# gate behind any of them and would never protect the gates inside the block from the
# chip's own wires. For every signal pin this script writes, from the final database:
#   ANTENNAPARTIALMETALAREA  the block's own wire on the pin's net, per routing layer
#   ANTENNAPARTIALCUTAREA    the block's own via cuts on that net, per cut layer
#   ANTENNADIFFAREA          the diffusion on the net (driver outputs, antenna cells)
#   ANTENNAGATEAREA          the gate area of the cell inputs on the net
# The cells' areas come from the masters' own LEF antenna statements (summed over their
# layers). Areas are in square microns.
#
#   --lef FILE           the abstract to annotate in place (written by flow/views.tcl)
#   --check FILE         read FILE back as a library (after --tech, the technology LEF)
#                        and fail unless every signal pin carries the areas that the
#                        database gives
import argparse
import re
import sys

import odb


def fail(message):
    print(f"lef_antenna: {message}", file=sys.stderr)
    sys.exit(1)


def pin_areas(block):
    """Antenna areas of each signal pin's net: name -> dict of area kinds."""
    dbu = block.getDbUnitsPerMicron()
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        entry = {"metal": {}, "cut": {}, "gate": 0.0, "diff": 0.0}
        if net is None:
            areas[bterm.getName()] = entry
            continue
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        for box in via.getBoxes():
                            layer = box.getTechLayer()
                            if layer.getType() == "CUT":
                                name = layer.getName()
                                entry["cut"][name] = entry["cut"].get(name, 0.0) + \
                                    box.getDX() * box.getDY() / dbu / dbu
                    else:
                        name = piece.layer.getName()
                        entry["metal"][name] = entry["metal"].get(name, 0.0) + \
                            shape.getDX() * shape.getDY() / dbu / dbu
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            entry["diff"] += sum(area for area, _ in mterm.getDiffArea())
            if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
                entry["gate"] += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        areas[bterm.getName()] = entry
    return areas


def statements(entry):
    lines = []
    for layer in sorted(entry["metal"]):
        lines.append(f"    ANTENNAPARTIALMETALAREA {entry['metal'][layer]:.4f} LAYER {layer} ;")
    for layer in sorted(entry["cut"]):
        lines.append(f"    ANTENNAPARTIALCUTAREA {entry['cut'][layer]:.4f} LAYER {layer} ;")
    if entry["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {entry['diff']:.4f} ;")
    if entry["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {entry['gate']:.4f} ;")
    return lines


def annotate(path, areas):
    with open(path) as lef:
        text = lef.read()
    if "ANTENNA" in text:
        fail(f"{path} already has antenna statements")
    done = 0
    for name, entry in areas.items():
        pattern = re.compile(rf"(\n  PIN {re.escape(name)}\n    DIRECTION \w+ ;\n    USE SIGNAL ;\n)")
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{path}: {len(found)} headers of pin {name}, not one")
        text = pattern.sub(lambda match: match.group(1) + "".join(line + "\n" for line in statements(entry)), text)
        done += 1
    with open(path, "w") as lef:
        lef.write(text)
    print(f"lef_antenna: {done} signal pins annotated in {path}")


def close(a, b):
    # The LEF holds four decimals, so each figure is rounded by at most 0.00005
    return abs(a - b) <= 0.00006


def check(path, tech, block, areas):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech)
    odb.read_lef(database, path)
    master = database.findMaster(block.getName())
    if master is None:
        fail(f"{path} has no macro {block.getName()}")
    with open(path) as lef:
        text = lef.read()
    misses = 0
    gated = 0
    for name, entry in areas.items():
        mterm = master.findMTerm(name)
        if mterm is None:
            print(f"FAIL {name}: not a pin of {path}")
            misses += 1
            continue
        # The reader keeps no partial areas that Python can reach: they are read
        # from the pin's text
        block_text = re.search(rf"\n  PIN {re.escape(name)}\n(.*?)\n  END {re.escape(name)}\n", text, re.S)
        metal, cut = {}, {}
        for kind, found in ((metal, "METAL"), (cut, "CUT")):
            for value, layer in re.findall(rf"ANTENNAPARTIAL{found}AREA (\S+) LAYER (\S+) ;",
                                           block_text.group(1) if block_text else ""):
                kind[layer] = kind.get(layer, 0.0) + float(value)
        diff = sum(area for area, _ in mterm.getDiffArea())
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea()) \
            if mterm.hasDefaultAntennaModel() else 0.0
        wrong = []
        for kind, have, want in (("metal", metal, entry["metal"]), ("cut", cut, entry["cut"])):
            if sorted(have) != sorted(want) or any(not close(have[l], want[l]) for l in want):
                wrong.append(f"partial {kind} {have} against {want}")
        if not close(diff, entry["diff"]):
            wrong.append(f"diffusion {diff} against {entry['diff']}")
        if not close(gate, entry["gate"]):
            wrong.append(f"gate {gate} against {entry['gate']}")
        if wrong:
            print(f"FAIL {name}: " + "; ".join(wrong))
            misses += 1
        if gate > 0:
            gated += 1
    if misses:
        fail(f"{path}: {misses} of {len(areas)} signal pins differ from the database")
    print(f"lef_antenna: {len(areas)} signal pins of {path} match the database, {gated} with gate area")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--check")
    parser.add_argument("--tech", help="the technology LEF, needed by --check")
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    areas = pin_areas(block)
    if not areas:
        fail(f"{args.odb} has no signal pins")
    if args.lef:
        annotate(args.lef, areas)
    if args.check:
        if not args.tech:
            fail("--check needs --tech")
        check(args.check, args.tech, block, areas)
    if not args.lef and not args.check:
        fail("give --lef, --check or both")


main()
