Coverage, state reads against the engine, and gate simulation
=============================================================

The bench gained a twelfth run, ``test=state``, and the ``crossing`` runs gained fab
resets during a state write. The RTL was not changed. Every figure below names the
signoff run that made it.

Coverage
--------

``signoff run signoff/trk_engine.toml --only coverage -j 3`` before the change (run
``cov``, eleven runs) and after it (run ``cov2``, twelve runs):

==========  ======================  ======================
Figure      ``cov`` (before)        ``cov2`` (after)
==========  ======================  ======================
lines       99.693 % (1297/1301)    99.846 % (1299/1301)
branches    99.535 % (642/645)      99.690 % (643/645)
==========  ======================  ======================

The bar is 90% of both. Both runs report the same failing item, which is the pending
row and not the design::

   fail pending/*: nothing fails under the pending row trk_engine:coverage: remove the row

so the row ``trk_engine:coverage`` in signoff/pending has to go.

The withdrawn-request branch of ``ahb_bridge`` (line 148) was never reached, because
the bench only reset the fabric side during register transfers, whose command ends
in the cycle it starts. A fab reset that lands while a state write is still in the
core reaches it. The ``crossing`` runs now sweep a fab reset over the first twelve
core cycles of a state write and check that the word reads as either the old or the
new value, and as the new one if the write got OKAY.

Two points remain:

.. list-table::
   :header-rows: 1

   * - Place
     - Point
     - Cause
   * - rtl/chol_solver.sv:455
     - a step whose left shift exceeds 33 bits
     - reachable only in the phase row with a diagonal below 8 and a scaled
       right-hand side of 33 bits; the largest shift that any fit stream gave in a
       search of start states was 29
   * - rtl/mem_bist.sv:95
     - ``HOLD`` waiting for the write staging (``else`` arm)
     - no input reaches it, see below

In ``HOLD`` the write staging can only be full if a lane read holds ``wr_ready`` low,
and lanes read only during an iteration. A BIST start is refused while ``CTRL.RUN``
or ``STATUS.BUSY`` is set, and ``RUN`` written with ``BIST_START`` is masked by
``BIST_BUSY`` from the next cycle, so no iteration runs in ``HOLD``. With no lane
read the receiver passes a beat to the staging in the cycle it arrives and the
staging writes it in the next, so both are empty by the third ``HOLD`` cycle. The
proposed exclusion for signoff/trk_engine.toml is::

   [[coverage.exclude]]
   module = "mem_bist"
   text = ["end else if (staging_empty) begin"]
   reason = "the write staging is always empty by the third HOLD cycle, because BIST cannot start while an iteration runs and only a lane read holds a link write"

The solver point is left uncovered rather than excluded, since no proof shows that
it is unreachable.

Bench run times
---------------

``signoff run signoff/trk_engine.toml --only design,bench -j 3`` (run ``bench``, 322 s
including the build) passed all 17 items, with
``bench_iteration_cycles=369 bench_iterations_per_ms=318``. Wall times of its runs
and, for comparison, of the coverage build of ``cov2``:

=========================  ==========  ==============  ===============
Run                        Simulated   ``bench``       ``cov2``
=========================  ==========  ==============  ===============
test=workload              1 ms        2.38 s          3.58 s
test=fits                  469 us      0.91 s          2.95 s
test=link                  249 us      0.47 s          1.25 s
test=ahb                   201 us      0.33 s          1.30 s
test=reset                 324 us      0.60 s          1.94 s
test=crossing              86 us       0.41 s          0.57 s
test=bist                  286 us      0.81 s          0.60 s
test=hazards               245 us      0.44 s          1.16 s
test=sample                19 us       0.04 s          0.05 s
test=reset,seed=2          323 us      0.60 s          1.33 s
test=crossing,seed=2       86 us       0.15 s          0.31 s
test=state                 507 us      0.63 s          0.87 s
total                                  7.74 s          15.9 s
=========================  ==========  ==============  ===============

The limit is 40 s. The machine was shared, so the times vary by up to a factor of two
between runs. The slow pass of ``test=state`` does not disturb the clock item, which
still reads ``period_ns is 8.51; the runs applied 8.51 ns``.

State reads against the engine (mutant 18)
------------------------------------------

``test=state`` starts four channels on their fit cases and reads their state words
back to back over AHB while they iterate. Seven low-half reads of rotating words
(word 3 included, which the engine never writes) and one high-half read go out as a
burst of single transfers, with zero to two idle fab cycles between bursts. Each
low half must be that of the state before or after an iteration finished during the
burst, and each high-half read must make a whole word with the low half before it.
A second pass repeats this on four other channels with ``core_clk`` at 40 ns.

The hand-made mutant (``assign ahb_ready = 1'b1;`` in a copy of the RTL) fails the
first pass in every seed tried::

   FAIL 142461.716 ns state: state word 3 low half of running channel 2 read as 000a138c between records 6 and 6

Signoff's mutant 18 is not the same edit. Its draw of run ``mut`` reads::

   note: survivor 18 (all): rtl/state_store.sv:30: u_state_store.eng_req stuck at 0 in '~eng_req', in the logic of u_state_store.ahb_ready

and it survived the first pass. In the netlist that signoff mutates
(mutants/mutated.v) Yosys folded the hold term ``st_req & ~st_ready`` of
``reg_file`` into ``st_req & eng_req``, taken from the engine request directly, so
only the issue term sees the mutant. The AHB read then issues while the engine holds
the macro, returns the engine's word (or the old capture during a write-back), and
stays requested, so it issues again every cycle until the engine lets go. Every
issue ends the command and loads ``ack_rdata``, and the last one loads the right
word at most three core cycles (25.5 ns) after ``ack`` rose. The fabric side takes
``hrdata`` on the third fab edge after ``ack`` rises (two synchronizer flops and
the reply register), at least 40 ns later, so at the specified clocks the port
always shows the right word and only the wait-state count changes.

With ``core_clk`` at 40 ns the three cycles take 120 ns, and the early word reaches
``hrdata``. On signoff's mutated netlist, rebuilt with the new bench (scratch build
``mutnet``)::

   +signoff_mutant=18   FAIL 288746.794 ns state: state word 2 low half of running channel 7 read as 6b439581 between records 0 and 0
   +signoff_mutant=150  (no mutant) passes after the CHAN_EN fix below

``signoff run signoff/trk_engine.toml --only mutants -j 3`` with the final bench (run
``mut2``, 1194 s)::

   all      pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control  pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

and mutants/mutants.csv of that run::

   18,all,caught,test=state,"rtl/state_store.sv:30: u_state_store.eng_req stuck at 0 in '~eng_req', in the logic of u_state_store.ahb_ready"

==========  ================================  ================================
Run         ``mut`` (first pass only)         ``mut2`` (both passes)
==========  ================================  ================================
all         29 of 30, survivor 18             30 of 30
control     20 of 20                          20 of 20
==========  ================================  ================================

The first build of the second pass let channels 0 to 3 iterate again, since
``CHAN_EN`` was still 0xFFFF, and failed on an eleventh record; the pass now enables
only its own channels.

Gate simulation
---------------

``make synth OUT=/var/cache/trk/build/verif/trk_engine THREADS=3`` built the netlist
in 161 s of Yosys (run ``synth``). ``signoff run signoff/trk_engine.toml --only gatesim
-D out=/var/cache/trk/build/verif/trk_engine -j 3`` (run ``gates``, 698 s) gave::

   ERROR gatesim      12 of 13 items passed, 698 s
           error final/build: files.odb: there is no file /var/cache/trk/build/verif/trk_engine/final.odb

Every run passed on the synthesized netlist from seed1, seed2, seed3 and all ones,
48 of 48, with no change to the bench needed. The longest were ``test=workload``
(17 to 23 s each) and ``test=fits`` (6 to 9 s each).

==========================  ===========================  =============
Run                         Synthesized netlist           Final netlist
==========================  ===========================  =============
every one of the twelve     pass, 4 of 4 starts           not run
==========================  ===========================  =============

The final netlist does not exist yet, since the flow ends at detailed placement, so
no run was made on it. That includes ``test=bist``, which is the check of review item
R4 on the final netlist. It is to be run when final.odb exists. The open row for it
could not be kept in tb/pending, because signoff refuses two lists of open items
(``SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending;
keep one``), so it is proposed for signoff/pending instead::

   trk_engine:gatesim:final/*  no final netlist yet (the flow ends at detailed placement, no final.odb); all twelve runs pass on the synthesized netlist from three random starts and from all ones, 48 of 48

The netlist was synthesized from the tree as it stood at the start of this work.
flow/synth.tcl and flow/abc.script have been edited in the checkout since, so the
gate runs should be repeated on the integrator's next netlist.

Not done
--------

* The gate runs on the final netlist, for want of final.odb.
* ``chol_solver`` line 455 stays uncovered, with no proof that it is unreachable.
* The ``mem_bist`` exclusion is proposed here and not entered in
  signoff/trk_engine.toml.
