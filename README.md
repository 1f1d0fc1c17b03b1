# trk_engine

`trk_engine` is the coherent multi-epoch tracking engine of an indoor GNSS receiver
chip, in IHP SG13G2 at 117.5 MHz. It keeps a sliding window of 64 one-millisecond
epochs of complex correlations at eight code taps for each of 16 channels, and refits
every channel's code delay, carrier phase, frequency, frequency rate and amplitude by
Gauss-Newton iterations, one channel at a time, with two replica lanes, a 48-bit
accumulator of the normal equations and an LDL solver. Fitted states leave on a 64-bit
valid/ready stream; an AHB-Lite slave loads tables and states and runs the memory BIST.
The block holds 11 SRAM macros.

## Release 1.3

Release 1.3 is the layout of release 1.2's RTL and constraints built with the clock
balance of the ECO stages mended (runs/clock_balance_sites.rst): the balance buffers
of the setup and hold ECOs are legalized alone, every other cell locked, before the
repair adds its cells; the undo of the ECO's legalization keeps them where anything
else near a cell without a site can go instead; and the hold ECO balances once more on
the setup ECO's extraction. Its figures come from one
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit b7911dd with an
empty build folder (`runs/signoff.csv`, committed as cf6a650 with `signoff/pending`
emptied), from `signoff run signoff/trk_engine.toml --release` on that build from a
clean checkout of cf6a650, and from the project's own checks, first in the same make
and then in one make of every own check and failure case on the same build with the
tap map rewritten (runs/release_1_3.rst). The release is commit b465b06: its
build inputs are b7911dd's, and the tap map in `doc/generated/` is the release
layout's.

**Status: signed off.** Both sign-off runs give **SIGNOFF PASS** on the same clean
build, `signoff/pending` is empty, and every own check and failure case passed:
all in the record make but `check-pin-map`, and all, `check-pin-map` among them, in
the own-check make with the rewritten tap map.

* The record run passed all 29 of the sign-off command's checks that apply (frozen,
  rebuilt, levels, faults and record not applicable): **SIGNOFF PASS**. Setup
  +0.346 ns and hold +0.014 ns, the worst of every mode and corner; 76.37 mW at the
  workload; DRC with the kit's extra decks and LVS clean.
* The release run on the same build (`-j 7`, beside the own checks, 39 min) gave
  **SIGNOFF PASS** with 30 checks passed, `lock` and `record` (18 of 18 items,
  against the committed `runs/signoff.csv`) included; frozen, rebuilt, levels and
  faults not applicable. Its figures equal the record run's.
* `make check-clock` passes in func, shift and bist at both corners: core_clk spreads
  **0.359 ns** at the slow corner (2.167 to 2.527 ns) and 0.213 ns at the fast one,
  against the 0.40 ns derived in doc/specification.rst; the macro leads are 0.742 to
  0.942 ns (0.6 to 1.0 ns), smp_clk 0.134 ns (0.20 ns) and fab_clk 0.091 ns.
* `check-pin-map` failed in the record make, as the first make of any changed layout
  does: the committed tap map was release 1.2's (up to 0.09 mA a tap off; pins and
  tap positions equal). It was rewritten from the record run's IR run
  (flow/pin_map.py, as `make pin-map` runs it) and committed as b13661f. One make of
  every own check and failure case on a clean checkout of cf6a650, with the record
  build's folder copied and the record run's sign-off folder reused, then passed
  every step (36 min). No `make signoff` from an empty folder was run a second time.
* Against release 1.2: hold at sign-off +0.014 ns (+0.051), at the fast corner on
  the scan link from bank 5's `request_addr[1]` to lane 1's shape RAM register
  `rdata[13]`; setup +0.346 ns (+0.331); 134,991 placed cells (134,938); 76.37 mW
  (76.14), of which the clock network draws 28.12 mW (27.89), with 933 balance buffers
  placed in the setup ECO, all kept, and 32 in the hold ECO. Port skew 0.242 ns
  (0.208) and clock slew 70.5 ps at the typical corner, within their bounds; the worst
  current density at 1.25 times the workload's power 65.1% of the limit (64.8%).
* The global-route and detailed-route databases are equal byte for byte to release
  1.2's, but the tree stage's database differs from release 1.2's in
  one cell's orientation at the same thread count (runs/release_1_3.rst); the ECO
  stages' databases and `final.odb` equal those of the trial in
  runs/clock_balance_sites.rst.
