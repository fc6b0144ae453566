Marettimo ports and registers
=============================

The device is an LFE5U-85F in the CABGA554 package. Receive LVDS sits on the
left banks (6 and 7) and transmit LVDS on the right banks (2 and 3), all at
2.5 V. The reference clock, the SPI register bus, reset, pause, interrupt and
status pins sit on the top banks (0 and 1) at 3.3 V. The pinout is the same for
speed grades 8 and 7.

Everything the management CPU sees goes through the SPI register bus. This
document gives every pin, the SPI frames, every register with its fields, and
the outcome wherever two requests can meet on one address or resource. Record
formats, codes and algorithms are in the Marettimo upstream traffic manager
specification, and this document refers to its sections by name.

Pins
----

Each LVDS port is placed on its true pin, and nextpnr places the complement
pin given in the Pair column. Pin, bank and pair come from the Trellis device
database of the LFE5U-85F (package CABGA554), the standard and termination from
``constraints/marettimo.lpf``. Pull values marked *default* are not set in the
LPF. The packed bitstream then carries the device default, a weak pull-down.

MAC A and MAC B receive
~~~~~~~~~~~~~~~~~~~~~~~

Each MAC device forwards a 250 MHz clock, and every data pair carries 500 Mb/s,
one bit on each clock edge. Pair ``2p`` carries the high nibble of each byte of
port ``p`` of the device (lane 0) and pair ``2p + 1`` the low nibble (lane 1).
The receiver finds the bit and nibble alignment itself, so the MAC needs no
training pattern. The MAC must deliver its clock centered in the data eye,
every edge 1,000 ± 200 ps after the data transitions at its pins. Each data
pair passes a DELAYF before its IDDRX2F. It starts at the preset that matches
the clock path of its device, 11 taps on MAC A and 29 taps on MAC B, whose
clock passes one more buffer (see I/O timing budgets), and software can move
it to any of 128 taps after measuring the pair's eye (see Receive delay
training).

For a measurement the MAC must send only GEM idle frames, back to back, on
every port under measurement, from before the sweep starts until
RX_SWEEP_STATUS shows it ended. The other ports of the device may carry
traffic meanwhile.

===============  ====  ====  ====  ========  ===  =================  ================================
Port             Pin   Bank  Pair  Standard  Dir  Termination        Use
===============  ====  ====  ====  ========  ===  =================  ================================
mac_a_clk        K4    7     L4    LVDS      in   100 ohm on chip    MAC A clock, PCLKT7_1
mac_a_data[0]    N6    7     N5    LVDS      in   100 ohm on chip    port 0 lane 0
mac_a_data[1]    K5    7     J4    LVDS      in   100 ohm on chip    port 0 lane 1
mac_a_data[2]    M6    7     M4    LVDS      in   100 ohm on chip    port 1 lane 0
mac_a_data[3]    J6    7     K6    LVDS      in   100 ohm on chip    port 1 lane 1
mac_a_data[4]    H4    7     L5    LVDS      in   100 ohm on chip    port 2 lane 0
mac_a_data[5]    F5    7     F4    LVDS      in   100 ohm on chip    port 2 lane 1
mac_a_data[6]    F2    7     F1    LVDS      in   100 ohm on chip    port 3 lane 0
mac_a_data[7]    E4    7     F3    LVDS      in   100 ohm on chip    port 3 lane 1
mac_b_clk        H3    6     J3    LVDS      in   100 ohm on chip    MAC B clock, PCLKT6_1
mac_b_data[0]    H2    6     H1    LVDS      in   100 ohm on chip    port 4 lane 0
mac_b_data[1]    K2    6     J1    LVDS      in   100 ohm on chip    port 4 lane 1
mac_b_data[2]    K3    6     L3    LVDS      in   100 ohm on chip    port 5 lane 0
mac_b_data[3]    L2    6     M1    LVDS      in   100 ohm on chip    port 5 lane 1
mac_b_data[4]    K1    6     L1    LVDS      in   100 ohm on chip    port 6 lane 0
mac_b_data[5]    N1    6     N2    LVDS      in   100 ohm on chip    port 6 lane 1
mac_b_data[6]    N3    6     M3    LVDS      in   100 ohm on chip    port 7 lane 0
mac_b_data[7]    P4    6     P5    LVDS      in   100 ohm on chip    port 7 lane 1
===============  ====  ====  ====  ========  ===  =================  ================================

The termination is the on-chip differential resistor (``DIFFRESISTOR=100``).
MAC B's clock reaches its edge clock through the left ECLKBRIDGECS, one buffer
more than MAC A's. Its data pairs therefore take 18 taps more than MAC A's, so
that both devices sample the middle of the bit and the two budgets differ only
by what is left of the bridge delay.

Switch links
~~~~~~~~~~~~

Each link sends one 32-bit word per 125 MHz tx_clk cycle over eight pairs at
500 Mb/s. Pair ``k`` sends bits ``4k+3`` down to ``4k`` of the word, bit
``4k+3`` first. The forwarded clock runs at 250 MHz, produced by an ODDRX2F of
its own with the pattern 1, 0, 1, 0, and a DELAYG of 40 taps (about 1 ns, half
a bit, an assumed figure) moves each edge from the bit boundary to the middle
of a bit. The words themselves are defined in the specification, section
Switch link.

All transmit pairs are true LVDS outputs on A/B pairs. Bank 2 holds eight such
pairs, so ``sw1_data[7]`` sits in bank 3, next to the bank boundary. One
bridged edge clock and one clock divider serve both banks, and the edge-clock
skew between banks 2 and 3 goes into the link 1 budget. The outputs carry no
termination, so the switch must terminate each pair.

===============  ====  ====  ====  ========  ===  ===========  ==========================
Port             Pin   Bank  Pair  Standard  Dir  Termination  Use
===============  ====  ====  ====  ========  ===  ===========  ==========================
sw0_clk          R23   3     T22   LVDS      out  at switch    link 0 clock
sw0_data[0]      K25   3     J26   LVDS      out  at switch    link 0 bits 3 to 0
sw0_data[1]      L25   3     M26   LVDS      out  at switch    link 0 bits 7 to 4
sw0_data[2]      N26   3     N25   LVDS      out  at switch    link 0 bits 11 to 8
sw0_data[3]      P23   3     P22   LVDS      out  at switch    link 0 bits 15 to 12
sw0_data[4]      V23   3     U22   LVDS      out  at switch    link 0 bits 19 to 16
sw0_data[5]      W23   3     V21   LVDS      out  at switch    link 0 bits 23 to 20
sw0_data[6]      T24   3     U24   LVDS      out  at switch    link 0 bits 27 to 24
sw0_data[7]      P25   3     P26   LVDS      out  at switch    link 0 bits 31 to 28
sw1_clk          F25   2     F26   LVDS      out  at switch    link 1 clock
sw1_data[0]      C25   2     C26   LVDS      out  at switch    link 1 bits 3 to 0
sw1_data[1]      D23   2     D24   LVDS      out  at switch    link 1 bits 7 to 4
sw1_data[2]      D25   2     E26   LVDS      out  at switch    link 1 bits 11 to 8
sw1_data[3]      F22   2     F23   LVDS      out  at switch    link 1 bits 15 to 12
sw1_data[4]      J21   2     K21   LVDS      out  at switch    link 1 bits 19 to 16
sw1_data[5]      K22   2     J23   LVDS      out  at switch    link 1 bits 23 to 20
sw1_data[6]      K23   2     L23   LVDS      out  at switch    link 1 bits 27 to 24
sw1_data[7]      H24   3     J24   LVDS      out  at switch    link 1 bits 31 to 28
===============  ====  ====  ====  ========  ===  ===========  ==========================

Board control
~~~~~~~~~~~~~

These pins are single-ended LVCMOS33, so the Pair column is empty. Outputs
drive 8 mA.

=============  ====  ====  ========  ===  ============  ===============================================
Port           Pin   Bank  Standard  Dir  Pull          Use
=============  ====  ====  ========  ===  ============  ===============================================
ref_clk        D13   1     LVCMOS33  in   default       25 MHz oscillator (assumed figure), PCLKT1_0
reset_n        B4    0     LVCMOS33  in   up            board reset, active low, asynchronous
spi_sclk       D5    0     LVCMOS33  in   default       SPI clock, mode 0
spi_cs_n       C5    0     LVCMOS33  in   up            SPI chip select, active low
spi_mosi       E6    0     LVCMOS33  in   default       SPI data in
spi_miso       D6    0     LVCMOS33  out  none          SPI data out, always driven
sw_pause[0]    B16   1     LVCMOS33  in   down          pause of link 0, active high, asynchronous
sw_pause[1]    C16   1     LVCMOS33  in   down          pause of link 1, active high, asynchronous
irq_n          A16   1     LVCMOS33  out  none          interrupt, active low, driven both ways
status[0]      B17   1     LVCMOS33  out  none          both PLLs locked and datapath initialized
status[1]      C17   1     LVCMOS33  out  none          every port of MAC A in SYNC
status[2]      D17   1     LVCMOS33  out  none          every port of MAC B in SYNC
status[3]      E17   1     LVCMOS33  out  none          both switch links trained
=============  ====  ====  ========  ===  ============  ===============================================

Every input on this list is asynchronous to the design and passes a two-flop
synchronizer in core_clk (pause also in tx_clk). The status pins, ``irq_n``
and ``spi_miso`` change on core_clk and are low while ``reset_n`` is low,
except ``irq_n``, which is then high. ``spi_miso`` is low because the register
bus holds its output register at zero.

SPI register bus
----------------

