Run 7: wires at sign-off's corner spread, room in the capture channels, clock balance
===================================================================================

``taskset -c 0-7 make THREADS=8 BACKEND_CPUS=0-7 route_detail`` in a build folder of its
own, on the flow files of commit a9a8a5a. Each figure comes from the stage's report in
the build folder, named below. The RTL and synthesis are those of run 6 (the synthesis
stage's key was unchanged and its netlist reused).

What changed against run 6
--------------------------

* Wire estimates at each corner's spread. Sign-off extracts the slow corner at 1.12
  times the kit's nominal RC and the fast corner at 0.88 times; the flow estimated
  both at nominal. ``set_wire_parasitics`` in flow/kit.tcl now scales every layer's
  resistance and capacitance, and the vias' resistance, per corner (the slow figure
  in the one-corner placement stages). The hand-off SPEF and the ECO's extraction take
  the same factors (``rc_scale``), where they had 1.11 and 0.89.
* Room in the capture channels. Global placement gets a density bound of 60% over
  each of the four channels between the bank pairs (``[place]`` in flow/backend.toml,
  ``create_blockage -max_density`` in flow/place_global.tcl). The bounds are removed
  once global placement is done (flow/scan_stitch.py).
* Repair margins. Every ``repair_design`` works to 20% under the slew limits and 40%
  under the capacitance limits (``[repair]``), since the flow's wires have no
  coupling and sign-off read macro output loads up to twice the flow's estimate.
* A repair after the antenna diodes. Global routing runs ``repair_design`` once more,
  with incremental routing, after ``repair_antennas``.
* Clock balance (``balance_clock`` in flow/backend.tcl, called in flow/cts.tcl), the
  third attempt at the core_clk spread, described below.
* The ECO stage keeps a cell whose pins were only swapped on its site.

Placement
---------

Cell cover of each capture channel (cell area over channel area, macro halos
included), measured on the stitched global placement:

===================  =========  =========  =========  =========
channel              0/1        2/3        4/5        6/7
===================  =========  =========  =========  =========
run 6 (no bound)     about 0.30 (measured on a copy, 6537427)
bound 60% (run 7)    0.152      0.165      0.161      0.171
bound 80% (run 7b)   0.223      0.226      0.233      0.235
===================  =========  =========  =========  =========

The first detailed placement stopped with DPL-0036: 61 antenna cells at the macro
pins found no site (131 with the 80% bound). The detailed placer reads a partial
blockage as a hard one; the bounds are now removed after global placement, and the
stage then passed.

``place_timing.txt``: WNS -0.014 ns (TNS -0.022 ns) at the slow corner with ideal
clocks, on wires at 1.12 times nominal (run 6: +0.046 ns at nominal); 122,226 cells,
1,623,884 um2 of cell area. ``repair_design`` inserted 7,383 buffers (768 capacitance,
216 slew, 214 fanout violations found with the margins).

Clock tree (9_cts)
------------------

Clock slew rounds: 22 nets, then 11. Clock balance: 6 and 3 buffers at early gates,
then none at leaf nets; the late bound was 3.461 ns and the early bound 3.111 ns.
Hold repair inserted 1,020 buffers.

=====================================  =============  =============  ==============
figure (9_cts_timing.txt)              run 6          run 7          run 7b (80%)
=====================================  =============  =============  ==============
slow setup after repair                -0.267 ns      -0.505 ns      -0.271 ns
slow hold after repair                 -0.073 ns      -0.210 ns      +0.072 ns
fast hold after repair                 -0.027 ns      -0.028 ns      -0.012 ns
=====================================  =============  =============  ==============

core_clk register arrivals on the tree's database (placement parasitics, slow corner,
``clock_sinks`` of flow/backend.tcl; run 6 measured the same way on its own 9_cts.odb):

=====================================  =============  =============  ==============
figure                                 run 6          run 7          run 7b (80%)
=====================================  =============  =============  ==============
earliest register                      2.833 ns       2.870 ns       3.084 ns
1st / 50th / 99th percentile           2.967 / 3.130  2.946 / 3.242  3.221 / 3.489
                                       / 3.584 ns     / 3.407 ns     / 3.698 ns
latest register                        3.850 ns       3.677 ns       3.949 ns
spread                                 1.016 ns       0.806 ns       0.865 ns
clock pins over 0.15 ns slew (slow)    n/a            3 (0.153 ns)   0
capture channel cell cover             n/a            0.31 to 0.35   0.37 to 0.42
=====================================  =============  =============  ==============

