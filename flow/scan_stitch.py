# Scan chain stitching of trk_engine
import fnmatch
import math
import os
import sys
import tomllib

import odb
from openroad import Design, Tech

out = os.environ["OUT"]
settings = tomllib.load(open(os.path.join(os.environ["FLOW_DIR"], "floorplan.toml"), "rb"))
scan = settings["scan"]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out, "6_place_global.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"scan_stitch: {message}", file=sys.stderr)
    sys.exit(1)


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_iterm(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def output_iterm(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def clock_port(iterm):
    """The clock port that reaches a clock pin through buffers and clock gates."""
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = input_iterm(inst).getNet()
        else:
            return None
    return None


def loads_after_buffers(net):
    """The net that an input port reaches past its port buffer."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and is_buffer(loads[0].getInst()):
        return output_iterm(loads[0].getInst()).getNet()
    return net


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# Sample stages into their pockets
# Global placement kept the pockets empty behind hard blockages. Each stage's cells
# fill its pocket row by row in bit order, and detailed placement legalizes them.
plan = settings["floorplan"]
core = block.getCoreArea()
row = 3780
strip = round(plan["strip_height"] / 3.78) * row
width = round(plan["pocket_width"] * dbu)
pockets = {
    plan["pocket_units"][0]: (core.xMin(), core.yMax() - strip, core.xMin() + width, core.yMax()),
    plan["pocket_units"][1]: (core.xMax() - width, core.yMax() - strip, core.xMax(), core.yMax()),
}
# The capture channels' density bounds (partial blockages) go too: global placement is
# done, and the detailed placer reads them as hard blockages, which left 61 antenna
# cells at the macro pins without a site.
hard = [blockage for blockage in block.getBlockages()
        if not blockage.isSoft() and blockage.getMaxDensity() == 0]
partial = [blockage for blockage in block.getBlockages()
           if not blockage.isSoft() and blockage.getMaxDensity() > 0]
if len(hard) != len(pockets):
    fail(f"expected {len(pockets)} pocket blockages, found {len(hard)}")
for blockage in hard + partial:
    odb.dbBlockage_destroy(blockage)
print(f"blockages removed: {len(hard)} pockets, {len(partial)} capture channel density bounds")
# They are set FIRM on legal sites, so that legalization of the repair buffers around
# them cannot push them out of the pocket.
row_orient = {r.getBBox().yMin(): r.getOrient() for r in block.getRows()}
for unit, (x_low, y_low, x_high, y_high) in pockets.items():
    members = sorted((inst for inst in block.getInsts() if inst.getName().startswith(unit + ".")),
                     key=lambda inst: inst.getName())
    x, y = x_low + 960, y_low
    for inst in members:
        cell_width = inst.getMaster().getWidth()
        if x + cell_width > x_high - 960:
            x, y = x_low + 960, y + row
        if y + row > y_high or y not in row_orient:
            fail(f"{unit} does not fit in its pocket")
        inst.setOrient(row_orient[y])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        x += cell_width + 960

# Scan flops by clock domain
flops = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if "_df" in master and not master.startswith("sg13g2_sdf"):
        fail(f"{inst.getName()} ({master}) was not replaced by a scan flop")
    if not master.startswith("sg13g2_sdf"):
        continue
    port = clock_port(inst.findITerm("CLK"))
    if port not in scan["chains"]:
        fail(f"{inst.getName()} is clocked from {port}, which has no chain")
    flops.setdefault(port, []).append(inst)

# A synchronizer's first stage always shifts straight into its second stage, so no
# chain ends on it and its output feeds nothing but that flop.
first_stage = scan["first_stage"]
follower = {}
for insts in flops.values():
    for inst in insts:
        if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), first_stage):
            loads = [iterm for iterm in inst.findITerm("Q").getNet().getITerms() if iterm.isInputSignal()]
            stages = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "D"
                      and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")]
            if len(loads) != 1 or len(stages) != 1:
                fail(f"{inst.getName()} does not feed exactly one second stage")
            follower[inst.getName()] = stages[0]
second_stages = {inst.getName() for inst in follower.values()}

# Scan enable, past its port buffer
enable = loads_after_buffers(block.findBTerm(scan["enable"]).getNet())
pins = {}
for index in [i for numbers in scan["chains"].values() for i in numbers]:
    for kind in ("scan_in", "scan_out"):
        bterm = block.findBTerm(f"{kind}[{index}]")
        if bterm is None:
            fail(f"no port {kind}[{index}]")
        pins[(kind, index)] = bterm


# Depth of the distance bands that a chain walks across
band = 30.0


def order(units, origin, count):
    """Split units into count wedges around the origin, each walked out and back."""
    def angle(unit):
        x, y = centre(unit[0])
        return math.atan2(y - origin[1], x - origin[0])

    def distance(unit):
        x, y = centre(unit[0])
        return math.hypot(x - origin[0], y - origin[1])

    def serpentine(group, outward):
        bands = {}
        for unit in group:
            bands.setdefault(int(distance(unit) // band), []).append(unit)
        walk = []
        for number, key in enumerate(sorted(bands, reverse=not outward)):
            walk += sorted(bands[key], key=angle, reverse=number % 2 == 1)
        return walk

    units = sorted(units, key=angle)
    size = math.ceil(len(units) / count)
    chains = []
    for start in range(0, len(units), size):
        wedge = units[start:start + size]
        half = len(wedge) // 2
        chains.append(serpentine(wedge[:half], True) + serpentine(wedge[half:], False))
    if len(chains) != count:
        fail(f"{len(units)} flops do not fill {count} chains")
    return chains


def buffered_input(bterm):
    """The net behind a scan input's port buffer, which is added where the port has none."""
    net = bterm.getNet()
    behind = loads_after_buffers(net)
    if behind is not net:
        return behind
    master = block.getDataBase().findMaster("sg13g2_buf_4")
    name = bterm.getName().replace("[", "_").replace("]", "")
    buffer = odb.dbInst_create(block, master, f"{name}_buffer")
    behind = odb.dbNet_create(block, f"{name}_buffered")
    for iterm in list(net.getITerms()):
        iterm.disconnect()
        iterm.connect(behind)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(behind)
    box = bterm.getBBox()
    buffer.setLocation(box.xMin(), block.getCoreArea().yMin())
    buffer.setPlacementStatus("PLACED")
    return behind


def connect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def drive_output(bterm, net):
    """Drive a scan output port from net, replacing the tie cell behind its buffers."""
    port_net = bterm.getNet()
    sink = None
    current = port_net
    while True:
        driver = driver_of(current)
        if driver is None or not is_buffer(driver.getInst()):
            break
        sink = input_iterm(driver.getInst())
        current = sink.getNet()
    if driver is not None:
        if not driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
            fail(f"{bterm.getName()} is driven by {driver.getInst().getName()}, not a tie cell")
        tie = driver.getInst()
        tie_net = driver.getNet()
        odb.dbInst_destroy(tie)
        if tie_net is not None and not tie_net.getITerms() and not tie_net.getBTerms():
            odb.dbNet_destroy(tie_net)
    if sink is None:
        bterm.disconnect()
        bterm.connect(net)
    else:
        connect(sink, net)


def has_reset(inst):
    net = inst.findITerm("RESET_B").getNet()
    driver = driver_of(net) if net is not None else None
    return driver is not None and not driver.getInst().getMaster().getName().startswith("sg13g2_tie")


def reset_last(chain):
    """Move the unit nearest the end whose last flop has a reset to the end of the chain."""
    for position in range(len(chain) - 1, -1, -1):
        if has_reset(chain[position][-1]):
            return chain[:position] + chain[position + 1:] + [chain[position]]
    fail("a chain holds no flop with a reset")


report = []
for domain, numbers in scan["chains"].items():
    units = [[inst] + ([follower[inst.getName()]] if inst.getName() in follower else [])
             for inst in flops.get(domain, []) if inst.getName() not in second_stages]
    box = pins[("scan_in", numbers[0])].getBBox()
    origin = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    # Each chain ends on a flop with a reset, so that scan_out is known once the
    # domain's reset has acted.
    for number, chain in zip(numbers, order(units, origin, len(numbers))):
        cells = [inst for unit in reset_last(chain) for inst in unit]
        previous = buffered_input(pins[("scan_in", number)])
        length = 0.0
        last_place = origin
        for inst in cells:
            connect(inst.findITerm("SCE"), enable)
            connect(inst.findITerm("SCD"), previous)
            q_net = inst.findITerm("Q").getNet()
            if q_net is None:
                q_net = odb.dbNet_create(block, f"scan_q_{number}_{len(report)}")
                inst.findITerm("Q").connect(q_net)
            previous = q_net
            place = centre(inst)
            length += abs(place[0] - last_place[0]) + abs(place[1] - last_place[1])
            last_place = place
            report.append((number, domain, inst.getName()))
        if fnmatch.fnmatchcase(cells[-1].getName().replace("\\", ""), first_stage):
            fail(f"chain {number} ends on the synchronizer stage {cells[-1].getName()}")
        drive_output(pins[("scan_out", number)], previous)
        print(f"chain {number} {domain}: {len(cells)} flops, {length:.0f} um from pin to pin")

with open(os.path.join(out, "scan_chains.txt"), "w") as chains:
    chains.write("# chain domain flop, in shift order from scan_in\n")
    for number, domain, name in report:
        chains.write(f"{number} {domain} {name}\n")

design.writeDb(os.path.join(out, "7_scan_stitch.odb"))
