Marettimo bring-up and programming
==================================

Marettimo is an LFE5U-85F in CABGA554 between two PON MAC devices and the
switch. The MAC devices send the fragments of PON ports 0 to 3 (MAC A) and 4 to
7 (MAC B) over LVDS into the left banks, the two switch links leave from the
right banks, and the management CPU reaches every table and counter over SPI.
Every register, bit and timing below is defined in Marettimo ports and
registers, and every sequence in the Marettimo upstream traffic manager
specification. Where a figure is repeated here, those documents are the
reference.

The pin and bank plan is in Marettimo ports and registers, section Pins, and
the timing that the MAC devices, the switch and the board must hold is in its
section I/O timing budgets. The clock and reset plan is in the specification,
sections Clocks and Resets, and the floorplan in its section Floorplan and
route budget.

Power-up and the reference clock
--------------------------------

The board supplies 2.5 V to banks 2, 3, 6 and 7 (LVDS) and 3.3 V to banks 0
and 1 (reference clock, SPI, reset, pause, interrupt and status). The 25 MHz
oscillator (an assumed figure) drives ``ref_clk`` on D13, the PCLKT1_0 input
of bank 1. ``reset_n`` (B4) may be released at any time after configuration,
because the design holds its own reset until both PLLs lock.

Both PLLs run from ``ref_clk``:

=====  ===============================================  =============
PLL    Outputs                                          Lock shown in
=====  ===============================================  =============
PLL_T  250 MHz transmit edge clock, 100 MHz core_clk    STATUS bit 0
PLL_A  75 MHz adm_clk                                   STATUS bit 1
=====  ===============================================  =============

The receive clocks (rx_a_clk, rx_b_clk) are not made on the board side. Each
one is the MAC's own forwarded 250 MHz clock divided by 2 in the FPGA, so a MAC
may start its clock before or after Marettimo is configured.

Reset release
-------------

The board reset of the design is ``reset_n`` high and both PLL locks high,
brought into core_clk by a three-flop synchronizer. Once it ends, the reset
controller releases the domains in this order:

1. The register bus, the reset controller and both clock monitors leave reset.
   The global registers hold their reset values, and SPI accesses to them are
   answered from now on.
2. Core and admission are held in reset for at least 16 core cycles and then
   run their initialization sweeps. Admission clears its state in 2,048 adm
   cycles (27 us), the cell manager links all 3,072 cells into the free list,
   and the classifier sets every context to discard up to its next end
   fragment. In the ``reset_core`` scenario of the top-level testbench the
   classifier sweep ended last, 41.12 us after the release.
3. Meanwhile the transmit edge clock is started once: ECLKSYNCB stopped, the
   CLKDIVF of banks 2 and 3 reset and released, the edge clock restarted, in
   steps of 9 core cycles. Both links then send TRAIN words (see Link
   training).
4. When all three sweeps have ended, STATUS.init_done (bit 2) rises, IRQ_STATUS
   bit 7 is set, and ``status[0]`` goes high. Unit accesses over SPI are
   refused (status 0x02) until this point.
5. Each receive device comes up once its clock runs (STATUS bit 11 or 12) and
   goes through the edge-clock start sequence of its own bank, then its ports
   hunt for alignment.

Software waits for ``status[0]``, or for IRQ_STATUS bit 7 with mask bit 7 set,
before it writes any table. A read of ID (0x0000) returns 0x4F4C5431 and
VERSION (0x0001) 0x00010000 as soon as step 1 is done.

Link training
-------------

Receive alignment
~~~~~~~~~~~~~~~~~

The MAC needs no training pattern. It sends its GEM frames, with idle frames
in the gaps, and the receiver of each port searches the alignment itself: a
bit offset of 0 to 3 in each of the two lanes and a nibble skew of none, one
late or one early, 48 candidates in all. Each candidate gets ALIGN_DWELL
receive cycles to reach SYNC through the HUNT, PRESYNC and SYNC states of GEM
delineation, and the port keeps the candidate that reaches SYNC. With the
reset dwell of 16,384 cycles the worst search takes 6.3 ms.

