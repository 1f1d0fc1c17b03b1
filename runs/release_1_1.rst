Release 1.1: the planned clock tree, built by one make
======================================================

Release 1.1 is the layout that one ``make signoff SIGNOFF_ARGS=--record`` builds from a
clean checkout of commit 5ad7d8d with an empty build folder: the planned core_clk tree
of doc/specification.rst (clock tree plan; runs/clock_tree_plan.rst for its trials),
with the RTL and the placement flow of release 1.0. Every figure below names the run
that made it; "record run" is that make's sign-off step, "release run" is
``signoff run signoff/trk_engine.toml --release`` on the same build.

The build
---------

A clone of commit 5ad7d8d beside the locked files (``rsync -rl --exclude pending``
of the locked copy left ``git status`` empty), with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` once, at the default
``THREADS=8`` (stages on cores 0 to 7), with ``SIGNOFF_JOBS`` at its default of 15.
Nothing was built before it on this machine, and no stage was run by hand in that
folder. The stage times, from the databases' dates:

=========================================  ==========  ==============================
stage                                      minutes     figures (the stage's own reading)
=========================================  ==========  ==============================
synthesis to detailed placement            18          94,149 cells at synthesis
clock tree (``9_cts``)                     9           435 core_clk and 6 smp_clk
                                                       balance buffers; setup -0.469 ns,
                                                       hold +0.191 / +0.043 ns
global routing (``10_route_global``)       32          overflow 0; 716 balance and 186
                                                       lead-balance buffers; after repair
                                                       setup -0.319 ns (TNS -1.265 ns),
                                                       hold +0.098 / +0.005 ns
detailed routing (``11_route_detail``)     54          0 markers, 0 antenna nets after
                                                       one repair round; extracted: setup
                                                       -0.227 ns (TNS -0.456 ns), hold
                                                       +0.194 / +0.025 ns, 0 open nets
setup ECO (``12_eco_setup``)               40          see below
hold ECO (``13_eco_hold``)                 21          see below
rail vias, fill, GDS, hand-off views       12
sign-off command (record run)              80
own checks and failure cases               37
=========================================  ==========  ==============================

The setup ECO lifted the rule ``clock_trunk`` from its 704 nets, balanced core_clk on
its extraction with 339 buffers and smp_clk with 1, sized, legalized (716 cells moved,
at most 30.48 um; 3 changes undone), rerouted 2,046 nets with one antenna round, and
was accepted on its extraction::

   figure                       11_route_detail 12_eco_setup
   setup_slow_func_wns_ns             -0.227        0.071  better
   setup_slow_func_tns_ns             -0.456        0.000  better
   hold_slow_func_wns_ns               0.194        0.194  same
   hold_fast_func_wns_ns               0.025        0.029  better
   hold_fast_shift_wns_ns              0.025        0.029  better
   max_fanout_count                        1            1  same
   antenna_nets_count                      0            0  same
   open_nets_count                         0            0  same
   result accepted

The hold ECO changed 33 cells (12 hold delay cells), moved 21 (at most 9.75 um),
undid 1 change, rerouted 89 nets with no marker and no antenna round::

   figure                       12_eco_setup  13_eco_hold
   setup_slow_func_wns_ns              0.071        0.071  same
   hold_slow_func_wns_ns               0.194        0.202  better
   hold_fast_func_wns_ns               0.029        0.032  better
   hold_slow_shift_wns_ns              0.194        0.209  better
   hold_fast_shift_wns_ns              0.029        0.032  better
   open_nets_count                         0            0  same
   result accepted

These figures equal, figure for figure, those of the earlier build of the same flow
files in one folder over commits 6382696, c92c29a and 1b5ba8d (runs/clock_tree_plan.rst,
whose databases are no longer on this machine), and so do that build's sign-off
timing, clock inventory and pictures.

Setup was not met on the global routes before detailed routing (-0.319 ns after
repair, against the flow's rule of WNS at least 0 there); detailed routing ran on that
result, and the setup ECO on the extraction closed it. This is listed as a miss of the
closure order, not of the release's timing.

The record run
--------------

The sign-off step of that make (``signoff run signoff/trk_engine.toml -j 15
-D design=design.json -D out=build/trk_engine --out build/signoff/trk_engine --record``)
gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
           note: the design has 93719 of the 190000 cells planned
   PASS  equiv        6 of 6 items passed, 335 s
           note: compared only with scan_en = 0
   PASS  crossings    8 of 8 items passed, 383 s
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   28 of 28 items passed, 653 s
   PASS  slack        63 of 63 items passed, 685 s
   PASS  gatesim      24 of 24 items passed, 939 s
   PASS  power        5 of 5 items passed, 1001 s
   PASS  clocks       33 of 33 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1315 s
           note: compared only with scan_en = 0
           note: not a full proof: 781 of 31068 compare points rest on 20000 random cycles (u_iter_sched.g_lane[0].u_lane.amp_h_7[0], ... and 778 more)
   PASS  lvs          12 of 12 items passed, 1532 s
   PASS  drc          3 of 3 items passed, 4751 s
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(excerpt; design, placement, structure, antenna, grid, bench, coverage, parasitics,
corners, macros, exceptions, constrained, sdc, routing and goals passed as well). DRC
with the kit's extra decks finished last, after 79 min; its longest deck ran alone
for the last 22 min. So:

* the netlist-to-RTL comparison (``rtl``) is not a full proof: 781 of its 31,068
  compare points, the lanes' ``amp_h_7`` registers, rest on 20,000 random cycles;
* equivalence and the netlist-to-RTL comparison compare with ``scan_en`` at 0 only;
* the crossings check is structural: Gray coding, pulse widths and data stability
  are the bench's;
* power comes from an activity without cell delays, so glitch power is left out;
* DRC does not check density, and the macros are black boxes in DRC and LVS.

The record run's figures (``runs/signoff.csv`` and the report's other figures):
setup +0.223 ns and hold +0.042 ns (worst of every mode and corner), 64,165 timed
endpoints, 73.78 mW at the workload (25.82 mW of it in the clock network,
``clock_power_mw``), 7.29 m of wire and 852,029 vias, static drop 0.621% on VDD and
0.655% on VSS, clock slew 41.9 ps at the typical corner, port skew 0.192 ns, 132,135
placed cells.

The project's own checks
------------------------

The same make then ran every own check and failure case on ``final.odb``:

* ``check-floorplan`` 33 of 33; ``check-clock`` passes in every mode at both corners
  (func at the slow corner: core_clk 0.366 ns, 2.104 to 2.470 ns, against 0.40 ns;
  macro leads 0.747 ns (bank 1) to 0.952 ns (lane 1's shape RAM) against 0.6 to
  1.0 ns; smp_clk 0.139 ns against 0.20 ns; fab_clk 0.159 ns; at the fast corner
  core_clk 0.220 ns);
* ``check-scan`` (all ten chains shifted through), ``check-reset-x`` and
  ``check-reset-x-rtl``, ``check-tm2``: pass;
* ``check-current``: pass, 1,436,544 segments and vias at 1.25 times the workload's
  power, worst 52.2% of the limit on a Metal1 ``VDD`` rail (bar 70%);
* ``ir-final``: pass, 0.629% on ``VDD`` and 0.664% on ``VSS`` at the workload's power,
  0.767% and 0.808% at 1.25 times it (93.13 mW), against 1.6% and 2%;
* ``bist-final``: all eleven macros pass their March on the final netlist;
* ``check-spef-opens``: no open net in the hand-off parasitics;
* ``check-pin-map``: **failed**. The pin order matched, but the committed tap map
  (``doc/generated/tap_map.csv``) still held release 1.0's tap currents, which differ
  from release 1.1's by up to 0.23 mA a tap (VSS N2: 16.449 against 16.664 mA); the
  tap positions are equal. The tap map is written from sign-off's IR run, so it can
  only be brought up to date after a sign-off run of the layout. flow/pin_map.py (the
  command of ``make pin-map``) then rewrote it from this record run's IR run, it was
  committed with the record, and ``make check-pin-map`` on the same build passed
  (``PASS pin_order.csv``, ``PASS tap_map.csv``).
* Every failure case failed its bad input as it must: check-floorplan-fails,
  check-clock-fails, checks-fails (scan, reset, TopMetal2), check-current-fails (four
  cases), ir-final-fails, check-pin-map-fails, check-views-sdc-fails,
  check-views-lef-fails, bist-final-stuck (bank 5 reads FAIL in ``BIST_MAP``, the
  other ten PASS), clock-inventory-fails and check-spef-opens-fails.

So the make ended with ``make signoff failed: check-pin-map``. A second make of the
committed release, whose tap map is this layout's, is recorded below and passed every
step.

The release run
---------------

A clean clone of commit f6a876e (the record and an empty ``signoff/pending``), beside
the locked files, with ``build/`` linked to the same build folder, ran
``signoff run signoff/trk_engine.toml --release -j 7 -D design=design.json
-D out=build/trk_engine --out build/signoff/release`` while the make's own checks ran
on the other cores::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 2061 s
   PASS  clocks       33 of 33 items passed, 2107 s
   PASS  lvs          12 of 12 items passed, 2140 s
   PASS  rtl          7 of 7 items passed, 2405 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trk_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

(excerpt; every other check passed as well, with the record run's notes). It took
40 min. Its figures equal the record run's: setup +0.223 ns, hold +0.042 ns,
73.78 mW (25.82 mW clock network), 64,165 timed endpoints.

CI
--

``.ci/run`` on a clean clone of commit 5ad7d8d with an empty HOME, pinned to cores 8
to 14 beside the build's first stages, passed all seven steps in 13 min 23 s (the
function checks 13 min 21 s, the flow through global placement 9 min 13 s).

The second make
---------------

A clean clone of commit 84321c5 (the release, its tap map rewritten), beside the locked
files, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` at the default ``THREADS=8``
while another build used the other cores:

