# trk_engine

`trk_engine` is the coherent multi-epoch tracking engine of an indoor GNSS receiver
chip, in IHP SG13G2 at 117.5 MHz. It keeps a sliding window of 64 one-millisecond
epochs of complex correlations at eight code taps for each of 16 channels, and refits
every channel's code delay, carrier phase, frequency, frequency rate and amplitude by
Gauss-Newton iterations, one channel at a time, with two replica lanes, a 48-bit
accumulator of the normal equations and an LDL solver. Fitted states leave on a 64-bit
valid/ready stream; an AHB-Lite slave loads tables and states and runs the memory BIST.
The block holds 11 SRAM macros.

**Status: not signed off.** The RTL is frozen and the die outline with it
(doc/specification.rst); one post-freeze RTL change, the solver's leading-one search,
was made for timing (runs/place_top_bit.rst). The current database is run 8
(runs/backend_run8.rst): run 7's placement with the clock slew and balance redone on
the global routes, routed with no markers and no antenna violations, and its setup
ECO with sizing in rounds on the extracted wires. Sign-off's timing of it (`--only`,
not a full run) meets setup in every mode and corner (+0.101 ns at the slow corner)
and passes clocks (clock slew at the typical corner, port skew) and the electrical
limits; hold misses by 0.118 ns at the slow corner on three of bank 2's data inputs,
by 0.020 ns at the typical corner and by 0.004 ns at the fast corner on one scan
link. The project's clock report still finds a core_clk skew of 0.733 ns against
0.40 ns and seven macro leads under 0.6 ns (on the first setup ECO, whose tree is the
same). The last full `make signoff` ran on run
7's setup ECO (runs/backend_run7.rst): SIGNOFF FAIL with 25 checks passing (DRC, LVS,
equivalence, gate simulation, IR among them) and slack, clocks and electrical open; it
wrote `runs/signoff.csv`. Every open item is listed in `signoff/pending`.

The planned size is 95,000 cells, the count that synthesis gives with two lanes. The
customer's first estimate of 32,000 was corrected at trial synthesis, since two lanes
are the only count that meets the iteration bound (doc/specification.rst); the
specification's ceiling is twice the plan, 190,000 cells.

![Run 8, routed, setup ECO, filled](runs/layout_run8.png)

The picture is made by `make picture-final` from the final DEF (here run 8's database
after the second setup ECO, filled): macros outlined, standard-cell density shaded, floorplan
regions labelled. The capture channels between the bank pairs carry less logic than
the columns round them.

## Targets and results

