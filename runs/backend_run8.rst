Run 8: clock slew and balance on the global routes, hold by delay cells in the ECO
=================================================================================

Run 8 starts from run 7's detailed placement (``8_place_detail.odb``, unchanged: its
stage files were copied and its key kept) and redoes the tree, global and detailed
routing and the ECO stages with the flow files of the commits named below. Each figure
comes from the stage's report in the build folder, named below. 8 threads on cores 0
to 7. The tree, global and detailed routing ran on the flow files of commit 45e3004,
the setup ECO on those of commit 845dfa3 and the hold ECO on those of commit 24305c8.

What changed against run 7
--------------------------

* **Clock-slew buffers keep their sinks' stage count** (``clock_slew_buffers``,
  flow/backend.tcl). A clock pin over the slew bound still gets a buffer beside it,
  but where its net's driver is a tree buffer with room under the fanout limit on its
  input net, the new buffer hangs on that input net. On run 7 the writer's staging
  registers behind such a buffer were the latest sinks of the die (3.86 ns against a
  mean of 3.21 ns) and failed sign-off's port skew.
* **Clock slew and balance again on the global routes** (flow/route_global.tcl). After
  the first global route, both steps of the tree stage run again on the routes'
  parasitics, each change routed incrementally (``update_global_routes``) before the
  arrivals are measured again. The tree stage judges both on straight wires; the
  router takes the clock nets round the macros.
* **ECO stage** (flow/eco.tcl, flow/eco.toml), in three commits made while run 8 was
  routed:

  - Both kinds size for setup first, at a 0.2 ns setup margin. The sizing reads the
    nets that it changes from the global routes, without coupling: on run 7 it stopped
    at +0.053 ns in its own session, and the extraction of its result read -0.340 ns.
  - The extraction is read again for every net after the sizing, and hold is then
    mended by one cell in front of each endpoint below the margin (a buffer or one of
    three delay gates, the smallest that reaches the margin while the endpoint keeps
    its setup slack at 0.05 ns and its slew under 0.476 ns). ``repair_timing -hold``
    had judged hold on the re-estimated wires: on run 7 its session reported every
    hold miss mended with no buffer counted, and the fast-corner scan links were
    unchanged afterwards (-0.050 ns before and after).
  - A cell put back after a failed legalization attempt gets its orientation before
    its location. ``setOrient`` keeps the origin, so a flipped cell restored the other
    way round was left a row height away; each attempt then counted more cells as
    moved (24, then 38, then 55 on run 8's setup ECO, the first run with the count).

Clock tree (9_cts)
------------------

* Clock-slew buffers: 22 nets over 0.15 ns in the first round and 11 in the second,
  33 buffers, 24 of them on the net above the leaf driver.
* Clock balance: 9 buffers at gates (run 7: 9).
* After the repair (``9_cts_timing.txt``): setup -0.377 ns at the slow corner (run 7:
  -0.505 ns), hold -0.210 ns slow and -0.028 ns fast (run 7: -0.210 and -0.028 ns).
* Macro leads at the tree's placement estimate (``9_cts_macro_clock.txt``): 0.455 to
  0.951 ns, eight of eleven under 0.6 ns.

Global routing (10_route_global)
--------------------------------

* First route: setup -1.031 ns at the slow corner (run 7: -1.057 ns).
* Clock slew on the routes: 11 nets over the bound in each of two rounds, 22 buffers,
  20 of them on the net above.
* Clock balance on the routes: late bound 3.679 ns, early bound 3.329 ns; 15 buffers at
  gates in three rounds and 14 at leaf nets, 29 in all.
* After repair (``10_route_global_timing.txt``): setup -0.150 ns, TNS -0.382 ns (run 7:
  -0.166 ns, -0.63 ns); hold +0.106 ns slow and +0.046 ns fast; no electrical
  violation in the flow's report; no overflow.
* The same measure script on both runs' global-route databases (registers of core_clk,
  global-route parasitics, slow corner):

  ======================================  =====================  =====================
  figure                                  run 7                  run 8
  ======================================  =====================  =====================
  earliest / latest register              2.950 / 3.811 ns       3.272 / 3.823 ns
  spread                                  0.861 ns               0.551 ns
  worst clock pin slew                    0.371 ns, 28 over 0.15 0.145 ns, none over
  ======================================  =====================  =====================

Detailed routing (11_route_detail)
----------------------------------