ALIGN_DWELL must cover two headers of the longest fragment, at least 8,200
cycles for fragments of 4,095 payload bytes. Software may shorten it when the
MAC sends short fragments only.

A MAC clock counts as running after 16 activity edges without a gap of 64 core
cycles. While it is lost, the device's partial frames are aborted and counted
(reason CLOCK_LOSS), the other device is untouched, and the device realigns by
itself when the clock returns. No reconfiguration is needed.

Transmit training
~~~~~~~~~~~~~~~~~

After the board reset, and after every tx reset of a link, the link sends
TRAIN words (0xCCCCCCCC on the 32 bits of every tx cycle) until 1,024 tx
cycles (8.2 us) after its reset is released, and IDLE words (0x00000000)
after that. The switch finds the nibble phase of each pair on the TRAIN
pattern. On link 1 the pair in bank 3 (``sw1_data[7]``) shares the edge clock
and divider of the bank-2 pairs, so it ends TRAIN on the same bit. Frames reach
the pins only once the link is trained, and a pause has no effect before then.

Status pins
~~~~~~~~~~~

=============  ==========================================  ================
Pin            High when                                   STATUS bits
=============  ==========================================  ================
``status[0]``  both PLLs locked and datapath initialized   0, 1 and 2
``status[1]``  every port of MAC A in SYNC                 3 to 6
``status[2]``  every port of MAC B in SYNC                 7 to 10
``status[3]``  both switch links trained                   13 and 14
=============  ==========================================  ================

All four pins are low while ``reset_n`` is low. A board that only has LEDs can
tell from them whether the PLLs, both MAC links and both switch links are up.
STATUS (0x0004) gives the same per port and per link, and the MAC clock
running bits (11 and 12) and the pause pins (15 and 16) besides.

Programming the tables
----------------------

SPI runs in mode 0, at up to 20 MHz for writes and 10 MHz for reads. A write
frame is the command 0x02, a 16-bit word address and one or more 32-bit data
words, and the address increments after each word, so a whole table can go in
one frame. Every table, profile and counter reads zero after configuration and
keeps its contents across every reset, the board reset included. A table
therefore needs to be written only once per configuration of the device.

After configuration every context is unmapped, so every fragment is counted as
an unknown GEM port, and every T-CONT has a limit of 0, which drops every frame
with reason TCONT_LIMIT. Software writes the tables in this order:

1. Global settings, if the reset values do not suit: ALIGN_DWELL (0x0010),
   AGE_TICK (0x0011, at least 16,384), AGE_LIMIT (0x0012) and RESERVE (0x0013,
   64 cells after configuration). Then IRQ_MASK (0x0006).
2. WRED profiles, eight words per profile at 0x1A00 + 8p: the minimum and
   maximum of each color, the averaging weight W, and the slope S of each
   color. A profile is several words, and events between two of its writes
   see it half written, so every profile is complete before a T-CONT uses it.
3. T-CONT table, one word per T-CONT at 0x1800 + t: hard limit, profile, switch
   link and DRR quantum (in units of 64 bytes). A T-CONT word goes to the copies
   in admission and egress at once, so after each T-CONT frame software reads
   ACCESS_STATUS (0x0007). If a write timed out (bit 1), it rewrites the words
   of the frame from the failed address (bits 31:16) on, because later
   accesses to that unit fail too until its late answer arrives.
4. Maximum frame length table, if a T-CONT needs a maximum below 9,216
   bytes, one word per T-CONT at 0x1C00 + t (bits 13:0, in bytes).
5. Context table last, one word per context at 0x1000 + ctx: valid, Port-ID
   bits 11:8, T-CONT and color. A valid entry admits the next frame on its
   Port-ID at once, so it is written only when its T-CONT and profile stand.

The quantum is part of the T-CONT word, and the color part of the context
word. Neither needs a step of its own.

