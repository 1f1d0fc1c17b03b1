Synthesis by unit, ABC delay target and placement repair
========================================================

Three placement runs (``make THREADS=8 place``) after place_timing_repair.rst, each
started from synthesis, and a set of synthesis-only trials between them.

Run 2: timing-driven placement, reset tree, ABC target
------------------------------------------------------

Global placement became timing-driven, every buffer on the core reset tree was made a
buf_8 (263 of them), and ``flow/abc.script`` got ``map {D}`` with a target of 60% of
the period. Timing repair started from far fewer misses::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0 | ... |   -1.937 |     -189.9 |     -139.6 |    476
  final | ... |   -1.350 |     -131.0 |      -38.7 |    355

and placed WNS came out at -1.70 ns with TNS -41 ns and 168 endpoints below zero. The
core reset recovery miss was gone. The worst path, into the accumulator's
``pp_weighted``, ran through 63 buf_1 cells named rebuffer*, one after another, which
repair_timing had strung along a side path and then failed to mend (7.4 ns of a 9.6 ns
path). Taking all 621 rebuffer cells out of that database and running repair_design
again gave -1.44 ns. The worst path was then the phase generator's 65-bit final add,
``product <= partial_sum + partial_carry``, 9.2 ns through 35 alternating a21oi and
o21ai cells, a ripple carry.

Synthesis trials
----------------

The Yosys log shows ABC sourcing ``flow/abc.script`` as it stands: the ``{D}`` in the
file was never replaced by the target, so no run so far had a delay target at all.
``flow/synth.tcl`` now writes a copy of the script with the target filled in. With or
without the target, ABC maps each netlist that it is given against that netlist's
longest path wherever the target can't be met, and the engine (``iter_sched`` with the
lanes, phase generator, accumulator and solver) is one netlist of 66,000 cells. Taking
units apart (cells at synthesis, from synth_summary.txt):

=============================================  ========  ==========
units synthesized apart                        cells     cell um2
=============================================  ========  ==========
top-level units (runs 1 and 2)                 78,593    1,118,096
every module                                   117,634   1,421,036
top-level units and the four engine units      112,097   1,374,064
top-level units and the phase generator        80,619
top-level units, phase generator, accumulator  83,233
=============================================  ========  ==========

The size limit is 1.5 times the specification's 64,000 cells, 96,000, so only the
last two rows fit. On the unplaced netlist the phase generator's product went from a
miss to 5.1 ns of slack and the accumulator's weighted sums from -0.75 to +2.2 ns.

Run 3: phase generator apart, edge channels, new grid
-----------------------------------------------------

With the phase generator apart, the grid of power_grid.rst, the bank columns 60 um
off the core edges (see below) and the rebuffer cells removed after repair::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0 | ... |   -1.211 |     -143.9 |      -71.7 |    437
  final | ... |   -0.417 |     -102.6 |       -2.7 |     55
   rebuffer cells removed: 564

Placed WNS was -0.64 ns, TNS -6.7 ns, 33 endpoints below zero: the accumulator's
weighted sums (-0.64 ns, a CSA of the six shifted copies and then a ripple-like add of
18 cells) and a lane's ``amp_h_7`` product (-0.44 ns). Removing the rebuffer cells cost
0.2 ns here, where in run 2 it gained 0.26 ns.

The east column floorplan change comes from a global-route trial on an earlier
database: with the columns flush against the core edges, the capture channel between
banks 6 and 7 opened only to the west, and 565 overflows sat at its mouth and over
the state macro (x 2,100 to 2,900 um, y 1,000 to 1,500 um; nets wr_data, macro_dout,
bist_corr_rdata and the state macro's data). The columns now stand 60 um off the edges.

A clock tree on this database (flow/cts.tcl, setup repair off) gave::

   tree slow setup wns_ns -1.251 tns_ns -34.805
   cts slow setup wns_ns -1.238 tns_ns -38.821
   cts slow hold wns_ns -0.015   cts fast hold wns_ns 0.002
   shift slow hold wns_ns 0.134  shift fast hold wns_ns 0.050

so the tree costs about 0.6 ns of setup, mostly the 1 ns spread between registers
behind clock gates and those on the ungated trunk. The macro clock pins lead their
channel registers by 0.48 to 0.84 ns at the slow corner.

=============================  ==========  ==========  ==========
figure                         run 1       run 2       run 3
=============================  ==========  ==========  ==========
cells at synthesis             79,474      78,593      80,619
WNS, func, slow, ideal clock   -2.24 ns    -1.70 ns    -0.64 ns
TNS                            -1,683 ns   -41 ns      -6.7 ns
endpoints below zero           2,457       168         33
core_rst_n recovery            -1.42 ns    met         met
cells after repair             102,188     106,353     108,246
=============================  ==========  ==========  ==========

Run 4: accumulator apart too
----------------------------

With the accumulator synthesized apart as well (83,233 cells at synthesis; die
2,952.48 x 1,844.64 um at 52%)::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0 | ... |   -1.398 |     -155.2 |      -68.6 |    353
  final | ... |   -0.589 |     -100.3 |       -3.8 |     51
   rebuffer cells removed: 1514

Placed WNS is -0.54 ns, TNS -23 ns, 169 endpoints below zero: the solver's
``rhs_exponent`` and ``rhs_top_max`` (-0.54 ns), the lanes' products ``hr`` and
``amp_h_7`` (-0.53 and -0.45 ns) and smaller misses in the other lane products, and
98 of the writer's ``chan_fill`` counters at -0.2 ns. The accumulator's weighted sums
no longer miss. This is 6.3% of the period, against the aim of 5% (-0.43 ns) for
placement; the lanes and the solver are still one ABC netlist with the scheduler.

=============================  ==========
figure                         run 4
=============================  ==========
cells at synthesis             83,233
cell area after scan           1,280,273 um2
WNS, func, slow, ideal clock   -0.54 ns
TNS                            -23.0 ns
endpoints below zero           169
cells after repair             110,742
=============================  ==========

Not checked in these runs: the bench on the netlist (gate simulation ran on an
earlier netlist, runs/bench_state.rst), and hold, which is repaired after the tree.