The register bus is an SPI slave in mode 0 (SCLK idles low, MOSI is sampled on
the rising edge, MISO changes after the falling edge). All fields go most
significant bit first. A frame starts when ``spi_cs_n`` falls and ends when it
rises. Only the board reset resets the register bus.

Frames
~~~~~~

==========  ==================================================================
Frame       Bits on MOSI, then MISO
==========  ==================================================================
Write       command 0x02 (8 bits), address (16 bits), then one or more data
            words of 32 bits. The address increments after each word,
            and a partial word at the end of the frame is ignored.
Read        command 0x03 (8 bits), address (16 bits), 8 turnaround bits (any
            value), then 40 bits on MISO: a status byte and the data word.
Other       any other command byte makes the slave ignore the rest of the
            frame.
==========  ==================================================================

A read frame reads one word. MISO is zero outside the 40 output bits. A write
word becomes one access when its last bit is sampled. A write frame has no
status, so a failed write is reported in ACCESS_STATUS and the interrupt
status instead.

=======  =========  ============================================================
Status   Name       Meaning
=======  =========  ============================================================
0x01     VALID      the access completed, read data valid
0x02     REFUSED    the target unit is in reset or initializing, nothing done
0x04     TIMEOUT    the unit did not answer within 64 core cycles, or the read
                    was still running when the status byte was due
=======  =========  ============================================================

An address that no unit decodes reads 0 with status VALID, and a write to it is
ignored. Unit accesses are refused while the datapath is not initialized
(STATUS.init_done low) or RESET_CTRL.core is set. Global registers at 0x0000
to 0x00FF (except RESERVE) and the receive eye maps at 0x0200 to 0x02FF are
answered by the register bus itself and are never refused. A unit that timed out is not asked again. Every later access
that targets it returns TIMEOUT at once, until its late answer arrives or the
datapath is reset. The late answer itself is dropped.

Timing
~~~~~~

The SPI pins are sampled in core_clk (10 ns) through two-flop synchronizers,
and the edges are detected one flop later. We derive the clock limits from
that.

* Writes. Each SCLK level must be sampled at least once for sure, so SCLK high
  and low must each last at least 20 ns. That allows 25 MHz, and we state
  20 MHz. ``spi_cs_n`` must fall at least 20 ns before the first rising edge
  and rise at least 20 ns after the last one.
* Reads. MISO changes up to 30 ns after a falling edge of SCLK reaches its
  synchronizer (synchronizer, edge detect, shift register). On grade 7 the
  input buffer and route add 4.2 ns, and the MISO register, route and buffer
  6.4 ns, in the routed run of the committed seed of release 1.1 (section
  I/O timing budgets). With 1 ns of board trace each way and 5 ns of master
  setup time (both assumed figures) that is 47.6 ns, which must fit in half a
  period. Reads therefore run at 10.5 MHz at most, and we state 10 MHz, which
  leaves 2.4 ns on grade 7 and 3.7 ns on grade 8 in that run. The routes change
  from run to run, so the margin is taken again from each release run. The
  10 MHz limit of reads holds from the last address bit to the end of the
  frame, and the command and address bits may run at up to 20 MHz.
* The access of a read starts after the last address bit and must end before
  the falling edge that ends the turnaround, 8.5 SCLK periods later. At
  10 MHz that is 85 core cycles, against at most 67 for an access that runs
  into the 64-cycle time-out.
* A write word is 32 SCLK periods, at least 160 core cycles at 20 MHz. A word
  whose access request arrives while the previous access is still running is
  lost without status, which cannot happen within these limits.

Register map
------------

Addresses count 32-bit words. Access types are RO (read only), RW, W1C (write
one to clear) and WO (write only, reads 0).

==================  ==============================  =========================
Address             Contents                        Unit
==================  ==============================  =========================
0x0000 to 0x00FF    global registers                register bus
0x0013              RESERVE                         admission
0x0016              EXPRESS_HEADROOM                admission
0x0100 to 0x017F    global counters                 statistics
0x01F0              COUNTER_CLEAR                   statistics
0x0200 to 0x02FF    receive eye maps                register bus
0x1000 to 0x17FF    context table                   classifier
0x1800 to 0x19FF    T-CONT table                    egress and admission
0x1A00 to 0x1A3F    WRED profiles                   admission
0x1C00 to 0x1DFF    maximum frame length table      classifier
0x2000 to 0x23FF    T-CONT oversize counters        statistics
0x4000 to 0x7FFF    context counters                statistics
==================  ==============================  =========================

The global registers take their reset values from the board reset, except
IRQ_STATUS bit 6 (see Interrupts) and RX_TAP. Every table, profile and counter
below is a memory that keeps its contents across every reset, the board reset
included, and so does RX_TAP. Each reads zero after the device is configured,
until written (RESERVE reads 64). In a four-state simulation the
admission profiles read as unknown until written.

Global registers
~~~~~~~~~~~~~~~~

=======  ================  =======  ======  ==========  ========================================================
Address  Name              Bits     Access  Reset       Contents
=======  ================  =======  ======  ==========  ========================================================
0x0000   ID                31:0     RO      0x4F4C5431
0x0001   VERSION           31:0     RO      0x00010600
0x0002   RESET_CTRL        0        RW      0           rx_a: hold receive device A in reset
\        \                 1        RW      0           rx_b: hold receive device B in reset
\        \                 2        RW      0           tx0: hold link 0 in reset
\        \                 3        RW      0           tx1: hold link 1 in reset
\        \                 4        RW      0           core: hold core and admission in reset
0x0003   RESET_PULSE       4:0      RW      0           domain mask, bit order as RESET_CTRL
\        \                 31:16    RW      0           pulse length in core cycles (0 gives 1)
0x0004   STATUS            0        RO      0           PLL_T locked
\        \                 1        RO      0           PLL_A locked
\        \                 2        RO      0           init_done: datapath initialized and running
\        \                 10:3     RO      0           port_sync: bit 3 + p set while port p is in SYNC
\        \                 11       RO      0           MAC A clock running
\        \                 12       RO      0           MAC B clock running
\        \                 13       RO      0           link 0 trained
\        \                 14       RO      0           link 1 trained
\        \                 16:15    RO      0           pause pins of link 0 and link 1
0x0005   IRQ_STATUS        15:0     W1C     0           interrupt events, below
0x0006   IRQ_MASK          15:0     RW      0           a set bit lets the event drive ``irq_n``
0x0007   ACCESS_STATUS     0        W1C     0           a write was refused
\        \                 1        W1C     0           a write timed out
\        \                 2        W1C     0           a read was refused
\        \                 3        W1C     0           a read timed out
\        \                 31:16    RO      0           address of the last failed access
0x0010   ALIGN_DWELL       15:0     RW      16384       receive cycles per alignment candidate
0x0011   AGE_TICK          31:0     RW      100000      core cycles per ageing tick
0x0012   AGE_LIMIT         6:0      RW      20          ageing limit in ticks, a write of 0 stores 1
0x0013   RESERVE           11:0     RW      64          cells that normal first fragments leave free
0x0014   FREE_CELLS        11:0     RO      live        cells in the free list (3,072 when the buffer is empty)
0x0015   ECC_INJECT        0        WO      0           flip one bit of the next buffer write
\        \                 1        WO      0           flip two bits of the next buffer write
0x0016   EXPRESS_HEADROOM  11:0     RW      0           cells that normal later fragments leave free
0x0020   RX_TAP[n]         6:0      RW      0           tap of data pair n (0 to 127) at 0x0020 + n
\        \                 7        RW      0           use: the pair sits at the tap, else at its preset
0x0030   RX_SWEEP_A        7:0      RW      0           pairs of MAC A to sweep, a non-zero write starts
\        \                 31:16    RW      0           dwell in receive cycles per tap (0 counts as 1)
0x0031   RX_SWEEP_B        31:0     RW      0           the same for MAC B
0x0032   RX_SWEEP_STATUS   0        RO      0           MAC A sweep running
\        \                 1        RO      0           MAC A sweep done, its map is valid
\        \                 2        RO      0           MAC A sweep aborted
\        \                 6:4      RO      0           the same for MAC B
=======  ================  =======  ======  ==========  ========================================================

Bits not listed read 0 and ignore writes. A RESET_PULSE write starts a pulse of
the given length on the masked domains, and a write during a pulse restarts it
with the new mask and length. The pulse and the RESET_CTRL levels are ORed. A
read of RESET_PULSE returns the last value written. What each reset does is
given in the specification, section Resets.

VERSION reads 0x00010600 from release 1.6 on, whose free list gives one cell
per cycle and grants a port only with a cell for it. Release 1.5 read
0x00010500, in which a frame that finds its link idle is not passed by a
frame that ended after it. Release 1.4 read
0x00010400, which keeps the sweep visits and the write-state reads from
holding back the fragments of small-fragment bursts and clears a pending
ECC_INJECT flip at a reset. Release 1.3, the first
with the express class, read 0x00010300. Release 1.2, the first with the receive delay training, read
0x00010200. Release 1.1, the first with the maximum frame length
table and the T-CONT oversize counters, read 0x00010100, and release 1.0
0x00010000.

RESERVE and EXPRESS_HEADROOM are the only global registers held outside the
register bus. They sit in admission, so an access to them can be refused, and
they take their values (64 and 0) at configuration only. A board reset keeps
them. A normal later fragment commits only while it leaves EXPRESS_HEADROOM
cells free, and an express first fragment skips the reserve (specification,
section Admission algorithm). To keep buffer for every express frame, set the
headroom as the specification's section Express headroom derives it and
RESERVE to at least the headroom.

