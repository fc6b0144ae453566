Marettimo upstream traffic manager specification
================================================

Marettimo is the upstream traffic manager of a GPON OLT line card. Two PON MAC
devices each send the upstream GEM fragments of four PON ports over a
source-synchronous LVDS link. We rebuild the frames of every GEM port in a
shared buffer of 3,072 cells of 64 bytes, decide once per frame at its first
fragment whether it may enter, by color-aware WRED on the average occupancy of
its T-CONT, and send whole frames to the switch over two LVDS links. Every
later fragment either commits to its frame or aborts the whole frame.

Fragments flow left to right across the die. The eight port receivers sit
beside the left banks, the buffer fills the middle EBR rows, and the two link
transmitters sit beside the right banks. Admission runs in a clock of its own
and sees only the fragments that start a frame or add cells to one. The core
applies its decisions to every other fragment, in order per port.

The pins and the register map are given in Marettimo ports and registers. This
document fixes the record formats, codes and algorithms that cross unit
boundaries. The package ``rtl/pkg/olt_pkg.sv`` carries the same formats as
SystemVerilog types.

Units
-----

=================  =====  ==========  ============================================================
Unit               Count  Clock       Job
=================  =====  ==========  ============================================================
Port receiver      8      rx_a, rx_b  lane alignment, GEM delineation, HEC correction, header and
                                      payload FIFOs into core_clk (``rtl/rx``)
Classifier         1      core        Port-ID lookup, context state, cells per fragment, flush
                                      epochs, sweeps and ageing, admission events (``rtl/core``)
Admission          1      adm         WRED at first fragments, commit or abort at fragments that
                                      add cells, drop bits, T-CONT occupancy (``rtl/adm``)
Write engine       1      core        fragment queues per port, cell allocation, byte merging,
                                      buffer writes, commit and abort (``rtl/core``)
Shared buffer      1      core        12 banks of 1K x 144 with SECDED (``rtl/buf``)
Cell manager       1      core        free list, descriptors, per-T-CONT queues, freed counts
                                      (``rtl/cellmgr``)
Egress             1      core, tx    DRR per link, frame readers, egress FIFOs, link
                                      transmitters (``rtl/egress``)
Statistics         1      core        counters per context and global (``rtl/stats``)
Register bus       1      core        SPI slave, global registers, access to unit registers
                                      (``rtl/regbus``)
Clocks and resets  1      all         PLLs, gearboxes, clock monitors, reset sequencing
                                      (``rtl/top``)
=================  =====  ==========  ============================================================

The reassembly contexts are split between the classifier and the write engine,
because the two halves of a context are written at different points of the
pipeline.

Clocks
------

=========  ========  ==========================================================  ===================================
Clock      Rate      Source                                                      Logic
=========  ========  ==========================================================  ===================================
rx_a_clk   125 MHz   MAC A forwarded 250 MHz clock, bank 7 ECLKSYNCB (ECLK0)      receivers of ports 0 to 3, write
                     and CLKDIVF divide by 2 (left CLKDIV0)                       side of their FIFOs
rx_b_clk   125 MHz   MAC B forwarded clock through the left ECLKBRIDGECS, bank   receivers of ports 4 to 7, write
                     6 ECLKSYNCB (ECLK1) and CLKDIVF divide by 2 (left CLKDIV1)  side of their FIFOs
tx_clk     125 MHz   PLL_T CLKOP 250 MHz through the right ECLKBRIDGECS and      link transmitters, read side of the
                     one ECLKSYNCB to banks 2 and 3, one CLKDIVF divide by 2     egress FIFOs
core_clk   100 MHz   PLL_T CLKOS                                                 every other unit
adm_clk    75 MHz    PLL_A CLKOP                                                 admission loop
=========  ========  ==========================================================  ===================================

Both PLLs take ``ref_clk``, a 25 MHz board oscillator (an assumed figure) on
PCLKT1_0 of bank 1.

=====  =========  =======  ==========  =======  ===================================
PLL    Site       Input    Feedback    VCO      Outputs
=====  =========  =======  ==========  =======  ===================================
PLL_T  EHXPLL_UR  / 1      CLKOP / 10  500 MHz  CLKOP / 2 = 250 MHz (tx edge clock),
                                                CLKOS / 5 = 100 MHz (core_clk)
PLL_A  EHXPLL_UL  / 1      CLKOP / 3   600 MHz  CLKOP / 8 = 75 MHz (adm_clk)
=====  =========  =======  ==========  =======  ===================================

PLL_T sits at the upper right corner because only the right-corner PLLs reach
the right edge clocks on dedicated wires, and ``ref_clk`` feeds it directly.
PLL_A gets the reference through the primary clock network.

Each receive device has its own edge clock and divider. The left side has two
CLKDIVF, and the nextpnr packer gives index 0 to the first edge clock of every
bank, so MAC B enters through the left ECLKBRIDGECS, which moves it to ECLK1
and CLKDIV1. MAC B's clock therefore passes one buffer more than MAC A's.
Every IDDRX2F takes the CLKDIVF output that belongs to its own edge clock.

The transmit side has one edge clock for both banks. It leaves the right
ECLKBRIDGECS, passes one ECLKSYNCB and one CLKDIVF, and serves all 18
ODDRX2F of banks 2 and 3. Link 1 has eight pairs in bank 2 and one in bank 3,
and with a divider per bank the two could start on different edges of the
250 MHz clock, so that the bank-3 pair left two bits away from the others. One
divider released by one sequence rules that out (see Resets).

Every pair of clocks is asynchronous. Each crossing uses an ``async_fifo``
(Gray pointers), a toggle handshake, or a two-flop ``sync_bit`` on a level.

The first word written to an ``async_fifo`` falls through to ``rd_data``. The
write side keeps the Gray value of the next write pointer in a flop, so the
registered full flag is chosen between two compares of flops and the push
never reaches it through the increment. The level is formed from a registered
copy of the synchronized read pointer. It never shows less than the fill that
the write side sees through the synchronizer, and it shows the reads of the
last write cycle late. That is at most one entry where the read clock is the
slower one, and two for the decisions that core_clk reads from adm_clk. The
receive FIFOs decode the synchronized pointer from Gray in two write cycles,
the upper half in the first, so their level shows the reads of the last two
write cycles late, which is at most two entries. The read side must be reset
first, or both at once. Once both sides are held, both pointers are zero and
the release order is free. The clock monitor releases the write side of the
receiver FIFOs first.

==========================  =====================  ==================================================
Crossing                    Means                  Why it holds
==========================  =====================  ==================================================
rx to core, records         header FIFO            Gray pointers, one bit changes per step
                            512 x 36
rx to core, payload         payload FIFO           Gray pointers
                            512 x 36
core to adm, events         FIFO 16 x 36           Gray pointers
adm to core, decisions      FIFO 16 x 16           Gray pointers
core to adm, freed counts   FIFO 16 x 41           Gray pointers
core and adm, registers     toggle handshake       data held in core_clk until the answer returns
core to tx, frames          egress FIFO 512 x 72   Gray pointers
tx to core, statistics      FIFO 16 x 34           Gray pointers
core to rx, core time       7 flops, two stages    Gray count, one bit changes per core cycle, so a
                                                   sample is the count of one of two neighbouring
                                                   cycles, which the estimate absorbs
core to rx, ALIGN_DWELL     16 flops, two stages   a value is taken only when seen equal twice
rx to core, activity        ``sync_bit``           a toggle every 2 rx cycles, only its edges count
core to rx, RX_TAP and      flops, two stages      a value is taken only when seen equal twice, and
sweep request                                      a sweep starts on a toggle sampled after it
rx to core, sweep results   toggle handshake       the 8 result bits of a tap are held in rx until
and end                                            the answer returns
pins, status, pause, flush  ``sync_bit``           single-bit levels
PLL locks to IRQ_STATUS     ``reset_sync`` and     the lock level falls at once and rises two cycles
bit 6                       one flop               late, and only its fall is used
domain resets               ``reset_sync``         asynchronous assert, release in the own clock
==========================  =====================  ==================================================

The routed delay of every crossing is bounded in the full-chip flow, not here.

Receive link
------------

Each PON port has two lanes, and each lane is one LVDS pair at 500 Mb/s. Every
byte of the port stream is split into two nibbles. Lane 0 (pair ``2p`` of the
device) carries the high nibble and lane 1 (pair ``2p + 1``) the low nibble,
each most significant bit first. A port thus carries one byte per rx_clk
cycle, 1 Gb/s. For example, the byte 0xB6 is sent as 1011 on lane 0 and 0110
on lane 1 in the same four bit times.

GEM framing
~~~~~~~~~~~

The stream is a continuous sequence of GEM frames, with GEM idle frames in the
gaps, as on the PON. Each frame has a 5-byte header, PLI (12 bits), Port-ID
(12), PTI (3) and HEC (13), sent XORed with 0xB6AB31E055, as in the GEM framing
section of ITU-T G.984.3. An idle frame has a header of zero after the XOR.
PTI bit 0 marks the end fragment of a frame. The receiver corrects up to two
bit errors in a header. The HEC decoder forms the BCH syndromes over GF(64),
locates up to two errors, and uses the parity bit to tell one error from two
and to reject three.

Delineation
~~~~~~~~~~~

The decoder checks a header at every byte offset in every cycle, and the
framer follows it in three states.

========  ================================================================
State     Behaviour
========  ================================================================
HUNT      Waits for a header with no bit error at any offset, then moves
          to PRESYNC. Nothing is forwarded.
PRESYNC   The next header, where the PLI of the first puts it, must have
          no bit error. Then the state is SYNC, and that header is
          forwarded if its PLI is not zero. Otherwise back to HUNT.
SYNC      Every expected header with at most two bit errors is corrected
          and, if its PLI is not zero, forwarded with its payload. An
          uncorrectable header returns the port to HUNT and writes a
          resync record.
========  ================================================================

Idle frames and frames with PLI of zero never reach the FIFOs. After losing
SYNC the port hunts again on the same alignment, with a fresh dwell.

Alignment search
~~~~~~~~~~~~~~~~

Alignment needs no help from the sender. A candidate alignment is a bit offset
of 0 to 3 in each lane's 4-bit gearbox word and a nibble skew between the
lanes (none, lane 1 one nibble late, lane 1 one nibble early), 48 candidates
in all. Each candidate gets 31 cycles for the pipeline to refill and then
ALIGN_DWELL receive cycles (reset 16,384, 131 us) in HUNT and PRESYNC. If
delineation has not reached SYNC by then, the next candidate follows. A port
in SYNC keeps its candidate. The worst-case search is
48 x (31 + 16,384) x 8 ns = 6.3 ms.

FIFO writes
~~~~~~~~~~~

In SYNC each forwarded header is written to the header FIFO as soon as it is
checked, and its payload follows in 32-bit words in the payload FIFO. A header
is forwarded only if the header FIFO holds fewer than 508 records and the
payload FIFO has room for the whole payload plus four words (a payload over
256 words needs 260 free words, because the core drains far faster than the
line fills). A header that finds no room is not forwarded, and the port writes
a resync record and returns to HUNT. If a payload word finds no room all the
same, the port stops forwarding, writes a resync record, pads the fragment to
its length with zero words so that the core stays in step, and returns to
HUNT. The resync record goes out four cycles ahead of the pad words, so the
core sees it at the head of the header FIFO before it can pop the last word of
the cut fragment.

Every pad word has the cut flag set, and no other word has it. The first pad
word takes the place of the word that found no room, so the words of a cut
fragment are its payload up to the cut and then only flagged zero words, with
``last`` and ``bytes_m1`` as for an uncut fragment of the same length. The core
aborts the frame of a fragment that contains a cut word with reason OVERRUN
and discards the rest of it (design review table, DR-19). For example, a
1,500-byte fragment that overflows at its 300th word arrives as 299 payload
words and 76 pad words, the last of which has ``last`` set and
``bytes_m1`` = 3.

Traffic contract
~~~~~~~~~~~~~~~~

Each MAC device sends at most 750 Mb/s of fragments per port, counted with
their headers and averaged over any 125 us, with bursts at the raw 1 Gb/s, and
no fragment shorter than 10 bytes (5 payload bytes). A burst at 1 Gb/s can
therefore last at most 93.75 us in any 125 us window. The rates and the
latency of this document hold inside the contract. Outside it the design
stays consistent but may lose frames. The first-byte bound holds while the
fragments that need an admission decision come at no more than 73.8 M a
second in all. A burst inside the contract that needs more, such as 10-byte
fragments that each add a cell on every port, is congestion of admission. Shorter fragments are accepted, and a
port whose FIFOs fill drops the fragment that finds no room, returns to HUNT
and aborts every partial frame of the port with reason RESYNC.

Receive delay training
~~~~~~~~~~~~~~~~~~~~~~

Every data pair passes a DELAYF in its I/O cell before its IDDRX2F. The
DELAYF starts at the vendor preset of its device, 11 taps on MAC A and 29
taps on MAC B (see Marettimo ports and registers, I/O timing budgets), and
can be moved to any tap from 0 to 127 at run time. Software measures the eye
of each pair on its own board with a sweep, then writes a tap per pair. A
card whose software never writes a tap register or starts a sweep receives
exactly as release 1.1, at the pins and in every counter.

Tap registers
^^^^^^^^^^^^^

RX_TAP[n] (n = 0 to 15, pair n of MAC A for n < 8 and pair n - 8 of MAC B
otherwise) holds ``use`` (bit 7) and ``tap`` (bits 6:0). With ``use`` clear
the pair sits at its preset, and with ``use`` set at ``tap``. The registers
read zero after configuration and keep their contents across every reset,
like the configuration tables, so a trained pair returns to its tap after a
receive reset, a clock loss, a core reset or a board reset without software.

The registers sit in the register bus and reach each device's tap engine as
a quasi-static value (two flops per bit, taken when seen equal twice, as
ALIGN_DWELL). The engine keeps a ``moved`` flag per pair, set when it steps
the pair away from the preset and cleared when a load returns the pair to it.
The flag starts at zero in the configuration image and no reset reaches it.
A pair is *changed* when its register value differs from the value the
engine last applied, and after a receive reset every pair with ``use`` set
or ``moved`` set counts as changed. A pair that is never changed is never
loaded or stepped.

A tap engine per device, in the device's receive clock, applies changes one
batch at a time. A batch takes every changed pair of the device at once:

1. The ports that own a pair of the batch are held (see Holding a port) and
   the engine waits until each of them has acknowledged.
2. LOADN is driven low for two receive cycles on every pair of the batch,
   which loads the preset, and high for two more.
3. For each pair with ``use`` set, MOVE pulses step it from the preset to
   ``tap``: DIRECTION is set (0 moves to more delay, 1 to less) a cycle
   ahead of MOVE, and each pulse is two cycles high and two low, one tap per
   falling edge of MOVE. The pairs of a batch step side by side.
4. After 16 receive cycles of settling the holds are released and the
   engine records the applied values and the ``moved`` flags.

A batch takes at most 4 + 4 x 116 + 18 = 486 receive cycles after the last
acknowledge (3.9 us), the 2 beyond the settling being the end of the steps
and the release, and the acknowledge itself can wait for one fragment of
up to 4,100 bytes (33 us). The engine counts taps from the load and never
moves a pair below tap 0 or above 127, so it does not read CFLAG. The
simulation model of DELAYF flags a MOVE pulse given while CFLAG is high as
an error.

A write that changes a register while a batch runs is taken by the next
batch, which starts as soon as the current one has ended. A register written
with the value it already holds changes nothing, and writing zero to a
trained pair returns it to the preset with a load alone.

Holding a port
^^^^^^^^^^^^^^

While its pairs are moved or swept a port's delineation is held in HUNT and
writes nothing to its FIFOs. A hold that finds the port

* in HUNT or PRESYNC takes effect at once,
* in SYNC takes effect at the next expected header, so the fragment being
  forwarded is completed; that header is neither checked nor forwarded,
* in RECOVER takes effect once the pad words of the cut fragment are
  written.

On taking effect the port writes one resync record, as soon as the header
FIFO has space, and the core aborts the port's partial frames with reason
RESYNC as on any resync record. A resync record still waiting for space from
a loss of SYNC is this record. The port acknowledges once the record is
written and stays in HUNT with its dwell stopped. When the hold is released
it hunts again from the candidate it held, with a fresh dwell after the 31
cycles of pipeline refill. A port none of whose pairs is in a batch or a
sweep is never held, and the other device is never touched. A receive reset
or clock loss clears every hold, since the receivers are then in reset.

Sweep
^^^^^

A sweep measures, for a set of pairs of one device, at which taps each pair
samples its lane's idle pattern without error. The MAC must send only GEM
idle frames on every port that owns a pair of the sweep, from before the
sweep starts until it has ended (a MAC requirement stated in Marettimo ports
and registers). The idle header on the wire is 0xB6AB31E055, so lane 0 of a
port carries the 20-bit pattern 0xBA3E5 and lane 1 the pattern 0x6B105 over
and over, most significant bit first, a period of five receive cycles.

A write of RX_SWEEP_A or RX_SWEEP_B with a non-zero pair mask starts a sweep
of those pairs of MAC A or MAC B, with the dwell of the write. The sweep:

1. holds the ports that own a swept pair and waits for their acknowledges,
2. loads every swept pair to its preset and steps it down to tap 0,
3. for each tap t from 0 to 127: waits 16 receive cycles, checks every swept
   lane for ``dwell`` receive cycles (0 counts as 1), sends the result bits
   of tap t to the register bus and waits for it to take them, then steps
   every swept pair one tap up (except after tap 127),
4. runs a batch for every swept pair with its current register, as after a
   receive reset, which returns it to its preset or its tap, and for every
   other changed pair of the device,
5. releases the holds and reports the sweep done.

A sweep of dwell ``d`` takes about 128 x (d + 56) receive cycles, 4.2 ms
with the bring-up dwell of 4,096. The 56 cycles per tap are the step, the
settling, 22 cycles from the last checked window to its result, and the
result handshake with the register bus.

Lane check
^^^^^^^^^^

A checker per lane looks, in every receive cycle of the dwell, at the last
20 bits of its lane in arrival order. The tap is clean for that lane when
every such window is one of the 20 rotations of the lane's pattern. No two
rotations share their first 16 bits, so the window after a rotation is a
rotation exactly when its 4 new bits repeat the 4 bits 20 bits back. The
checker therefore compares nibbles in every cycle and tests only the first
window of the dwell against all rotations, one a cycle, which gives its
result 22 cycles after the first checked window. A window
is taken every fourth bit, so every bit lies in five windows. The check
needs neither alignment nor delineation, and a slip of a whole bit is still
a rotation, but a dead, stuck or open lane, a lane sampled wrong the same way
in every period, and a single wrong bit all give a window that is no
rotation. The 20 rotations of each pattern are distinct and have the same
number of ones, so one flipped bit always shows.

A clean dwell of ``d`` cycles has seen 4d bits of the lane without error, so
it bounds the lane's bit error ratio at that tap below 3 / 4d with 95 %
confidence (1.8 x 10^-4 for the bring-up dwell of 4,096).

Outcomes
^^^^^^^^

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
Start while the device's sweep runs         ignored, RX_SWEEP and the status keep the running
                                            sweep
Start while the device is down              the sweep ends at once with ``aborted``; a device
                                            is down while its clock monitor holds its receive
                                            logic in reset
Start on both devices                       two independent sweeps, each with its own engine,
                                            status and map
Tap write during a sweep of its device      the register takes the value, and the pair moves in
                                            the batch at the end of the sweep
Tap write of the other device               applied at once by that device's engine
Receive reset or clock loss during a sweep  the sweep ends with ``aborted`` and no map; when the
                                            device is back up its engine runs a batch for every
                                            changed pair, the swept ones included
Core reset during a sweep                   both devices go down as in a receive reset, so the
                                            sweep ends with ``aborted``
Board reset during a sweep                  the sweep status clears, and the devices run their
                                            batches when they come up
==========================================  =====================================================

The register bus keeps the map of each device, 128 taps by 8 pairs, and
shows it only once the device's sweep is done. The holds, the maps and the
outcomes of every case are checked by the top-level scenarios ``eye_scan``,
``eye_skewed_out`` and ``eye_during_traffic``.

Centering
^^^^^^^^^

A bit is 2 ns, about 80 taps of the assumed 25 ps, and the delay line spans
3.2 ns, so a map shows one or two eyes of a pair. Software places each pair
at the centre of the eye nearest its preset, so as little delay line as
possible is added. The width of a bit in taps is taken from matching edges of
two clean runs one bit apart, which also measures the real tap size. The
procedure, with an example, the dwell and what to do when a pair has no
clean run, is in the bring-up document, section Receive delay training.

Record formats
--------------

Header FIFO record
~~~~~~~~~~~~~~~~~~

Each port receiver writes one 36-bit record per GEM frame that it forwards, as
soon as the header has been checked, and a resync record whenever the port may
have lost fragments since its previous record (entry to HUNT from SYNC, FIFO
overflow).

============  ======  ==========================================================
Field         Bits    Meaning
============  ======  ==========================================================
kind          35      0 fragment, 1 resync
fraction      34:32   fifths of a core cycle beyond the stamp, 0 to 4
port_id       31:20   GEM Port-ID
stamp         19:13   core time of the record write, low 7 bits of the core cycle count
last          12      PTI bit 0, set on the end fragment of a frame
length        11:0    payload bytes (PLI), 1 to 4,095
============  ======  ==========================================================

