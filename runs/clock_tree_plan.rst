Run 10: the planned clock tree
==============================

Run 10 replaces the tree builder's core_clk tree, and its balance and slew patches,
with the planned tree of doc/specification.rst (clock tree plan). Placement is release
1.0's: synthesis to detailed placement ran at 8 threads from an empty build folder, and
the flow files up to placement are unchanged. Each figure names the database and the
parasitics it was read with. Nothing of run 10 has been through sign-off yet.

Release 1.0, measured
---------------------

Commit 2441e0b was built from an empty folder at 8 threads through detailed routing
(``11_route_detail.odb``). Run 9's record found such a rebuild equal byte for byte to
the release build up to that stage. This one was not compared, because the release
build is no longer on this machine. The figures come from ``make clock-inventory`` (flow/clock_inventory.tcl) with
sign-off's extraction and activity from ``signoff run --only power`` on that database,
in func at the slow corner.

Sign-off's power check on it gave 73.51 mW, of which 25.56 mW is the clock network
(``clock_power_mw``), against 73.54 mW for the release layout after its ECO stages. The
inventory's own ``report_power`` with the same extraction and activity reads 74.19 mW,
25.83 mW of it in the clock network::

   power core_clk buffers cells 2740 internal_mw 15.8056 switching_mw 8.9413 leakage_mw 0.0206 total_mw 24.7675
   power core_clk gates cells 52 internal_mw 0.1035 switching_mw 0.0417 leakage_mw 0.0001 total_mw 0.1452
   power core_clk net_switching_mw 8.9830
   power core_clk registers_whole_cell cells 9009 internal_mw 19.6193 switching_mw 1.7592 leakage_mw 0.0286 total_mw 21.4071
   power clock_network tree_total_mw 25.8339 of total_mw 74.1944
   power macros cells 11 internal_mw 3.1117 switching_mw 0.0000 leakage_mw 0.0225 total_mw 3.1342

The net switching includes the register and macro clock pins' capacitance. OpenSTA
gives internal power per cell, not per pin, so the registers' clock-pin internal power
is not separated from the rest of their internal power (21.41 mW for the 9,009
core_clk registers).

====================================  =============================================
core_clk tree of release 1.0          value
====================================  =============================================
buffers                               2,740: 2,649 buf_16, 53 buf_8, 38 buf_2
clock gates                           52 (41 register groups, 11 macros)
stages, register clock pins           19 to 25, mean 21.25 (5,659 registers at 21)
stages, macro clock pins              10 to 16
insertion, registers                  2.960 / 3.254 / 3.673 ns (least, mean, most)
register spread                       0.713 ns (0.740 ns at sign-off after the ECOs)
clock wire, routed                    Metal2 115 mm, Metal3 196 mm, Metal4 47 mm,
                                      Metal5 34 mm, 392 mm in all
====================================  =============================================

