Release 1.3: the clock balance with sites of its own, built by one make
=======================================================================

Release 1.3 is the layout that one ``make signoff SIGNOFF_ARGS=--record`` builds from a
clean checkout of commit b7911dd with an empty build folder: release 1.2's RTL,
constraints and flow up to detailed routing, and the ECO stages of
runs/clock_balance_sites.rst (the balance buffers legalized alone before the repair,
kept by the undo of the ECO's legalization where anything else can go, and a balance
in the hold ECO too). Every figure below names the run that made it; "record run" is
that make's sign-off step, "release run" is
``signoff run signoff/trk_engine.toml --release`` on the same build, and "own-check
make" is the make of the project's own checks on that build with the rewritten tap
map.

The build
---------

A clone of commit b7911dd beside the locked files (``rsync -rl --exclude pending``
of the locked copy left ``git status`` empty), with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` once, at the default
``THREADS=8`` (stages on cores 0 to 7), with ``SIGNOFF_JOBS`` at its default of 15.
The stage times, from the databases' dates:

=========================================  ==========  ==============================
stage                                      minutes     figures (the stage's own reading)
=========================================  ==========  ==============================
synthesis to detailed placement            12          95,653 cells at synthesis
clock tree (``9_cts``)                     7           setup -0.388 ns (TNS -32.49 ns)
global routing (``10_route_global``)       26          overflow 0; after repair setup
                                                       -0.101 ns (TNS -0.410 ns)
detailed routing (``11_route_detail``)     49          0 markers, 0 antenna nets;
                                                       extracted: setup -0.232 ns,
                                                       hold +0.166 / +0.003 ns
setup ECO (``12_eco_setup``)               45          see below
hold ECO (``13_eco_hold``)                 36          see below
rail vias, fill, GDS, hand-off views       13
sign-off command (record run)              69
own checks and failure cases               see below
=========================================  ==========  ==============================

Repeatability. ``10_route_global.odb`` and ``11_route_detail.odb`` are equal byte for
byte to release 1.2's (the record build of ff95c62, whose flow files up to the ECOs are
the same). ``9_cts.odb`` is not: it differs in three bytes, and its log reads
``Mirrored 54508 instances`` in the detailed placement after the tree's repair where
release 1.2's read ``Mirrored 54509``, with the same wire length before and after. The
same inputs at the same thread count thus gave one cell's orientation differently
once; global routing's database came out equal again. The cause in the placer was not
traced.

The ECO databases ``12_eco_setup.odb`` and ``13_eco_hold.odb``, and ``14_rail_vias``,
``final.odb``, ``final.def`` and ``final.v``, are equal byte for byte to those of the
trial in runs/clock_balance_sites.rst (run by hand from release 1.2's
``11_route_detail``), so that record's stage figures are this build's:

* setup ECO: 932 balance buffers on core_clk and 1 on smp_clk, all 933 sited (largest
  move 84.99 um), one sizing round, legalization in one attempt with no change undone,
  one antenna round and one reroute round for four clock branch nets written back
  open; setup -0.232 to +0.197 ns, fast hold +0.003 to +0.014 ns on the flow's
  extraction;
* hold ECO: a balance with a late bound of 2.527 ns and 32 buffers, 16 hold cells, 2
  changes undone (no balance buffer among them); setup +0.207 ns, hold +0.205 /
  +0.022 ns on the flow's extraction.

Setup was not met on the global routes before detailed routing (-0.101 ns after
repair, against the flow's rule of WNS at least 0 there, as in release 1.2); the setup
ECO on the extraction closed it.

The record run
--------------

The sign-off step of that make (``signoff run signoff/trk_engine.toml -j 15
-D design=design.json -D out=build/trk_engine --out build/signoff/trk_engine --record``)
gave, after 69 min::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  power        5 of 5 items passed, 1014 s
   PASS  clocks       33 of 33 items passed, 1031 s
   PASS  rtl          7 of 7 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1211 s
   PASS  lvs          12 of 12 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 4137 s
   SIGNOFF PASS trk_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(excerpt of its log; every other check that applies passed as well, with release
1.2's notes). Its figures (``runs/signoff.csv`` and the report's other figures):
setup +0.346 ns (func and bist, slow: ``corr_chan[3]`` to
``u_corr_writer.chan_fill[90]_reg/D``), +1.797 ns typical, +2.617 ns fast; shift
+3.626 / +5.446 / +6.449 ns; hold +0.0138 ns at the fast corner in every mode (the scan
link from ``u_corr_store.g_bank[5].request_addr[1]_reg/Q`` to lane 1's shape RAM
register ``rdata[13]_reg/SCD``), +0.119 ns typical, +0.235 ns slow; 74,302 timed
endpoints and 15 exceptions; 76.37 mW at the workload (28.12 mW of it in the clock
network); 7.38 m of wire and 869,789 vias; static drop 0.645% on VDD and 0.661% on
VSS, both worst at ``clock_trunk_core_clk_spine_2``; clock slew 70.5 ps at the typical
corner, port skew 0.242 ns; 134,991 placed cells, 95,653 at synthesis; coverage
99.85% of lines and 99.69% of branches; the bench's RTL simulation 6.64 s.

The project's own checks in the record make
-------------------------------------------

The same make then ran every own check and failure case on ``final.odb``:

* ``check-floorplan`` 33 of 33;
* ``check-clock``: pass in func, shift and bist at both corners. core_clk spreads
  0.359 ns at the slow corner (2.167 to 2.527 ns, 9,009 registers, 6,305 tree cells)
  and 0.213 ns at the fast one, against 0.40 ns; the macro leads are 0.742 ns
  (bank 1) to 0.942 ns (lane 1's shape RAM) against 0.6 to 1.0 ns; smp_clk 0.134 ns
  against 0.20 ns; fab_clk 0.091 ns;
* ``check-current``: pass, 1,454,334 segments and vias at 1.25 times the workload's
  power, worst 65.1% of the limit on a Metal1 ``VSS`` rail at y 1,795.5 um, near the
  north edge (bar 70%);
* ``ir-final``: pass, 0.652% on ``VDD`` and 0.669% on ``VSS`` at the workload's power
  (77.11 mW on the hand-off parasitics), 0.800% and 0.831% at 1.25 times it
  (96.39 mW), against 1.6% and 2%;
* ``check-pin-map``: **failed**, as the first make of a changed layout does. The pin
  order matched; the committed tap map was release 1.2's, up to 0.09 mA a tap off
  (VDD N2: 16.919 against 17.008 mA) with the positions equal. flow/pin_map.py (as
  ``make pin-map`` runs it) rewrote it from this record run's IR run, and it was
  committed (b13661f) before the record (cf6a650);
* ``check-scan`` (all ten chains traced and shifted through), ``check-reset-x`` and
  ``check-reset-x-rtl``, ``check-tm2``: pass;
* ``bist-final``: all eleven macros pass their March on the final netlist;
* ``check-spef-opens``: no open net in the hand-off parasitics (131,470 nets, slow and
  fast);
* every failure case failed its bad input as it must: check-floorplan-fails,
  check-clock-fails, checks-fails (scan, reset, TopMetal2), check-current-fails (four
  cases), ir-final-fails, check-pin-map-fails, check-views-sdc-fails,
  check-views-lef-fails, bist-final-stuck (bank 5 reads FAIL in ``BIST_MAP``, the
  other ten PASS), clock-inventory-fails and check-spef-opens-fails.

So the make ended with ``make signoff failed: check-pin-map`` after 4 h 51 min
(14:32 to 19:23), the own checks taking about 34 min.

The release run
---------------

A clean clone of commit cf6a650 (the record; ``signoff/pending`` empty), beside the
locked files, with ``build/`` linked to the same build folder, ran
``signoff run signoff/trk_engine.toml --release -j 7 -D design=design.json
-D out=build/trk_engine --out build/signoff/release`` on cores 8 to 14 while the
make's own checks ran on the others::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 1199 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  clocks       33 of 33 items passed, 1757 s
   PASS  rtl          7 of 7 items passed, 2350 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trk_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

(excerpt; every other check passed as well, with the record run's notes). It took
39 min. Its figures equal the record run's, the bench's simulation time aside
(7.47 s against 6.64 s).

A second ``make signoff SIGNOFF_ARGS=--record``, of commit b13661f (the rewritten
tap map) on a copy of the build with ``SIGNOFF_JOBS=7``, was started 25 min into the
record run and stopped 26 min later in its sign-off step: the two sign-off runs' DRC
decks together left 4 GB of the machine's 47 GB free, and the record run was not to be
put at risk. No figure of it is used; the own-check make below took its place.

The own-check make
------------------

A clean clone of commit cf6a650 (the record, with the rewritten tap map of b13661f)
beside the locked files, with ``build/`` a link to a copy of the record build's folder
(the stage databases and views as they stood before the sign-off step, and the record
run's ``build/signoff/trk_engine``), ran the targets that ``make signoff`` runs after
the sign-off command, in one make:
``make -k check-floorplan check-clock check-scan check-reset-x check-reset-x-rtl
check-tm2 check-current ir-final check-pin-map bist-final check-spef-opens`` and the
failure cases ``check-floorplan-fails check-clock-fails checks-fails
check-current-fails ir-final-fails check-pin-map-fails check-views-sdc-fails
check-views-lef-fails bist-final-stuck clock-inventory-fails check-spef-opens-fails``,
with ``CHECK_ODB=build/trk_engine/final.odb``, on cores 0 to 7. No stage was made
again (the keys matched), and the make exited 0 after 36 min:

* ``check-pin-map``: ``PASS pin_order.csv``, ``PASS tap_map.csv``;
* ``check-clock``: pass in func, shift and bist at both corners with the record
  make's figures (core_clk 0.359 ns slow, 0.213 ns fast);
* every other check passed with the record make's figures (floorplan 33 of 33;
  current density 65.1%; drop 0.652% / 0.669% and 0.800% / 0.831%; BIST on the final
  netlist; no open net in 131,470), and every failure case failed its bad input as it
  must.

This make ran the own checks and not the sign-off command, whose run it reused; a
``make signoff`` of the release commit from an empty build folder, with the sign-off
command and every own check in one make, was not run for this release (about
4 h 50 min).

Pictures
--------

``runs/layout_release_1_3.png`` (``make picture-final``) and
``runs/clock_tree_release_1_3.png`` (``make picture-clock``), both from the record
build's ``final.odb``, drawn as for release 1.1.
