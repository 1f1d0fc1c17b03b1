Tracking engine specification
=============================

``trk_engine`` refits the sixteen channels of an indoor GNSS receiver, one
channel-iteration at a time. For each channel it keeps a sliding window of the
last 64 one-millisecond epochs of complex correlations at eight code taps
(a prompt tap and seven offsets). An iteration regenerates the model
correlation of all 512 stored values from the channel's state, accumulates the
Gauss-Newton normal equations, solves them for a step in code delay, carrier
phase, frequency, frequency rate and amplitude, limits the step, and writes
the new state back. The fitted state also leaves on the result stream to the
navigation processor.

The block is one flat level in IHP SG13G2, clocked at 117.5 MHz, with eleven
SRAM macros. :doc:`interface` gives the ports and registers and
:doc:`arithmetic` the number formats. This page gives the structure, the
budgets and the physical plan.

Data flow
---------

.. code-block:: text

   correlator --corr_--> corr_writer --> corr_store (8 banks) --taps--> replica_lane x2
                                                                            |  products
   AHB --ahb_slave--ahb_bridge--> reg_file        state_store <--> iter_sched --> normal_acc
                                     |                                 |            | 13 sums
                                  mem_bist (all 11 macros)          phase_gen    chol_solver
                                                                       |            |
                                                         result_out <--+------------+
                                                             |
                                                        --res_--> navigation processor

   RF front end --smp_in_--> sample_stage (west) --> sample_stage (east) --smp_out_--> acquisition

The correlator writes each epoch as four beats, one tap pair each, into the
correlation store. The store is banked by tap pair and by channel half: bank
(h, p) holds pair p of channels 8h to 8h+7, 64 epochs each, at address
``{chan[2:0], slot}``. With two lanes, one bank word feeds both lanes in one
cycle (lane 0 the even tap, lane 1 the odd one), and during a lane phase bank
p of the iterated half is read in cycles 4u+p. The other three cycles of
every bank, and all cycles of the other half's banks, are free for link
writes, so a link write that meets the lane read of its bank waits one cycle,
and the link otherwise runs at one beat a cycle while the engine reads.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``corr_writer``
     - core
     - link receiver (skid buffer), per-channel window bookkeeping, write
       staging
   * - ``corr_store``
     - core
     - eight 512x64 banks, read capture, read/write arbitration, tap feeder
   * - ``iter_sched``
     - core
     - round-robin pick, sequencing of one iteration
   * - ``phase_gen``
     - core
     - state advance, per-epoch phase, code offset, cosine and sine
   * - ``replica_lane`` x2
     - core
     - shape read (own 256x32 table), interpolation, derotation, residual,
       Jacobian row, products
   * - ``normal_acc``
     - core
     - thirteen 48-bit sums, the carrier group weighted once per epoch
   * - ``chol_solver``
     - core
     - scaled LDL^T solve, pivot floor, step limit, convergence, new state
   * - ``state_store``
     - core
     - 64x64 state macro, four words per channel
   * - ``result_out``
     - core
     - result FIFO of four records, ``res_`` stream
   * - ``reg_file``
     - core
     - registers, table and state windows
   * - ``ahb_slave``, ``ahb_bridge``
     - fab, fab/core
     - AHB-Lite front end and a four-phase bridge with held data
   * - ``mem_bist``
     - core
     - March C- of all eleven macros through their BIST ports
   * - ``sample_stage`` x2
     - smp
     - the two pass-through stages of the sample bus
   * - ``sram_sp``, ``clock_gate``, ``sync_2ff``
     -
     - wrappers of the SRAM macros, the clock gate cell and the synchronizer

Iteration budget
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - state read (words 2, 1, 0) and advance
     - about 11
   * - lane phase, 512 taps over 2 lanes, with the feeder and lane latency
     - about 270
   * - lane drain and epoch weighting
     - about 8
   * - solve, step limit, convergence
     - 75
   * - state write-back and record
     - 3
   * - total, against the bound of 400
     - 369, measured by the bench's workload run

