Run 9: hold cells outside the macro halos, rail via stacks of four cuts
======================================================================

Run 9 keeps run 8's detailed routes (``11_route_detail.odb``, unchanged) and redoes
the two ECO stages with the flow files of commit ff04be7, then the new rail-via stage
and the final stages with those of commit c7fa5ba. Placement, tree and routing are
run 8's (runs/backend_run8.rst), and run 8's placement is run 7's. 7 threads on cores
0 to 6 for the ECO stages, as in run 8. Each figure comes from the stage's report in
the build folder or from the sign-off run named with it.

What changed against run 8
--------------------------

* **Hold cells for macro inputs go outside the halo** (``hold_cell_point``,
  flow/eco.tcl). The ECO put each hold cell at its endpoint. For a macro data input
  the nearest site lies a halo's width (20 um) away, at the legalization bound, so
  these cells were among the changes that legalization undid, and bank 2's
  ``A_DIN[55]`` kept its -0.118 ns at sign-off. A cell for a macro pin now goes 2 um
  outside the halo, straight out from the edge that carries the pin.
* **Rail via stacks of four cuts** (flow/rail_vias.py, stage ``14_rail_vias`` between
  the hold ECO and fill). See the section on current density below.
* **Static drop at 1.25 times the workload's power** (flow/ir_final.tcl, ``make
  ir-final``), a check of our own on the final layout, run by ``make signoff``.

An idea that failed
-------------------

Legalization undoes the changes within 30 um of a cell that finds no site. On run 8's
first hold ECO those were mostly repeater buffers (``wire*``) that had been freed only
as neighbours, and 88 hold cells went with them. We tried keeping such a neighbour on
its own site in the next attempt instead (commit f60a838). On run 8's second setup ECO
with 491 hold cells, each attempt then left another 9 to 26 neighbours without a site,
and the eighth attempt failed (DPL-0036). The change was reverted (commit ff04be7)
before run 9's stages ran.

Setup ECO (12_eco_setup)
------------------------

The sizing is run 8's second pass exactly (setup on the extraction after each round:
-0.286, -0.040 and +0.123 ns), and the same 40 hold cells followed. Legalization now
undid 7 changes in two attempts (run 8: 11 in four) and moved 153 cells; 1,113 nets
were rerouted with no marker. ``12_eco_setup.txt``:

==========================  ===============  ==============  ==============
figure                      11_route_detail  run 9           run 8
==========================  ===============  ==============  ==============
setup, slow, func           -0.806 ns        -0.147 ns       -0.153 ns
hold, slow, func            -0.198 ns        -0.009 ns       -0.144 ns
hold TNS, slow, func        -0.912 ns        -0.009 ns       -0.295 ns
hold, fast, func            -0.111 ns        -0.020 ns       -0.021 ns
hold, slow, shift           -0.198 ns        +0.093 ns       +0.091 ns
slew / load / fanout count  0 / 0 / 1        0 / 0 / 1       0 / 0 / 1
antenna nets                0                0               0
==========================  ===============  ==============  ==============

Bank 2's data inputs now keep their hold cells, and slow hold on the flow's extraction
went from -0.144 to -0.009 ns.

We filled this database in a folder of its own (its ``13_eco_hold.odb`` a copy of
``12_eco_setup.odb``, then ``make final``, so with the four-cut rail stacks) and ran
``signoff run --only timing,clocks,electrical`` on it (8 jobs, cores 7 to 14; not a
full run):

* setup +0.107 ns at the slow corner, met in every mode and corner;
* hold met at the slow and typical corners; -0.004 ns at the fast corner on the one
  scan link left from run 8 (lane 1's ``q_term_2[21]`` into bank 4's ``rdata[2]``
  scan input), in func, shift and bist, 1 endpoint of about 20,000;
* clocks 33 of 33, electrical 28 of 28, parasitics, corners, constrained, exceptions
  and sdc pass.

Hold ECO (13_eco_hold)
----------------------

Started on run 9's ``12_eco_setup.odb``. The sizing took setup to +0.089 ns on the
extraction; 567 endpoints were below the 0.05 ns hold margin in capture and 4 in
shift, and 493 hold cells mended all of them in the session (slow +0.156 ns, fast
+0.050 ns). Legalization found no site for 18 cells, again mostly repeater buffers
freed as neighbours (17 ``wire*`` cells and one register), and undid 86 changes round
them in the first attempt; the second placed the remaining 413. 803 cells moved, the
largest by 34.3 um in x and y together; 3,049 nets were rerouted with no marker after
one antenna round. ``13_eco_hold.txt``:

==========================  ============  ============  ========
figure                      12_eco_setup  13_eco_hold
==========================  ============  ============  ========
setup, slow, func           -0.147 ns     -0.100 ns     better
hold, slow, func            -0.009 ns     +0.038 ns     better
hold TNS, slow, func        -0.009 ns     0             better
hold, fast, func            -0.020 ns     -0.008 ns     better
hold TNS, fast, func        -0.032 ns     -0.009 ns     better
hold, slow, shift           +0.093 ns     +0.139 ns     better
hold, fast, shift           -0.020 ns     -0.008 ns     better
slew / load / fanout count  0 / 0 / 1     0 / 0 / 1     same
antenna nets                0             0             same
==========================  ============  ============  ========

Accepted, the first hold ECO the comparison has let through. The flow's extraction
reads hold 15 to 25 ps worse than sign-off's at the fast corner (run 9's setup ECO:
-0.020 against -0.004 ns), and setup about 0.25 ns worse at the slow corner.

Current density: rail via stacks
--------------------------------

Run 7's full sign-off left 37 Metal1 rail pieces over 70% of the LEF limit at 1.25
times the workload's power (``make check-current`` on its IR run). Read again, they are
19 ``VDD`` pieces on the rail at y = 1,791.72 um (71.7% to 84.2%) and 18 ``VSS`` pieces
on the rail at 1,795.50 um (73.7% to 76.5%), all in the north strip's top rows, 80 to
300 um east of the north-west taps (``VDD`` on the strap at x = 738.12 um). Run 7's
record counted them all as ``VDD``.

These pieces are not fed from one side. Every rail has an eight-cut stack to each
TopMetal1 strap of its net (59.05 um apart) and to the ring at both ends. The cells
above them draw little: the six top rows over x = 738 to 1,092 um take about 0.19 mA
in all, the two rows on the hot ``VDD`` rail 0.076 mA, while one 0.8 um piece carries
0.296 mA. The current is strap-to-strap current along the rail. The stacks on the tap
strap and the next two push 0.181, 0.064 and 0.050 mA into it, and it leaves at the
straps further east, which sit about 4 mV lower. The solver joins each cell's supply
pin shapes (a buf_16 has 13 ``VDD`` shapes over 12 um), so a rail under a row of wide
cells acts as a bus between stacks, and only the short gaps between cells carry
resistance. That is where the pieces over the limit are; the worst, at x = 896 um,
is the gap between two abutting clock buffers. The rails with the most of their
length under such cells are the hot ones (94% on both worst rails).

The stacks need to carry only their own rail's load, about 9 uA on average at the
workload's power, so fewer cuts lower the strap-to-strap current without starving
the rail. Solved again with sign-off's own IR scripts on modified copies of run 7's
final layout (same instance powers, taps and resistances; the scripts run unchanged
outside the sign-off run, as a diagnosis only):

==========================  =========  ==========  ==================================
rail stacks                 worst      over 70%    static drop VDD / VSS at 1.0 x
==========================  =========  ==========  ==================================
eight cuts (run 7)          84.2%      37          0.58% / 0.62%
four cuts                   62.4%      0           0.62% / 0.67%
two cuts                    48.9%      0           0.69% / 0.73%
==========================  =========  ==========  ==================================

Two cuts would leave the most margin, but their Metal3 pad is 0.7 by 0.2 um, 0.14 um2
against the 0.144 um2 minimum area (M3.d). We ran the kit's deck (run_drc.py, flat,
without FEOL and density) on three clips of a filled and streamed run 8 database, each
with eight, two and four cuts: the north strip's top at x = 700 to 1,110 um, the core
at x = 1,380 to 1,560 um, and the west ring. Against eight cuts, two cuts added 210,
81 and 68 M3.d markers and a few M2.a, M4.a markers at the ring; four cuts added
none except 14 M3.d markers on pads cut by the clip's own edge at x = 30 um, which
the whole layout does not have, and 12 fewer TV1.d markers in the core clip (the clip
edges give markers in every version). The stacks are therefore swapped to four cuts,
on the routed database, by flow/rail_vias.py: every Metal1-rail stack of
``VDD`` and ``VSS`` (7,870 per net and via layer on run 9), with a check that none is
left at eight cuts. A change in the grid stage would redo the placement. A four-cut
stack covers less of every layer than the eight-cut one at the same centre, so no
signal wire comes closer to it.