* Its bench, coverage, mutants and gate simulation ran the bench's run `test=bist`
  as it was then, ending before the core reset and the register reads after it that
  the run has now; that build is not kept, so these checks were not run again on
  release 1.3's netlist with them.
* Sign-off's own notes: the netlist-to-RTL comparison is not a full proof (784 of
  31,068 compare points, the lanes' `amp_h_7` registers, rest on 20,000 random
  cycles); equivalence and that comparison are made with `scan_en` at 0 only; the
  crossings check is structural (Gray coding, pulse widths and data stability are
  the bench's); power leaves out glitches; DRC does not check density, and the
  macros are black boxes in DRC and LVS.

![Release 1.3, routed, filled](runs/layout_release_1_3.png)

![Release 1.3, core_clk tree](runs/clock_tree_release_1_3.png)

The pictures are made by `make picture-final` and `make picture-clock` from the
release build's `final.odb`, as for release 1.1 (below).

## Release 1.2

Release 1.2 stays buildable from commit 0d0e205 (build inputs of ff95c62); the ECO
files changed after it. It is the layout of two changes made after release 1.1
(runs/pick_check_scan_en.rst, and the list of post-freeze changes in
doc/specification.rst): the check cycle of an iteration drops a pick whose window is
no longer full, and `scan_en` is timed in the shift mode instead of being held there
by case analysis. The build needed two flow mends, both still in the flow: an estimate
after a clock buffer resize on the global routes, and a reroute of nets that the
router writes back open in an ECO.

**Status: not signed off.** Both sign-off runs gave **SIGNOFF PASS** (29 checks in
the record run, 30 with `lock` and `record` in the release run; setup +0.331 ns, hold
+0.051 ns, 76.14 mW), but `make check-clock` failed in every mode at the slow corner:
core_clk spread **0.465 ns** against 0.40 ns. The setup ECO's legalization undid 26
changes next to repair buffers that found no site, and with them the balance buffers
of 37 leaf groups (128 registers). That miss stood in `signoff/pending` as its
`check_clock` row until release 1.3. The record make also failed `check-pin-map` on
release 1.1's tap map, which was then rewritten. runs/release_1_2.rst has its figures
and pictures (runs/layout_release_1_2.png, runs/clock_tree_release_1_2.png), and the
targets table below its column.

## Release 1.1

Release 1.1 is the layout with the planned clock trees of doc/specification.rst
(clock tree plan), built by the flow files of commit 5ad7d8d with release 1.0's RTL
and placement flow. Its figures come from one `make signoff SIGNOFF_ARGS=--record` on
a clean checkout of commit 5ad7d8d with an empty build folder (`runs/signoff.csv`,
committed as f6a876e with `signoff/pending` emptied), from
`signoff run signoff/trk_engine.toml --release` on that build from a clean checkout of
f6a876e, and from the project's own checks in the same make (runs/release_1_1.rst).
The release is commit 84321c5: its build inputs are 5ad7d8d's, and the tap map in
`doc/generated/` is the release layout's.

**Status: signed off.** Both sign-off runs give **SIGNOFF PASS** on the same clean
build, and `signoff/pending` is empty. A second `make signoff SIGNOFF_ARGS=--record`
of commit 84321c5 from an empty build folder passed every step, the sign-off command
and every own check and failure case, and wrote a `runs/signoff.csv` equal to the
committed one. The first make had failed `check-pin-map` on a stale committed table
(below).

* The record run passed all 29 of the sign-off command's checks that apply (frozen,
  rebuilt, levels, faults and record not applicable), `lock` and `clocks` among them:
  **SIGNOFF PASS**. Setup +0.223 ns and hold +0.042 ns, the worst of every mode and
  corner; 73.78 mW at the workload; DRC with the kit's extra decks and LVS clean.
* The release run on the same build (`-j 7`, beside the own checks, 40 min) gave
  **SIGNOFF PASS** with 30 checks passed, `lock` and `record` (18 of 18 items, against
  the committed `runs/signoff.csv`) included; frozen, rebuilt, levels and faults not
  applicable. Its figures equal the record run's.
