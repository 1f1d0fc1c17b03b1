Integration notes
=================

``trk_engine`` is one flat hard block of 2,952.48 x 1,844.64 um with eleven SRAM
macros, three clocks, a power grid that ends in ten TopMetal1 taps, and signal pins on
Metal2 and Metal3 at its edges. It uses no layer above TopMetal1. These notes give
what the chip must provide and respect around it. What is seen at the ports and in
the registers is specified in :doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func, bist)
     - Period (shift)
     - Registers (run 4)
     - Mean insertion, slow / fast (run 4)
   * - ``core_clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns
     - 9,009
     - 2.917 / 1.268 ns
   * - ``fab_clk``
     - 20.0 ns (50 MHz)
     - 40 ns
     - 85
     - 0.852 / 0.363 ns
   * - ``smp_clk``
     - 15.273 ns (65.472 MHz)
     - 40 ns
     - 194
     - 2.048 / 0.884 ns

The three clocks are asynchronous to each other in ``func`` and ``bist``. Only the
AHB bridge crosses between ``fab_clk`` and ``core_clk``, through two-flop
synchronizers with held data, and the sample domain has no crossing at all. The chip
needs no phase relation between the clocks. The block's uncertainty is 255 ps for setup and 50 ps for hold on every
clock, and the jitter of the chip's clocks must fit within it.

In scan shift all three clock ports run at 25 MHz. The shift constraints time them as
three clocks with aligned edges, so they can come from one tester clock.

The insertion delays above are the registers' mean clock arrival from the block's
clock pins in sign-off's timing of run 4 (runs/signoff_run4.rst). The Liberty views
carry the insertion of their own run as the clock tree path of each clock pin.

Resets
------

Each domain has its own active-low reset. The chip's reset controller asserts it
asynchronously and releases it synchronously to the domain's own clock, as AMBA
requires of HRESETn. There is no reset synchronizer inside the block, so the release
is timed as a synchronous input, and the chip must meet the setup and hold that the
Liberty views give for each reset pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 3 ``fab_clk`` cycles (60 ns) and 8 ``core_clk`` cycles, whichever is longer
     - stops the engine, empties every window and the result FIFO, invalidates the
       tables and states, returns the registers to their reset values, and makes the
       AHB slave answer ERROR until the release has reached the fabric side
   * - ``fab_rst_n``
     - 3 ``fab_clk`` cycles (60 ns)
     - returns the AHB slave to idle and drops a request that the core has not yet
       taken, while the engine keeps running
   * - ``smp_rst_n``
     - 3 ``smp_clk`` cycles (46 ns)
     - clears the valid bit of both sample stages and keeps their data

The three fabric cycles of ``core_rst_n`` let the fabric side see the core reset
through its synchronizers, and drop a pending bridge request, while the core is still
held. The resets may overlap or come in any order. The cycle-by-cycle behaviour at
the ports is in :doc:`interface`.

Port budgets
------------

Every input is modelled as driven by ``sg13g2_buf_4`` (its ``X`` pin, the clock
ports included) and every output as loaded with 10 fF. External delays count from
the mean arrival of the clock at the block's registers, which is how sign-off times
port budgets. The Liberty views fold the insertion delay into their arcs, so the chip
times the ports against the block's clock pins with them. Every minimum delay is
0 ns, so an input need not be held past the mean clock arrival, and an output does
not change before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum external delay, in and out (func, bist)
   * - ``corr_valid``, ``corr_data``, ``corr_chan``, ``corr_pair``, ``corr_ready``
     - ``core_clk``
     - 3.4 ns
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``
     - ``core_clk``
     - 4.25 ns
   * - ``ahb_*``
     - ``fab_clk``
     - 9.0 ns
   * - ``smp_in_data``, ``smp_in_valid``, ``smp_out_data``, ``smp_out_valid``
     - ``smp_clk``
     - 6.1 ns
   * - ``core_rst_n``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 3.404 ns (40% of the period)
   * - ``fab_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - ``fab_clk``
     - 8.0 ns (40%)
   * - ``smp_rst_n``, ``scan_in[9]``, ``scan_out[9]``
     - ``smp_clk``
     - 6.109 ns (40%)

In ``shift`` every port keeps its interface's clock and has 16 ns, 40% of the 40 ns
shift period. The figures are those of constraints/func.sdc and constraints/shift.sdc
and of the specification's limits.

The two test controls are timed in one mode or none. ``scan_en`` is timed in
``shift`` only, as data from its port to every scan flop and clock gate, against
16 ns maximum and 0 ns minimum on ``core_clk``. In ``func`` and ``bist`` it is held
low by case analysis and not timed, so the chip must hold it low there. ``test_mode``
is static and timed in no mode. It is held low in ``func`` and ``bist`` and high in
``shift`` by case analysis, so the chip must set it before a scan test starts and
keep it until the test ends. The Liberty views are written in ``func`` and carry no
arc from either port.

