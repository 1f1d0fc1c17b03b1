Supply analysis of the release layout: run 9
============================================

The release layout is run 9 (runs/backend_run9.rst), analysed at the slow corner
(1.08 V, 125 C). Every line below is copied from a tool's output:

* sign-off's power and static IR runs of ``make signoff SIGNOFF_ARGS=--record`` on a
  clean checkout of commit ea479c4 (``build/signoff/trk_engine/power``, ``ir``);
* ``make ir-final`` (flow/ir_final.tcl), the project's own solve of the same grid at
  the workload's power and at 1.25 times it;
* ``make check-current`` (check/current_density.py), the project's current-density
  check, which reads sign-off's solved currents (``ir/VDD.current.csv``,
  ``ir/VSS.current.csv``), scales them by 1.25 and compares every segment and via
  with the technology LEF's ``DCCURRENTDENSITY`` at 70%.

Workload and its activity
-------------------------

The activity is the bench's ``test=workload`` on the final netlist, simulated by
sign-off's activity step in Verilator without cell delays (so glitch power is left
out, as sign-off notes): 1 ms of simulated time, 137,160 ``core_clk`` cycles, 16
channels tracked at 318 iterations per ms. Its log::

   FIGURE iteration_cycles 369
   FIGURE iterations_per_ms 318
   link: 48256 beats, longest stall 237 cycles; samples checked 76425; AHB errors answered 0
   BENCH PASS
   SIGNOFF clock core_clk 8.510000 137160

Sign-off's power run gave 73.54 mW (``power_mw=73.543`` in ``runs/signoff.csv``).
flow/ir_final.tcl reads the same activity with the slow-corner parasitics of the
views and gets 74.23 mW. For 1.25 times, it scales the switching activity until the
total is 1.25 times its own figure::

   power_mw_1.0 74.227
   leakage_mw 0.1440
   activity_factor_1.25 1.29795
   power_mw_1.25 92.782
   PASS power 92.782 mW at scale 1.25, target 92.784 mW within 0.5%

Static drop per rail
--------------------

The limits are 1.6% of 1.08 V at the workload's power and 2% at 1.25 times it, from
the taps to the worst cell.

Sign-off's IR run at the workload's power (``ir/VDD.log``, ``ir/VSS.log``)::

   VDD  Total power      : 7.35e-02 W
        Worstcase IR drop: 6.67e-03 V
        Percentage drop  : 0.62 %
   VSS  Total power      : 7.35e-02 W
        Worstcase IR drop: 7.26e-03 V
        Percentage drop  : 0.67 %

``make ir-final``::

   PASS VDD drop 0.625% at scale 1.0, limit 1.6%
   PASS VSS drop 0.680% at scale 1.0, limit 1.6%
   PASS VDD drop 0.778% at scale 1.25, limit 2.0%
   PASS VSS drop 0.826% at scale 1.25, limit 2.0%

Current density at 1.25 times
-----------------------------

``make check-current``: 1,458,418 segments and vias, none over 70% of its limit::

   current density: PASS 1458418 segments and vias at 1.25 times, 0 over, worst 62.4% of the limit on Metal1 (VDD), bar 70%

The worst of each layer, with its place in um (block coordinates):

=========  =====  =====================================  ===============  ======  ===============================
layer      rail   place                                  current, limit   share   what it is
=========  =====  =====================================  ===============  ======  ===============================
Metal1     VDD    (935.72, 1791.72)-(936.98, 1791.72)    0.2744 of 0.440  62.4%   cell rail, north strip, top row
Via1       VDD    (737.39, 1791.72)-(738.12, 1791.72)    0.1464 of 1.600  9.1%    rail via stack, 4 cuts
Via2       VDD    (738.12, 1791.72)                      0.1464 of 1.600  9.1%    rail via stack, 4 cuts
Via3       VDD    (738.12, 1791.72)                      0.1464 of 1.600  9.1%    rail via stack, 4 cuts
Metal4     VSS    (2247.57, 130.41)-(2247.57, 139.35)    0.9833 of 5.620  17.5%   macro supply pin, bank 4
Via4       VDD    (2219.47, 115.29)-(2218.15, 115.29)    0.4842 of 4.800  10.1%   macro grid via, bank 4, 12 cuts
Metal5     VSS    (2236.32, 69.93)-(2238.43, 69.93)      0.6599 of 2.400  27.5%   strap over bank 4, 1.20 um
TopVia1    VDD    (736.86, 1791.72)-(738.12, 1790.58)    0.1125 of 5.600  2.0%    top of a rail via stack, 4 cuts
TopMetal1  VSS    (2249.36, 1806.84)-(2249.36, 1811.88)  12.5375 of 210   6.0%    strap, 14 um, north edge
=========  =====  =====================================  ===============  ======  ===============================

Currents are in mA. The Metal1 rails carry the highest share: the current of a row
flows along its rails between the straps' via stacks, and the solver joins the cells'
rail pins into one shape, which concentrates it in the gaps between cells. The rail
via stacks have four cuts (stage 14_rail_vias); with eight, run 7's worst rail
piece was at 84.2% (runs/backend_run9.rst).

Not analysed
------------

* The drop inside the macros. Their current enters the grid at their supply pins.
* Dynamic drop. Only static analysis was run.
* Activity with cell delays (glitches), as above.