The quanta set the shares of a link. While the T-CONTs of a link all have
frames queued, each gets bytes in proportion to its quantum, so software
writes quanta in the ratio of the shares it wants. Each quantum should be at
least the longest frame of its T-CONT in units of 64 bytes (24 for
1,518-byte frames), because a queue then sends at least one frame in every
round and the share holds within one frame per round. Smaller quanta keep the
shares over many rounds, and the link stays full, but a queue then sends its
frames in bursts, one frame every few rounds. The largest quantum is 4,095
(262,080 bytes). The quantum after configuration is 0, which counts as 1 (64
bytes), so a table that software never writes shares a link equally.

For example, two T-CONTs of 1,518-byte traffic on link 0 that should share it
1:3 get quanta of 24 and 72, and then send one and three frames per round.
With the other fields as in the example below:

=========  ==========  ==========================================================
Address    Data        Meaning
=========  ==========  ==========================================================
0x1885     0x00180200  T-CONT {2, 5} = 133: quantum 24 (1,536 bytes), link 0
0x1886     0x00480200  T-CONT {2, 6} = 134: quantum 72 (4,608 bytes), link 0
=========  ==========  ==========================================================

Quanta of 1 and 3 give the same shares over many rounds, with a frame of
T-CONT 133 every 24 rounds and one of T-CONT 134 every 8.

For example, to carry Port-ID 0x134 of PON port 2 as green traffic in T-CONT 5
of that port, with profile 0 as in the example of Marettimo ports and
registers (green minimum 256, maximum 512, S = 2,048, W = 5), a hard limit of
512 cells, link 0 and a quantum of 1,536 bytes:

=========  ==========  ===============================================================
Address    Data        Meaning
=========  ==========  ===============================================================
0x1A00     0x02000100  profile 0 green, maximum 512, minimum 256
0x1A03     0x00000005  profile 0, W = 5
0x1A04     0x00000800  profile 0 green slope, S = 2,048
0x1885     0x00180200  T-CONT {2, 5} = 133: quantum 24, link 0, profile 0, limit 512
0x1234     0x00022280  context {2, 0x34}: valid, Port-ID high nibble 1, T-CONT 5, green
=========  ==========  ===============================================================

The yellow and red words of the profile (0x1A01, 0x1A02, 0x1A05, 0x1A06) are
written the same way.

The maximum frame length table reads 0 after configuration, and 0 means the
device maximum of 9,216 bytes, so a card that never writes it behaves as
release 1.0 did. A value above 9,216 also acts as 9,216, and a value from 1 to
63 acts as 64. A frame of exactly the maximum passes, and a frame that passes
it is aborted at the fragment that passes it with reason OVERSIZE. Its cells
so far are freed and the rest of its fragments are counted as discarded. For
example, to hold T-CONT 133 to 1,518-byte frames:

=========  ==========  ===============================================================
Address    Data        Meaning
=========  ==========  ===============================================================
0x1C85     0x000005EE  T-CONT {2, 5} = 133: maximum frame length 1,518 bytes
=========  ==========  ===============================================================

VERSION (0x0001) reads 0x00010100 in a design that has the table, and
0x00010000 in release 1.0, so software can tell the two apart.

Changes in operation
~~~~~~~~~~~~~~~~~~~~

A change of a context's T-CONT or color takes effect at its next first
fragment. A change of its valid bit or Port-ID nibble aborts a partial frame
(reason REMAP) and discards up to the next end fragment, so a remap costs at
most the frame in progress. A T-CONT's link takes effect when its queue next
becomes active, and its quantum at the start of its next DRR round. A new
maximum frame length applies from the next fragment of the frames in progress
on that T-CONT, so lowering it below a frame already longer aborts that frame
at its next fragment. Frames already queued are not touched. To change
a profile that T-CONTs use, write a spare profile and move each T-CONT to it
with one T-CONT write.

Counters
--------

