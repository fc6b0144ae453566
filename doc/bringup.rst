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
VERSION (0x0001) 0x00010600 as soon as step 1 is done.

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

Receive delay training
----------------------

Every MAC data pair passes a DELAYF of 128 taps before its IDDRX2F. After
configuration each pair sits at the preset of its device, 11 taps on MAC A and
29 on MAC B, and samples the middle of the bit only as far as the MAC and the
board hold the skews that the I/O timing budget assumes. Training measures the
eye of every pair on the board with a sweep and moves each pair to the centre
of its eye. The tap registers keep their values across every reset and read
zero only after configuration, so software trains once after each
configuration. A card that never trains receives exactly as release 1.1.

Measuring and setting the taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of the two devices are:

=========================  ====================  ====================
Item                       MAC A                 MAC B
=========================  ====================  ====================
Ports                      0 to 3                4 to 7
Preset                     11 taps               29 taps
Sweep start                RX_SWEEP_A, 0x0030    RX_SWEEP_B, 0x0031
RX_SWEEP_STATUS (0x0032)   bit 1 done,           bit 5 done,
                           bit 2 aborted         bit 6 aborted
IRQ_STATUS bit             10                    11
Map words                  0x0200 to 0x027F      0x0280 to 0x02FF
Tap registers              0x0020 to 0x0027      0x0028 to 0x002F
STATUS bits of port SYNC   3 to 6                7 to 10
=========================  ====================  ====================

For MAC A the procedure is as follows, and MAC B is trained the same way with
its own registers. The two devices can be trained at the same time.

1. Software asks MAC A to send only GEM idle frames, back to back, on ports 0
   to 3, and waits until the MAC confirms. The MAC must go on sending them
   until step 7 has ended. MAC B is not affected and can carry traffic.
2. Write 0x100000FF to RX_SWEEP_A. The pair mask (bits 7:0) selects all eight
   pairs and the dwell (bits 31:16) is 4,096 receive cycles.
3. Poll RX_SWEEP_STATUS until bit 1 (done) or bit 2 (aborted) is set, or set
   IRQ_MASK bit 10 beforehand and wait for ``irq_n``. The sweep takes about
   4.2 ms. An aborted sweep leaves no map, because MAC A's clock stopped or its
   receivers were reset. Software then waits for STATUS bit 11 and starts
   again at step 2.
4. Read the 128 map words 0x0200 to 0x027F, one SPI read frame each (about
   1 ms at 10 MHz). Bit ``k`` of word 0x0200 + ``t`` is set when pair ``k``
   was clean at tap ``t``.
5. Compute the tap of every pair by the rule of the next section.
6. Write 0x80 + ``tap`` to RX_TAP[``k``] (0x0020 + ``k``) for every pair that
   has an eye. One write frame can carry all eight words. A pair without an
   eye is not written and stays at its preset.
7. Wait until STATUS bits 3 to 6 show ports 0 to 3 in SYNC. Each written
   pair moves within 4 us, and its port then aligns again on the idle frames,
   in 6.3 ms at most with the reset ALIGN_DWELL. A port still out of SYNC
   after 10 ms is reported with its pairs.
8. Let MAC A resume traffic on ports 0 to 3, and clear IRQ_STATUS bits 10
   and 3 (write 0x0408). Bit 3 is set because the sweep held the ports in
   HUNT.

Each pair of the sweep returns to its register value when the sweep ends, so
after the first sweep since configuration it is back at its preset, and step
6 moves it. A port on which the MAC did not switch to idle frames shows no
clean tap on either lane, and both pairs are reported by the rule below.

The dwell sets how low a bit error ratio a clean tap proves. A clean dwell of
``d`` cycles has seen 4\ ``d`` bits of the lane without an error, which bounds
its bit error ratio below 3/4\ ``d`` with 95 % confidence, 1.8 x 10^-4 for the
bring-up dwell of 4,096. The sweep lasts about 128 x (``d`` + 56) receive
cycles. The largest dwell, 65,535, bounds the ratio at 1.1 x 10^-5 and takes
67 ms. A longer dwell shortens each clean run by the taps near the eye's edges
where errors are rare, and the rule below stays the same.