Per unit, the mean insertion runs from 3.16 ns (the normal-equation accumulator, whose
earliest register is the die's earliest at 2.96 ns) to 3.46 ns (the state store), and
the macro clock pins arrive at 2.32 to 2.95 ns. Cells added after synthesis, 35,778 of 129,535 (fill not yet
placed at this stage):

=========================  =======  ==========
class                      cells    area (um2)
=========================  =======  ==========
repair repeaters (wire)    7,475    130,844
tree buffers               2,659    120,612
tie cells                  9,294    67,452
placement repair           7,206    61,907
macro antenna cells        4,306    23,438
hold cells                 1,405    22,943
fanout buffers             1,895    13,802
long-wire buffers          327      6,441
broadcast trees            219      4,480
tree delay buffers         95       4,309
port buffers               432      3,259
rebuffer cells             235      2,711
clock slew buffers         55       1,297
antenna repair diodes      116      631
clock balance buffers      38       345
clock split buffers        4        94
load and slew repair       17       181
=========================  =======  ==========

Release 1.0's ECO stages added 244 and 1,262 more cells (runs/backend_run9.rst).

The tree at the tree stage
--------------------------

Five versions of flow/cts.tcl ran on the same placement, each judged with ``make
check-clock-stage CLOCK_STAGE=9_cts`` (the clock report and spread on the placement
estimate, func, slow corner):

=====  ==============================================  ========  ============  ===========
trial  change                                          skew ns   insertion ns  macro lead
=====  ==============================================  ========  ============  ===========
a      trunk, branches, gates cloned at 48 / 250 um,   0.568     1.968-2.536   0.26-0.98
       macro gates hung by search
b      groups of 64 / 400 um                           0.634     2.100-2.734   0.88-1.12
c      48 / 250 um again, macro taps beside the        0.435     1.977-2.412   0.74-0.85
       column taps, balance to the latest register
d      branch buffers buf_16, clock nets above the     0.416     1.956-2.372   0.72-0.79
       leaves on Metal4 and Metal5
e      macro taps one trunk segment earlier, a buffer  0.421     2.130-2.552   0.72-0.82
       at each macro's clock pins
f      the latest groups' root buffers made stronger   0.423     2.089-2.512   0.71-0.81
       instead of their leaf buffers
=====  ==============================================  ========  ============  ===========

Trial a showed that the gates were the problem of run 9's tree: the lanes' two gates
served about 1,040 registers each across 1.4 mm, and the solver's 1,407. Split into
groups within the limits, every register sat 10 or 11 stages below the port, 8,980 of
9,009 of them inside a 0.40 ns window. Larger groups (b) made their roots slower and the
spread wider. The search for a macro's trunk net (a, b) could not reach the wanted lead,
since the trunk's arrivals come in steps of about 0.2 ns, so the macro taps were made
part of the trunk (c).

The tree on global routes
-------------------------

Trial c's first global route left the clock nets free on Metal2 to Metal5. The router
laid most of the trunk and branch wires on Metal2 and Metal3, and the registers spread
from 2.31 to 3.98 ns before any balance; the balance then added 590 buffers and the
run was stopped. The same database routed with ``set_routing_layers -clock
Metal4-Metal5`` gave 1.73 to 2.31 ns, with these guides (um)::

   guides clock_trunk_core_clk_spine_1_net: Metal1 28 Metal2 28 Metal3 28 Metal4 524 Metal5 114
   guides clock_branch_core_clk_engine_5_net: Metal1 126 Metal2 126 Metal3 126 Metal4 884 Metal5 622

The short lower-layer pieces are the pin accesses. The flow keeps that setting (trial
d). On trial d's global routes the macros' clock pins needed slew buffers, which made
them 0.14 ns later, and ten macros led by 0.47 to 0.60 ns. Trial e takes the macro taps
one trunk segment earlier and gives every macro a buffer at its clock pins by plan.
``make check-clock-stage CLOCK_STAGE=10_route_global`` on trial e (global routes'
parasitics, func, slow corner)::

   core_clk tree_cells 4249 tree_um2 103704 registers 9009 stopped 0 insertion_ns min 1.979 mean 2.074 max 2.390 skew_ns 0.411
   fab_clk tree_cells 42 tree_um2 1069 registers 85 stopped 0 insertion_ns min 0.707 mean 0.788 max 0.842 skew_ns 0.135
   smp_clk tree_cells 55 tree_um2 1359 registers 194 stopped 0 insertion_ns min 1.302 mean 1.410 max 1.427 skew_ns 0.125
   FAIL skew core_clk 0.411 ns over 0.400
   core_clk registers 9009 min 1.979 p1 2.002 p5 2.014 median 2.069 p95 2.143 p99 2.208 max 2.390
   window 0.40 ns holds 8994 of 9009 registers, 1.989 to 2.388 ns; 15 outside

Every macro leads its registers by 0.61 to 0.75 ns. The spread misses its bound by
11 ps: 98% of the registers lie within 0.21 ns of each other, and the latest group
(lane 0's gate clone 5, eight leaf buffers on one ``sg13g2_buf_8`` root) stands 0.18 ns
behind the 99th percentile. Making the leaf buffers of the latest registers stronger,
as trial e does, loaded that root more and made it later. Trial f strengthens the root
instead; it ran in a folder of its own, beside trial e's detailed routing, with the
flow files of the commit that records it. On its global routes core_clk spreads
0.408 ns (1.937 to 2.345 ns, mean 2.059 ns), the macros lead by 0.600 to 0.717 ns,
smp_clk spreads 0.125 ns and fab_clk 0.135 ns, and setup after repair is -0.152 ns
(TNS -0.266 ns), hold +0.071 ns slow and -0.011 ns fast. Bank 2's lead sits on the
bound, and the spread still misses it by 8 ps. A smaller span for a group (150 um in
place of 250 um), which gives fewer leaf buffers on each root, is the next thing to
try.

Timing on the global routes, after repair (``10_route_global_timing.txt``):

==========================  ===========  ===========  ===========  ============
figure                      trial d      trial e      trial f      run 8 (1.0)
==========================  ===========  ===========  ===========  ============
setup, slow                 -0.090 ns    -0.458 ns    -0.152 ns    -0.150 ns
setup TNS, slow             -0.255 ns    -52.1 ns     -0.266 ns    -0.382 ns
hold, slow / fast           +0.039 /     +0.146 /     +0.071 /     +0.046 ns
                            -0.009 ns    +0.028 ns    -0.011 ns
overflow                    0            0            0            0
==========================  ===========  ===========  ===========  ============

Trial e's setup is worse, and trial f's, with a few roots changed, is not, so the
repair on the global routes varies more than the trees do. Trial e's misses are link inputs into the writer's
``chan_fill`` registers (112 of the 131 failing endpoints on a slow-corner reading).
These registers have no gate, and their head buffer's group arrives 0.3 ns before the
mean that the port budgets count from, so the capture edge comes early against a
4.4 ns path from the east edge.

Release 1.0 beside run 10
-------------------------

Release 1.0 on its sign-off run, or where named on the rebuild above; run 10 is trial
e on its global routes, which is not a sign-off figure.

=======================================  =======================  =======================
figure                                   release 1.0              run 10 (global routes)
=======================================  =======================  =======================
core_clk register spread, slow           0.740 ns                 0.411 ns
macro leads, slow                        0.404 to 0.857 ns        0.613 to 0.750 ns
core_clk insertion, mean / most          3.27 / 3.71 ns           2.07 / 2.39 ns
stages to a register                     19 to 25                 10 to 13
core_clk tree buffers                    2,740, 121,754 um2       3,611, 84,025 um2
core_clk clock gates                     52                       638 (586 clones)
clock balance buffers                    38                       462
hold cells                               1,405 (routed)           524
smp_clk / fab_clk spread                 0.150 / 0.115 ns         0.125 / 0.135 ns
clock power, total power                 25.56 of 73.51 mW        not measured
                                         (rebuild, routed)
setup / hold margins                     +0.134 / +0.013 ns       see the table above
=======================================  =======================  =======================

Run 10's buffers are 310 buf_16 (trunk and branches), 2,766 buf_8 (leaf trees and
macro drivers), 462 buf_2 (balance) and 73 buf_1 (heads), from ``make clock-inventory``
on the global-route database. Its clock guides run 68.6 mm on Metal4 and 81.8 mm on
Metal5 of 302 mm. Its clock power needs the detailed routes and a sign-off power run.

Detailed routing of trial e
---------------------------

Trial e's global routes went on to detailed routing at 8 threads (flow files of commit
cf5049d, with the rule ``clock_trunk`` on 310 trunk and branch nets). The main routing
ended with no marker after its fourth optimization pass, in 67 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 29 net violations.

