# trk_engine

`trk_engine` is the coherent multi-epoch tracking engine of an indoor GNSS receiver
chip, in IHP SG13G2 at 117.5 MHz. It keeps a sliding window of 64 one-millisecond
epochs of complex correlations at eight code taps for each of 16 channels, and refits
every channel's code delay, carrier phase, frequency, frequency rate and amplitude by
Gauss-Newton iterations, one channel at a time, with two replica lanes, a 48-bit
accumulator of the normal equations and an LDL solver. Fitted states leave on a 64-bit
valid/ready stream; an AHB-Lite slave loads tables and states and runs the memory BIST.
The block holds 11 SRAM macros.

## Toward release 1.1: the planned clock tree

The flow builds the planned clock trees of doc/specification.rst (clock tree plan) in
place of the tree builder's: a trunk of `sg13g2_buf_16` repeaters every 800 um on
Metal4 and Metal5 under a wider, spaced routing rule, branch buffers of equal depth,
clock gates cloned to groups of at most 48 registers within 250 um, the macro clock
pins taken off the trunk by plan, and a balance of the early groups and of short macro
leads at the tree stage, on the global routes and once more in the setup ECO on the
extraction. Run 10 (runs/clock_tree_plan.rst) judged it on release 1.0's placement.

* Trial e's detailed routes, extracted, spread core_clk over 0.528 ns against
  0.411 ns on its global routes: the global routes' estimate halves the resistance of
  a wire under the wider rule, and the extraction (the kit's rules, which sign-off
  reads too) does not. Global routing now estimates those wires as the extraction
  reads them.
* Trial h, so estimated, spreads core_clk over 0.369 ns on its global routes (release
  1.0: 0.740 ns at sign-off), with every register 10 to 14 stages below the port and
  a mean insertion of 2.20 ns (3.27 ns); bank 2's macro lead was 0.575 ns there,
  which the lead balance now raises. These are global-route figures.
* The ECO stages' legalization runs in a session of its own for each attempt. Two
  setup ECOs from release 1.1's routed database, at 8 threads, gave databases equal
  byte for byte.
* Re-routing the trunk under its rule, the ECO's router wrote 54 trunk and branch nets
  back with wire segments missing, so their extracted networks were open and the
  registers below them read early (hold -0.119 ns at the bank macros); the stage
  refused that result. The ECO stages now take the rule off before any change, count
  open nets in each extraction as a figure of their comparison, and `make signoff`
  checks the hand-off parasitics for open nets (`check-spef-opens`).

Release 1.1 is not built yet. Its build (`make signoff SIGNOFF_ARGS=--record`,
started on a clean clone of commit 6382696 with an empty build folder, and resumed in
the same folder on commits c92c29a and 1b5ba8d, whose stages up to detailed routing
have the same content keys) went through detailed routing with no marker and no
antenna net. Its setup ECO, with the rule lifted, was accepted with setup +0.071 ns
and hold +0.194 / +0.029 ns on the flow's extraction; there core_clk spreads 0.366 ns
with all 9,009 registers in one 0.40 ns window, and the macros lead by 0.747 to
0.952 ns, so the clock report passes on that database (runs/clock_tree_plan.rst).
The hold ECO, the final layout and the sign-off runs were still to come when this
was written. Release 1.0 stays buildable from commit 2441e0b, whose flow builds the
tree builder's tree.

![Run 10, core_clk tree on global routes](runs/clock_tree_run10.png)

The picture is made by `make picture-clock` (flow/clock_points.py and
flow/picture_clock.py) from run 10's global-route database: trunk in yellow, branch
buffers in orange, heads (gates, clones and head buffers) as squares, leaf trees faint.

## Release 1.0

