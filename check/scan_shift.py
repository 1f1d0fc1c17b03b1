#!/usr/bin/env python3
# Scan shift simulation of the trk_engine netlist
import argparse
import os
import random
import re
import subprocess
import sys
import time
import tomllib

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

passing_cells = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")

parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
parser.add_argument("--netlist", default="build/trk_engine/final.v")
parser.add_argument("--chains", default="build/trk_engine/scan_chains.txt",
                    help="chain list written by flow/scan_stitch.py")
parser.add_argument("--settings", default=os.path.join(root, "flow", "floorplan.toml"),
                    help="flow settings whose [scan] table gives the chains by clock port")
parser.add_argument("--out", default="build/checks/scan")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond each chain's length")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

failures = []


def record(passed, name, detail):
    if not passed:
        failures.append(name)
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}", flush=True)


def stop(message):
    print(f"FAIL scan {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


if not os.path.isfile(args.netlist):
    stop(f"no netlist {args.netlist}")
scan = tomllib.load(open(args.settings, "rb"))["scan"]
domains = {number: port for port, numbers in scan["chains"].items() for number in numbers}
os.makedirs(args.out, exist_ok=True)
started = time.time()

# Cell models from Liberty
# Yosys leaves out the clock gate, whose model comes from tb_gate.
liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
cell_models = os.path.join(args.out, "liberty_cells.v")
status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"],
             os.path.join(args.out, "liberty_cells.log"), 300)
if status != 0:
    stop(f"yosys could not write the cell models ({status}), see {args.out}/liberty_cells.log")
outputs = {}
module = None
for line in open(cell_models):
    found = re.match(r"module (\w+)", line)
    if found:
        module = found.group(1)
        outputs[module] = set()
    found = re.match(r"\s*output (?:\[[^]]*\] )?(\w+);", line)
    if found:
        outputs[module].add(found.group(1))
outputs["sg13g2_slgcp_1"] = {"GCLK"}

# Netlist
text = open(args.netlist).read()
body = text[text.index(");", text.index("module ")) + 2:]
instances = {}
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement == "endmodule" or re.match(r"(input|output|inout|wire)\s", statement):
        continue
    found = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not found or found.group(1) in ("assign", "module"):
        stop(f"statement not traced: {statement[:80]}")
    cell, name, pins = found.groups()
    instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pin_pattern.findall(pins) if net})
if not instances:
    stop(f"no instances read from {args.netlist}")
for cell in {cell for cell, _ in instances.values()}:
    if cell.startswith("sg13g2_") and cell not in outputs:
        stop(f"cell {cell} has no model")

driver = {}
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()) or (cell.startswith("RM_") and pin == "A_DOUT"):
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def root_of(net, through_gates):
    """The port behind net, through buffers and, for clocks, clock gates."""
    for _ in range(64):
        if net not in driver:
            return net
        name, _ = driver[net]
        cell, pins = instances[name]
        if cell.startswith(passing_cells):
            net = pins["A"]
        elif through_gates and cell.startswith("sg13g2_slgcp"):
            net = pins["CLK"]
        else:
            return f"{cell} {name}"
    return None


def next_links(net):
    """Scan inputs and scan ports that net reaches through buffers, with their inversion."""
    found = []
    front = [(net, False)]
    seen = set()
    while front:
        current, inverted = front.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if cell.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", name, inverted))
            elif cell.startswith(passing_cells) and pin == "A":
                output = next(iter(outputs[cell]))
                if output in pins:
                    front.append((pins[output], inverted ^ cell.startswith("sg13g2_inv_")))
    return found


# Chains traced in the netlist
flops = {name for name, (cell, _) in instances.items() if cell.startswith("sg13g2_sdf")}
traced = {}
inversion = {}
for number, domain in domains.items():
    net = f"scan_in[{number}]"
    chain = []
    inverted = False
    while True:
        links = next_links(net)
        if len(links) != 1:
            record(False, f"trace_{number}", f"{net} reaches {len(links)} scan inputs or ports: "
                   + ", ".join(link[1] for link in links[:4]))
            break
        kind, name, flipped = links[0]
        inverted ^= flipped
        if kind == "port":
            if name != f"scan_out[{number}]":
                record(False, f"trace_{number}", f"chain from scan_in[{number}] ends on {name}")
            break
        if name in chain:
            record(False, f"trace_{number}", f"loop at {name}")
            break
        chain.append(name)
        net = instances[name][1].get("Q")
        if net is None:
            record(False, f"trace_{number}", f"{name} has no Q net")
            break
    traced[number] = chain
    inversion[number] = inverted
    clocks = {root_of(instances[name][1]["CLK"], True) for name in chain}
    enables = {root_of(instances[name][1]["SCE"], False) for name in chain}
    print(f"chain {number}: {len(chain)} flops traced, clocks {sorted(map(str, clocks))}, "
          f"{'inverting' if inverted else 'not inverting'}")
    record(clocks == {domain}, f"clock_{number}", f"every flop of chain {number} on {domain}")
    record(enables == {scan["enable"]}, f"enable_{number}", f"every SCE of chain {number} from {scan['enable']}")