One antenna round (diodes and a further detailed route) cleared the 29 antenna nets.
``11_route_detail.txt``::

   drc_markers 0
   antenna_nets 0
   antenna_rounds 1

The routed database was not extracted in this run, so no timing or clock figure of
the detailed routes exists yet.

Trial e's detailed routes, extracted
------------------------------------

Trial e's routed database was extracted by the ECO stage's own extraction (the kit's
rules, scaled 1.12 for the slow corner; ``ECO_EXTRACT=11_route_detail``) and read by
``make check-clock-stage CLOCK_STAGE=11_route_detail``, func at the slow corner:

==========================  ======================  ======================
figure                      global routes           detailed, extracted
==========================  ======================  ======================
core_clk spread             0.411 ns                0.528 ns
registers (least to most)   1.979 to 2.390 ns       1.955 to 2.484 ns
p1 / median / p99           2.002 / 2.069 / 2.208   1.971 / 2.079 / 2.333
least macro lead            0.61 ns                 0.564 ns (bank 2)
setup (flow's extraction)   -0.458 ns after repair  -0.422 ns, TNS -48.6 ns
==========================  ======================  ======================

Register by register, the median arrival moved -0.023 ns, but 5% of the registers came
0.108 ns or more later and the latest 0.241 ns later, all in the east column (bank 5,
lane 1's shape registers). Along the path to lane 1's ``rdata[3]`` register the extra
delay sits in two wires under the rule ``clock_trunk``: the net after
``clock_trunk_core_clk_east_2`` (3.6 mm, eight loads) took 0.088 ns more and the net
after ``clock_branch_core_clk_east_1`` 0.082 ns more. Their lengths are the same in
the guides and the routes (east_2: 1,421 um of Metal4 and 2,204 um of Metal5 in both),
but the extracted resistance is 2,804 ohm against the estimate's 1,540. The global
routes' estimate divides a wire's resistance by the rule's width ratio (0.40 against
0.20 um), while the extraction rules give one width per layer
(``IHP_rcx_patterns.rules``, ``RESOVER`` tables of width 0.2 on Metal4) and read the
wide wire at the narrow one's resistance per length. Sign-off extracts with the same
rules. The same global-route database, estimated once with the rule on and once with
it lifted (``estimate_parasitics -global_routing``), against the extraction of the
detailed routes, slow corner, ns:

========================================  ========  ===========  ==========
pin                                       rule on   rule lifted  extraction
========================================  ========  ===========  ==========
``clock_branch_core_clk_east_1/A``        1.191     1.289        1.273
``clock_branch_core_clk_east_1_7/A``      1.539     1.689        1.701
lane 1 shape ``rdata[3]`` clock pin       2.230     2.390        2.450
solver ``pivot_reciprocal[3][3]``         2.077     2.124        2.165
lane 0 ``q_pi_half_8[13]``                2.400     2.558        2.483
========================================  ========  ===========  ==========

With the kit's via resistance (20 ohm a cut) in place of the flow's 2 ohm as well,
the estimate overshot by 0.1 ns, so only the rule is lifted. Global routing now
estimates with the rule lifted (flow/route_global.tcl, ``estimate_as_extracted``); the
routes themselves keep it.

Balance residue. The balance leaves a branch that needs less than one buffer's least
delay (0.06 ns), so after it the spread can reach the bound less the margin plus that
step: 0.41 ns with the margin of 0.05 ns that trial f had (0.408 ns). The margin is
now 0.10 ns (flow/clock_tree.toml).

Trial h: the estimate as the extraction reads it
------------------------------------------------

Trial h is trial f with the balance margin of 0.10 ns and the global routes estimated
with the rule lifted (flow files of commit 7c4ab9e before the lead balance), on the
same placement, at 8 threads:

==========================  ======================  ======================
figure                      tree stage              global routes
==========================  ======================  ======================
core_clk spread             0.382 ns                0.369 ns
registers (least to most)   2.130 to 2.512 ns       2.135 to 2.505 ns
macro leads                 0.720 to 0.815 ns       0.575 to 0.874 ns
smp_clk / fab_clk spread    0.114 / 0.140 ns        0.138 / 0.134 ns
balance buffers (core_clk)  435                     716 more
setup after repair          not run                 -0.266 ns, TNS -0.685 ns
hold slow / fast            +0.043 ns (fast)        +0.212 / +0.051 ns
==========================  ======================  ======================

On the global routes eight bank macros led their channel registers by 0.575 to
0.676 ns, bank 2 under the 0.6 ns bound. The west column's macro tap drives five macro
gates over a long net, and bank 2's gate, the furthest, gets its clock 0.20 ns after
the tap (``clock_trunk_core_clk_west_macro_1``: 0.953 ns out, 1.156 ns at bank 2's gate).
The flow now delays the leaf nets of a short macro's channel registers by the balance
buffers, up to the clock's latest register (``balance_leads`` in flow/clock_tree.tcl,
after the skew balance at the tree stage, on the global routes and in the setup ECO).
On trial h's global-route database, with the estimate alone, it added 184 buffers in
one round and left no macro short of 0.65 ns, with the latest register unchanged.

Balance on the extraction. The setup ECO now runs the same balance once more on the
extraction of the detailed routes, ahead of its repair (flow/eco.tcl). On trial e's
routed database, which had been balanced on the old estimate, it added 971 buffers and
left no macro lead short.

Trial h went on to detailed routing at 8 threads: no marker after the main passes,
40 antenna nets, then 1, then none after two repair rounds (``11_route_detail.txt``:
``drc_markers 0``, ``antenna_nets 0``, ``antenna_rounds 2``), in 3 h 27 min on cores
shared with other runs. Extracted as the setup ECO extracts its input, func at the
slow corner (``make check-clock-stage CLOCK_STAGE=11_route_detail``):

==========================  ======================  ======================
figure                      global routes           detailed, extracted
==========================  ======================  ======================
core_clk spread             0.369 ns                0.415 ns
registers (least to most)   2.135 to 2.505 ns       2.053 to 2.468 ns
p1 / median / p99           2.144 / 2.197 / 2.354   2.072 / 2.151 / 2.356
outside one 0.40 ns window  none                    8 (bank registers, late)
least macro lead            0.575 ns (bank 2)       0.657 ns
smp_clk / fab_clk spread    0.138 / 0.134 ns        0.166 / 0.158 ns
setup, flow's extraction    -0.266 ns after repair  -0.177 ns, TNS -0.322 ns
hold slow / fast            +0.212 / +0.051 ns      +0.196 / +0.025 ns
==========================  ======================  ======================

The change from the global routes to the extraction fell from +0.117 ns of spread
(trial e) to +0.046 ns; the early registers now come out 0.08 ns earlier than the
estimate. The setup ECO's balance on the extraction is there for that remainder.

The ECO stage on the planned tree
---------------------------------

The setup ECO stage was run twice from trial e's routed database, at 8 threads
(cores 0 to 3 and 4 to 7), with each legalization attempt in a session of its own
(``ECO_LEGALIZE`` in flow/eco.tcl). The two logs are equal line for line apart from
times and memory: 157 cells new, changed or moved, 922 nets rerouted, 992,651 guides,
and the same wire length and via count after every detailed-routing pass (7,259,061 um,
846,501 vias after the last). Both then crashed in the router's post-processing, in
``odb::dbWireEncoder::newPath`` called from ``drt::io::Writer::updateDbConn``, so no
routed result of either exists to compare.

The crash is not the legalization's: a session that only read the routed database,
destroyed one signal net's wire and routed again (globally and in detail) crashed the
same way, with and without writing the database first. The router writes a via of a
net under a rule with the rule's entry for the via's lower layer unless it tapers the
via (OpenROAD ``src/drt/src/io/io.cpp``, ``updateDbConn``), and ``clock_trunk`` had
entries on Metal2 to Metal5 only, so a Via1 of a trunk net is written with a null
rule. That the router tapers the pin vias when it routes afresh and not when it reads
a routed database back is our reading of why the first detailed route did not crash;
it was not traced in the code. The same one-net session with entries added on Metal1,
TopMetal1 and TopMetal2 (minimum width and spacing) ran through post-processing
without a crash. The rule now covers every routing layer in that way
(``complete_rule`` in flow/backend.tcl, called by the global-route stage and, for a
database routed earlier, by the ECO stages).

Re-reading the routed database, the router also found 147 Metal4 and Metal5 spacing
markers on wires that the first detailed route had left clean, in all three one-net
sessions; it cleared them in its later passes. Their cause was not looked into.

Two setup ECOs from trial h's routed database, at 8 threads (commit 6382696's flow
files, cores 8 to 11 and 11 to 14), were equal line for line, times and memory aside,
as far as both had gone at the end of the session (2,216 log lines, into the first
detailed-routing pass):