ECC_INJECT flips data bit 0 (bit 0 set, one error per half) or data bits 1:0
(bit 1 set, two errors per half) of both 64-bit halves of the next word
written to the buffer. The reader then corrects the word or ends the frame as
bad. A board reset or a core reset drops a flip that no write has
taken yet.

ALIGN_DWELL must cover two headers of the longest fragment, so that the right
candidate reaches SYNC within its dwell. With fragments of up to 4,095 payload
bytes that is at least 8,200 cycles. A value of 0 counts as 1.

The STATUS bits come through two-flop synchronizers, except init_done and the
MAC clock bits, which are core_clk levels. A MAC clock counts as running after
16 activity edges with no gap of 64 core cycles. STATUS.init_done falls when a
core reset starts and rises when core, cell manager and admission have all
finished their initialization sweeps.

Interrupts
~~~~~~~~~~

An event sets its IRQ_STATUS bit, and ``irq_n`` is low while any bit is set in
both IRQ_STATUS and IRQ_MASK. It follows a change of either one cycle later.

=====  =========================================================================
Bit    Event
=====  =========================================================================
0      an access was refused or timed out (see ACCESS_STATUS)
1      MAC A clock lost (STATUS bit 11 fell)
2      MAC B clock lost (STATUS bit 12 fell)
3      a port left SYNC
4      link 0 lost training (a tx reset of link 0 included)
5      link 1 lost training
6      a PLL lost lock
7      datapath initialized (STATUS.init_done rose)
8      the buffer corrected a single-bit error in a word read
9      the buffer found an uncorrectable word in a read
10     a sweep of MAC A ended, done or aborted
11     a sweep of MAC B ended, done or aborted
15:12  zero
=====  =========================================================================

Bit 6 needs flops of its own. The board reset of the register bus includes
both PLL lock signals, so a loss of lock resets every global register, and
bit 6 is therefore held in flops that no reset reaches and that start at zero
in the configuration image. It behaves as follows.

* It is armed once both locks have been high for three core cycles after
  configuration, so the first lock does not set it.
* After that, any fall of either lock, however short, sets it. It is set at
  the second core_clk edge after the fall, or at the latest at the second
  edge after the lock returns, so core_clk need not run while the PLL is
  unlocked.
* It is cleared only by writing 1 to it. Neither the board reset from
  ``reset_n`` nor the reset that the loss itself causes clears it, and a fall
  in the cycle of the clear keeps it set.

The rest of the loss looks like a board reset. Every other global register
returns to its reset value, IRQ_MASK included, so ``irq_n`` follows bit 6
only after the CPU sets mask bit 6 again. For example, when PLL_A loses lock
and locks again, IRQ_STATUS reads 0x00C0 once the datapath has restarted
(bit 6, and bit 7 for the restart). Lock chatter during the first
acquisition after configuration, after the locks were high for three cycles,
would also set the bit.

Receive delay training
~~~~~~~~~~~~~~~~~~~~~~

Each MAC data pair has a tap register. Pair ``n`` of RX_TAP is ``mac_a_data[n]``
for n = 0 to 7 and ``mac_b_data[n - 8]`` for n = 8 to 15. A value with ``use``
clear, zero among them, keeps the pair at its preset, so a card whose software
never writes RX_TAP receives as release 1.1. A write that changes a pair's
value holds the pair's port for at most one fragment and 3.9 us while the
pair moves, and the port's partial frames are aborted with reason RESYNC. The
register reads back what was written, also while the move is pending. The
specification, section Receive delay training, gives the move, the hold and
the outcome of every meeting of writes, sweeps and resets.

A write of RX_SWEEP_A or RX_SWEEP_B with a non-zero pair mask starts a sweep
of those pairs of the device. While a sweep runs there, every write of the
device's RX_SWEEP register is ignored, and a write with a zero mask only
stores its fields. Bit ``k`` of the mask is pair ``2p + lane`` of the
device, so mask 0x03 sweeps both lanes of the device's first port. A sweep
holds every port that owns a swept pair, so the MAC must send idle frames on
those ports (see MAC A and MAC B receive). RX_SWEEP_STATUS shows ``running``
from the write, and then ``done`` or ``aborted``; both clear at the next
sweep start of the device and at a board reset. A sweep ends with
``aborted`` when its device goes down (clock loss, receive reset, core reset)
or is down at the start, and IRQ_STATUS bit 10 or 11 is set when a sweep
ends either way.

Word ``0x0200 + 128 x d + t`` holds the map of device ``d`` (0 for MAC A, 1
for MAC B) at tap ``t``. Bit ``k`` is set when pair ``k`` of the device was
clean at that tap in the last sweep, and bits 31:8 read 0. A pair outside the
sweep reads 0. The words of a device read 0 unless its ``done`` bit is set.
Reading the whole map of one device takes 128 read frames, about 1 ms at
10 MHz.

Context table
~~~~~~~~~~~~~

Word ``0x1000 + ctx`` configures context ``ctx = {PON port[2:0], Port-ID[7:0]}``.

=======  ============  ======  =====================================================
Bits     Field         Access  Meaning
=======  ============  ======  =====================================================
17       valid         RW      the context is mapped
16:13    port_id_hi    RW      Port-ID bits 11:8, which a fragment must match
12:7     tcont         RW      T-CONT within the PON port
6:5      color         RW      0 green, 1 yellow, 2 red, 3 treated as red
4:0      zero          RO      read 0
31:18    zero          RO      read 0
=======  ============  ======  =====================================================

A fragment of PON port ``p`` with Port-ID ``id`` belongs to context
``{p, id[7:0]}`` when that entry is valid and its port_id_hi equals
``id[11:8]``. Any other fragment is counted as an unknown GEM port and changes
no context. A write that changes valid or port_id_hi flushes the context
(specification, section Remap). A change of tcont or color takes effect at the
next first fragment. The classifier answers an access once it has passed its
pipeline, about eight core cycles after the request.

T-CONT table
~~~~~~~~~~~~

Word ``0x1800 + t`` configures T-CONT ``t = {PON port[2:0], T-CONT[5:0]}`` and
its frame queue. A write goes to the copy in admission and the copy in egress
in the same cycle, and completes when both have answered. A read is answered
by egress alone. It waits in egress only for activations, which take the
table port first, and then goes ahead of the links' quantum reads, which ask
again. In the register read cases of the egress link-fill testbench, a read every
97 core cycles while both links are busy, the longest answer came 3 cycles
after the request against the bound of 8 that the cases check. Behind the
quantum reads, which the links also ask for in cycles that no load follows,
a read waited up to 60 cycles (``many_65_q1``) against the 64 cycles of the
bus time-out.

=======  ============  ======  ==================================================================
Bits     Field         Access  Meaning
=======  ============  ======  ==================================================================
11:0     limit         RW      hard limit of the T-CONT in cells (admission)
14:12    profile       RW      WRED profile (admission)
15       link          RW      switch link of the queue (egress)
27:16    quantum       RW      DRR quantum in units of 64 bytes, 0 counts as 1 (egress)
28       express       RW      express class: served ahead of DRR, skips the reserve and the headroom (egress and admission)
31:29    spare         RW      stored in egress and read back, no function
=======  ============  ======  ==================================================================

A limit of 0, the value after configuration, drops every frame of the T-CONT
with reason TCONT_LIMIT. The link bit is read when the queue becomes active,
so a queue moved to the other link stays where it is until it next runs empty.
The quantum is read at each visit of the queue by the scheduler. A round in
which the queue's head is known not to fit passes the queue over with the
quantum of its last visit, so a new quantum takes effect at the queue's next
visit, up to 143 rounds after the write (a 9,216-byte head at quantum 1).

The express bit is read by admission at every event of the T-CONT and by
egress at each activation, at each visit of a DRR queue and at each turn of
an express queue. A queue whose class changes moves to the list of its new
class at its next visit or turn, with a deficit of zero, and stays on its
link. An express queue takes no quantum, so its quantum field is kept but
unused while the bit is set. With the bit zero in every word the device
behaves exactly as release 1.2.

Maximum frame length table
~~~~~~~~~~~~~~~~~~~~~~~~~~

Word ``0x1C00 + t`` holds the maximum frame length of T-CONT
``t = {PON port[2:0], T-CONT[5:0]}``, the same numbering as the T-CONT table.

=======  ============  ======  ==================================================================
Bits     Field         Access  Meaning
=======  ============  ======  ==================================================================
13:0     max_bytes     RW      maximum frame length in bytes (classifier)
31:14    zero          RO      read 0, writes ignored
=======  ============  ======  ==================================================================

The classifier checks every frame against the effective maximum M of the
T-CONT that the frame latched at its first fragment:

===================  ==========================================
max_bytes            M
===================  ==========================================
0                    9,216 (the value after configuration)
1 to 63              64
64 to 9,216          max_bytes
9,217 to 16,383      9,216
===================  ==========================================

A frame of exactly M bytes passes, and one byte more aborts it with reason
OVERSIZE (specification, section States). A device whose table is never
written forwards and drops exactly the frames of release 1.0, with the same
admission decisions, and differs only in that the oversize counters below
count the frames over 9,216 bytes.

The table is a memory like the context table. An access is answered by the
classifier on the core's register port, one at a time, and is refused only
where every unit access is (STATUS.init_done low or RESET_CTRL.core set). The
classifier answers a read or write about eight core cycles after the request,
like a context table access. How a write meets the frames in progress is given
in Meeting requests.

WRED profiles
~~~~~~~~~~~~~

Profile ``p`` (0 to 7) occupies words ``0x1A00 + 8p + i``.

