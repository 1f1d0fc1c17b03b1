Workload power and grid sizing
==============================

The grid was sized on the last placed database of the flow with the workload's own
activity, in place of the 10% input activity of ir_estimate.rst.

Workload power
--------------

Sign-off's power and ir checks were run on that database with ``--only power,ir``.
The workload run on the gate netlist passed (369 cycles per iteration, 318 iterations
per ms), but both checks then stopped, since the database is not routed::

   ERROR power        0 of 1 items passed, 588 s
           error run: extraction found no routed net; see .../parasitics/slow_1p08V_125C.log

The power is therefore an estimate. We took the per-pin activity that the check had
written from its gate-level workload run (``activity/activity.tcl``, 322,000 pins) into
OpenROAD on the same database, with placement-estimated wire parasitics and ideal clocks
at the slow corner (``make ir-workload``, which runs flow/ir_estimate.tcl with that
file as ACTIVITY)::

   Sequential             1.80e-02   1.63e-03   2.95e-05   1.97e-02  49.1%
   Combinational          5.02e-03   1.12e-02   5.00e-05   1.62e-02  40.5%
   Clock                  1.08e-04   9.53e-04   1.06e-07   1.06e-03   2.6%
   Macro                  3.11e-03   0.00e+00   2.25e-05   3.13e-03   7.8%
   Total                  2.62e-02   1.37e-02   1.02e-04   4.01e-02 100.0%

The workload draws 40.1 mW, close to the specification's 45 mW and far below the
296 mW that 10% input activity gives on the same netlist (propagated through the lanes'
multipliers, that activity is several times what the lanes really do). The figure has
no clock tree, no routed wire capacitance and no timing repair, and it averages the
whole run, whose first 13% or so (table loads and the window fill) leaves the engine
idle. We expect the routed design to draw 50 to 60 mW.

Where the drop comes from
-------------------------

At 10% activity the drop was almost independent of y and rose from 10 mV in the macro
columns to 37 mV at the north and south edges of the centre, 734 um from the nearest
tap column. The lanes and the accumulator sit in the centre, between the tap columns
at W/4 and 3W/4, so most of the current crosses the die sideways. The ring's north and
south sides are on Metal5 and the TopMetal1 straps are vertical, so that current flows
on Metal5 alone, in the straps and the ring. Wider TopMetal1 straps only shorten the
vertical part of the path, and wider or denser Metal5 buys drop at the cost of signal
tracks.

The present grid also stacks a full-width via array from every rail to every
TopMetal1 strap. Each stack has a Metal2, Metal3 and Metal4 pad as wide as the strap
(10 um), so under every strap a vertical Metal2 or Metal4 track meets a pad at every
rail. That closes about a third of the vertical tracks on both layers.

Change
------

The TopMetal1 straps are widened from 10 to 14 um, the Metal5 straps narrowed from
2.0 to 1.2 um at the same pitch, and the rail stacks limited to 8 cuts
(``add_pdn_connect -max_columns 8``), which leaves a 3.1 um pad. The ring, taps, pitches
and the macro grid are unchanged, and the taps land where they did (tap_map.txt is the
same). At 1.25 times the workload a rail stack carries at most 0.12 mA against its
3.2 mA limit.

All figures below are from analyze_power_grid at 40.1 mW on the placed database with
the grid rebuilt by each variant of flow/pdn.tcl. Metal5 and TopMetal1 are given as the
share of the core area that the straps, rings and pads take.

==========================  ========  ========  ======  =========  ===================
grid                        VDD drop  VSS drop  Metal5  TopMetal1  rail stack pad (um)
==========================  ========  ========  ======  =========  ===================
present                     0.62%     0.67%     15.0%   33.6%      10
TopMetal1 14 um             0.54%     0.61%     15.7%   47.1%      14
Metal5 1.2 um               0.70%     0.79%     9.7%    33.6%      10
both                        0.62%     0.72%     10.4%   47.1%      14
both, 8-cut stacks (new)    0.76%     0.83%     7.9%    47.1%      3.1
both, 4-cut stacks          0.80%     0.87%     7.9%    47.1%      1.5
both, 12-cut stacks         0.72%     0.81%     7.9%    47.1%      4.7
TopMetal1 16 um, 8 cuts     0.74%     0.82%     7.9%    53.8%      3.1
==========================  ========  ========  ======  =========  ===================

The new grid holds the specification's 1.6% at the workload's power up to about 77 mW,
and 1.3% up to about 63 mW. The stack limit costs 0.14 points of drop and frees about
23 of every 100 vertical Metal2 and Metal4 tracks, and the Metal5 straps give back
5 points of Metal5. In 200 um windows at a 100 um step TopMetal1 now covers 39.0% to
52.9% (28.6% to 44.1% before), inside the kit's 25% to 70%. check_power_grid passes on
both nets, before placement and on the placed database.

At 10% activity (296 mW) the present grid dropped 4.73% on VDD and 5.23% on VSS.
Doubling the Metal5 straps to a 15.12 um pitch took VDD to 3.66%, 16 um TopMetal1
straps to 4.23%.

Current density
---------------

check/current_density.py reads analyze_power_grid's current per resistor, which is the
format of sign-off's ir/NET.current.csv, and matches each row to its wire, pad, pin or
via in the database for its width or cut count. At 1.25 times the 40.1 mW workload, on
the new grid:

==========  =====================================  ==============
layer       worst                                  share of limit
==========  =====================================  ==============
Metal1      0.074 mA in a cell's supply pin         28.4%
Metal5      0.35 mA, 1.2 um strap by an SRAM        14.4%
Metal4      0.57 mA, SRAM supply pin                10.1%
Via4        0.30 mA, 12 cuts at an SRAM pin         6.2%
Via1-Via3   0.12 mA, 8-cut rail stack               3.6%
TopMetal1   6.2 mA, 14 um strap at a south tap      3.0%
TopVia1     0.18 mA, 16 cuts                        0.8%
==========  =====================================  ==============

The cut limits are taken in mA per cut, as sign-off's notes read the kit's LEF. The LEF
standard's unit for a cut layer is mA per um2, and under that reading a 0.19 um cut of
Via1 to Via4 would hold only 0.0144 mA. The 12-cut Via4 arrays at the SRAM pins would
then be at 170% of their limit (at 110% with the present grid's 24 cuts), and the 8-cut
rail stacks at 100%. The kit's layout rules decide this, and they were not read here.
``make check-current-fails`` shows the check failing a file with one rail segment at
85% of its limit.

Not done
--------

* Sign-off's power and ir checks need the routed database, so the drop, the power and
  the currents above are estimates on a placed database with ideal clocks. The check
  must be repeated on sign-off's own ir output once the design is routed.
* analyze_power_grid hangs each SRAM's current on the Metal1 nodes nearest to it
  rather than on its Metal4 pins.
* The flow with the new grid ran through global placement and scan stitching. Its
  detailed placement stage, with the timing repair now in it, was stopped after 30
  minutes, so there is no placed database with the new grid, and routing with it was
  not tried. The figures above are for the new grid rebuilt on the old placement.