* the rule completed on Metal1, TopMetal1 and TopMetal2;
* 211 balance buffers on core_clk and 1 on smp_clk on the extraction, and no macro
  lead short of 0.65 ns;
* one sizing round, which took setup from -0.145 ns to +0.130 ns in the session's own
  reading, and no hold cell;
* legalization in one attempt, in its own session: 221 new or resized cells, 447 moved,
  at most 24.36 um;
* 673 cells new, changed or moved and 1,326 nets rerouted; 2,523 markers after the
  first routing pass.

Both were stopped there, at the end of the session, so their routed results and the
clock figures after the ECO do not exist yet.

Release 1.1's build, as far as it went
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started at 19:54 on a clean clone of commit
6382696 with no build folder (default ``THREADS=8``, stages on cores 0 to 7, beside
the trials). Synthesis to detailed placement took 23 min and gave ``1_synth.v`` and
``8_place_detail.odb`` equal byte for byte to the main build's. The tree stage took
13 min (435 balance buffers, as in trial h), global routing 40 min (716 balance
buffers and 186 lead-balance buffers; setup -0.319 ns, TNS -1.265 ns after repair,
hold +0.098 / +0.005 ns, no slew or load miss) and detailed routing 107 min (no
marker, no antenna net after one repair round). On its global routes
(``make check-clock-stage CLOCK_STAGE=10_route_global``, which wrote its report into
that build folder) core_clk spreads 0.369 ns, with all 9,009 registers in one 0.40 ns
window, and the macro leads are 0.677 to 0.915 ns, so that report passes there. The
setup ECO stage had started when this record was written; the build was stopped at
the end of the session.