unchained = flops - {name for chain in traced.values() for name in chain}
record(not unchained, "unchained", f"{len(unchained)} scan flops on no chain"
       + (f", such as {sorted(unchained)[0]}" if unchained else ""))

# Chains as the flow wrote them
listed = {}
if os.path.isfile(args.chains):
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        number, _, name = line.split()
        listed.setdefault(int(number), []).append(name.replace("\\", ""))
    for number in domains:
        expected = listed.get(number, [])
        chain = traced[number]
        if expected == chain:
            record(True, f"list_{number}", f"{len(chain)} flops in the listed order")
        else:
            place = next((index for index, (first, second) in enumerate(zip(expected, chain)) if first != second),
                         min(len(expected), len(chain)))
            record(False, f"list_{number}", f"listed {len(expected)} flops, traced {len(chain)}, "
                   f"first difference at position {place}")
else:
    record(False, "list", f"no chain list {args.chains}, lengths come from the trace alone")

# The simulation expects the listed length, or the traced one without a list
lengths = {number: len(listed.get(number) or traced[number]) for number in domains}

# Patterns
# Each chain gets alternating bits, a walking one and a walking zero, then random bits,
# all longer than the chain. The walking one fixes the exact shift count.
generator = random.Random(args.seed)
patterns = {}
for number, length in lengths.items():
    size = length + args.extra
    bits = [index % 2 for index in range(32)]
    bits += [0] * 24 + [1] + [0] * 24
    bits += [1] * 24 + [0] + [1] * 24
    bits += [generator.randint(0, 1) for _ in range(size - len(bits))]
    patterns[number] = bits[:size]
cycles = max(lengths[number] + len(patterns[number]) for number in domains) + 2
stimulus = os.path.join(args.out, "scan_in.mem")
with open(stimulus, "w") as output:
    for cycle in range(cycles):
        word = ["0"] * len(domains)
        for number, bits in patterns.items():
            if cycle < len(bits):
                word[len(domains) - 1 - number] = str(bits[cycle])
        output.write("".join(word) + "\n")

# Build
models = [cell_models, os.path.join(root, "tb_gate", "sg13g2_slgcp_1.v")]
macros = sorted({cell for cell, _ in instances.values() if cell.startswith("RM_")})
for macro in macros:
    models.append(os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v"))
if macros:
    models.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
for path in models:
    if not os.path.isfile(path):
        stop(f"no model {path}")
build = os.path.join(args.out, "obj")
command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "+define+FUNCTIONAL",
           "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
           "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift_tb",
           os.path.join(root, "tb_gate", "scan_shift_tb.sv"), args.netlist] + models
print(f"building with {len(instances)} instances, {len(macros)} macro types", flush=True)
status = run(command, os.path.join(args.out, "build.log"), args.timeout)
if status != 0:
    stop(f"verilator build failed ({status}), see {args.out}/build.log")
built = time.time()

# Shift
trace = os.path.join(args.out, "scan_out.txt")
status = run([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
              f"+cycles={cycles}", f"+stimulus={stimulus}", f"+trace={trace}"],
             os.path.join(args.out, "simulation.log"), args.timeout)
if status != 0:
    stop(f"simulation failed ({status}), see {args.out}/simulation.log")
observed = [line.strip() for line in open(trace) if line.strip()]
if len(observed) != cycles:
    stop(f"{trace} holds {len(observed)} cycles, expected {cycles}")
if any(not re.fullmatch(r"[01]{%d}" % len(domains), word) for word in observed):
    stop(f"{trace} holds a line that is not {len(domains)} binary digits")

# Compare
# A bit shifted in before rising edge k must be on scan_out after edge k + length - 1,
# which the bench samples as cycle k + length.
for number, bits in patterns.items():
    column = [word[len(domains) - 1 - number] for word in observed]
    flip = inversion[number]
    expected = [str(bit ^ flip) for bit in bits]

    def misses(delay):
        return sum(1 for index, bit in enumerate(expected)
                   if index + delay >= cycles or column[index + delay] != bit)

    wrong = misses(lengths[number])
    if wrong == 0:
        record(True, f"shift_{number}", f"{len(bits)} bits out after exactly {lengths[number]} cycles")
        continue
    best = min(range(1, cycles - len(bits) + 1), key=misses)
    record(False, f"shift_{number}", f"{wrong} of {len(bits)} bits wrong after {lengths[number]} cycles; "
           f"best fit {best} cycles with {misses(best)} wrong")

finished = time.time()
print(f"{cycles} shift cycles at 40 ns, build {built - started:.1f} s, simulation {finished - built:.1f} s")
print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
sys.exit(1 if failures else 0)
