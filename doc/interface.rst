Interface
=========

``trk_engine`` meets the chip at the correlation link and the result stream on
``core_clk``, an AHB-Lite slave on ``fab_clk``, the sample pass-through on
``smp_clk``, and the test ports. Number formats of the state and of the fit are
in :doc:`arithmetic`, and the port budgets in :doc:`integration`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 117.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - AHB reset (HRESETn), active low
   * - ``smp_clk``
     - in
     - 1
     -
     - sample bus clock, 65.472 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - smp_clk
     - sample bus reset, active low
   * - ``corr_valid``, ``corr_ready``
     - in, out
     - 1, 1
     - core_clk
     - correlation link handshake
   * - ``corr_data``
     - in
     - 64
     - core_clk
     - one tap pair, see `Correlation link`_
   * - ``corr_chan``
     - in
     - 4
     - core_clk
     - channel of the beat
   * - ``corr_pair``
     - in
     - 2
     - core_clk
     - tap pair of the beat (taps 2p and 2p+1)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - core_clk
     - result stream handshake
   * - ``res_data``
     - out
     - 64
     - core_clk
     - result record beat
   * - ``res_last``
     - out
     - 1
     - core_clk
     - marks the last beat of a record
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - fab_clk
     - AHB-Lite slave: ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in;
       ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out
   * - ``smp_in_data``, ``smp_in_valid``
     - in
     - 96, 1
     - smp_clk
     - sample bus from the RF front-end interface
   * - ``smp_out_data``, ``smp_out_valid``
     - out
     - 96, 1
     - smp_clk
     - the same bus, two smp_clk cycles later
   * - ``scan_en``
     - in
     - 1
     - static in function
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - held at 1 through scan test; holds every SRAM disabled
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - chain clock
     - chains 0 to 7 on core_clk, 8 on fab_clk, 9 on smp_clk

In functional use ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is driven
low until the chains are stitched in the layout.

Correlation link
----------------

A beat moves when ``corr_valid`` and ``corr_ready`` are both high at a rising
edge of ``core_clk``. ``corr_ready`` comes straight from a register, so it
never depends on the beat offered in the same cycle. Behind it a receiver
buffer holds two beats, and ``corr_ready`` is low while the buffer is full. It
is low during a core reset and goes high at the first rising edge that samples
``core_rst_n`` high, so the first beat can move at the edge after that. Once
``corr_valid`` is high, the correlator holds the beat until it is taken.

``corr_data`` carries two taps of one epoch of channel ``corr_chan``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - I of tap 2p
   * - 31:16
     - Q of tap 2p
   * - 47:32
     - I of tap 2p+1
   * - 63:48
     - Q of tap 2p+1

The correlator sends the pairs of one channel's epoch in the order 0, 1, 2, 3,
and may interleave beats of other channels. The epoch is committed when its
pair 3 is written into the store. Each channel keeps:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``fill``
     - committed epochs in the window, 0 to 64 (64 is a full window)
   * - ``epoch_num``
     - epochs committed since the window was last cleared, 16 bits, wrapping
   * - ``open``
     - set in the cycle after a pair 0 of the channel leaves the link
       receiver for the write staging, cleared when the epoch's pair 3 is
       written or the channel goes idle (a wrong pair or a clear)
   * - ``next_pair``
     - the pair the writer expects; ``idle`` when it waits for a pair 0

The writer treats each accepted beat by the channel's ``next_pair``:

.. list-table::
   :header-rows: 1

   * - Beat
     - Channel waiting for pair 0 (idle)
     - Channel expecting pair p
   * - pair 0
     - written, ``open`` set, expects pair 1
     - window cleared (``fill`` 0), ``LINK_ERR`` set, then written as a new
       epoch's pair 0
   * - the expected pair p
     - not possible
     - written; pair 3 commits the epoch
   * - another pair 1 to 3
     - discarded silently
     - discarded, window cleared, channel idle, ``LINK_ERR`` set

