Clock tree and global routing, first trials
===========================================

The stages after placement (flow/cts.tcl, flow/route_global.tcl, flow/route_detail.tcl,
flow/finish.tcl, flow/gds.py) were first run at 4 threads on the placed database of
rtl_pipelined_place.rst, then on that of place_timing_repair.rst, and then on run 3
of place_synthesis_units.rst.

Clock tree
----------

Each macro's clock gate is taken off ``core_clk`` while the tree is built, and then
hung on the ungated trunk net whose arrival puts the macro clock pin about 0.8 ns
ahead of its channel registers. The tree builder balances the rest. On the first
database::

   core_clk tree_cells 2664 registers 9003 insertion_ns min 2.690 mean 2.976 max 3.675 skew_ns 0.985
   fab_clk tree_cells 39 registers 85 insertion_ns min 0.994 mean 1.023 max 1.053 skew_ns 0.059
   smp_clk tree_cells 64 registers 194 insertion_ns min 2.029 mean 2.075 max 2.080 skew_ns 0.050

The 1 ns spread on ``core_clk`` lies between registers behind the units' clock gates,
which get deeper subtrees, and those on the ungated trunk. The sample tree spans both
pockets with 50 ps of skew.

Setup repair after the tree, at both corners in one session, made no progress in 25
minutes on a database 2.6 ns off setup (the timer recomputes required times for
100,000 cells at two corners after each move), so the stage has it switched off
(``setup_repair`` in flow/backend.toml) until placement leaves only a few misses.
Hold repair left scan_en free at first, which timed it as data into every flop
(WNS -11 ns); hold is now repaired once in capture and once in shift, with
``scan_en`` and ``test_mode`` held at 0 and then at 1.

Global routing
--------------

With the bank columns flush against the core's east and west edges, global routing
of the tree database did not converge::

   adjustments 0.65 / 0.5 / 0.15 / 0.15 (Metal2 to Metal5), 5 extra iterations: 4,327 overflow
   adjustments 0.5 / 0.3 / 0 / 0, 5 extra iterations:                           908 overflow
   adjustments 0.5 / 0.3 / 0 / 0, 50 extra iterations:                          565 overflow

The congested cells sat at the west mouth of the capture channel between banks 6 and 7
and over the state macro and bank 6 (x 2,100 to 2,900 um, y 1,000 to 1,500 um), on the
link write data, the bank outputs, the BIST read data and the state macro's data. The
east column's channels opened only towards the centre. With the columns 60 um off the
core edges (run 3 of place_synthesis_units.rst) the same settings routed with no
overflow in 1 minute 47 seconds::

   Total          3544017        906850           25.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8465716 um

Antenna repair on the global routes went from 207 violations to none in five rounds.
At global route the slow corner read -2.23 ns of setup (-1.24 ns after the tree, with
placement-estimated wires) and hold was met at both corners after one repair round.
Some macro inputs had a slew of 1.1 ns against their 0.6 ns limit, from the antenna
cells beside every macro input and the routed wires, so the stage now runs
repair_design on the global routes in every case.

A constraint the tree stage reports, ``STA-1551 ... A_BIST_EN is not a valid
endpoint``, was checked by hand: the set_max_delay on the macros' ``A_BIST_EN`` pins is
still applied (report_checks -to the pin gives the path from ``bist_en_reg`` with its
8.0 ns bound, 7.58 ns of slack on the placed database), so the warning is only
OpenSTA's note that the pin has no timing check of its own.

Run 4 database
--------------

The placed database of run 4 (place_synthesis_units.rst) went through the committed
stages with ``make THREADS=8 route_detail`` (setup repair off after the tree and on the
global routes, as flow/backend.toml has it)::

   tree slow setup wns_ns -0.687 tns_ns -54.040
   tree slow hold wns_ns -0.450   tree fast hold wns_ns -0.402
   [INFO RSZ-0032] Inserted 1523 hold buffers.
   cts slow setup wns_ns -0.687 tns_ns -57.886
   cts slow hold wns_ns -0.131   cts fast hold wns_ns -0.035
   shift slow hold wns_ns 0.076  shift fast hold wns_ns 0.050

The tree cost 0.15 ns of setup here, against 0.6 ns on run 3. The macro clock pins
lead their channel registers by 0.64 to 0.85 ns. The repair_design added after hold
repair (for the macro inputs' slew) left a few capture hold misses of up to 0.13 ns,
which the global-route stage repaired. Global routing had no overflow (2 minutes 18
seconds), and antenna repair went from 210 violations to none::

   Total          3572370        899037           25.17%             0 /  0 /  0
   global_route slow setup wns_ns -1.582 tns_ns -348.069
   global_route slow hold wns_ns -0.042   global_route fast hold wns_ns 0.015

Setup reads worse on the global routes (-1.58 ns) than after the tree (-0.69 ns), as
the closing notes of the sign-off tool lead one to expect. 25 macro input pins were
still over their slew limit after the stage (up to 0.74 ns against 0.38 ns on a
bank's BIST address), since antenna repair adds its diodes after repair_design.

Detailed routing of the run 4 database (``make THREADS=8 route_detail``) converged::

   [INFO DRT-0199]   Number of violations = 38349.    (iteration 0, 17 minutes)
   [INFO DRT-0199]   Number of violations = 9754.     (iteration 1)
   Completing 100% with 0 violations.                 (iteration 3, 11:55, 69 minutes in)
   [INFO ANT-0002] Found 24 net violations.

The 24 antenna violations went into the stage's repair rounds (repair_antennas and
another detailed_route each), which were still running when this record was written,
so the routed database, fill, GDS and the full sign-off run are not done yet.
