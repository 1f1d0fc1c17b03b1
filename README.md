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
was made for timing (runs/place_top_bit.rst). The current database is run 7
(runs/backend_run7.rst): the flow now estimates wires at sign-off's corner spread,
keeps room in the capture channels and repairs the macro pins after the antenna
diodes. It is routed with no markers and no antenna violations. Sign-off's timing of
it before any ECO misses setup by 0.588 ns on 12 endpoints at the slow corner (run 6:
0.794 ns on 213), hold at the macro inputs and on scan links by up to 0.208 ns, the
slew limit of one macro pin, and the clock slew limit at the typical corner on 18
registers. The setup ECO took the flow's own extracted setup from -0.745 to -0.340 ns
and was accepted; the hold ECO mended the slow-corner hold misses but was refused by
its own comparison, because setup came out 7 ps worse. Every open item is
listed in `signoff/pending`. The last full `make signoff` was made on run 4
(runs/signoff_run4.rst).

The planned size is 95,000 cells, the count that synthesis gives with two lanes. The
customer's first estimate of 32,000 was corrected at trial synthesis, since two lanes
are the only count that meets the iteration bound (doc/specification.rst); the
specification's ceiling is twice the plan, 190,000 cells.

![Run 7, routed and filled, before the ECO](runs/layout_run7.png)

The picture is made by `make picture-final` from the final DEF (here run 7's routed
database, filled without the ECO stages): macros outlined, standard-cell density
shaded, floorplan regions labelled. The capture channels between the bank pairs now
carry less logic than the columns round them.

## Targets and results