A channel's window is also cleared, and the channel made to wait for its next
pair 0, by a core reset, by the end of a memory BIST run, and by any write to
the channel's state. A cleared window starts again at ``epoch_num`` 0 after a
reset, BIST or state write, while after a protocol error ``epoch_num`` keeps
counting. A clear in the same cycle as a beat's judgement comes first, so the
beat is judged as for a waiting channel, and a pair 3 that waits in the write
staging at the clear is written but does not commit.

Beats of the channel being iterated wait in the link receiver from the cycle
after the channel is picked to the end of its lane phase (about 270 cycles).
The receiver is in order, so while such a beat is at its head, beats of other
channels wait behind it and the link stops once the buffer is full. The
correlator must therefore buffer about 2.3 us of beats. The link also stops
while the write staging waits for its bank and around a BIST run.

Result stream
-------------

Every finished iteration leaves one record of three beats, ``res_last`` high
on the third. A beat moves when ``res_valid`` and ``res_ready`` are high at a
rising edge of ``core_clk``. Once ``res_valid`` is high the beat stays until it
is taken. Records leave in the order in which their iterations finished.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 15:0
     - amplitude ``amp``
   * - 0
     - 31:16
     - reference epoch ``n_ref`` that the state refers to
   * - 0
     - 39:32
     - iteration count ``iter`` after this iteration
   * - 0
     - 40
     - ``converged``
   * - 0
     - 41
     - ``ill``: a pivot fell below the floor
   * - 0
     - 42
     - ``stale``: the state had to move more than 255 epochs (modulo 2^16
       epochs)
   * - 0
     - 43
     - 0
   * - 0
     - 47:44
     - channel
   * - 0
     - 63:48
     - 0
   * - 1
     - 31:0, 63:32
     - code delay ``tau``, carrier phase ``phi``
   * - 2
     - 31:0, 63:32
     - frequency ``omega``, frequency rate ``alpha``

The result FIFO holds four records. A record enters it in the cycle of the
iteration's last state write, and its first beat is offered two cycles later
when the FIFO was empty. An iteration starts only when the FIFO has room for
its record, and only iterations add records, so a stalled navigation processor
stops the engine between iterations and no record is ever lost.

AHB-Lite slave
--------------

The slave answers 32-bit transfers (``ahb_hsize`` = 2) at word addresses, and
``ahb_haddr[1:0]`` is ignored. Only ``ahb_htrans[1]`` is decoded, so SEQ is taken
as NONSEQ and BUSY as IDLE, and ``ahb_hburst`` and ``ahb_hprot`` have no effect. A
burst is therefore a sequence of single transfers. IDLE and BUSY transfers get a
zero-wait OKAY. Every NONSEQ or SEQ transfer crosses to the core clock and back
through two-flop synchronizers each way, so it has wait states. A register access
has about five ``fab_clk`` wait states, a table or state access up to five
``core_clk`` cycles more, and a transfer that follows another waits about two
more cycles while the handshake returns to zero. The exact count depends on the
phase of the two clocks.

An ERROR response takes two cycles, as AHB-Lite requires, and the transfer
has no effect. The slave answers ERROR:

* to every transfer while ``core_rst_n`` is low or its release has not yet
  reached the fabric side (see `Resets`_)
* to a transfer with ``ahb_hsize`` other than 2
* while the engine runs (``CTRL.RUN`` or ``STATUS.BUSY`` set), to any access of
  the shape table window, to a write into the state window, and to a write to
  ``CTRL`` that sets ``BIST_START``
* while BIST runs (``STATUS.BIST_BUSY`` set), to any access of the shape table
  or state window and to any write to ``CTRL``

Unmapped addresses, and register bits that the table below does not
name, read as zero and ignore writes.

Registers
~~~~~~~~~