==========================================  =========
step                                        minutes
==========================================  =========
synthesis to the hand-off views             158
sign-off command (8 jobs; DRC 65 min)       65
own checks and failure cases                34
==========================================  =========

The sign-off command gave ``SIGNOFF PASS trk_engine: 29 passed`` with the record
run's figures (setup_slack_ns=0.22296, hold_slack_ns=0.042059, power_mw=73.783,
timed_endpoints=64165), and the ``runs/signoff.csv`` it wrote equals the committed
one. The clock report read core_clk 0.366 ns at the slow corner and 0.220 ns at the
fast one, fab_clk 0.159 ns, smp_clk 0.139 ns and macro leads 0.747 to 0.952 ns, as
before. ``check-pin-map`` printed ``PASS pin_order.csv`` and ``PASS tap_map.csv``,
every other own check passed, every failure case failed its bad input, and the make
ended with ``make signoff: every step passed``.

Release 1.0 beside release 1.1
------------------------------

Release 1.0's figures are its record run's (runs/backend_run9.rst), its clock report
(``make check-clock``, ``make clock-spread``) on the release layout, and, where marked
"rebuild", the inventory of its rebuild through detailed routing with sign-off's
extraction and activity (runs/clock_tree_plan.rst, release 1.0 measured). Release 1.1's
come from the record run and, for the tree, from ``make clock-inventory`` on its final
database with the record run's slow SPEF and activity (func, slow corner), and from
its ``make check-clock`` in the same make.