Idle frames (header all zero after descrambling) and frames with PLI of zero
are dropped in the receiver and never reach the FIFO. PTI bits 2 and 1 and
the count of corrected header bits are not carried. A resync record is zero
apart from its kind.

Each receive device samples a 7-bit Gray count of core cycles through two
flops in every receive cycle. A receive cycle is 0.8 core cycles, so the
count steps in four samples of five, and where it steps places the core
edges to a fifth of a cycle (2 ns). The fraction counts down by one each
receive cycle and predicts a step of the count whenever it is not zero. A
step that was not predicted sets it to 0, and a predicted step that does not
come sets it to 4. After five receive cycles the count and fraction lie
within 2 ns below the time of the sample, at any ppm offset of the MAC
clock, and the records of both devices are stamped on one time base (see
Commit order).

Payload FIFO word
~~~~~~~~~~~~~~~~~

The payload of each fragment is packed into 36-bit words. A fragment always
starts a new word, and its first byte is in bits 31:24.

============  ======  ==========================================================
Field         Bits    Meaning
============  ======  ==========================================================
last          35      last word of the fragment
bytes_m1      34:33   valid bytes in this word minus one, counted from bit 31 down
cut           32      pad word of a fragment cut by a full payload FIFO
data          31:0    payload bytes, big-endian, zero in a pad word
============  ======  ==========================================================

Context and T-CONT numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A context is {PON port[2:0], Port-ID[7:0]}, 2,048 in all. A T-CONT is
{PON port[2:0], T-CONT within port[5:0]}, 512 in all, and each T-CONT has one
frame queue.

Admission event and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The classifier sends one event for every first fragment and for every later
fragment that adds at least one cell. Admission answers every event with one
decision, in event order.

Event (36 bits): spare[35:30], ctx[29:19], tcont[18:10], color[9:8],
first[7], cells[6:0].

Decision (16 bits): port[15:13], verdict[12:11], reason[10:7], cells[6:0].

=========  ==================================================================
Verdict    Meaning
=========  ==================================================================
0 ADMIT    first fragment admitted, or later fragment committed, cells granted
1 DROP     first fragment dropped, reason set
2 ABORT    later fragment found too few free cells, frame aborted (NO_BUFFER)
3 DISCARD  later fragment of a frame that admission already dropped
=========  ==================================================================

Freed-count update
~~~~~~~~~~~~~~~~~~

The cell manager counts freed cells per T-CONT and in total, both modulo 2^16,
and sends each new pair of absolute values to admission (41 bits): tcont[40:32],
freed[31:16], total_freed[15:0]. Admission writes them into its mirror.

Frame descriptor
~~~~~~~~~~~~~~~~

Written at commit into the side table at the frame's head cell (36 bits). The
link header is built from the descriptor alone, so a context remapped while
its frames wait in a queue does not change their Port-ID.

============  ======  ==========================================================
Field         Bits    Meaning
============  ======  ==========================================================
spare         35:32   zero
bad           31      never stored as one, set by the reader
color         30:29   color latched at the first fragment
src_port      28:26   PON port
port_id       25:14   full 12-bit Port-ID at commit
length        13:0    frame bytes, 64 to 9,216
============  ======  ==========================================================

Statistics event
~~~~~~~~~~~~~~~~

Core and egress report to the statistics unit with one event each (40 bits):
tcont[39:34], kind[33:31], ctx[30:20], color[19:18], reason[17:14],
bytes[13:0]. The tcont field is the T-CONT within the PON port (the port is
ctx[10:8]) that the frame latched at its first fragment. It is set only in a
DROP with reason OVERSIZE, which statistics also counts in the oversize counter
{ctx[10:8], tcont}. Every other event carries 0 there, egress events
included.

===========  ==================================================================
Kind         Meaning
===========  ==================================================================
0 COMMIT     frame committed to its queue, bytes = frame length
1 DROP       frame dropped or aborted, reason set
2 DISCARD    fragment discarded (dropped frame, discarding context)
3 FORWARD    frame sent on a switch link, reason NONE or ECC_BAD, color =
             {express, link}
4 UNKNOWN    fragment whose Port-ID misses the context table
===========  ==================================================================

Reasons
~~~~~~~

One 4-bit code names why a frame was dropped or aborted. It is carried in
decisions and statistics events.

====  ===========  ===========================================================
Code  Name         Cause
====  ===========  ===========================================================
1     WRED_RANDOM  random drop at the first fragment
2     WRED_MAX     average at or above the color maximum
3     TCONT_LIMIT  the T-CONT would pass its hard limit
4     RESERVE      free cells would fall below the reserve
5     NO_BUFFER    a later fragment found too few free cells (head-drop)
6     RESYNC       the port left SYNC with the frame partial
7     CLOCK_LOSS   receive clock loss or receive reset
8     AGEING       context passed the ageing limit
9     REMAP        context valid bit or Port-ID nibble changed mid-frame
10    RUNT         frame shorter than 64 bytes
11    OVERSIZE     frame longer than the maximum of its T-CONT (9,216 bytes
                   unless set lower)
12    CORE_RESET   partial frame lost to a core reset
13    TX_RESET     frame discarded from the egress FIFO by a tx reset
14    ECC_BAD      frame sent marked bad (not a drop)
15    OVERRUN      a full payload FIFO cut a fragment of the frame
====  ===========  ===========================================================

Contexts
--------

A context is the pair (PON port, Port-ID low byte). The context table (2,048 x
18) maps it: valid, Port-ID high nibble, T-CONT within the port, and color. So
each PON port can use any 256 Port-IDs that differ in their low byte. A
fragment whose Port-ID misses the table (entry not valid, or another high
nibble) is counted as an unknown GEM port and changes no context.

States
~~~~~~

The classifier keeps per context a state word (2,048 x 36): mode[35:34],
frame bytes so far[33:20], latched T-CONT[19:14] and color[13:12], flush
epoch[11:8] and age stamp[7:0]. It reads and writes it once per fragment, in
one operation per core cycle, and every fragment leaves one entry in its
port's fragment queue in the write engine.

=========  ======================================================================
Mode       Meaning
=========  ======================================================================
IDLE       no frame in progress. The next fragment is a first fragment.
ACTIVE     a frame is in progress and admitted so far.
DISCARD    fragments are discarded up to and including the next end fragment,
           which returns the context to IDLE.
=========  ======================================================================

Only the end flags move a context between frames, so the classifier never
waits for a decision. A first fragment latches the T-CONT and color from the
table, so a change of either takes effect at the next frame. The cells a
fragment adds follow from the byte counts, cells(n) = ceil(n / 64), as
cells(bytes after) - cells(bytes before). A first fragment always sends an
event, a later fragment only when it adds at least one cell.

