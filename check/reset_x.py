#!/usr/bin/env python3
# Four-state reset simulation of trk_engine in Icarus
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Minimum reset lengths of the interface specification, in ns. For core_rst_n its
# 8 core_clk cycles (68.08 ns) are longer than its 60 ns.
resets = {
    "core_rst_n": {"length_ns": 68.08},
    "fab_rst_n": {"length_ns": 60.0},
    "smp_rst_n": {"length_ns": 46.0},
}
control = ["corr_ready", "res_valid", "res_last", "ahb_hreadyout", "ahb_hresp", "smp_out_valid", "scan_out"]

parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
parser.add_argument("--netlist", default="build/trk_engine/final.v")
parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead of a netlist")
parser.add_argument("--resets", help="TOML file whose [reset.NAME] tables override the reset lengths")
parser.add_argument("--out", default="build/checks/reset_x")
parser.add_argument("--after-ns", type=float, default=2000.0, help="time simulated after the last release")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def stop(message):
    print(f"FAIL reset_x {message}")
    print("RESET X FAIL")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


if args.resets:
    for name, setting in tomllib.load(open(args.resets, "rb")).get("reset", {}).items():
        if name not in resets or set(setting) != {"length_ns"}:
            stop(f"{args.resets}: [reset.{name}] is not a reset with only length_ns")
        resets[name].update(setting)
os.makedirs(args.out, exist_ok=True)
started = time.time()

# Kit models with a clock-to-output delay
# Zero-delay flops behind a buffered clock tree can take the new value of a flop that
# switched on the same edge, so every flop's state primitive gets 100 ps.
cells = open(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
cells, delayed = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", r"\1\2 #0.1 (", cells, flags=re.M)
if delayed == 0:
    stop("no flop primitive found in the kit's cell models")
cell_models = os.path.join(args.out, "sg13g2_stdcell_delayed.v")
open(cell_models, "w").write(cells)
models = [cell_models, os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")]

if args.rtl:
    design = json.load(open(os.path.join(root, "design.json")))
    sources = [os.path.join(root, path) for path in design["files"]]
    macros = design["macros"]
    label = "RTL"
else:
    if not os.path.isfile(args.netlist):
        stop(f"no netlist {args.netlist}")
    sources = [args.netlist]
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(args.netlist).read(), flags=re.M)))
    label = args.netlist
for macro in macros:
    models.append(os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v"))
if macros:
    models.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
for path in models + sources:
    if not os.path.isfile(path):
        stop(f"no file {path}")

# Build
image = os.path.join(args.out, "reset_x.vvp")
status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", image,
              os.path.join(root, "tb_gate", "reset_x_tb.sv")] + sources + models,
             os.path.join(args.out, "build.log"), args.timeout)
if status != 0:
    stop(f"iverilog failed ({status}), see {args.out}/build.log")
built = time.time()

# Simulate
plusargs = [f"+after_ns={args.after_ns}"]
for name, setting in resets.items():
    plusargs.append(f"+{name}_ns={setting['length_ns']}")
log = os.path.join(args.out, "simulation.log")
status = run(["vvp", "-n", image] + plusargs, log, args.timeout)
finished = time.time()
text = open(log).read()
if status != 0 or "RESET BENCH DONE" not in text:
    stop(f"simulation did not finish ({status}), see {log}")

# Results
failures = []
for name, setting in resets.items():
    lines = re.findall(rf"^RESET {name} (.*)$", text, re.M)
    for line in lines:
        print(f"{name} {line}")
    if not any(line.startswith(("released", "never asserted")) for line in lines):
        print(f"FAIL {name} release not reported by the bench")
        failures.append(name)
for line in re.findall(r"^BEFORE (.*)$", text, re.M):
    print(f"before any reset, at 200 ns: {line}")
for port in control:
    line = re.search(rf"^CONTROL {port} (\d+) (\d+) (\S+)$", text, re.M)
    if not line or int(line.group(1)) == 0:
        print(f"FAIL {port} not sampled by the bench")
        failures.append(port)
    elif int(line.group(2)) == 0:
        print(f"PASS {port} known at all {line.group(1)} samples after its reset")
    else:
        print(f"FAIL {port} unknown at {line.group(2)} of {line.group(1)} samples, first at {line.group(3)} ns")
        failures.append(port)
for line in re.findall(r"^DATA .*$", text, re.M):
    print(f"info {line[5:]}")
print(f"{label}: build {built - started:.1f} s, simulation {finished - built:.1f} s")
print("RESET X FAIL" if failures else "RESET X PASS")
sys.exit(1 if failures else 0)