The steps follow the sequence of rtl/iter_sched.sv, and the total is the
bench's measurement (runs/bench_state.rst). The bound of 400 cycles gives
117,500 / 400 = 293.75 iterations per millisecond, just over the required 290,
and the 369 cycles leave 31 cycles (8%) of it unused. Iterations run back to
back, so the bench measures 318 iterations per millisecond (117,500 core
cycles), about 20 per channel.

The lane phase takes 512 / ``LANES`` cycles, so the lane count is the main
size lever. One lane would double the lane phase to 512 cycles and break the
bound by itself. Three would cut it to 171 cycles, but need a third lane and a
feeder that deals three taps a cycle, where the present one deals one tap pair.
The block is built with two lanes, the only count that meets the bound with
this feeder.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 8.51 ns
     - engine, stores, result stream, registers, BIST
   * - ``fab_clk``
     - 20.0 ns
     - AHB slave and the fabric side of the bridge
   * - ``smp_clk``
     - 15.273 ns
     - the two sample stages

The clocks are asynchronous to each other. Only the AHB bridge crosses
between core and fab, and the sample domain has no crossing. Each domain has its
own reset, released synchronously by the chip, and the block has no reset
synchronizer. Reset behaviour and minimum lengths are in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - Clocks
   * - ``func``
     - operation and at-speed capture
     - as above
   * - ``shift``
     - scan shift, ``scan_en`` = 1, ``test_mode`` = 1
     - all three at 40 ns
   * - ``bist``
     - memory BIST at the core clock, keyed on ``bist_active``
     - as in ``func``

Setup uncertainty is 255 ps and hold uncertainty 50 ps on every clock in
every mode. Timing is signed off at the slow corner (1.08 V, 125 C) and the
fast corner (1.32 V, -40 C) with 5% on-chip variation.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - correlation banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34
   * - shape table, one per lane
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
     - 416.64 x 118.78
   * - channel state
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36

The macros cover 1.350 mm2. Each sits behind ``sram_sp``, whose one clock
gate drives both ``A_CLK`` and ``A_BIST_CLK``, since the Liberty times only
``A_CLK``. ``A_BIST_EN`` comes from a register inside the wrapper. The 512x64
macro's slow-corner clock-to-output is 6.45 ns, so its output goes straight
into a capture register. Its input hold times are large (1.05 ns on data and
mask, 0.85 ns on address), so the macro clock pins are taken about 0.8 ns
ahead of their channel registers on an early branch of the tree, which also
gives the read capture that much more time.

Floorplan
---------

Starting utilization counts the standard cells after scan replacement (area
``S``), before the clock tree and repair, and the macros (1.350 mm2) against the
core. At 52% the core is ``(S + 1.350) / 0.52`` mm2, with the long side
east-west at 1.6:1.

The planned size is 95,000 cells, the count that synthesis gives with two
lanes. The first estimate of 32,000 cells, which would have given an ``S`` of
about 0.65 mm2 and a core of 3.85 mm2, was corrected at trial synthesis with two
lanes, the only lane count that meets the iteration bound. The lane products, the accumulator's weighted sums and the
solver hold far more arithmetic than that estimate allowed for. The
specification's ``cells`` limit is twice the plan, 190,000.

The outline was frozen at RTL freeze from the netlist of that time, 83,233
cells (runs/place_synthesis_units.rst) with an ``S`` of 1.280 mm2 (run 4's
``floorplan.txt``):

=============================  =====================================
die                            2,952.48 x 1,844.64 um (5.446 mm2), aspect 1.6006
core                           (40.32, 41.58) to (2,912.16, 1,803.06) um,
                               2,871.84 x 1,761.48 um (5.059 mm2)