0 markers and 0 antenna violations after two antenna rounds; the main routing took
45 minutes (run 7: 88 minutes). The flow's extraction of the routed database
(``11_route_detail_figures.txt``, 1.12 / 0.88 times the kit's rules): setup -0.806 ns,
TNS -8.20 ns (run 7: -0.745 and -19.52 ns); hold -0.198 ns slow and -0.111 ns fast
(run 7: -0.233 and -0.094 ns); no slew violation (run 7: 1).

On that extraction (slow corner) core_clk's registers arrive from 2.973 to 3.709 ns, a
spread of 0.736 ns (run 7: 2.753 to 3.860 ns, 1.108 ns). The earliest are the normal
accumulator's input group behind its clock gate (442 registers, 2.973 to 3.179 ns),
which the balance on the routes had measured later than the extraction reads; the
latest is again bank 6's ``request_wdata[24]`` register behind a clock-slew buffer
(3.709 ns), then lane 1's shape RAM capture group (3.687 to 3.697 ns).

Setup ECO (12_eco_setup)
------------------------

The sizing changed 34 cells (sized up or pins swapped). Read on the extraction after
it, setup was -0.286 ns; 40 hold cells then mended the 42 endpoints below zero in this
session. Legalization undid 9 changes in three attempts and placed the rest (143
cells moved); 475 nets were rerouted with no marker. ``12_eco_setup.txt``:

==========================  ===============  ==============
figure                      11_route_detail  12_eco_setup
==========================  ===============  ==============
setup, slow, func           -0.806 ns        -0.248 ns
setup TNS                   -8.203 ns        -0.837 ns
hold, slow, func            -0.198 ns        -0.140 ns
hold, fast, func            -0.111 ns        -0.011 ns
hold, slow, shift           -0.198 ns        +0.097 ns
hold, fast, shift           -0.111 ns        -0.011 ns
slew / load / fanout count  0 / 0 / 1        0 / 0 / 1
antenna nets                0                0
==========================  ===============  ==============

Accepted. The setup figure read in the session after the sizing (-0.286 ns) was within
40 ps of the extraction of the routed result (-0.248 ns). The slow hold figure did not
follow the session's (+0.051 ns against -0.140 ns after routing); the stage's reports
do not say at which endpoints, and 9 changes were undone in legalization.

Hold ECO (13_eco_hold)
----------------------

Started on ``12_eco_setup.odb`` with the orientation fix. The sizing took setup to
-0.078 ns on the extraction; 556 endpoints were below the 0.05 ns hold margin, and 491
hold cells mended all of them in the session (slow +0.156 ns, fast +0.050 ns).
Legalization found no site for 21 cells, most of them existing repair buffers
(``wire*``) that were freed as neighbours, and undid 88 changes round them, then 8
more; no cell was counted as moved only. 760 cells moved; 2,463 nets were rerouted with
no marker after one antenna round. ``13_eco_hold.txt``:

==========================  ============  ============  ========
figure                      12_eco_setup  13_eco_hold
==========================  ============  ============  ========
setup, slow, func           -0.248 ns     -0.190 ns     better
setup TNS                   -0.837 ns     -0.239 ns     better
hold, slow, func            -0.140 ns     -0.128 ns     better
hold TNS, slow, func        -0.280 ns     -0.285 ns     worse
hold, fast, func            -0.011 ns     -0.011 ns     same
hold, slow, shift           +0.097 ns     +0.136 ns     better
slew / load / fanout count  0 / 0 / 1     0 / 0 / 1     same
==========================  ============  ============  ========

The comparison refused the result for 5 ps of slow-corner hold TNS, and kept it as
``13_eco_hold_rejected.odb``. As in the setup ECO, slow hold after routing (-0.128 ns)
is far from the session's +0.156 ns. Two causes are possible and neither was read on
the database: hold cells taken out again by the 96 undone changes, and the new cells'
routed wires, which the session counted as none. Endpoints whose hold cell was
undone are not tried again in the stage.

The accepted database of run 8 is therefore ``12_eco_setup.odb``.

Sign-off timing of the setup ECO's database
-------------------------------------------

``12_eco_setup.odb`` was filled, streamed and given its views in a folder of its own
(flow/finish.tcl, flow/gds.py and ``make views`` with that folder as ``OUT``; its
``13_eco_hold.odb`` is a link to ``12_eco_setup.odb``), then
``signoff run --only equiv,size,slack,clocks,electrical,parasitics,corners`` (8 jobs,
cores 0 to 7; not a full run):

====================================  ===================================  ==============================
item                                  run 8, setup ECO                     run 7, setup ECO (full run)
====================================  ===================================  ==============================
setup, slow, func and bist            -0.132 ns, 2 endpoints               -0.216 ns, 2 endpoints
hold, slow                            -0.115 ns, 2 endpoints               -0.148 ns, 6 endpoints
hold, typical                         -0.018 ns, 2 endpoints               -0.039 ns, 1 endpoint
hold, fast                            met                                  -0.030 ns, 17 endpoints
electrical (slew, load, fanout)       pass                                 1 macro input over its slew
clocks (slew at typical, port skew)   pass, 33 of 34 (the 34th: pending)   slew 344 ps, port skew 0.618 ns
equiv, size, parasitics, corners      pass                                 pass
====================================  ===================================  ==============================

* The two setup misses: the input ``res_ready`` to the result buffer's
  ``res_data[34]`` (-0.132 ns; the input's budget is referred to a register clock pin
  at 3.22 ns; ``input9428``, a buf_1, drives 54 fF at 0.35 ns of slew, and a nand2_2
  after it drives 112 fF to seven loads at 0.55 ns), and ``tap_pair[0]`` to lane 0's
  ``corr_i_0[11]`` (-0.096 ns), the crossing that was worst on run 7. The ECO's sizing
  had stopped on its own reading of +0.217 ns.
* The slow-corner hold misses are bank 2's ``A_DIN[55]`` (-0.115 ns) and ``A_DIN[52]``
  (-0.100 ns); the same two miss at the typical corner. The macro's clock
  arrives late: its clock gate (``u_macro_gate``, sg13g2_slgcp_1) drives 138 fF at
  0.873 ns of slew to the clock-slew buffer beside the macro, 0.75 ns in the gate and
  0.40 ns in that buffer. The clock-slew step keeps a buffer on the gate's own net,
  since the gate is not a plain buffer, and the gate is far from the macro.
* Clocks pass: the clock slew at the typical corner and the port-register skew that
  failed on run 7 are both within their limits now. signoff reports the clocks and
  electrical checks as failed only because their pending rows are still in place.

The project's own checks on the same database (``make -k check-floorplan check-clock
check-scan check-reset-x check-tm2`` with that folder as ``OUT``, its stage files
marked old):

