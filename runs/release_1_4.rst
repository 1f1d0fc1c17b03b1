Release 1.4: record runs with the extended BIST run (not completed)
===================================================================

Release 1.4 is to be release 1.3's RTL, constraints and flow signed off with the
locked bench's run ``test=bist`` extended: at its end ``STATUS`` must read
``TABLE_VALID`` and ``BIST_DONE``, then ``core_rst_n`` is pulsed for its minimum
length and every register and every ``CHAN_STATUS`` must read its reset value.
Sign-off's ``faults`` check plants ``tests/cases/bist_done_no_reset.patch`` (the reset
of ``BIST_DONE`` in rtl/mem_bist.sv dropped) and expects the bench to fail. No stage
input changed from release 1.3, so the layout is to be rebuilt from the same inputs.

**Status: not a release.** No build of this tree has had both a record run and a
release run: the first build was lost with its machine before its release run
finished, and the second has its stages built but no sign-off step run. Release 1.3
(runs/release_1_3.rst, commit b465b06) stays the last release. Every figure below
names the run that made it; "record run" is the sign-off step of
``make signoff SIGNOFF_ARGS=--record``, "release run" is
``signoff run signoff/trk_engine.toml --release`` on the same build.

First build (machine A, 15 cores at 2.0 GHz, 2026-12-30 to 12-31)
-----------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 4c89162 beside the
locked files, with ``build/`` a link to an empty folder, at the default ``THREADS=8``
(stages on cores 0 to 7), built every stage through ``final.odb``, ``final.gds`` and
the hand-off views (14:56 to 20:30) and was stopped in its sign-off step; no figure of
that sign-off step is used. The same make on a clean clone of commit 147391c (the
extended bench; the extra bench of 4c89162 removed; no stage input changed), beside
the locked files with ``git status`` empty, then ran on the same folder with
``SIGNOFF_JOBS`` at its default of 15. Its log's first line read ``views: 12 files in
build/trk_engine/views and build/trk_engine``: every stage's key matched and no stage
was made again.