Expected eye
~~~~~~~~~~~~

The receive budget of Marettimo ports and registers predicts the eye. Three of
its rows narrow the eye that a sweep sees: the setup and hold window at the
pins (2 x 320 ps on grade 8, 2 x 352 ps on grade 7), the duty cycle of the
forwarded clock (2 x 80 ps, because both clock edges sample) and the jitter
between clock and data (100 ps peak to peak). The MAC's clock placement, the
board skew and the bridge delay left on MAC B only move the eye, and the sweep
measures where it lies. A bit of 2,000 ps therefore leaves an eye of 1,100 ps
on grade 8 and 1,036 ps on grade 7, 44 and 41 taps of the assumed 25 ps in a
bit of 80 taps. With taps of 20 to 30 ps (25 ps and its assumed spread of
20 %) the grade 8 eye is 55 to 37 taps wide in a bit of 100 to 67 taps.

The same rows put the centre of the eye within 250 ps of the preset on MAC A
(MAC skew 200 ps and board skew 50 ps) and within 350 ps on MAC B, whose
bridge residual adds 100 ps. That is 10 and 14 taps at 25 ps. Because 128
taps span 1.3 to 1.9 bits, every map shows one to three eyes of a pair,
whole or cut. An eye narrower than the prediction means that the MAC or the
board is outside the figures of the budget.

Centering
~~~~~~~~~

Software computes the tap of each pair from its 128 map bits as follows. All
positions are in taps and may be fractions until the last step.

1. Runs. A run is a maximal sequence of clean taps, from its first tap ``s`` to
   its last tap ``e``. Runs shorter than 8 taps are ignored, because a tap at
   the edge of an eye, where errors are rare, can pass its dwell by chance. A
   run with ``s`` = 0 or ``e`` = 127 is cut by the end of the map, and that
   edge of it is hidden.
2. Bit width ``B``. Neighbouring runs of a pair are one bit apart, so their
   first taps differ by ``B``, and so do their last taps. Each two
   neighbouring runs give the difference of their first taps when the lower
   run has ``s`` > 0, and the difference of their last taps when the upper
   run has ``e`` < 127. ``B`` is the mean of all these differences. A ``B``
   outside 60 to 110 taps, or more than three runs, means that the map is not
   one eye per bit, and the pair is handled as one with no clean run. The
   range is wider than the assumed tap spread (66 to 100 taps) by the taps
   near the edges that pass by chance.

   A pair without matching edges takes the mean ``B`` of the pairs of its
   device whose own ``B`` was found in the same sweep, since the taps of one
   bank are alike. When no pair of the device has one, every pair whose map
   shows one gap between two cut runs gives a lower bound of the bit, its gap
   plus its longer run, because an eye is at least as wide as any run of it.
   ``B`` is then the largest of these bounds and 80 taps (the bit at the
   assumed 25 ps a tap), and every pair of the device is reported, because
   its centre can be several taps off and the trained budget does not hold
   for it.
3. Eye centres. A run with both edges seen has its centre at (``s`` + ``e``)
   / 2. A run cut at tap 0 starts at the first tap of the next run less
   ``B``, and a run cut at tap 127 ends at the last tap of the run below plus
   ``B``, so the gap between the two runs completes it. A cut run with no
   other run in the map cannot be completed and is not an eye.
4. Choice. Of the eyes whose centre lies from -4 to 131, the one whose
   centre is nearest the preset wins, and on a tie the lower one. The pair
   then adds as little delay line as possible against the clock path that the
   preset matches, so the trained tap drifts least with temperature and
   supply. The widest run is not the rule, because the widest run is often
   the eye a bit away from the preset. A centre up to 4 taps outside the map
   is still taken, because with 20 ps taps the skews of the budget can put a
   MAC A centre 1.5 taps below tap 0, and the next eye would add a whole bit
   of delay line.