die edge to core edge          40.32 um east and west, 41.58 um north and south
starting utilization           52.0% (1.280 mm2 of cells after scan
                               replacement and 1.350 mm2 of macros)
=============================  =====================================

The flow builds the die at this outline whatever the netlist (``core_width``
and ``core_height`` in flow/floorplan.toml). The specification's limits hold it
as a ``die_area_um2`` goal of 5,446,200 to 5,446,330 um2 beside the aspect of
1.59 to 1.61, and signoff/trk_engine.toml holds its width and height.

Since the outline no longer moves with the netlist, synthesis is set for
timing and power rather than for area. Its only area bound is the project's
55% starting utilization on the frozen outline (the floorplan check), which
allows an ``S`` of up to 0.55 x 5.059 - 1.350 = 1.432 mm2. The current RTL
gives 94,168 cells (runs/place_top_bit.rst) and 1.349 mm2, 53.35% (run 5's
``floorplan.txt``), so the
netlist can grow by about 6%, to about 100,000 cells at run 5's average of
14.3 um2 a cell, before it meets the bound.

.. code-block:: text

   +----------------------------------------------------------------------+
   | smp west | AHB, bridge, registers, BIST, result FIFO      | smp east |  north strip
   +----------+---------------+----------------+---------------+----------+
   |  bank h0p3 (R0, pins dn) |                | bank h1p3 (R0, pins dn)  |
   |      capture channel     |   phase_gen,   |     capture channel      |
   |  bank h0p2 (MX, pins up) |  iter_sched,   | bank h1p2 (MX, pins up)  |
   |                          |   chol_solver  |                          |
   |        shape lane 0 -->  | lane 0 | lane 1| <-- shape lane 1, state  |  corr_ link
   |                          |  normal_acc    |                          |  (east)
   |  bank h0p1 (R0, pins dn) |                | bank h1p1 (R0, pins dn)  |
   |      capture channel     |                |     capture channel      |
   |  bank h0p0 (MX, pins up) |                | bank h1p0 (MX, pins up)  |
   +----------------------------------------------------------------------+
                          test, core_clk (south centre)

* The north strip, about 170 um tall and free of macros, holds the AHB
  slave, bridge, register file, BIST sequencer and result FIFO under their
  north pins. The sample bus runs along it from the west pins to the east
  pins, so it never crosses the SRAM field, whose macros block Metal1 to
  Metal4. Each sample stage sits in a pocket of about 120 x 170 um at its
  edge, room for 97 scan flops and their clock buffers at 60% density.
* Below the strip, the west column holds half 0's four banks and the east
  column half 1's. Each column is two facing pairs, an MX macro with its pins
  up and an R0 macro with its pins down on either side of a 100 um capture
  channel, one pair at the south edge and one under the north strip. A
  channel holds the capture registers, read muxes, write staging, BIST
  compare and hold buffers of its two macros. Each column stands 60 um off
  its core edge, so that every capture channel opens at both ends. With the
  columns flush against the edges, the east column's channels opened only
  towards the centre, and global routing overflowed at their mouths.
* Between the pairs of each column sits one lane's shape macro, on the side
  facing the centre. The east one also has the state macro, and the link
  receiver at the east edge.