===  =============================  ======  =======================================
i    Bits                           Access  Contents
===  =============================  ======  =======================================
0    27:16 max, 11:0 min            RW      green, in cells
1    27:16 max, 11:0 min            RW      yellow, in cells
2    27:16 max, 11:0 min            RW      red, in cells
3    3:0 W                          RW      averaging weight, 0 to 15
4    17:0 S                         RW      green slope, (max - min) / max_p
5    17:0 S                         RW      yellow slope
6    17:0 S                         RW      red slope
7    none                           RO      reads 0, writes ignored
===  =============================  ======  =======================================

Other bits read 0. How the fields are used is given bit for bit in the
specification, section Admission algorithm. For example, a green maximum drop
probability of 1/8 between 256 and 512 cells is min 256, max 512 and
S = 256 x 8 = 2,048.

Statistics
~~~~~~~~~~

Counters are 36 bits wide and wrap. Each one occupies two words: the low word
(bits 31:0) at an even address and the high word (bits 35:32 in bits 3:0) at
the next odd address. A read or clear of a low word latches bits 35:32 of that
counter, and a read of any high word returns the bits latched last, so reading
the low word and then the high word gives one consistent 36-bit value. A write of any
value to a low word clears that counter. Writes to high words are ignored.

Context counters sit at ``0x4000 + 8 x ctx + 2 x f`` (low word):

===  =================  =======================================================
f    Counter            Counted at
===  =================  =======================================================
0    frames committed   commit of a whole frame to its queue
1    bytes committed    commit, frame length in bytes
2    frames dropped     every drop or abort, whatever the reason and unit
3    fragments          every fragment discarded because its frame was
     discarded          dropped earlier or its context was discarding
===  =================  =======================================================

Global counters sit at ``0x0100 + 2 x i`` (low word):

=========  =====================================================================
Index i    Counter
=========  =====================================================================
0 to 47    frames dropped with color ``c`` and reason ``r``, i = 16c + r. Color
           3 counts as red (2). Reasons are listed in the specification,
           section Reasons.
48, 49     frames forwarded good on link 0 and link 1
50, 51     frames forwarded marked bad (ECC_BAD) on link 0 and link 1
52, 53     express frames forwarded on link 0 and link 1, good or bad, also
           counted in 48 to 51
54, 55     unused, read 0
56 to 63   fragments with an unknown GEM port on PON port i - 56
=========  =====================================================================

Egress puts the link number in bit 0 of the color field of every FORWARD
event and sets bit 1 for an express frame. Statistics takes the link from bit
0 and counts a set bit 1 in counter 52 + link as well.

T-CONT oversize counters sit at ``0x2000 + 2 x t`` (low word) and
``0x2001 + 2 x t`` (bits 35:32), one per T-CONT ``t = {PON port[2:0],
T-CONT[5:0]}``. Counter t counts every frame dropped with reason OVERSIZE whose
first fragment latched T-CONT t, so each OVERSIZE drop is counted three times:
in frames dropped of its context, in global counter i = 16c + 11 and in the
oversize counter of its T-CONT. A frame that another cause dropped or aborted
first is never counted there (specification, section Aborts and what they
free). A frame whose context moved to another T-CONT while it was in progress
is counted under the T-CONT it latched. The oversize counters read, latch and
clear like every other counter, and a low word is answered as late as the
other counter low words.

A frame whose fragment found its port's payload FIFO full in the middle of
the fragment never reaches a switch link. It is counted once in frames
dropped of its context and in global counter i = 16c + 15 (reason OVERRUN),
and each of its later fragments up to its end fragment in fragments
discarded. Other partial frames of the same port are dropped with RESYNC,
because the port also returns to HUNT.

COUNTER_CLEAR at 0x01F0: a write with bit 0 set clears every context counter,
with bit 1 set every global counter and every T-CONT oversize counter, by a
sweep that visits one word per free slot and at least one in eight. A read returns bit 0 and bit 1 set while the
sweep of that group is running. A new clear command restarts the sweep at the
first word, and a core reset abandons it. The global group is one sweep over
the 64 global counters and the 512 oversize counters. Other addresses from
0x0180 to 0x01FF read 0. The counters keep their contents across a core reset, but up to
four events in flight at the reset are lost.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset or
initializing.

==================  ===========================================================
Port                While its logic is in reset or initializing
==================  ===========================================================
MAC A, MAC B        The device's receivers are held in reset and its FIFOs
                    take no record. The pins are ignored until the clock
                    monitor releases the device, and the ports then hunt for
                    alignment again.
Switch links        A link in tx reset sends TRAIN words, and for 1,024 words
                    after release. Frames reach the pins only once it is
                    trained.
sw_pause            Has no effect while the link is untrained, because no
                    frame is started then.
SPI, unit access    Refused (status 0x02) while STATUS.init_done is low or
                    RESET_CTRL.core is set. A receive or tx reset alone
                    refuses nothing.
SPI, global         Always answered, except during the board reset.
==================  ===========================================================

Meeting requests
----------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the RTL settles no order, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Context table write during a lookup of the same entry
     - The classifier takes one operation per cycle (a header record, a
       register access or a sweep visit) and forwards the state written by
       the operation ahead. A fragment selected before the write sees the old
       word and a fragment selected after it sees the new one. A frame keeps
       the T-CONT and color of its first fragment.
   * - Context table write of the T-CONT during a frame
     - The frame keeps the T-CONT latched at its first fragment to its end,
       for its queue and for its maximum frame length, and is counted under
       that T-CONT if it is oversize. The next first fragment takes the new
       T-CONT.
   * - Maximum frame length write during a frame of the same T-CONT
     - The new value applies from the next fragment whose table read comes
       after the write has reached the classifier, for frames in progress as
       well. A frame that the lowered maximum leaves too long aborts at its
       next fragment with OVERSIZE, and a raised maximum lets the next
       fragment pass. Frames already committed are not touched. Which
       fragment is the first to see the new value is free within the window
       given below.
   * - OVERSIZE abort of a fragment whose payload is cut, or that is queued
       at a device flush
     - The write engine counts the frame once, with reason OVERRUN for the
       cut and CLOCK_LOSS for the flush, and never with OVERSIZE.
   * - Context remap during a partial frame
     - The partial frame is aborted with reason REMAP, its cells are freed,
       and the context discards fragments up to the next end fragment, also
       when it was idle. Frames already committed keep the Port-ID latched in
       their descriptor.
   * - T-CONT table write during an activation of the same queue (egress)
     - The activation sees the new word, and the queue joins the list of the
       new class.
   * - Write of the express bit during a visit or a turn of the same queue
       (egress)
     - A DRR visit takes the class from the table read of its quantum. An
       express turn takes it from a copy of the express bits that is written
       in the same cycle as the table, as the bit stood two cycles before the
       turn's pop answer. A write seen by that read moves the queue to the
       other list at once, and otherwise at its next visit or turn, so which
       visit is the first to see the write is free within one visit of the
       queue. A queue that is passed over sees it at its next visit, as for
       the quantum, and a queue alone on its link reads no word between its
       rounds, so it keeps its class until another queue joins the link or it
       runs empty. A frame taken before the move leaves in the class it was
       taken in, and is counted there.
   * - Write of the express bit while the T-CONT has frames in progress
     - Admission and egress each apply the class of their own copy when they
       read it, so a frame can be admitted as normal and leave as express, or
       the other way round. Each frame still gets exactly one decision per
       event and leaves once.
   * - EXPRESS_HEADROOM or RESERVE write during events (admission)
     - As for a T-CONT table write: every event taken before the write uses
       the old value and every later one the new value.
   * - Express activation during a DRR pending window (egress)
     - The express head request waits for the open request, which is the
       pending queue's pop, and leaves in the cycle after its answer. The
       take follows in the cycle after the head answer, about 6 cycles
       later. The pending queue is written back with its answer as usual,
       and DRR's passes and read-ahead go on, so neither class stops. DRR
       takes nothing from the activation on until the express side is
       empty again.
   * - Last fragments of two frames of one link that end close together at
       the MAC pins
     - A frame that finds its link idle leaves ahead of every frame of the
       link whose last fragment ends 8 ns or more after its own, whether
       either needed an admission decision and whatever their lengths,
       quanta and classes, while every end fragment reaches the write
       engine within 32 core cycles of its end. With a context table write
       every 1.6 us during a burst of 10-byte fragments on every port, the
       highest SPI write rate, the order holds for ends about 0.5 us or more
       apart, and under congestion of admission (specification, section
       Traffic contract) it is free. Within 8 ns the order is
       free: a record is stamped to 2 ns, and a port's latency from the pins
       depends on its lane alignment by up to 6 ns. Frames that find their
       link busy leave in the order of DRR and the express class.
   * - Express frames queued at a pause (egress)
     - Nothing is taken while the link is paused. The express heads are asked
       for during the pause, and after the release every queued express frame
       leaves before any normal frame that was not already taken: at most
       the frame in the reader and the frame in the reader slot, behind what
       the egress FIFO holds.
   * - Express frames queued at a tx reset or a core reset
     - A tx reset discards the frames in its egress FIFO of both classes (each
       counted as a TX_RESET drop) and keeps every queue, so the queued
       express frames go first once the link is trained. A core reset loses
       every queued frame of both classes, which stay counted as committed
       (specification, section Aborts and what they free). The express
       counters count a frame only when its END word has left.
   * - T-CONT table or profile write during events (admission)
     - Admission takes the write only when no event is between its table
       read and its decision stage and the cycle is not a sweep slot, and
       accepts no event in that cycle. Every
       event taken before the write uses the old value and every later one
       the new value. The CPU cannot tell which event was the first to see
       it. A profile is several words, so events between two profile writes
       see the profile half changed. To change a profile in use, write a
       spare profile and then move the T-CONT to it with one T-CONT write.
       The express bit of a T-CONT word is taken in the same write as its
       limit and profile.
   * - T-CONT write that reaches one copy and not the other
     - The access returns TIMEOUT (write) and sets ACCESS_STATUS bit 1 with
       the address. The copies may then differ. The unit that timed out still
       performs the write when it can, and every access to it returns TIMEOUT
       until its late answer arrives. The CPU must rewrite the word.
   * - Counter read during its update
     - The statistics unit runs register accesses, events and clear-sweep
       steps through one read-modify-write pipeline, one per cycle, with
       forwarding. A read covers exactly the events transferred to the unit
       up to and including the cycle of its request, and is answered 6
       cycles later, or 7 when the second count of an OVERSIZE drop or an
       express frame goes first. Register accesses go first.
   * - Counter clear during its update
     - Ordered as above. An event taken after the clear counts from zero. A
       clear sweep is not atomic: a word not yet reached keeps counting until
       the sweep clears it.
   * - Back-to-back events of one T-CONT or one context (admission)
     - One event per adm_clk cycle, no stall. Each event is decided on the
       state left by every earlier event, exactly as if they were taken one
       at a time.
   * - Event and the average sweep of the same T-CONT (admission)
     - Every 64th adm cycle is a sweep slot and takes no event, so an event
       waiting then enters one cycle later. The sweep is ordered with the
       events like one more event, and an event of the T-CONT taken after it
       is decided on the swept average. The slots and their T-CONTs are given
       in the specification, section Average sweep.
   * - Event and a free of the same T-CONT (admission)
     - An event sees every freed-count update that admission took from its
       FIFO up to the cycle in which the event reads its T-CONT state. A free
       still in flight makes the occupancy look higher and the free cells
       lower, never the other way.
   * - Back-to-back fragments of one context (classifier)
     - Two operations of one port are selected at least three cycles apart,
       and the states written three and four cycles ahead are forwarded, so
       every fragment sees the state left by the one before.
   * - Enqueue, pop and abort free of one queue (cell manager)
     - Enqueue, pop (dequeue of the head frame), free, abort free and head
       requests pass one at a time through the cell manager's
       read-modify-write pipeline, in round robin, with the two writes ahead
       forwarded. When they are offered together the arbiter picks the order,
       and every order leaves a consistent queue and freed count. A pop first
       on the only frame empties the queue (``hd_empty`` 1) and the enqueue
       then raises an activation, which leaves after the pop answer. Enqueue
       first makes ``hd_empty`` 0 and the enqueued frame the new head, named
       in the pop answer. The frees add to the T-CONT's freed count in
       pipeline order, and each freed-count update carries the absolute count
       up to and including its own free. Egress keeps one request per link
       open. The cell manager grants no free of a link while a pop of that
       link waits for its grant, so a free may be sent from the cycle of its
       pop on. Egress still holds each free until its pop is answered.
   * - Interrupt or access failure in the cycle of its write-one-to-clear
     - The bit stays set (IRQ_STATUS and ACCESS_STATUS alike).
   * - RESET_PULSE write during a pulse
     - The pulse restarts with the new mask and length.
   * - ALIGN_DWELL write while a port is hunting
     - The receive side takes the new value once it has seen it unchanged in
       two rx_clk cycles. A candidate that has started keeps its count.
   * - tx reset of a link as a frame's END word is due
     - The frame counts as forwarded only if its END word left on the pins
       before the reset asserted. Otherwise TRAIN has replaced the END and
       the frame counts as a drop with reason TX_RESET. Each frame gives
       exactly one of the two counts.
   * - Pause asserted as a frame is about to start
     - A frame starts only if the pause is not yet seen in tx_clk (two
       synchronizer flops and one register). A frame that has started always
       runs to its end word.
   * - Ageing tick during a sweep lap
     - Ticks that arrive during a lap merge into one, so ages count laps
       started by a tick. Keep AGE_TICK at 25,000 or more, the length of a
       lap inside the traffic contract.