* floorplan 33 of 33, scan shift on all ten chains, the four-state reset and TopMetal2
  pass.
* The clock report fails: core_clk register skew 0.733 ns at the slow corner (2.973 to
  3.706 ns; run 7: 1.106 ns) against 0.40 ns, and seven macros lead their channel
  registers by less than 0.6 ns (bank 6 0.405 ns, bank 3 0.477 ns, bank 7 0.501 ns,
  bank 1 0.520 ns, lane 1's shape RAM 0.530 ns, banks 2 and 4 0.591 ns). smp_clk is at
  0.148 ns and fab_clk at 0.115 ns, within their bounds.

The layout picture of this database is runs/layout_run8.png.

The fourth attempt at the skew bound
------------------------------------

The clock slew and balance on the global routes, with the slew buffers kept at their
sinks' stage count, took the routed core_clk spread from 1.106 to 0.733 ns and cleared
sign-off's clock slew and port-skew items. The 0.40 ns bound is still missed. What
remains, on the extracted wires: the normal accumulator's input group is early
(2.97 ns), which the routes' estimate had read later, and bank 6's request register
behind a clock-slew buffer is late (3.71 ns). The macro leads are set at the tree from
straight-wire estimates and are not revisited on the routes; bank 2's shows that a
macro clock gate far from its macro costs up to 0.4 ns of lead.

The setup ECO again, with sizing rounds
---------------------------------------

After the sign-off figures above, the ECO stage was changed once more (commit 2319be7):
the sizing runs in rounds, the extraction is read again after each, and rounds go on
while setup on the extraction misses 0 ns and the round before gained at least 5 ps.
The first setup ECO's files are kept apart in the build folder (``eco_first/``), and
``12_eco_setup`` was made again from ``11_route_detail.odb`` (7 threads, cores 8 to
14). Setup on the extraction after each round: -0.286 ns, -0.040 ns, +0.123 ns (the
first round alone is the first pass's sizing). 40 hold cells followed, as before;
legalization undid 11 changes and moved 128 cells; 496 nets were rerouted with no
marker. ``12_eco_setup.txt``:

==========================  ===============  ==============
figure                      11_route_detail  12_eco_setup
==========================  ===============  ==============
setup, slow, func           -0.806 ns        -0.153 ns
setup TNS                   -8.203 ns        -0.153 ns
hold, slow, func            -0.198 ns        -0.144 ns
hold TNS, slow, func        -0.912 ns        -0.295 ns
hold, fast, func            -0.111 ns        -0.021 ns
hold, slow, shift           -0.198 ns        +0.091 ns
slew / load / fanout count  0 / 0 / 1        0 / 0 / 1
antenna nets                0                0
==========================  ===============  ==============

Accepted. Against the first pass, setup is better (-0.153 against -0.248 ns, one
endpoint left), hold a little worse at the slow corner (-0.144 against -0.140 ns) and
at the fast corner (-0.021 against -0.011 ns). Setup after routing is again well
below the session's reading on the extraction (+0.123 ns), since the rerouted nets'
wires change.

The slow hold misses of both passes sit on bank 2's data inputs, where the first
pass's sign-off report shows no hold cell on the path: the session had mended them,
so their cells were among those that legalization took out again beside the macro.

Sign-off timing of the second setup ECO
---------------------------------------

Filled and streamed in a folder of its own as before (14 threads), then
``signoff run --only equiv,size,slack,clocks,electrical,parasitics,corners`` (14 jobs;
not a full run, and the views and the project's own checks were not run on it):

* Setup is met in every mode and corner: +0.101 ns at the slow corner in func and
  bist (first pass: -0.132 ns).
* Hold misses: -0.118 ns at the slow corner on 3 endpoints (bank 2's ``A_DIN[55]``
  and its neighbours), -0.020 ns at the typical corner on 2, and -0.004 ns at the fast
  corner on one scan link (lane 1's ``q_term_2[21]`` into bank 4's ``rdata[2]``) in
  func, shift and bist.
* Clocks and electrical pass (33 of 34 and 28 of 29 items; the remaining item of each
  is its pending row, which nothing fails under); equiv, size, parasitics and corners
  pass.

This is the current database of the project. runs/layout_run8.png is its picture.