The latest registers (3.47 to 3.68 ns) are all behind the buffers that mend clock
slew at single sinks (``clock_slew_*``), which add a stage; the earliest are bank 5's
request group (2.87 to 2.94 ns), whose gate the balance could not delay further
within the late bound after detailed placement moved the tree's buffers.

Global routing (10_route_global)
--------------------------------

No overflow (Metal2 43.7%, Metal3 49.3% of capacity). Before repair, slow setup read
-1.057 ns (TNS -175.4 ns; run 6: -0.853 ns at nominal wires). The first
``repair_design`` inserted 1,381 buffers in 970 nets, ``repair_timing`` took the 603
failing endpoints to a few, hold repair added 20 buffers, 59 macro antenna cells
went in after repair, and ``repair_antennas`` mended 183 nets. The repair after the
diodes found 45 capacitance and 3 slew violations (against the margins) and inserted
385 buffers. ``10_route_global_timing.txt``:

=================================  ======================  ======================
figure                             run 6                   run 7
=================================  ======================  ======================
wires                              nominal                 1.12 / 0.88 x nominal
global routes, slow setup          -0.169 ns (TNS -1.32)   -0.166 ns (TNS -0.63)
global routes, hold slow / fast    +0.063 / -0.013 ns      +0.056 / +0.033 ns
electrical (flow's report)         2 slew, 1 capacitance   1 fanout (see below)
=================================  ======================  ======================

The one fanout line is a clock buffer of bank 5's request group driving five
registers and four antenna diodes that ``repair_antennas`` put on its net; sign-off
counts fanout without the diodes.

Run 7b, with the 80% bound, stopped in this stage: ``repair_timing`` on the global
routes ended with GRT-0228 (horizontal edge usage 65,535 over a limit of 3,400, an
internal counter), after slow setup had read -1.113 ns (TNS -246.2 ns) before repair.
It was not taken further.

Detailed routing (11_route_detail)
----------------------------------

Violations per iteration: 13,541 after the second, 11,358, 216, 46, 0; then two
antenna repair rounds (639 markers, then 48, each routed to none). ``11_route_detail.txt``:
drc_markers 0, antenna_nets 0, antenna_rounds 2. 88 minutes at 8 threads.

Sign-off's timing of the routed database, before any ECO
--------------------------------------------------------

As for run 6, the routed database was filled in a folder of its own (flow/finish.tcl on
``11_route_detail.odb``) and ``signoff run --only
rtl,equiv,size,slack,clocks,electrical,parasitics,corners`` was run on it (``-j 7``,
cores 8 to 14). It is not the record of a sign-off run.

======================================  ===========================  ===========================
item                                    run 6                        run 7
======================================  ===========================  ===========================
setup, func and bist, slow              -0.794 ns, 213 endpoints,    -0.588 ns, 12 endpoints,
                                        TNS -59.3 ns                 TNS -1.76 ns
hold, worst (all modes)                 +0.005 ns (fast)             -0.208 ns (func, slow),
                                                                     -0.079 ns (fast, 48
                                                                     endpoints)
macro input slew over the limit         26 (worst 1.171 ns)          1 (state RAM A_DIN[6],
                                                                     0.623 ns against 0.595)
macro output load over the limit        46 (worst 127.5 fF)          0
clock slew at typical, over 150 ps      23 sinks, 277 ps             18 sinks, 344 ps
port register clock skew (sign-off)     passed                       6 of 1,420 over 0.5 ns
                                                                     (worst 0.617 ns)
rtl, equiv, size, corners, parasitics   pass                         pass
======================================  ===========================  ===========================

* Setup: the worst path is still the crossing from ``u_corr_store.tap_pair[0]`` to lane
  0's ``corr_i_0[11]``, 7.4 ns of data path; the last 1.9 ns are an ``o21ai_1`` driving
  83 fF (0.80 ns of slew), a ``buf_1`` and two small gates, which the ECO's sizing is
  for.
* Hold at the slow corner: ``u_corr_store.g_bank[2].request_wdata[16]`` to bank 2's
  ``A_DIN[16]`` (-0.208 ns), a macro input hold of about 1 ns at the slow corner. The
  ECO's hold repair is for these.
* Clock slew: bank 6's request registers. ``request_wdata[24]_reg`` sits at (2,391,
  994) um, south of bank 6, and its leaf buffer at (2,471, 1,342) um in the channel
  north of it: the density bound pushed the register out of the channel, across the
  macro from the rest of its cluster. The placement estimate of its slew was under the
  0.15 ns bound of the tree stage (the straight wire crosses the macro; the routed one
  goes round it), so no sink buffer was added.
