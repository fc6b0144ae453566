Design review table
===================

Each row is a fault that a concrete case shows in the plan or the design, with
its fix and the test or run that covers it. Rows DR-1 to DR-8 come from the
review of the plan before any design work. Rows DR-9 to DR-14 come from a
second reading of the plan against the requirements, in which nothing was run.
Rows DR-15 to DR-20 come from reading the RTL and from unit and top-level testbench results, DR-21 from the crossing check of a routed run, DR-22 from the full-length rate runs, DR-23 from the I/O timing budget, DR-24 and DR-25 from the ownership model of the fix of DR-22, DR-26 from the egress link-fill testbench, DR-27 to DR-31 from the review of the maximum frame length and the scheduler change before their RTL was written, DR-32 from the maximum frame length work, and DR-33 to DR-37 from the review of the receive delay training before its RTL was written.
DR-38 comes from the egress link-fill testbench with mixed frame lengths, and
DR-39 to DR-43 from the review of the express class before its RTL was
written. DR-44 to DR-46 come from top-level runs at the pins, DR-47 to DR-50
from the review of their fixes, in which the reviewer also ran a probe of the
core alone, DR-51 from the top-level scenarios of the fixes, DR-52 from
top-level runs of two frames on an idle link, and DR-53 to DR-58 from the
review of the fixes of DR-51 and DR-52, in which the reviewer also ran cases
on a copy of the core unit testbench. DR-59 comes from top-level runs of a
burst of fragments that each add a cell, and DR-60 to DR-66 from the review
of its fix, in which the reviewer ran probes of the cell manager and the core
alone and out-of-context runs of the cell manager. A later fault gets a new
row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - All 8 ports send 10-byte fragments at 750 Mb/s, 75 M fragments/s
       against one admission event per 75 MHz cycle. A small clock offset or
       the aborts after one header error leave a backlog that never drains,
       the header FIFOs overflow and decisions fall far behind the 2 us
       budget.
     - high
     - Only first fragments and fragments that add a cell are admission
       events, at most 37.5 M/s sustained and 53.9 M/s over a 125 us window
       (specification, Sizes and margins). Every other fragment takes its
       frame's standing decision through the per-port fragment queue.
     - Top-level scenario ``dr1_full_rate``: 10-byte fragments on all ports,
       MAC clocks 200 ppm fast, one uncorrectable header, no FIFO overflow,
       first byte out within 2 us.
   * - DR-2
     - A frame's first fragment has an uncorrectable header while its context
       is idle. The port resyncs, the second fragment finds the context idle,
       starts a new frame, and the tail reaches the switch as a good frame.
       The same follows a clock loss or a core reset.
     - high
     - A flush epoch per port advances on HUNT entry, clock loss, receive
       reset and core reset. A context with a stale epoch is discarding, idle
       or not, and a partial frame it holds is aborted first, in order.
     - Top-level scenarios ``dr2_first_fragment`` (an uncorrectable header
       on a first fragment, and one followed after three idle frames by the
       end fragment of a partial frame) and ``dr2_reset_and_clock`` (core
       reset and clock stop in mid-traffic); core unit test (d).
   * - DR-3
     - A receive reset alone jumps a FIFO write pointer to zero while the core
       samples it, so stale records are read as new. A reset shorter than the
       clock monitor's window is never seen.
     - high
     - Every receive reset is a request to the clock monitor, which latches
       it, resets the FIFO read side before the write side and releases the
       write side first.
     - Top-level scenario ``dr3_rx_resets``: resets of rx_a and rx_b alone
       of 30, 50, 200 and 400 core cycles around back-to-back fragments;
       reset controller unit test with 50 ns and 2 us pulses.
   * - DR-4
     - The activity toggle that the clock monitor watches is held in the
       receive reset, so after a clock stop the monitor never sees the clock
       return and the ports stay down.
     - high
     - The toggle runs on the divided receive clock and is reached by no
       reset.
     - Top-level scenario ``dr4_clock_stop``: MAC A stopped for 10 us
       mid-fragment, restarted at another phase, MAC B untouched.
   * - DR-5
     - A queue holds one frame. The reader issues its last read and empties
       the queue in the cycle in which the write engine enqueues the next
       frame, so the next frame is orphaned or its cells join the free list.
     - high
     - Enqueue, dequeue and the end-of-frame free share one read-modify-write
       pipeline on the queue table, with forwarding.
     - Ownership model (Murphi); cell manager unit test with an enqueue and
       an abort free of the same queue, each at every offset from 9 cycles
       before to 7 after the done of the queue's only frame (289
       combinations); top-level scenario ``dr5_commit_offsets``.
   * - DR-6
     - A fragment is admitted for many cells, the clock stops after a few
       were written, and the abort frees nothing, leaking cells and
       occupancy. Cells taken as words are written leave a head-drop off by
       one for good.
     - high
     - The write engine takes exactly the granted cells when the decision
       arrives, so a chain always holds what admission counted. Aborts and
       departures free whole chains and report their length.
     - End-of-run invariant in every top-level run and in the ownership
       model.
   * - DR-7
     - A context is remapped to another Port-ID nibble while frame F is
       partial. F's later fragments miss, and the first fragment of G on the
       new Port-ID joins F, so F and G leave as one frame.
     - medium
     - A configuration write that changes a context's valid bit or Port-ID
       nibble is a flush of that context through the classifier.
     - Top-level scenario ``dr7_remap``; core unit test (c).
   * - DR-8
     - With the descriptor stored in the buffer, 73-byte frames need 90 % of
       write slots in a burst and 71 % of read slots.
     - high
     - The descriptor moves to a side table indexed by the head cell.
     - Top-level scenarios ``dr8_short`` (in CI) and ``dr8_rates`` (long
       set): 65 and 73 byte frames at 6 Gb/s in, a drain at 8 Gb/s out and
       a 93.75 us burst at 1 Gb/s, reporting slot use and peak FIFO fill.
       The rate runs charge every buffer read to a word of its frame and
       found no extra read. The slots above the budget right after a pause
       are the refill of the egress FIFOs.
   * - DR-9
     - A committed frame of Port-ID 0x105 waits behind a pause, and the CPU
       changes the context's Port-ID nibble to 2. If the link header took the
       nibble from the live table, the frame would leave as 0x205.
     - high
     - The descriptor holds the full 12-bit Port-ID and the source port,
       latched at commit, and the link header is built from the descriptor
       alone.
     - Top-level scenario ``remap_waiting``.
   * - DR-10
     - A receive reset while a port's fragment queue holds entries whose
       payload is already in the payload FIFO. Clearing only the fragment in
       progress pairs later headers with the wrong payload, and clearing the
       queue leaves the outstanding decisions unmatched with their cells
       counted for good.
     - high
     - Every queued entry of the port is marked aborted without payload and
       retired when its decision returns, freeing any granted cells. The FIFO
       read side is reset only once the queue is empty.
     - Core unit test (b); top-level scenario ``dr3_rx_resets``, receive
       resets of 30 to 400 core cycles around back-to-back fragments.
   * - DR-11
     - The average is updated only at first fragments, so after a long pause
       and a drain a silent T-CONT keeps its high average and the next frames
       are dropped into an empty buffer.
     - high
     - Admission also updates every T-CONT's average at a fixed interval.
       Adm cycle 64k+63 after the initialization sweep is reserved for the
       sweep of T-CONT k mod 512 and takes no event, so every T-CONT is swept
       exactly every 32,768 cycles (437 us) under any load. The bit-exact
       model has the same schedule. The first fix used cycles no event took,
       which a saturated event FIFO never left.
     - Admission model load run with a pause and a silent T-CONT
       (``doc/figures/pause_decay.csv``); top-level scenario ``avg_decay``;
       admission unit test with an event in every adm cycle, which saw no
       sweep in 39,959 cycles before the reserved slot and a longest gap of
       63 cycles after it.
   * - DR-12
     - The flush epoch advances while the end-fragment header of context C
       is still in the header FIFO. The classifier then reads it as stale and
       leaves C idle with the current epoch, so the tail of C's next frame,
       whose first fragment was lost, is admitted as a whole frame.
     - high
     - On a device flush the header FIFOs are frozen and the classifier
       pipeline drained before the epochs advance, and the FIFO read side is
       released only after that.
     - Core unit test (a); top-level scenario ``dr2_reset_and_clock``.
   * - DR-13
     - A core reset alone clears FIFO pointers on the core side only. The
       transmitter keeps reading stale words as frames, and the receive FIFOs
       replay old headers and payload out of step.
     - high
     - A core reset first runs the receive-reset sequence for both devices
       and has each transmitter end its current frame as bad and empty its
       egress FIFO, then resets the core.
     - Reset controller unit test; top-level scenario
       ``dr2_reset_and_clock``.
   * - DR-14
     - Link 1 has eight pairs in bank 2 and one in bank 3. With a clock
       divider per bank, the two dividers can start on different edges of the
       250 MHz edge clock, and the bank-3 pair then leaves two bits away from
       the others.
     - medium
     - One divider makes tx_clk for both banks, and the edge clocks of banks
       2 and 3 are stopped together, the divider reset and both restarted
       from one synchronized release.
     - Every full-chip place and route checks that both banks' gearboxes
       take the one bridged edge clock and divider; the gearbox testbench
       checks the bit order. Top-level scenario ``dr14_link1_pairs``: link
       1's eight pairs end TRAIN on the same bit at start-up and after a tx
       reset of link 1; a copy with pair 7 delayed by two dual-edge flops
       fails it.
   * - DR-15
     - Link 1 sends a yellow frame. Egress reports the FORWARD event with the
       frame color in its color field, while statistics takes bit 0 of that
       field as the link. The frame is counted on link 1
       only because it is yellow. Green and red frames of link 1 count on
       link 0.
     - medium
     - Egress now sets the color field of every FORWARD event to its link
       number before the event crosses into core_clk.
     - The top-level testbench compares the forwarded-good counter of each
       link with the good frames that arrived on it, which catches this
       whenever a link carries frames of more than one color. Twelve of the
       CI scenarios failed on it before the fix and pass after it.
   * - DR-16
     - PLL_A loses lock. The board reset of the register bus includes both
       lock signals (``rtl/top/marettimo_top.sv``), so IRQ_STATUS is
       cleared asynchronously before the two-flop synchronizer can record
       the event in bit 6 (``rtl/regbus/spi_regbus.sv``). The bit
       can never be read as one.
     - low
     - Bit 6 of IRQ_STATUS now sits in flops that no reset reaches. They
       start at zero, are armed after the first lock, are set by any fall of
       either lock and are cleared only by writing one.
     - Register bus unit test with its reset built from the PLL locks as at
       the top level, which read 0x0080 instead of 0x00C0 before the fix.
   * - DR-17
     - A core reset while queue Q holds ten committed frames. The cell
       manager's initialization empties every queue, the classifier counts
       only contexts that were active, and egress counts only the frames in
       its FIFO, so the ten frames are counted as committed and never as
       dropped or forwarded. The statistics unit also loses up to four
       events in flight and a running clear sweep at a core reset (its unit
       results).
     - low
     - None in the design. The specification states the behaviour exactly:
       frames queued at a core reset stay counted as committed and are never
       counted as dropped or forwarded. The reset sequence empties the
       statistics event paths before the core reset asserts.
     - Top-level scenario ``dr17_queued`` (ten frames held behind a pause at
       a core reset), and a monitor on the statistics unit's inputs in every
       scenario that requires every counter to equal the events taken. No
       run lost an event at a reset.
   * - DR-18
     - A tx reset asserts within two tx cycles before a frame's END word
       leaves. TRAIN replaces the END on the wire, yet the frame is counted
       as forwarded (reported by the egress unit testbench).
     - low
     - The transmitter holds each statistics event two more tx cycles and
       turns a FORWARD into a TX_RESET drop when the link reset replaced the
       END word with TRAIN.
     - Egress unit testbench, tx reset at five offsets around a frame's END
       word, which failed at four of them before the fix; top-level scenarios
       ``dr18_tx_reset_end`` (8 ns steps) and ``dr18_tx_reset_sweep`` (2 ns
       steps, long set).
   * - DR-19
     - The core stalls a port for more than 8 us while a 1,500-byte end
       fragment arrives, which the receiver forwarded with 260 free words.
       The payload FIFO fills in mid-fragment, so the receiver writes a
       resync record and pads the rest of the fragment with zero words. The
       classifier has already taken the fragment and closed its frame, and
       the resync record only advances the epoch, so the write engine
       commits the frame with zeros in place of its tail and it leaves as a
       good frame.
     - medium
     - The receiver sets the cut flag of the payload word on every pad word
       and on no other. A popped word with the flag stops the write engine's
       merge and aborts a live frame with reason OVERRUN: its cells are
       freed, its later fragments are discarded and counted, and no word of
       the cut fragment is committed.
     - Receiver device test (every pad word and no other flagged, 7 errors
       before the fix); core unit cases ``cut`` (17 errors before the fix)
       and ``random_cut``; top-level scenario ``dr19_overrun``, which holds
       one port's payload FIFO and failed before the core fix.
   * - DR-20
     - After an uncorrectable header on port 3 the flush sweep visits the
       port's contexts whenever no header is eligible, and each visit marks
       the port as recently served, which keeps its own header ineligible.
       The sweep holds the port's header FIFO for 257 cycles, and a 74-byte
       frame leaves 3.05 us after its last fragment, against 2 us.
     - high
     - A sweep visit now waits for any ready header, including one held back
       for a few cycles by its port's recent operation.
     - Top-level scenario ``dr1_full_rate``, which passes since the fix with
       the worst first byte 0.939 us after the last fragment with the link
       idle (1.417 us counted from the pins alone).
   * - DR-21
     - Link 0's transmitter raises its flush acknowledge while the frame
       state, head register and look-ahead flags change in one tx cycle. The
       acknowledge is an AND of those registers formed in front of the
       core_clk synchronizer, so a glitch can be sampled as an early
       acknowledge and the core reset proceeds with a frame still in flight.
       Found by the crossing check on the routed run of commit c8d5a9e.
     - medium
     - The acknowledge now leaves a tx_clk register, one tx cycle later.
     - The crossing check of the full-chip flow, which failed on both links'
       ``flush_sync`` inputs in runs 5 and 6 and passes from run 7 on.
   * - DR-22
     - All ports send 65-byte frames at 6 Gb/s and every T-CONT has a DRR
       quantum of 1,536 bytes. A queue keeps deficit after each frame, so it
       stays in its round, and each frame waits for the done answer of the
       one before and then for a head answer: 20.6 core cycles per frame
       against 15.2 of link time. Each link drains at 74 % of its rate, the
       output falls behind even the 6 Gb/s input, and the drain after a pause
       reaches 5.05 Gb/s where 6.84 Gb/s is needed. The registered cell
       manager answers and egress requests of the core clock closure made
       this loop longer, and the earlier RTL kept the links full.
     - high
     - The done is split in two. Egress pops a frame from its queue when it
       takes it, and the pop answer names the queue's new head with its
       descriptor and last cell, so a queue in its round needs no further
       request. The free of the chain follows the last read and has no
       answer. The cell manager keeps each frame's last cell beside its
       descriptor (4 more EBRs), and each active list entry keeps its queue's
       head frame (4 more). A lone queue of 65-byte frames now takes a frame
       every 11 to 12 core cycles.
     - ``rate_drain_65`` (``make tb-rates``) drains at 6.84 Gb/s and keeps up
       with the 6 Gb/s input (``runs/dr22-pop-and-free.md``). The egress
       link-fill testbench (``make egress-rates``) keeps a lone queue's link
       full for frames of 65 to 1,518 bytes at quanta of 64, 1,536 and 262,080
       bytes, and ``make egress-drain`` passes. The ownership model checks
       the pop and the free (``make model``).
   * - DR-23
     - MAC B's forwarded clock reaches its gearboxes through the left
       ECLKBRIDGECS and MAC A's does not, while the data pairs had no input
       delay. With the clock centred in the data eye at the pins, as the
       interface asked, MAC B sampled 425 ps (grade 8) and 457 ps (grade 7)
       away from the middle of the bit, outside the window. Found by the I/O
       timing budget.
     - high
     - Every receive data pair passes a fixed DELAYG that matches its clock
       path, 11 taps on MAC A and 29 taps on MAC B, the taps of the edge
       clock and bridged edge clock centring modes. MAC B then differs from
       MAC A only by an assumed 100 ps of bridge delay.
     - The I/O timing budgets of the interface document (``make io-budget``,
       ``runs/io-budget.md``): margins of 300 and 200 ps on grade 8 and 268
       and 168 ps on grade 7 for MAC A and MAC B, with assumed figures
       marked. The receive scenarios pass with the delays in the simulation
       models.
   * - DR-24
     - With the done split into a pop and a free, a reader that sends a
       frame's free as soon as it has read the frame can overtake that
       frame's own pop in the cell manager's arbiter. If the free is spliced
       first while another frame waits behind it, the next splice rewrites
       the frame's ``next[last]``, and the pop then makes a free cell the
       queue's head. Found by the ownership model.
     - high
     - Egress sends a frame's free only after its pop is answered (rule 11
       of the ownership model).
     - The ownership model's broken copy with the early free, which must
       fail in ``make model``; the egress link-fill testbench's port check and
       its broken copy ``free before its pop answer``
       (``make egress-rates-copies``).
   * - DR-25
     - A pop empties a queue, and an enqueue to it follows in the pipeline.
       The activation of the enqueue came 5 cycles after it and the pop's
       answer 8 cycles after the pop, so egress could see the activation of
       a queue that it still held as active and put it in the list twice.
       Found by the ownership model.
     - high
     - Activations wait to the stage of the pop answer (8 cycles), so both
       leave in pipeline order.
     - The cell manager unit testbench, whose copy with the activation not
       delayed fails with an activation of an active queue; the ownership
       model's broken copy with the activation ahead of the pop answer.
   * - DR-26
     - A link carries 16 backlogged queues of 1,518-byte frames, each with a
       quantum of 64 bytes, so every frame needs 24 visits of its queue. The
       scheduler makes no visit while a head that fits waits for the reader,
       so the visits do not overlap the reads, and the link carries frames in
       61 % of its words. Found by the egress link-fill testbench.
     - medium
     - A taken frame waits in a one-frame slot in front of the reader, so
       the scheduler goes on visiting queues while a frame is read. A visit
       that sends nothing takes four cycles.
     - ``many_1518_q1`` and ``many_256_q1`` of ``make egress-rates`` (100 %
       of link words on both links, 61.1 % before), and
       ``rate_drain_default_quantum`` of ``make tb-rates``.
   * - DR-27
     - The maximum table is read with the latched T-CONT after the state
       read, so the state write moves one cycle further from its read. A
       sweep visit three cycles after the end fragment of a stale, active
       context reads the old state and writes DISCARD after the fragment
       wrote IDLE, so the next frame of the context is lost. An aged context
       gets a late AGEING abort that frees the cells of a committed frame.
     - high
     - The state is written four cycles after its read, and the states
       written three and four cycles ahead are both forwarded. The port
       spacing of three cycles and the selection logic stay as they were.
     - Core unit testbench cases with a remap write, a stale visit and an
       aged visit stepped one cycle at a time across a fragment of the same
       context, checking the next frame and the cells (``make core-test``;
       ``make core-dr27-copy`` shows all three failing on the release 1.0
       classifier with the maximum stage added and its forwarding
       unchanged). The core pipeline alone on grade 7 before and after
       (``runs/maxlen-growth.md``).
   * - DR-28
     - The quantum after configuration is 0 (64 bytes). 64 queues of
       1,518-byte frames backed up on one link all fit once every 24 rounds.
       If a fitting head waits for the slot, 1,472 empty visits follow each
       batch and the link runs far below its rate. Passing a fitting head
       over instead lets deficits grow and breaks a 1:24 share of quanta 1
       and 24.
     - medium
     - The fitting head waits for the slot. A lap of the active list that
       sent queues back, took nothing and had no queue waiting for its pop
       answer is missed, and every queue of the next lap then adds m + 1
       quanta, m being the least number of rounds that any queue of the
       missed lap could still skip without fitting.
     - ``many64_1518_q0`` (64 queues at quantum 0, 100 % of link words,
       60.4 % on release 1.0), ``share_1518_1_24`` and
       ``share_1518_1_24_long`` of the egress link-fill testbench, and the
       broken copies ``round_skip_off`` and ``fitting_head_passed`` of
       ``make egress-rates-copies``.
   * - DR-29
     - Maximum 1,518. An admitted 1,200-byte first fragment is followed by
       a 400-byte end fragment cut at its 50th word. The classifier does not
       see the cut and queues OVERSIZE, so the frame is counted OVERSIZE
       where the specification counts OVERRUN. An OVERSIZE entry met by a
       device flush is counted OVERSIZE, not CLOCK_LOSS. A maximum of 40
       makes a 50-byte frame both RUNT and OVERSIZE.
     - medium
     - In the port engine a cut or a flush replaces a queued OVERSIZE
       reason, counted once. A maximum from 1 to 63 acts as 64.
     - Top-level scenario ``maxlen_races`` (a cut fragment that passes the
       maximum, a receive reset with an OVERSIZE entry queued, a 50-byte
       frame under a maximum of 40), and the broken copy with the cut
       precedence removed in ``make tb-regs-bad``.
   * - DR-30
     - A sixth forwarded counter lane for the per-T-CONT oversize counter
       adds about 200 flip-flops to a statistics unit of about 1,100, about
       19 %, against the bound of a tenth.
     - medium
     - The per-T-CONT count is a second operation of the global lane, whose
       index is widened to 10 bits, at one pipeline slot per OVERSIZE drop.
     - The statistics unit testbench with two OVERSIZE drops of one T-CONT
       and of two T-CONTs in consecutive cycles and reads landing across
       them. Statistics alone grows by 2.2 % in LUT4, 3.2 % in flip-flops
       and one EBR of 16 (``runs/maxlen-growth.md``).
   * - DR-31
     - T-CONT 3's maximum is lowered to 1,000 while its frame holds 900
       bytes, and a 200-byte fragment arrives within about 100 ns of the
       write's last SPI edge. Whether it sees the old or the new value
       depends on synchronizer and pipeline phase, which the pins do not
       show, so a reference with one outcome fails about half such runs.
     - medium
     - The interface gives the window in which the order is free, and the
       reference takes fragments of the written T-CONT inside it both ways.
     - Top-level scenario ``collide_maxlen``, 140 steps of 2 ns across the
       write's last SPI edge, and ``collide_maxlen_phase`` with MAC A
       moved 2.5, 5 and 7.5 ns against core_clk.
   * - DR-32
     - An idle core with AGE_TICK at 2,500 runs sweep laps back to back. A
       context table access waits for its port, and the laps kept that port
       busy, so 22 of 400 accesses passed the register bus's time-out of 64
       cycles. Found while the maximum frame length table was added, since
       its accesses take the same path.
     - medium
     - Sweep visits yield to a waiting register access of their port. The
       longest acknowledge seen is 12 cycles.
     - Core unit testbench case ``dr32`` (``make core-test``): 1,000
       context and maximum table accesses to random ports while laps run
       back to back at AGE_TICK 2,500, each acknowledged 8 to 11 cycles
       after its ``cfg_req``. The copy without the yield in
       ``make core-mutants`` fails it, with 52 accesses outside that range
       and 41 past the register bus time-out.
   * - DR-33
     - The tap registers read zero after configuration, like every table.
       After the first receive reset the engine would load every pair and
       step it down to tap 0, where the preset budget's own figures leave
       -425 ps on MAC B (-457 ps on grade 7) and 25 ps on MAC A (-7 ps). MAC B
       would receive nothing until software had written all 16 taps, after
       every configuration.
     - high
     - A register with ``use`` clear, zero among them, keeps its pair at the
       preset, and a pair whose register has never changed is never loaded
       or stepped.
     - Every top-level scenario that never writes RX_TAP, unchanged;
       ``eye_during_traffic``, in which every pair must stand at its tap or
       its preset after a clock loss of MAC A; the broken copy of ``make
       tb-regs-bad`` that steps the neighbouring pair (``tap_neighbour``).
       All pass in CI at commit 52012a9, and the copy failed with its own
       message on the training RTL (commit 62a4de0).
   * - DR-34
     - A checker that compares each bit with the bit 20 places earlier
       passes anything that repeats every period: an open pair, a stuck
       lane, a pattern whose period divides 20, and lane 1's late bit after
       five zeros read wrong the same way every time. The map would read
       clean at all 128 taps and software would centre the pair at tap 63.
     - high
     - A tap is clean only while every 20-bit window of the lane is one of
       the 20 rotations of its pattern.
     - Lane checker unit testbench: a clean stream at every bit and nibble
       offset passes; stuck at 0 and at 1, an open lane, one flipped bit and
       the late bit read wrong every period each fail. 37 cases pass in CI
       at commit 52012a9.
   * - DR-35
     - A marginal tap makes a header uncorrectable now and then, so the port
       drops out of SYNC about every 1.5 us and writes a resync record each
       time, about 300 in a dwell of 0.5 ms. When the MAC resumes after the
       sweep the header FIFO stays above 508 records, fragments wait 1 to 8 ms
       behind them, and new ones are dropped.
     - medium
     - While its pairs are swept a port is held in HUNT and writes nothing,
       apart from one resync record when the hold takes effect, and it hunts
       again once its taps are restored.
     - ``eye_scan``, in which the MAC resumes at once after the training and
       the first frame must arrive within 2 us, every counter compared at the
       end; ``eye_during_traffic``, a sweep of two ports while the other six
       run at 750 Mb/s. Both pass in CI at commit 52012a9; in ``eye_scan``
       the first frame left 874 ns after its last fragment and every header
       FIFO peaked at one record.
   * - DR-36
     - The MAC model drives its edges without jitter and the IDDRX2F model
       has no setup or hold window, so as the taps move the sample slips by
       a whole bit and no tap ever sees random bits. A checker stuck at clean
       would pass every scenario.
     - medium
     - The testbench gives every pair a skew of its own and seeded jitter on
       every edge, and its reference predicts each map from them.
     - ``eye_scan`` compares every map with the prediction and requires it
       to differ from a prediction 300 ps off; the broken copies of ``make
       tb-regs-bad`` with a checker that never flags a tap and with the MOVE
       direction inverted. The map compare fails on a run with a skew
       300 ps off, and both copies failed on the training RTL (commit
       62a4de0), the inverted MOVE on the DELAYF model's own check.
   * - DR-37
     - No board is measured, so a trained budget built on a measured eye
       width has no source, and ``make io-budget`` has nothing to read. With
       an eye of 56 taps, the widest clean run of a MAC A pair lies at 63 to
       118, so placing the pair in the widest run puts it at tap 90, 2.3 ns
       of delay line against 0.28 ns at the preset, and any drift in
       proportion to the delay line grows about eight times.
     - medium
     - The budget at the preset stays for untrained pairs. The trained budget
       starts from the eye that the budget's own figures predict, with a
       drift per added tap, all marked assumed. A pair is placed at the
       centre of the eye nearest its preset, with the bit width taken from
       matching edges of two runs one bit apart.
     - ``make io-budget`` with both budgets of both devices on both grades
       (trained 407 and 425 ps on grade 8, 375 and 393 ps on grade 7, every
       figure assumed) and ``make io-budget-bad``, run on seed 1 of both
       grades with the training RTL (``runs/io-budget.md``); ``eye_scan``,
       whose maps show two eyes of a pair and whose taps must be the nearer
       centre, and ``eye_skewed_out``, a pair whose preset samples on the bit
       edge, both passing in CI at commit 52012a9.
   * - DR-38
     - 64 queues per link at the quantum after configuration, with frames of
       65 or 1,518 bytes at random. A few short heads fit in almost every lap,
       so no lap is missed and each long head is visited in all 24 of its
       laps at four cycles a visit. Laps of about 260 core cycles sent two or
       three 65-byte frames, and the links carried frames in 90.0 and 91.1 %
       of their words. 256 queues on one link gave 77.8 %, of which the head
       requests of the queues that joined during the pause took 2,000
       cycles.
     - medium
     - A queue whose head cannot fit after one more quantum is marked with
       its need and its quantum, and the next lap passes it over in one
       cycle, adding the quantum in the list. While a link is paused, the
       heads of new queues are asked for and every other entry is rotated
       without a quantum. In a lap after a missed one, an entry of quantum 1
       passes with its m + 1 quanta. The list is read ahead through two
       spare registers and written through a register, and the quantum
       request leaves from flops, so that no pass or load decision reaches
       the list RAM or the T-CONT table port. Egress alone still misses its
       grade 7 aim with it (124.35 and 115.98 MHz of core_clk on seeds 2
       and 1, against 133).
     - ``many64_mixed_q0``, ``all256_mixed_q0`` and ``many64_mix3_q1`` of the
       egress link-fill testbench, ``share_1518_1_24`` and
       ``share_1518_1_24_long``, the broken copies ``pass_no_quantum`` and
       ``pass_lap_bit`` of ``make egress-rates-copies``, and the top-level
       rate scenario ``rate_drain_mixed_default_quantum``.
   * - DR-39
     - Both links paused, normal traffic holds the buffer at the reserve,
       and later fragments of partial normal frames bring the free cells
       down to 1. An express first fragment of 2 cells that skips the
       reserve test, the only first-fragment test of the free cells, is
       admitted with the free count going negative, and the write engine
       waits for cells that nothing frees. Testing only ``free < n`` still
       lets normal later fragments take the last cells, so express frames
       are dropped anyway.
     - high
     - An express first fragment still needs ``free >= n``. A normal later
       fragment commits only while ``free >= n + headroom``, with the
       global EXPRESS_HEADROOM zero after configuration. The specification
       sizes the headroom from the express T-CONTs' hard limits and maximum
       frame lengths, with RESERVE at least the headroom, and both models
       take the rules.
     - Admission model unit cases at free = n - 1, n and n + headroom for
       both classes, with 22 planted faults of the express rules, each
       caught; the admission testbench against the model with express
       T-CONTs and a headroom; the ownership model's two-queue cut, whose
       broken copies ``no_headroom`` and ``headroom_of_one`` fail with an
       express fragment refused for lack of buffer (the second one is the
       headroom sized for one express T-CONT while another still holds
       cells, which the specification now excludes); ``make curves`` load
       run ``express_fill``; the top-level scenario ``express_headroom``.
   * - DR-40
     - The plan's bound puts the egress FIFO (4,096 bytes), the frame being
       read and the frame in the slot ahead of an express frame. With
       9,216-byte normal frames that is about 22.5 KB, 45 us, and any normal
       frame above about 2.7 KB breaks a flat 20 us promise.
     - high
     - The 20 us figure is stated for normal frames of up to 2,428 bytes,
       and for longer frames the specification derives the bound from the
       FIFO, the reader and the slot (47.2 us with 9,216-byte frames).
     - Top-level scenarios ``express_latency_1518`` (20 us) and
       ``express_latency_9216`` (the specification's bound), each with the
       same traffic without the express bit as the before figure.
   * - DR-41
     - Two normal queues of 1,518-byte frames at quantum 24 leave every take
       pending for its pop answer. An express activation in those 10 cycles
       freezes the DRR pending state while the express take waits for the
       pending register, so the link stops. The same freeze stops the
       paused laps whenever an express frame is queued during a pause.
     - high
     - The express class only holds DRR takes, as a busy slot does. The
       passes, paused laps, read-ahead and pending register go on, and an
       express take waits for the open request, not for the pending
       register.
     - Egress link-fill cases with an express activation at every cycle of a
       pending window and during a pause with the paused laps running; the
       link-fill cases with a light express queue added; the ownership
       model's broken copy ``frozen_pending``, whose express head request
       waits for ever behind a pop answer that never comes and fails the
       drain property.
   * - DR-42
     - An express entry that holds only its queue number needs a head
       request and a pop, one after the other on the one open request, about
       17 cycles per frame and 23 for a lone queue. 65-byte frames take 15.2
       cycles of link time, so express traffic fills 66 to 89 % of the link
       while DRR is held.
     - medium
     - Each express entry carries its head frame (512 x 72, two EBRs per
       link), and a take follows straight from the pop answer, the 10-cycle
       loop of a DRR queue in its round.
     - Link-fill cases of a lone express queue of 65-byte frames and of an
       express drain after a pause, each at least 95 % of link words.
   * - DR-43
     - An express queue of 65-byte frames is changed to normal during a
       missed lap of 64 normal queues at quantum 1 (m = 22). Written to the
       DRR list with its head, its first visit adds 23 quanta (1,472 bytes)
       for laps it never waited through, about 1,400 bytes beyond its share.
     - medium
     - A queue whose class changed joins its new list exactly as an
       activation does, with a deficit of zero and no head frame.
     - Egress link-fill cases of class changes both ways during a round and
       during a missed lap, with the shares over the long window; the
       top-level scenario ``express_class_change``.
   * - DR-44
     - All eight ports send 5-byte fragments back to back at 1 Gb/s for
       93.75 us in every 125 us. While a sweep lap visits the contexts of
       port 0 with a forced visit in every eighth cycle, the header round
       robin falls into step with the visits, port 0 is held back by its
       own visit whenever its turn comes, and no header of port 0 is taken
       for the whole visit window. Its payload FIFO fills, a header finds
       no room, and the port resyncs and loses every partial frame.
     - high
     - A visit is forced only after 1,024 cycles without one, so a lap
       takes at most one header slot in 1,025. A port that loses its turn
       to an operation of its own port is owed one and is granted out of
       turn (DR-47).
     - Top-level scenario ``lap_burst_min`` (laps every 164 us inside the
       bursts, no port may leave SYNC); core unit case ``burst_fair_lap``
       (header FIFO peak 3, a record waits at most 19 cycles).
   * - DR-45
     - Each port interleaves the 5 to 9-byte fragments of three or four GEM
       ports at the traffic contract. A port engine needs about 10 core
       cycles for a fragment of another context (the write-state read, the
       merge and the store grant one after the other), against one every 8
       cycles in a 1 Gb/s burst, so records wait in the header FIFOs (149 to
       176 entries) and first bytes leave 2.0 to 4.2 us after the last
       fragment with the link idle.
     - high
     - The engine reads the write state of the next entry while one runs and
       keeps it in a register, a store waits in a register of its own, and
       each receive device has its own write-state RAM of 1,024 x 144, so
       its four engines need at most half of its cycles.
     - Top-level scenarios ``latency_interleave``, ``latency_interleave_lap``
       and ``latency_min_frag``; core unit cases ``rate`` (0.988 fragments a
       cycle, 0.800 before) and ``burst_fair``.
   * - DR-46
     - ECC_INJECT is written while no buffer word is written, and the board
       reset follows. The pending flip survives the reset, so the first word
       written after it is flipped, and a frame leaves bad or IRQ_STATUS
       shows a corrected error that nothing asked for.
     - medium
     - A core or board reset drops a flip that no write has taken.
     - Top-level scenarios ``ecc_inject_board_reset`` (2) and
       ``ecc_inject_board_reset_1`` (1).
   * - DR-47
     - The first fix of DR-44 held the round robin's pointer on the owed
       port until it was served, so the round restarted there and every slot
       that an access took was charged to the ports behind it. With a context
       table write every 160 cycles (the highest SPI rate) during a burst of
       10-byte fragments on every port, port 7's header FIFO reached 64
       records and a record waited 5.06 us.
     - high
     - The owed port is granted out of turn and the pointer stays where it
       was, and a port is owed a turn only when the round robin would have
       picked it.
     - Core unit cases ``burst_fair_writes`` with the writes on port 0 and
       on port 7 (10 records on every port, 78 cycles at most).
   * - DR-48
     - The worst-burst row of the sizes gave 5 header records per port from
       37 lost slots spread evenly. The first fix left 8 on one port.
     - low
     - The row gives the figures of the unit cases: 3 records with a lap,
       10 with register writes every 1.6 us.
     - Core unit cases ``burst_fair_lap`` and ``burst_fair_writes``.
   * - DR-49
     - A forced visit follows the last visit by at least 1,025 cycles, and a
       tick that comes during a lap waits for it, so the lap and ageing
       bounds of the first text (2,048 x 1,024 cycles, 20 to 21.25 ms) were
       short.
     - low
     - The specification gives 2,048 x 1,025 cycles and an abort between
       20 ms less a lap and 21 ms plus two laps.
     - Read from the RTL; no test measures the ageing bound at a lap.
   * - DR-50
     - With the held pointer of DR-47, a record reached the head of its
       header FIFO and waited up to 25 to 27 cycles for its pop, beyond the
       5 to 18 cycles on which the window of a maximum frame length write
       rests.
     - medium
     - The fix of DR-47. The window's own conditions (no backlog in the
       header FIFO, queues below their limits) are stated with it.
     - No committed test. A probe run of the burst with writes every 160
       cycles on the mended core popped every record within 10 cycles of
       reaching the head of its FIFO; the probe is not in the repository.
   * - DR-51
     - A frame's 5-byte last fragment adds a cell, so its commit waits about
       0.3 us for the decision. Frames of other T-CONTs of the link that end
       0 to 80 ns later and add no cell are committed and sent first, and
       DRR serves the frames that join the list meanwhile in its order. The
       first byte then leaves 2.563 us after the last fragment although the
       link was idle when it arrived.
     - high
     - Every header record carries a core-time stamp, the classifier works
       out each fragment's end time, and a frame is enqueued only when no
       other port holds an end fragment that came before it. Finished end
       fragments wait in a commit queue per port, so the port engines do not
       stall.
     - Top-level scenarios ``latency_min_frag`` seed 87 (1.627 us),
       ``latency_end_cell`` and ``latency_close_ends``; core unit cases of
       the commit order and its check of every pair in the random runs.
   * - DR-52
     - Two queues of link 0 at quantum 24 (1,536 bytes). Port 4's
       1,600-byte frame is enqueued on an idle link 20 ns before port 0's
       1,024-byte frame. Its queue joins with a deficit of zero, its head
       does not fit one quantum, and the round ends with the queue behind
       port 0's, which joined meanwhile and whose head fits. Port 0's frame
       is sent first, and port 4's first byte leaves 2.920 us after its last
       fragment (3.224 us at the quantum after configuration).
     - high
     - A queue that joins a link that holds no other queue is marked first.
       Its first visit takes its head whatever its deficit, which is set to
       the head's length, and no express frame is taken before it.
     - Top-level scenarios ``latency_long_head`` and
       ``latency_long_head_default_quantum``; egress unit cases of the first
       visit.
   * - DR-53
     - An end fragment that is still in its header FIFO or in the
       classifier holds nobody, so a frame of another port that ended later
       can be enqueued first. In a burst of 10-byte fragments on every port,
       with port phases staggered by 3 cycles, 572 pairs of the 94 us burst
       were enqueued 1 to 7 cycles out of order, and 142 by 8 cycles with
       the ports in step. A frame that ended 70 ns later can go first.
     - high
     - An end commits only once it is 32 core cycles old, the time an end
       fragment of another port that ended before it needs to reach the end
       time queue.
     - The random runs of the core unit testbench, which check the enqueue
       order of every pair of frames (they found an age flag one cycle
       stale after a pop, fixed before the release), and the burst cases
       ``burst_fair``, ``burst_fair_lap`` and ``burst_fair_writes`` with
       their figures unchanged.
   * - DR-54
     - End times as 205 / 256 cycles per byte are 3 cycles late at 4,095
       bytes and up to 0.8 cycles early at 6 bytes, and the stamp of whole
       core cycles adds up to a cycle across the two devices. A frame with a
       6-byte last fragment ending 20 ns after one with a 4,095-byte last
       fragment is taken as the earlier one.
     - medium
     - Each receive device keeps a vernier estimate of the core count to a
       fifth of a cycle, the record carries the fraction, and end times are
       5 x start + 4 x length fifths, exact.
     - Top-level scenarios ``latency_end_cell``, ``latency_long_head`` and
       ``latency_long_head_default_quantum`` at end offsets of 10 to 150 ns.
   * - DR-55
     - MAC A's clock stops during a 100-byte end fragment while ports 4 to 7
       send 65-byte frames. Port 0's end stays queued until its engine runs
       in flush mode, which waited 1,888 cycles for epoch room after four
       earlier flushes, and every later end of MAC B is held. Four frames of
       B were committed instead of about 70, the end time queues of ports 4
       to 7 reached 18 of 16 entries, and the overflow corrupted queues of
       the untouched device.
     - high
     - The ports of a device whose flush is requested or whose clock has
       been quiet for 8 cycles hold nobody. A port engine finishes an end
       fragment only while its commit queue has room, and the end time queue
       holds 32, so neither queue can overflow.
     - The reviewer's case is not a committed test. The top-level reset and
       clock-loss scenarios pass, a core unit case flushes the device of an
       older end while a later frame waits, and simulation assertions check
       both queues.
   * - DR-56
     - The scheduler empties while the egress FIFO, the reader and the slot
       still hold frames. A normal queue joins and is marked first, and an
       express queue joins a cycle later, so three normal frames are ahead
       of the express frame instead of two: 65.6 us with 9,216-byte frames
       against the 47.2 us bound.
     - medium
     - The mark is given only with the reader, the slot and the egress FIFO
       empty and the link unpaused, as the specification's idle link is, so
       an express frame waits behind at most the marked head.
     - Egress unit case ``first_visit_express``; top-level scenarios
       ``express_latency_1518`` and ``express_latency_9216``.
   * - DR-57
     - The switch pauses the link while a marked queue waits in its visit
       for the slot. The mark holds the express frames through the pause,
       and at the release the marked head leaves before queued express
       frames.
     - low
     - A pause drops the mark.
     - Egress unit case ``first_visit_paused`` checks that nothing is taken
       during a pause and no mark survives it for a queue that joined in
       it; a pause that starts during a marked visit has no test.
   * - DR-58
     - Each port primes 128 contexts with 60-byte first fragments and then
       sends 128 back-to-back 10-byte end fragments that each add a cell,
       inside the traffic contract. The events of all ports come at 100 M/s
       against admission's 75 M/s, header records wait up to 939 cycles, and
       their stamps, unwrapped in 128 cycles, come out up to 9 us late.
     - low
     - None in the stamp. The specification's traffic contract counts a
       load that needs more decisions than the 73.8 M/s of admission's slots
       as congestion of admission, and its commit order states the late
       stamp. The admission event row of the budget now counts one event per
       fragment that starts a frame or adds a cell.
     - Listed in the README's known issues; no test.
   * - DR-59
     - Ports 0 to 4 each prime 128 contexts with 60-byte first fragments,
       then send 5-byte fragments at 1 Gb/s that each take a frame to 65
       bytes and add a cell, 62.5 M decisions/s in all, under the slots. A
       frame that ends in the burst on an idle link leaves 2.2 to 11.0 us
       after its last fragment. The free-list arbiter picks a port in every
       cycle and the grant is masked by the prefetch's valid flag, so a pick
       made without a cell is spent, and port 0 falls into step with the
       empty cycles: 190 picks without a cell in 500 cycles while the other
       ports take 249 cells. The free list gives 50 M cells/s, less than the
       burst needs.
     - high
     - Two free lists refilled in turn from a copy of the next pointers of
       their own (100 M cells/s), every cell announced to the write engine
       by ``fl_fill``, and a free-list pick only while an announced cell is
       left for the grant cycle.
     - Top-level scenarios ``latency_cell_burst`` (CI) and
       ``latency_cell_burst_256`` (long set); core unit case ``fair_grant``
       (eight ports fail on the old RTL); cell manager unit cases
       ``free_list_rate``, ``free_list_one_list``, ``free_list_fill``.
   * - DR-60
     - Eight ports start first fragments of 1,024 bytes or more within a few
       cycles. With grants at one per cycle the write engine makes 145 to 168
       link writes in a row, which have the next-pointer write port first,
       so an enqueue or free in stage C of the cell manager waits for the
       whole run and the operations behind it with it: an activation after
       60, 124 and 508 cycles for runs of 64, 128 and 512 link writes (8
       cycles before the change), a head answer after up to 503 cycles.
     - high
     - The write engine grants the free list at most three times in a row
       (75 M cells/s), so stage C gets the write port one cycle in four at
       least.
     - Core unit case ``long_fragment_grants``; cell manager unit case
       ``link_write_run``.
   * - DR-61
     - A lone port is granted a cell every third cycle at most. Refills
       preferred the first list whenever both could refill, so after 1,536
       sparse draws from reset the first list is empty and the second holds
       1,532 cells, frees join the first list as the shorter one, and greedy
       pops then get 50.8 M cells/s.
     - medium
     - The lists take turns whenever both can refill.
     - Cell manager unit case ``free_list_sparse``.
   * - DR-62
     - All eight ports prime their 256 contexts to 60 bytes and send 10-byte
       end and first fragments at 1 Gb/s, 100 M decisions/s for 41 us
       against the 73.8 M/s of the slots. A frame that ends at the end of
       that run waits behind 134 records of its port and leaves about 15.6 us
       after its last fragment.
     - high
     - None in the design. The traffic contract of the specification counts
       a load that needs more than 73.8 M decisions/s as congestion of
       admission, for which the first-byte bound is not claimed, and five
       ports in such a burst (62.5 M/s) are inside it (DR-59).
     - Listed in the README's known issues; no test at eight ports.
   * - DR-63
     - The budget gave a header FIFO backlog of about 1,070 records for the
       burst of DR-62, but the burst goes on while they drain, so the peak is
       about 1,455 (182 per port, 364 payload words). Over a 125 us window a
       port can send 842 decisions, 53.9 M/s on eight ports, not the 37.5
       M/s of the long-run mean.
     - low
     - Both figures corrected in the specification, Sizes and margins.
     - Arithmetic only.
   * - DR-64
     - The refill copy adds 3 EBRs, but the Block RAMs table still gave 16
       for the cell manager and 189 in all.
     - low
     - 19 and 192 in the table and the README.
     - Yosys statistics of full run 32.
   * - DR-65
     - The directed splice cases of the cell manager testbench no longer
       reach the race of a splice with the refill of a list's last cell:
       the second chain joins the empty list, which has no refill, and the
       refill rule now rules out the same cycle.
     - medium
     - The splice case checks that a splice lands in the cycle after the
       refill of each list's last cell and never in the same cycle.
     - Cell manager unit case ``free_list_splice``.
   * - DR-66
     - The cell manager alone on grade 7 falls from 145.31 and 139.18 MHz to
       129.35 and 125.61 MHz on seeds 1 and 2, because the next-pointer
       write enable now reaches six EBRs (7.96 ns, 6.33 ns of it routing).
     - medium
     - The refill copy takes each write a cycle late from flops, with the
       refill rule of DR-65.
     - ``flow/ooc_cellmgr.sh`` on grade 7 and full run 32.