Pins and supply taps
--------------------

Signal pins sit on Metal2 on the north and south edges and on Metal3 on the east and
west edges, three routing tracks apart. They are grouped by interface: sample bus in
with ``smp_clk`` on the west edge in the north strip, the correlation link at
mid-height and the sample bus out in the north strip on the east edge, AHB with
``fab_clk`` on the west half of the north edge and the result stream on its east
half, and test, ``core_clk`` and ``core_rst_n`` at the south centre. Both tables
below are written by flow/pin_map.py from the final database, the tap currents from
sign-off's IR run at the workload's power. Order counts from 1 along each edge, west
to east on the north and south edges and south to north on the east and west edges.

.. csv-table:: Pin order
   :file: generated/pin_order.csv
   :header-rows: 2

Each rail has five TopMetal1 taps, the block's only supply pins, where the chip's
core straps drop in: at x = W/4 and 3W/4 on the north and south edges and at
y = H/2 on the west edge. ``VSS`` sits half a TopMetal1 pair pitch east of ``VDD``
on the north and south edges, and on the inner side of the ring at the west edge.

.. csv-table:: Supply taps
   :file: generated/tap_map.csv
   :header-rows: 2

TopMetal2 over the block
------------------------

TopMetal2 belongs to the chip, and the block has none (``make check-tm2`` fails on
any TopMetal2 shape in the block's GDS). The chip's straps and rings on TopMetal2 over
the block must keep the kit's TM2.bR: 5 um between two TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um. The check
(check/tm2_spacing.py) can be run on the chip's GDS with ``--top`` naming the chip.

The taps fix where the straps land. On the north and south edges the ``VDD`` and
``VSS`` taps of a pair are 29.525 um apart, centre to centre (half the TopMetal1 pair
pitch of W/50, flow/pdn.tcl), so two parallel straps landing there may be up to
24.5 um wide each. On the west edge the taps lie on the two sides of the ring,
15 um wide with 3 um between them, and their centres are 18 um apart. Two straps
running side by side over both west taps for more than 50 um must then stay at
13 um wide or less, or approach the taps from different directions.

IR drop
-------

Static drops of the chip's grid and of the block's add, so the limit is shared. The
block's share is 2% of 1.08 V per rail at 1.25 times its peak-workload power, from its
taps to the worst cell, which is 1.6% (17.3 mV) at the workload's own power. The chip
must deliver each rail at the taps within its own share on top of that.

On release 1.3 (runs/release_1_3.rst), the workload drew 76.37 mW at the slow corner
in sign-off's power run. Sign-off's static IR run at that power measured a worst drop
of 6.96 mV (0.645%) on ``VDD`` and 7.14 mV (0.661%) on ``VSS``, both beside the
trunk repeater ``clock_trunk_core_clk_spine_2``. The project's own solve of the same
layout (``make ir-final``, flow/ir_final.tcl, with the workload's activity scaled
until the total power is 1.25 times as high) gives 0.652% and 0.669% at the
workload's power, and 0.800% on ``VDD`` and 0.831% on ``VSS`` at 1.25 times it
(96.39 mW), against the 2% bound. The tap map above, from sign-off's IR run of
release 1.3, gives each tap's share of the current. At 1.25 times the power the worst
current density is 65.1% of the LEF limit, on a Metal1 ``VSS`` rail
(``make check-current``). The figures of releases 1.2 and 1.1 are in
runs/release_1_2.rst and runs/release_1_1.rst; release 1.0's, with the tools' lines
and the worst place on each layer, in runs/supply_run9.rst.

Scan
----

Full scan uses ten chains, one clock each and no lockup latches. Chains are stitched
after global placement by flow/scan_stitch.py, which splits each domain's flops into
wedges around the domain's first ``scan_in`` pin and walks each wedge outwards and
back in 30 um bands. Each chain ends on a flop with a reset, so ``scan_out`` is known
once the domain's reset has acted. The lengths below are those of run 4 (``scan_chains.txt`` in its build
folder), where every chain was shifted through on the final netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (run 4)
   * - 0 to 7
     - ``core_clk``
     - 1,126 flops each, chain 4 1,127
   * - 8
     - ``fab_clk``
     - 85
   * - 9
     - ``smp_clk``
     - 194

Shift runs at 25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1, so a load of the
longest chain takes 1,127 cycles (45.1 us). ``scan_en`` also opens every clock gate,
and ``test_mode`` holds every macro disabled, so scan cannot write a macro. Capture
runs at speed in ``func`` with ``scan_en`` = 0. The macros are covered by the memory
BIST, not by scan.

Memory BIST over AHB
--------------------

The BIST runs a March C- over all eleven macros at once through their BIST ports, at
``core_clk``. The registers are in :doc:`interface`. A run is started and read as
follows:

1. Write 0 to ``CTRL`` (0x004) and poll ``STATUS`` (0x008) until ``BUSY`` (bit 0)
   is clear. A BIST start while the engine runs gets ERROR.
2. Write 2 to ``CTRL`` (``BIST_START``).
3. Poll ``STATUS`` until ``BIST_DONE`` (bit 2) is set. The run takes 5,130
   ``core_clk`` cycles (43.7 us) once the link's write staging is empty, as counted
   from the sequence of rtl/mem_bist.sv.
4. Read ``BIST_FAIL`` (``STATUS`` bit 3) and ``BIST_MAP`` (0x040), which names the
   failing macros.
5. Reload the shape table and every channel's state, then set ``CTRL.RUN``. The run
   leaves the tables, states and windows invalid, and the correlator refills the
   windows.

Register reads other than the table and state windows are answered during the run.
The gate-level simulation of this sequence passes on run 9's final netlist, with
every macro's March run logged (``make bist-final``, runs/backend_run9.rst; the method is in runs/bist_final_netlist.rst).

Hand-off views
--------------

``make views`` writes the views into ``build/trk_engine/views/`` from the final
database, and ``make gds`` the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``build/trk_engine/final.gds``
     - chip assembly, DRC and LVS
   * - abstract
     - ``trk_engine.lef``
     - chip floorplan and routing. Metal1 to TopMetal1 are blocked over the whole
       outline, and the ten TopMetal1 taps are the ``VDD`` and ``VSS`` pins. Every
       signal pin carries its antenna areas (below)
   * - timing model, slow
     - ``trk_engine_slow.lib``
     - chip timing in ``func`` at 1.08 V and 125 C, setup and hold
   * - timing model, fast
     - ``trk_engine_fast.lib``
     - chip timing in ``func`` at 1.32 V and -40 C, hold
   * - netlist
     - ``trk_engine.v``
     - simulation and flat timing, without physical-only cells such as fill and
       antenna cells
   * - netlist with supplies
     - ``trk_engine_pg.v``
     - LVS and power-aware checks, every cell and the supply connections
   * - parasitics
     - ``trk_engine_slow.spef``, ``trk_engine_fast.spef``
     - flat timing with the netlist, at the matching corner
   * - constraints
     - ``trk_engine_func.sdc``, ``trk_engine_shift.sdc``, ``trk_engine_bist.sdc``
     - flat timing of each mode, each file complete by itself

Each timing model is written in an OpenROAD session that has only its own corner
loaded, from the functional constraints without the driving cell. There is no
typical-corner view. The models hold only ``func`` arcs, so ``shift`` and ``bist``
must be timed flat, with the netlist, the parasitics of the corner and the mode's
constraints. The parasitics are the kit's nominal extraction scaled by 1.12 (slow)
and 0.88 (fast) on resistance and capacitance (``rc_scale`` in flow/kit.tcl), the
spread that sign-off takes for the kit's rules.

Antenna areas of the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's abstract writer gives a block's pins no antenna areas, so a chip router
would see no gate behind them and would leave the gates inside the block unprotected
from the chip's wires. flow/lef_antenna.py adds to each signal pin of the LEF, from
the final database:

* ``ANTENNAGATEAREA`` (model ``OXIDE1``): the gate area of the cell inputs on the
  pin's net. On run 9 each read input drives one buffer or hold delay cell, and 32 of
  them also an antenna cell. The ten inputs that the block reads nowhere
  (``ahb_haddr[1:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_htrans[0]``) have
  no gate area.
* ``ANTENNADIFFAREA``: the diffusion on the net, that is the output driver of each
  output pin and any antenna cell.
* ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per layer: the block's
  own wire and via cuts on the net, which the chip's wire on the same layers adds to.

The areas are in square microns and count every layer of each cell's own LEF
statement. ``make views`` reads the annotated view back as a library and fails
unless every pin carries the areas that the database gives. The chip's antenna repair
should treat the pins as gates of these areas. The block itself is free of antenna
violations at sign-off (the ``antenna`` item and the kit's antenna deck in ``drc``).

Estimates
---------

The kit has slow, typical and fast models of all three macros, so no figure here
rests on a typical-only model. These rest on an abstract and are estimates:

* Timing through the block's Liberty views, which are abstracts of the flat timing.
* Fast-corner timing at the macro pins, because the macros' fast models are
  characterised at -55 C and the cells' at -40 C.
* The drop inside the macros, which is not analysed. Their current enters the grid
  at their supply pins, and the flow's own estimate (flow/ir_estimate.tcl) places it
  on the nearest Metal1 nodes instead (runs/power_grid.rst).
* DRC and LVS inside the macros. Run 4's checks treat the macros as black boxes, and
  the density rules were not run (runs/signoff_run4.rst).