Sign-off
--------

A first full ``make signoff SIGNOFF_ARGS=--record`` on run 9 (commit c7fa5ba) was
stopped 32 minutes in: its slack check passed every item and failed only because the
pending row ``trk_engine:slack`` had nothing left under it ("remove the row"). The row
was removed (commit ea479c4), and both runs below started again on that commit, in a
clean checkout beside the main one, on the same build folder:

* ``make signoff SIGNOFF_ARGS=--record`` (7 jobs, cores 0 to 7): **SIGNOFF PASS**,
  28 checks passed; lock, frozen, rebuilt, levels and faults not applicable, and
  ``record`` wrote its 16 figures to ``runs/signoff.csv``. DRC, with the kit's extra
  decks, finished last after 2 h 1 min; the signoff step as a whole took 2 h 3 min.
  The project's own checks and their failure cases then ran in the same make, and
  every one passed except check-clock; the make ended with ``make signoff failed:
  check-clock`` after 2 h 36 min in all.
* ``signoff run signoff/trk_engine.toml --release`` (6 jobs, cores 8 to 13, out folder
  ``build/signoff/release``), started at the same time.

The release run gave SIGNOFF FAIL with 28 checks passed and one failed: ``record``,
whose item ``setup_slack_ns`` found +0.134 ns against the -0.216 ns that
``runs/signoff.csv`` still held from run 7 (allowed difference 0.17 ns). Every other
check passed, DRC, LVS, slack, clocks, electrical, IR, power, gate simulation,
mutants and the netlist-to-RTL comparison among them. lock, frozen, rebuilt, levels
and faults were not applicable (``lock``: the clean checkout has no locked copy beside
it; ``signoff run --only lock`` in the main checkout passed 2 of 2). A second release run on commit 65baec1, whose ``runs/signoff.csv`` holds the record
run's figures (8 jobs, cores 7 to 14, out folder ``build/signoff/release2``), had
passed design, size, structure, equiv, bench, placement and coverage when this record
was written, and did not finish before the session's end.

A third release run, from a clean checkout of commit b9af513 (``runs/signoff.csv``
from the record run), on the same build with 14 jobs (out folder
``build/signoff/release3``), gave the release verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 721 s
   PASS  clocks       33 of 33 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 1693 s
   PASS  lvs          12 of 12 items passed, 1719 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trk_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

(excerpt; every other check passed as well). It took 29 min. Its figures equal the
record run's: setup +0.134 ns, hold +0.013 ns, 73.543 mW, 62,389 timed endpoints.

Figures from the first release run's report, equal to the record run's:

=====================================  ==========================================
figure                                 run 9
=====================================  ==========================================
setup, slow, func and bist             +0.134 ns (run 7, full run: -0.216 ns)
setup, typical / fast                  +1.727 / +2.608 ns
hold, slow / typical / fast            +0.067 / +0.084 / +0.013 ns (run 7: -0.148 / -0.039 / -0.030 ns)
clock slew at typical, port skew       119 ps, 0.366 ns
electrical                             28 of 28 items
workload power, slow corner            73.54 mW (run 7: 73.45 mW)
static IR drop                         0.62% VDD, 0.67% VSS (run 7: 0.575%, 0.625%)
DRC markers, LVS                       0, clean
wire length, vias                      7.19 m, 838,885
=====================================  ==========================================

The project's own checks on the same final database, each run once by hand with the
build folder as ``OUT`` before ``make signoff`` reached them:

* floorplan 33 of 33, scan shift through all ten chains, four-state reset on the
  netlist and the RTL, TopMetal2: pass.
* ``make check-clock``: fails. core_clk register skew 0.740 ns at the slow corner
  (2.974 to 3.714 ns) against 0.40 ns; seven macro leads under 0.6 ns (bank 6
  0.404 ns, bank 3 0.477 ns, bank 7 0.502 ns, bank 1 0.504 ns, lane 1's shape RAM
  0.531 ns, bank 2 0.588 ns, bank 4 0.590 ns); fab_clk 0.115 ns and smp_clk 0.150 ns
  within their bounds. The tree is run 8's. Setup and hold meet at sign-off with it.