Window of a maximum frame length write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let E be the last rising SCLK edge of the write word, the edge at which the
word becomes an access. A fragment whose header's last bit reaches the
receive pins more than W1 before E is checked against the old value. A
fragment whose header's first bit reaches the pins more than W2 after E is
checked against the new value. In between it can be either, and the pins do
not show which. W2 is negative here, so the window opens W1 before E and
closes before E.

The window follows from two times counted in core cycles at the classifier
(specification, section Decisions, Classifier). A table read up to 5 cycles
after the cycle in which the write's ``cfg_req`` reaches the classifier uses
the old value, and one from 9 cycles after it the new value, because the
write is selected 1 to 4 cycles after ``cfg_req``. A fragment reads the table
5 to 18 cycles after its header record shows at the read side of its header
FIFO, depending on how long the port selection serves other operations first.
The window holds while no record of the port waits ahead of the fragment's in
its header FIFO, its fragment queue and the event FIFO are below their limits,
and no device flush runs. With the times from the pins below, W1 = 181 + 180 - 50 - 50 = 261 ns and
W2 = 70 + 90 - 153 - 50 - 40 = -83 ns, the 40 ns being the five header bytes.

=====================================================  ===============  ============
Path                                                   Core cycles      Time
=====================================================  ===============  ============
E to the first core edge after it                      up to 1, or 2    0 to 20 ns
                                                       when the first
                                                       synchronizer
                                                       flop resolves
                                                       late
That edge to ``cfg_req`` at the classifier (second     5                50 ns
synchronizer flop, edge detect, word register,
access decode, request)
E to ``cfg_req``                                                        50 to 70 ns
``cfg_req`` to the last table read with the old value  5                50 ns
``cfg_req`` to the first table read sure to have the   9                90 ns
new value
Last header bit to the header record at the read                        153 to 181 ns
side of the header FIFO (gearbox, receiver,                             (measured
``async_fifo`` crossing)                                                163, range
                                                                        estimated)
Record to the table read of its fragment               5 to 18          50 to 180 ns
W1, last header bit to E, old value for sure                            261 ns
W2, E to the first header bit, new value for sure                       -83 ns
=====================================================  ===============  ============

The record time was measured with the phases of ``collide_maxlen`` (seed 51,
commit ad68ef9), where the record of a fragment shows at the classifier 162
to 164 ns after the last bit of its header. Its range adds one core cycle for
the phase of the crossing and one receive cycle for the bit offset that the
lane alignment picks. In that run the first fragment to see the new value was
the one whose header started 152 ns before E, and the one whose header started
154 ns before E saw the old value, inside the window of 301 to 83 ns before E
for the header's first bit.

W1 holds while no device flush runs and the port's fragment queue and the
event FIFO stay below their selection limits, and while the fragment's header
finds no earlier record of its port in the header FIFO. A fragment
held behind a backlog is read later, so it may see the new value earlier than
the window says, and never sees the old value later. For example, with a
maximum lowered from 1,518 to 1,000 bytes by a write whose last edge is at
100 us, a fragment whose header ends at 99.7 us is checked against 1,518, one
whose header starts at 99.95 us against 1,000, and one whose header ends at
99.85 us against either.

Cell manager answer times
-------------------------

Egress and the write engine see the cell manager only through its handshakes
and must not count on an answer time. With the cell manager otherwise idle the
answers come exactly as below, counted from the cycle in which a request is
presented (``hd_req``, ``nx_req``) or accepted (valid and ready high) to the
cycle of the answer strobe. Contention with the other requesters, link writes
and refills only delays them.

=================================  ======================================================  ======
Request                            Answer                                                  Cycles
=================================  ======================================================  ======
``enq_valid`` and ``enq_ready``    ``act_valid``, if the queue was empty                   8
``hd_req``, ``hd_pop`` 0 (peek)    ``hd_ack`` with ``hd_cell``, ``hd_desc``, ``hd_last``   5
``hd_req``, ``hd_pop`` 1 (pop)     ``hd_ack`` with ``hd_empty`` or the new head            8
``nx_req``                         ``nx_ack`` with ``nx_next``                             3
``done_valid`` and ``done_ready``  none (the free of a chain)
=================================  ======================================================  ======

A ready (``enq_ready``, ``afree_ready``, ``done_ready``) is low in the cycle
after it accepts a request and returns once the request has moved on, so one
source passes at most one request every two cycles.

I/O timing budgets
------------------

nextpnr times every path inside the device, including the IDDRX2F outputs into
the fabric and the fabric into the ODDRX2F, but it does not time the LVDS pins
against their forwarded clocks, and it counts every path from the clock pin of
its first register, without the delay of the clock network. The budgets below
stand in for that timing, as the case that the pins work on the board. Every
LVDS pair runs at 500 Mb/s, so a bit lasts 2,000 ps and the sampling edge
has 1,000 ps on each side. Every figure is symmetric (the pin windows have equal
setup and hold, and every skew is a ± figure), so each term takes its share on
both sides of the edge and one column gives the margin of both.

Each row names its source:

* *data sheet*: a figure of the ECP5 and ECP5-5G Family Data Sheet, section
  External Switching Characteristics, for 400 MHz on grade 8, as the ECP5 and
  ECP5-5G High-Speed I/O Interface technical note quotes it in its section on
  the timing analysis of generic DDR interfaces. The data sheet itself and its
  grade 7 figures were not at hand, so a grade 7 figure is the grade 8 one
  scaled by the ratio of the Trellis delays of the same primitives, and is
  marked assumed.
* *Trellis timing data*: the cell delays of speed grades 8 and 7 that nextpnr
  uses.