Release 1.0 is the layout of run 9 (runs/backend_run9.rst), built by the flow files of
commit c7fa5ba: run 8's detailed routes, the setup and hold ECOs with hold cells
placed outside the macro halos, and the rail via stacks of four cuts. Its figures
come from `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit ea479c4
(`runs/signoff.csv`), from `signoff run signoff/trk_engine.toml --release` on the
same build, and from the project's own checks on it.

**Status: not signed off.** The sign-off command gives **SIGNOFF PASS** for
`trk_engine` on run 9, and the project's clock report still fails, so by the
release rule (a row in `signoff/pending` means not signed off) the block is not
signed off.

* `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit ea479c4 passed
  all 28 of the sign-off command's checks (lock, frozen, rebuilt, levels, faults and
  record not applicable): setup and hold in every mode and corner, clocks, electrical
  limits, DRC with the kit's extra decks, LVS, IR, power, equivalence, the
  netlist-to-RTL comparison, gate simulation, bench, coverage and mutants among them.
  It wrote `runs/signoff.csv`.
* `signoff run signoff/trk_engine.toml --release` on the same build, from a clean
  checkout of commit b9af513 (which holds that record), gave **SIGNOFF PASS** with
  30 checks passed, `lock` and `record` included (frozen, rebuilt, levels and faults
  not applicable), in 29 min with 14 jobs. An earlier release run on the same build
  had failed only `record`, because `runs/signoff.csv` then still held run 7's
  figures.
* The project's clock report is the one row left in `signoff/pending`: core_clk
  register skew 0.740 ns against the derived 0.40 ns, and seven macro clock leads
  under 0.6 ns. The same `make signoff` ran every own check after the sign-off
  command. All passed but that one, so it ended with `make signoff failed:
  check-clock`.

The planned size is 95,000 cells, the count that synthesis gives with two lanes. The
customer's first estimate of 32,000 was corrected at trial synthesis, since two lanes
are the only count that meets the iteration bound (doc/specification.rst); the
specification's ceiling is twice the plan, 190,000 cells. The RTL is frozen, and one
post-freeze change, the solver's leading-one search, was made for timing
(runs/place_top_bit.rst).

![Run 9, routed, filled](runs/layout_run9.png)

The picture is made by `make picture-final` from the final DEF of run 9: macros
outlined, standard-cell density shaded, floorplan regions labelled. The capture
channels between the bank pairs carry less logic than the columns round them.

## Targets and results

Run 9 is the release layout (flow files of commit c7fa5ba; placement of run 7, tree
and routing of run 8, runs/backend_run8.rst). "Sign-off" below is the
`make signoff SIGNOFF_ARGS=--record` run on run 9 (commit ea479c4, SIGNOFF PASS); its
figures are those of the release run on the same build. The project's own checks were run on the same
final database. Earlier runs are named where a figure comes from them: run 4 is the
frozen RTL of commit d7fa5c9 (runs/signoff_run4.rst).

The release layout was built stage by stage, not in one `make` from an empty folder:
synthesis to placement on the flow files of commit a9a8a5a (run 7), the clock tree
and routing on those of commit 45e3004 (run 8), both at `THREADS=8`, and the ECO
stages on those of commit c7fa5ba (run 9) at `THREADS=7`, then the rail via stage.
The thread count is not part of a stage's key, so `make` does not rerun a stage when
only `THREADS` changes; a stage repeats exactly only at the thread count that made it.
A `make` on an empty build folder of commit ddf0987 (`THREADS=8` to detailed routing,
then `THREADS=7`) rebuilt every database through `11_route_detail.odb` byte for byte
equal to the release build's. The setup ECO stage then made the same cell changes
(244 cells, 153 moved, every instance at the same place and orientation), but its
incremental routing took 226 of the 126,039 nets on other routes (971,530 guides
against 971,523): its slack on the flow's extraction was -0.150 ns against -0.147 ns,
and -0.120 ns against -0.100 ns after the hold ECO.
So a rebuild gives the release layout up to the routes of the ECO stages, and such a
layout needs its own sign-off run (runs/backend_run9.rst, rebuild).