Release 1.1's detailed routes, extracted
----------------------------------------

The setup ECO stage extracts its input first. On release 1.1's routed database
(``11_route_detail``; ``make check-clock-stage`` on a copy of that extraction, func at
the slow corner) core_clk spreads 0.426 ns (2.057 to 2.483 ns, 22 registers outside
one 0.40 ns window, all bank registers, late), the macros lead by 0.726 to 0.935 ns,
smp_clk spreads 0.165 ns and fab_clk 0.159 ns. Setup is -0.227 ns (TNS -0.456 ns),
hold +0.194 ns slow and +0.025 ns fast, and no net is open.

Release 1.1's first setup ECO: open rule nets
---------------------------------------------

The build's first setup ECO (commit 6382696's flow files) balanced core_clk on that
extraction with 339 buffers and smp_clk with 1, sized setup to +0.084 ns in its own
reading with hold unchanged (+0.194 / +0.025 ns), legalized (350 new or resized
cells, 716 moved, at most 30.48 um), rerouted 2,046 nets and needed one antenna round.
Its extraction then read::

   figure                       11_route_detail 12_eco_setup
   setup_slow_func_wns_ns             -0.227        0.017  better
   hold_slow_func_wns_ns               0.194       -0.078  worse
   hold_fast_func_wns_ns               0.025       -0.119  worse
   hold_fast_func_tns_ns               0.000       -2.237  worse
   hold_fast_shift_wns_ns              0.025       -0.063  worse
   max_fanout_count                        1            4  worse
   result rejected