* The centre is the die width less two columns of 784.48 um, their halos and
  edge channels (1,142.9 um at the frozen die, run 4's ``floorplan.txt``). It
  holds the engine, with lane 0 on its west half and lane 1 on its east half,
  level with their shape macros, the accumulator between them, and the phase
  generator, scheduler and solver above. The test pins and ``core_clk`` enter
  at the south centre.
* Macros are placed only in R0 or MX, since their supply pins run upright on
  Metal4 and are crossed by Metal5 straps. Halos are at least 20 um, and soft
  blockages keep the placer from crowding the channel mouths.

The sample bus enters on the west edge in the north strip and leaves on the
east edge in the north strip. The correlation link is at mid-height on the
east edge, AHB on the west half of the north edge and the result stream on its
east half, and test, core clock and core reset at the south centre. The pin
order and the tap map are tables in :doc:`integration`.

Power grid
----------

``VDD`` and ``VSS`` (the SRAMs' ``VDDARRAY`` joins ``VDD``) use Metal1
followpins, horizontal Metal5 straps that also cross every macro's Metal4
supply pins, vertical TopMetal1 straps, and a ring on TopMetal1 and Metal5
that spreads the tap current along the edges. TopMetal2 is the chip's and is
not used. Each rail enters at five TopMetal1 taps where the chip's core
straps drop in: at x = W/4 and 3W/4 on the north and south edges and at
y = H/2 on the west edge. These tap shapes are the only supply pins.

The drop limit is 2% of 1.08 V per rail at 1.25 times the peak workload's
power. Static drop is linear in current, so at the workload's own power the
limit is 1.6%, 17.3 mV. Current density in every strap and via is held to 70%
of the technology LEF's limit at 1.25 times the power, that is 56% at the
workload's power. The widths follow from where the current flows. The lanes
and the accumulator sit in the centre, between the tap columns at W/4 and
3W/4, so most of the current crosses the die sideways on the Metal5 straps and
the ring (runs/power_grid.rst). The grid is therefore sized as follows
(flow/pdn.tcl):

===========================  ===============================================
TopMetal1 straps             14 um wide at a pair pitch of W/50 (59.05 um),
                             ``VSS`` half a pitch from ``VDD``. W/2 is 25
                             pitches, so a ``VDD`` strap lies on each
                             quarter point. They carry no signals and cover
                             47.1% of TopMetal1 (39.0% to 52.9% in 200 um
                             windows, inside the kit's 25% to 70%).
Metal5 straps                1.2 um wide at a 30.24 um pitch (eight cell
                             rows), midway between two rails so that they
                             leave the rails' via stacks free, 7.9% of
                             Metal5, so that Metal5 stays a routing layer
ring                         15 um on TopMetal1 and on Metal5, 3 um apart
Metal1 followpins            0.44 um
rail via stacks              eight cuts each from the grid stage, which frees
                             about 23 of every 100 vertical Metal2 and Metal4
                             tracks under the straps for 0.14 points of drop,
                             then four cuts on the routed database
                             (flow/rail_vias.py, see below)
===========================  ===============================================

On the placed design at the workload's estimated 40.1 mW, this grid dropped
0.76% on ``VDD`` and 0.83% on ``VSS`` and held the 1.6% limit up to about
77 mW (runs/power_grid.rst). That estimate solves the grid at the signal wires'
layer resistances, about 1.8 times the kit's sheet values for the grid, so it errs
high.

The rails' eight-cut stacks draw current from strap to strap along the Metal1
rails. The IR solver joins each cell's supply pin shapes, so a rail under a row of
wide cells acts as a bus between two stacks, and the short gaps between cells carry
that current. On run 7 this put Metal1 rail pieces in the north strip's top rows at
84% of the limit at 1.25 times the power, although the cells there draw little.
The stacks need to carry only their own rail's load, about 9 uA each, so the flow
cuts them to four cuts on the routed database (flow/rail_vias.py). Two cuts would
break Metal3's minimum area. On run 9, the release layout, sign-off measured
0.62% on ``VDD`` and 0.67% on ``VSS`` at the workload's power, and the worst current
density at 1.25 times is 62.4%, on the same rail, with every strap and via under 28%
(runs/backend_run9.rst).

Clock tree and scan
-------------------

There is one tree per clock, with leaves within the Liberty fanout limit of
8. The macro clock pins hang on an early branch, as above. The sample tree
spans both edge pockets and is balanced across them. Clock gates are
explicit in the RTL, one per unit enable, and ``scan_en`` drives their test
enable. Full scan uses chains by clock domain, with no lockup latches: eight
on ``core_clk``, one on ``fab_clk`` and one on ``smp_clk``, stitched by
location after global placement. No chain ends on a synchronizer's first
stage, and every chain ends on a flop with a reset, so that ``scan_out`` is
known once the domain's reset has acted.

Clock tree plan
~~~~~~~~~~~~~~~

The trees are planned rather than left to the tree builder (flow/cts.tcl, with the
procedures in flow/clock_tree.tcl and the settings in flow/clock_tree.toml). Each clock
has a trunk of ``sg13g2_buf_16`` repeaters from a root buffer at its port to the
centre of its registers and on to one tap for each register region, branch buffers of
equal depth below the taps, and a head above every group of at most 48 registers. A
head is a clock gate or, for registers without one, an ``sg13g2_buf_1``. The tree
builder makes only the leaf trees below the heads, where every sink is a register
clock pin. Every register therefore sits the same number of stages below its port,
ten for ``core_clk`` before the balance buffers.

=====================  ==================================================  =======
level                  ``core_clk``                                        stages
=====================  ==================================================  =======
root                   at the pin, south centre                            1
spine                  to the centre of the registers, 800 um segments     2
trunk branch           to the centroid of each region's heads              2
branch levels          eight loads a buffer, same depth in every region    2
head                   clock gate (or clone) or head buffer                1
leaf tree              root buffer and leaf buffers of eight registers     2
=====================  ==================================================  =======

The regions are the west and east bank columns, the north strip and the engine in
the centre, found from the macros' places. ``fab_clk`` has one region in the north
strip, and ``smp_clk`` one in each pocket, which makes its trunk an H across the strip.

Repeater spacing. An ``sg13g2_buf_16`` at the slow corner has an unloaded delay of
0.127 ns at a 97 ps input slew, 0.273 ns per pF of load and 15.9 fF of input. The
flow's wire model at that corner (1.12 times the kit's figures, flow/kit.tcl) gives
Metal4 0.707 ohm and 0.186 fF per um, Metal5 0.766 ohm and 0.096 fF, and Metal2
2.84 ohm and 0.189 fF. A segment of length L into the next repeater takes
0.127 + 0.273 (cL + 0.0159) + rL (cL/2 + 0.0159) ns, with r in kohm and c in pF per um.
On Metal4 this is 0.138 ns for 100 um, 0.223 ns for 800 um and 0.259 ns for 1,000 um,
so per millimetre it falls from 1.38 ns to 0.28 ns and 0.26 ns. The delay per length
is least near 1.4 mm, since the repeater's own delay dominates on these layers. The
wire's own Elmore delay, rcL²/2, grows as the square, 42 ps at 800 um and 95 ps at
1,200 um, and with it the far-end slew: about 0.13 ns at 800 um and 0.24 ns at
1,200 um. We space the trunk at 800 um, which keeps its slew near 0.13 ns at the slow
corner and costs 0.02 ns a millimetre over the least delay. The earlier tree repeated
every 100 um and paid about 1.1 ns for each 800 um of trunk.

Trunk layers and rule. The plan holds only on the upper layers. On Metal2 the same
800 um segment adds about 0.2 ns, and on run 10's first global route, with the clock
nets left free on Metal2 to Metal5, the router laid most of the trunk and branch
wires on Metal2 and Metal3 and the registers spread from 2.31 to 3.98 ns. Global
routing therefore keeps every clock net above the leaves on Metal4 and Metal5
(``set_routing_layers -clock``), which took the same tree to 1.73 to 2.31 ns before
any balance. The trunk and branch nets also get the rule ``clock_trunk``, 0.40 um wide
at 0.42 um spacing on those layers (twice the minimum), which halves their coupling to
neighbours. The width would halve their resistance too, but the extraction does not
see it: its rules (the kit's, which sign-off also reads) hold one width a layer, so a
wire under the rule is read at its layer's resistance per length, the figure that the
repeater spacing above is derived with. The global routes' estimate does halve it, and
on run 10's trial e it put the east branches 0.17 ns earlier than the extraction of
the same routes in detail did; global routing therefore estimates every wire with the
rule lifted (flow/route_global.tcl), which brought the arrivals within 0.07 ns of the
extraction's.

Gate groups. ``sg13g2_slgcp_1``, the only scan clock gate, drives 4.35 ns per pF, so it
must drive nothing but the root buffer of its leaf tree beside it. A gate serves at
most 48 registers (six leaf buffers of eight) within 250 um of bounding-box
half-perimeter. The root buffer (``sg13g2_buf_8``, 0.548 ns per pF) then drives about
500 um of wire and six leaves, some 140 fF, in about 0.20 ns, and every group has the
same two leaf stages. A gate whose registers lie further apart is cloned, with the same
enable and test enable, one clone for each part of a bisection of its registers by
place, and every gate stands at the centroid of its registers. In run 9 the lanes'
gates each served about 1,040 registers spread over 1.4 mm, and the solver's 1,407,
which the tree builder reached through deep trees of their own. On run 10's placement
``core_clk``'s 41 register gates and 918 registers without a gate become 700 heads,
and the three clocks together get 592 gate clones and 76 head buffers.

Branch depth. Every branch buffer drives at most eight loads, so a region of up to
8^(k+1) heads needs k branch levels. The engine has the most heads (388), which needs
two, and all regions of a clock get the same depth so that every head is the same
number of stages from the port.

Macro leads. Each column has a macro tap on the trunk, one segment short of its
register tap, so the macro clock pins are taken off the trunk by construction, ahead of
the last trunk segment, the two branch levels, the head and the leaf tree of the
registers. A macro's gate stands beside its clock pins and drives them through an
``sg13g2_buf_8``, so that the gate's weak output drives no long wire. The lead is then
about 0.2 + 2 x 0.2 + 0.22 + 0.35 ns less the macro gate and its buffer (about
0.45 ns), that is 0.7 to 0.8 ns, inside the 0.6 to 1.0 ns range without any search.
Run 10 measured 0.600 to 0.717 ns on its global routes (trial f, runs/clock_tree_plan.rst).

Expected insertion. Port and root take about 0.15 ns, the four trunk segments about
0.2 ns each, the branch levels 0.2 ns each, the gate 0.22 ns and the leaf tree about
0.35 ns, about 2.1 ns at the slow corner in all, against run 9's mean of 3.27 ns over
19 to 25 stages. Run 10 measured a mean of 2.21 ns on the placement estimate and
2.06 ns on its global routes (trial f). The residual spread comes from groups of different size
and span, a few tenths of a nanosecond, and the balance delays the early groups
towards the latest one.

Balance. After the tree stage, and again on the global routes, every gate group and
then every leaf net whose earliest register is more than the skew bound less a margin
ahead of the latest register gets an ``sg13g2_buf_2`` in front, as long as its own
latest register stays within the late bound, in rounds until none is left
(flow/clock_tree.tcl, settings in flow/clock_tree.toml). A branch that needs less than
one buffer's least delay, about 0.06 ns, is left as it is, so the spread after the
balance can reach the bound less the margin plus 0.06 ns. With a margin of 0.05 ns that
is 0.41 ns, and trial f ended at 0.408 ns on its global routes. The margin is 0.10 ns,
which leaves the spread at 0.36 ns at most on the global routes and 0.04 ns for the
change to the extraction.

Macro leads by balance. A column's macro tap drives up to five macro gates over one
long net, and on run 10's trial h the furthest gate (bank 2's) got its clock 0.20 ns
after the nearest, which left bank 2's lead at 0.575 ns on the global routes. A macro
whose lead is under the least lead plus 0.05 ns therefore gets the leaf nets of its
channel registers delayed by the same balance buffers, each only where its latest
register stays at least two steps (0.12 ns) below the clock's latest register, so
that the spread does not grow.

Balance on the extraction. Both balances run at the tree stage on the placement
estimate, on the global routes, and once more in the setup ECO on the extraction of
the detailed routes, which is what the clock check reads.

Skew and insertion budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock check (flow/clock_report.tcl, ``make check-clock``) measures for each
clock the spread of the registers' late clock arrival, the macro clock pins
left out, and each macro's lead over its own channel registers. Its bounds are
set in flow/clock_limits.toml. The budgets below give those bounds at the slow
corner. Figures from sign-off's timing of run 4 are from func mode unless
another mode is named.

``core_clk`` register spread, at most 0.40 ns. Four things bound it.

* Macro lead. Each macro's clock pin leads its channel registers by 0.6 to
  1.0 ns. The lower end, with the launching register's clock-to-output, covers
  the macros' input hold of 0.85 to 1.05 ns, and the upper end keeps the write
  setup and the read capture. With the lead centred on 0.8 ns, every channel
  register must lie within 0.2 ns of its channel's mean, so the registers may
  spread over 0.4 ns at most. This is the bound.
* Port budgets. Sign-off holds every port register within 0.5 ns of the
  registers' mean arrival, since the port budgets count from it. A spread
  centred on the mean may then reach 1.0 ns. On run 4 the 0.884 ns spread put
  the writer's ``wr_half`` register 0.454 ns from the mean.
* Setup. A path pays the skew between its two registers and the 5% derate on
  both clock paths below their last shared buffer. On run 4's worst path
  (-2.11 ns at the slow corner) the launch clock arrived at 3.538 ns and the
  capture clock at 2.883 ns. Less 0.045 ns of common-path credit, that cost
  0.61 ns, of which 0.335 ns was skew and 0.275 ns derate. Placement keeps only
  0.15 ns of setup for the tree and the extracted wires together
  (flow/place_detail.tcl), which such a path spends on the derate alone. Any
  skew on paths between branches is therefore made up by repair after the
  tree, and the setup budget asks for as little skew as the other bounds
  allow.
* Hold. The shortest paths are the scan links from ``Q`` to ``SCD``. At the
  fast corner a link has 0.165 ns of clock-to-output against a 0.102 ns hold
  time and 0.05 ns of uncertainty, so 0.014 ns of margin (sign-off, shift mode,
  fast corner). Any link whose capture clock is later than its launch clock by
  more than that, derate included, needs a delay cell. The derate between two
  branches is already about 0.1 ns at the fast corner, so no bound on the
  spread avoids these cells. The hold buffers (1,523 after run 4's tree,
  runs/backend_first.rst, and 1,134 after run 5's, runs/backend_run5.rst)
  follow the number of links and short paths between branches more than the
  spread.

After the tree, flow/cts.tcl delays each early branch towards the latest register: a
gated group (then a single leaf net) whose earliest register is more than the bound
less 0.05 ns ahead of the latest gets a buffer in front of its gate (or its leaf
driver), while its own latest register stays within the bound. The buffers that mend
clock slew at single sinks hang, where they can, on the net above the sinks' leaf
driver, so that those sinks keep their neighbours' stage count. Both steps run again
after the first global route on the routes' parasitics (flow/route_global.tcl). Run 9,
the release layout, kept the tree builder's tree with these patches, 0.740 ns after
its ECO, and still met setup and hold at sign-off in every mode and corner
(runs/backend_run9.rst). The planned tree of run 10 spreads 0.408 ns on its global
routes (runs/clock_tree_plan.rst).

``core_clk`` insertion. The chip does not limit the insertion delay, because
the port budgets count from the registers' mean arrival and the Liberty views
carry it. Inside the block it costs setup through the derate, about 0.1 ns for
each nanosecond of clock path that two registers do not share. The tree should
therefore be no deeper than the lead needs, the latest macro pin plus the
0.8 ns lead. On run 4 the macro pins arrived at 2.19 to 2.72 ns, so the
registers need about 3.5 ns at the slow corner, against the 2.76 to 3.64 ns
they had. The planned tree takes the macro clock pins off its trunk at 1.30 to
1.42 ns and the registers at a mean of 2.06 ns (run 10, trial f, global routes).

``smp_clk`` register spread, at most 0.20 ns. The sample bus passes the block
through two stages, and each of its three paths has its own budget. The
external delays of 6.1 ns on each side count from the mean arrival of
``smp_clk`` at the 194 registers. A west-stage register that is late on the
mean loses input hold, an east-stage register that is early loses output hold,
and a late east stage against an early west stage loses hold between the
stages. Run 4 left these margins (sign-off, setup at the slow corner, hold at
the fast corner):

=====================================  ============  ============
path                                   setup slack   hold slack
=====================================  ============  ============
``smp_in_*`` to the west stage          6.67 ns      0.078 ns
west stage to east stage               10.90 ns      0.784 ns
east stage to ``smp_out_*``             2.79 ns      0.740 ns
=====================================  ============  ============

The stage-to-stage path, with a whole period for about 2.7 mm of wire along
the north strip, would tolerate 0.78 ns, and the output side about as much.
The input side binds. Its worst register sat at the mean, so a west-stage
register may lag the mean by 0.078 ns at the fast corner before the input
needs delay cells, which the pocket was not sized for. The two pockets hold 97
registers each, so the mean lies between them and the spread may be twice
that, about 0.155 ns at the fast corner. The same tree spreads about 1.3 times
as much at the slow corner (run 4: 0.119 ns and 0.090 ns for the register
furthest from the mean), so the bound at the slow corner is 0.20 ns. Run 4
measured 0.169 ns.

``fab_clk`` keeps its bound of 0.30 ns (run 4 measured 0.081 ns). Its AHB
inputs had the same small input hold at the fast corner (0.078 ns on run 4),
so the argument for ``smp_clk`` applies to it too.

RTL freeze
----------

The RTL is frozen. It is the RTL that passes the twelve bench runs, with
99.85% of its lines and 99.69% of its branches covered and every drawn
mutant caught (runs/bench_state.rst), and whose netlist sets the outline
above. A later change to it needs a reason from a report, a review finding
or a failing test, recorded in runs/.

Every change after the freeze is listed here with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``top_bit`` in ``chol_solver`` as a prefix OR and a one-hot encode, the
       same function (proved equal by a SAT miter)
     - The placed timing report showed the solver's leading-one search as a
       chain of 63 multiplexers, the worst path (-0.54 ns), which also set
       ABC's required time for all of ``iter_sched`` (runs/place_top_bit.rst).
       Placed slack went to +0.191 ns on a die sized for the new netlist and
       to +0.051 ns on the frozen outline. The netlist grew to 94,168 cells,
       and the starting utilization on the frozen outline to 53.35%
       (runs/backend_run5.rst).
   * - ``iter_sched`` drops a pick in the check cycle when the channel is open
       or its window is no longer full (``fill`` below 64)
     - A pair 0 of the picked channel in the cycle before the pick, followed
       by a wrong pair in the pick cycle, overwrote the oldest slot and then
       cleared the window and the open flag. The check looked at ``open``
       only, so the iteration ran on the overwritten window and its record
       and state were wrong with no flag. ``test=hazards`` failed on it
       (runs/pick_check_scan_en.rst).
   * - ``scan_en`` is left free in ``shift`` (constraints/shift.sdc) and in
       the flow's shift rounds of hold repair
     - Held at 1 by case analysis in ``shift`` and at 0 in the other modes,
       the port and its tree to 9,288 scan flops and 649 clock gates
       were timed in no mode (runs/pick_check_scan_en.rst).