* *routed report*: the routed run named above the tables of each grade. The
  script checks in it the clock path of each device, the DELAYF of every
  receive pin (its preset, and LOADN, MOVE and DIRECTION driven by fabric
  cells, where a DELAYG would leave them on a constant), the DELAYG of every
  forwarded clock and the edge clock of every transmit pair, and reads the
  routes of the board control pins.
* *assumed*: a figure that none of these gives. The row says what the MAC, the
  switch or the board must then hold.

The tables are made by ``flow/io_budget.py`` (``make io-budget``) from the
Trellis data and the routed runs of the committed seed on both grades, and the
target fails on a missing figure, a negative margin, or tables here that differ
from those of the runs it read. The runs are recorded in
``runs/io-budget.md``.

Receive
~~~~~~~

The receivers use the vendor's centered receive interface
(GDDRX2_RX.ECLK.Centered). The clock enters on a PCLK pin and passes ECLKSYNCB
to the bank edge clock, and every data pair passes a DELAYF that loads 11
taps, the vendor's ECLK_CENTERED preset, which matches the data to the clock
insertion delay. The data sheet gives the setup and hold at the pins of that interface.
MAC B's clock also passes the left ECLKBRIDGECS, and its ECLKSYNCB sits at the
bridge and reaches bank 6 over the bridged edge-clock wires. Its data takes the
ECLKBRIDGE_CENTERED preset of 29 taps. The two presets differ by 18 taps in the
centered mode and in the aligned mode alike, which is the vendor's own measure
of the bridge, so MAC B's budget adds only an assumed residual of the bridge
delay. nextpnr turns the presets into these tap counts, and the design sets the
counts as user-defined values.

Without the data delays, as the design stood before, a clock centered at the
pins would sample 11 taps (about 275 ps) late on MAC A and 29 taps (about
725 ps) late on MAC B. On grade 8 that left 25 ps on MAC A and -425 ps on MAC B
on the hold side, and -7 ps and -457 ps on grade 7, so MAC B could not have
been received with a centered clock.

Each device has two receive budgets. The budget at the preset holds for a
pair whose RX_TAP has never been written, as in release 1.1, and it rests on
the MAC's clock placement and the board skew. The trained budget holds for a
pair placed by the centering rule of Marettimo bring-up and programming,
section Receive delay training. The sweep measures the MAC's clock placement,
the board skew and the bridge residual, so they leave the budget. What is
left is half the eye that the other rows predict (1,100 ps on grade 8 and
1,036 ps on grade 7), less the error of finding the eye's centre in the map,
the rounding to a whole tap, and the drift between training and operation of
the delay line added to the preset. The drift is taken at 2.5 ps a tap, and
the taps added are those that the skews of the preset budget can need with
the shortest tap of 20 ps, with the centre error and the rounding on top, 15
on MAC A and 20 on MAC B. With such taps the
same skews can put a MAC A centre 30 ps below tap 0, where the rule places
the pair at tap 0. Every figure of the trained budget is assumed, because no
board has been measured. It does not hold for a pair that the rule reports,
one with an eye narrower than the prediction or one placed without a bit
width measured on its device.

Transmit
~~~~~~~~

Data and forwarded clock leave through ODDRX2F of one bridged edge clock, the
clock with the pattern 1, 0, 1, 0, so at the pins the two are aligned as in the
vendor's aligned transmit interface. A DELAYG of 40 taps on each forwarded
clock then moves its edges to the middle of the bit, 1,000 ps at an assumed
25 ps a tap, and the tolerance of that delay is the largest term. Link 1's
clock sits in bank 2 and ``sw1_data[7]`` in bank 3. Both banks take the one
bridged edge clock and one divider, and the routed report shows every pair on
the edge clock of its own bank, so the pair in bank 3 adds the skew between
the two bank edge clocks (assumed). Every other pair shares the bank edge clock
of its link's clock.

SPI and board pins
~~~~~~~~~~~~~~~~~~

The SPI budgets follow section Timing. A read counts from a falling edge of
SCLK at the pin to MISO at the master, against half a period at 10 MHz. A write
counts from the falling edge at which the master changes MOSI to the core_clk
edge that samples it after the next rising edge, against half a period at
20 MHz.

The status pins, ``irq_n`` and ``spi_miso`` come from core_clk registers, and
the full-chip crossing check bounds each route from register to pin at one
core cycle. Their table adds the register and the output buffer to the routed
figure against that cycle. Each pause pin reaches three synchronizers, in the
register bus, the scheduler (core_clk) and the transmitter (tx_clk), and its
table gives the shortest pulse that all three see against the pulse the switch
must give. After the switch asserts pause, a link may still send for the pause
stop time of 18.50 us (specification, section Pause), so the switch must
absorb 9,250 bytes per link after it asserts the pin.

``reset_n`` and ``ref_clk`` have no budget. ``reset_n`` asserts the board reset
asynchronously through one LUT, and its release is synchronized. ``ref_clk``
must meet the PLL input limits of the data sheet (25 MHz is itself an assumed
figure).

.. Generated by flow/io_budget.py, do not edit by hand.