Offsets are byte addresses within the 8 KB window of ``ahb_haddr[12:0]``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54524B01
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN`` starts and stops the engine; [1] ``BIST_START``, writing 1
       starts the memory BIST, reads 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY``, an iteration is in progress; [1] ``BIST_BUSY``;
       [2] ``BIST_DONE``; [3] ``BIST_FAIL``; [4] ``TABLE_VALID``;
       [8] ``LINK_ERR``, sticky, write 1 to clear (a link error in the
       cycle of the clearing write leaves it set)
   * - 0x00C
     - ``CHAN_EN``
     - RW
     - 0xFFFF
     - [15:0] channels that may be iterated
   * - 0x010
     - ``TAP_SPACING``
     - RW
     - 16
     - [7:0] tap spacing in 1/64 chip
   * - 0x014
     - ``KAPPA``
     - RW
     - 43577
     - [15:0] chips per carrier turn times 2^26
   * - 0x018
     - ``CONV_SHIFT``
     - RW
     - 4
     - [3:0] convergence threshold, as a right shift of the step limits
   * - 0x01C
     - ``ITER_COUNT``
     - RO
     - 0
     - [31:0] iterations finished since the core reset
   * - 0x020
     - ``LIMIT_A``
     - RW
     - 0x00002000
     - [30:0] amplitude step limit
   * - 0x024
     - ``LIMIT_T``
     - RW
     - 0x00400000
     - [30:0] code delay step limit (0.25 chip)
   * - 0x028
     - ``LIMIT_P``
     - RW
     - 0x20000000
     - [30:0] phase step limit (1/8 turn)
   * - 0x02C
     - ``LIMIT_W``
     - RW
     - 0x01000000
     - [30:0] frequency step limit (3.9 Hz)
   * - 0x030
     - ``LIMIT_F``
     - RW
     - 0x01000000
     - [30:0] frequency rate step limit
   * - 0x040
     - ``BIST_MAP``
     - RO
     - 0
     - [10:0] failing macros of the last BIST run: bit 4h+p is the
       correlation bank of half h and pair p, bits 8 and 9 the shape tables
       of lanes 0 and 1, bit 10 the state store
   * - 0x100 + 4c
     - ``CHAN_STATUS[c]``
     - RO
     - 0
     - [6:0] ``fill``; [7] ``open``; [8] state valid; [31:16] ``epoch_num``
   * - 0x800 + 4i
     - ``SHAPE[i]``
     - RW
     - 
     - shape table word i, 0 to 255 (``R`` in 15:0, ``S`` in 31:16). A write
       goes to the table of every lane and sets ``TABLE_VALID``; a read
       returns lane 0's copy
   * - 0x1000 + 32c + 8w
     - ``STATE[c][w]`` low half
     - RW
     - 
     - bits 31:0 of state word w (0 to 3) of channel c. A read also latches
       bits 63:32 of the same word
   * - 0x1004 + 32c + 8w
     - ``STATE[c][w]`` high half
     - RW
     - 
     - a read returns the high half latched by the last low-half read of any
       state word, or 0 after a core reset until the first low-half read. A
       write writes bits 63:32

Writing ``CTRL``, ``CHAN_EN``, ``TAP_SPACING``, ``KAPPA``, ``CONV_SHIFT`` or
a limit while the engine runs is allowed. An iteration copies ``TAP_SPACING``,
``KAPPA``, ``CONV_SHIFT`` and the limits in the cycle after its pick and uses
the copies throughout, so a later write applies from the next iteration.
``RUN`` and ``CHAN_EN`` are looked at for each pick, one cycle late, so a pick
can still happen in the cycle after the write that clears them. Software stops
the engine by clearing ``RUN`` and waiting for ``BUSY`` to clear. The iteration
in progress finishes and leaves its record.

State words
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - ``phi``
     - ``tau``
   * - 1
     - ``alpha``
     - ``omega``
   * - 2
     - [63:43] written as 0 by an iteration, [42] ``stale``, [41] ``ill``,
       [40] ``converged``, [39:32] ``iter``
     - [31:16] ``n_ref``, [15:0] ``amp``
   * - 3
     - not used by the engine
     - not used by the engine

A write to any half of a channel's state sets the channel's state-valid flag
and clears its window, so the channel waits for 64 fresh epochs before its
next iteration. Software retunes the correlator to a new satellite first, then
writes the new state with ``n_ref`` = 0, which is the first epoch committed
after the write. An iteration writes words 0 to 2 and never word 3.