===========================================  ============================  ============================
figure                                       release 1.0                   release 1.1
===========================================  ============================  ============================
core_clk register spread, slow (func)        0.740 ns (2.974 to 3.714)     0.366 ns (2.104 to 2.470)
registers in one 0.40 ns window              8,466 of 9,009                9,009 of 9,009
macro leads over channel registers, slow     0.404 to 0.857 ns (7 < 0.6)   0.747 to 0.952 ns
core_clk insertion, mean / most, slow        3.27 / 3.71 ns                2.20 / 2.47 ns
stages, port to register clock pin           19 to 25 (mean 21.25,         10 to 14 (mean 11.43)
                                             rebuild)
stages, port to macro clock pin              10 to 16 (rebuild)            6
smp_clk / fab_clk spread, slow               0.150 / 0.115 ns              0.139 / 0.159 ns
core_clk tree buffers                        2,740: 2,649 buf_16, 53       4,824: 303 buf_16, 2,773
                                             buf_8, 38 buf_2 (rebuild)     buf_8, 1,675 buf_2, 73 buf_1
core_clk clock gates                         52                            638 (586 clones)
core_clk clock wire, routed                  392 mm (rebuild)              321 mm
clock slew at typical, port skew             119 ps, 0.366 ns              41.9 ps, 0.192 ns
clock network power (clock_power_mw)         25.56 mW (rebuild, routed)    25.82 mW
total power at the workload, slow            73.54 mW (73.51 rebuild)      73.78 mW
cells without fill (layout picture)          129,974                       132,135
setup, func and bist: slow / typ / fast      +0.134 / +1.727 / +2.608 ns   +0.223 / +1.875 / +2.660 ns
setup, shift: slow / typ / fast              +2.342 ns / not recorded      +3.879 / +5.607 / +6.483 ns
hold, every mode: slow / typ / fast          +0.067 / +0.084 / +0.013 ns   +0.240 / +0.134 / +0.042 ns
timed endpoints                              62,389                        64,165
static drop VDD / VSS at the workload        0.62% / 0.67%                 0.621% / 0.655%
wire length, vias                            7.19 m, 838,885               7.29 m, 852,029
===========================================  ============================  ============================