| Target | Specification | Result | Run |
|---|---|---|---|
| Cycles per channel-iteration | at most 400 | 369 | bench `test=workload`, sign-off |
| Iterations per ms | at least 290 | 318 | bench `test=workload`, sign-off |
| Bench runs | at most 12, under 40 s | 12 runs, all pass; 9.2 s of RTL simulation (the report's `rtl_simulation_s`) | sign-off |
| Line and branch coverage | 90% each | 99.85% / 99.69% | sign-off |
| Mutants caught | 85% / 70% (control) | 100% / 100% | sign-off |
| Gate simulation, final netlist | every run from 4 starts | pass (24 of 24 items, BIST run included) | sign-off |
| BIST on the final netlist | every macro's March passes; a stuck bit fails its macro | all 11 macros pass; a stuck data bit on bank 5 reads FAIL in `BIST_MAP`, the other ten PASS | `make bist-final`, `make bist-final-stuck` |
| Cells at synthesis | planned 95,000, at most 190,000 | 94,149 (93,719 counted by sign-off) | runs 6 to 9 (same netlist) |
| Die outline | 2,952.48 x 1,844.64 um, 5.446 mm2, aspect 1.59 to 1.61 | as specified, aspect 1.6006 | sign-off |
| Starting utilization | at most 55% | 53.37% | `make check-floorplan` |
| Setup, func, slow, placed (ideal clocks) | WNS no worse than -0.43 ns | -0.014 ns, TNS -0.02 ns, with wires at 1.12 x nominal | run 7 (the placement of runs 8 and 9) |
| Setup on global routes, slow | WNS >= 0 before detailed routing | -0.150 ns, TNS -0.38 ns, wires at 1.12 x nominal | run 8 (run 9's routes) |
| Global routing overflow | 0 | 0 | run 8 |
| Detailed routing markers, antennas | 0 | 0 and 0, and in both ECOs | runs 8 and 9 |
| Setup, sign-off, every mode and corner | WNS >= 0 | +0.134 ns at the slow corner (func and bist); +1.727 ns typical, +2.608 ns fast; shift +2.342 ns | sign-off |
| Hold, sign-off, every mode and corner | WNS >= 0 | +0.013 ns at the fast corner (func, shift and bist); +0.067 ns slow, +0.084 ns typical | sign-off |
| Slew, load and fanout | Liberty limits | none over (28 of 28 items) | sign-off |
| Clock slew at the typical corner, port skew | at most 150 ps; 0.5 ns | 119 ps worst; port skew 0.366 ns (33 of 33 items) | sign-off |
| core_clk register skew | at most 0.40 ns | 0.740 ns slow (`make check-clock`) | run 9 |
| smp_clk skew between the pockets | at most 0.20 ns | 0.150 ns | run 9, `make check-clock` |
| Macro clock lead over channel registers | 0.6 to 1.0 ns, slow | 0.404 to 0.857 ns (seven macros under 0.6) | run 9, `make check-clock` |
| Scan shift, four-state reset, TopMetal2 | pass | all pass (ten chains shifted through) | run 9 |
| Floorplan rules | pass | 33 of 33 | run 9 |
| Netlist-to-RTL comparison | pass | pass (7 of 7 items) | sign-off |
| DRC (kit deck), LVS | clean | 0 DRC markers, LVS clean (macros black-boxed) | sign-off |
| Workload power | | 73.54 mW at the slow corner, routed, with parasitics | sign-off |
| Static IR drop at the workload's power | 1.6% per rail | 0.62% VDD / 0.67% VSS (sign-off); 0.625% / 0.680% (`make ir-final`) | sign-off |
| Static IR drop at 1.25 x the workload's power | 2% per rail | 0.778% VDD / 0.826% VSS at 92.78 mW | `make ir-final` on run 9 |
| Current density at 1.25 x workload power | 70% of the LEF limit | 62.4% worst, on a Metal1 VDD rail piece in the north strip's top row; every strap and via under 28% | `make check-current` on sign-off's IR run (record run) |

The supply figures, the workload's activity and the worst strap, rail and via of each
layer are recorded in runs/supply_run9.rst.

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
  corners, each round kept only if no figure got worse), the rail via stacks of four
  cuts (`make rail_vias`), fill and stream-out, and
  `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per corner,
  netlist, SDC per mode) into `build/trk_engine/views/`.
* `make signoff` builds the layout, runs `signoff run signoff/trk_engine.toml` (every
  check, every mode, the slow, typical and fast corners) and then the project's own
  checks and their failure cases, and fails if any step failed. The sign-off command
  runs with `SIGNOFF_JOBS` jobs (every core unless set), which no stage's key holds.
  `make signoff SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`.
  A whole run took 2 h 11 min on run 7's setup ECO database with 6 jobs, and the kit's
  extra DRC decks finished last. The release run (`--release`), which leaves those
  decks out above 10,000 cells, took 60 min on run 9 with 6 jobs and 29 min with 14.
  `make ir-final` solves the final grid at the workload's power and at 1.25 times it,
  with the activity of sign-off's gate-level run.
  `make clock-spread` lists core_clk's register arrivals on the final database and
  the units outside the skew bound (a diagnosis, no check).
* `make views` writes the hand-off views into `build/trk_engine/views/`: the LEF
  abstract with the five TopMetal1 taps of each rail as supply ports and the antenna
  areas of every signal pin (flow/lef_antenna.py, read back and compared with the
  database; `make check-views-lef-fails` shows the comparison failing an altered
  copy), Liberty models at
  the slow and fast corners (each written in a session with only its corner loaded),
  SPEF per corner, the final netlist with and without fill and antenna cells, and the
  SDC of each mode, read back alone in plain OpenSTA. The GDS is `build/trk_engine/final.gds`.
  `make pin-map` writes the pin order and the supply tap map (`doc/generated/`), and
  `make check-pin-map` fails when the committed tables differ from the layout.
* `make bist-final` runs the bench's BIST test on the final netlist, and
  `make bist-final-stuck` must see a macro with a stuck output bit read FAIL over AHB.
* `make picture-final` draws the final layout.
* `make cases` and `make trig-rom` regenerate the generated files.
* `make check-clock-stage CLOCK_STAGE=9_cts` (or `10_route_global`) runs the clock
  report and the spread on the tree stage's or the global-route stage's database,
  before detailed routing, on the placement estimate or the global routes'
  parasitics. `make clock-inventory` lists the clock network of a database (tree
  cells by size, stages, insertion per unit, clock wire by layer, cells added after
  synthesis by class, and with `ACTIVITY` the clock network's power);
  `make clock-inventory-fails` shows it failing on a missing database.
  `make picture-clock` draws core_clk's tree.
* The thread count (`THREADS`, 8 unless set) is part of every stage's key, so a stage
  made at another count is made again.
* The test command is `bash .ci/run`, which runs the landing checks: the generated files
  against their generators, `signoff run --only lock,design,bench,mutants,coverage`
  beside the flow through global placement and scan stitching, `signoff run --early`
  on that database, the floorplan and scan check on the legalized global placement,
  and the floorplan, TopMetal2 and current-density checks on bad inputs that must fail.
  Each step's log is kept in `build/ci/`. A clean clone of commit ea479c4 passed all
  seven steps in 17 min 36 s pinned to 8 of the machine's 15 cores, with an empty HOME
  (the thread count is fixed at 8); the later commits change only records and
  documents.

The project's own checks, each with a target that shows it failing on a bad input:

| Check | Target | Bad input |
|---|---|---|
| floorplan and scan rules on the placed design | `check-floorplan` | `check-floorplan-fails` |
| utilization, insertion delay, skew and macro clock lead per clock, mode and corner | `check-clock` | `check-clock-fails` |
| scan shift through every chain on the final netlist (Verilator) | `check-scan` | `check-scan-fails` |
| no control output unknown after the minimum resets (Icarus, four-state) | `check-reset-x`, `check-reset-x-rtl` | `check-reset-x-fails` |
| TopMetal2 spacing (TM2.bR) and no TopMetal2 in the block | `check-tm2` | `check-tm2-fails` |
| current density at 1.25 times the workload's power | `check-current` | `check-current-fails` |
| static drop per rail at the workload's power and at 1.25 times it | `ir-final` | `ir-final-fails` |
| pin order and supply tap map against the layout | `check-pin-map` | `check-pin-map-fails` |
| each written SDC stands alone | part of `make views` | `check-views-sdc-fails` |
| the abstract's pin antenna areas equal the database's | part of `make views` | `check-views-lef-fails` |
| BIST March on the final netlist | `bist-final` | `bist-final-stuck` |
| every net of the hand-off parasitics connected from driver to each load, per corner | `check-spef-opens` | `check-spef-opens-fails` |

No SDC sets `set_max_transition -clock_path`, so there is no clock-pin slew check of
our own; sign-off measures clock slew itself.

## Closed and open

Closed: the specification and reference model; the full RTL at the planned size (16
channels, 64 epochs, 8 taps, two lanes, 11 macros), frozen; the bench with its twelve
runs, coverage and mutants; the constraints of the three modes, with the bridge's
crossings and the unread AHB inputs listed for sign-off; the broadcast nets to the
macros (planned trees, no buf_1 chains, run 6); global routing within 0.15 ns of setup
with no overflow, and clean detailed routing (run 8); on run 9, setup and hold met at
sign-off in every mode and corner, no slew, load or fanout violation, clock slew at
the typical corner and port skew within their limits, DRC and LVS clean, static drop and current density
within their limits at 1.25 times the workload's power, BIST on the final netlist,
and the scan, reset, TopMetal2, floorplan and pin-map checks on the final layout; the run record
`runs/signoff.csv` and the release run's SIGNOFF PASS on it; the hand-off views, the pin order and tap map, and the
integration notes.

Open:

* The planned clock tree (run 10, runs/clock_tree_plan.rst) has not been through the
  ECO stages or signed off. Trial h spreads 0.369 ns on its global routes, estimated
  as the extraction reads them, and misses setup there by 0.266 ns after repair. The
  balance adds about 1,340 `sg13g2_buf_2` to core_clk at the tree stage and on the
  global routes (release 1.1's build: 435, 716 and 186 for the leads), because one group (lane 0's
  gate clone 5 and bank 1's request gate, both below branch `west_1_4`) sets the late
  bound for every other; that group's delay was not reduced. The re-read routes'
  147 spacing markers, which the router clears, were not looked into.
* Clocks, the only row in `signoff/pending`: the core_clk register skew is 0.740 ns
  at the slow corner against the derived 0.40 ns, and seven macro clock pins lead
  their channel registers by less than 0.6 ns (worst bank 6, 0.404 ns). Four attempts
  are recorded in runs/backend_run6.rst to runs/backend_run8.rst. Setup and hold meet
  at sign-off with this tree. Bank 2's macro clock gate drives a long wire to its
  macro, which the tree stage's slew buffers do not shorten. `make clock-spread`
  shows where the skew comes from: 8,466 of the 9,009 registers fit in one 0.40 ns
  window, and the tails are the accumulator's and phase generator's registers
  (early) and the bank registers beside the macros (late), all 19 to 25 stages below
  the port (runs/backend_run9.rst).
* The ECO stages of release 1.0's flow did not repeat exactly: a rebuild gave the
  same databases through detailed routing but 226 nets routed differently after the
  setup ECO. Every step before the ECO's first legalization repeats, but
  `detailed_placement` inside the long ECO session failed on a different set of cells
  from run to run (OpenDP orders the cells it rips up by heap address), and the
  incremental router rerouted the nets of every cell moved in a failed attempt. Each
  legalization attempt now runs in a session of its own (flow/eco.tcl), and two
  setup ECOs from one routed database gave the same log through detailed routing
  (runs/clock_tree_plan.rst); their routed results were not compared, since both
  crashed before writing them (see above). The thread count is part of the stage keys.
* A weakness listed here, not a failed check: the AHB slave does not mask its address
  phase while `fab_rst_n` is asserted, so a NONSEQ seen in reset gets a zero-wait OKAY
  and is not performed. It is safe because AMBA requires masters to drive IDLE in
  reset, which doc/interface.rst states as a rule on the master.