5. Tap. The centre is rounded to the nearest tap, and a centre exactly
   halfway between two taps goes to the one nearer the preset. A centre below
   0 or above 127 is placed at tap 0 or 127. Software writes 0x80 + ``tap``
   to the pair's RX_TAP.
6. Width. The width of the chosen eye, from its edges as completed in step
   3, is (end - start + 1) x 2,000 / ``B`` ps. An eye narrower than the
   predicted 1,100 ps on grade 8 (1,036 ps on grade 7) is still used, because
   every other tap samples worse, but the pair is reported, since the trained
   budget does not hold for it.

A pair with no eye is left at its preset, its RX_TAP is not written, and
software reports the device, the pair, its port and lane, and its map. When
both lanes of a port show no clean tap, the MAC most likely did not send idle
frames on that port, so software checks the MAC's idle mode first. When one
lane alone shows none, the pair itself is suspect on the board: open, shorted
or swapped in polarity (an inverted idle pattern is no rotation of the lane's
pattern).

Examples
~~~~~~~~

Pair 0 of MAC A (port 0, lane 0) shows two gaps, with the preset at 11:

==========  ======  ==========================
Taps        Map     Meaning
==========  ======  ==========================
0 to 27     clean   run 1, cut at tap 0
28 to 63    errors  gap
64 to 109   clean   run 2, both edges seen
110 to 127  errors  gap
==========  ======  ==========================

The last taps of the two runs are one bit apart, so ``B`` = 109 - 27 = 82
taps (a tap of 24.4 ps). The first tap of run 1 is hidden, so the first taps
give no second figure. Run 1 starts at 64 - 82 = -18 and its centre lies at
(-18 + 27) / 2 = 4.5. Run 2 has its centre at (64 + 109) / 2 = 86.5. The
centre at 4.5 is nearer the preset, and rounding the half towards the preset
gives tap 5, so software writes 0x85 to RX_TAP[0] (0x0020). The eye is 46
taps wide, 46 x 2,000 / 82 = 1,122 ps, wider than the predicted 1,100 ps. The
widest run of the map, run 2, would have put the pair at tap 86, 75 taps
(1.8 ns) further along the delay line than the preset, where the rule moves
it 6 taps back.

Pair 3 of MAC A (port 1, lane 1) shows one gap:

==========  ======  ==========================
Taps        Map     Meaning
==========  ======  ==========================
0 to 45     clean   run 1, cut at tap 0
46 to 75    errors  gap
76 to 127   clean   run 2, cut at tap 127
==========  ======  ==========================

Both runs are cut, so the pair has no matching edges of its own. Pairs 0, 2
and 6 of the same sweep gave ``B`` = 82, 81 and 83 taps, and their mean of 82
is used. Run 1 starts at 76 - 82 = -6 and has its centre at (-6 + 45) / 2 =
19.5. Run 2 ends at 45 + 82 = 127 and has its centre at (76 + 127) / 2 =
101.5. Run 1 is nearer the preset, and 19.5 rounds towards the preset to tap
19, so software writes 0x93 to RX_TAP[3] (0x0023). The eye is 52 taps wide
(1,268 ps). Had no pair of MAC A shown matching edges, this pair alone
would have bounded the bit at its gap plus its longer run, 30 + 52 = 82
taps, which is more than 80, so it would have been placed at the same tap
and reported. A map
shows one gap only when the eye is at least 128 - ``B`` taps wide, as here.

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
   AGE_TICK (0x0011, at least 25,000), AGE_LIMIT (0x0012) and RESERVE (0x0013,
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

VERSION (0x0001) reads 0x00010100 or later in a design that has the table
(0x00010200 with the receive delay training, 0x00010300 with the express
class, 0x00010400 from release 1.4, 0x00010500 from release 1.5,
0x00010600 from release 1.6), and
0x00010000 in release 1.0,
so software can tell them apart.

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