and the stage refused it, so the make stopped. The failing hold paths (55 endpoints at
the fast corner) ran from the banks' request registers into the bank macros' data
inputs. Against the input, the launching registers' clock came 0.14 ns earlier at
the fast corner and 0.35 ns earlier at the slow one, and the east macros' clock
0.05 ns later. Two causes were found, both in the routing of the trunk and branch
nets under the rule ``clock_trunk``, whose pins the ECO had not changed:

* Their extracted networks were open. For 54 of the 704 rule nets, the driver reached
  only some of the loads through the extracted resistors (``flow/spef_opens.py``; the
  input: none), and timing read the cut-off loads as unloaded: the driver of
  ``clock_trunk_core_clk_engine_2_net`` saw 0.268 pF in place of 0.536 pF at the slow
  corner. The routed wire itself lacks the segment: in a DEF of the rejected database
  that net has no Metal4 run from (1822.56, 973.14) to (1822.56, 1328.04) um, where
  the input has one (355 um), and a zero-length path stands in its place. The
  pin-access vias that the first detailed route wrote as ``TAPER`` came back
  without it. The router had reread the routed trunk under the rule, found spacing
  markers on it that the first detailed route had not (the 147 markers of the one-net
  sessions above), rerouted parts of those nets and written them back broken.
