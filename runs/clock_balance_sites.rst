Clock balance buffers with sites of their own, and a balance in the hold ECO
==========================================================================

The build of the pick check and ``scan_en`` changes (runs/pick_check_scan_en.rst),
and release 1.2, whose stage databases equal that build's byte for byte
(runs/release_1_2.rst), reached sign-off with core_clk's register skew over its bound: ``make check-clock``
read 0.465 ns at the slow corner against the 0.40 ns of flow/clock_limits.toml
(registers from 2.015 to 2.480 ns), in every mode. Sign-off passed its own checks on
that build; the skew is the project's bound, derived in doc/specification.rst.

Where the spread came from
--------------------------

The clock report of each stage database of that build, on the stage's own
extraction (``CLOCK_ODB``/``CLOCK_SPEF`` of flow/clock_report.tcl):

===================  ==========  ==========  ==========
database             min (ns)    max (ns)    skew (ns)
===================  ==========  ==========  ==========
11_route_detail      1.981       2.539       0.558
12_eco_setup         2.015       2.480       0.465
13_eco_hold          2.015       2.480       0.465
===================  ==========  ==========  ==========

The setup ECO balanced core_clk on the extraction of ``11_route_detail`` with a late
bound of 2.539 ns and an early bound of 2.239 ns, inserting 932 buffers over five
rounds. Its legalization then failed twice (six repair buffers without a site, then
two cells beyond the 20 um bound) and undid the 26 changes within 30 um of them,
balance buffers among them. Comparing each register's clock path in the two
databases (a probe script, not committed): of the registers more than one step
(0.06 ns) below the early bound at the input, 6,705 gained a buffer above them, and
128 registers in 37 leaf groups did not. These lay in three places: the result
slots at x 2,015 to 2,335 um, y 1,685 to 1,795 um; beside the writer's staging, the
state store's capture and the BIST at x 2,220 to 2,520 um, y 971 to 998 um; and the
lanes' gates at x 1,750 to 1,805 um, y 733 to 801 um.
The earliest registers of the final layout (``u_normal_acc.arrived_reg`` 2.015 ns,
lane 1 ``h_7[10]`` and ``h_8[10]`` 2.029 ns) are among them; so are the lanes' gates
that the balance had found 0.16 to 0.20 ns short.

A hold ECO with the balance switched on (the first trial: ``clock_balance`` naming
both ECOs, nothing else changed), run by hand on that build's ``12_eco_setup`` at
``THREADS=8``, balanced with 8 buffers, and its legalization undid all eight next to
one cell beyond the bound: its figures came out equal to the build's hold ECO
(setup +0.174 ns, hold +0.212 / +0.051 ns), so the skew stayed.

The change
----------

flow/eco.tcl and flow/eco.toml:

* ``clock_balance`` lists the ECOs that balance: both. The hold ECO balances on the
  setup ECO's extraction, after its reroute of the balanced branches.
* The balance buffers are legalized alone before the repair adds its cells, every
  other cell locked, within ``balance_site_um`` = 50 um, in a session of their own as
  every ECO legalization is. A buffer without a site there is taken out.
* The undo of the ECO's legalization keeps balance buffers in a first pass, unless
  one of them is itself without a site; they go only where nothing else near the
  failures can be undone.

The trial
---------

The setup and hold ECOs of the change, run by hand from the same ``11_route_detail``
database (``ECO=setup``, then ``ECO=hold``, ``THREADS=8`` on cores 8 to 14, the
environment that make gives them), then the clock report of each. A trial on a
resumed build, not a release record; the rail vias, fill, views and sign-off were not
run on it.

Setup ECO: 933 balance buffers sited (none taken out, largest move 84.99 um), one
sizing round (setup +0.216 ns in the session), legalization in one attempt (12 cells
moved, at most 4.26 um, no change undone), 2,720 nets rerouted, one antenna round and
one reroute round for four clock branch nets written back open::

   figure                       11_route_detail 12_eco_setup
   setup_slow_func_wns_ns             -0.232        0.197  better
   setup_slow_func_tns_ns             -0.613        0.000  better
   hold_slow_func_wns_ns               0.166        0.195  better
   hold_fast_func_wns_ns               0.003        0.014  better
   hold_fast_shift_wns_ns              0.003        0.014  better
   max_fanout_count                        1            1  same
   antenna_nets_count                      0            0  same
   open_nets_count                         0            0  same
   result accepted

Hold ECO: a balance with a late bound of 2.527 ns, 32 buffers sited (largest move
13.65 um), 16 hold cells, 2 changes undone (none a balance buffer: all 32 remain),
506 nets rerouted, one antenna round::

   figure                       12_eco_setup  13_eco_hold
   setup_slow_func_wns_ns              0.197        0.207  better
   hold_slow_func_wns_ns               0.195        0.205  better
   hold_fast_func_wns_ns               0.014        0.022  better
   hold_fast_shift_wns_ns              0.014        0.022  better
   open_nets_count                         0            0  same
   result accepted

Clock report (func, slow, on each stage's extraction):

===================  ==========  ==========  ==========
database             min (ns)    max (ns)    skew (ns)
===================  ==========  ==========  ==========
12_eco_setup         2.149       2.527       0.377
13_eco_hold          2.167       2.527       0.359
===================  ==========  ==========  ==========

The macro leads after the hold ECO are 0.742 to 0.942 ns (0.6 to 1.0 ns), fab_clk
spreads 0.091 ns and smp_clk 0.134 ns. Fast-corner hold on the flow's extraction is
+0.022 ns against the build's +0.051 ns: lower, and not yet read by sign-off.

The trial's layout, finished
----------------------------

A clean clone of this commit's parent with the same flow files, its build folder a
copy of the pick check build's with the trial's ``12_eco_setup`` and ``13_eco_hold``
in place, ran ``make -o build/trk_engine/12_eco_setup.odb -o
build/trk_engine/13_eco_hold.odb views build/trk_engine/final.gds`` (rail vias,
fill, GDS and hand-off views; ``-o`` keeps make from redoing the two ECO stages,
whose key changed with flow/eco.tcl), then
``signoff run signoff/trk_engine.toml --only slack,clocks,electrical -j 7`` with its
own ``--out``, and ``make check-clock``:

* sign-off, partial (3 checks of 33; not a sign-off): ``slack`` 63 of 63, setup
  +0.346 ns (func, slow: ``corr_chan[3]`` to ``u_corr_writer.chan_fill[90]_reg/D``),
  hold +0.0138 ns (every mode, fast: the scan link from
  ``u_corr_store.g_bank[5].request_addr[1]_reg/Q`` to lane 1's shape RAM register
  ``rdata[13]_reg/SCD``), +0.119 ns typical, +0.235 ns slow; ``clocks`` 33 of 33;
  ``electrical`` 28 of 28;
* ``make check-clock`` passes in every mode: core_clk 0.359 ns at the slow corner
  (2.167 to 2.527 ns) and 0.213 ns at the fast one.

Fast-corner hold at sign-off is lower than the pick check build's (+0.051 ns on the
flow's extraction there) and release 1.1's (+0.042 ns).

The release
-----------

Release 1.3 (runs/release_1_3.rst) is this change built by one make from an empty
folder and signed off. Its ECO databases and ``final.odb`` are equal byte for byte to
this trial's, so the trial's stage figures are the release's.
