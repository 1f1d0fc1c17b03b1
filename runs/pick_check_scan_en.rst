Pick check and scan enable timing
=================================

Two faults after release 1.1, one in the RTL and one in the constraints. Both change
the layout, so they go into one new build.

Pick check
----------

A pick is made on eligibility registered one cycle earlier, and the check cycle after
it dropped the pick only when the channel was open. A pair 0 of the picked channel
that left the receiver in the cycle before the pick is written over the oldest slot in
the pick cycle. If a wrong pair of the same channel is judged in that cycle, the
writer clears the window and the open flag, so the check cycle saw a closed channel
and let the iteration run on a window whose oldest slot had been overwritten. The
record and the written-back state were wrong, and nothing flagged them.

``iter_sched`` now drops the pick in the check cycle when the channel is open or its
window is no longer full::

   assign drop = (fsm == CHECK) & (|((chan_open | ~chan_full) & chan_select));

The hazards run of the bench gained a sweep of a pair 0 followed by a wrong pair 3
of the iterated channel, one link cycle at a time from four cycles after the head of
its first record to four before. At each offset the run expects either a dropped pick
(one record, state unchanged) or an iteration on the untouched window (the case's
second record and state), and in both cases ``fill`` 0, ``open`` 0 and ``LINK_ERR``.

On the RTL before the change, ``signoff run --only bench`` failed hazards alone::

   FAIL  bench        16 of 17 items passed, 206 s
     fail run/test=hazards: BENCH FAIL test=hazards, 5 errors, after: FAIL 218110.173 ns hazards: channel 5 record 1 mismatch (case 17)
   FAIL ... pair 0 at offset -1 from the first record's head, wrong pair after it: the second record is not the untouched window's fit, so its iteration read a window that the pair 0 overwrote
   hazards: pair 0 and a wrong pair, pick dropped 4 times, iteration on the untouched window 4 times

The failing record (``00005002000126af 27d40fc8003cfde0 ffec772b02a1d9cc``) is what the
reference model gives for the window with epoch 1's pair 0 replaced by epoch 65's.
With the change, all twelve runs pass::

   PASS  bench        17 of 17 items passed, 210 s
   hazards: pair 0 and a wrong pair, pick dropped 5 times, iteration on the untouched window 4 times

The hazards run grew from 245 to 332 us of simulated time (0.27 to 0.40 s). The sweep
runs on channel 5, the channel whose case has expected records for the same window
iterated twice, and the other channels share its generated logic.

Scan enable
-----------

constraints/shift.sdc held ``scan_en`` at 1 by case analysis and constraints/func.sdc
(read by bist too) at 0, so the port and its tree were timed in no mode. On the
clock-tree database of release 1.1's rebuild, with estimated wires,
``report_checks -from [get_ports scan_en]`` found no paths in ``func`` or in the old
``shift``, for max or min, at either corner, while ``scan_in`` was timed to the chains'
first flops in both. The shift mode's worst slacks were the same with and without the
change (setup 3.710 ns slow, hold 0.047 ns fast), so nothing else moved.

constraints/shift.sdc now leaves ``scan_en`` free, so it is timed as data against its
16 ns budget and 0 ns minimum, with both settings of the scan multiplexers;
``test_mode`` stays held high. On the same database:

=======================  =================================================  ========
check                    worst endpoint                                     slack
=======================  =================================================  ========
setup, slow, core_clk    ``u_iter_sched.u_state_gate.u_icg_clone_1/SCE``    15.89 ns
setup, slow, fab_clk     ``u_ahb_slave.hrdata[5]_reg/SCE``                  16.89 ns
setup, slow, smp_clk     ``u_smp_east.u_data_gate.u_icg/SCE``               16.79 ns
hold, fast, core_clk     ``u_corr_store.g_bank[4].u_bank.rdata[36]_reg/SCE``  0.41 ns
hold, fast, fab_clk      ``u_ahb_bridge.req_addr[9]_reg/SCE``                1.33 ns
hold, fast, smp_clk      ``u_smp_west.out_data[81]_reg/SCE``                 1.19 ns
=======================  =================================================  ========

The tree that repair_design builds for 9,288 scan flops and 649 clock gates is up to
17 buffers deep (6.8 ns at the slow corner), which the shift period allows many times
over. No multicycle path is needed.