The classifier also checks the frame length. Each T-CONT t has a maximum
frame length in the maximum frame length table (512 x 14, Marettimo ports and
registers, section Maximum frame length table), and its effective maximum M(t)
is 9,216 bytes when the table holds 0 or more than 9,216, 64 when it holds 1 to
63, and the table value otherwise. At every fragment of an ACTIVE context, and
at a first fragment, the classifier forms the frame bytes after the fragment
(saturating, as the state field does) and compares them with M(t), where t is
{PON port, T-CONT latched at the frame's first fragment}. For a first fragment
that is the T-CONT it latches itself. A frame of exactly M(t) bytes passes,
and the fragment that takes it past M(t) aborts it with OVERSIZE:

* The fragment sends no admission event and takes no cells, so the random
  value of admission does not advance for it.
* A first fragment that alone passes M(t) is dropped at once, like a
  one-fragment runt, with nothing to free.
* A later fragment aborts the frame through the head-drop path. The write
  engine frees the chain so far and reports its length, and admission's
  occupancy of the T-CONT falls through the freed-count mirror.
* The drop is counted once, in frames dropped of the context, in the global
  counter of its color and reason OVERSIZE, and in the oversize counter of t.
* If the fragment is an end fragment the context returns to IDLE. Otherwise it
  goes to DISCARD, and every later fragment up to and including the end
  fragment is counted as discarded.

An end fragment that leaves a frame under 64 bytes aborts it with RUNT, and a
frame of one fragment under 64 bytes is dropped as RUNT without an admission
event. M(t) is never below 64, so a frame is never both RUNT and OVERSIZE.

For example, let T-CONT 3 of PON port 2 have a maximum of 1,518 bytes and take
frames in fragments of the sizes below. Frame A passes the maximum at a middle
fragment that would add cells, frame B has exactly the maximum.

=====  ====================  ===================  ==================================================
Frame  Fragments, bytes      Bytes after each     Outcome
=====  ====================  ===================  ==================================================
A      1,000, 600, 200 end   1,000, 1,600, 1,800  The first fragment is admitted for 16 cells. The
                                                  second passes 1,518 at 1,600 bytes, so it sends
                                                  no event for the 9 cells it would add, the write
                                                  engine frees the 16 cells, and the frame counts
                                                  one OVERSIZE drop. The context discards, and the
                                                  200-byte end fragment counts as discarded and
                                                  returns it to IDLE.
B      1,000, 518 end        1,000, 1,518         1,518 is not above the maximum. The end fragment
                                                  adds 8 cells and the frame is committed with 24.
C      1,600 end             1,600                Dropped at its first fragment with OVERSIZE, no
                                                  admission event, no cells, context IDLE.
=====  ====================  ===================  ==================================================

An end fragment that passes the maximum but adds no cell (frame 1,500 then 19
bytes, 24 cells either way) is aborted the same way, and the context returns to
IDLE.

Maximum changes during a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table value used for a fragment is the one the table holds when the
classifier reads it for that fragment, so a write applies to frames in
progress from their next fragment on. A lowered maximum aborts a frame that is
already longer at its next fragment, whatever that fragment's size, and a
raised maximum lets a frame go on that the old value would have aborted at its
next fragment. A frame already aborted stays aborted, and frames already
committed are not touched. For example, T-CONT 3 holds a 900-byte partial
frame when its maximum is lowered from 1,518 to 800 bytes. Its next fragment
of 10 bytes aborts it with OVERSIZE at 910 bytes. Had the maximum been lowered
to 1,000 instead, a 200-byte fragment would abort it at 1,100 bytes and a
50-byte one would not.

Which fragment is the first to read a new value depends on the phase of the
SPI synchronizer and of the classifier's port selection. The interface gives
the window at the pins in which the order is free (Marettimo ports and
registers, section Window of a maximum frame length write).

A context whose T-CONT is rewritten in the context table while it holds a
frame keeps the T-CONT latched at the frame's first fragment to the frame's
end, for its maximum as for its queue, and an OVERSIZE drop of that frame is
counted under the latched T-CONT. The context takes the new T-CONT at its next
first fragment.

After a core reset every context starts in DISCARD, so the first frame seen on
each context is dropped up to its end fragment. The classifier cannot tell a
first fragment from a later one without having seen an end.

Flush epochs
~~~~~~~~~~~~

GEM marks only the end of a frame, so a port that may have lost a fragment
cannot tell which contexts lost one. Each port therefore has a 4-bit flush
epoch, and every state word stores the epoch of its last write. A context whose
stored epoch differs from its port's epoch is stale. A stale context is
treated as discarding, idle or not, and a partial frame it holds is aborted
first, in order with the fragment that found it. The epoch of a port advances:

* on a resync record from its receiver (HUNT entry, FIFO overflow), with
  reason RESYNC,
* on a device flush (clock loss, receive reset, core reset), for all four
  ports of the device, with reason CLOCK_LOSS.

After a core reset every epoch is zero and the reason is CORE_RESET.

Each advance also requests a sweep. A sweep lap visits every context from 0 to
2,047 in slots in which no header waits. After 1,024 cycles without a visit
it takes the next slot by force, so a lap takes at most one slot in 1,025 from
the headers and ends within 2,048 x 1,025 cycles (21 ms) even if headers wait
in every cycle. Inside the traffic contract at least a quarter of the cycles
of any 125 us bring no header, so a lap ends within about 250 us. A visit waits
while its port's queue is full, so a lap can pause on a port whose queue does
not drain until the clock monitor flushes it. A visit to
a stale context stores the current
epoch, sets DISCARD and, if a frame was active, aborts it. The sweep only
cleans up: a fragment that reaches a stale context first handles it the same
way. Laps also record the oldest epoch still stored per port. An advance must
never bring the epoch round to that oldest value, so a resync record waits
while more than ten advances are outstanding, and a device flush while more
than fourteen are, until the next lap clears them.

Ageing
~~~~~~

The same laps age the contexts. Every AGE_TICK core cycles (reset 100,000,
1 ms) a tick requests a lap, and the lap increments an 8-bit time. Each
fragment stores the time as the context's stamp. A visit aborts an ACTIVE
context whose age (time - stamp) exceeds AGE_LIMIT (reset 20) with reason
AGEING and leaves it DISCARD. A tick that comes while a lap runs waits for
that lap, and the visit of the context comes within the next one, so with the
reset values a frame that stalls is aborted between 20 ms less a lap and 21 ms
plus two laps after its last fragment, 19.75 to 21.5 ms inside the traffic
contract. Ticks that arrive while a lap runs merge into one, so AGE_TICK
should not be set below 25,000.

Remap
~~~~~

A context table write is an operation of the classifier like a fragment. A
write that changes valid or the Port-ID nibble sets the context to DISCARD
with the current epoch, and aborts a frame in progress with reason REMAP (or
the pending epoch reason if the context was stale). The context then discards
up to the next end fragment even if it was idle, because the next fragment on
the new Port-ID may belong to a frame whose first fragment came before the
remap. A write that changes only the T-CONT or the color touches no state.

Admission algorithm
-------------------

Admission keeps per T-CONT t an allocated count ``alloc[t]`` (16 bits, modulo
2^16) and an average ``avg[t]`` (24 bits, unsigned, 12 integer and 12 fraction
bits), per context a drop bit, and in total ``total_alloc`` (16 bits). From the
mirror it reads ``freed[t]`` and ``total_freed``.

* occupancy ``q = (alloc[t] - freed[t]) mod 2^16``
* free cells ``free = 3072 - ((total_alloc - total_freed) mod 2^16)``

Configuration per T-CONT: hard limit (12 bits, cells), profile (3 bits) and
the express bit x (see Express class). Per profile: weight W (4 bits, 0 to 15)
and per color c (green, yellow, red; code 3 is red) min_c and max_c (12 bits,
cells) and slope S_c (18 bits, cells). The reserve and the express headroom
are global 12-bit values in cells. The express bit and the headroom are zero
after configuration, and admission then decides exactly as without them.

Random value
~~~~~~~~~~~~

A 16-bit Fibonacci LFSR, s[15:0], seed 0xACE1 after reset, with one step
``s = {s[14:0], s[15]^s[13]^s[12]^s[10]}`` (x^16 + x^14 + x^13 + x^11 + 1).
Every first-fragment event, dropped or not, advances it by 16 steps and takes
u = s after the steps. Later fragments and sweep updates do not advance it.

For example, the first eight first-fragment events after reset draw u =
0xE455, 0xDD17, 0xE30B, 0x161D, 0x3D27, 0x8475, 0x38AF and 0x0A8A.

First fragment (n cells)
~~~~~~~~~~~~~~~~~~~~~~~~

``thr = (min_c << 12) + ((u * S_c) >> 4)`` (31 bits). The first test that holds
decides:

1. ``q + n > limit`` drops with TCONT_LIMIT.
2. ``free < reserve + n`` drops with RESERVE. For an express T-CONT the test is
   ``free < n`` instead, still with reason RESERVE, so an express frame may
   take the reserve but never a cell that is not free.
3. ``avg >= max_c << 12`` drops with WRED_MAX.
4. ``avg > thr`` drops with WRED_RANDOM.
5. Otherwise the frame is admitted: ``alloc[t] += n``, ``total_alloc += n``.

The drop bit of the context is set on a drop and cleared on an admit. Then,
with q as computed before this event,
``avg[t] = avg[t] + ((((q << 12) - avg[t])) >>> W)``, where the difference is
signed (25 bits) and ``>>>`` is an arithmetic shift that rounds toward minus
infinity.

Later fragment (n cells)
~~~~~~~~~~~~~~~~~~~~~~~~

If the drop bit is set, DISCARD and nothing changes. Otherwise, if
``free >= n + h`` the fragment is committed (ADMIT, ``alloc[t] += n``,
``total_alloc += n``), else ABORT with NO_BUFFER and the drop bit is set. The
average is not updated. Here h is the express headroom for a fragment of a
normal T-CONT and 0 for a fragment of an express T-CONT. The class is that of
the fragment's T-CONT word when the event reads it, so a frame whose T-CONT
changes class in the middle is tested by the new class from then on.

Widths
~~~~~~

The sums above are evaluated without wrap where the text does not say modulo.
``q + n > limit`` is compared in 17 bits, and ``reserve + n`` and ``n + h``
are not wrapped. ``free`` is a signed value of 17 bits and goes
negative when more than 3,072 cells appear in use, which then fails tests 2
and the later-fragment test. The difference ``(q << 12) - avg[t]`` is formed
from q[12:0], which is exact because q never exceeds 3,072, and the new
average wraps to 24 bits. Events with 0 cells or more than 65 cells are not
rejected. A decision carries cells = n on ADMIT and 0 otherwise, and reason 0
on ADMIT and DISCARD. A DISCARD and a committed later fragment leave the drop
bit as it was. A sweep uses the weight W of the profile of the T-CONT it
updates.

Average sweep
~~~~~~~~~~~~~

So that the average of a silent T-CONT decays, admission updates
``avg[t] = avg[t] + ((((q << 12) - avg[t])) >>> W)`` for one T-CONT in every
64 admission cycles, T-CONTs in order 0 to 511 and round again. The cycle of
each update is a sweep slot that is kept free of events, so the schedule does
not depend on the load.

We count adm cycles from 0 at the first cycle after the initialization sweep.
Admission's sweep is the shortest of the three after a reset, so adm cycle 0
comes 13.8 us before STATUS.init_done rises (13.81 to 13.82 us over the 72
board and core resets of the CI and register scenarios at commit ace733d,
printed by the testbench as ``adm cycle 0`` and ``STATUS.init_done rises``).
Software that reads init_done set can place adm cycle 0 from that read, within
its own polling period. Cycle 64k + 63 is the slot of T-CONT k mod 512. Stage
A takes no event in a slot, even with events waiting, and a register access that is due in a slot
is performed in a later cycle. Each T-CONT is therefore updated exactly every
32,768 adm cycles (437 us). For example, T-CONT 0 is swept in cycles 63 and
32,831, and T-CONT 5 in cycle 383. A sweep update is ordered with the events
like one more event. The bit-exact model has the same schedule
(``sweep_slot`` and ``sweep_tcont`` in ``model/admission/admission_model.h``),
and the admission testbench checks every adm cycle against it.

Order and what an event sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Admission takes one event or one sweep per adm_clk cycle. Its pipeline reads
the T-CONT configuration (stage B), the profile of the frame's color, the
T-CONT state, the freed mirror and the drop bit (stage C), forms u x S in one
18 x 18 multiplier ahead of the loop (R and D), decides in E and writes back in
W. An operation one to four places behind another of the same T-CONT or
context takes the newer state from the stages ahead, so every event is
decided on the state left by every earlier one, as if they were taken one at
a time, and back-to-back events of one T-CONT take one cycle each.

The average is updated in stage E at every first fragment and every sweep, and
written back with the allocated count in W.

The freed counts in the mirror lag the cell manager. An event (or sweep) sees
every freed-count update that admission popped from its FIFO up to the end of
the cycle in which the event was in stage C, and none after. The cell manager
sends an update only after the freed cells are back in the free list, so a
free in flight makes q look higher and free look lower, never the reverse. An
admitted cell is therefore always in the free list when the write engine asks
for it.

Register writes to admission (T-CONT limit, profile and express bit, WRED
profiles, RESERVE, EXPRESS_HEADROOM) are performed only when stages B to D are empty and the cycle is not
a sweep slot, and no event is taken in that cycle. Every event taken before
the write uses the old value and every later one the new value.

Admission accepts an event only while the decision FIFO has room for it and
for every event in flight, so stages E and W never stall. The write engine
takes every decision at once, so the FIFO does not fill in normal operation.

Example
~~~~~~~

Take profile 0 with W = 5, green min 256, max 512 and S = 2,048 (max_p = 1/8),
and a T-CONT whose average is 384 cells (0x180000) with q = 400. A green first
fragment of 2 cells with u = 0x8000 gives
``thr = (256 << 12) + ((0x8000 x 2048) >> 4) = 0x100000 + 0x400000``, which is
1,280 cells, so tests 3 and 4 pass and, with room below the limit and the
reserve, the frame is admitted. The average becomes
``0x180000 + ((0x190000 - 0x180000) >>> 5) = 0x180800``, 384.5 cells. The
drop probability at 384 cells is (384 - 256) / 2,048 = 1/16.

The drop curves and average occupancies of the bit-exact model are in
``doc/figures`` (``drop_curves.csv``, ``admission_loads.txt``,
``pause_decay.csv`` and their plots), made by ``make curves`` from
``model/admission/curves.cpp``. In the pause case, for example, two T-CONTs
fall silent after a 600 us pause. With the sweep their mean average is 194
cells and no frame is dropped once traffic returns. Without it the mean is 474
cells, and 24 of the first 209 red frames after the return are dropped.

Express headroom
~~~~~~~~~~~~~~~~

The two express rules keep buffer for the express T-CONTs whatever the normal
traffic does. A normal later fragment commits only while it leaves at least h
cells free, and a normal first fragment only while it leaves the reserve, so
with ``RESERVE >= h`` normal traffic never brings the free cells below h. An
express fragment takes its cells out of h, and a free returns them. Admission
sees a free of a T-CONT and the total in one freed-count update, so
``free >= h - E`` holds at every event, where E is the occupancy of all express
T-CONTs together as admission sees it. An express first fragment is admitted
only if ``q + n <= limit``, and a later fragment of an admitted express frame
adds cells without a limit test, up to the cells of its maximum frame length
less the one that the first fragment took at least (a fragment carries at
least 5 payload bytes). So no express fragment meets
``free < n`` if

   h >= sum over express T-CONTs t of (limit_t + g_t x (cells(M_t) - 1)),

where g_t is the number of contexts that can have a frame of T-CONT t in
progress at once and M_t its maximum frame length. For example, one express
T-CONT with a limit of 256 cells, two GEM ports and 1,518-byte frames needs
h >= 256 + 2 x 23 = 302, and RESERVE must then be 302 or more. When express
frames arrive whole in one fragment, the sum of the hard limits is enough.
The sum must run over every T-CONT that is express or still holds cells that
it took while it was express. A T-CONT moved from express to normal while it
holds cells takes them out of E at once, so moving the bit from one T-CONT
to another with a headroom sized for one of them lets the new express T-CONT
meet ``free < n`` until the old one's cells have been freed. The ownership
model shows this case (three T-CONTs of three cells, a headroom of one).
Normal frames then meet RESERVE at their first fragment and NO_BUFFER
(head-drop) at a later one, and WRED as the buffer fills.

With RESERVE below h, a normal first fragment can still take cells of the
headroom, and its later fragments then abort with NO_BUFFER, so the express
guarantee needs both settings. The headroom and RESERVE are written like the
other admission registers (see Order and what an event sees), so every event
is decided on one value of each.

The load run ``express_fill`` of ``make curves`` applies the rule to the
example above (``doc/figures/express_loads.txt``). Eight normal T-CONTs offer
6 Gb/s to link 0, which pauses for 1 ms in every 4 ms, and the express T-CONT
sends 1,518-byte frames on two GEM ports at 30 Mb/s each, with h and RESERVE
at 302. None of its 103 frames is dropped, while the normal frames meet
RESERVE 9,378 times and NO_BUFFER 13 times and at most 2,938 cells are in
use. With the express bit and the headroom left at zero and RESERVE still at
302, 20 of the same 103 express frames are dropped with RESERVE.

Write engine
------------

The write engine serves the eight fragment queues independently, so a long
fragment on one port never blocks another. Each queue entry carries the
fragment's action (append, discard, unknown, abort, drop), its length, flags
and the frame bytes ahead of it. An entry that waits for a decision is matched
in order with the decisions of its port, which come back in event order and
carry their port. The classifier selects a port only while its queue holds
fewer than 7 entries, seen through a flop beside the queue and one beside the
selection, so a queue never holds more than 15 entries and a port never has
more than 16 decisions outstanding, which its decision queue of 16 holds.

When an entry's decision admits cells, the engine takes exactly that many cells
from the free list and links them to the frame's chain at once. A chain
therefore always holds exactly the cells that admission counted, and an abort
or a departure frees the whole chain and reports its length. The free list is
granted to one port at a time in round robin, and only while a cell that the
cell manager has announced is left for the grant cycle. A pick made without a
cell would be spent, and a port could then fall into step with the cycles
without a cell and get none while the other ports are served. The engine keeps
the write state of each context, head[143:132], tail[131:120] and up to 15
residual bytes in residual[119:0] (byte 0 in 119:112, unused bytes zero), in
one 1,024 x 144 RAM per receive device, which its four ports share. It caches
one context per port, merges the residual with the new payload and writes
whole 16-byte words. The tail word and the residual count follow from the
frame bytes, so they are not stored. A frame
that admission dropped, or that was aborted, has the reserved head cell 0xFFF,
so its later fragments are discarded without another event. A grant that
arrives for such a frame (possible after a device flush) is taken and freed as
a chain of its own, to keep admission's count right.

At the end fragment the engine writes the frame descriptor and enqueues the
frame. The Port-ID in the descriptor is the full Port-ID of the end fragment,
which matched the context table at its lookup.

Commit order
~~~~~~~~~~~~

Frames are enqueued in the order in which their last fragments reached the
core, across all ports. Without that rule a last fragment that adds a cell,
and so waits about 0.3 us for its decision, would be enqueued after the frame
of another port whose last fragment ended up to that much later and needed
none. Egress would then send the later frame first.

The classifier works out the end time of every fragment, in fifths of a
core cycle, when its last byte reaches the core. That is the record's stamp
and fraction, with the stamp placed in the 128 core cycles before the
classifier reads the record, plus four fifths per payload byte, because a
port delivers one byte per 8 ns. The write engine keeps the end times of each port's end fragments that
can still commit, those with the append action, in a queue of 32 beside the
fragment queue. When the port engine has finished such an entry, with its
enqueue or without one, the entry waits in the port's commit queue of 16. The
head of a commit queue asks for the enqueue port only when both hold:

* its end is at least ORDER_WAIT (32) core cycles old, the time an end
  fragment of another port that ended before it takes to reach the end time
  queue (the header crossing, a header FIFO wait of up to 19 cycles in a
  burst with a sweep lap, and the classifier), and
* no other port holds an end fragment with an earlier end time, or with the
  same end time and a lower port number.

A context table write every 1.6 us during a burst of 10-byte fragments on
every port, the highest SPI write rate, makes a record wait up to 78 cycles
(see First-byte latency), longer than ORDER_WAIT, so the order then holds
only for ends about 0.5 us or more apart.

A finished entry without an enqueue leaves its queues as soon as it reaches
the head. The port engine goes on with its next entries meanwhile, and an
enqueue into an empty commit queue asks in its own cycle. A port engine
finishes an end fragment only while its commit queue holds at most 12
entries, so neither queue can overflow: the end time queue holds at most the
fragment queue's 15, the entry in hand, 14 in the commit queue and two on
their way. The ports of a receive device whose flush is requested, or whose
clock has given no activity edge for 8 core cycles, hold no other port,
because their cut frames are aborted anyway and their finished frames may
follow later ends.

An enqueue thus waits 32 cycles after its own end and otherwise only for ends
that came before it, at most for the older frame's decision and payload. The
slowest path of the first-byte budget, a last fragment that needs a decision,
reaches its enqueue later than that anyway. End times are compared modulo 2^17
fifths, which holds while every end still held lies within 131 us of the
others. The fragment queue holds at most 15 entries and the longest fragment
takes 33 us. The stamp places a record within 2 ns, and a port's latency
from the pins to its record depends on its lane alignment by up to three
bits (6 ns), so two last fragments that reach the pins of different ports
within 8 ns of each other can be enqueued in either order. A record that
waited more than 128 core cycles in its header FIFO, which the classifier's
own rate rules out without congestion, gets an end time 1.28 us late, so
frames that ended up to 1.28 us after it can be enqueued before it. Under
congestion of admission (see Traffic contract) records wait that long, and
the order is then free.

Fragments of one port may alternate between contexts, so each fragment can
need a read and a store of the write state. A 1 Gb/s burst of 10-byte
fragments brings one every 8 core cycles on each port. While an entry runs,
the engine reads the write state of the entry behind it in the queue, if that
entry needs one, and keeps the word until the entry is planned. The store of a
finished entry waits in a register of its own until the RAM takes it, and the
next entry starts at once. A read of a context whose store still waits is held
until the RAM has taken the store. With one RAM per device the four ports of
a device need at most half of its read and write cycles in such a burst.

Cut fragments
~~~~~~~~~~~~~

A payload word with the cut flag set tells the engine that the receiver's
payload FIFO filled in the middle of the fragment. That word and every later
word of the fragment are zero padding. The engine stops merging a cycle after
it pops the first cut word into its skid, and it drops the words still in the
skid as well, because the frame of a cut fragment is never committed.

If the fragment belongs to a live frame (an admitted first fragment, or a later
fragment of a frame that is still alive), the engine aborts the frame with
reason OVERRUN once the fragment's last word has been popped. It first takes
every cell that admission granted for the fragment, then frees the whole chain
through the abort stream and counts one drop with the frame bytes including
the cut fragment. Unless the fragment is an end fragment, it stores the
reserved head cell 0xFFF. The classifier knows nothing of the cut, so the
context stays ACTIVE there up to the frame's end fragment. Every later
fragment of the frame therefore reaches the engine as an append, finds the
reserved head cell and is discarded and counted as discarded. A later fragment
that adds cells still sends its event, and the cells granted for it are taken
and freed as a chain of their own. The end fragment returns the context to
IDLE, so only the fragment after it can start a new frame.

A cut fragment of a frame that is already dropped or aborted changes nothing.
A device flush takes precedence, and the frame is then aborted with
CLOCK_LOSS. The receiver writes a resync record behind every cut fragment, so
the port's epoch advances and its other partial frames are aborted with
RESYNC. The frame of the cut fragment was aborted before, in order, so it is
not counted twice.

For example, take a frame whose first fragment has 100 bytes and whose 80-byte
end fragment is cut from its sixth word. The engine counts one OVERRUN drop of
180 bytes, frees the three cells of the chain and commits nothing.

Aborts and what they free
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ==========================  ===========================  =====================================
Reason         Decided by                  Frees                        Counts
=============  ==========================  ===========================  =====================================
WRED_RANDOM,   admission, first fragment   nothing was taken            drop with the first fragment's bytes,
WRED_MAX,                                                               then each later fragment discarded
TCONT_LIMIT,
RESERVE
NO_BUFFER      admission, later fragment   the chain so far             drop with the frame bytes including
                                                                        this fragment, later ones discarded
RESYNC,        classifier, stale context   the chain                    drop with the bytes before the
CLOCK_LOSS     (sweep or next fragment)                                 fragment that found it, and that
                                                                        fragment discarded
CLOCK_LOSS     write engine, entries       the chain, and cells         drop with the frame bytes of the
               queued at a device flush    granted later                entry
AGEING         classifier sweep            the chain                    drop with the frame bytes
REMAP          classifier, table write     the chain                    drop with the frame bytes
RUNT           classifier, end fragment    the chain (none for one      drop with the frame bytes
                                           fragment)
OVERSIZE       classifier, fragment that   the chain so far (none at    drop with the frame bytes including
               passes the maximum          a first fragment)            this fragment, later ones discarded
OVERRUN        write engine, cut payload   the chain, with the cells    drop with the frame bytes including
               word                        granted for the fragment     this fragment, later ones discarded
CORE_RESET     classifier init sweep       nothing, the cell manager    drop with the frame bytes, for each
                                           relinks every cell           context active at the reset
CORE_RESET     egress, tx flush            cells were freed at read     drop, frame cut or discarded
TX_RESET       link transmitter            cells were freed at read     drop, frame cut or discarded
=============  ==========================  ===========================  =====================================

Every drop is counted once per frame, in the frames-dropped counter of its
context and in the global counter of its color and reason. Every fragment
discarded because its frame was dropped earlier, or because its context was
discarding, is counted in the fragments-discarded counter of its context. A
frame sent marked bad (ECC_BAD) is counted as forwarded, not dropped.

A frame takes the first abort that reaches it and is never counted again,
so OVERSIZE meets the other reasons as follows:

* A frame that admission dropped, that NO_BUFFER aborted, that a stale epoch,
  AGEING, REMAP or an OVERRUN cut aborted, or that an earlier fragment already
  took past the maximum, is never counted OVERSIZE. The fragment that passes
  the maximum is counted as discarded, like every other fragment of the frame.
* A stale context found by the passing fragment is aborted first with the
  epoch reason (RESYNC, CLOCK_LOSS or CORE_RESET), and the fragment is then
  handled as in a DISCARD context.
* The classifier does not see a cut payload or a device flush. When the
  passing fragment's payload turns out cut, the write engine counts the frame
  as OVERRUN, with the frame bytes including the fragment, and when a device
  flush reaches the port while the OVERSIZE entry is still queued, it counts
  the frame as CLOCK_LOSS. Either replaces the OVERSIZE count, once.
* NO_BUFFER is only decided on an admission event, and the passing fragment
  sends none, so the two never meet at one fragment.
* An ageing visit or a remap that reaches a frame already longer than a
  lowered maximum, before its next fragment, aborts it with AGEING or REMAP.
  No OVERSIZE is counted, also when the next fragment comes.
* A core reset loses every partial frame with CORE_RESET, or with CLOCK_LOSS
  when the device flush of the reset sequence reaches it first, whatever its
  length.

For example, with a maximum of 1,518 bytes, an admitted 1,200-byte first
fragment and a 400-byte end fragment that the payload FIFO cuts at its 50th
word, the frame counts one OVERRUN drop of 1,600 bytes and no OVERSIZE. With a
maximum of 40 (acting as 64), a 50-byte frame of one fragment is a RUNT.

Frames that wait in the queues at a core reset are lost without a drop count,
because the cell manager empties every queue. Their commit was counted, so
they show as the difference between frames committed and forwarded.

Shared buffer
-------------

The buffer takes one write and one read per core cycle. Its 12 banks of eight
1K x 18 EBRs form one 12K-word address space of 144-bit words. Writes reach the
banks through a register tree (input, encode, group, bank), and reads take the
same four stages to the banks. Read data is registered beside each bank,
merged per group of three banks and then across the four groups, and decoded
in two more stages. A read returns its data 10 cycles after it is issued
(``RD_LATENCY``), with flags for a corrected and an uncorrectable word.

Buffer addressing
~~~~~~~~~~~~~~~~~

A cell is 4 words of 16 bytes. Word w of cell c has buffer address c*4 + w
(14 bits), so bank = address[13:10] and row = address[9:0]. All four words of a
cell lie in one bank. Each 144-bit word holds two SECDED(72,64) halves, bytes
0 to 7 of the word in bits 127:64 of the data. A read issued in any cycle after
a write to the same address returns the written data.

Byte 0 of a word is data bits 127:120. A read in the same cycle as a write to
the same address is left undefined. The design never needs it, because a cell
is written only before its frame commits and read only after.

Floorplan and route budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only block RAMs are fixed on the full chip (``flow/floorplan_top.py``). The
buffer banks fill the two middle EBR rows, banks 0 to 5 on the row at Y46 and
banks 6 to 11 on the row at Y70, eight EBRs each from the left. The receive
FIFOs take the left ends of the outer rows beside their banks (MAC A at Y22,
MAC B at Y82), and each egress FIFO takes the right end of the outer row on its
link's side (link 1 at Y22, link 0 at Y82). The logic is left to the placer.
Regions on the buffer's registers gave no legal placement in the full chip, so
the pipeline alone has to carry the routes across the die. Loose regions of
about twice their area for each port engine, for the rest of the write engine
and for each link's core side did not legalise either: the static placer
solves without them, and its legaliser was still moving cells into the boxes
after more than 9 minutes on all four seeds (full-chip run 11), so they were
taken out again.

The route a stage can bear follows from the cell delays that nextpnr uses on
grade 7: 0.46 ns clock to output of a fabric register, 0.40 ns for a LUT level,
0.10 ns of setup, and 5.05 ns clock to output of an EBR without its output
register. In one 10 ns core cycle that leaves:

=================================================  ==========  =============================
Stage                                              Route left  Used in the crossbar
=================================================  ==========  =============================
EBR output into a register, no logic               4.85 ns     bank output registers,
                                                               receive FIFO read registers
Register to register, one or two LUT levels        8.6 ns      write fan-out (input, encode,
                                                               group, bank), read merge
Register to register, six LUT levels               7.0 ns      arbiters and handshakes at
                                                               the unit ports
=================================================  ==========  =============================

In the grade 7 seed 1 run of commit f087431 (run 6 of the full chip) the worst
route of an EBR output into its register was 2.7 ns (bank 7), and each fan-out
and merge step of the buffer took at most 4.8 ns of routing. A crossing of the whole
die, from an edge FIFO to the middle rows, takes about 5 ns of routing, so a
stage that carries such a route can hold a few LUT levels but never two such
routes. That is why the requests and answers between egress, the cell manager
and the buffer are registered at both ends, and why each fan-out and merge step
has a register of its own. The paths that still limit core_clk are listed in the run
records.

Cell manager
------------

The cell manager owns every cell that is not in a frame under construction.
It holds one next pointer per cell (3,072 x 12) and a copy of them for the
free-list refills, two free lists linked through those pointers with four
cells prefetched for the write engine, the frame
table (3,072 x 48, indexed by the head cell) with each frame's descriptor and
last cell, the queue table with the head, tail and frame count of each of the
512 T-CONT queues, a copy of the descriptor and last cell of every queue's
head frame (512 x 48, indexed by queue), and a 16-bit freed count per T-CONT.
Frames of one queue are chained through their last cells: the next pointer of
frame N's last cell is frame N+1's head.

Egress works on a queue with three operations. A head request reads the head
frame of a queue and changes nothing. A pop removes the head frame and is
answered with the queue's new head frame (head cell, descriptor and last cell)
or with empty. It frees nothing, and from the pop on the frame's cells belong
to the link reader. The pop carries the last cell of the frame it removes
(``hd_pop_last``, taken from the answer that named the frame), so it reads the
next pointer of that cell at once. A free (``done``) is sent by the reader
once the frame has been read. It splices the chain from its head to its last
cell onto the tail of the free list and adds the cells to the freed count of
its T-CONT, exactly like an abort free of the write engine, and it has no
answer and no effect on the queue table. Head requests and pops share one
request register per link, and egress keeps one of them open at a time.

Every request is registered as it arrives, because on the full chip the
write engine and the egress readers sit across the die. A round-robin arbiter
over the six request registers (enqueue, abort free, the free of each link and
the head request or pop of each link) picks one into a grant register, from
which it enters a three-stage pipeline on the queue table and the freed
counts: read (stage A), register the RAM data (B), then modify and write (C).
The queue table itself is written one cycle after stage C, from a register.
When the pipeline stalls, the next choice waits in a second register behind
the grant, so the arbiter never waits for the stall decision. Every answer
leaves from a flop, and every input reaches a flop through at most one gate.
The writes that an operation's read can miss (the two operations ahead of it
and, for the queue table, the late write that lands at the edge of its read)
are forwarded into it, so an enqueue can meet the pop of the same queue's
only frame. Either order gives a consistent queue. If the pop goes first and
empties the queue, the enqueue finds it empty, sets head and tail and raises
an activation. If the enqueue goes first, it links the next
pointer of the old tail, and the pop then moves the head to that frame and
answers it with ``hd_empty`` 0. A head request reads the head copy by queue in
its first stage.

An operation that gives its queue a new head frame (a pop that leaves frames,
or an enqueue into an empty queue) reads that frame's descriptor and last cell
from the frame table after stage C and writes them into the head copy three
cycles later. Every pop answer and every activation leaves in the cycle after
that write, whether the head moved or not. Activations and pop answers thus
leave in pipeline order and never share a cycle. When a pop empties a queue
and an enqueue of the same queue follows it in the pipeline, egress sees
``hd_empty`` before the activation, so it never sees an activation of a queue
that it still holds. No head request or pop can reach the head copy of its
queue while it is being written, because egress learns of a new head only
from the answer or activation behind the write.

The free of a frame must reach the pipeline after its pop, because the pop
reads the next pointer of the frame's last cell, and once the chain is in the
free list the next splice rewrites that pointer. The cell manager keeps this
order by itself. Its arbiter grants no free of a link while a pop of that
link waits in the link's request register, and once the pop has its grant,
pipeline order keeps the free behind it. Egress may therefore present a
frame's free from the cycle in which it presents the frame's pop. The arbiter
does not know which frame a pop removes, so a free also waits behind a later
pop of its link that reached the request register first. For example, with
the pop of frame A presented in cycle 0 and its free in cycle 1, the free
waits in its request register until the pop moves to the grant register, and
enters the pipeline one or more cycles behind it. Egress still holds each
free until its pop is answered, which the cell manager no longer needs.

Egress and the write engine must rely on the handshakes alone. The answer
times below are exact when the cell manager is otherwise idle, and the unit
testbench checks each of them. A request is counted from the cycle in which it
is presented (``hd_req``, ``nx_req``) or accepted (valid and ready), and the
answer is the cycle in which its strobe is high.

=============  ====================================================  ============
Operation      Work                                                  Answer after
=============  ====================================================  ============
enqueue        writes the descriptor and last cell, appends the      8 cycles
               frame to its queue, raises an activation if the       (activation)
               queue was empty
head request   reads the head cell, its descriptor and last cell     5 cycles
pop            removes the head frame, answers the new head frame    8 cycles
               or empty
free           frees the chain at the free list tail, adds its       none
               cells to the freed counts
abort free     the same, from the write engine                       none
next pointer   reads one next pointer for a chain walk               3 cycles
=============  ====================================================  ============

A request register is loaded only while it is empty, so each ready is low in
the cycle after an accepted request and high again in the cycle after the
request moves on to the grant register. One source thus passes at most one
request every two cycles, and the pipeline takes one operation per cycle from
all sources together.