* The antenna repair after the ECO's routing put 16 diodes on the east macro tap's
  net (``clock_trunk_core_clk_east_macro_1_net``, 6 loads before, 22 after), over the
  fanout limit, and the four east macros' clock came later.

Register clocks on the rejected database spread 0.652 ns, and nine macros led by
less than 0.6 ns.

The ECO stages now take the rule off every net before any change (flow/eco.tcl,
commit c92c29a): the router then reads the wide wires as they are and routes a changed
net at the default width and spacing. Each ECO extraction also counts open nets
(``open_nets``), a figure of the stage's comparison, so that such a result is refused
for that reason. ``make signoff`` runs the same count on the hand-off parasitics of
each corner (``check-spef-opens``), with a failure case that takes one net's
resistors out of the slow SPEF (``check-spef-opens-fails``); on the rejected ECO's
fast SPEF the check fails with the 54 nets, and on the input's slow SPEF it passes.

The ECO repeat
--------------

The first setup ECO ran twice from release 1.1's routed database at 8 threads, once in
the build (cores 0 to 7) and once in a folder of its own (cores 8 to 14), at the same
time. The two rejected databases are equal byte for byte (SHA-256 ``2bfc30eb...``),
and so are the two comparison tables; the logs are equal line for line apart from times,
memory and the folder's name. With each legalization attempt in a session of its own,
the ECO stage repeats from the same routed database, including its incremental
routing. The rebuild of release 1.0 had differed in 226 rerouted nets; flow/eco.tcl
(``ECO_LEGALIZE``) gives the reading that led to the separate session: inside the
long ECO session the legalization ordered the cells that it ripped up by their heap
address, and failed on different cells from run to run. That reading was not traced
in the placer's code; the repeat above is what was seen.

Release 1.1's setup ECO with the rule lifted
--------------------------------------------

The same ``make signoff`` was started again in the same folder on commit c92c29a
(the checkout updated in place; synthesis to detailed routing have the same content
keys, so they were not run again). The setup ECO lifted the rule from 704 nets, made
the same changes as the first attempt up to its routing (339 and 1 balance buffers,
the same sizing and legalization), and its routing needed fewer passes (3,372
markers after the first pass against 3,558, 3 antenna nets against 8)::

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

On its extraction (``make check-clock-stage`` on a copy, func at the slow corner)::

   core_clk tree_cells 5462 tree_um2 114556 registers 9009 stopped 0 insertion_ns min 2.104 mean 2.196 max 2.470 skew_ns 0.366
   fab_clk tree_cells 42 tree_um2 1069 registers 85 stopped 0 insertion_ns min 0.715 mean 0.812 max 0.874 skew_ns 0.159
   smp_clk tree_cells 56 tree_um2 1368 registers 194 stopped 0 insertion_ns min 1.429 mean 1.534 max 1.568 skew_ns 0.139
   window 0.40 ns holds 9009 of 9009 registers, 2.104 to 2.470 ns; 0 outside

and the eleven macros lead their channel registers by 0.747 to 0.952 ns, so the clock
report passes on that database. These are figures of the flow's extraction before
the hold ECO, not sign-off figures.

Not done
--------

* Release 1.1's build above did not reach the end of the ECO stages in this run. A
  later build of the same flow files from an empty folder did, and was signed off
  (runs/release_1_1.rst).
* The routed results of two setup ECOs from one database have not been compared:
  trial e's two runs crashed before writing them, and trial h's were stopped in their
  first routing pass (see above).
* The balance adds about 1,350 ``sg13g2_buf_2`` to core_clk at the tree stage and on
  the global routes, because the latest group (lane 0's gate clone 5 and bank 1's
  request gate below branch ``west_1_4``) sets the late bound for all others.
* The 147 spacing markers that the router finds when it reads the routed trunk back
  were not looked into; it clears them in its later passes.
* Trial g (groups within 150 um) was not judged further.