A 64-bit word is read low half first. The low-half read latches the high half
of the same word in the same cycle, so a write-back between the two reads
cannot tear the value.

Iterations
----------

With ``RUN`` set and no BIST running, the scheduler picks the next channel
round robin (the lowest channel number after the last one picked, wrapping)
among the eligible ones. After a core reset, the first pick is the lowest
eligible channel. A channel is eligible when its bit of ``CHAN_EN`` is
set, ``TABLE_VALID`` and its state-valid flag are set, its window is full
(``fill`` = 64), no epoch is open, and the result FIFO has room for a record.
Eligibility is registered, so it is one cycle old at the pick. In the cycle
after the pick (the check cycle) the channel's beats are held back in the link
receiver and its ``open`` flag and ``fill`` are looked at again. If a pair 0 of
the channel left the receiver in the cycle of the pick or the one before, the
channel is open or its window has been cleared by a wrong pair after it, and
the pick is dropped. A dropped pick reads no state and writes no record, and the
channel still counts as the last one picked. A pair 0 that reaches the head of
the receiver from the check cycle on waits there until the lane phase ends, so
the window that the iteration reads is never touched.

An iteration reads the channel's state, advances it to the window's oldest
epoch, runs the lane phase over the 512 stored correlations, solves, and
writes words 0 to 2 back while its record enters the result FIFO. It takes
at most 400 core_clk cycles from the first state read to the write-back.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB write into a channel's state and the engine's write-back of it
     - cannot meet. State writes are refused (ERROR) while ``RUN`` or ``BUSY``
       is set, and write-backs happen only while ``BUSY`` is set.
   * - AHB read of a state word and the engine's read or write-back of the
       state port in one cycle
     - the engine goes first and the AHB read waits, at most three cycles. The
       read returns the whole 64-bit word as it was before or after the
       write-back, never a mix, and the high half comes from the latch.
   * - Link beat of a channel and the pick of that channel
     - a pair 0 that left the receiver in the pick cycle or the one before
       drops the pick, whether the channel is then open or its window has
       been cleared. From the check cycle the channel's beats wait in the
       receiver until the lane phase ends.
   * - Link write and lane read of the same bank in one cycle
     - the read goes first, and the write waits in the write staging for a
       cycle.
   * - Clear of a channel (core reset, end of BIST, state write) and a beat of
       that channel
     - the clear comes first (see `Correlation link`_).
   * - BIST start while an iteration runs or ``RUN`` is set
     - ERROR, no effect. The iteration goes on.
   * - ``RUN`` and ``BIST_START`` set in one write with the engine stopped
     - BIST runs first, and ``RUN`` stays set. Tables and states are invalid
       after the run, so no channel is eligible, and table and state writes
       are refused until ``RUN`` is cleared.
   * - AHB access of the tables or states, or a ``CTRL`` write, while BIST runs
     - ERROR, no effect.
   * - Result stream stalled while an iteration finishes
     - the record enters the FIFO. With four records queued no iteration
       starts, and the engine waits between iterations.
   * - ``RUN`` cleared during an iteration
     - the iteration finishes and leaves its record.
   * - ``LINK_ERR`` set by a beat and cleared by a write in one cycle
     - it stays set.
   * - Two AHB transfers back to back
     - the second is taken at the end of the first and waits
       (``ahb_hreadyout`` low) until the first has returned from the core
       domain.

Memory BIST
-----------

Writing 1 to ``CTRL.BIST_START`` with the engine stopped starts a March C-
test of all eleven SRAMs at once, through their BIST ports:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
over every address of each macro with all data and mask bits. ``BIST_BUSY``
rises in the cycle after the core performs the write and stays high for 5,130
``core_clk`` cycles when the write staging is already empty, longer while it
drains.