Link writes from the write engine are registered too, and they then have the
next-pointer write port first, so an enqueue or a free waits in the cycle
after every link write. Every free sends the new absolute pair of freed counts
to admission after the chain is back in the free list.

The free cells are kept in two lists, so that the prefetch can take one cell
per cycle. A refill moves the head of a list into the prefetch and reads the
next pointer of that cell, which becomes the list's head a cycle later. That
read goes to a copy of the next pointers that serves the refills alone and
takes every next-pointer write a cycle late, so pops and chain walks never
wait for a refill. A list whose read is in flight waits a cycle, and when both
lists can refill they take turns, so the refills give 100 M cells/s while both
hold cells and 50 M/s while only one does. A freed chain is spliced whole at
the tail of the list whose registered length was the smaller in the cycle
before (the first list on a tie). A splice moves the list's head and tail at
once and is added to its length a cycle later, in the cycle in which the list
cannot refill.

A list is not refilled while a free in stage C would splice into it with one
cell left, nor in the cycle after any splice into it, so no refill reads a
pointer before the late write of the copy lands, and a splice into a list
that holds cells always writes the next pointer of its tail. A splice into an
empty list makes the chain's head the list head. If a refill took the list's
last cell in the cycle before, its returning read is dropped. Each cell is
announced to the write engine by ``fl_fill`` in the cycle after it enters the
prefetch, and the write engine grants only cells announced to it, at most
three in a row (75 M cells/s). Every grant after a frame's first cell is a link
write, which has the next-pointer write port first, so the gap gives the
enqueues and frees of stage C a write cycle in four at least.

After a reset the initialization sweep writes every next pointer, one per
cycle, linking the even cells into one list and the odd cells into the other
(next[i] = i + 2, heads 0 and 1, tails 3,070 and 3,071, 1,536 cells each), and
clears the queue table and the freed counts. Until it ends every ready output
is low and head, pop and next-pointer requests are ignored.

The frame table costs 9 EBRs, three banks of 1,024 x 48 with three 1,024 x 18
EBRs each, where the descriptors alone took 6, and the head copy 2 in place of
1. The last cells thus add 4 EBRs and the refill copy of the next pointers 3,
and the cell manager takes 19.

Egress
------

Each link has its own DRR scheduler over the T-CONT queues mapped to it, and
the two frame readers share the buffer read port word by word, in turn.

Scheduling
~~~~~~~~~~

An activation from the cell manager reads the queue's T-CONT word in the egress
copy of the table, and the link bit picks the link whose active list (512
entries) the queue joins, or whose express list if the express bit is set
(see Express class). An entry holds the queue, its deficit (20 bits,
bytes), a lap bit, the pass mark with its quantum and need (see Passes) and,
once known, its head frame: head cell, last cell and the descriptor fields
that the fit, the reader and the packer use (color, source port, Port-ID and
length) and the first mark (see below). That is 104 bits, three EBRs per
link. A queue joins at its activation with a deficit of zero and no head
frame.

The scheduler takes the queue at the head of the list, reads the quantum (in
units of 64 bytes, 0 counts as 1) and adds it to the deficit. If the entry
holds no head frame, it asks the cell manager for it with a head request. A
head frame that fits the deficit is taken into the reader slot and its length
taken off the deficit, and in the next cycle the scheduler pops it. The pop
answer names the queue's new head frame, which is taken at once if it fits
the deficit, popped in turn, and so on, so a queue in its round needs no
further head request. A head frame that does not fit ends the round, and the
queue goes to the back of the list with its deficit and its head frame. A
queue alone on its link gets its rounds back to back instead. A pop answer of
empty takes the queue off the list, and its deficit is dropped.

A queue that joins while its link is idle is marked first. The active list
and the express list are then empty, no queue is in a visit, in the pending
register or in the express front, turn or join registers, the reader and its
slot are empty, the egress FIFO is empty and the link is not paused. One
more queue that joins in the 8 cycles after such a queue, while that queue
has not yet taken its head, is marked as well, because frames that end
within the commit order's resolution may be enqueued in either order, and
the frame that found the link idle may be the second. At its first visit a marked
queue takes its head frame whatever its deficit and quantum: the head counts
as fitting, and a head longer than the deficit leaves the deficit zero.
Until every marked queue has taken its head, no express frame is taken. A
frame that finds its link idle therefore leaves ahead of every frame that
joins the link after it, whatever its length and quantum. For example, at a
quantum of 1,536 bytes a queue whose 1,600-byte head found the link idle is
not sent behind a queue that joined two cycles later with a 1,024-byte head.
The mark gives the queue no credit beyond its head frame, and a mark needs
an idle link, so the DRR shares over a busy period are those of DRR. A pause
drops every mark.

A taken frame that leaves less than 64 bytes of deficit ends its queue's
round, since no frame is shorter. Unless the queue is alone, it then waits in
a pending register for the frame's pop answer, and the scheduler goes on to
the next queue of the list. The answer puts the pending queue back at the tail
of the list with its new head frame, or drops it if the queue ran empty. The
lap does not end while the pending register holds a queue (see Laps). A
queue alone on its link stays with the scheduler and starts its next round in
the cycle after the take, by adding its quantum while the pop is answered.
Nothing waits for a free, so no queue is parked.

Reader slot
^^^^^^^^^^^

The reader slot holds one taken frame in front of the reader. The reader
starts the frame in the slot in its first idle cycle, the cycle after the
free of the frame before was accepted. A frame taken while the reader is idle
and the slot empty goes to the reader in the cycle of its take, so the slot
adds no latency on an idle link. The scheduler therefore keeps visiting queues while a frame is read, and a head
that fits waits only while the slot holds a frame that the reader has not
started. A link holds at most two popped frames, one in the slot and one in
the reader. The packer command of a frame is written at its take, so frames
reach the egress FIFO in the order they were taken.

Each link keeps one request to the cell manager open at a time, a head
request or a pop. A take waits until the open request is answered, so that
its pop can leave in the next cycle, and while the pending register holds a
queue that cannot leave the register in that cycle. Nothing is taken while
the link is paused or untrained, as seen in core_clk, and no head is asked
for while it is untrained. A head frame that is known then waits with the
scheduler, still in its queue. While the link is paused, heads are asked for
only by the paused laps (see Laps).

Visits
^^^^^^

The next entries of the list are read ahead into a register while the
scheduler works on the queue before (see Read-ahead below). The quantum is
asked for in the cycle an entry is loaded. The table grants the read in that
cycle unless an activation, a register read or the other link takes its
port (activations first, then register reads, then link 0), its word comes
through the table's output register, and it is registered once more beside
the link, so the quantum is added three cycles after the grant. A head frame
known from the list is compared with the quantum as it is added, against
what the frame needs beyond the loaded deficit. The need is counted in units
of 64 bytes, with a need of up to 64 bytes counted as 0, so the table word can
be compared as it arrives at the link, a cycle before it is added, without
decoding the zero quantum, and the compare result is a flop when it steers
the list write. A head that does not fit goes back to the list in the next
cycle, and the next entry of the same lap is loaded in that cycle, so a visit
that sends nothing takes four cycles.

For a queue in its round the loop is the take, the pop request from its flop
(1 cycle), the pop answer (8 cycles) and the answer register, where the fit
is compared (1 cycle), so the scheduler can take the next frame 10 cycles
after the one before, whether or not the reader has finished. A 65-byte frame
takes 15.2 core cycles of link time (19 words). In the egress unit testbench
a lone queue of such frames on each link showed a shortest take interval of
10 cycles at quantum 1 and 12 at quanta 24 and 4,095 with exact answer times
(``+exact``, both links in step), and of 10 to 12 cycles at all three quanta
with the answers up to two or three cycles late at random, as ``make
egress-drain`` runs it. Four queues per link at quantum 0 gave 12 cycles
with exact answer times and 10 to 11 with late ones. Both links were busy for 99.9 to 100 % of their words in all of
these drains.

Laps
^^^^

A lap is one pass of the active list. Every write to the list (activation,
requeue or pending queue) carries the lap bit of the lap after the current
one, and a lap ends when the scheduler loads an entry whose lap bit differs
from the current lap. Because the list is written in order, a lap visits
exactly the entries written during the lap before.

A lap is the DRR round, so every queue that stays backlogged must be written
back in the lap of its visit. A queue in the pending register is written back
only when its pop answer arrives, so the end of a lap waits until the pending
register is empty. Without that wait, a queue whose take left it pending at
the end of a lap was written back after the turn and skipped the next lap,
while every other queue got a quantum there. With two queues of 1,518-byte
frames at quanta 1 and 24, the large queue is left pending in about 3.5 rounds
of every 84, and the small queue got 4.16 % of the bytes instead of 4 %
(``runs/egress-slot.md``). The wait costs at most the pop answer time and a
cycle, about 11 cycles, and only when the scheduler reaches the end of the
lap before the answer, so with few queues. It comes from one flop together
with the wait for the divider (below), set from the figures of the cycle
before. The flop is late only in the cycle after a take or a turn, and
neither is ever followed by a turn in the next cycle.

With many queues and a small quantum most visits send nothing. For example
64 backlogged queues of 1,518-byte frames at the quantum after configuration
(64 bytes) reach their fit together once every 24 laps, and the 23 laps in
between would take 1,472 visits, about 5,900 core cycles, while the slot,
the reader and the egress FIFO hold about 1,400 cycles of link time. A lap in
which nothing fits therefore adds, at once, the rounds that the nearest queue
still needs.

Every queue that goes back to the list without a take is also sent to a
pipelined divider with the figures of the visit: head length L, deficit D
after its quantum (D < L) and quantum Q in units of 64 bytes. The divider
gives

   s = floor(floor((L - D - 1) / 64) / Q),

or 0 when Q is above 255. The head then fits after s + 1 more quanta and not
after s, so s + 1 is the number of rounds the queue still needs. Its result
is ready 10 cycles after the requeue. A lap is missed when it sent at least
one queue back and took no frame. Because the lap waits for the pending
register, a queue left pending by a take is always written back in the lap of
that take, which is not missed. The end of a lap without a take waits until
the divider is empty, which costs up to 10 cycles. If the lap was missed and m, the least s
of its queues, is not zero, every entry of the next lap that holds a head
frame adds m + 1 quanta at its visit instead of one: its own quantum as
usual, and m quanta three cycles later from a multiplier of three adder
levels, held to 255 units of 64 bytes. The nearest queue then fits at its
visit, and no queue gets more rounds than m empty laps would have given it,
so the DRR shares are kept. A visit with extra rounds takes nine cycles
instead of four, and its fit is compared after the second addition.

A queue activated during the missed lap was not visited in it. It joins the
next lap with a deficit of zero and no head frame, and gets only its own
quantum there, as if it had joined after the skipped laps. Its need is not
part of m.

Passes
^^^^^^

