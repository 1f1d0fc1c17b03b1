Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that a failing case shows are listed. A second pass
over the plan and the requirements after the first fixes gave cases S1 to S6.
Each row gives the failing case, its severity, the fix and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window is read while pair 0 of a new epoch has overwritten the
       oldest slot and pairs 1 to 3 have not, or after a core reset between
       pairs, so the fit mixes two epochs.
     - high
     - A channel is eligible only with no open epoch; its beats wait from the
       cycle after the pick to the end of the lane phase; after a core reset
       a channel's beats are discarded until its next pair 0.
     - ``test=hazards`` (pick one cycle after a pair 0), ``test=reset``
       (core reset between pairs)
   * - R2
     - An AHB transfer in the first cycle after reset is lost behind an
       internal reset synchronizer; a read during core reset hangs; a core
       reset that clears a one-cycle acknowledge repeats a write.
     - high
     - No reset synchronizers, resets released synchronously by the chip;
       a core-in-reset flag in the fabric domain gives ERROR and drops the
       request; the core acts only on a request seen low since its reset.
     - ``test=reset``
   * - R3
     - BIST started while iterating, link beats lost during the March, result
       records from March data, windows counted full of zeros afterwards.
     - high
     - BIST start, table loads and state writes refused while the engine
       runs; table and state access refused during BIST; link stopped around
       BIST; windows, tables and states invalid after it.
     - ``test=bist``
   * - R4
     - ``A_BIST_EN`` has no Liberty arc and separate gated ``A_CLK`` and
       ``A_BIST_CLK`` nets hide their skew, so the ``bist`` mode times
       nothing new.
     - medium
     - One clock gate drives both clock pins; ``bist`` keyed on
       ``bist_active``; ``A_BIST_EN`` from a register beside the macro,
       bounded by a commented ``set_max_delay``.
     - sign-off timing in ``bist`` at both corners; BIST run on the final
       netlist (gate simulation of ``test=bist``)
   * - R5
     - Zero amplitude makes the normal matrix singular and the step
       arbitrary.
     - medium
     - Pivot floor; the record carries the ``ill`` flag (see S3 for the
       outcome).
     - ``test=fits`` (zero-amplitude channel)
   * - R6
     - The SRAMs' large input hold times fail by about 0.7 ns on some 2,700
       pins if their clocks are balanced with the channel registers.
     - medium
     - Macro clock pins about 0.8 ns early on a branch of their own; hold
       repair for the rest.
     - hold at both corners after the tree (``flow/cts.tcl``, whose
       ``9_cts_macro_clock.txt`` gives each macro's lead, 0.48 to 0.84 ns on
       the first tree); the clock check ``make check-clock`` holds the lead
       to 0.6 to 1.0 ns on the final layout (0.63 to 0.92 ns on run 4,
       runs/signoff_run4.rst)
   * - R7
     - 97 scan flops and their clock buffers do not fit within 50 um of the
       sample pins.
     - medium
     - A pocket of about 120 x 170 um at each edge.
     - floorplan check; sample port timing
   * - R8
     - Sizing the core from the area before scan gives 53 to 54% after scan
       replacement.
     - medium
     - Utilization counted after scan replacement.
     - floorplan check (utilization)
   * - R9
     - With fixed tap pairs per lane three lanes split the pairs 2, 1, 1 and
       gain nothing.
     - medium
     - Taps dealt to lanes round robin by the feeder.
     - ``test=workload`` (iteration cycles at two lanes). One and three
       lanes are not built.
   * - R10
     - The centre width used the whole die width.
     - low
     - Centre derived from the die by the floorplan script (1,140 um at the
       present die, with the 60 um edge channels).
     - floorplan script
   * - R11
     - Two 32-bit reads of a state word can straddle a write-back.
     - low
     - The low-half read latches the high half.
     - ``test=ahb`` (reading a running channel's state), ``test=state``
       (back-to-back reads of running channels, also with ``core_clk`` at 40 ns)
   * - S1
     - The state's phase is never moved forward when the window slides, so a
       converged channel is a quarter cycle wrong after one epoch at 250 Hz;
       the record names no epoch.
     - high
     - The state refers to epoch ``n_ref``; each iteration advances it to the
       window's oldest epoch (phase, frequency and code delay); the record
       carries ``n_ref``.
     - ``test=hazards`` (window slides between iterations)
   * - S2
     - Reset flags set asynchronously are used as data by several flops,
       which can disagree and leave the AHB slave hung.
     - high
     - The core-in-reset flag passes two more plain fab_clk flops before any
       logic uses it; the bridge's held address and data have no reset; the
       core side needs no fab-reset flag because it acts only on the
       synchronized request.
     - ``test=reset`` (core reset in each cycle of a transfer); crossings
       check
   * - S3
     - A channel whose amplitude reaches zero can never track again, because
       its matrix stays singular whatever the measurements.
     - high
     - Amplitude is factored first; when a later pivot fails the amplitude
       alone is solved and written back.
     - ``test=fits`` (amplitude recovering from zero)
   * - S4
     - Pair 0 accepted in the cycle of the pick overwrites the oldest slot
       before the lane phase reads it.
     - high
     - Beats blocked from the cycle after the pick; the open flag and
       ``fill`` are checked again in that cycle, and the pick is dropped if
       the channel is open or its window is no longer full.
     - ``test=hazards`` (pair 0 in the pick cycle; pair 0 followed by a wrong
       pair, swept across the pick)
   * - S5
     - A channel given a new satellite is fitted to the old satellite's
       window.
     - medium
     - A state write clears the channel's window and waits for its next
       pair 0; the correlator is retuned first.
     - ``test=hazards`` (state write clears the window)
   * - S6
     - BIST started in mid-epoch leaves a half-overwritten epoch that is then
       committed.
     - medium
     - The end of BIST clears every open epoch and makes every channel wait
       for its next pair 0.
     - ``test=bist`` (BIST started mid-epoch)