* Port skew: the writer's ``wr_chan``, ``wr_pair`` and ``wr_half`` registers arrive at
  3.62 ns against a mean of 3.01 ns. They hang on one of the buffers that mend clock
  slew at single sinks, which adds a stage; the clock balance takes those registers
  as the late bound rather than moving them.

Setup ECO (12_eco_setup)
------------------------

``make eco`` in the same build folder (8 threads, cores 0 to 7). Two stops came first,
each fixed in flow/eco.tcl and the stage run again:

* The comparison stopped on the flow's electrical report: the fanout section's line
  for bank 5's request clock buffer has no slack figure, and the parser took it for an
  unknown form. It now reads that form; any other line still stops it.
* The placer put two new hold buffers 30 um from where the repair put them, against
  the 20 um bound, and the stage failed. Such a cell is now handled as one without a
  site: the changes round it are undone and legalization is tried again.

The repair sized 22 cells up, swapped pins on 6 and added 17 hold buffers for the hold
misses that the sizing made. Legalization undid 25 changes next to 13 cells that
found no site or went beyond the bound, then 3 more next to 2, and then placed the
rest (92 new or resized cells, 1,282 neighbours free, 331 cells moved, the largest
by 29.5 um in x and y together). 1,911 nets were rerouted with no marker after one
antenna round. ``12_eco_setup.txt`` (the flow's extraction at 1.12 / 0.88 times the
kit's rules, both corners in one session):

==========================  ===============  ==============
figure                      11_route_detail  12_eco_setup
==========================  ===============  ==============
setup, slow, func           -0.745 ns        -0.340 ns
setup TNS                   -19.519 ns       -2.859 ns
hold, slow, func            -0.233 ns        -0.105 ns
hold, fast, func            -0.094 ns        -0.050 ns
hold, slow, shift           -0.064 ns        +0.036 ns
hold, fast, shift           -0.094 ns        -0.050 ns
slew / load / fanout count  1 / 0 / 1        1 / 0 / 1
antenna nets                0                0
==========================  ===============  ==============

The stage accepted the result, as every figure was better or the same.

The project's own checks on the routed database
-----------------------------------------------

On the filled routed database before any ECO, in its own folder (``make -k ... gds views
check-clock check-scan check-reset-x check-tm2`` with that folder as ``OUT``, 7
threads):

* scan shift passes on all ten chains (1,126 or 1,127 cycles on the core chains, 85 and
  194 on the fabric and sample chains); the four-state reset check passes; TopMetal2
  passes (none in the block).
* The clock report fails in every mode. core_clk register skew is 1.108 ns at the slow
  corner (2.753 to 3.860 ns) and 0.463 ns at the fast corner, against 0.40 ns (run 6:
  0.998 and 0.411 ns). Eight macros lead their channel registers by less than 0.6 ns
  at the slow corner (bank 1 0.255 ns, bank 5 0.420 ns, the others 0.47 to 0.58 ns;
  bank 7, lane 1's shape RAM and the state RAM 0.655 to 0.737 ns). smp_clk skew is
  0.079 ns and fab_clk 0.120 ns, within their bounds.

Where the spread comes from, on the extracted wires (slow corner): the earliest
registers are bank 5's request group (2.753 to 2.890 ns), which the balance had left
alone, since on the tree's placement estimate that group's latest register lay near
the late bound; the latest are the six staging registers of the writer (3.83 to
3.86 ns), behind one of the clock-slew buffers, then bank 6's and lane 1's capture
groups (3.67 to 3.72 ns). The tree's placement estimate had put the spread at
0.806 ns; the routes read 1.108 ns. The clock wires are estimated on Metal4 while the
router takes Metal2 to Metal5 and goes round the macros, and detailed placement
moved the tree's buffers after the balance.

The third attempt at the skew bound
-----------------------------------

The clock balance (above) is the third attempt, after moving the gates to other trunk
taps and the tree builder's level balancing (runs/backend_run6.rst). On run 6's tree
database an experiment script with buffers at early gates only took the placement-estimate
spread from 1.016 to 0.761 ns with 40 buffers (the committed procedure, run on the
same database, added 39 at gates and 14 at leaf nets); a leaf-net pass alone took the
earliest register from 2.83 to 3.19 ns with 1,123 buffers, while the latest stayed
behind the clock-slew buffers. In
run 7 it added 9 buffers, and the routed spread is 1.108 ns. The bound is not met;
the causes found are the estimate of the clock wires against their routes, the extra
stage of the clock-slew buffers, and registers pushed across a macro from their leaf
buffer.

Hold ECO (13_eco_hold)
----------------------

Started on ``12_eco_setup.odb``. Legalization undid 24 changes next to 19 cells, then
5 next to 3, and placed the rest (87 new or resized cells, 290 cells moved); detailed
routing ended with no marker. ``13_eco_hold.txt``:

==========================  ============  ============  ========
figure                      12_eco_setup  13_eco_hold
==========================  ============  ============  ========
setup, slow, func           -0.340 ns     -0.347 ns     worse
setup TNS                   -2.859 ns     -2.751 ns     better
hold, slow, func            -0.105 ns     +0.036 ns     better
hold, fast, func            -0.050 ns     -0.049 ns     better
hold TNS, fast, func        -0.976 ns     -0.537 ns     better
hold, fast, shift           -0.050 ns     -0.050 ns     same
slew / load / fanout count  1 / 0 / 1     1 / 0 / 1     same
==========================  ============  ============  ========

The comparison refused the result (``result rejected: worse in setup_slow_func_wns``),
since setup came out 7 ps worse, and kept it as ``13_eco_hold_rejected.odb``. The
hold repair works with no setup margin, and the rerouted wires' coupling moved the
worst setup path. The fast-corner hold misses on scan links (-0.05 ns) were not all
mended either. ``make eco`` therefore stops at this stage on run 7, and the setup
ECO's database is the latest accepted one.

The setup ECO's database fails the supply check
-----------------------------------------------

To time the setup ECO's database at sign-off, it was filled in a folder of its own
(flow/finish.tcl on ``12_eco_setup.odb``). The fill stage stopped on its own supply
check: ``check_power_grid -net VDD`` found 17 instances whose VDD pin is not connected
to the grid (PSM-0039, then PSM-0069), in two places: four cells at (932 to 943,
1,312 to 1,320) um, just east of bank 2's upper edge, and thirteen at (2,070 to
2,524, 1,645 to 1,713) um in the east part of the north strip. VSS was not checked, since the stage stopped on VDD (a flipped cell has its VSS pin
on the VDD rail's side too); the routed database before the ECO passed both checks. Some of these cells are new or
resized (``place36278``, ``hold48842``), others are unchanged neighbours that the
ECO's legalization moved. The ECO stage's comparison did not check supply
connectivity, so it accepted the database; the fill stage is where the flow stopped,
and no sign-off figure exists for the database after the ECO.

The cause: exactly these 17 cells sit in a row of the other orientation (R0 in an MX
row or the reverse), read on ``12_eco_setup.odb``. When a legalization attempt fails,
the stage puts every cell back where the repair put it, but it restored only the
location. A cell that the failed attempt had moved to a row of the other orientation
came back flipped, with VDD on the VSS rail's side, and the next attempt kept it
there. flow/eco.tcl now keeps each cell's orientation in its snapshot and restores it
with the location (and with a reverted cell's master), and the stage runs
``check_power_grid`` on both nets after legalization, so that such a database fails
the stage. The corrected stage has not been run yet.

The ECO stages again (second pass)
----------------------------------

With the orientation restored and the supply grid checked (commit c6d8642), and both
kinds sizing for setup first at a 0.2 ns margin (commit 41b833c), ``make eco`` was run
again on run 7's routed database (7 threads, cores 8 to 14). The first pass's files
are kept apart in the build folder (``eco_v1/``).

The setup ECO sized 40 cells up, swapped pins on 13 and added 17 hold buffers.
Legalization needed five attempts, undoing 46 changes in all; the number of cells it
counted as new or resized grew with each attempt (139, 275, 345, 378, 392, 416), which
run 8 later traced to the order in which a cell's orientation and location were put
back (runs/backend_run8.rst). 550 cells moved, the largest by 21.8 um; 1,640 nets were
rerouted with no marker; ``check_power_grid`` passed on VDD and VSS.
``12_eco_setup.txt``:

==========================  ===============  ==============
figure                      11_route_detail  12_eco_setup
==========================  ===============  ==============
setup, slow, func           -0.745 ns        -0.368 ns
setup TNS                   -19.519 ns       -0.762 ns
hold, slow, func            -0.233 ns        -0.173 ns
hold, fast, func            -0.094 ns        -0.053 ns
hold, slow, shift           -0.064 ns        +0.029 ns
hold, fast, shift           -0.094 ns        -0.053 ns
slew / load / fanout count  1 / 0 / 1        1 / 0 / 1
antenna nets                0                0
==========================  ===============  ==============

Accepted. Against the first pass, setup TNS is far better (-0.762 against -2.859 ns)
and WNS 28 ps worse.

The hold ECO then stopped in legalization: after five attempts three hold buffers
(``hold49566``, ``hold49583``, ``hold49657``) still lay beyond the 20 um bound. Its
repair had reported hold mended with no buffer counted in its table, while 129 new
cells were found in the database afterwards (a snapshot comparison in a separate
session); run 8's ECO changes come from these two findings.

The full sign-off of the setup ECO's database
---------------------------------------------

The setup ECO's database was filled, streamed and signed off in a folder of its own
(``make signoff SIGNOFF_ARGS=--record`` with that folder as ``OUT``, 6 threads, cores 8
to 13, 2 h 11 min; the folder's ``13_eco_hold.odb`` is a link to
``12_eco_setup.odb``). It is the first full sign-off run since run 4, and wrote
``runs/signoff.csv``. ``SIGNOFF FAIL``: 25 checks pass, slack, clocks and electrical
stay open, and record failed only because its pending row was still in place.

* Passed: design, size, structure, equiv, crossings, grid, antenna, placement, bench,
  routing, macros, parasitics, coverage, corners, lvs, power (73.45 mW on the
  workload), exceptions, constrained, sdc, gatesim (24 of 24), ir (0.575% VDD, 0.625%
  VSS, against 1.6%), rtl, mutants, drc (3 of 3, 40 minutes of the run) and goals.
* slack: setup -0.216 ns at the slow corner in func and bist on 2 of 20,167 endpoints
  (``tap_pair[0]`` to lane 0's ``corr_i_0[15]``); hold -0.148 ns at the slow corner on
  6 endpoints (bank 2's ``request_wdata[52]`` into its ``A_DIN[52]``), -0.039 ns at the
  typical corner on 1 and -0.030 ns at the fast corner on 17 (``res_beat2`` into the
  result buffer's ``beats``), in func, shift and bist.
* electrical: ``A_DIN[6]`` of the state RAM at 0.623 ns against 0.595 ns, as before
  the ECO.
* clocks: port skew 0.618 ns against 0.5 ns (the writer's staging registers), and
  clock slew 344 ps against 150 ps at the typical corner on 18 registers of bank 6, as
  before the ECO.

The make target's own checks were stopped after the sign-off run: the first of them
began to rebuild synthesis in that folder, whose stage files are links into the run's
build folder. They were run again with those files marked old (``make -k ...
--old-file``), with the results below.

* Passed: floorplan (33 of 33), scan shift on all ten chains, the four-state reset
  (netlist and RTL), TopMetal2, and ``bist-final`` (every macro's March passes on the
  final netlist). ``bist-final-stuck`` reads FAIL in BIST_MAP for bank 5 with its stuck
  data bit and PASS for the other ten, as it must, and every other failure case fails
  as it must (floorplan, clock, scan, reset, TopMetal2, current density, the views'
  SDC read-back).
* ``check-clock`` fails in every mode: core_clk register skew 1.106 ns at the slow
  corner and 0.463 ns at the fast corner; eight macro leads under 0.6 ns, as before
  the ECO.
* ``check-current`` fails on sign-off's IR run of this database: 37 Metal1 VDD rail
  pieces over 70% of the LEF limit at 1.25 times the workload's power, the worst
  five at 79.8 to 84.2% in the north strip's top row (y = 1,791.72 um, x = 896 to
  953 um); no via, strap or TopMetal1 piece over 28%. Run 4's files had passed at
  61.1%. Which cells draw the current there was not read.
* ``make pin-map`` was run on this database and its IR run: the pin order is unchanged
  and the tap currents changed by up to 1.2 mA; ``check-pin-map`` then passes.