A missed lap helps only when nothing at all fits. With frames of 65 or 1,518
bytes at random on 64 queues of a link and a quantum of 64 bytes, a few short
heads fit in almost every lap, so no lap is missed, and each long head was
visited in all of its 24 laps at four cycles a visit. A lap of 64 queues then
took about 260 core cycles for two or three 65-byte frames, and the links
carried frames in 90.0 and 91.1 % of their words (``many64_mixed_q0`` of the
egress link-fill testbench, run record "Egress: link fill with mixed frame
lengths at a 64-byte quantum"). Each queue
therefore keeps in its entry what its head still lacks, and a lap passes over
the queues whose head cannot fit yet.

A queue sent back to the list by a visit, with head length L, deficit D after
the visit's quanta and quantum Q in units of 64 bytes, is written with its
need

   u = floor((L - D - 1) / 64)

and the quantum Q of the visit. It is marked to pass if Q is below 256 and
u >= Q, that is if its head cannot fit after one more quantum. A queue
written back from the pending register or by an activation is not marked.

When a marked entry is reached in a lap, it is written back to the list at
once, without a visit. Its deficit grows by 64 Q, its need falls by Q, and it
stays marked if u - Q >= Q. It is sent to the divider with u - Q and Q, like a
requeue, so a lap of passes and requeues without a take is missed as before.
The stored Q is the one read at the queue's last visit, so a T-CONT write of
the quantum takes effect at the queue's next visit. A pass reads no table
word and asks the cell manager for nothing. The read-ahead refills the
register in the cycle of a pass, so a run of passes takes one cycle an entry.
Passes also go on while the visit before waits for a head answer, its
quantum or the reader slot, but never across the end of a lap, and never in
a cycle in which that visit has its head, its settled deficit and a valid fit
compare, because only such a cycle can send it back to the list. A pass and a
requeue therefore never meet, and the pass decision does not wait for the
fit.

In a lap that follows a missed one, with m from that lap, an entry marked
with Q = 1 is passed if u > m. Its deficit then grows by 64 (m + 1) and its
need falls by m + 1, as its visit would have added. The first entry of such
a lap and every other marked entry of it are visited and get their m + 1
quanta from the multiplier, and so is the first entry of the lap after it. The compare with m is registered, so such an
entry waits a cycle in the read-ahead register before it passes.

The decision to load an entry for a visit is registered too, so an entry is
loaded only after a cycle in the read-ahead register. If the lap figures
moved in that cycle, a marked entry can be visited instead of passed. The
visit adds the same quanta and sends the queue back marked again, so only
the time differs.

For example, in ``all256_mixed_q0`` (256 queues of 65 or 1,518-byte frames at
the quantum after configuration on one link) a lap of 124 marked queues and
4 visits took 136 core cycles in a trace of the one-cycle passes, where 128
visits of four cycles would take 512.

Paused laps
^^^^^^^^^^^

While its link is trained and paused, the scheduler goes on round the list
without adding anything. A queue that joined with no head frame is loaded,
asks for its head and reads its quantum, takes nothing and is written back
with its head, its deficit of zero and its pass mark (a peek). Every entry
whose head is known is written back as it was (a rotation), at a cycle each.
A new lap starts only if a queue joined during the lap before, and never
into a lap that follows a missed one, so the list stops turning once every
head is known. Peeks and rotations are never sent to the divider and never
make a lap missed. A queue that joins during a pause therefore gets its first
quantum in the first lap after the pause. A visit loaded up to a cycle after
the pause is seen in core_clk finishes as an ordinary visit. Without the paused laps, the 223
queues that joined during the pause in ``all256_mixed_q0`` asked for their
heads one at a time in the first lap after it, about 2,000 core cycles
without a take.

The quantum of a visit with extra rounds is the one read at that visit. The
255-unit limit only acts when a T-CONT write raised the quantum after the
missed lap, and it keeps the deficit within 20 bits.

Laps give every queue its share. Within a lap each entry gets its quantum
once, or m + 1 quanta after a missed lap, by a visit or by a pass, a paused
lap gives none, and a queue that stays backlogged is in every lap. Over any run of
takes each backlogged queue therefore gets its quantum n or n + 1 times,
counting the rounds that a lap after a missed one adds at once, with n the
same for every queue of the link. Its deficit between takes lies in
[0, L + Q), for head length L and quantum Q in bytes: under L at the end of
its round (under 64 bytes if the round ended on a short deficit), and under
L + Q inside one, because extra rounds never make a head fit before its own
quantum is added. The byte share check of the egress link-fill testbench
relies on both bounds.

In ``many64_1518_q0`` of the egress link-fill testbench, with 64 such queues
on one link, the lap that follows a batch of takes visits every queue and is
missed with m = 22 or 21, and the first take of the next batch comes 300 to
390 core cycles after the last take of the batch before, well inside the link
time that is buffered (``runs/egress-slot.md``).

Read-ahead and list writes
^^^^^^^^^^^^^^^^^^^^^^^^^^

The list is read into two spare registers and from there into the
read-ahead register. A word waits at the RAM output until a spare register is
free, and a read is issued only while the RAM output is empty or a spare
register is free, so the read enable and the list address come from flops
and never from the pass or load decisions. With both spares and the RAM
output in use the list still delivers one entry a cycle. An entry reaches the
read-ahead register three cycles after its read.

Every list write (activation, pending queue, requeue, pass or rotation) is
registered once before the RAM, and the list counts only the writes that
have reached it, so an entry can be read back two cycles after the cycle
that wrote it. A queue counts as alone on its link only while no write is on
its way.

An activation and a pending queue with its answer take the list write port
ahead of a requeue, a pass or a rotation. The link is told of an activation
a cycle before its push, and it keeps in flops whether the pending queue is
answered and going back, answered and empty, and whether the port is taken
in the cycle. The loads, passes, rotations and requeues that give way see
that one flop, and the lap registers turn on a condition written out for
``S_LOAD``, the only state in which a lap can turn. Neither change moves any
decision to another cycle.

The quantum request and its T-CONT table address leave the link from flops.
The request is asked for the entry in the read-ahead register in every cycle
after one that can lead to a load: ``S_IDLE`` with the link ready, ``S_LOAD``,
``S_TURN`` with the turn free, ``S_REQUEUE``, ``S_RELOAD``, and ``S_WAIT``
once the fit compare of its visit is known, so some requests are asked for
that no load uses. A grant is used only by a load in its cycle or by a
request that is due (a load whose grant was taken by an activation or the
other link), and every other grant is dropped. A visit that ends on an empty
head before its quantum was granted drops its due request. The address
follows the read-ahead register and holds the loaded queue while its request
is due. The link state (trained and ready) is registered once more in the
link, a cycle after its synchronizers, and the visit registers follow the
read-ahead register in every cycle of ``S_LOAD`` and in ``S_RELOAD`` once the
queue before is written back, whether or not the load goes ahead.

Rules
^^^^^

Every request to the cell manager leaves from a flop, and every answer is
registered before it steers anything, so no path runs from the cell manager
back into it within a cycle. In its own cycle an answer only closes the open
request, lets a waiting head request load its flop and is compared with the
deficit into the fit flops. The scheduler relies on the handshakes alone and
works with any answer latency. Both block RAM outputs (the T-CONT table and
the active list) are registered before they reach an adder, and the fit of a
head frame and the deficit it leaves are compared in the cycle its answer
arrives. A fit counts only if the deficit did not change in that cycle, and
it is compared again otherwise. A pass is decided from the entry's mark and
need and the lap flags, which are all flops. No quantum is asked for a
marked entry, or for a known one while the link is paused, so a run of
passes or rotations leaves the T-CONT table port to the other link.

Neither RAM has collision logic of its own. A T-CONT table read that meets a
write of its word takes the table's bypass, which compares the write address
with each read source at once and lets the port's choice pick the hit. The
active list never reads the entry that is being written. A write always adds
a queue that is not in the list, so the 512-entry list holds at most 511
entries when it is written, and the entry written is never its head.

Express class
^^^^^^^^^^^^^

A T-CONT whose express bit (bit 28 of its T-CONT word) is set is served
strictly ahead of DRR on its link. This is meant for the few voice,
synchronization and control T-CONTs whose rate the DBA of the PON already
bounds, so the card needs no shaper of its own. With the bit never written
the scheduler behaves exactly as without the class, cycle for cycle.

Each link keeps an express list beside its active list, a FIFO of the express
queues that hold frames (512 entries of 65 bits, two EBRs), each with its
queue and, once known, its head frame as an active-list entry carries it. An
express entry has no deficit, lap bit or pass mark. An activation reads the
queue's T-CONT word, and its link bit and express bit pick the list that the
queue joins, with no head frame. The list is read through a register into a
front register, from which the scheduler serves the queue at the head.

The express queues of a link are served frame by frame in turn. A front entry
whose head is not known asks for it with a head request. A front entry with a
known head is taken into the reader slot, and its pop leaves in the next
cycle. The queue then waits in a turn register for the pop answer, which
names the new head. If the answer says empty, the queue leaves the list. If
the express list, the register in front of it and the front register are all
empty, the answer puts the queue straight back into the front register with
its new head, so a lone express queue takes a frame every 10 cycles like a
DRR queue in its round. Otherwise the answer is written to the tail of the
list, and only if an express activation takes the list's write port in that
cycle does the turn register keep it for a cycle.

DRR takes nothing while the express side of the link holds any queue, with
or without a known head: from the cycle in which an express activation
reaches the link until one cycle after the list, the register in front of
it, the front, turn and join registers are all empty. The one exception is a
normal queue marked first (see Scheduling): from its activation until every
marked queue's first visit has taken its head frame or ended, the express
front neither asks nor takes, and DRR is not held. The hold is a flop,
set from the activation a cycle ahead and from the other registers of the
cycle before. A DRR take that is due then waits exactly as for a busy slot,
while the passes, paused laps, read-ahead and pending register go on. The
queue that was in its round keeps its deficit and its place, so the shares
among the normal queues are those of DRR alone over the frames that DRR
takes. An express take waits for the open request to be answered and for
the turn register to be empty, and not for the pending register to empty. Both classes share the reader
slot and the one open request of the link. An express request goes first: a
DRR head request waits while the express front can ask for its head or take,
and in the cycle in which an express pop is answered. For example, an express
activation while a DRR queue waits in the pending register for its pop answer
is asked for in the cycle after that answer, taken in the cycle after its own
head answer, and the pending queue goes back to the active list meanwhile.

Normal frames that leave ahead of an express frame were all taken before the
express queue joined its list: the frames in the egress FIFO, the frame in
the reader and the frame in the reader slot. A queue is marked first only on
an idle link, so when marked heads go first, the FIFO, the reader and the
slot were empty, and the two marked heads at most take the places of the
frame in the reader and the frame in the slot. A DRR visit that finds its queue
turned express takes nothing itself. Express frames of queues ahead in the
express list leave first as well.

Nothing is taken while the link is paused or untrained, and no head is asked
for while it is untrained. While it is trained and paused, the front asks for
its head like a peek of the paused laps, and a front with a known head is
written back to the tail, one a cycle, while entries without a head are
still behind it. So after the release every express queue has its head, and
every queued express frame is taken before any normal frame that was not
already taken.

The class of a queue is read again at every visit of a DRR queue, in the same
table read as its quantum. The class of an express queue is read in its turn
register from a copy of the express bits, which is written in the same cycle
as the T-CONT table, so an express turn needs no table read. The copy is read
in every cycle in two stages, and the bit as it stood two cycles before the
pop answer decides. A queue whose class changed leaves its list and joins the other
list of the same link exactly as an activation does, with a deficit of zero
and no head frame, so a queue moved into a missed lap takes no extra rounds.
A DRR queue leaves once its head and its quanta are in and the visit has
decided nothing, and an express queue goes from its turn register to the
active list after an activation and a pending queue of the same cycle. Its
link does not change. A pass reads no table word, so a DRR queue that is being
passed over takes a new class at its next visit, like a new quantum. A queue
alone on its link starts its next rounds without a visit and reads no table
word, so it keeps its class until another queue joins the link or it runs
empty. A frame that was taken before the change leaves in the class it was
taken in.

An express class that fills its link takes every take, and the normal queues
of that link get nothing. Their frames stay queued, the buffer fills, and
their later frames meet WRED, RESERVE and the hard limits in admission. The
counters show it: the express forwarded counters of the link (global counters
52 and 53) rise as fast as its forwarded counters (48 and 49), the drop
counters of the normal colors and reasons rise, and FREE_CELLS falls. The
bound on what can leave ahead of an express frame is derived in Sizes and
margins, section Express latency.

The class of a frame goes with it from the take in its packer command and
in bit 64 of its header entry in the egress FIFO. Every FORWARD event of an
express frame carries color 2 + link, and that of a normal frame color =
link.

Reading
~~~~~~~

The reader starts the frame in the reader slot, walks the chain from the head
cell, fetching the next pointer one cell ahead, and issues ``ceil(length / 16)`` word reads, at most one per cycle,
into a command queue of four entries. The read arbiter sees only the heads of
the two command queues, which are flops, and grants one of them per cycle, in
turn when both wait, so the two links together can keep one buffer read in
every core cycle. The grant only advances the queue. The reader raises the
free (``done``) in the cycle after the last read of the frame was granted, or
in the cycle after the frame's pop is answered if that comes later, so the
cells of a frame return to the free list only after its last read has been
issued and after its pop has read the next pointer of its last cell. The
packer writes a header entry once the frame's first two words have returned,
then the data and an end entry, into the egress FIFO (512 x 72). A frame with
an uncorrectable word is ended bad. A single-bit error is corrected, and each
corrected word sets an interrupt bit.

Egress FIFO entry (72 bits): kind[71:70] (0 header, 1 data, 2 end), two[69]
(word_b valid), cut[68] (end of a frame cut by a flush), color[67:66],
spare[65], express[64] (header entries), word_a[63:32] sent first,
word_b[31:0].

Space is reserved in the egress FIFO before each header and each read, so the
reader never overfills it. The room check is registered, so it works from a
fill level one cycle old and keeps 14 entries spare: up to three written
entries are missing from the registered level, the cycle of lag and the
cycle of use can each reserve four more, and a read's two places are counted
from a flop in the cycle after its issue, which can hide one more read. A
take's two places are added to the reservation from a flop in the cycle after
the take, because the take settles late and the reservation sits by the
packer. The room check adds them back from that flop, so it sees every take
in the same cycle as when the take reserved in its own cycle. The frame
commands from the take to the packer are counted from the same flop, and the
packer and the take room add it back, so the packer sees each command in the
cycle after its take. The packer's release is settled late too, so the five
sums that it can give are prepared from flops and the release only picks one
of them. The read request to
the arbiter leaves from a flop that holds whether the command queue is empty
after the cycle's issue and grant. The skid credit and the command
queue room are registered the same way and each leave one place for the read
of the lag cycle. The reader produces 6.4 Gb/s against the 4 Gb/s of a link,
and under contention each reader still gets one read every two cycles. A cell
takes at most max(8 cycles, next-pointer latency + 2) against 128 ns of link
time, which holds while the cell manager answers a next-pointer request within
10 core cycles. It answers in 3 when its read port is free.

The read slot figures of the budget are steady-state figures. After a pause
is released both readers refill their egress FIFOs, up to about 470 reads
each, and over that refill they take 75 to 90 % of the read slots in windows
of 1,000 core cycles before they settle at the budget of the frame mix. In
``dr8_rates`` the first 1,000 cycles after the release read 74.9 %, of which
58.1 points were words of frames that left in that window and the rest the
refill. Like the write burst, the refill is carried because the read port can
take a read in every cycle, and it ends when the egress FIFOs are full.

Switch link
~~~~~~~~~~~

Each link carries one 32-bit word per tx cycle over 8 pairs. Pair k carries
bits 4k+3 down to 4k of the word, most significant bit first.

==========  ==================================================================
Word        Value
==========  ==================================================================
TRAIN       0xCCCCCCCC, 1,024 words after every tx reset, then idle
IDLE        0x00000000
HEADER      {3'b101, src_port[2:0], port_id[11:0], length[13:0]}
DATA        ceil(length / 4) words, first byte in bits 31:24, zero padding
END         0xE0000000, or 0xE0000001 for a frame marked bad
==========  ==================================================================

A frame is a HEADER, its DATA words and an END, with IDLE words between frames.
For example, a 65-byte frame of PON port 2, Port-ID 0x134, leaves as
0xA84D0041 (3'b101, 2, 0x134, 65), 17 data words of which the last holds one
byte in bits 31:24, and 0xE0000000. It takes 19 words, 76 bytes of link time.

The transmitter takes entries from the egress FIFO into a look-ahead buffer
of four, and starts a frame only once the entry behind its header is there as
well. Entries written in consecutive core cycles can become visible in tx_clk
up to three cycles apart, so without the look-ahead the first data word could
miss its slot, and later entries are written faster than the link sends them.
Each entry is decoded as it is written into the look-ahead, and its kind, word
count and end and last flags are stored beside it. The head entry of the
look-ahead sits in a register of its own, and a spare register behind it
refills it from flops, so the start and pop decisions never drive the
look-ahead pointers in the same tx cycle. The next link word is picked by three
selects worked out from flops and those flags, apart from the state machine. Pause and the statistics room go
through one more register, and the room check asks for six free entries,
which covers that register and the three statistics event stages.
If the FIFO runs dry inside a frame, which the reservation above prevents, the
frame is padded with zero words to its length, ended bad and flagged for the
testbench.

Both egress FIFOs and the two statistics FIFOs are ``egress_fifo``, a
Gray-pointer FIFO of the egress unit. Its read side copies the block RAM
output into a plain register before the output register, and keeps its empty
flag in a flop that compares against the synchronized write pointer of the
cycle before. A crossing therefore takes two read cycles more than through
``async_fifo``. Its level output is registered, and it has no full flag,
because every writer reserves its space first.

A statistics event for a forwarded frame is decided two tx cycles after the
frame engine chooses the END word, when that word is in ``tx_word``. If a tx
reset has replaced it with TRAIN by then, the frame is counted as a DROP with
TX_RESET instead, so a frame counts as forwarded exactly when its END word
reached the pins. Every other event passes the same two stages unchanged.

Training
~~~~~~~~

After every tx reset the link sends TRAIN words until 1,024 tx cycles after its
reset is released in tx_clk, and then idle. The switch finds the nibble phase
on the TRAIN pattern. The link counts as trained from then on (STATUS bits 13
and 14).

Pause
~~~~~

Each pause pin is synchronized into tx_clk and into core_clk. While it is
asserted the transmitter starts no new frame and the scheduler starts no new
frame either. A frame that has started is always finished. The worst-case stop
time follows from a maximum frame that starts just before the pause is seen:
two synchronizer flops, one more register and one decision cycle, the frame of
9,216 bytes (2,304 data words, a header and an end word), and two output
registers give (4 + 2,306 + 2) x 8 ns = 18.50 us, plus the ODDRX2F latency.
The egress unit testbench measured 16.0 us for its longest case, before the
extra register. Frames that wait in the egress
FIFO during a pause are held there, and their space counts against the reader.

Statistics
----------

The statistics unit keeps four 36-bit counters per context (frames and bytes
committed, frames dropped, fragments discarded) in a 2,048 x 144 RAM, and 64
global counters (drops by color and reason, frames forwarded per link, good
and bad, express frames forwarded per link, and unknown GEM ports per PON
port) in a LUT RAM. A FORWARD event of an express frame counts in the
forwarded counter of its link and, as a second operation of the global lane
like the oversize counter, in the express counter of its link. Register accesses,
events from the core, events from egress and the steps of a clear sweep go
through one four-stage read-modify-write pipeline, one per cycle, with the
three operations ahead forwarded. Register accesses go first, a clear sweep
takes idle slots and at least one in eight, and the two event streams
alternate when both wait. The addresses are given in Marettimo ports and
registers, section Statistics.

Resets
------

Each domain reset asserts asynchronously and releases synchronously in its own
clock. The reset controller (in core_clk) sequences them, and only the board
reset (``reset_n`` and both PLL lock signals) reaches the register bus, the
reset controller and the two clock monitors. The CPU requests a reset of a
domain with a level in RESET_CTRL or a pulse through RESET_PULSE (bit order
rx_a, rx_b, tx0, tx1, core). Configuration tables, profiles and counters are
memories and keep their contents across every reset.

No port accepts a transfer while the logic behind it is in reset or
initializing. A receive device takes nothing from its pins while it is held,
a link sends only TRAIN words until it is trained, no unit FIFO is popped
before the datapath has started, and the register bus refuses every unit
access until the initialization sweeps of core, cell manager and admission
have finished.

Receive device, rx_a or rx_b alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A receive reset is a request to the device's clock monitor, which runs exactly
the sequence of a clock loss (no activity edge for 64 core cycles). A request
of a single cycle runs the whole sequence, because the way down is never
abandoned. Each step below lasts 9 core cycles unless it waits for something.

The register bus sits at the top of the die and each monitor beside its
receive bank at the left edge. The request therefore leaves a register of the
reset controller and is registered again in the monitor, together with the
core hold and the classifier's ``dev_flush_ack``, before the sequencer uses
it. A monitor starts step 1 three core cycles after the RESET_CTRL write or
the first cycle of a RESET_PULSE, and sees the acknowledge a cycle late. For
that reason a monitor that is asked down again in step 6, after
``dev_flush_req`` has fallen, first waits until it sees the acknowledge fall,
so that the acknowledge of the last flush never ends the new one.

1. The receivers are put in reset, and ``dev_flush_req`` is raised.
2. The classifier stops selecting the device's header records (a record
   already selected is dropped unpopped), drains its pipeline, and only then
   advances the epochs of the four ports (reason CLOCK_LOSS) and requests a
   sweep. Records still in the header FIFO are never read.
3. The write engine puts the four ports in flush mode. It pops no more
   payload, aborts every live frame it reaches with CLOCK_LOSS and frees its
   chain, retires entries that wait for a decision when the decision returns,
   and frees any cells granted to them. When all four fragment queues are
   empty, the classifier answers with ``dev_flush_ack``.
4. The FIFO read sides are reset, then the write sides.
5. The device stays down while its clock is not running or a request is held.
6. Recovery: the edge clock is stopped, the divider reset and released, the
   edge clock restarted, then the FIFO write sides, the read sides and the
   receivers are released in that order, and ``dev_flush_req`` falls. The
   classifier resumes the device when its acknowledge has fallen.
7. The ports hunt for alignment again.

The other device is untouched, apart from the few cycles in which the
classifier drains its pipeline. The activity toggle that the monitor watches
runs on the divided receive clock and is reached by no reset, so it runs again
as soon as the clock returns.

tx0 or tx1 alone
~~~~~~~~~~~~~~~~

A tx reset holds the link's training counter in reset. The link sends TRAIN
words while held and for 1,024 cycles after release, then idle. While it is
untrained, as seen in tx_clk, a frame on the wire is cut and counted as a drop
with TX_RESET, and every frame that reaches the FIFO output is discarded and
counted the same way. The remaining words of a cut frame are skipped up to the
next header, so no part of it is sent after the training. The scheduler starts nothing on an untrained link. The
queues, the express and active lists, the egress table and the other link are
untouched, so the queued express frames go first once the link is trained, and the edge clock
and divider keep running. A frame counts as forwarded only if its END word
left before the reset asserted. A frame whose END the reset replaced with
TRAIN is a TX_RESET drop, also when the frame engine had already sent the END
word to the output register (see Switch link).

core (core and adm together)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core and admission share one reset, because the admission counts mirror the
buffer, and adm has no reset of its own (its reset is the core reset brought
into adm_clk). A core reset runs these steps:

1. Both receive devices go down through their own sequence above, including
   the flush handshake (given up after 65,536 cycles, since the core is reset
   next anyway).
2. Both links flush. The schedulers and readers stop, the frame on each link
   is padded with zero words to its length and ended with 0xE0000001, and
   every frame left in the egress FIFOs is discarded. Both are counted as
   drops with CORE_RESET. The controller waits for both acknowledges (or
   65,536 cycles).
3. core_rst_n and adm_rst_n are asserted for at least 16 cycles and until the
   request ends.
4. The initialization sweeps run: the classifier sets all 2,048 contexts to
   DISCARD and counts every context that was active as a CORE_RESET drop, the
   cell manager links every cell into the free list and empties the queues,
   and admission clears its T-CONT state, mirror and drop bits (2,048 adm
   cycles, 27 us). The LFSR returns to 0xACE1. The classifier's sweep ends
   last. In the ``reset_core`` scenario (seed 40, commit 3c9283e) admission
   ended 27.35 us after the release, the cell manager 30.72 us and the
   classifier 41.12 us, about two core cycles per context.
5. When all three are done, STATUS.init_done rises, unit accesses are
   accepted again, and the receive devices come back up.

The links stay trained through a core reset and send IDLE. Frames committed
but still queued are lost (see Aborts and what they free), express frames as
well, and the express lists start empty.

Board reset
~~~~~~~~~~~

The board reset resets everything. The global registers take their reset
values, both devices stay down until their clocks run and the core has
finished its initialization, the core sequence starts at step 3, and the transmit edge clock is started once: ECLKSYNCB
stopped, the one CLKDIVF of banks 2 and 3 reset and released, and the edge
clock restarted, in steps of 9 core cycles. The gearboxes of both banks are
reset by the same divider reset, so link 1's pairs in bank 2 and bank 3
always share the divider phase. Both links then train.

Settled cases
-------------

==============================  ===========================================================  ===============
Case                            Rule                                                         Enforced by
==============================  ===========================================================  ===============
Remap while frames wait         A committed frame keeps the Port-ID and source port in       write engine,
                                its descriptor, and the link header is built from the        egress
                                descriptor alone.
Receive reset with queued       Every queued entry of the device's ports is aborted          classifier,
fragments                       without payload and retired when its decision returns,       write engine,
                                granted cells are freed, and the FIFO read side is reset     clock monitor
                                only after the acknowledge, which needs every queue
                                empty.
Silent T-CONT                   The average sweep updates one T-CONT's average in a          admission
                                reserved adm cycle every 64 cycles, under any load.
Epoch advance                   The epochs of a device advance only after its header         classifier
                                FIFOs are frozen and the classifier pipeline has
                                drained, and the read side is reset after that.
Core reset                      Both receive devices go through the receive-reset            reset
                                sequence, and each transmitter ends its frame as bad         controller,
                                and empties its FIFO, before the core is reset.              egress
Link 1 across two banks         The bank-2 and bank-3 gearboxes of link 1 share one          clocking
                                edge clock and one divider, released by one sequence.
==============================  ===========================================================  ===============

Sizes and margins
-----------------

Budget
~~~~~~

Link bytes count the 5-byte GEM header of each fragment on the receive side,
and the header and end words on the switch side. A 65-byte frame needs two
cells and five buffer words.

=================================  ===============================================  ==================
Quantity                           Derivation                                       Figure
=================================  ===============================================  ==================
Buffer capacity                    12 x 1,024 words x 16 bytes                      196,608 bytes,
                                                                                    3,072 cells
Held at 6 Gb/s, 1,518-byte frames  24 cells each, 128 frames of 1,523 link bytes    260 us
Held at 6 Gb/s, 65-byte frames     2 cells each, 1,536 frames of 70 link bytes      143 us
Write slots at 6 Gb/s              65-byte frames in one fragment, 10.7 M/s x 5     54 % of 100 M/s
Write slots in a 1 Gb/s burst on   the same frames, 14.3 M/s x 5                    71 %
every port
Read slots at 8 Gb/s out           65-byte frames, 76 link bytes, 13.2 M/s x 5      66 % of 100 M/s
Same for 73-byte frames            5 writes per 78 bytes in, 5 reads per 84 out     48 % and 60 %
Admission events                   one per first fragment and one per later         37.5 M/s sustained,
                                   fragment that adds a cell; at most one per       53.9 M/s over a
                                   20 link bytes sustained (10-byte frames of       125 us window,
                                   two 5-byte fragments), 4.69 M/s per port; in     100 M/s for up to
                                   a burst one per 10-byte fragment, 12.5 M/s       41 us in a burst
                                   per port, for at most 512 in a row (below)
Admission event slots              75 M/s less one sweep slot in 64 cycles          73.8 M/s, 51 % used
                                                                                    sustained
Free-list cells                    at most one per admission event plus one per     75 M/s granted,
                                   64 payload bytes of a long fragment; three       100 M/s refilled
                                   grants in four cycles at most                    from both lists
Average sweep period               512 T-CONTs x 64 adm cycles                      437 us
Admission event FIFO               pointer round trip of up to 93 ns at one event   11 entries of 16
                                   per core cycle, plus one held by a slot
Classifier operations              8 ports x 9.4 M fragments/s (10-byte             75 M/s of 99.9 M/s
                                   fragments at 750 Mb/s), against 100 M/s less     while a sweep lap
                                   at most one slot in 1,025 for a sweep            runs
Decision latency                   classify 90 ns plus decide 220 ns (below)        about 0.3 us
Fragment queue fill                0.3 us x 12.5 M fragments/s per port in a        4 entries of the
                                   1 Gb/s burst                                     limit of 8
Header FIFO fill, steady           the classifier keeps up at 750 Mb/s              a few entries
Header FIFO fill, worst burst      10-byte fragments at 1 Gb/s on all ports for     3 entries of 512,
                                   93.75 us during a sweep lap: 100 M/s in against  10 with register
                                   99.9 M/s out, 9 records over eight ports; a      writes (payload
                                   register write every 1.6 us takes 59 slots more  FIFO 20 words)
Statistics slots, worst fragments  one event per fragment, a second slot per        75 M/s of 100 M/s
                                   OVERSIZE DROP and per express FORWARD, at most
                                   one slot per 10 link bytes of a port (below)
Statistics slots, express drain    75 M/s in, plus 2 links x 6.94 M/s of 64-byte    102.8 M/s of
                                   express frames x 2 slots (below)                 100 M/s
Pause stop time                    see Pause                                        18.50 us
Alignment search                   48 x (31 + 16,384) x 8 ns                        6.3 ms
=================================  ===============================================  ==================

The 260 us of the requirements holds for full-size frames only. Cells are
filled per frame, so small frames hold less, and the table gives the worst
small-frame figure beside it.

Cells are filled per frame, so a later fragment of 5 payload bytes adds a cell
and needs a decision whenever it takes its frame past a multiple of 64 bytes.
A context primed to 60 bytes thus takes two 10-byte fragments in a row that
each need a decision: an end fragment that takes the frame to 65 bytes, then
the first fragment of the next frame. Each of the 256 contexts of a port can
do that once before it needs 55 more bytes, so a port can send at most 512
such fragments in a row, 41 us at 1 Gb/s, at 12.5 M events/s. Sustained, the
most decisions per link byte come from 10-byte frames in two 5-byte
fragments, whose first fragment needs a decision and whose end fragment drops
the runt, one per 20 link bytes. Five ports in such a burst need 62.5 M
events/s, which the slots carry; six or more need more than the 73.8 M/s of
the slots, which is congestion of admission (see Traffic contract). Over one
125 us window of the contract a port sends at most 11,719 link bytes, so
such a run of 512 and 330 more decisions at one per 20 bytes, 842 in all:
6.74 M/s per port and 53.9 M/s on eight ports, 73 % of the slots. Frames under 64 bytes are dropped as runts, and
the rates are given for fragments of at least 10 bytes.

A fragment that passes its T-CONT's maximum sends no admission event, so the
maximum frame length moves no figure of admission. The statistics unit takes
one operation per slot. A fragment leaves at most one event, and an OVERSIZE
DROP takes a second slot. A frame dropped at its first fragment needs at least
65 payload bytes (70 link bytes) in that fragment, and a frame aborted later
leaves no event for the fragments ahead of the one that passes. So even with
every frame oversize a port needs at most one slot per 10 link bytes, which is
9.4 M/s at 750 Mb/s, 75 M/s for eight ports. A clear sweep adds at most one
slot in eight, 87.5 M/s in all. No frame is forwarded then, so egress adds
nothing. In a 1 Gb/s burst the same bound gives the 100 M/s that the
classifier cannot reach anyway, and the statistics queue of the write engine
holds the difference while the header FIFOs hold the burst.

An express FORWARD also takes a second slot. A forwarded frame arrived in at
least 69 link bytes and costs at most three slots (COMMIT, FORWARD and the
express count), one per 23 link bytes, so the bound of one slot per 10 link
bytes holds whenever egress forwards no more frames than arrive. Egress sends
faster than that only while it drains frames that waited in the buffer. A
64-byte frame takes 72 link bytes, so a link then forwards at most 6.94 M
frames/s, and an express drain on both links takes 27.8 M slots/s. The worst
input beside it is 75 M/s of 10-byte fragments of dropped frames, for example
of normal T-CONTs held at their limits while express frames take the links.
That is 102.8 M/s in all, or 115.3 M/s while a clear sweep runs. Egress still
gets one event in at most four slots, 21.9 M/s with a sweep, so its links
never wait for statistics. The core stream gets the rest (59.7 M/s with a
sweep), and its events wait in the statistics queue of the write engine and
the header FIFOs, as in a burst.

The drain is bounded by the express occupancy, at most the sum E of the
express T-CONTs' hard limits in cells, and lasts E / 13.9 us at one cell per
frame. Without a sweep 0.2 core events wait per express frame drained, 77 per
port for E = 3,072, which the header FIFOs hold. A context sweep under load
(2,048 steps at one in eight, 164 us) raises that to 1.1 events per frame,
0.14 per port and frame. A 10-byte fragment takes two words of its payload
FIFO, so the payload FIFO of 512 words overflows (OVERRUN) when E is above
about 1,800 cells and a sweep runs during the drain. Release 1.2 had the same
drain at one slot per frame, 101.4 M/s with a sweep and at most 39 events
waiting per port.

Where two figures of the requirements disagree, we keep the external one and
record the arithmetic here. The requirements state that 6 Gb/s in and at most
8 Gb/s out both stay under the 70 % efficiency ceiling of the 12.8 Gb/s buffer
port (8.96 Gb/s). By bits that is true, but cells and words are filled per
frame. A 1 Gb/s burst on every port (8 Gb/s) of 65-byte frames needs 71 % of
the write slots, because each 65-byte frame takes five 16-byte words. We keep
the 70 % ceiling for sustained traffic (54 % in, 66 % out) and accept the burst
case, which the write port carries because it takes a write every cycle and a
burst lasts at most 93.75 us. Likewise the 192 KB buffer holds 260 us of
1,518-byte frames at 6 Gb/s, as stated, but only 143 us of 65-byte frames.

Admission slots
~~~~~~~~~~~~~~~

The sweep interval N sets both the sweep period (512 x N adm cycles) and the
share of cycles that events lose to the sweep (1 / N). We keep N = 64. The period of 437 us is
the one the load runs of the bit-exact model use, and in their pause case it
brings the mean average of the silent T-CONTs down to 194 cells against 474
without a sweep. The event slots left are 63/64 x 75 M/s = 73.8 M/s, so the
37.5 M/s sustained of the budget use 51 % of them. A burst of decisions on six
or more ports needs more than the 75 M/s of admission's clock whatever N is,
and a smaller N than 64 would only shorten the period at the cost of event
slots.

No FIFO of the event path can overflow, because the admission event FIFO
takes a write only while ``evt_ready`` is high, and the classifier stops
selecting fragments while its own event FIFO holds 8 of its 16 entries. What
the depth must give is throughput. A write in core_clk reaches the read side
after two synchronizer flops and leaves the RAM one adm cycle later, and the
freed entry is seen on the write side after two more flops and the registered
full flag. That is 3 adm and 3 core cycles, 70 ns, or up to 93 ns with the
phase of the two clocks. At one event per core cycle at most 10 entries are
in flight, and a slot holds back one more, so 11 entries keep the FIFO from
throttling an event stream up to the 73.8 M/s of the slots. The FIFO keeps
its 16 entries, and the saturation case of the admission testbench, with the
core side offering an event in every core cycle, takes an event in every adm
cycle that is not a slot. Up to 73.8 M events/s admission does not hold back
the classifier, and the header FIFO fills of the budget table, which follow
from the classifier's own rate, stand. A burst that needs more is congestion
of admission. The classifier then stops at its event limit and the header
FIFOs take the difference: (100 - 73.8) M/s x 41 us, about 1,070 records
over eight ports, are left when the run ends, and while they drain at 73.8
M/s for 14.5 us the burst can bring about 380 more. The peak is about 1,455
records, 182 per port of their 512, with two payload words each (364 of the
payload FIFO's 512). The decision FIFO and the freed-count FIFO are not changed by
the slots, because a slot makes no decision and the mirror is written in every
cycle. An event that meets a slot waits one adm cycle (13.3 ns), which the
latency budget below absorbs.

First-byte latency
~~~~~~~~~~~~~~~~~~

Without congestion and with its egress link idle, a frame's first byte must
leave within 2 us of its last fragment reaching the pins. The time is counted
from the last bit of the frame's last fragment at the MAC pins to the first
bit of its HEADER word at the switch pins. The link is idle when it sends no
frame and none of its frames waits when the last fragment arrives. The table
counts the path of a 10-byte last fragment that needs an event (it adds a
cell), which is the slowest case, because classification and the decision
then start only 5 bytes before the payload ends. The cycle counts come from the
RTL where it exists, and for egress from the registered requests and answers,
the read command queue and ``egress_fifo``. Estimates are marked. Each
``async_fifo`` crossing counts the write, two synchronizer flops, the RAM read
and the fabric register behind it, and an ``egress_fifo`` crossing one cycle
more for its empty flag and one for its hold register.

=========  ==============================================================  ==============  ========
Stage      Path                                                            Cycles          Time
=========  ==============================================================  ==============  ========
Receive    gearbox (2, estimate), receiver from the last nibble to the     15 rx + 5 core  170 ns
           header record (13), crossing into core_clk (5 core)
Classify   ready flop, selection, stages I, A, B, C, D, E, F, event FIFO   9 core          90 ns
Decide     event FIFO crossing (1 core, 4 adm), stages A to W (7 adm),     6 core + 12     220 ns
           decision FIFO crossing (1 adm, 4 core), decision queue (1       adm
           core)
Commit     decision pop, plan, two payload words with the first word's     20 core         200 ns
           write grant (4), tail word and its grant (3), end of the run,
           enqueue request, grant and output queue (3), 12 core in all,
           then the cell manager's enqueue and activation (8 core)
Schedule   table read and its register (2), link register (1), active      15 core         150 ns
           list write, pop and its register (3), load (1), head request
           register (2), cell manager head answer with its registered
           grant (5), answer register (1), quantum read alongside
Read       read issue, command queue and grant (3), buffer (10), second    16 core         160 ns
           word and skid flags (2), header entry (1)
Transmit   egress FIFO crossing with its empty flag and hold register,     16 tx           128 ns
           look-ahead until the entry behind the header is in, head
           register (11 tx), output registers (2 tx), ODDRX2F (2 tx,
           estimate), header word (1 tx)
Total                                                                                      1,118 ns
=========  ==============================================================  ==============  ========

The unit testbench of the core checks two of these counts on an idle core
(case ``latency``): 6 cycles from the header pop to the event, and 13 cycles
from the decision leaving admission's FIFO to the enqueue, which are the
decision queue cycle of Decide and the 12 core cycles of Commit. The
registered requests of the write engine add a cycle to the write-state read,
which overlaps the wait for the decision, and a cycle to the cell grant, which
overlaps the first word's write. Neither lengthens this path.

That leaves about 0.88 us for waits that the table does not count. The
classifier serves eight ports in turn (up to 7 cycles), the two readers share
the buffer read port, events from other ports may be ahead in admission, an
enqueue waits for the frames of other ports that ended before it, and the
cell manager serves six requesters in turn.

Inside the traffic contract the fragments ahead of the last one can wait as
well. In a 1 Gb/s burst of 10-byte fragments on every port the classifier
takes a header in every cycle, and each port engine keeps up with its port
even when every fragment belongs to another context than the one before. A
sweep lap takes at most one slot in 1,025, and a register access to a
classifier table one slot, which the turn rule spreads over the ports. In the
burst cases of the core unit testbench a header record waits at most 10 cycles
from its FIFO write without a lap, 19 with one, and 78 with a context table
write every 1.6 us, the highest SPI write rate (``burst_fair``,
``burst_fair_lap``, ``burst_fair_writes``).

Frames of the link that end after the frame cannot go ahead of it. Frames
are enqueued in the order in which their last fragments reached the core
(see Write engine, Commit order), and a queue that joins a link that holds no
other queue takes its head frame at its first visit, ahead of the queues and
express frames that join after it (see Egress, Scheduling). A frame that ends
later can still go first when its last fragment reaches the pins of another
port within 8 ns, the resolution of the stamps, and then the frame that
leaves second waits for the other's link time. Over 28 runs of the top-level
scenarios ``latency_interleave``, ``latency_interleave_lap`` and
``latency_min_frag`` (seeds 81 to 83 and 86 to 93, commit d276db1), 4,271
frames met their link idle and the worst first byte was 1.859 us. The 4,197
of them that no later frame left ahead of left within 1.123 us. In
``latency_end_cell``, ``latency_long_head``, its run at the quantum after
configuration and ``latency_close_ends``, whose frames end 8 to 150 ns apart,
the frame that ended first left first in every pair, within 0.920 to
1.006 us. On the RTL of commit 05b8d26 the 24 runs of seeds 86 to 93 gave
3,608 such frames and the same worst figures, and in ``latency_cell_burst``
and ``latency_cell_burst_256``, where five ports send 5-byte fragments that
each add a cell at 62.5 M decisions/s, the frames that end in the burst
left within 1.035 to 1.099 us (8.459 to 20.451 us before the free list was
mended).

Express latency
~~~~~~~~~~~~~~~

An express frame waits for the frames of its link that were taken before its
head was known: at most the egress FIFO, the frame in the reader and the frame
in the reader slot (see Express class). The link sends 4 bytes per tx cycle,
0.5 bytes per ns, and a frame of L bytes takes 4 x ceil(L / 4) + 8 link bytes
with its HEADER and END words. The egress FIFO holds 512 entries of up to two
link words (4,096 bytes), and the transmitter's look-ahead four more entries
(32 bytes). We count the frame in the reader whole, although part of it is
already in the FIFO, and add the 2 us of the first-byte budget for the
express frame's own path and the waits of the open request and a head
request.

===========================  ========================================  =========
Normal frames of the link    Bytes ahead                               Bound
===========================  ========================================  =========
1,518 bytes                  4,096 + 32 + 2 x 1,528 = 7,184            16.4 us
9,216 bytes                  4,096 + 32 + 2 x 9,224 = 22,576           47.2 us
L bytes                      4,128 + 2 x (4 x ceil(L / 4) + 8)         2 us + bytes / 0.5 B/ns
===========================  ========================================  =========

The bound holds while the link is not paused and no other express frame of
the link is ahead. Express frames of other queues of the link that are queued
first each add their own link time, which the DBA rates of the express
T-CONTs bound. The 20 us figure of the express class therefore holds for normal frames of
up to 2,428 bytes, and the bound of the table applies to longer ones.

Block RAMs
~~~~~~~~~~

The counts come from Yosys synthesis of each unit (``synth_ecp5``).

=====================  =========================================================  ====
Unit                   Memories                                                   EBR
=====================  =========================================================  ====
Port receivers         8 x (header FIFO 512 x 36, payload FIFO 512 x 36)          16
Classifier             context state 2,048 x 36, context table 2,048 x 18,        7
                       maximum frame length 512 x 16
Write engine           write state 2 x 1,024 x 144                                16
Admission              T-CONT table copy 512 x 16, T-CONT state 512 x 40,         5
                       freed mirror 512 x 16, drop bits 2,048 x 1
Shared buffer          12 x 1K x 144                                              96
Cell manager           next pointers 2 x 3,072 x 12, descriptors with last        19
                       cells 3,072 x 48, queue table 512 x 36, head
                       descriptors with last cells 512 x 48, freed counts
                       512 x 16
Egress                 T-CONT table 512 x 32, 2 active lists 512 x 103,           15
                       2 express lists 512 x 65, 2 egress FIFOs 512 x 72
Statistics             context counters 2,048 x 4 x 36, oversize counters         17
                       512 x 36
Register bus           receive eye maps 256 x 8                                   1
Total                                                                             192
=====================  =========================================================  ====

That is 192 of the 208 EBRs of the device, against 152 in the estimate of the
requirements. The contexts take 23 instead of 8, mostly for the 15 residual
bytes per context in the write state, and one for the maximum frame length of
each T-CONT. The cell manager takes 19 instead of 4,
for the descriptor side table with each frame's last cell (9) and the head
descriptors with their last cells (2), which let egress pop a frame when it
takes it (design review table, DR-22), and the refill copy of the next
pointers (3), which lets the free list give more than one cell every other
cycle. Admission takes 5 instead of 2, for its
own copy of the T-CONT table and the drop bits. Egress takes 15 instead of 4,
because each active list entry keeps the queue's head frame (3 EBRs a link)
and so does each express list entry (2 EBRs a link, design review table,
DR-42),
and the register bus one, for the eye maps of the delay training, because
each configuration table sits in the unit that reads it. Admission uses one MULT18X18D instead of the 12 multipliers of the
estimate, because u x S does not depend on the loop state and is formed once
per event ahead of the loop. Neither figure is padded or cut to match.

Registers
---------

The register map, with every field, reset value and access type, is given in
Marettimo ports and registers, section Register map, and the SPI frames in its
section SPI register bus.

Unit register port
~~~~~~~~~~~~~~~~~~

The register bus reaches every unit through one port in core_clk:
``cfg_req`` (one-cycle strobe), ``cfg_we``, ``cfg_addr[15:0]``,
``cfg_wdata[31:0]``, answered by ``cfg_ack`` (one-cycle strobe, any number of
cycles later) with ``cfg_rdata[31:0]``. A unit in reset or initializing does
not acknowledge, and the register bus then reports the access as refused.

In the RTL ``cfg_req`` has one bit per unit (core, admission, egress,
statistics), and the others are shared. The register bus decodes the address,
waits up to 64 cycles for every targeted unit and ORs the read data of the
units that answer. It refuses an access before sending it when the datapath is
not running, so a unit never sees a request while it is in reset.

Decisions
---------

These decisions were taken while the units were built, and verification
checks against them.

Receivers
~~~~~~~~~

* Candidates are taken in the order k = 0 to 47 from 0 after reset, and
  wrap. k[1:0] is the bit offset of lane 0, k[3:2] that of lane 1 and k[5:4]
  the skew code (0 none, 1 lane 1 one nibble late, 2 lane 1 one nibble
  early). Offset o takes bits [7-o:4-o] of {previous word, current word}.
* The dwell expires even in the middle of PRESYNC. After losing SYNC or after
  an overflow the port hunts on the same candidate for one dwell and then
  goes on from k + 1.
* HUNT accepts any header without error (zero syndrome and even parity), idle
  headers included. PRESYNC needs the header PLI + 5 bytes on to be without
  error, else it hunts from there. The header that completes PRESYNC is
  forwarded. In SYNC up to two errors are corrected, and an error in the
  parity bit counts as one.
* A header that finds no room in its FIFOs sends the port to HUNT with a
  resync record, instead of dropping only the fragment, because the core
  cannot tell which frame lost it. The room check uses
  min(ceil(PLI / 4), 256) + 4 payload words and levels seen 3 rx cycles late.
  It is formed as 260 or more free words, or ceil(PLI / 4) at most the free
  words less four, which is the same rule for every level up to 512 and
  leaves one carry chain in each stage behind the HEC decoder.
* The eight FIFOs of a device are ``async_fifo``. The room check relies on
  its level never showing less than the fill. While the full flag was
  compared after the pointer increment, the loop from the flag through the
  push, the increment and the Gray compare back into the flag limited
  rx_device to 142.8 to 145.3 MHz out of context on grade 7 (rx_device out
  of context on grade 7, commit 0433b73). The FIFO testbench checks
  ``async_fifo`` against a behavioural model with depths 16 and 512, with
  the read clock slower and faster than the write clock.
* The framer keeps the zero flags of its word counter and pad wait in flops.
  With the delay training and the room check in this form, rx_device reaches
  171.4 to 181.4 MHz on rx_clk and 138.3 to 142.4 MHz on core_clk on grade 7
  (seeds 1 to 4, commit 974a96e), against 166 and 133 MHz (rx_device room
  check on grade 7).
* Unused bytes of the last payload word are zero. A header record is written
  about 13 rx cycles after its last nibble leaves the gearbox.
* The HEC decoder is a 6-stage pipeline per port, with S1 and S3 in GF(64)
  and the locator solved in the log domain through 64-entry tables (367 LUT4,
  27 carry cells, 303 FF). The protected data is 27 bits (PLI, Port-ID and
  PTI). A decoder shared by the four ports would need 3 more EBRs per device,
  and a sequential one about 39 cycles per header.
* The port logic is held while ``rx_rst_n`` or ``fifo_wr_rst_n`` is low, the
  FIFO write side is released by its own ``reset_sync``, and ``fifo_rd_rst_n``
  is used directly in core_clk.
* ALIGN_DWELL crosses into rx_clk as a quasi-static value with two flops per
  bit and is taken only when two successive samples are equal. Its routed
  skew must stay under 8 ns. The receiver uses 16,384 until it has seen a
  stable value. ``port_sync`` is an rx_clk level, and its users synchronize
  it.

Classifier
~~~~~~~~~~

* One operation per cycle. Two operations of one port are selected at least
  three cycles apart (sweep visits in a row excepted, since they touch
  different contexts). The state is written four cycles after its read,
  because the maximum frame length is read with the T-CONT that the state
  names, so the decisions three and four ahead are forwarded. The word of the
  operation four ahead, which writes in the cycle of this read, replaces the
  RAM output in stage B, and the word of the one three ahead, which writes a
  cycle later, is taken in stage C. The context table is written in stage C of
  its write, two cycles after that operation's read, so it needs no
  forwarding. Both RAMs leave a read of a word in the cycle of its write
  undefined, so synthesis adds no bypass behind their read address. Only the
  state RAM meets that case, and stage B replaces its word. A simulation
  assertion checks that the context table never does.
* The queue room is compared beside the queue and registered again beside the
  selection, two cycles early, so a port is selected only while its queue
  holds fewer than 7 of 16 entries. The event level is compared a cycle
  early, and the event FIFO must hold fewer than 8 of 16.
* The stages are select, I, table read (A), RAM register (B), compare and
  maximum length read (C), maximum register (D), length compare, decide and
  state write (E), then push of the entry and the event (F). ``hdr_pop``
  leaves a register in the table read stage, because the header FIFOs sit at
  the left edge of the die and a gate in front of that route did not fit the
  cycle. A port's
  header waits while its last selection is in stage I or the read stage and
  for one cycle after its pop, while its FIFO head may still show the record
  just taken. The ports of stages I and A are held one-hot in flops beside
  their encoded numbers, so this wait adds no decoder to the selection. A
  header's port number is encoded in stage I from its registered one-hot
  grant, so the arbiter's encoder is not part of the selection cycle either.
* A context table write is an operation in the same pipeline, acknowledged 7
  cycles after its selection. Only 0x1000 to 0x17FF and 0x1C00 to 0x1DFF are
  acknowledged, and nothing before the initialization sweep ends. The table
  stores bits 17:0 with 4:0 zero.
* The maximum frame length table (512 x 16, one EBR) holds bits 13:0 of the
  register and two flags set at the write, limited (1 to 9,216) and minimum
  (1 to 63). A word without the limited flag, such as the all-zero word after
  configuration, acts as 9,216, and one with the minimum flag as 64. Bits 31:14
  of a write are ignored and read as 0.
* A table write or read is an operation of the pipeline like a context table
  access, selected as an operation of port t[8:6]. A write stores the word in
  its stage C and a read takes it in its stage C, and both are acknowledged
  from stage F, 7 cycles after selection and at least 8 cycles after
  ``cfg_req``. No other operation reads the table in that cycle, so a read
  never meets a write. A fragment selected before the write uses the old
  value and one selected after it the new value.
* A fragment reads the table in stage C at {port, T-CONT}, with the T-CONT
  latched in the state if the context is ACTIVE and the context table's
  T-CONT otherwise. The block RAM's output delay leaves no room for a compare
  in the same cycle, so stage D registers the word and stage E compares the
  frame bytes after the fragment (the fragment's length for a first fragment)
  with the maximum. When they are greater, the compare overrides the decision
  taken without it: the frame is aborted (ACTIVE) or the fragment dropped
  without an event (first fragment) with OVERSIZE. A stale or discarding
  context is decided first, and a RUNT cannot meet OVERSIZE because the
  maximum is at least 64.
* A sweep visit yields to a pending register access of its port, judged from
  flops a cycle late. Before, the visits of a lap kept their port recent for
  up to 256 cycles, and an access to that port outlasted the 64-cycle time-out
  of the register bus.
* A sweep visit waits while any header is ready, even one that its port's
  last selection holds back for a cycle or two (design review table, DR-20).
  A counter of the cycles since the last visit owes one after 1,024, and the
  owed visit takes the next slot free of a conflict.
* The header arbiter is a round robin. A port loses its turn when the round
  robin would pick it among the waiting headers but a sweep visit, an
  initialization step or a register access of its own port, in stage I or A,
  holds it back, and another port is selected. The port is then owed a turn.
  From a flop the lowest owed port is granted out of turn in the first cycle it
  is eligible, and that grant leaves the round robin's pointer where it was.
  A slot that such an operation takes therefore delays every port by about one
  eighth of a slot, as a free slot would, and no operation that repeats with
  the period of the round robin can keep one port out of the selection.
* Window of a table write (cycles of core_clk, with no device flush and with
  the port's fragment queue and the event FIFO below their limits). The write
  is selected 1 to 4 cycles after ``cfg_req`` (up to 3 cycles of waiting for
  its port's last selection or header pop), so every table read up to 5
  cycles after ``cfg_req`` uses the old value, and every read from 9 cycles
  after it the new value. A fragment reads the table 5 cycles after its
  header record is first seen at the read side of its header FIFO (ready
  flop, selection, stages I, A, B), or up to 13 cycles later while the
  selection serves its own port's last pop (3), the seven other ports in
  round-robin order (7), a register access (1) and two sweep visits (2), so
  5 to 18 cycles.
* ``oldest[p]`` is the epoch seen at the visit of context {p, 0x00} in the last
  complete lap. The abort reason of a stale context is the port's last
  advance: RESYNC or CLOCK_LOSS, or CORE_RESET if none since reset.
* The ageing time advances at the start of a lap when a tick is pending, and a
  context is aborted when (time - stamp) mod 256 exceeds AGE_LIMIT.
* A device flush stops header pops in the cycle ``dev_flush_req`` is seen, and
  a header selected in the cycle before is cancelled unpopped. ``hdr_pop``
  comes from a flop, which relies on a first-word-fall-through FIFO never
  losing a record except by a pop. The read side is reset only while
  ``dev_flush_ack`` is high.
* Every context starts in DISCARD after a core reset, and a remap discards up
  to the next end fragment even from IDLE.

Write engine
~~~~~~~~~~~~

* Decisions are never refused, because the classifier's queue limit bounds
  the decisions outstanding per port to 16.
* Every shared resource (write-state RAM, free list, buffer write port,
  commit, abort and statistics streams) is granted from a flop, and every
  request reaches its arbiter from a flop of the port engine. A port sees its
  grant one cycle after the request. The write-state read and the free-list
  request are registered a cycle after the engine wants them, because the want
  depends on grants returning from the write engine, so these two grants come
  two cycles after the want. The store of the write state, the buffer write and
  the enqueue, abort and statistics requests are already flops of the engine.
* Each write-state RAM serves the four port engines of one receive device,
  with a read arbiter and a store arbiter of its own. Each context is read and
  written only by its own port engine. A store waits in the engine's store
  register until its grant, and the engine asks for a read of the same context
  only from the cycle after that grant, so the read follows the store by three
  cycles or more. The RAM therefore leaves a read in the cycle of a write to
  the same word undefined, and a simulation assertion checks that this never
  happens. A read-first RAM would delay the write by a cycle and compare the
  granted read address with it, which was the worst path of the unit alone.
* An engine has at most one read outstanding. It is asked for in S_DEC for the
  entry in hand, or, once that entry is planned, for the queue head, judged a
  cycle earlier from the head and from the cache as it stands after the entry
  in hand: an append or an abort leaves its own context cached, any other
  entry leaves the cache as it is, and a last fragment empties it. The word
  waits in the engine's read register. Whether an entry needs a read is
  judged again at its pop in the same way, and a simulation assertion checks
  that an outstanding read always belongs to the entry in S_DEC.
* An entry is planned in the cycle in which it stops waiting, from the write
  state in the read register or read in that cycle. Its residual is loaded
  into the merge register a cycle later, before its first word reaches it. Its
  decision must have been taken at least one cycle earlier.
* The flush mode reaches each port engine through a flop, a cycle after the
  classifier enters or leaves it. The flop is held clear while its engine is
  idle with an empty queue, when nothing reads it, so that synthesis keeps one
  flop beside each engine instead of one per device. A fragment planned in the cycle the mode
  starts is still aborted, because the flop is set in its first cycle of
  writing, and the merge stops as soon as the flop is set. When the mode ends,
  no fragment can be planned under the stale flop. Only entries of header
  records carry payload, and the classifier selects no header of a device
  before it has left flush mode, then needs six cycles to push the entry.
  Entries without payload (sweep visits, remaps) finish the same way in and
  out of flush mode. A testbench assertion checks that no fragment is planned
  while the flop is still set after the mode has ended.
* An entry that the classifier queued with OVERSIZE, an abort of a live frame
  or a first fragment dropped alone, is counted once as CLOCK_LOSS if the
  engine is in flush mode when the entry finishes, or else as OVERRUN if its
  payload was cut. An abort entry of a frame already dropped or aborted is
  counted as a discarded fragment, whatever its reason. Only a DROP with reason
  OVERSIZE carries its T-CONT in the statistics event (tcont[39:34]), and every
  other event carries 0 there.
* A frame dropped at its first fragment counts the first fragment's bytes as
  dropped, and each later fragment as discarded. A DROP counts the frame bytes
  including the fragment that carries the drop, except that a fragment which
  finds a stale active context is counted as discarded on its own. DISCARD
  and UNKNOWN events carry the fragment length, and UNKNOWN carries color 0.
* A port takes at most one cell every three cycles (one per cycle over all
  ports), and links it with ``link_wr`` in the cycle after ``fl_pop``. Commit
  and abort wait until every granted cell has been taken. A full word waits in
  the merge register until its write is granted, and its write request rises
  as soon as its cell is in hand. A word still waiting for a cell when a flush
  or a cut stops the fragment is given up, because the frame is aborted. The
  last buffer word of a frame is zero-padded, and the enqueue follows its
  write by at least one cycle.
* A payload word is rotated into place and its byte enables decoded in the
  cycle it is taken from the skid, and both wait one cycle in a register
  before they are written into the merge register. Nothing reads the merge
  register within a cycle of a take, because the write grant of a completed
  word follows its registered request by a cycle and the store or tail word
  waits for the registered end of the payload. The stage therefore adds no
  cycle to any path (the ``latency`` case measures 13 cycles from the decision
  to the enqueue).
* The enqueue, abort and statistics outputs each have a queue of 16 words.
  Every small FIFO of the core takes its empty and full flags from its read
  and write pointers, which carry a wrap bit, so a push or a pop only enables
  the pointers and never reaches a carry chain.
* A port engine may pop up to two payload words of its head entry while it
  waits for the decision. With 5-byte fragments of four contexts interleaved
  on every port, so that every fragment misses the write-state cache, the
  eight engines take 0.988 fragments per cycle in the unit testbench's rate
  case, as fast as the classifier selects them, against one per cycle in a
  1 Gb/s burst of 10-byte fragments and 0.75 at 750 Mb/s.
* A payload word with the cut flag ends the writing of its fragment. The flag
  is taken as the word is popped into the skid, and the merge stops a cycle
  later, so at most one more word goes into a frame that is being aborted.
* In flush mode the acknowledge rises when the four port engines are idle
  with empty queues, and falls when the request falls.
* The end of a run tests a flag of its own for an empty merge word, kept
  beside the fill level, because the fill decode that the byte enables share
  was placed far from the finish logic on some seeds.
* The level of every small FIFO is the difference of its pointers, and the
  arbiters' masks reset to zero, so no pop enters an adder and no flop set by
  reset is shared between the arbiters. The classifier and write engine
  together reach 110.47, 115.39, 115.61 and 107.67 MHz (seeds 1 to 4) out of
  context on grade 7 against the aim of 133 MHz (``make core-ooc`` with
  ``CORE_SEEDS="1 2 3 4"``, run record of the core pipeline alone on grade 7, seeds 1 to 4).
  The worst paths run through the write-state store arbiter's grant and pick,
  from the fragment queues' pointers through the queue head into a port
  engine, and through the classifier, and three quarters or more of their
  delay is routing. On the full chip every core_clk endpoint of the core pipeline
  arrives by 9.55 ns on grade 7 seeds 1 to 4 of full-chip run 12, before the
  maximum frame length.

Admission
~~~~~~~~~

* The pipeline stages are A, B, C, R, D, E and W. State, mirror and drop bit
  are read in C and written from W. The writes of the operations two, three
  and four ahead are patched in D, R and R, and the one directly ahead is
  forwarded from W into E with a flag computed in R.
* The decision FIFO has 16 entries. An event enters only if the events in
  flight (B to W) plus the FIFO level stay below 14, a registered check that
  lags one cycle. The event and freed-count FIFOs have 16 entries in LUT RAM,
  and each ready is ``init_done && !full``.
* The sweep slot comes from a flop, set from the 6-bit timer one cycle ahead,
  and it also selects the address of the T-CONT configuration read. Its pointer starts at
  T-CONT 0 after reset. With events waiting in every cycle the unit
  testbench saw 634 slots in 40,593 adm cycles and an event in each of the
  other 39,959. Before the slot was reserved, the same test saw no sweep at
  all in 39,959 cycles.
* Register accesses cross by a toggle handshake with the request held in
  core_clk. They are performed with stages B to D empty and acknowledged after
  the write. A request while admission is not initialized, or while one is
  outstanding, is never acknowledged. Reads of 0x1800 to 0x19FF and of
  profile word 7 are answered with 0, and writes to word 7 are ignored.
* The initialization sweep also clears ``total_alloc`` and ``total_freed``.
* RESERVE, EXPRESS_HEADROOM and the profiles are registers without reset.
  RESERVE takes 64 at configuration, EXPRESS_HEADROOM and the profiles zero.
* The express bit is stored with the limit and profile in the T-CONT
  configuration table and reaches stage C from a flop. C takes the reserve
  and the headroom in force (zero for an express T-CONT) and forms the rooms
  that E compares with the cells in use, ``3072 - reserve - n`` for a first
  fragment and ``3073 - h - n`` for a later one. The later room is held at 0
  when it is negative, and a later fragment fits while the cells in use stay
  below it. E therefore has the same two compares as before the express class,
  one of them strict.
* The T-CONT state, freed mirror and drop bits are cleared by a 2,048-cycle
  sweep after every reset.
* The Murphi model forms the forwarding flag in D and keeps the average as one
  value, while the RTL forms the flag in R and carries the new average as a
  base plus a step, to shorten the loop. The two are equivalent, not literal.
* With the express class the admission RTL reaches 98.81 to 107.49 MHz out of
  context on grade 7 over seeds 1 to 6, against an aim of 100 MHz and a clock
  of 75 MHz. Seed 1, the committed one, gives 98.81 MHz and misses the aim.

Shared buffer
~~~~~~~~~~~~~

* ``RD_LATENCY`` is 10: a read issued in cycle t returns data, tag and flags
  in cycle t + 10. Writes and reads each pass four stages before the RAM, so a
  read in any later cycle sees the write.
* A stored word is check bits of the upper half in 143:136, data 127:64 in
  135:72, check bits of the lower half in 71:64 and data 63:0 in 63:0. The code
  is Hsiao: data bits 0 to 55 take the weight-3 columns in ascending order, and
  bits 56 to 63 take 0x1F rotated left by 0 to 7.
* ``rd_corrected`` is set when at least one half had a single-bit error
  corrected, ``rd_uncorrectable`` when at least one half has any other nonzero
  syndrome. That half is passed on uncorrected, and both flags can be set.
* A rising edge of an inject bit arms the next write (or a write in the same
  cycle). Bit 0 flips data bit 0 of each half, bit 1 flips bits 0 and 1 of each
  half and wins over bit 0, and a held level corrupts one write only.
* Addresses in banks 12 to 15 are ignored on write and read back zero with
  clean flags.
* The buffer has no reset. A read issued before a core reset still returns
  after it. The tx flush before a core reset waits until every read of the
  egress readers has returned, so none does unless the flush times out.

Statistics
~~~~~~~~~~

* The per-T-CONT oversize counters (512 x 36, one EBR) share the lane of the
  global counters, whose index is 10 bits, {1, T-CONT} for an oversize counter
  and {0, 000, index} for a global one. An OVERSIZE DROP takes its operation
  on the context and global counters, and in the next slot a second operation
  on the oversize counter of T-CONT {ctx[10:8], tcont}. Only the core stream's
  OVERSIZE DROPs are counted there.
* A FORWARD with color bit 1 set (an express frame) takes its operation on
  global counter 48 + 2 x bad + link, and in the next slot a second operation
  on the express counter 52 + link, from either stream. A FORWARD with bit 1
  clear takes one slot, as in release 1.2.
* The slot of a second operation goes to nothing else, so both readies are low
  for one cycle after every OVERSIZE DROP and every express FORWARD.
* A read or clear covers exactly the events transferred up to and including
  the cycle of its ``cfg_req``. It is answered 6 cycles later for a counter
  low word, or 7 when a second operation goes first, and 2 cycles later for
  anything else.
* A clear sweep of COUNTER_CLEAR bit 1 takes 576 steps, the 64 global
  counters in steps 0 to 63 and the oversize counters of T-CONTs 0 to 511 in
  steps 64 to 575. With bit 0 as well, these steps run beside the first 576 of
  the 2,048 context steps.
* A core reset resets only the control logic. The counters keep their
  contents, but up to four events in flight are lost, with the second
  operation of an event taken in the cycle before, and a running clear sweep
  is abandoned.
* Event kinds 5 to 7 are ignored. The bytes counter of a context wraps at
  2^36, about 12 minutes at 750 Mb/s.
* The ready of one event stream may depend on the valid of the other, and both
  readies are low during reset and one cycle after it, and for one cycle after
  an OVERSIZE DROP or an express FORWARD.
* The link of a FORWARD event is taken from bit 0 of the event's color
  field and the express bit from bit 1, which egress sets for that kind of
  event.

Cell manager
~~~~~~~~~~~~

* The next pointers are 12 bits, without the last-cell flag and parity of
  the plan, because the port list has no error output and the frame end
  follows from the descriptor length. They sit in three slices of 3,072 x 4,
  one EBR each, so the read data needs no depth multiplexer.
* The frame table is three banks of 1,024 x 48 (three EBRs each), with the
  last cell in bits 47:36 and the descriptor in 35:0, and each bank's read
  word is registered before the bank multiplexer. A frame's word is written
  in every cycle in which its enqueue waits in the request register, from
  ``enq_tail`` and ``enq_desc``. The head copy has the same layout.
* Queue table word: frames[35:24], tail[23:12], head[11:0]. Zero frames means
  empty.
* The freed counts are a 512 x 16 RAM and a 16-bit total register, modulo
  2^16 and zero after reset.
* The queue table is written in the cycle after stage C, from the newest of
  three forwarding registers, so its write port sees only flops. An
  operation reads the queue table in stage A, and the entry it uses in stage
  C is the newest of the RAM word and the writes it missed: the operation
  that completed at the edge of its read, whose write lands one cycle later,
  the one that completed a cycle before that, whose write lands at that very
  edge, and the one that completes as it enters C. Which forwarding register
  holds each, and the empty and single tests of that register's entry, are
  decided on the way into C. On the same edge the frame count of the RAM word
  is tested a nibble at a time, one LUT behind the EBR, so the enable of an
  enqueue's next-pointer write comes from flops through three LUT levels.
  The freed counts and the next pointers are written in stage C and
  forwarded two deep.
* No RAM defines a read of the word written at the same edge. The forwarding
  registers cover every such read of the queue table, the freed counts and
  ``next[last]``. A head request or pop cannot read its queue's head copy at
  the edge of its write, because the answer that names a new head leaves a
  cycle after that write, and a simulation check flags such a read. No other
  pair can collide. The RAM model of the unit returns the inverted word in
  simulation to expose a read that relies on it.
* Each ready is ``init_done`` and that source's request register empty.
* The free of link l enters the arbiter only while no pop of link l waits in
  the link's request register (``done_full & ~(head_pending & head_pop_r)``).
  A head request does not hold it back.
  ``link_wr``, ``link_from`` and ``link_to`` are registered, and the write
  lands one cycle after the request.
* Next-pointer writes go to the registered link write first, then the
  initialization sweep, then stage C, and every write goes to both copies.
  Reads of the main copy go to a pop in the grant register first, then to
  chain walks alternating between the links. A pop in the grant register
  reads ``next[last]`` at ``hd_pop_last`` in every cycle until it is
  accepted. The refill copy is read by the refills alone.
* An enqueue or a free waits in stage C in the cycle after every ``link_wr``
  cycle, and a free waits while the spare freed-count register is full.
  Head requests and pops never wait there for themselves, but they wait
  behind an enqueue or free that does. The write engine makes at most three
  link writes in a row, so each such wait lasts three cycles at most.
* Operations from different sources take effect in pipeline order. An
  activation and a pop answer both leave four cycles after their operation
  completes stage C, a head answer one cycle after, so ``act_valid`` and a
  pop's ``hd_ack`` never share a cycle, while a head answer of one link may
  share a cycle with a pop answer of the other. A freed-count update is
  sent after the splice edge and held until ``frd_ready``, with one more
  waiting behind it. ``free_cells`` counts both lists and the prefetch. It
  lags a refill by one cycle and a splice by two.
* The length of each list is kept twice, as ``fl_count`` and as ``fl_count``
  less one, and every sum that the next length can take (a free with or
  without a refill, a refill alone) is formed from flops. The refill and the
  completion of a free only choose among them, because both are decided late
  in the cycle.
* The prefetch is a shift register of four cells with the oldest in slot 0,
  so ``fl_valid`` and ``fl_cell`` are flops. A refill takes the list that
  can refill, or the one whose turn it is when both can. ``fl_fill`` is a
  flop of the refill, high in the cycle after the cell enters the prefetch.
* The write engine counts the cells announced by ``fl_fill`` and not yet
  granted, and its free-list arbiter picks only while two are left, or one
  with no grant in the cycle, and never for a fourth grant in a row, so the
  prefetch always holds a cell in the grant cycle. The allow and pop flags
  are flops formed a cycle ahead. A simulation check flags a grant with
  ``fl_valid`` low.
* A head request or pop on an empty queue returns garbage, flagged only by a
  simulation check, and so is a pop whose ``hd_pop_last`` is not the last
  cell of the head frame. ``hd_empty`` is 0 in a head answer. ``hd_cell``,
  ``hd_desc`` and ``hd_last`` are don't care in a pop answer with
  ``hd_empty`` 1, and they and ``nx_next`` are valid only in the cycle of
  their acknowledge.
* The first version reached 84.4 MHz on grade 7 out of context, limited by
  the path from the queue table RAM output through the forwarding back to
  its write data. Registering the RAM data, forwarding two deep and keeping
  the head descriptors by queue brought grade 7 to 106.0 MHz. Registering
  every request and the grant, and removing the collision logic behind the
  RAMs, brought it to 143.8 and 144.6 MHz on seeds 1 and 2 with the static
  placer, at two more cycles of head, done and activation latency and one
  more of next-pointer latency (out-of-context run record of the cell
  manager, run 16).
* The split of the done into a pop and a free kept the pipeline and added the
  frame table's last cells, the wider head copy, and three answer stages for
  pops and activations beside the head copy read. The unit then reached
  148.15 and 143.08 MHz on grade 7 seeds 1 and 2 out of context
  (``flow/ooc_cellmgr.sh``, commit 666cc9d).
* In full-chip run 16 the queue table's write data was among the paths that
  limited grade 7 seeds 2 and 4, and alone the unit's worst paths were that
  write data (6.99 ns on seed 2) and the free list length (6.75 ns on seed
  1). The late queue table write and the free list length formed from flops
  took both off the worst paths at no change of any answer time. The unit
  then reached 151.47, 143.70, 150.74 and 147.36 MHz on grade 7 seeds 1 to 4
  (148.15, 143.08, 140.37 and 137.55 before), limited by the arbiter into the
  grant register, for 346 more LUT4 and 61 more flip-flops (commit 2f44dd5).
* The freed-count update forms its three candidate sums (RAM word and the two
  forwarded words plus the cell count) from flops, and the forwarding hit only
  selects among them. The refill decision reads ``fl_any``, a flop that holds
  ``fl_one || fl_many``, and steers the next-pointer read address last. Each
  of the two old forms was the worst core_clk path of one grade 7 seed of
  release 1.1 on the full chip. Alone the unit reaches 151.79 MHz on grade 7
  seed 1 (151.47 MHz before), for 16 more CCU2C and one flip-flop.
* The enqueue's link write into the next-pointer EBRs was the worst core_clk
  path of grade 7 seed 3 in full-chip runs 19 and 22 (10.25 ns, 8.39 ns of it
  routing). It tested the registered frame count for zero in stage C and
  then chose between that test and the forwarded ones. With the tests chosen
  on the way into C, the enable passes three LUT levels instead of five, and
  on the full chip that path takes 7.79 ns on grade 7 seed 3, where core_clk
  now reaches 100.83 MHz. No answer time changes. Alone the unit reaches
  138.20, 142.37, 144.05 and 146.97 MHz on grade 7 seeds 1 to 4 (151.79,
  149.23, 144.84 and 138.50 before), limited by the arbiter into the grant
  registers and by the new nibble tests behind the queue table EBR, for 77
  more LUT4 and 9 more flip-flops (run record of the link write enable).

Clocks and resets
~~~~~~~~~~~~~~~~~

* ``ref_clk`` sits on D13 (PCLKT1_0), which feeds PLL_T directly and PLL_A
  through the global clock network. PLL_T is pinned to the upper right PLL
  and PLL_A to the upper left one.
* Both ECLKBRIDGECS are used, the left one for MAC B and the right one for
  the transmit edge clock of banks 2 and 3.
* The forwarded clocks use the pattern 1, 0, 1, 0 and a DELAYG of 40 taps
  (about 1 ns at an assumed 25 ps per tap). Rising edges then fall in the
  middle of bits 4k+3 and 4k+1, falling edges in the middle of 4k+2 and 4k.
* The activity toggle has no reset and starts at zero in the configuration
  image. A clock is lost after 64 core cycles without an edge (the reset
  testbench sees the loss 675 ns after the stop) and back after 16 edges.
* A device leaves the held state only while the core's flush acknowledge is
  high. The flush time-outs of 65,536 cycles apply only during a core reset.
* The divider reset of a gearbox is released only while its edge clock is
  stopped.
* The board reset also waits for both PLL locks.

Egress and register bus
~~~~~~~~~~~~~~~~~~~~~~~

* The DRR quantum is in units of 64 bytes (0 counts as 1), and the deficit is
  20 bits in bytes. A queue alone on its link gets its rounds back to back.
  The link bit is read at activation, so a remap of the link takes effect at
  the next activation, and the activation reaches the link through one more
  register beside it. A table write and an activation of the same word in
  one cycle give the activation the new word.
* The two readers share the buffer read port in turn, one read per cycle, with
  ``buf_rd_tag = {0, link}``. The arbiter grants from the heads of the two
  four-entry command queues, and ``buf_rd_en`` follows the grant by one cycle.
  The chain is fetched one cell ahead, and the free is raised in the cycle
  after the last read is granted, but not before the frame's pop is answered.
* The next pointer of a frame's head cell is requested in the cycle after the
  reader starts the frame (at its take if the reader is idle and the slot
  empty, otherwise from the slot), and every later one two cycles after the last read of the
  cell before it is issued. A lone queue whose head does not fit adds one
  quantum every second cycle until it does, and a lone queue whose taken
  frame ends its round adds one quantum in the cycle after the take. The
  quantum is read from the table each time a queue comes off the list and
  registered beside the link before the deficit adder uses it, so the new
  deficit is there four cycles after the table grants the read. Every
  addition of a visit uses that copy (the quantum, the extra rounds after a
  missed lap, a lone queue's further rounds), so a T-CONT write changes a
  queue's quantum at its next visit.
* The T-CONT table answers a register read 3 cycles after the request when
  no activation or quantum read takes its read port, and a write 1 cycle
  after the request. The table word is registered after the RAM.
* A header is written to the egress FIFO only when the frame's first two
  buffer words are in the 16-word return skid. The transmitter starts a frame
  once the entry behind its header has crossed (an earlier version held every
  header for a fixed 3 tx cycles).
* A pop is registered in the cycle after its take, with the queue and the
  frame's last cell. A queue whose round the taken frame ends waits for the
  pop answer in one pending register, whose write to the list goes after an
  activation and before a requeue in the same cycle. A requeued or pending
  queue keeps its head frame in the list entry (``known`` set), so only a
  queue that comes off the list for the first time after its activation
  needs a head request. A head frame taken from the list or a pop answer is
  still in its queue until its own pop, so a flush or a pause leaves it
  there.
* After a tx reset TRAIN runs until 1,024 cycles after the internal release,
  3 tx cycles after ``tx_rst_n`` rises. A core reset keeps the training and the
  table copy. ``tx_flush_req`` is registered beside the links, so the
  schedulers and readers stop one cycle after it rises. ``tx_flush_ack``
  rises once the unit is quiet, the FIFO empty,
  the transmitter idle and the statistics FIFO drained, and only after the
  conditions have held for 7 cycles, because they cross on separate
  synchronizers.
* Every frame sent gives a FORWARD event with reason NONE or ECC_BAD. Frames
  lost to a tx reset give DROP TX_RESET, frames lost to a flush DROP
  CORE_RESET, all with ctx = {src_port, port_id[7:0]} and bytes = length.
* Register bus: the time-out is 64 cycles, which fits the 8-bit turnaround at
  10 MHz. One word per read frame, writes auto-increment, unmapped addresses
  read 0 with status VALID. A unit that timed out gets TIMEOUT without being
  asked until its late answer or a reset. AGE_LIMIT stores 0 as 1. ECC_INJECT
  is a one-cycle pulse. Global registers are reset by the board reset only,
  except IRQ_STATUS bit 6 (PLL lock lost), which no reset reaches. It lives in
  flops that start at zero in the configuration image, because the board
  reset of the register bus includes both lock signals (design review table,
  DR-16).
* A T-CONT write goes to admission and egress in the same cycle and completes
  when both answer.

Known weakness of egress: if ``tx_flush_req`` fell without a core reset, the
cells of the frames in the reader slot and in the reader would never return
to the free list, because they have been popped and get no free. The reset
controller always follows a flush with a core reset, which relinks every
cell, so that cannot happen.

Model checks
------------

The admission loop and the frame and cell ownership protocol are model-checked
in Murphi with rumur (``make model``). Each model is cut to the smallest size at
which requests collide.

Admission loop
~~~~~~~~~~~~~~

``model/murphi/admission_loop.m`` steps the admission pipeline one cycle per
rule, with every table and only the stalls and bypasses of the RTL, and checks
each decision against the same events processed one at a time. It checks the
verdict and reason of every event, that the state stage E uses equals the
sequential state, that the RAMs equal the reference when the pipeline is
empty, that cells in use never go below zero or above the buffer, that the
occupancy seen is never below the true one, that the mirror equals the cell
manager's counts when its FIFO is empty, and that every run can reach its end
(no deadlock).

The model has 2 T-CONTs and 2 contexts, a buffer of 2 cells, a hard limit of 1,
a reserve of 0 and events of 1 cell, an integer average with W = 1 and a fixed
random threshold, 5 events and 1 sweep slot per run, counters wrapping at 8,
and one-entry event and freed-count FIFOs. With the sweep slot ahead of a
waiting event it checks 10,805,118 states in 137 s on two threads and finds no
error. It leaves out stage B, the
LFSR, the multiplier, the configuration table and register port, decision FIFO
backpressure, configuration writes, the initialization sweep, resets and the
real arithmetic widths. The Verilator testbench covers those against the
bit-exact model. A run with no bound on events did not finish in ten minutes,
so events are bounded, and the cut to one sweep slot paid for the R stage.

What the model found: a copy with the distance-1 T-CONT forwarding removed
fails on two back-to-back later fragments of one T-CONT, where the second used
the allocated count from before the first. Before the slot was reserved the
shortest failure also had a sweep slot ahead of the two fragments. While the
model was written, the same cut failed on two back-to-back first fragments of
one T-CONT from different contexts, and removing the W2 patch failed on two
later fragments of one T-CONT three cycles apart. The make target requires the
cut copy to fail, and the three sequences are cases in
``tests/cases/adm/forwarding.case``, which the admission testbench runs at
event spacings of 0 to 4 core cycles.

What its writer had to decide:

* Every operation writes the whole T-CONT word back. Sweeps write no drop bit,
  and every event writes its context's drop bit, DISCARD included.
* freed[t] and total_freed seen by an operation come from one snapshot, the
  mirror after every write up to the end of the cycle in which the operation
  was in stage C.
* A sweep slot goes ahead of any waiting event, which enters one cycle
  later. The slot may fall in any cycle of the model, which covers every
  position of the RTL's fixed slot, and at most one is held.
* A configuration access is performed only when B, C, R and D are empty, and
  stage A takes nothing in that cycle.
* An event enters only if the decision FIFO has room for it and every event in
  flight, so E and W never stall.

Frame and cell ownership
~~~~~~~~~~~~~~~~~~~~~~~~

``model/murphi/ownership.m`` models the messages that move frames and cells
between the classifier, admission, the write engine, the cell manager and one
egress link. Every unit is a set of rules and every message a bounded FIFO or
handshake, and a message that a state does not expect is an error. It has no
clock, so it checks the protocol and two read-then-write hazards: a pop that
reads the queue entry and ``next[last]`` when it is accepted and writes the
entry later while an enqueue links ``next[tail]``, and a free-list refill that
reads ``next[head]`` and loads the new head later while a splice appends a
chain. Any answer latency of the RTL is one of its interleavings. The model
keeps one free list. Each of the RTL's two lists follows its rules on its
own, and which list a chain joins or a refill takes from moves no cell
between owners, so the model leaves that choice out. The DRR
deficits, laps and passes are not modelled, and whether a head fits is a free
choice at every visit, so the model covers every order of takes and round ends
that DRR can give and checks nothing about shares.

On the egress side the link has a DRR list and an express list, and each entry
holds its queue and, once known, its head frame. An activation reads the class
and joins the list of that class with no head. The entry at the head of a list
asks for its head with a head request if it has none, and a known head is
taken into the reader when the reader has room and no request is open, and
popped. The pop answers with the new head, its descriptor and last cell, or
with empty. The answer writes a DRR queue back to the DRR list with its new
head, as the pending register does, and an express queue back to the express
list. A DRR head that does not fit goes back with its head. A known express
head holds every DRR take and nothing else. The class can be written at any
time, so every read of it (at each admission event, activation, DRR visit and
express turn) is a free choice, and a visit or turn that reads the other class
moves the queue to the other list with no head. While the link is paused
nothing is taken, the entries of both lists ask for their heads and keep them,
and a list stops turning once all its heads are known.

A frame belongs to its queue until the pop writes the queue entry and to the
reader from then until its free. The reader holds at most two frames, the one
it reads and the one in the reader slot. It walks each chain and sends the
free, which it may do as soon as the frame is taken and its pop sent. The cell
manager splices a free only while no pop of the link waits to be accepted or
is between its read and its write, as its arbiter does, and sends the freed
counts after the splice. Activations and pop answers reach egress through one
FIFO in pipeline order. Admission applies the hard limit, the reserve and the
express headroom of section Admission algorithm, with the occupancy and free
cells of its own view.

It checks that every cell has exactly one owner (free list or prefetch, one
open chain, one queued frame, one frame popped and held by the reader, or one
free in flight whose pop has written the queue entry), that no free is spliced
ahead of the pop of its frame, that free plus chained cells equal the total,
that allocated minus freed equals cells in use plus cells granted and not yet
taken per T-CONT, that admission never counts more cells in use than exist,
that every decision in flight has a waiting entry, that a pop removes the head
of its queue, that egress never gets an activation of a queue it holds as
active or a pop answer with no pop outstanding, that the link holds every
queue at most once and exactly while its non-empty bit is set, that every head
frame it holds is the head of its queue, that frames leave in commit order per
context and per queue with every cell holding its own frame's data and every
chain ending at the last cell of its answer, that no link overwrites a live
next pointer and no walk reads an unlinked one, that no express fragment is
refused for lack of buffer when the headroom covers the express-capable
T-CONTs, and that every state can drain to an empty system with all cells free
(no deadlock), also while the express class holds DRR or the link is paused.
Cover properties show that each cut reaches a pop meeting an enqueue between
its read and its write, a reader holding two popped frames, an activation
waiting behind the empty pop answer of its queue, an express pop, a head
request while paused, a known express head holding a DRR take, a normal later
fragment meeting NO_BUFFER and express cells in the reserve, where the cut has
them.

The full model does not finish in five minutes, so ``make model`` checks six
cuts, each with one port, fragment queues of 2 and one slot per channel, and
each on two threads (``make -j2 model`` runs two cuts at a time on four
cores). The first four have one normal T-CONT, as in release 1.2, and leave
out the pause, which adds only held takes to a single queue. The express cut
has one T-CONT whose class changes, and the two-queue cut an express-capable
T-CONT with a hard limit of 1 cell and frames of up to 2 cells beside a normal
T-CONT, with the pause, a headroom of 2 (1 + 1 x (2 - 1)) and a reserve of 2.
The shortened cuts deliver answers in the step of the write that makes them
and splice the reader's free as it is sent, and the two-context and clock-loss
cuts also hold one frame in the reader and never end a round before its take.
To keep every cut well inside its limit, the freed counts reach admission in
the step of their splice in the one-context and clock-loss cuts, and a refill
loads its new list head in the step of its read in all cuts but the
one-context cut.

=============  ========  =====  ==================  ===========================  =========  ==========  ==========  ======
Cut            Contexts  Cells  Cells per fragment  Abort sources                Egress     Express     States      Time
=============  ========  =====  ==================  ===========================  =========  ==========  ==========  ======
one context    1         4      1 to 2              head-drop, ageing or remap,  full       no          1,106,582   94 s
                                                    clock loss, random drop
two contexts   2         4      1                   head-drop                    shortened  no          1,061,958   106 s
clock loss     2         3      1                   head-drop, clock loss        shortened  no          1,236,928   81 s
egress         2         3      1                   head-drop                    full       no          911,478     83 s
express        1         4      1                   head-drop                    full       one queue   451,964     42 s
two queues     2         4      1                   head-drop, NO_BUFFER         shortened  two queues  910,012     138 s
=============  ========  =====  ==================  ===========================  =========  ==========  ==========  ======

No cut found an error, and every cover was reached (rumur counts a cover that
is never hit as an error). The figures come from ``make -j2 model`` at commit
884abf9 on a machine shared with other builds, at a load average of 12 to 35
on 15 cores, and the whole target took 10 min 35 s with the admission loop
model, the compiling and the broken copies. About half of each time is the
liveness check. The slowest cut took 138 s (two queues) while the load average
rose from 28 to 35, and 146 s (two contexts) in an earlier run at a load
average of about 18, so every cut kept more than half of its limit at every
load we saw. Before the change, at commit e90c7a8 and a load average of 4 to
11, the four cuts of release 1.2 had 1,915,540, 2,123,526, 3,490,333 and
1,895,592 states and took 142, 161, 202 and 131 s, so the clock-loss cut was
the closest to its limit.

The cuts leave out two contexts together with ageing aborts or random drops,
grants of more than one cell while two contexts compete, four cells or clock
loss together with two contexts and the whole egress side, the refill hazard
beyond the one-context cut and the lag of the freed counts in the one-context
and clock-loss cuts, the express class together with clock loss, ageing,
random drops or two contexts of one T-CONT, answers and frees in flight with
two queues, more than two T-CONTs and more than one port, the DRR deficits and
shares (and with them the zero deficit of a class change), a queue that takes
the new head within its round, the second link, head answers in flight and the
per-queue copy of the head descriptor, the latencies and flops of the express
class, a stale context met by a fragment before the sweep, discarded
fragments, admission latency, WRED beyond the random drop, a hard limit on
normal T-CONTs, core and tx resets, payload beyond one data tag per cell, and
counter wrap.

What the model found. ``make model`` runs seven broken copies on one thread,
so that each trace is a shortest one, and requires each to fail on its check.
The first three break the one-context cut.

* With the queue-table forwarding removed, the pop writes back the entry it
  read at accept, and the copy fails after 16 rules. Frames A and B of one
  cell are committed, A activates its queue, its head is asked for, and it is
  taken and popped, the pop is accepted, B's enqueue links ``next[last]`` of A
  and raises the count to 2, and the pop writes a count of 0. B is lost with
  its cell.
* With a free spliced as soon as it arrives, the copy fails after 10 rules. A
  one-cell frame is taken and popped, its free is sent before the pop is
  accepted, and the cell manager splices it, so the cell is in the free list
  while it is still the head of its queue. We had first taken the free to need
  no order against pops, because it does not touch the queue table. If the
  free is spliced first while another frame waits behind it, the next splice
  writes ``next[last]`` of the popped frame, and the pop then makes a free
  cell the head of the queue. The fix was first kept by egress, which holds
  each free until its pop is answered, and is now kept by the cell manager's
  arbiter as well.
* With activations that overtake pop answers, the copy fails after 15 rules.
  A's pop empties the queue and its answer waits, and B's enqueue raises an
  activation that egress receives while it still holds the queue as active.
* With the class of an express turn read after its take (express cut), the
  copy fails after 12 rules. A one-cell frame is committed, its activation
  reads express and joins the express list, its head is asked for and taken,
  and its pop is sent. The class then reads normal and the queue joins the DRR
  list while its pop is open, the pop empties the queue, and egress clears the
  non-empty bit of a queue that its DRR list still holds, whose next visit
  would ask an empty queue for its head.
* With the headroom left out of the normal later-fragment test (two-queue
  cut), the copy fails after 14 rules with an express fragment refused for
  lack of buffer. T-CONT 0 starts a frame of one cell while its class reads
  normal (free 4 to 3), T-CONT 1 starts a frame (3 to 2) and adds two later
  fragments of one cell (2 to 1 and 1 to 0), the first of which the headroom
  stops with NO_BUFFER, and the later fragment of T-CONT 0, now express, meets
  free 0.
* With the express class freezing DRR and its pending register while the
  express list holds a queue, as in the failing case of DR-41 (design review
  table), on the two-queue cut with fixed classes, the copy fails the liveness
  check after 572,188 states. A one-cell normal frame is activated in the DRR
  list, asked for, taken and popped, and its queue waits in the pending
  register for the pop answer. A one-cell express frame is committed and its
  activation joins the express list before that answer. The pop is accepted,
  but its answer cannot be taken while the pending register is frozen, so the
  open request never closes and the express head request waits for it. Frames
  can still arrive and be dropped, so the model is never stuck, and only the
  liveness check sees the deadlock.
* With three T-CONTs (3 cells, T-CONTs 0 and 1 express-capable with a limit of
  1 and single-cell frames, T-CONT 2 normal) and the headroom and RESERVE
  sized for one express T-CONT (1 cell), the copy fails after 11 rules. T-CONT
  2 starts a frame (free 3 to 2) and adds a later fragment of one cell (2 to
  1), T-CONT 0 reads express and takes its cell (1 to 0), and T-CONT 1 then
  reads express and its first fragment meets free 0. That is what the device
  does when software moves the express bit from T-CONT 0 to T-CONT 1 between
  the two first fragments, while T-CONT 0 still holds its cell. The headroom
  of section Express headroom must therefore count every T-CONT that can be
  express while it holds cells, not only the T-CONTs that are express at the
  moment.

The first three sequences are directed cases for the cell manager testbench in
``tests/cases/cellmgr/``, with the requests and their cycle offsets. The
express cut also passes with a class change that keeps its head frame, which
we ran once outside ``make model``.

The rules its writer had to decide, which the cell manager and its neighbours
keep:

1. A decision fills the oldest entry of its port that waits for one.
2. The write engine takes exactly the granted cells when the decision is
   applied and links them at once. A first fragment that finds an open chain
   is an error.
3. An entry whose port went down still waits for its decision. Granted cells
   are taken and linked, and then the whole chain is freed.
4. Abort entries travel in the fragment queue in order with the fragments and
   free the context's chain if one is open.
5. The flush handshake completes only when no entry that lost its payload is
   left in the port's queue.
6. A freed-count update is sent only after the chain is back in the free list,
   with absolute counts, so admission's free count never exceeds the free
   list.
7. An enqueue to an empty queue sets head and tail and raises an activation.
   Otherwise it writes ``next[tail]``. The enqueue stores the frame's last
   cell beside its descriptor.
8. A pop takes its queue entry and ``next[last]`` through the same forwarding
   as the other operations, so the new head reflects every enqueue ahead of
   it. The answer carries that head's descriptor and the last cell stored by
   its enqueue.
9. Activations and pop answers leave in pipeline order, and an activation of a
   queue leaves in a later cycle than the answer of a pop ahead of it. Egress
   keeps one non-empty bit per queue, set by an activation and cleared by a
   pop answer that reports empty.
10. Egress has one request open per link, shared by the head requests and pops
    of both lists. It asks for the head only of a queue that it holds in a
    list, keeps the answer in the list entry, pops only the head frame that
    the entry holds, and sends nothing else on that link until the pop is
    answered.
11. The free of a frame reaches the queue-table pipeline only after the pop of
    that frame. The arbiter never grants a link's free while a pop of that
    link waits in its request register, and once the pop is in the grant
    register or the pipeline, pipeline order keeps the free behind it. Egress
    may send the free from the cycle of the pop on.
12. A reader holds at most two popped frames, and the scheduler takes a head
    only when the reader has room.
13. Freed chains are appended at the free list tail, and a splice into an
    empty list wins over a refill of the last cell (see Cell manager).
14. The link holds every queue at most once, in the DRR list, in the express
    list or with its pop open, and a queue with its pop open goes back to a
    list only with its answer.
15. A queue changes list only at a DRR visit, which reads the class with the
    quantum, or at an express turn, which reads it before its take. A class
    read that lands after the take leaves the queue where it is until the pop
    answer.
16. A class change joins the other list with no head frame, as an activation
    does. The ownership checks also pass with the head kept, so the rule
    serves the deficit (design review table, DR-43).
17. A known express head holds DRR takes and nothing else. The pending
    register takes its pop answer and writes the queue back while the express
    class holds DRR, and an express take waits only for the open request.
18. While the link is paused nothing is taken, and the entries of both lists
    ask for their heads through the one open request and keep them.
19. The express headroom must cover every T-CONT that can be express while it
    holds cells, not only the T-CONTs that are express at the moment, with
    RESERVE at least the headroom.
