Setup repair after placement
============================

``make THREADS=8 place`` on commit 7027474's RTL, with ``repair_timing -setup
-setup_margin 0.15 -repair_tns 100`` added after the first detailed placement. The
abc script and the rest of the flow were as in rtl_pipelined_place.rst::

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0 |       0 |       0 |        0 | ... |   -4.475 |    -1013.5 |    -3126.2 |   2816
  final |       4 |     639 |      498 | ... |   -2.276 |     -783.9 |    -1730.7 |   2656
   [WARNING RSZ-0062] Unable to repair all setup violations.

The repair took 14 minutes and left WNS at -2.24 ns (2,457 endpoints below zero).
Grouped by endpoint register, the misses are spread over the whole engine, not a few
long paths: the lanes' products (-2.1 to -2.2 ns), the phase generator's product and
``omega`` (-2.24 ns), the accumulator's weighted sums (-2.2 ns), the solver (-1.4 to
-1.6 ns), the writer's channel counters (-1.3 ns) and the bridge's read data (-2.1 ns).

The ``omega`` path is a 40-bit add through 35 alternating a21oi and o21ai cells, a
ripple carry, although Yosys mapped the adder as a Kogge-Stone tree. ABC was run with
no delay target in its script, so it took the longest path of the whole flat netlist
as the required time of every output and recovered area on all shorter paths until
they reached it. Every unit's logic was therefore relaxed to about 10 ns before any
wire was added. Most other paths show the second cause, fanout trees of buf_1 cells
from repair_design that repair_timing only partly resized (a nor2_1 drove eight loads
with a 1.5 ns slew on the writer's path).

The core reset recovery miss fell from -1.73 to -1.42 ns. Its path is the port buffer
(buf_1), seven repeaters and six levels of buf_1 fanout buffers, 6.1 ns for 4.5 ns
left after the 40% input delay.

=============================  =====================  ==============
figure                         rtl_pipelined_place    this run
=============================  =====================  ==============
WNS, func, slow, ideal clock   -3.87 ns               -2.24 ns
TNS                            -3,319 ns              -1,683 ns
core_rst_n recovery            -1.73 ns               -1.42 ns
cells after repair             101,677                102,188
=============================  =====================  ==============

The next run gives ABC a delay target of 60% of the period (the rest is left for
clock-to-output, wires, buffers, uncertainty and setup), places timing-driven, and
makes every buffer of the core reset tree a buf_8.