Figures come from the commits up to this one: run 7 is the current RTL and flow (the
flow files of commit a9a8a5a through detailed routing, and the ECO stage of the
commits after it; runs/backend_run7.rst), run 4 the frozen RTL of commit d7fa5c9
through a full `make signoff` (runs/signoff_run4.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Cycles per channel-iteration | at most 400 | 369 | bench `test=workload`, runs/bench_state.rst; unchanged on the current RTL |
| Iterations per ms | at least 290 | 318 | bench `test=workload` |
| Bench runs | at most 12, under 40 s | 12 runs, 12.0 s of simulation | `signoff --only ...bench`, current RTL |
| Line and branch coverage | 90% each | 99.85% / 99.69% | `signoff --only coverage`, current RTL |
| Mutants caught | 85% / 70% (control) | 100% / 100% | `signoff --only mutants`, current RTL |
| Gate simulation, final netlist | every run from 4 starts | pass (24 of 24 items, BIST run included) | run 4; not yet run on run 6 |
| BIST on the final netlist | every macro's March passes; a stuck bit fails its macro | all 11 pass; bank 5 with bit 37 stuck reads FAIL, the others PASS | run 4's final netlist, runs/bist_final_netlist.rst |
| Cells at synthesis | planned 95,000, at most 190,000 | 94,149 (93,719 counted by sign-off) | runs 6 and 7 (same netlist) |
| Die outline | 2,952.48 x 1,844.64 um, 5.446 mm2, aspect 1.59 to 1.61 | as specified, aspect 1.6006 | runs 4 to 6 |
| Starting utilization | at most 55% | 53.37% | runs 6 and 7 (`floorplan.txt`) |
| Setup, func, slow, placed (ideal clocks) | WNS no worse than -0.43 ns | -0.014 ns, TNS -0.02 ns, with wires at 1.12 x nominal (run 6: +0.046 ns at nominal) | run 7 |
| Setup after the tree, slow | WNS >= 0 | -0.505 ns, TNS -33.6 ns (run 6: -0.267 ns at nominal wires) | run 7 |
| Setup on global routes, slow | WNS >= 0 before detailed routing | -0.166 ns, TNS -0.63 ns, wires at 1.12 x nominal (run 6: -0.169 ns at nominal) | run 7 |
| Global routing overflow | 0 | 0 | run 7 |
| Detailed routing markers, antennas | 0 | 0 and 0 | run 7 |
| Setup, sign-off, func and bist, slow | WNS >= 0 | -0.588 ns, 12 endpoints, TNS -1.76 ns (routed, before the ECO; run 6: -0.794 ns, 213 endpoints); the setup ECO then read -0.340 ns on the flow's extraction | run 7, sign-off timing only |
| Hold, sign-off, every mode and corner | WNS >= 0 | -0.208 ns at the slow corner (bank 2's A_DIN), -0.079 ns at the fast corner (routed, before the ECO; run 6 met hold) | run 7, sign-off timing only |
| Macro pin slew and load | Liberty limits | 1 input over its slew limit (0.623 ns against 0.595 ns), no load violation (run 6: 26 and 46) | run 7, sign-off electrical |
| Clock slew, typical corner | at most 150 ps | 344 ps on 18 of 9,288 sinks (run 6: 277 ps on 23) | run 7, sign-off clocks |
| core_clk register skew | at most 0.40 ns | 1.108 ns slow, 0.463 ns fast (`make check-clock`, routed; run 6: 0.998 and 0.411 ns) | run 7 |
| smp_clk skew between the pockets | at most 0.20 ns | 0.079 ns | run 7, `make check-clock` |
| Macro clock lead over channel registers | 0.6 to 1.0 ns, slow | 0.255 to 0.737 ns (eight macros under 0.6) | run 7, `make check-clock` |
| Scan shift, four-state reset, TopMetal2 | pass | all pass (ten chains) | run 7 routed, before the ECO |
| Floorplan rules | pass | 33 of 33 | run 6 routed; CI on the legalized global placement of the current flow |
| Netlist-to-RTL comparison | pass | pass (one register per word of the solver's file) | runs 6 and 7, sign-off rtl |
| DRC (kit deck), LVS | clean | both clean (macros black-boxed, density not checked) | run 4 |
| Workload power | | 70.7 mW at the slow corner, routed, with parasitics | run 4 |
| Static IR drop at the workload's power | 1.6% per rail | 0.55% VDD / 0.57% VSS | run 4 |
| Current density at 1.25 x workload power | 70% of the LEF limit | 61.1% worst (a cell's pin finger beside a Metal1 rail); rails 54.2%, straps under 26% | run 4's files, runs/current_density_width.rst |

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
  database (setup at the slow corner, then hold at both), fill and stream-out, and
  `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per corner,
  netlist, SDC per mode) into `build/trk_engine/views/`.
* `make signoff` builds the layout, runs `signoff run signoff/trk_engine.toml` (every
  check, every mode, the slow, typical and fast corners) and then the project's own
  checks and their failure cases, and fails if any step failed.
  `make signoff SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`.
  A whole run took 2 h 35 min on the run 4 database with 6 jobs, 1.5 h of it the DRC
  deck.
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
  Each step's log is kept in `build/ci/`. A clean clone of commit c6d8642 passed all
  seven steps in 11 min 37 s on 14 cores, with an empty HOME (the thread count is
  fixed at 8); the later commit changes only a record.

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
crossings and the unread AHB inputs listed for sign-off; a full pass to GDS and a full
sign-off run (run 4), in which DRC, LVS, routing, antennas, power, IR, equivalence
and gate simulation of the final netlist pass; on run 6, the broadcast nets to the
macros (planned trees, no buf_1 chains); on run 7, global routing within 0.17 ns of
setup with no overflow on wires at sign-off's corner spread, clean detailed routing,
no macro output over its load limit and the netlist-to-RTL comparison; the current-density check, which now reads rail
current on the rail; the hand-off views, the pin order and tap map, BIST on the final
netlist, and the integration notes.

Open, all listed in `signoff/pending`:

* Setup and hold after routing. Run 7, before any ECO, misses setup by 0.588 ns on 12
  endpoints at the slow corner (the crossing from the correlation store's `tap_pair`
  to the lanes, ending in small drivers) and hold by up to 0.208 ns at the macro
  inputs (slow corner) and 0.079 ns on scan links (fast corner). The routed ECO
  stage (sizing and pin swaps, bounded legalization, a comparison that refuses a worse
  result) now legalizes on run 7: its setup round took the flow's extracted setup
  from -0.745 to -0.340 ns and was accepted. The hold round took slow-corner hold
  from -0.105 to +0.036 ns but left setup 7 ps worse, so its comparison refused it
  and `make eco` stops there (runs/backend_run7.rst). The setup ECO's database
  itself fails the fill stage's supply check: 17 cells that its legalization placed
  or moved have their VDD pin off the grid. The cause was found: after a failed
  legalization attempt the stage put cells back without their orientation. It now
  restores both and checks the supply grid itself; the corrected stage has not been
  run yet.
* One macro input over its slew limit (state RAM `A_DIN[6]`, 0.623 ns against 0.595 ns);
  the load violations of run 6 are gone.
* Clock slew at the typical corner: 344 ps on 18 registers of bank 6's request group
  (run 7). One of them was pushed out of the capture channel across bank 6 from its
  leaf buffer; the tree stage's placement estimate, which crosses the macro, did not
  see the slew of the routed wire, which goes round it.
* Clocks: the core_clk register skew is 1.108 ns at the slow corner against the
  derived 0.40 ns, eight macro clock pins lead their channel registers by less than
  0.6 ns, and sign-off finds six port registers (the writer's staging registers,
  behind a clock-slew buffer) 0.617 ns from the mean arrival against 0.5 ns (run 7).
  Three attempts at the skew (trunk re-tapping, level balancing, and the clock
  balance now in flow/cts.tcl) are recorded in runs/backend_run6.rst and
  runs/backend_run7.rst; the bound is not met.
* A full `make signoff` on a database with closed timing, its record
  (`runs/signoff.csv`), the project's own checks on it, gate simulation and the BIST
  run on its netlist, and release 1.0.
* The AHB slave does not mask its address phase while `fab_rst_n` is asserted: a
  NONSEQ seen in reset gets a zero-wait OKAY and is not performed. It is safe because
  AMBA requires masters to drive IDLE in reset, which doc/interface.rst states as a
  rule on the master.