=========================================  ==========  ==============================
stage                                      minutes     figures (the stage's own reading)
=========================================  ==========  ==============================
synthesis to detailed placement            20          95,653 cells at synthesis
clock tree (``9_cts``)                     13          setup -0.388 ns (TNS -32.49 ns)
global routing (``10_route_global``)       35          overflow 0; after repair setup
                                                       -0.101 ns (TNS -0.410 ns)
detailed routing (``11_route_detail``)     103         0 markers, 0 antenna nets;
                                                       extracted: setup -0.232 ns,
                                                       hold +0.166 / +0.003 ns
setup ECO (``12_eco_setup``)               87          setup +0.197 ns, hold +0.195 /
                                                       +0.014 ns
hold ECO (``13_eco_hold``)                 64          setup +0.207 ns, hold +0.205 /
                                                       +0.022 ns
rail vias, fill, GDS, hand-off views       12
sign-off command (record run)              154         SIGNOFF PASS
=========================================  ==========  ==============================

Every stage figure read equals release 1.3's. The tree stage's log read ``Mirrored
54509 instances``, as release 1.2's did, where release 1.3's read 54508; release
1.3's databases were not on that machine, so the layouts were not compared byte for
byte.

The record run (23:29:58 to 02:04:30, the first 30 min beside a CI run pinned to
cores 8 to 14) gave **SIGNOFF PASS**, 30 checks passed, frozen, rebuilt, levels and
record not applicable:

* ``faults``: 1 of 1, the patch caught by the bench's run ``test=bist`` ("registers
  after a core reset that follows BIST: 008 reads 00000004, expected 00000000").
* ``gatesim``: 24 of 24 items, every bench run on the synthesized and the final
  netlist from four starts each; the logs of ``test=bist`` show its core reset and
  the bench's pass.
* ``bench`` 17 of 17 (``rtl_simulation_s`` 10.931 s), coverage 99.85% line and
  99.69% branch, mutants 100% and 100%.
* It rewrote ``runs/signoff.csv`` equal to the byte to release 1.3's: setup
  +0.346 ns and hold +0.0138 ns, the worst of every mode and corner; 76.37 mW at the
  workload (28.12 mW in the clock network); 134,991 placed cells; static IR drop
  0.645% on ``VDD`` and 0.661% on ``VSS``; DRC with the kit's extra decks and LVS
  clean.

The own checks that the make then ran were seen to pass up to the BIST run on the
final netlist: ``check-floorplan``, ``check-clock`` (core_clk 0.359 ns at the slow
corner, 2.167 to 2.527 ns, 0.213 ns at the fast one; macro leads 0.742 to 0.942 ns;
smp_clk 0.134 ns; fab_clk 0.091 ns), ``check-scan``, both four-state reset checks,
the TopMetal2 check, ``check-current`` (65.1% of the limit), ``ir-final`` (77.114 mW;
0.652% and 0.669% at the workload's power, 0.800% and 0.831% at 96.392 mW) and
``check-pin-map`` (both files equal; the tap map written by flow/pin_map.py from that
build equals ``doc/generated/``). ``bist-final`` and the failure cases were running
when the machine was shut down at about 03:03, so the make's verdict was not seen.

The release run, from a clean clone of commit d2883a7 on the same build with
``-j 7`` pinned to cores 8 to 14, started at 02:11:53 and had passed ``design``,
``size``, ``structure``, ``equiv``, ``crossings``, ``placement``, ``antenna``,
``grid`` and ``coverage`` when the machine was shut down. It did not finish. The
build folder was lost with the machine.

Second build (machine B, 15 cores at 2.0 GHz, 2026-12-31)
---------------------------------------------------------

The CI command (``bash .ci/run``) on a clean clone of commit d2883a7, with an empty
HOME and pinned to cores 8 to 14 beside the stages below, passed all seven steps in
22 min 55 s (function step 22 min 51 s: bench 17 of 17, coverage, mutants, and
``faults`` 1 of 1 in 393 s).

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d2883a7 beside the
locked files, with ``build/`` a link to an empty folder, at ``THREADS=8``, built every
stage through ``final.odb``, ``final.gds`` and the hand-off views from 03:09 to
08:24 (5 h 15 min). It was stopped at 08:26, two minutes into its sign-off step, and
that step's folder was deleted: the sign-off step (154 min on machine A), the own
checks and a release run could not all end in the time the machine had left. No
sign-off figure of this build exists. Its build folder is kept outside the checkout.

=========================================  ==========  ==============================
stage                                      minutes     figures (the stage's own reading)
=========================================  ==========  ==============================
synthesis to detailed placement            18          95,653 cells at synthesis
clock tree (``9_cts``)                     12          setup -0.388 ns (TNS -32.49 ns)
global routing (``10_route_global``)       34          overflow 0; after repair setup
                                                       -0.101 ns (TNS -0.410 ns)
detailed routing (``11_route_detail``)     102         0 markers, 0 antenna nets;
                                                       extracted: setup -0.232 ns,
                                                       hold +0.166 / +0.003 ns
setup ECO (``12_eco_setup``)               81          setup +0.197 ns, hold +0.195 /
                                                       +0.014 ns
hold ECO (``13_eco_hold``)                 57          setup +0.207 ns, hold +0.205 /
                                                       +0.022 ns
rail vias, fill, GDS, hand-off views       9
=========================================  ==========  ==============================

The minutes are read from the dates of the stage keys. Every stage figure read
equals release 1.3's and the first build's. The tree stage's log reads ``Mirrored
54508 instances``, as release 1.3's did, where the first build's read 54509; the
databases of neither earlier build are on this machine, so none was compared byte for
byte.

What is left for release 1.4: the record run and the own checks of a
``make signoff SIGNOFF_ARGS=--record`` on a build whose stages were made from an
empty folder, a release run on the same build, and the layout pictures of it.