* ``make clock-spread`` (flow/clock_spread.tcl, a diagnosis that passes or fails
  nothing) on the same database and slow-corner parasitics, in func::

     core_clk registers 9009 min 2.974 p1 3.052 p5 3.124 median 3.240 p95 3.487 p99 3.657 max 3.714
     window 0.40 ns holds 8466 of 9009 registers, 3.109 to 3.508 ns; 543 outside
     early u_iter_sched.u_normal_acc registers 160
     early u_iter_sched.u_phase_gen registers 71
     late u_corr_store.g_bank.u_bank registers 154
     late u_corr_store.g_bank registers 53
     late u_iter_sched.g_lane.u_lane.u_shape registers 33

  (excerpt). Every register sits 19 to 25 stages below the port, 21 for most (5,659),
  with a mean insertion of 3.27 ns, so the skew is 23% of the insertion. The bulk of
  the tree meets the bound; two tails break it: the accumulator's and phase
  generator's registers in the middle of the die come early, and the bank registers
  beside the macros late. A fifth attempt would move those groups by buffers at
  their gates on the routed database, or cut the insertion itself by a trunk on the
  upper metals with fewer repeaters. Neither was run.
* ``make check-current`` on sign-off's IR run: pass, 1,458,418 segments and vias, worst
  62.4% of the limit at 1.25 times, on the Metal1 ``VDD`` rail at y = 1,791.72 um
  (x = 935.5 um), as the diagnosis above gave. Worst per layer: Metal4 17.5%, Metal5
  27.5%, TopMetal1 6.0%, Via1 to Via4 10.1%, TopVia1 2.0%.
* ``make ir-final``: pass. 74.23 mW at the workload's activity, 0.625% on ``VDD`` and
  0.680% on ``VSS``; with the activity scaled by 1.298 to 92.78 mW (1.250 times),
  0.778% and 0.826% against 2%.
* ``make bist-final``: all eleven macros pass their March on the final netlist;
  ``make bist-final-stuck``: bank 5 reads FAIL in ``BIST_MAP`` with a stuck data bit,
  the other ten PASS.
* ``make pin-map`` rewrote ``doc/generated/tap_map.csv`` from sign-off's IR run (tap
  currents within 0.3 mA of run 7's); the pin order is unchanged. check-pin-map then passes, and
  check-pin-map-fails, check-current-fails and ir-final-fails fail their bad inputs as
  they must.
* The failure cases check-floorplan-fails, check-clock-fails, checks-fails,
  check-views-sdc-fails and bist-final-stuck fail their bad inputs as they must.

Rebuild from an empty build folder
----------------------------------

A worktree of commit ddf0987 with an empty build folder ran
``make build/trk_engine/final.odb THREADS=8`` (cores 0 to 7), and every stage's output
was compared with ``cmp`` against the release build:

* ``1_synth.v`` and ``2_scan.odb`` to ``11_route_detail.odb``: equal byte for byte,
  ``8_place_detail.def`` too, and the stage keys equal. Synthesis to detailed
  placement took 21 min, the tree 7 min, global routing 26 min and detailed routing
  87 min.
* ``12_eco_setup.odb`` at 8 threads differed: the release build's ECO stages ran at
  7 threads, and the legalization's second pass then failed on 7 cells instead of 5.
  The stage was run again at ``THREADS=7`` (cores 0 to 6). Its sizing, hold cells and
  legalization then matched the release build's line for line (244 cells changed,
  153 moved, 7 changes undone, 1,113 nets to reroute, every one of the 129,573
  instances at the same place and orientation), but the incremental global routing
  gave 971,530 guides against 971,523, and 226 nets were routed differently. On the
  flow's extraction (``12_eco_setup.txt``): setup -0.150 ns against -0.147 ns, slow
  hold TNS -0.011 ns against -0.009 ns, every other figure equal.

The hold ECO stage then ran at 7 threads on that result (``13_eco_hold.txt``):
1,263 cells changed against the release build's 1,262, 88 changes undone against 86.
On the flow's extraction: setup -0.120 ns against -0.100 ns, fast hold -0.009 ns
against -0.008 ns, slow hold +0.039 ns against +0.038 ns, no slew, load or antenna
miss. The release build's -0.100 ns read +0.134 ns at sign-off; the rebuilt layout
was not signed off.

The cause of the routing difference was not found. The thread count and every input
were the same, so the ECO stage's incremental routing does not repeat exactly on
this build of OpenROAD. A rebuild therefore reproduces the release layout up to the
routes of the ECO stages, and its result needs its own sign-off run.