``corr_ready`` follows ``BIST_BUSY``, inverted and one cycle later, so it is
low for as many cycles as ``BIST_BUSY`` is high. The macros' ``A_BIST_EN`` is
high only while ``corr_ready`` is low, with at least three cycles to spare on
each side, and ``A_MEN`` and ``A_BIST_MEN`` are low at the clock edge at which
it changes. At the end of the run the engine clears every channel's window
(``fill``, ``epoch_num``, ``open``, and the wait for pair 0), clears
``TABLE_VALID`` and every state-valid flag, sets ``BIST_DONE``, and sets
``BIST_FAIL`` and ``BIST_MAP`` from the compare results, all in one cycle.
Beats taken before ``corr_ready`` falls are judged and written before the
March starts, and the clear at the end of the run removes them. The March ends
with a read of zeros, so every table and state word reads zero after a passing
run. ``BIST_DONE`` stays set until the next start. No result record is
produced during a run.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released synchronously to its own clock by the chip. The block has no reset
synchronizer, so a port works in the first cycle after its reset ends. No port
takes a transfer while the logic behind it is in reset, the AHB port on the
condition given below for ``fab_rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What is seen at the ports
   * - ``core_rst_n``
     - 60 ns (3 fab_clk cycles) and 8 core_clk cycles, whichever is longer
     - ``corr_ready`` and ``res_valid`` low at once. Beats in the receiver
       are lost, and every channel waits for its next pair 0. A record in
       mid-stream is cut off, its last beats never come, and the rest of the
       FIFO is lost. Every window is cleared, the
       engine and any BIST run stop, ``TABLE_VALID`` and the state-valid flags
       clear, and the registers return to their reset values. SRAM contents
       are kept but count as invalid. The AHB slave answers ERROR, as below.
   * - ``fab_rst_n``
     - 60 ns (3 fab_clk cycles)
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY at once, and a pending
       request to the core is dropped. The engine and the link are not
       affected.
   * - ``smp_rst_n``
     - 46 ns (3 smp_clk cycles)
     - ``smp_out_valid`` low at once, and both stages' valid bits clear. The
       reset does not touch the data stages.

While ``core_rst_n`` is low the fabric side answers every AHB transfer with
ERROR. It learns of the core reset through a flag that the reset sets at once
and that is released through two fab_clk flops, then passed through two more
fab_clk flops before any logic uses it. It therefore acts on the reset from
the third fab_clk edge after the assertion. It answers ERROR to a transfer
sampled at the fourth fab_clk edge after the release or earlier (the fifth
when the release falls close to an edge), and performs one sampled later. A
transfer that the core has not yet acknowledged when the fabric side acts gets
ERROR, and one that it has acknowledged may still end with OKAY. A write in
either may or may not have reached the core, where the reset then returns every
register anyway and the tables and states count as invalid. The core acts only
on a request that it has seen low since its own reset ended, so no transfer is
taken twice.

A fab reset drops the request line. The bridge's held address and data have
no reset, so a core that has already taken the request performs the complete
write, and one that has not performs none. A taken read or write gets no
acknowledge. After a fab reset the fabric side waits until it has seen the
core's acknowledge low before it sends another request. While ``fab_rst_n``
is low the master must drive IDLE, as AMBA requires. The slave does not mask
its address phase in reset, so a NONSEQ or SEQ seen then gets a zero-wait
OKAY, is not performed, and may overwrite the held address of a request that
the core is taking in that cycle.

The resets may be asserted together or alone, in any order, and may overlap.
The only register that another domain's reset touches is the fabric side's
core-in-reset flag, which ``core_rst_n`` sets. When ``fab_rst_n`` ends after
``core_rst_n``, a transfer in the first four fab_clk cycles after the fab
release gets ERROR, with no effect, or OKAY and is performed.

Sample bus
----------

``smp_out_data`` and ``smp_out_valid`` follow ``smp_in_data`` and
``smp_in_valid`` two smp_clk cycles later, through exactly two register
stages, one at the west edge and one at the east edge. A stage loads its data
only when its valid input is high, so the output data holds its last value
while ``smp_out_valid`` is low.

Scan and test
-------------

``test_mode`` = 1 holds every SRAM's ``A_MEN`` and ``A_BIST_MEN`` low, so
scan shift and capture cannot write a macro. ``scan_en`` drives the test
enable of every clock gate. The chains are stitched in the layout, and the RTL
ties ``scan_out`` low.