Figures come from the commits up to this one. Run 8 is the current flow: the tree,
global and detailed routing of commit 45e3004 on run 7's placement, and the setup ECO
of commit 2319be7 (runs/backend_run8.rst); its sign-off figures come from a
`signoff run --only` of the timing, clock and electrical checks. Run 7 (flow files of
commit a9a8a5a, setup ECO of commit 41b833c; runs/backend_run7.rst) went through the
last full `make signoff SIGNOFF_ARGS=--record`. Run 4 is the frozen RTL of commit
d7fa5c9 (runs/signoff_run4.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Cycles per channel-iteration | at most 400 | 369 | bench `test=workload`, run 7's full sign-off |
| Iterations per ms | at least 290 | 318 | bench `test=workload`, run 7's full sign-off |
| Bench runs | at most 12, under 40 s | 12 runs, all pass; 8.3 s of RTL simulation (the report's `rtl_simulation_s`) | run 7's full sign-off |
| Line and branch coverage | 90% each | 99.85% / 99.69% | run 7's full sign-off |
| Mutants caught | 85% / 70% (control) | 100% / 100% (30 and 20 mutants) | run 7's full sign-off |
| Gate simulation, final netlist | every run from 4 starts | pass (24 of 24 items, BIST run included) | run 7's full sign-off (setup ECO netlist) |
| BIST on the final netlist | every macro's March passes; a stuck bit fails its macro | all 11 pass (`make bist-final`); the stuck-bit case: see runs/backend_run7.rst | run 7, setup ECO netlist |
| Cells at synthesis | planned 95,000, at most 190,000 | 94,149 (93,719 counted by sign-off) | runs 6 to 8 (same netlist) |
| Die outline | 2,952.48 x 1,844.64 um, 5.446 mm2, aspect 1.59 to 1.61 | as specified, aspect 1.6006 | run 7's full sign-off |
| Starting utilization | at most 55% | 53.37% | runs 6 to 8 (`floorplan.txt`) |
| Setup, func, slow, placed (ideal clocks) | WNS no worse than -0.43 ns | -0.014 ns, TNS -0.02 ns, with wires at 1.12 x nominal | run 7 (run 8's placement) |
| Setup after the tree, slow | WNS >= 0 | -0.377 ns, TNS -32.6 ns (run 7: -0.505 ns) | run 8 |
| Setup on global routes, slow | WNS >= 0 before detailed routing | -0.150 ns, TNS -0.38 ns, wires at 1.12 x nominal (run 7: -0.166 ns) | run 8 |
| Global routing overflow | 0 | 0 | run 8 |
| Detailed routing markers, antennas | 0 | 0 and 0 | run 8 |
| Setup, sign-off, func and bist, slow | WNS >= 0 | +0.101 ns, met in every mode and corner | run 8 second setup ECO, sign-off timing only; first pass -0.132 ns; run 7's full sign-off: -0.216 ns |
| Hold, sign-off, every mode and corner | WNS >= 0 | -0.118 ns slow on 3 of bank 2's data inputs, -0.020 ns typical on 2, -0.004 ns fast on 1 scan link | run 8 second setup ECO, sign-off timing only; run 7's full sign-off: -0.148 / -0.039 / -0.030 ns |
| Macro pin slew and load | Liberty limits | none over | run 8, both setup ECOs, sign-off electrical; run 7: one input at 0.623 ns against 0.595 ns |
| Clock slew, typical corner | at most 150 ps | within the limit on every sink; port skew within 0.5 ns | run 8, both setup ECOs, sign-off clocks; run 7: 344 ps on 18 sinks, port skew 0.618 ns |
| core_clk register skew | at most 0.40 ns | 0.733 ns slow (`make check-clock`; run 7: 1.106 ns) | run 8 first setup ECO |
| smp_clk skew between the pockets | at most 0.20 ns | 0.148 ns | run 8 first setup ECO, `make check-clock` |
| Macro clock lead over channel registers | 0.6 to 1.0 ns, slow | 0.405 to 0.855 ns (seven macros under 0.6) | run 8 first setup ECO, `make check-clock` |
| Scan shift, four-state reset, TopMetal2 | pass | all pass (ten chains) | run 8 first setup ECO; run 7 setup ECO: all pass |
| Floorplan rules | pass | 33 of 33 | runs 7 and 8, setup ECO databases |
| Netlist-to-RTL comparison | pass | pass (one register per word of the solver's file) | run 7's full sign-off |
| DRC (kit deck), LVS | clean | both clean (macros black-boxed) | run 7's full sign-off |
| Workload power | | 73.45 mW at the slow corner, routed, with parasitics | run 7's full sign-off |
| Static IR drop at the workload's power | 1.6% per rail | 0.575% VDD / 0.625% VSS | run 7's full sign-off |
| Static IR drop at 1.25 x the workload's power | 2% per rail | not run | |
| Current density at 1.25 x workload power | 70% of the LEF limit | 84.2% worst: 37 Metal1 VDD rail pieces over 70%, the worst five in the north strip's top row (y = 1,791.72 um, x = 896 to 953 um) | run 7 setup ECO, `make check-current` on its sign-off IR run |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/trig_rom.sv` is generated by `model/gen_trig_rom.py` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generators of `tests/cases/` |
| `tests/cases/` | test inputs and expected records written by `model/gen_cases.py`, and the bad inputs of the project's checks |
| `constraints/` | SDC of the modes `func`, `shift` and `bist` |
| `flow/` | our Yosys and OpenROAD stages, their settings (`floorplan.toml`, `backend.toml`), the floorplan and clock checks |
| `make/` | make rules of the stages after placement, the hand-off views and the project's checks |
| `check/`, `tb_gate/` | the project's own checks (scan shift, four-state reset, TopMetal2 spacing, current density) and their simulation tops |
| `signoff/` | the sign-off configuration, the specification's limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, arithmetic, integration notes, design review |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, and the layout picture |

## Running it

The project needs the machine's installed tools: `signoff` (the sign-off command,
which judges every check of the design), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

* `make` builds the design through detailed placement into `build/trk_engine/`, with
  the floorplan check, the IR estimate and the layout picture. Stages are redone when
  the content of their inputs changes. `make route_detail`, `make eco`, `make final`
  and `make gds` go on through the clock tree, routing, the timing ECO on the routed
  database (sizing for setup on the extracted wires, then hold by delay cells at both
  corners, each round kept only if no figure got worse), fill and stream-out, and
  `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per corner,
  netlist, SDC per mode) into `build/trk_engine/views/`.
* `make signoff` builds the layout, runs `signoff run signoff/trk_engine.toml` (every
  check, every mode, the slow, typical and fast corners) and then the project's own
  checks and their failure cases, and fails if any step failed.
  `make signoff SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`.
  A whole run took 2 h 11 min on run 7's setup ECO database with 6 jobs (run 4: 2 h 35
  min); the DRC deck finished last.
* `make views` writes the hand-off views into `build/trk_engine/views/`: the LEF
  abstract with the five TopMetal1 taps of each rail as supply ports, Liberty models at
  the slow and fast corners (each written in a session with only its corner loaded),
  SPEF per corner, the final netlist with and without fill and antenna cells, and the
  SDC of each mode, read back alone in plain OpenSTA. The GDS is `build/trk_engine/final.gds`.
  `make pin-map` writes the pin order and the supply tap map (`doc/generated/`), and
  `make check-pin-map` fails when the committed tables differ from the layout.
* `make bist-final` runs the bench's BIST test on the final netlist, and
  `make bist-final-stuck` must see a macro with a stuck output bit read FAIL over AHB.
* `make picture-final` draws the final layout.
* `make cases` and `make trig-rom` regenerate the generated files.
* The test command is `bash .ci/run`, which runs the landing checks: the generated files
  against their generators, `signoff run --only lock,design,bench,mutants,coverage`
  beside the flow through global placement and scan stitching, `signoff run --early`
  on that database, the floorplan and scan check on the legalized global placement,
  and the floorplan, TopMetal2 and current-density checks on bad inputs that must fail.
  Each step's log is kept in `build/ci/`. A clean clone of commit 76eb547 passed all
  seven steps in 19 min 44 s pinned to 8 of the machine's 15 cores, with an empty HOME
  (the thread count is fixed at 8; commit c6d8642 took 11 min 37 s on 14 cores); the
  later commits change only records.

The project's own checks, each with a target that shows it failing on a bad input:

| Check | Target | Bad input |
|---|---|---|
| floorplan and scan rules on the placed design | `check-floorplan` | `check-floorplan-fails` |
| utilization, insertion delay, skew and macro clock lead per clock, mode and corner | `check-clock` | `check-clock-fails` |
| scan shift through every chain on the final netlist (Verilator) | `check-scan` | `check-scan-fails` |
| no control output unknown after the minimum resets (Icarus, four-state) | `check-reset-x`, `check-reset-x-rtl` | `check-reset-x-fails` |
| TopMetal2 spacing (TM2.bR) and no TopMetal2 in the block | `check-tm2` | `check-tm2-fails` |
| current density at 1.25 times the workload's power | `check-current` | `check-current-fails` |
| pin order and supply tap map against the layout | `check-pin-map` | `check-pin-map-fails` |
| each written SDC stands alone | part of `make views` | `check-views-sdc-fails` |
| BIST March on the final netlist | `bist-final` | `bist-final-stuck` |

No SDC sets `set_max_transition -clock_path`, so there is no clock-pin slew check of
our own; sign-off measures clock slew itself.

## Closed and open

Closed: the specification and reference model; the full RTL at the planned size (16
channels, 64 epochs, 8 taps, two lanes, 11 macros), frozen; the bench with its twelve
runs, coverage and mutants; the constraints of the three modes, with the bridge's
crossings and the unread AHB inputs listed for sign-off; full sign-off runs on run 4
and on run 7's setup ECO, in which DRC, LVS, routing, antennas, power, IR,
equivalence, the netlist-to-RTL comparison and gate simulation of the final netlist
pass; on run 6, the broadcast nets to the macros (planned trees, no buf_1 chains); on
run 8, global routing within 0.15 ns of setup with no overflow, clean detailed
routing, setup met at sign-off in every mode and corner (timing only), no slew,
load or fanout violation, clock slew at the typical corner and port skew within
their limits; the run record `runs/signoff.csv`; the
hand-off views, the pin order and tap map, BIST on the final netlist, and the
integration notes.

Open, all listed in `signoff/pending`:

* Hold after routing. Run 8's second setup ECO meets setup at sign-off but misses
  hold by 0.118 ns (slow) and 0.020 ns (typical) on bank 2's data inputs, whose macro
  clock gate drives a long wire at 0.87 ns of slew, and by 0.004 ns (fast) on one
  scan link. The ECO stage's hold cells for bank 2's inputs were taken out again by
  its legalization beside the macro; its hold round on run 8 was refused for 5 ps of
  slow-corner hold TNS (runs/backend_run8.rst).
* Clocks: the core_clk register skew is 0.733 ns at the slow corner against the
  derived 0.40 ns (0.375 ns at the fast corner), and seven macro clock pins lead their
  channel registers by less than 0.6 ns. Four attempts are recorded in
  runs/backend_run6.rst, runs/backend_run7.rst and runs/backend_run8.rst.
* Supply: 37 Metal1 VDD rail pieces in the north strip's top row carry more than 70%
  of their limit at 1.25 times the workload's power (worst 84.2%, run 7's setup ECO);
  the static drop at 1.25 times the workload's power has not been run.
* A full `make signoff` on a database with closed timing, the project's own checks on
  it, and release 1.0.
* The AHB slave does not mask its address phase while `fab_rst_n` is asserted: a
  NONSEQ seen in reset gets a zero-wait OKAY and is not performed. It is safe because
  AMBA requires masters to drive IDLE in reset, which doc/interface.rst states as a
  rule on the master.