* The project's clock report passes on the release layout: core_clk spreads 0.366 ns
  at the slow corner against the derived 0.40 ns (release 1.0: 0.740 ns), every one
  of the 9,009 registers 10 to 14 stages below the port, and the eleven macros lead
  their channel registers by 0.747 to 0.952 ns (0.6 to 1.0 ns). `signoff/pending` is
  empty.
* Every own check and failure case passed in that make but one: `check-pin-map`
  failed, because the committed tap map still held release 1.0's tap currents (up to
  0.23 mA a tap off; the pin order and the tap positions matched). The tap map is
  written from sign-off's IR run, so it was rewritten from the record run's
  (flow/pin_map.py, as `make pin-map` runs it) and committed, and `make check-pin-map`
  on the same build then passed. The second clean make of 84321c5, with the new tap
  map, ended with `make signoff: every step passed` (2 h 38 min to the sign-off step,
  65 min of sign-off with 8 jobs, 34 min of own checks). Its sign-off figures, clock
  report and record equal the first make's.
* The build took 3 h 5 min to the sign-off step at `THREADS=8`, the sign-off
  command 80 min with 15 jobs and the own checks 37 min. Its figures equal, figure for
  figure, those of the earlier build of the same flow files assembled in one folder
  (runs/clock_tree_plan.rst), whose databases are gone.