Release 1.0's record kept shift setup at the slow corner only; its typical and fast
shift figures were not written down, and its build is no longer on this machine, so
they are not given. Hold is the same in the three modes at each corner in both
releases (shift at the fast corner differs from func by 0.01 ps in release 1.1).
The inventory of release 1.1 with the record run's own slow SPEF reads the core_clk
register arrivals as 2.076 to 2.426 ns (0.350 ns); the row above is the clock report's
(``make check-clock``) on the hand-off SPEF, as for release 1.0. The clock network's
power rose by 0.26 mW: the planned tree has 2,084 more buffers, most of them
``sg13g2_buf_2`` balance buffers and ``sg13g2_buf_8`` leaf buffers, against 71 mm
less clock wire.

Release 1.1's clock tree
------------------------

``make clock-inventory`` on ``final.odb`` with the record run's slow-corner SPEF and
activity, in func (excerpt)::

   tree core_clk buffer sg13g2_buf_16 cells 303 um2 13744.1
   tree core_clk buffer sg13g2_buf_8 cells 2773 um2 65407.3
   tree core_clk buffer sg13g2_buf_2 cells 1675 um2 15195.6
   tree core_clk buffer sg13g2_buf_1 cells 73 um2 529.8
   tree core_clk gates cells 638 um2 19679.0
   stages core_clk registers 9009 least 10 mean 11.43 most 14
   insertion core_clk registers 9009 stopped 0 min_ns 2.076 mean_ns 2.176 max_ns 2.426 skew_ns 0.350
   wire core_clk Metal2 routed_um 90863.1
   wire core_clk Metal3 routed_um 92369.9
   wire core_clk Metal4 routed_um 65721.9
   wire core_clk Metal5 routed_um 72437.4
   wire core_clk total routed_um 321392.3
   power core_clk buffers cells 4824 internal_mw 15.3257 switching_mw 8.7561 leakage_mw 0.0142 total_mw 24.0961
   power core_clk gates cells 638 internal_mw 1.2802 switching_mw 0.3350 leakage_mw 0.0012 total_mw 1.6164
   power core_clk net_switching_mw 9.0911
   power core_clk tree_total_mw 25.7125
   power core_clk registers_whole_cell cells 9009 internal_mw 19.5958 switching_mw 1.7723 leakage_mw 0.0286 total_mw 21.3967
   power clock_network tree_total_mw 26.1303 of total_mw 74.5078

Of the 4,824 core_clk buffers, 13 are trunk repeaters, 288 branch buffers, 73 head
buffers, 11 macro drivers, 2,764 leaf buffers of the tree builder below the heads and
1,675 balance buffers (the stages placed 435 at the tree stage, 716 and 186 on the
global routes and 339 in the setup ECO, 1,676 in all); 586 of the 638 gates are
clones. The macro clock pins are 6 stages below the port, at 1.269 to 1.436 ns. The
inventory's ``report_power`` reads 74.51 mW with 26.13 mW in the clock networks
(core_clk 25.71 mW); the sign-off power check's own figures are in the table above.
OpenSTA gives internal power per cell, not per pin, so the registers' clock-pin
internal power is not separated from the rest of their internal power.

Cells added after synthesis, without fill (inventory classes)::

   added tie cells 9294 um2 67452.1
   added antenna_macro cells 4299 um2 23400.3
   added antenna_repair cells 141 um2 767.5
   added cts_buffer cells 2832 um2 66842.5
   added clock_balance cells 1682 um2 15259.1
   added clock_trunk cells 22 um2 997.9
   added clock_branch cells 288 um2 13063.7
   added clock_head cells 76 um2 551.6
   added clock_macro cells 11 um2 259.5
   added gate_clone cells 592 um2 18260.1
   added broadcast cells 219 um2 4479.8
   added placement_repair cells 7207 um2 62043.4
   added port_buffer cells 432 um2 3258.7
   added eco_hold_delay cells 12 um2 87.1
   added hold cells 572 um2 9340.5
   added rebuffer cells 253 um2 2776.0
   added wire cells 7892 um2 138380.7
   added max_length cells 420 um2 8326.3
   added load_slew cells 18 um2 210.5
   added fanout cells 2127 um2 15496.8
   added without_fill cells 38389 um2 451254.0

The database holds 305,562 instances, 173,416 of them fill; 93,757 synthesized cells
are kept and 403 were removed by repair, so the layout has 132,146 cells without fill
(release 1.0: 129,974).

Pictures
--------

``runs/layout_release_1_1.png`` (``make picture-final``) and
``runs/clock_tree_release_1_1.png`` (``make picture-clock``), both from the record
build's ``final.odb``: the first with the macros outlined, the standard-cell
density shaded and the floorplan regions labelled (132,135 cells without fill); the
second with the trunk in yellow, branch buffers in orange, heads (gates, clones and
head buffers) as squares and the leaf trees faint. Both are equal byte for byte to
those drawn from the earlier stage-by-stage build of the same flow files.
