Release 1.2: the pick check and scan_en layout, built by one make
=================================================================

Release 1.2 is the layout that one ``make signoff SIGNOFF_ARGS=--record`` builds from a
clean checkout of commit ff95c62 with an empty build folder: release 1.1's flow with
the pick check of iter_sched, ``scan_en`` timed in shift, and the two flow mends of
runs/pick_check_scan_en.rst. Every figure below names the run that made it; "record
run" is that make's sign-off step, "release run" is
``signoff run signoff/trk_engine.toml --release`` on the same build.

The build
---------

A clone of commit ff95c62 beside the locked files (``rsync -rl --exclude pending``
of the locked copy left ``git status`` empty), with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` once, at the default
``THREADS=8`` (stages on cores 0 to 7), with ``SIGNOFF_JOBS`` at its default of 15.
Trials ran by hand on cores 8 to 14 beside it, in other folders
(runs/clock_balance_sites.rst). The stage times, from the logs' dates:

=========================================  ==========  ==============================
stage                                      minutes     figures (the stage's own reading)
=========================================  ==========  ==============================
synthesis to detailed placement            14          95,653 cells at synthesis
clock tree (``9_cts``)                     8           setup -0.388 ns (TNS -32.49 ns)
global routing (``10_route_global``)       29          overflow 0; after repair setup
                                                       -0.101 ns (TNS -0.410 ns)
detailed routing (``11_route_detail``)     54          0 markers, 0 antenna nets after
                                                       one repair round; extracted:
                                                       setup -0.232 ns (TNS -0.613 ns),
                                                       hold +0.166 / +0.003 ns
setup ECO (``12_eco_setup``)               46          see below
hold ECO (``13_eco_hold``)                 19          see below
rail vias, fill, GDS, hand-off views       9
sign-off command (record run)              62
own checks and failure cases               27
=========================================  ==========  ==============================

The global-route, detailed-route and hold-ECO databases are equal byte for byte to
those of the earlier build of the same flow files (runs/pick_check_scan_en.rst),
which was resumed after the two flow mends.

The setup ECO lifted the routing rule from 606 nets, balanced core_clk on its
extraction with 932 buffers and smp_clk with 1, sized once (setup +0.216 ns in the
session), legalized (2,043 cells moved, at most 30.96 um; 26 changes undone next to
eight cells without a site or beyond the bound), rerouted 4,885 nets with one antenna
round, and rerouted four clock branch nets that the extraction found open
(``clock_branch_core_clk_west_2_net``, ``engine_8_1``, ``north_3_6``, ``north_6``)
in one round; it was accepted on its extraction::

   figure                       11_route_detail 12_eco_setup
   setup_slow_func_wns_ns             -0.232        0.174  better
   setup_slow_func_tns_ns             -0.613        0.000  better
   hold_slow_func_wns_ns               0.166        0.195  better
   hold_fast_func_wns_ns               0.003        0.035  better
   hold_fast_shift_wns_ns              0.003        0.035  better
   max_fanout_count                        1            1  same
   antenna_nets_count                      0            0  same
   open_nets_count                         0            0  same
   result accepted

The hold ECO changed 41 cells (13 hold cells), moved 28 (at most 18.48 um), undid
none, and rerouted 393 nets with no marker and no antenna round::

   figure                       12_eco_setup  13_eco_hold
   setup_slow_func_wns_ns              0.174        0.174  same
   hold_slow_func_wns_ns               0.195        0.212  better
   hold_fast_func_wns_ns               0.035        0.051  better
   hold_fast_shift_wns_ns              0.035        0.051  better
   open_nets_count                         0            0  same
   result accepted

Setup was not met on the global routes before detailed routing (-0.101 ns after
repair, against the flow's rule of WNS at least 0 there; release 1.1: -0.319 ns);
the setup ECO on the extraction closed it.

The record run
--------------

The sign-off step of that make (``signoff run signoff/trk_engine.toml -j 15
-D design=design.json -D out=build/trk_engine --out build/signoff/trk_engine --record``)
gave, after 62 min::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 266 s
           note: compared only with scan_en = 0
   PASS  bench        17 of 17 items passed, 300 s
   PASS  crossings    10 of 10 items passed, 384 s
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   28 of 28 items passed, 547 s
   PASS  slack        63 of 63 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  power        5 of 5 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 862 s
   PASS  constrained  26 of 26 items passed, 864 s
   PASS  clocks       33 of 33 items passed, 865 s
   PASS  sdc          31 of 31 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  rtl          7 of 7 items passed, 1136 s
           note: compared only with scan_en = 0
           note: not a full proof: 784 of 31068 compare points rest on 20000 random cycles (u_iter_sched.g_lane[0].u_lane.amp_h_7[0], ... and 781 more)
   PASS  lvs          12 of 12 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 3711 s
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(excerpt; design, placement, structure, antenna, grid, coverage, parasitics, macros,
corners, routing, exceptions and goals passed as well). Its figures
(``runs/signoff.csv`` and the report's other figures): setup +0.331 ns (func and
bist, slow: ``corr_chan[3]`` to ``u_corr_writer.chan_fill[90]_reg/D``), +1.823 ns
typical, +2.632 ns fast; shift +3.628 / +5.447 / +6.451 ns; hold +0.051 ns at the
fast corner in every mode (the scan link from
``u_corr_store.g_bank[5].request_addr[3]_reg/Q`` to lane 1's shape RAM register
``rdata[2]_reg/SCD``), +0.131 ns typical, +0.235 ns slow; 74,302 timed endpoints and
15 exceptions; 76.14 mW at the workload (27.89 mW of it in the clock network); 7.38 m
of wire and 870,533 vias; static drop 0.643% on VDD and 0.659% on VSS; clock slew
70.5 ps at the typical corner, port skew 0.208 ns; 134,938 placed cells, 95,653 at
synthesis. Every figure of its report equals that of the earlier build's sign-off
run (runs/pick_check_scan_en.rst) but the bench's simulation time (5.76 s against
5.14 s).

The project's own checks
------------------------

The same make then ran every own check and failure case on ``final.odb`` (27 min):

* ``check-floorplan`` 33 of 33 (starting utilization 53.56%, 62.74% placed);
* ``check-clock``: **failed** in func, shift and bist at the slow corner: core_clk
  spreads 0.465 ns (2.015 to 2.480 ns) against 0.40 ns. At the fast corner it spreads
  0.241 ns. The macro leads are 0.744 ns (bank 1) to 0.942 ns (lane 1's shape RAM)
  against 0.6 to 1.0 ns; smp_clk 0.134 ns against 0.20 ns; fab_clk 0.091 ns. The
  earliest register is ``u_iter_sched.u_normal_acc.arrived_reg`` and the latest ten
  are bank 5's request data registers under one gate clone; the spread's cause is in
  the README (release 1.2);
* ``check-scan`` (all ten chains shifted through), ``check-reset-x`` and
  ``check-reset-x-rtl``, ``check-tm2``: pass;
* ``check-current``: pass, 1,453,990 segments and vias at 1.25 times the workload's
  power, worst 64.8% of the limit on a Metal1 ``VSS`` rail (bar 70%);
* ``ir-final``: pass, 0.651% on ``VDD`` and 0.667% on ``VSS`` at the workload's power,
  0.798% and 0.821% at 1.25 times it (96.11 mW), against 1.6% and 2%;
* ``bist-final``: all eleven macros pass their March on the final netlist;
* ``check-spef-opens``: no open net in the hand-off parasitics (131,411 nets, slow and
  fast);
* ``check-pin-map``: **failed**. The pin order matched, but the committed tap map
  still held release 1.1's tap currents, up to 0.63 mA a tap off (VDD S1: 14.044
  against 14.671 mA); the positions are equal. flow/pin_map.py then rewrote it from
  this record run's IR run, it was committed with the release, and
  ``make check-pin-map`` on the same build passed (``PASS pin_order.csv``,
  ``PASS tap_map.csv``).
* Every failure case failed its bad input as it must: check-floorplan-fails,
  check-clock-fails, checks-fails (scan, reset, TopMetal2), check-current-fails (four
  cases), ir-final-fails, check-pin-map-fails, check-views-sdc-fails,
  check-views-lef-fails, bist-final-stuck (bank 5 reads FAIL in ``BIST_MAP``, the
  other ten PASS), clock-inventory-fails and check-spef-opens-fails.

So the make ended with ``make signoff failed: check-clock check-pin-map``. No second
make of the release was run.

The release run
---------------

A clean clone of commit b335e0a (the record; ``signoff/pending`` empty), beside the
locked files, with ``build/`` linked to the same build folder, ran
``signoff run signoff/trk_engine.toml --release -j 7 -D design=design.json
-D out=build/trk_engine --out build/signoff/release`` on cores 8 to 14 while the
make's own checks ran on the others::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  clocks       33 of 33 items passed, 1668 s
   PASS  rtl          7 of 7 items passed, 1844 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trk_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

(excerpt; every other check passed as well, with the record run's notes). It took
29 min. Its figures equal the record run's, the bench's simulation time aside
(4.39 s).

Pictures
--------

``runs/layout_release_1_2.png`` (``make picture-final``) and
``runs/clock_tree_release_1_2.png`` (``make picture-clock``), both from the record
build's ``final.odb`` (134,938 cells without fill), drawn as for release 1.1.