Counters are 36 bits wide and wrap. Software reads the low word (even address)
and then the high word (next address), which returns bits 35:32 latched by the
low-word read, so the pair is one consistent value. Each context has four
counters at 0x4000 + 8 x ctx + 2 x f (frames committed, bytes committed,
frames dropped, fragments discarded), and the global counters at 0x0100 + 2 x
i hold the drops by color and reason (i = 16 x color + reason), the frames
forwarded good and bad per link and the unknown GEM ports per PON port. For
example, the frames committed of context {2, 0x34} are at 0x51A0 and 0x51A1,
and the good frames of link 0 at 0x0160 and 0x0161. Each T-CONT also has an
oversize counter at 0x2000 + 2 x t, the frames that passed its maximum frame
length. An OVERSIZE frame is counted there, in frames dropped of its context
and in the global counter of its color and reason 11.

A write of any value to a low word clears that counter. COUNTER_CLEAR (0x01F0)
clears every context counter (bit 0) or every global counter and T-CONT
oversize counter (bit 1) by a sweep, and reads back the bit of each group while its sweep runs. Software
that wants deltas reads the counters and keeps the differences, since a sweep
is not atomic. Counters keep their contents across a core reset, but up to
four events in flight at the reset are lost, and frames that wait in the
queues at a core reset stay counted as committed without a drop or forward
count.

Interrupts
----------

``irq_n`` is low while any bit is set in both IRQ_STATUS (0x0005) and IRQ_MASK
(0x0006). Software reads IRQ_STATUS, handles each set bit and writes the same
value back to clear them. A bit whose event recurs in the cycle of the clear
stays set.

=====  ======================================  ==================================================
Bit    Event                                   What software does
=====  ======================================  ==================================================
0      an access was refused or timed out      Reads ACCESS_STATUS for the kind and the address,
                                               repeats the access, and clears both.
1, 2   MAC A or MAC B clock lost               Nothing is needed for recovery. The device's
                                               partial frames are aborted and counted, and it
                                               realigns when its clock returns (STATUS bit 11
                                               or 12, then ``status[1]`` or ``status[2]``).
                                               Software reports the MAC.
3      a port left SYNC                        Reads STATUS bits 10:3 for the port. The port
                                               aborts its partial frames (RESYNC) and hunts by
                                               itself. Repeated losses point at the link.
4, 5   link 0 or link 1 lost training          The link's frames in flight are counted as
                                               TX_RESET drops and the link retrains by itself.
                                               Software checks the switch and waits for STATUS
                                               bit 13 or 14.
6      a PLL lost lock                         Every global register is back at its reset
                                               value, IRQ_MASK included, and the datapath has
                                               restarted. Software rewrites the global
                                               registers and IRQ_MASK, waits for bit 7 and
                                               clears bit 6. The tables, profiles, counters and
                                               RESERVE are kept.
7      datapath initialized                    Unit accesses are accepted from now on. After a
                                               core reset or a PLL loss the tables are still in
                                               place, so nothing has to be rewritten.
8      the buffer corrected a single-bit       Counts the event. A steady rate points at the
       error                                   device or its supply.
9      the buffer found an uncorrectable word  The frame leaves marked bad and is counted in
                                               global counter 50 or 51. Software reports it.
=====  ======================================  ==================================================

Bit 6 is held in flops that no reset reaches, so it survives the reset that
the loss of lock itself causes. After PLL_A loses lock and locks again,
IRQ_STATUS reads 0x00C0 once the datapath has restarted.

Resets from software
--------------------

RESET_CTRL (0x0002) holds a domain in reset while its bit is set, and
RESET_PULSE (0x0003) gives a pulse of a set length, with the bits rx_a, rx_b,
tx0, tx1 and core. A receive reset runs the clock-loss sequence of its device.
A tx reset retrains its link and counts the frames it discards, and leaves the
queues alone. A core reset takes both receive devices down, flushes both links
and reinitializes core and admission, and unit accesses are refused until
STATUS.init_done rises again. The specification, section Resets, gives each
sequence step by step.