The flow's shift rounds of hold repair (after the tree, on the global routes and in
the hold ECO) used to hold ``scan_en`` at 1 as well. They now leave it free, as the
shift mode does, through ``test_case`` in flow/backend.tcl. These sessions run with the
functional constraints, against which ``scan_en``'s 6.8 ns tree reads as a setup miss
of about 10 ns that would block hold repair on it, so its setup is taken out while a
shift round runs and timed at sign-off against the shift period.

doc/integration.rst now says in which mode each test control is timed: ``scan_en`` in
``shift`` only, ``test_mode`` in none, since it is static during a test.

New build
---------

The first build of these changes from an empty folder (commit 00cd188) stopped in
global routing::

   core_clk late root buffers made stronger on global routes:  1
   [ERROR EST-0104] inconsistent parasitics state

The global routes' step makes a late root buffer stronger when its sinks are the
latest, and the release 1.1 build never had to (0 there, 2 at the tree stage). The
resize marks the buffer's nets for a new estimate. An estimate on placement clears
that mark and the global routes' estimate does not, so the next balance buffer's
insertion refused to start. The step now estimates on placement after such a resize,
before the routes' estimate that replaces it (commit eca17b2). A session started from
the same tree database then went through the resize (1 buffer) and the balance steps
(503 balance and 268 lead buffers) without a stop. The build was started again from an
empty folder.

The second start, from an empty folder at commit eca17b2, went through global and
detailed routing. Its setup ECO was then refused::

   open_nets_count                         0            4  worse
   result rejected: worse in open_nets

The router had written four rerouted clock branch nets back with a Metal5 run
reduced to a single point. On ``clock_branch_core_clk_north_3_6_net`` the detailed
route had a Metal5 path from (1853.28, 1740.48) to (1875.36, 1740.48) um, and the ECO's
route kept both via stacks but wrote that path as one point, so the extraction left
``clock_head_core_clk_77/A`` unreached. Every pin of the four nets still had its via
stack. The routing rule was already lifted, so this is not the rule nets' fault seen
in release 1.1's first setup ECO. Its cause in the router was not traced.

The ECO now strips the wires of the nets that its extraction finds open, routes them
again from their guides and extracts once more, for up to two rounds (commit
fedb8a0). Run on the same detailed routes in the same folder, one round mended all
four nets and the setup ECO was accepted:

=========================  ===============  ============
figure                     detailed route   setup ECO
=========================  ===============  ============
setup, slow, func          -0.232 ns        +0.174 ns
hold, fast, func / shift   +0.003 ns        +0.035 ns
open extracted nets        0                0
markers, antennas          0, 0             0, 0
=========================  ===============  ============

Through this point the build reads better than release 1.1's: setup -0.101 ns on the
global routes after repair (release 1.1: -0.319 ns), -0.232 ns after detailed routing
(-0.227 ns), with no overflow and no marker. Its ECO's clock balance added 932 buffers
to core_clk against release 1.1's 339.

This build is not a release record, since it was resumed after a flow change.

The rest of that build
----------------------

The hold ECO was accepted (setup +0.174 ns, hold +0.212 ns slow and +0.051 ns fast,
no open net), and the make went on to the sign-off command and the own checks
(``make signoff SIGNOFF_JOBS=12 BACKEND_CPUS=7-14``, without ``--record``). The
sign-off command gave ``SIGNOFF FAIL``: 29 checks passed, and ``record`` failed 3 of
its 18 items, since the committed ``runs/signoff.csv`` was still release 1.1's
(power 76.139 against 73.783 mW, 74,302 timed endpoints against 64,165, 15 exceptions
against 16). Its figures: setup +0.331 ns, hold +0.051 ns, 134,938 placed cells. The
own checks failed ``check-clock`` (core_clk 0.465 ns against 0.40 ns at the slow
corner, in every mode) and ``check-pin-map`` (release 1.1's tap map); every other own
check passed and every failure case failed its bad input. Release 1.2
(runs/release_1_2.rst) is one clean make of the same flow files: its stage databases
through the hold ECO are equal byte for byte to this build's, and so is every figure
of its sign-off report but the bench's simulation time.