* Setup was not met on the global routes before detailed routing (-0.319 ns after
  repair, TNS -1.27 ns); the setup ECO on the extraction closed it (+0.071 ns on the
  flow's extraction, +0.223 ns at sign-off).
* Sign-off's own notes: the netlist-to-RTL comparison is not a full proof (781 of
  31,068 compare points, the lanes' `amp_h_7` registers, rest on 20,000 random
  cycles); equivalence and that comparison are made with `scan_en` at 0 only; the
  crossings check is structural (Gray coding, pulse widths and data stability are
  the bench's); power leaves out glitches; DRC does not check density, and the
  macros are black boxes in DRC and LVS.

![Release 1.1, routed, filled](runs/layout_release_1_1.png)

![Release 1.1, core_clk tree](runs/clock_tree_release_1_1.png)

The pictures are made by `make picture-final` and `make picture-clock`
(flow/clock_points.py and flow/picture_clock.py) from the release build's
`final.odb`. The first shows the macros outlined, the standard-cell density shaded
and the floorplan regions labelled; the second the trunk in yellow, branch buffers in
orange, heads (gates, clones and head buffers) as squares, and the leaf trees faint.

The tree: a trunk of `sg13g2_buf_16` repeaters on Metal4 and Metal5 under a wider,
spaced routing rule from the `core_clk` pin at the south centre to the engine, the
west and east columns and the north strip; branch buffers of equal depth; clock gates
cloned to groups of at most 48 registers within 250 um (586 clones); the macro clock
pins taken off the trunk 6 stages below the port; and a balance of the early groups
and of short macro leads at the tree stage, on the global routes and in the setup
ECO on the extraction. The ECO stages take the routing rule off every net before any
change, count open extracted nets as a figure of their comparison, and run each
legalization attempt in a session of its own, so that they repeat: two setup ECOs
from one routed database gave databases equal byte for byte (runs/clock_tree_plan.rst).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| core_clk register spread, slow | 0.740 ns | 0.366 ns |
| macro leads, slow | 0.404 to 0.857 ns | 0.747 to 0.952 ns |
| core_clk insertion, mean / most, slow | 3.27 / 3.71 ns | 2.20 / 2.47 ns |
| stages to a register | 19 to 25 | 10 to 14 |
| core_clk tree buffers, gates | 2,740, 52 | 4,824, 638 |
| clock network power, total power | 25.56 of 73.51 mW (rebuild) | 25.82 of 73.78 mW |
| cells without fill | 129,974 | 132,135 |
| setup, slow / typical / fast (func, bist) | +0.134 / +1.727 / +2.608 ns | +0.223 / +1.875 / +2.660 ns |
| hold, slow / typical / fast (every mode) | +0.067 / +0.084 / +0.013 ns | +0.240 / +0.134 / +0.042 ns |

runs/release_1_1.rst gives the full comparison, the tree's inventory and the cells
added after synthesis by class.

## Release 1.0

Release 1.0 stays buildable from commit 2441e0b, whose flow builds the tree builder's
tree (a bare `make signoff` there took about 5 h 30 min to reach the sign-off step).
Release 1.0 is the layout of run 9 (runs/backend_run9.rst), built by the flow files of
commit c7fa5ba: run 8's detailed routes, the setup and hold ECOs with hold cells
placed outside the macro halos, and the rail via stacks of four cuts. Its figures
come from `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit ea479c4
(`runs/signoff.csv`), from `signoff run signoff/trk_engine.toml --release` on the
same build, and from the project's own checks on it.

**Status: not signed off.** The sign-off command gives **SIGNOFF PASS** for
`trk_engine` on run 9, and the project's clock report failed on it, so by the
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
* The project's clock report was the one row left in `signoff/pending`: core_clk
  register skew 0.740 ns against the derived 0.40 ns, and seven macro clock leads
  under 0.6 ns. The same `make signoff` ran every own check after the sign-off
  command. All passed but that one, so it ended with `make signoff failed:
  check-clock`.
* Run 9 was assembled stage by stage over three commits and two thread counts. A
  rebuild from an empty folder (commit ddf0987) gave every database through detailed
  routing byte for byte, but its ECO stages routed 226 nets differently, so the
  figures above are those of the stage-by-stage layout (runs/backend_run9.rst,
  rebuild).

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

"Sign-off" below is release 1.3's record run: the sign-off step of one
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit b7911dd with an
empty build folder (SIGNOFF PASS), and the own checks are those of the same make on
the same final database, `check-pin-map` aside (the own-check make,
runs/release_1_3.rst). Release 1.2's figures are its record run's
(runs/release_1_2.rst), release 1.1's are in runs/release_1_1.rst, and release 1.0's
in runs/release_1_1.rst and runs/backend_run9.rst. Earlier runs are named where a
figure comes from them: run 4 is the frozen RTL of commit d7fa5c9
(runs/signoff_run4.rst).

| Target | Specification | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| Cycles per channel-iteration | at most 400 | 369 | 369 | bench `test=workload`, sign-off |
| Iterations per ms | at least 290 | 318 | 318 | bench `test=workload`, sign-off |
| Bench runs | at most 12, under 40 s | 12 runs, all pass (17 of 17 items); 6.6 s of RTL simulation (`rtl_simulation_s`) | 5.8 s | sign-off |
| Line and branch coverage | 90% each | 99.85% / 99.69% | same | sign-off |
| Mutants caught | 85% / 70% (control) | 100% / 100% | same | sign-off |
| Gate simulation, final netlist | every run from 4 starts | pass (24 of 24 items, BIST run included) | pass | sign-off |
| BIST on the final netlist | every macro's March passes; a stuck bit fails its macro | all 11 macros pass; a stuck data bit on bank 5 reads FAIL in `BIST_MAP`, the other ten PASS | same | `make bist-final`, `make bist-final-stuck` |
| Cells at synthesis | planned 95,000, at most 190,000 | 95,653 (95,223 counted by sign-off) | same | sign-off |
| Cells without fill, final | | 134,991 | 134,938 | sign-off `placed_cells` |
| Die outline | 2,952.48 x 1,844.64 um, 5.446 mm2, aspect 1.59 to 1.61 | as specified, aspect 1.6006 | same | sign-off |
| Starting utilization | at most 55% | 53.56% | same | `make check-floorplan` |
| Setup on global routes, slow | WNS >= 0 before detailed routing | **-0.101 ns**, TNS -0.41 ns after repair (not met; closed by the setup ECO) | same | `10_route_global` |
| Global routing overflow | 0 | 0 | 0 | `10_route_global` |
| Detailed routing markers, antennas | 0 | 0 and 0, and in both ECOs | same | stages 11 to 13 |
| Setup, sign-off, every mode and corner | WNS >= 0 | +0.346 ns slow (func and bist); +1.797 ns typical, +2.617 ns fast; shift +3.626 / +5.446 / +6.449 ns | +0.331 / +1.823 / +2.632 ns; shift +3.628 / +5.447 / +6.451 ns | sign-off |
| Hold, sign-off, every mode and corner | WNS >= 0 | +0.014 ns fast (every mode); +0.235 ns slow, +0.119 ns typical | +0.051 / +0.235 / +0.131 ns | sign-off |
| Timed endpoints, exceptions | | 74,302; 15 | same | sign-off |
| Slew, load and fanout | Liberty limits | none over (28 of 28 items) | same | sign-off |
| Clock slew at the typical corner, port skew | at most 150 ps; 0.5 ns | 70.5 ps worst; port skew 0.242 ns (33 of 33 items) | 70.5 ps; 0.208 ns | sign-off |
| core_clk register skew | at most 0.40 ns | 0.359 ns slow, 0.213 ns fast | **0.465 ns** slow (missed), 0.241 ns fast | `make check-clock` |
| smp_clk skew between the pockets | at most 0.20 ns | 0.134 ns | 0.134 ns | `make check-clock` |
| Macro clock lead over channel registers | 0.6 to 1.0 ns, slow | 0.742 to 0.942 ns | 0.744 to 0.942 ns | `make check-clock` |
| Scan shift, four-state reset, TopMetal2 | pass | all pass (ten chains shifted through) | same | own checks |
| Floorplan rules | pass | 33 of 33 | 33 of 33 | `make check-floorplan` |
| Pin order and tap map against the layout | equal | equal in the own-check make, with the tap map rewritten from the record run (the record make failed on release 1.2's tap currents) | equal after the same rewrite | `make check-pin-map` |
| Open nets in the hand-off parasitics | none | none, slow and fast (131,470 nets) | none (131,411) | `make check-spef-opens` |
| Netlist-to-RTL comparison | pass | pass (7 of 7 items; not a full proof, see above) | same | sign-off |
| DRC (kit deck and extra decks), LVS | clean | 0 DRC markers, LVS clean (macros black-boxed) | same | sign-off |
| Workload power | | 76.37 mW at the slow corner, 28.12 mW of it in the clock network | 76.14 mW, 27.89 mW | sign-off |
| Static IR drop at the workload's power | 1.6% per rail | 0.645% VDD / 0.661% VSS (sign-off); 0.652% / 0.669% (`make ir-final`) | 0.643% / 0.659% | sign-off |
| Static IR drop at 1.25 x the workload's power | 2% per rail | 0.800% VDD / 0.831% VSS | 0.798% / 0.821% | `make ir-final` |
| Current density at 1.25 x workload power | 70% of the LEF limit | 65.1% worst, on a Metal1 VSS rail | 64.8% | `make check-current` on sign-off's IR run |

The supply figures of release 1.0, the workload's activity and the worst strap, rail
and via of each layer are recorded in runs/supply_run9.rst.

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
  On an empty build folder of release 1.3 it took 3 h 8 min to
  the sign-off step at `THREADS=8`, 69 min for the sign-off command with 15 jobs (the
  kit's extra DRC decks finish last) and 34 min for the own checks. The release run
  (`--release`), which leaves those decks out above 10,000 cells, took 39 min with
  7 jobs beside the own checks. Two sign-off runs at once left 4 GB of the
  machine's 47 GB free at their DRC, so they are run one after the other.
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
  against their generators, `signoff run --only lock,design,bench,mutants,coverage,faults`
  beside the flow through global placement and scan stitching, `signoff run --early`
  on that database, the floorplan and scan check on the legalized global placement,
  and the floorplan, TopMetal2 and current-density checks on bad inputs that must fail.
  Each step's log is kept in `build/ci/`.
  A clean clone of commit d2883a7 passed all seven steps in 22 min 55 s pinned to 7 of
  the machine's 15 cores (cores 8 to 14, beside the stages of a `make signoff` on
  cores 0 to 7), with an empty HOME (the thread count is fixed at 8); the function step
  took 22 min 51 s of it, its `faults` check 393 s (runs/release_1_4.rst).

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
runs, coverage and mutants, and the fault planted in sign-off's `faults` check
(`tests/cases/bist_done_no_reset.patch`, a core reset that leaves `BIST_DONE` set,
which the run `test=bist` fails); the constraints of the three modes, with the bridge's
crossings and the unread AHB inputs listed for sign-off; the broadcast nets to the
macros (planned trees, no buf_1 chains, run 6); the planned clock trees, with the
core_clk register skew, the macro clock leads and the smp_clk skew within the
specification's bounds on release 1.3 (`make check-clock` passes in every mode at
both corners); on release 1.3, built by one make from an empty folder, with the pick
check and `scan_en` timed in shift, setup and hold met at sign-off in every mode and
corner, no slew, load or fanout violation, clock slew at the typical corner and port
skew within their limits, DRC and LVS clean, static drop and current density within
their limits at 1.25 times the workload's power, no open net in the hand-off
parasitics, BIST on the final netlist, and the scan, reset, TopMetal2 and floorplan
checks on the final layout; the run record `runs/signoff.csv` and the release run's
SIGNOFF PASS on it, with `signoff/pending` empty; the hand-off views, the pin order and
tap map, and the integration notes.

Open:

* The bench's run `test=bist` with the core reset and the register reads after it has
  not been through a release. A record run with it gave SIGNOFF PASS, with release
  1.3's figures, on a build that was lost before its release run and own checks
  finished; a second build has its stages made and no sign-off step run
  (runs/release_1_4.rst). Release 1.3 is the last release.
* `check-pin-map` compares the committed tap map with one written from the sign-off
  run's IR run, so the first `make signoff` of any changed layout fails it until the
  map is rewritten and committed (the first makes of releases 1.1, 1.2 and 1.3 did).
  The flow was not changed for that.
* Setup is not met on the global routes before detailed routing (-0.101 ns after
  repair in releases 1.2 and 1.3, -0.319 ns in release 1.1); the setup ECO on the
  extraction closes it.
* Hold at sign-off is +0.014 ns at the fast corner (release 1.2: +0.051 ns), on the
  scan link from bank 5's `request_addr[1]` to lane 1's shape RAM register
  `rdata[13]`: met, with less margin than releases 1.1 and 1.2 (+0.042 and
  +0.051 ns).
* The worst current density at 1.25 times the workload's power is 65.1% of the limit
  on a Metal1 `VSS` rail near the north edge, against the bar of 70% (release 1.2:
  64.8%, release 1.1: 52.2%); the cause of the rise after release 1.1 was not traced.
* The tree stage's database (`9_cts.odb`) of release 1.3's build differs from release
  1.2's, built from the same inputs at the same thread count, in one cell's
  orientation from the detailed placement's mirroring; every later stage through
  detailed routing came out equal byte for byte. The cause in the placer was not
  traced, so a stage database is not known to repeat in every build.
* In release 1.1 the balance adds 1,675 `sg13g2_buf_2` to core_clk (435 at the tree
  stage, 902 on the global routes, 339 in the setup ECO), because one group (lane 0's gate clone 5
  and bank 1's request gate, both below branch `west_1_4`) sets the late bound for
  every other; that group's delay was not reduced. The clock network draws 25.82 mW
  against release 1.0's 25.56 mW (on its rebuild through detailed routing).
* When the router rereads the routed trunk under its rule it finds 147 Metal4 and
  Metal5 spacing markers that the first detailed route did not, and, in an ECO, wrote
  rule nets back with wire segments missing (runs/clock_tree_plan.rst). The ECO
  stages now lift the rule first; the cause in the router was not traced.
* Release 1.0's record kept shift-mode setup at the slow corner only, so the
  comparison in runs/release_1_1.rst has no typical or fast shift figure for it.
* Sign-off's notes stand: the netlist-to-RTL comparison is not a full proof (784 of
  31,068 compare points on 20,000 random cycles), equivalence and that comparison
  hold `scan_en` at 0, the crossings check is structural, and power leaves out
  glitches.
* Limits of the hazards run's sweeps. The wrong-pair sweep runs on channel 5 alone,
  with one configuration, since only that case's channel has expected records for
  the same window iterated twice; the other channels share its generated logic. It
  shows that the channel waits for new epochs by `fill` 0 in `CHAN_STATUS` after
  clearing `RUN`, not by watching the engine stay idle with `RUN` set. Its timing
  rests on the head of the first record and a fixed iteration length, which it
  checks. The older pair 0 sweep sends no wrong pair, counts an offset only where
  exactly one case's records match, and reads back neither the state nor
  `CHAN_STATUS` at each offset.
* A state write or the end of a BIST run that clears a channel at its pick would
  leave the same gap as a wrong pair. AHB latency and the refusal of state writes and
  BIST starts while `RUN` or `BUSY` is set keep both apart from a pick, and the check
  cycle's look at `fill` would drop such a pick too; no test drives one.
* A weakness listed here, not a failed check: the AHB slave does not mask its address
  phase while `fab_rst_n` is asserted, so a NONSEQ seen in reset gets a zero-wait OKAY
  and is not performed. It is safe because AMBA requires masters to drive IDLE in
  reset, which doc/interface.rst states as a rule on the master.