.. list-table:: Margins (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Interface
     - Grade 8
     - Grade 7
   * - MAC A receive at the preset
     - 300
     - 268
   * - MAC A receive trained
     - 407
     - 375
   * - MAC B receive at the preset
     - 200
     - 168
   * - MAC B receive trained
     - 425
     - 393
   * - Switch link 0
     - 359
     - 335
   * - Switch link 1, pairs in bank 2
     - 359
     - 335
   * - Switch link 1, sw1_data[7]
     - 209
     - 185
   * - SPI read at 10 MHz
     - 3,881
     - 1,527
   * - SPI write at 20 MHz
     - 9,422
     - 8,921
   * - Status, irq_n, MISO outputs
     - 2,385
     - 1,398
   * - Pause inputs
     - 8,592
     - 8,672

Grade 8
~~~~~~~~

Run: grade 8, seed 1, netlist fb9baddde1d1 (first digits of its sha256).

.. list-table:: MAC A receive at the preset, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - IDDRX2F setup and hold at the pins, centered clock
     - -320
     - data sheet at 400 MHz, GDDRX2_RX.ECLK.Centered
   * - IDDRX2F setup and hold at the primitive
     - 284 and 98
     - Trellis timing data, part of the pin figure
   * - Data path delay
     - in the pin figure
     - routed report: pad, delay line and IDDRX2F on the wires of the I/O tile, LVDS input buffer 437 ps (Trellis)
   * - DELAYF tap delay on the data, preset of 11 taps
     - 275 nominal
     - routed report: a DELAYF on every pair, stepped from the fabric and loading 11 taps, the vendor's ECLK_CENTERED preset; 25 ps a tap is assumed
   * - Clock insertion delay
     - in the pin figure
     - routed report: PCLKT7_1 to ECLKSYNCB to the bank edge clock
   * - MAC clock-to-data skew at its pins
     - -200
     - assumed: the MAC places every clock edge 1,000 ± 200 ps after the data transition
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Forwarded clock duty cycle
     - -80
     - assumed: 48 to 52 %, both edges sample
   * - Jitter between clock and data
     - -50
     - assumed: 100 ps peak to peak not common to both
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_a_clk 185.53 MHz against 125 MHz
   * - Margin
     - **300**
     - sum of the rows above

.. list-table:: MAC A receive trained, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half the predicted eye
     - 550
     - assumed, as the rows it comes from: a bit of 2,000 ps less twice the pin window, the duty cycle and the jitter of the preset table leaves 1,100 ps, 44 taps of 25 ps
   * - MAC clock placement, board skew
     - in the tap
     - measured by the sweep: they move the eye by up to 250 ps and the pair is placed at its centre
   * - Centre found from the map
     - -60
     - assumed: 2 taps of at most 30 ps (25 ps ± 20 %): each edge to a tap, a tap beside it passing by chance, a cut run completed from the bit width
   * - Centre rounded to a whole tap
     - -15
     - assumed: 0.5 tap of at most 30 ps
   * - Centre below tap 0, placed at tap 0
     - -30
     - assumed: 250 ps of skew against the preset of 11 taps of 20 ps
   * - Drift of the delay added to the preset, 15 taps
     - -38
     - assumed: 2.5 ps a tap over temperature and supply after training; 250 ps of skew in taps of 20 ps, the centre error and the rounding
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_a_clk 185.53 MHz against 125 MHz
   * - Margin
     - **407**
     - sum of the rows above

.. list-table:: MAC B receive at the preset, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - IDDRX2F setup and hold at the pins, centered clock
     - -320
     - data sheet at 400 MHz, GDDRX2_RX.ECLK.Centered
   * - IDDRX2F setup and hold at the primitive
     - 284 and 98
     - Trellis timing data, part of the pin figure
   * - Data path delay
     - in the pin figure
     - routed report: pad, delay line and IDDRX2F on the wires of the I/O tile, LVDS input buffer 437 ps (Trellis)
   * - DELAYF tap delay on the data, preset of 29 taps
     - 725 nominal
     - routed report: a DELAYF on every pair, stepped from the fabric and loading 29 taps, the vendor's ECLKBRIDGE_CENTERED preset; 25 ps a tap is assumed
   * - Clock insertion delay
     - in the pin figure
     - routed report: PCLKT6_1 to the left ECLKBRIDGECS to ECLKSYNCB to the bank edge clock
   * - ECLKBRIDGECS delay left after the 18 extra taps
     - -100
     - assumed: no published figure of the bridge delay was found
   * - MAC clock-to-data skew at its pins
     - -200
     - assumed: the MAC places every clock edge 1,000 ± 200 ps after the data transition
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Forwarded clock duty cycle
     - -80
     - assumed: 48 to 52 %, both edges sample
   * - Jitter between clock and data
     - -50
     - assumed: 100 ps peak to peak not common to both
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_b_clk 183.49 MHz against 125 MHz
   * - Margin
     - **200**
     - sum of the rows above

.. list-table:: MAC B receive trained, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half the predicted eye
     - 550
     - assumed, as the rows it comes from: a bit of 2,000 ps less twice the pin window, the duty cycle and the jitter of the preset table leaves 1,100 ps, 44 taps of 25 ps
   * - MAC clock placement, board skew, bridge residual
     - in the tap
     - measured by the sweep: they move the eye by up to 350 ps and the pair is placed at its centre
   * - Centre found from the map
     - -60
     - assumed: 2 taps of at most 30 ps (25 ps ± 20 %): each edge to a tap, a tap beside it passing by chance, a cut run completed from the bit width
   * - Centre rounded to a whole tap
     - -15
     - assumed: 0.5 tap of at most 30 ps
   * - Drift of the delay added to the preset, 20 taps
     - -50
     - assumed: 2.5 ps a tap over temperature and supply after training; 350 ps of skew in taps of 20 ps, the centre error and the rounding
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_b_clk 183.49 MHz against 125 MHz
   * - Margin
     - **425**
     - sum of the rows above

.. list-table:: Switch link 0, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - Clock-to-data skew at the pins, aligned outputs
     - -160
     - data sheet at 400 MHz, GDDRX2_TX aligned, tDIA and tDIB
   * - DELAYG tap delay on the clock, 40 taps
     - -200
     - routed report: 40 taps on sw0_clk; assumed 25 ps a tap, 1,000 ps nominal, ± 20 %
   * - Output path, the same cells for clock and data
     - -6
     - Trellis timing data: ODDRX2F ECLK to IOLDO 973 to 977 ps, LVDS output 957 to 959 ps
   * - Clock insertion delay
     - in the pin figure
     - routed report: the clock and these pairs on one bank edge clock
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Jitter across the clock-to-data offset
     - -25
     - assumed: PLL_T jitter over 1 ns
   * - Switch input setup and hold
     - -200
     - assumed: what the switch must hold
   * - Fabric into the ODDRX2F
     - timed
     - routed report: tx_clk 161.11 MHz against 125 MHz
   * - Margin
     - **359**
     - sum of the rows above

.. list-table:: Switch link 1, pairs in bank 2, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - Clock-to-data skew at the pins, aligned outputs
     - -160
     - data sheet at 400 MHz, GDDRX2_TX aligned, tDIA and tDIB
   * - DELAYG tap delay on the clock, 40 taps
     - -200
     - routed report: 40 taps on sw1_clk; assumed 25 ps a tap, 1,000 ps nominal, ± 20 %
   * - Output path, the same cells for clock and data
     - -6
     - Trellis timing data: ODDRX2F ECLK to IOLDO 973 to 977 ps, LVDS output 957 to 959 ps
   * - Clock insertion delay
     - in the pin figure
     - routed report: the clock and these pairs on one bank edge clock
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Jitter across the clock-to-data offset
     - -25
     - assumed: PLL_T jitter over 1 ns
   * - Switch input setup and hold
     - -200
     - assumed: what the switch must hold
   * - Fabric into the ODDRX2F
     - timed
     - routed report: tx_clk 161.11 MHz against 125 MHz
   * - Margin
     - **359**
     - sum of the rows above

.. list-table:: Switch link 1, sw1_data[7] in bank 3, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - Clock-to-data skew at the pins, aligned outputs
     - -160
     - data sheet at 400 MHz, GDDRX2_TX aligned, tDIA and tDIB
   * - DELAYG tap delay on the clock, 40 taps
     - -200
     - routed report: 40 taps on sw1_clk; assumed 25 ps a tap, 1,000 ps nominal, ± 20 %
   * - Output path, the same cells for clock and data
     - -6
     - Trellis timing data: ODDRX2F ECLK to IOLDO 973 to 977 ps, LVDS output 957 to 959 ps
   * - Edge clock skew, bank 2 to bank 3
     - -150
     - assumed; routed report: one bridged edge clock feeds both banks
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Jitter across the clock-to-data offset
     - -25
     - assumed: PLL_T jitter over 1 ns
   * - Switch input setup and hold
     - -200
     - assumed: what the switch must hold
   * - Fabric into the ODDRX2F
     - timed
     - routed report: tx_clk 161.11 MHz against 125 MHz
   * - Margin
     - **209**
     - sum of the rows above

.. list-table:: SPI read, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Read: half SCLK period at 10 MHz
     - 50,000
     - interface, section Timing
   * - SCLK input buffer
     - -970
     - Trellis timing data, LVCMOS33
   * - SCLK route to its synchronizer
     - -2,598
     - routed report
   * - Synchronizer, edge detect and shift register
     - -30,000
     - RTL: three core_clk edges at most
   * - MISO register clock to output
     - -395
     - Trellis timing data
   * - MISO route to its pad
     - -2,963
     - routed report
   * - MISO output buffer, 8 mA
     - -2,193
     - Trellis timing data, LVCMOS33, one figure for every drive and load
   * - Board, SCLK and MISO traces
     - -2,000
     - assumed: 1,000 ps each
   * - Master input setup
     - -5,000
     - assumed
   * - Margin
     - **3,881**
     - sum of the rows above

.. list-table:: SPI write, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Write: half SCLK period at 20 MHz
     - 25,000
     - interface, section Timing
   * - Master MOSI change after the falling edge
     - -5,000
     - assumed
   * - Sampling uncertainty of core_clk
     - -10,000
     - RTL: one core_clk period
   * - MOSI against SCLK, routes and input buffers
     - -78
     - routed report: MOSI 2569 ps, SCLK 2598 ps; Trellis input buffer spread
   * - Board skew, SCLK to MOSI
     - -500
     - assumed
   * - Margin
     - **9,422**
     - sum of the rows above

.. list-table:: Status, interrupt and MISO outputs, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Status, irq_n, MISO: one core_clk period
     - 10,000
     - clock crossing bound: a pin follows its register within a cycle
   * - Register clock to output
     - -395
     - Trellis timing data
   * - Worst route to a pad (status[2])
     - -5,027
     - routed report: status[0] 4,815, status[1] 4,428, status[2] 5,027, status[3] 3,166, irq_n 4,339, spi_miso 2,963
   * - Output buffer, 8 mA
     - -2,193
     - Trellis timing data
   * - Margin
     - **2,385**
     - sum of the rows above

.. list-table:: Pause inputs, grade 8
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Pause: shortest pulse the switch gives
     - 20,000
     - assumed: a pause lasts at least two core_clk periods
   * - Period of the slower sampling clock, core_clk
     - -10,000
     - specification, section Clocks
   * - Route spread to the three synchronizers of a link
     - -1,128
     - routed report: 3,436 to 4,564
   * - Input buffer spread
     - -49
     - Trellis timing data, LVCMOS33
   * - Synchronizer flop setup and hold
     - -231
     - Trellis timing data
   * - Margin
     - **8,592**
     - sum of the rows above

Grade 7
~~~~~~~~

Run: grade 7, seed 1, netlist fb9baddde1d1 (first digits of its sha256).

.. list-table:: MAC A receive at the preset, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - IDDRX2F setup and hold at the pins, centered clock
     - -352
     - assumed: the grade 8 figure scaled by the Trellis IDDRX2F window of grade 7 against grade 8 (1.099)
   * - IDDRX2F setup and hold at the primitive
     - 365 and 55
     - Trellis timing data, part of the pin figure
   * - Data path delay
     - in the pin figure
     - routed report: pad, delay line and IDDRX2F on the wires of the I/O tile, LVDS input buffer 467 ps (Trellis)
   * - DELAYF tap delay on the data, preset of 11 taps
     - 275 nominal
     - routed report: a DELAYF on every pair, stepped from the fabric and loading 11 taps, the vendor's ECLK_CENTERED preset; 25 ps a tap is assumed
   * - Clock insertion delay
     - in the pin figure
     - routed report: PCLKT7_1 to ECLKSYNCB to the bank edge clock
   * - MAC clock-to-data skew at its pins
     - -200
     - assumed: the MAC places every clock edge 1,000 ± 200 ps after the data transition
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Forwarded clock duty cycle
     - -80
     - assumed: 48 to 52 %, both edges sample
   * - Jitter between clock and data
     - -50
     - assumed: 100 ps peak to peak not common to both
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_a_clk 169.55 MHz against 125 MHz
   * - Margin
     - **268**
     - sum of the rows above

.. list-table:: MAC A receive trained, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half the predicted eye
     - 518
     - assumed, as the rows it comes from: a bit of 2,000 ps less twice the pin window, the duty cycle and the jitter of the preset table leaves 1,036 ps, 41 taps of 25 ps
   * - MAC clock placement, board skew
     - in the tap
     - measured by the sweep: they move the eye by up to 250 ps and the pair is placed at its centre
   * - Centre found from the map
     - -60
     - assumed: 2 taps of at most 30 ps (25 ps ± 20 %): each edge to a tap, a tap beside it passing by chance, a cut run completed from the bit width
   * - Centre rounded to a whole tap
     - -15
     - assumed: 0.5 tap of at most 30 ps
   * - Centre below tap 0, placed at tap 0
     - -30
     - assumed: 250 ps of skew against the preset of 11 taps of 20 ps
   * - Drift of the delay added to the preset, 15 taps
     - -38
     - assumed: 2.5 ps a tap over temperature and supply after training; 250 ps of skew in taps of 20 ps, the centre error and the rounding
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_a_clk 169.55 MHz against 125 MHz
   * - Margin
     - **375**
     - sum of the rows above

.. list-table:: MAC B receive at the preset, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - IDDRX2F setup and hold at the pins, centered clock
     - -352
     - assumed: the grade 8 figure scaled by the Trellis IDDRX2F window of grade 7 against grade 8 (1.099)
   * - IDDRX2F setup and hold at the primitive
     - 365 and 55
     - Trellis timing data, part of the pin figure
   * - Data path delay
     - in the pin figure
     - routed report: pad, delay line and IDDRX2F on the wires of the I/O tile, LVDS input buffer 467 ps (Trellis)
   * - DELAYF tap delay on the data, preset of 29 taps
     - 725 nominal
     - routed report: a DELAYF on every pair, stepped from the fabric and loading 29 taps, the vendor's ECLKBRIDGE_CENTERED preset; 25 ps a tap is assumed
   * - Clock insertion delay
     - in the pin figure
     - routed report: PCLKT6_1 to the left ECLKBRIDGECS to ECLKSYNCB to the bank edge clock
   * - ECLKBRIDGECS delay left after the 18 extra taps
     - -100
     - assumed: no published figure of the bridge delay was found
   * - MAC clock-to-data skew at its pins
     - -200
     - assumed: the MAC places every clock edge 1,000 ± 200 ps after the data transition
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Forwarded clock duty cycle
     - -80
     - assumed: 48 to 52 %, both edges sample
   * - Jitter between clock and data
     - -50
     - assumed: 100 ps peak to peak not common to both
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_b_clk 160.03 MHz against 125 MHz
   * - Margin
     - **168**
     - sum of the rows above

.. list-table:: MAC B receive trained, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half the predicted eye
     - 518
     - assumed, as the rows it comes from: a bit of 2,000 ps less twice the pin window, the duty cycle and the jitter of the preset table leaves 1,036 ps, 41 taps of 25 ps
   * - MAC clock placement, board skew, bridge residual
     - in the tap
     - measured by the sweep: they move the eye by up to 350 ps and the pair is placed at its centre
   * - Centre found from the map
     - -60
     - assumed: 2 taps of at most 30 ps (25 ps ± 20 %): each edge to a tap, a tap beside it passing by chance, a cut run completed from the bit width
   * - Centre rounded to a whole tap
     - -15
     - assumed: 0.5 tap of at most 30 ps
   * - Drift of the delay added to the preset, 20 taps
     - -50
     - assumed: 2.5 ps a tap over temperature and supply after training; 350 ps of skew in taps of 20 ps, the centre error and the rounding
   * - IDDRX2F outputs into the fabric
     - timed
     - routed report: rx_b_clk 160.03 MHz against 125 MHz
   * - Margin
     - **393**
     - sum of the rows above

.. list-table:: Switch link 0, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - Clock-to-data skew at the pins, aligned outputs
     - -178
     - assumed: the grade 8 figure scaled by the Trellis ODDRX2F and LVDS output delay of grade 7 against grade 8 (1.113)
   * - DELAYG tap delay on the clock, 40 taps
     - -200
     - routed report: 40 taps on sw0_clk; assumed 25 ps a tap, 1,000 ps nominal, ± 20 %
   * - Output path, the same cells for clock and data
     - -12
     - Trellis timing data: ODDRX2F ECLK to IOLDO 1,131 to 1,141 ps, LVDS output 1,011 to 1,013 ps
   * - Clock insertion delay
     - in the pin figure
     - routed report: the clock and these pairs on one bank edge clock
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Jitter across the clock-to-data offset
     - -25
     - assumed: PLL_T jitter over 1 ns
   * - Switch input setup and hold
     - -200
     - assumed: what the switch must hold
   * - Fabric into the ODDRX2F
     - timed
     - routed report: tx_clk 144.18 MHz against 125 MHz
   * - Margin
     - **335**
     - sum of the rows above

.. list-table:: Switch link 1, pairs in bank 2, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - Clock-to-data skew at the pins, aligned outputs
     - -178
     - assumed: the grade 8 figure scaled by the Trellis ODDRX2F and LVDS output delay of grade 7 against grade 8 (1.113)
   * - DELAYG tap delay on the clock, 40 taps
     - -200
     - routed report: 40 taps on sw1_clk; assumed 25 ps a tap, 1,000 ps nominal, ± 20 %
   * - Output path, the same cells for clock and data
     - -12
     - Trellis timing data: ODDRX2F ECLK to IOLDO 1,131 to 1,141 ps, LVDS output 1,011 to 1,013 ps
   * - Clock insertion delay
     - in the pin figure
     - routed report: the clock and these pairs on one bank edge clock
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Jitter across the clock-to-data offset
     - -25
     - assumed: PLL_T jitter over 1 ns
   * - Switch input setup and hold
     - -200
     - assumed: what the switch must hold
   * - Fabric into the ODDRX2F
     - timed
     - routed report: tx_clk 144.18 MHz against 125 MHz
   * - Margin
     - **335**
     - sum of the rows above

.. list-table:: Switch link 1, sw1_data[7] in bank 3, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Half unit interval (500 Mb/s)
     - 1,000
     - requirements
   * - Clock-to-data skew at the pins, aligned outputs
     - -178
     - assumed: the grade 8 figure scaled by the Trellis ODDRX2F and LVDS output delay of grade 7 against grade 8 (1.113)
   * - DELAYG tap delay on the clock, 40 taps
     - -200
     - routed report: 40 taps on sw1_clk; assumed 25 ps a tap, 1,000 ps nominal, ± 20 %
   * - Output path, the same cells for clock and data
     - -12
     - Trellis timing data: ODDRX2F ECLK to IOLDO 1,131 to 1,141 ps, LVDS output 1,011 to 1,013 ps
   * - Edge clock skew, bank 2 to bank 3
     - -150
     - assumed; routed report: one bridged edge clock feeds both banks
   * - Board skew, clock pair to data pair
     - -50
     - assumed: every pair matched to its clock pair within about 7 mm
   * - Jitter across the clock-to-data offset
     - -25
     - assumed: PLL_T jitter over 1 ns
   * - Switch input setup and hold
     - -200
     - assumed: what the switch must hold
   * - Fabric into the ODDRX2F
     - timed
     - routed report: tx_clk 144.18 MHz against 125 MHz
   * - Margin
     - **185**
     - sum of the rows above

.. list-table:: SPI read, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Read: half SCLK period at 10 MHz
     - 50,000
     - interface, section Timing
   * - SCLK input buffer
     - -1,055
     - Trellis timing data, LVCMOS33
   * - SCLK route to its synchronizer
     - -3,169
     - routed report
   * - Synchronizer, edge detect and shift register
     - -30,000
     - RTL: three core_clk edges at most
   * - MISO register clock to output
     - -460
     - Trellis timing data
   * - MISO route to its pad
     - -4,356
     - routed report
   * - MISO output buffer, 8 mA
     - -2,433
     - Trellis timing data, LVCMOS33, one figure for every drive and load
   * - Board, SCLK and MISO traces
     - -2,000
     - assumed: 1,000 ps each
   * - Master input setup
     - -5,000
     - assumed
   * - Margin
     - **1,527**
     - sum of the rows above

.. list-table:: SPI write, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Write: half SCLK period at 20 MHz
     - 25,000
     - interface, section Timing
   * - Master MOSI change after the falling edge
     - -5,000
     - assumed
   * - Sampling uncertainty of core_clk
     - -10,000
     - RTL: one core_clk period
   * - MOSI against SCLK, routes and input buffers
     - -579
     - routed report: MOSI 2689 ps, SCLK 3169 ps; Trellis input buffer spread
   * - Board skew, SCLK to MOSI
     - -500
     - assumed
   * - Margin
     - **8,921**
     - sum of the rows above

.. list-table:: Status, interrupt and MISO outputs, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Status, irq_n, MISO: one core_clk period
     - 10,000
     - clock crossing bound: a pin follows its register within a cycle
   * - Register clock to output
     - -460
     - Trellis timing data
   * - Worst route to a pad (status[2])
     - -5,709
     - routed report: status[0] 5,118, status[1] 5,087, status[2] 5,709, status[3] 3,049, irq_n 4,621, spi_miso 4,356
   * - Output buffer, 8 mA
     - -2,433
     - Trellis timing data
   * - Margin
     - **1,398**
     - sum of the rows above

.. list-table:: Pause inputs, grade 7
   :header-rows: 1
   :widths: 38 12 50

   * - Term
     - Each side (ps)
     - Source
   * - Pause: shortest pulse the switch gives
     - 20,000
     - assumed: a pause lasts at least two core_clk periods
   * - Period of the slower sampling clock, core_clk
     - -10,000
     - specification, section Clocks
   * - Route spread to the three synchronizers of a link
     - -961
     - routed report: 3,027 to 3,988
   * - Input buffer spread
     - -99
     - Trellis timing data, LVCMOS33
   * - Synchronizer flop setup and hold
     - -268
     - Trellis timing data
   * - Margin
     - **8,672**
     - sum of the rows above

.. End of the generated budget tables.

No margin is negative, but every LVDS margin rests on assumed figures: the
tap delay and its tolerance, what is left of the bridge delay after the 18
taps, the eye of a trained pair and the drift of its tap, the edge-clock skew
between banks 2 and 3, every grade 7 pin figure, and what the MAC, the switch
and the board must hold. Each of them stays an open point of the release until
it is confirmed from the data sheet or on the board.
