.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, stream format and registers of gmp_port
.. ----------------------------------------------------------------------------

=====================
gmp_port Interface
=====================

1. Design
=========

gmp_port takes one ODUC4 stream from the receive deframer, demaps every
tributary into an elastic store, and maps each tributary again into the
transmit stream for the transmit framer. The justification count Cm of each
transmitted tributary is either derived from the store fill by a loop filter or
passed through from the received overhead, and it can be offset, frozen or
corrupted on purpose. The block is configured over AXI4-Lite.

The size parameter SLICES is the number of ODUC slices. The block has
20 × SLICES tributary slots and as many tributaries, both numbered from 0.
SLICES is 4 in this design (80 slots and 80 tributaries, numbered 0 to 79),
and the interface is defined for 2 to 4. This document gives everything that
can be seen at the ports and registers. The internal structure is described
in the gmp_port Specification.

2. Ports
========

The block has the ports listed below, with the widths for SLICES = 4. With
fewer slices the data buses have 80 bits and rx_frame_start one bit for each
slice. Active-low resets end in _n, and every other signal is active high.

==================== ===== ===== ========= ========================================================
Port                 Dir   Width Clock     Function
==================== ===== ===== ========= ========================================================
clk_tx               in    1               Transmit clock, 1.41 GHz, main clock
clk_rx               in    1               Receive clock, 1.41 GHz ±100 ppm, asynchronous to clk_tx
clk_scan             in    1               Scan shift clock, 200 MHz
rst_tx_n             in    1     async     Transmit reset
rst_rx_n             in    1     async     Receive reset
rst_cfg_n            in    1     async     Configuration reset
rx_data              in    320   clk_rx    Receive data, four lanes of 10 bytes
rx_valid             in    1     clk_rx    All four lanes carry a 10-byte window in this cycle
rx_frame_start       in    4     clk_rx    Bit s marks byte 0 of lane s as the first byte of a frame
tx_data              out   320   clk_tx    Transmit data, same layout as rx_data
tx_valid             out   1     clk_tx    This cycle carries a 40-byte window
tx_multiframe_start  in    1     clk_tx    Multiframe marker of the framer, one-cycle pulse
s_axil_awvalid       in    1     clk_cfg   Write address valid
s_axil_awready       out   1     clk_cfg   Write address ready
s_axil_awaddr        in    13    clk_cfg   Write byte address
s_axil_wvalid        in    1     clk_cfg   Write data valid
s_axil_wready        out   1     clk_cfg   Write data ready
s_axil_wdata         in    32    clk_cfg   Write data
s_axil_wstrb         in    4     clk_cfg   Write byte strobes
s_axil_bvalid        out   1     clk_cfg   Write response valid
s_axil_bready        in    1     clk_cfg   Write response ready
s_axil_bresp         out   2     clk_cfg   Write response, OKAY (00) or SLVERR (10)
s_axil_arvalid       in    1     clk_cfg   Read address valid
s_axil_arready       out   1     clk_cfg   Read address ready
s_axil_araddr        in    13    clk_cfg   Read byte address
s_axil_rvalid        out   1     clk_cfg   Read data valid
s_axil_rready        in    1     clk_cfg   Read data ready
s_axil_rdata         out   32    clk_cfg   Read data
s_axil_rresp         out   2     clk_cfg   Read response, OKAY (00) or SLVERR (10)
cfg_phase            out   1     clk_tx    High in the clk_tx cycle that starts a clk_cfg period
scan_in              in    16    clk_scan  Scan chain inputs
scan_out             out   16    clk_scan  Scan chain outputs
scan_en              in    1               Scan shift enable
test_mode            in    1               Selects clk_scan at every clock root
==================== ===== ===== ========= ========================================================

clk_cfg is clk_tx divided by two inside the block. The AXI4-Lite ports are
timed on clk_cfg, and a master that runs on clk_tx uses cfg_phase to act on
the edges of clk_cfg (gmp_port Integration Notes, section 2). The AXI4-Lite
interface has no protection ports. In functional operation test_mode and
scan_en are 0.

3. Stream format
================

3.1 Lanes and bytes
-------------------

Both data buses carry four lanes of 10 bytes. Lane s occupies bits
80s+79 to 80s, and byte i of the lane occupies bits 80s+8i+7 to 80s+8i.
Byte 0 is the first byte on the line, and bit 7 of each byte is its first bit.
Lane s carries slice s. The four slices are frame aligned.

Each lane carries the columns 15 to 3824 of its slice, row by row, which is
3,810 bytes or 381 valid cycles a row. Byte k of a row (k = 10 × cycle in row
+ i) is column 15 for k = 0, column 16 for k = 1, and payload byte p = k − 2
for k ≥ 2. Payload byte p belongs to block q = p div 16 of the row (0 to 237)
at byte offset o = p mod 16 within the block. Bit s of rx_frame_start is 1 in
the cycle in which byte 0 of lane s is row 1, column 15 of a frame. Cycles with
rx_valid at 0 carry nothing and are ignored, rx_frame_start included, and
tx_data is zero whenever tx_valid is 0.

The frame constants follow from that format, as the next table shows.

================================== ===================
Quantity                           Value
================================== ===================
Valid cycles per row               381
Rows per frame                     4
Valid cycles per frame             1,524
Blocks per frame, per slice        952
Frames per multiframe              20
Valid cycles per multiframe        30,480
GMP positions (P) per multiframe   952
Bus rate at 1.41 GHz               451.2 Gb/s
================================== ===================

3.2 Blocks, slots and words
---------------------------

Blocks are numbered per slice within the multiframe as
n = 952 × frame + 238 × row + q, with frame 0 to 19 and row 0 to 3 for
rows 1 to 4. Block n
belongs to slot n mod 20 of its slice and to round n div 20 (0 to 951), which
is GMP position j = round + 1. Slot index g = 20 × slice + slot names the
20 × SLICES slots of the block.

A tributary owns 1 to 20 × SLICES slots, which may lie in any slices, and M
is the number of its slots. Word j of a tributary is made of its blocks in
round j, taken in (slot, slice) order, which is also their order in time. A
word is 16 × M bytes and is data or stuff as a whole. Position j carries data
when (j × Cm) mod 952 < Cm, where Cm is the count in force for the multiframe.
Stuff blocks are sent as zero bytes, and so are the blocks of unassigned slots.

3.3 Overhead bytes
------------------

Columns 15 and 16 of each row are overhead. The table below gives their
contents in every lane.

====== ================= =================
Row    Column 15         Column 16
====== ================= =================
1      JC4               JC1
2      JC5               JC2
3      JC6               JC3
4      0                 OMFI
====== ================= =================

OMFI carries the frame number (0 to 19) in bits 4 to 0, with bits 7 to 5 at 0.
The JC bytes of frame b of slice s belong to the tributary whose last slot in
(slot, slice) order is slot b of slice s. Where slot b of that slice is
unassigned or is not the last slot of its tributary, the JC bytes are 0 on
transmit and are ignored on receive.

3.4 Frame lock and alignment
----------------------------

Each rx_frame_start bit restarts its lane's frame position. A lane locks after
two consecutive frames whose OMFI values are consecutive (the second equal to
the first plus 1, modulo 20). In lock the lane's frame number advances at each
frame start and is compared with the OMFI of every frame, and three
consecutive mismatches unlock the lane. An OMFI value of 20 or more never
matches.

When a frame start is missing, a new frame begins at the end of the previous
one. After a receive reset a lane begins a frame in the same way at its first
valid cycle, so a frame that begins there counts toward lock even without its
frame start. A frame start that comes after such a frame has begun and before
its OMFI restarts the lane's position without advancing its frame number, so
one late frame start does not unlock the lane. A frame start anywhere else than
at the end of the previous frame breaks the alignment of the slices. A shift of
a lane's data in mid-frame is not detected before that lane's next frame start,
and the words demapped in between may be carried or dropped.

The slices are aligned when every lane is locked, all lanes have the same
frame number, and their frame starts fall in the same cycle. Only then is the
stream demapped. While the slices are not aligned every position is treated
as stuff, nothing is written to the stores, and no JC is taken. Every loss of
alignment, such as a misplaced frame start, a lane that unlocks or lanes that
slip apart, stops the demapper until the next multiframe start at which the
slices are aligned. When the demapper stops in the middle of a round, the
words of that round are dropped without being counted and are never
published, so no partly written word reaches the transmit side.

3.5 Transmit stream
-------------------

The transmit stream has the same format. Its OMFI carries the frame number of
the transmit multiframe. Its JC bytes carry the Cm and CnD chosen for the next
transmit multiframe, built as section 4 states and then corrupted if the
impairment program says so (section 6.4).

4. Justification control
========================

4.1 Layout and CRC
------------------

Cm is carried as a 14-bit field and CnD as an 11-bit field, laid out as the
next table shows. Unused bits are sent as 0 and ignored on receive.

====== ============ =============================================
Byte   Bits         Contents
====== ============ =============================================
JC1    7 to 0       Cm field bits 13 to 6
JC2    7 to 2       Cm field bits 5 to 0
JC2    1 to 0       0
JC3    7 to 0       CRC-8 over JC1 and JC2
JC4    5 to 0       CnD bits 10 to 5
JC5    4 to 0       CnD bits 4 to 0
JC6    4 to 0       CRC-5 over CnD
====== ============ =============================================

CRC-8 uses g(x) = x^8 + x^3 + x^2 + 1 over the 16 bits of JC1 and JC2, bit 7
of JC1 first. CRC-5 uses g(x) = x^5 + x + 1 over the 11 bits of CnD, bit 10
first. Both start from zero and have no final inversion. The transmit side
always forms CRC-8 over the JC1 and JC2 that it sends and CRC-5 over the CnD
that it sends, in pass-through too. The CRC status of a received JC is
reported only in RX_JC. The next table gives reference values in hexadecimal.

======= ======= ===== ===== ===== ===== ===== =====
Cm      CnD     JC1   JC2   JC3   JC4   JC5   JC6
======= ======= ===== ===== ===== ===== ===== =====
0       0       00    00    00    00    00    00
1       0       00    04    34    00    00    00
476     640     07    70    90    14    00    02
885     37      0D    D4    97    01    05    0A
952     1279    0E    E0    2D    27    1F    16
======= ======= ===== ===== ===== ===== ===== =====

4.2 Receive rules
-----------------

The Cm received in multiframe t governs multiframe t + 1 of that tributary.
A Cm is accepted when its CRC-8 is good and its field is at most 952.
Otherwise the Cm in force is kept for the next multiframe and the tributary's
CRC-8 error count advances by one. A CnD is accepted when its CRC-5 is good,
and otherwise the CnD in force is kept and the CRC-5 error count advances.

After a receive reset, and after a map change that touches the tributary, the
Cm and the CnD in force are 0 until one of each has been accepted, so the
tributary is all stuff until its first Cm. The Cm and CnD in force, which are
the accepted values or the kept ones, are the applied Cm and CnD that RX_JC
shows and that pass-through carries to the transmit side. RX_JC shows an
applied Cm and CnD of 0 from the receive side's switch to a map that touches
the tributary until its first JC under that map has been checked, and for as
long as the change leaves the tributary without slots. The CRC status bits of
RX_JC and the CRC error counts are kept through a map change.

5. Elastic store
================

Every tributary has a store of 16 words, whatever its size. The transmit side
sends a tributary's words in the order in which the receive side accepted
them. A word leaves the store when the transmit side takes it, and in
start-up also when the transmit side discards it.

Each side counts the words held from its own pointer, which moves at once,
and the other side's pointer as published and passed through a two-stage
synchronizer. The receive side publishes the words accepted in a round at the
eighth clk_rx rising edge after the edge that samples the round's last window
on rx_data, one cycle after the round's last block has been written. The
transmit side publishes the words taken or discarded in a round at the clk_tx
rising edge three cycles before the one that drives the first window of the
next round onto tx_data. A pointer published at the edge that a test below
names may count from the next cycle instead.

The receive side accepts a data word when fewer than 16 words are held.
Otherwise it drops the whole word and the tributary's overflow count advances
by one. The test counts a read pointer published before the clk_rx edge that
follows the one sampling the window of the word's first block on rx_data, and
not one published later.

The transmit side tests the fill at every word start of the tributary, which
is the tributary's first block in a round, whether its word is data or stuff.
The test counts a write pointer published before the clk_tx rising edge ten
cycles before the one that drives the window of the word start onto tx_data,
and not one published later. The tested fill therefore lags the accepted
words. Wherever this section says that a word start or a word finds a fill, it
is this tested fill.

After every store restart the tributary is in start-up. In start-up each
transmit data word is sent as zero bytes without taking a word from the store,
and nothing is counted. Start-up ends at the first transmit data word whose
start finds 8 words or more once the tributary's latest decision since the
restart has used received values (section 6.1) or was made under an offset or
freeze, and that word is the first one taken from the store. Stuff positions
never end start-up. Afterwards each transmit data word takes one word from the
store, and a data word that finds the store empty is sent as zero bytes and
advances the tributary's underflow count by one.

In start-up every word start of the tributary that takes no word and finds 9
to 16 words discards the oldest word of the store, so that 8 words stay for
the data word that ends start-up. A fill that reads above 16 comes from a
write pointer that the receive side has not yet restarted, and no word is
discarded on it. These are its stuff
positions, its data words that do not end start-up, and every position while
the tributary is held by a map change (section 11). A discard reads nothing
and is counted nowhere. A word start that takes a word never discards, so at
most one word leaves the store in a round. No discard is made while the
receive side is in reset, or while the tributary's offset or freeze is
enabled as its latest decision read them (section 6.2). After a transmit
reset, and after every store restart of the tributary, the offset and freeze
enables count as off until a decision reads them.
A freeze that holds Cm 0 thus keeps the tributary in start-up, and its store
overflows and counts as stated above.

The first word taken is therefore the oldest word held when start-up ends,
not the first word accepted after the restart. After a start-up without
offset or freeze the store then holds 8 to 12 words, so the first word taken
is one of the 8th to 12th most recently accepted words. This range holds while
the receive side accepts at most one word more than the transmit side has
rounds in any interval of start-up. A gap in rx_valid followed by data at the
full rate breaks that bound by the rounds of the gap, and the store then
holds up to that many words more. From that word on the
tributary's client data is carried byte-exact as long as no overflow or
underflow occurs.

A store restart empties the store. It follows a receive or transmit reset and
a map change that touches the tributary. While the receive side is in reset,
every transmit data word of a tributary that has left start-up is sent as zero
bytes and counted as an underflow, and start-up begins when the receive reset
ends. A word that is being sent when the receive reset reaches the transmit
side is sent as zero bytes from that block on, so such a word can mix data
and zero bytes. From the assertion of rst_tx_n until the transmit side has taken its
map again at its first multiframe start after the reset, and for up to three
clk_rx cycles after that, the receive side drops every data word of every
tributary without counting it and keeps every store empty. Where a commit was
pending at the reset, this lasts until the release of that commit, when the
transmit side restarts every tributary that it held. A late first
tx_multiframe_start after the reset makes this time longer (section 7). The
power-on reset is the same case.

With every tributary in filter mode, no offset or freeze enabled, clk_rx
within ±100 ppm of nominal and the receive bound above, no overflow is counted through the start-up that
follows the power-on reset, a receive reset, a transmit reset, both resets, or
a map change that touches the tributary.

Pass-through carries the received Cm, so it keeps the fill constant only when
the framer is timed from the received signal. With clk_rx and clk_tx apart in
frequency the fill drifts, and the overflow and underflow rules above apply.

6. Cm decision and impairment
=============================

6.1 Decision
------------

The transmit side chooses the Cm and CnD of each tributary once per transmit
multiframe, before the frame that carries the tributary's JC, and applies them
in the next transmit multiframe. The received values that it uses are the
latest that the receive side has completed, which are the applied Cm and CnD
of section 4.2. A receive multiframe is completed only when the demapper ran
through the whole of it (section 3.4). After a receive reset, a transmit
reset or both, the decision uses a received Cm and CnD of 0 until the first
receive multiframe whose completion reaches the transmit side after the reset
has ended, and from then on the values of that multiframe and of each later
one. After a receive reset this is the first receive multiframe that the
demapper runs through completely. After a map change that touches a
tributary, the decision takes the tributary's received values only from a
receive multiframe that completes after the transmit side has restarted the
tributary, and uses a received Cm and CnD of 0 until then. A receive
multiframe whose completion reaches the transmit side within 255 clk_tx
cycles of the restart is not used either, because it can be the last
multiframe of the old map. A gap of rx_valid longer than about 250 cycles at
a receive multiframe start can therefore delay a tributary's first received
Cm by one multiframe. Each tributary is in filter mode or in pass-through
(TRIB_MODE).

In pass-through the chosen Cm and CnD are the received ones.

In filter mode the decision samples the fill F (0 to 16 words) and forms the
error e = F − 8. The integrator I, in units of 1/64 word, becomes
I + e saturated to the range −2047 to +2047, and u = I + 16 × e with the new
value of I. The chosen values are then the following.

* Cm = received Cm + (u >> 6), saturated to the range 0 to 952, where >> is an
  arithmetic shift.
* CnD = ((u mod 64) × 16 × M) >> 6, where u mod 64 is the value of the low six
  bits of u.

While a tributary in filter mode is in start-up, the integrator is held at 0,
the chosen Cm is the received Cm and the chosen CnD is 0. After a store
restart, and whenever an offset or freeze ends, the integrator starts again
from 0. In pass-through it is held at 0, so it also starts from 0 when a
commit that moves no slot sets filter mode.

6.2 Offset and freeze
---------------------

While the tributary's offset or freeze is enabled, the whole output of the
decision is held. The held Cm and CnD are those of the last decision made
before the offset or freeze began, and the integrator is not updated. The
transmitted Cm is then the held Cm plus the offset (when the offset is
enabled), saturated to 0 to 952, and the transmitted CnD is the held CnD.
Offset and freeze act the same way in filter mode and in pass-through. The
held values are 0 after a transmit reset.

Decisions made while a map change holds the tributary (section 11) count here
like any other, and each sends Cm 0 and CnD 0. With the offset and freeze off
such a decision also sets the held Cm and CnD to 0, so a freeze enabled during
the hold holds Cm 0 and CnD 0 and keeps the tributary in start-up (section 5).
A decision that finds the offset or freeze enabled keeps the held Cm and CnD,
so a tributary whose offset or freeze stays enabled through the hold sends the
same pair after it. IMP_LOW and IMP_HIGH writes never change the held values.

6.3 Distribution
----------------

The transmit side places data words with the rule of section 3.2, driven by
the Cm that the decision gave, after the offset and saturation. Corruption
never reaches the distribution or the store.

6.4 Corruption
--------------

Each tributary has an 8-bit rate counter that advances at each decision of
the tributary, which is once per transmit multiframe while the period is
steady (section 7), and is cleared only by the transmit reset. When
corruption is enabled, a multiframe is corrupted when the bit-reversed counter value is less
than the programmed rate R (0 to 256). Bit-reversal maps counter bit i to bit
7 − i. This is the low-discrepancy generator of TranSC: Hardware-Aware Design
of Transcendental Functions Using Stochastic Logic (section IV.B). In any 256
consecutive multiframes exactly min(R, 256) are corrupted. In any 2^k
consecutive multiframes that start at a counter value divisible by 2^k, the
number corrupted is R × 2^k / 256 rounded up or down. For example R = 4
corrupts the multiframes whose counter is 0, 64, 128 and 192.

In a corrupted multiframe the Cm field in JC1 and JC2 is XORed with the Cm
mask, and JC3 with the CRC-8 mask, after the CRC has been formed. CnD and its
CRC are never corrupted.

7. Transmit cadence
===================

The marker period is the number of clk_tx cycles from one tx_multiframe_start
pulse to the next. A period is good when it is at least 30,480 and less than
131,071 cycles. The period counter stops at 131,071, which also makes the
period bad when no marker arrives.

Each marker that ends a good period starts a transmit multiframe. Its first
window (frame 0, row 1, first cycle) leaves tx_data exactly TX_LATENCY = 64
clk_tx cycles after the marker cycle, with tx_valid at 1. The 30,480 valid
cycles of a multiframe are spread over the period by an accumulator A, which is
0 after the first cycle. In every following cycle the cycle is valid when
A + 30,480 ≥ P, and A then becomes A + 30,480 − P, and otherwise A becomes
A + 30,480, where P is the latest good period. With a steady period this gives
exactly 30,480 valid cycles between multiframe starts, and with P = 30,480
every cycle is valid, which is the throughput case.

A marker that ends a bad period, or a count that reaches 131,071, stops
tx_valid until a marker ends a good period. After a transmit reset tx_valid
stays 0 until the multiframe that the second marker starts, because the first
marker only starts the count.
A multiframe during which the period changes is ended by the next start,
whatever its length.

When the next start comes after the 30,480th valid cycle of a multiframe,
because the period has grown or a marker is late, the accumulator goes on at
the latest good period. The valid cycles up to that start carry the next
multiframe from its beginning, starting at frame 0, row 1, first cycle, with
OMFI, JC bytes and data words as in any multiframe. Its frame 0 carries the JC
decided in frame 19 of the multiframe before, and each later frame the JC
decided in the frame before it. Its data words follow the Cm announced in the
multiframe before and are taken from the stores by the rules of section 5. The
next start ends this multiframe wherever it is, also after its first window,
and frame 0 begins again.

A JC counts as sent once its row 3 window has been sent. The multiframe that a
start begins is distributed, for each tributary, by the Cm of that
tributary's latest JC sent before the start. Where the ended multiframe did
not send row 3 of the tributary's frame, this is the JC of the multiframe
before, so the Cm in force is kept.

Frame 0 of the new multiframe carries the JC decided in frame 19 of the ended
multiframe when those decisions were complete at the start, which takes about
70 clk_tx cycles from the start of frame 19. Otherwise frame 0 repeats the six
JC bytes of the latest frame 0 sent, with their corruption, and sends zero
bytes where that JC's tributary is held by a map change (section 11). A
repeated JC is not a decision, so it neither updates the integrator nor
advances the rate counter. The decisions of frame 1 onward are made after the
start, each during the frame before the one that carries its JC, also where
the ended multiframe had made them already.

A decision whose JC is not sent, because the start cut off its frame or came
before the frame 0 decisions were complete, has still updated the integrator
and advanced the rate counter. Until the tributary's next decision, TX_JC then
shows the CnD and fill of that decision with the Cm of the tributary's latest
JC sent.

8. Registers
============

8.1 Register map
----------------

Every register is 32 bits wide at a byte address. Address bits 1 and 0 are
ignored, and so are write data bits 31 to 25, which lie above every field.
Unused bits read 0, and the indices t and g run over tributaries and slots 0
to 20 × SLICES − 1. The registers of higher tributaries and slots are unmapped
addresses (section 9). The registers are listed below.

=================== ================== ====== ========== =========================================
Address             Name               Access Reset      Contents
=================== ================== ====== ========== =========================================
0x0000              ID                 RO     0x474D5034 Name, revision and SLICES
0x0004              COMMIT             RW     0          Commit of the slot map and modes
0x0008              STATUS             RO     0          Readiness, lock and alignment
0x000C              ALARMS             RW1C   0          Sticky alarms
0x0010              MARKER_PERIOD      RO     0          Bits 16 to 0, latest marker period
0x0400 + 4g         SLOT_MAP[g]        RW     0          Slot owner, shadow copy
0x0600 + 4t         TRIB_MODE[t]       RW     0          Bit 0, pass-through, shadow copy
0x0800 + 8t         IMP_LOW[t]         RW     0          Impairment program, first word
0x0804 + 8t         IMP_HIGH[t]        RW     0          Impairment program, second word
0x1000 + 16t        RX_JC[t]           RO     0          Received justification state
0x1004 + 16t        CRC8_ERRORS[t]     RO     0          Bits 15 to 0, CRC-8 errors
0x1008 + 16t        CRC5_ERRORS[t]     RO     0          Bits 15 to 0, CRC-5 errors
0x100C + 16t        OVERFLOWS[t]       RO     0          Bits 15 to 0, dropped words
0x1800 + 16t        TX_JC[t]           RO     0          Transmitted justification state
0x1804 + 16t        UNDERFLOWS[t]      RO     0          Bits 15 to 0, underflows
=================== ================== ====== ========== =========================================

The counters are 16 bits wide and wrap from 0xFFFF to 0, and their bits 31 to
16 read 0. They are cleared only by the reset of their own side (section 10).
The reset value given for STATUS, RX_JC, TX_JC and the counters is the value
after that reset.

8.2 Fields
----------

The fields of the registers with more than one field are listed next.

=============== ========= ======== ============================================================
Register        Bits      Access   Field
=============== ========= ======== ============================================================
ID              31 to 8   RO       0x474D50, "GMP" in ASCII
ID              7 to 4    RO       Revision
ID              3 to 0    RO       SLICES
COMMIT          0         RW       Reads 1 while a commit is pending. A write of 1 commits
COMMIT          1         RO       The receive side has taken the latest commit
COMMIT          2         RO       The transmit side has taken the latest commit
STATUS          0         RO       Receive ready
STATUS          1         RO       Transmit ready
STATUS          5 to 2    RO       Lane locked, bit 2 + s for lane s
STATUS          6         RO       Slices aligned
STATUS          7         RO       Marker period good
ALARMS          0         RW1C     A locked lane lost lock
ALARMS          1         RW1C     Lanes locked but not aligned
ALARMS          2         RW1C     A marker period was bad
SLOT_MAP        7         RW       Slot assigned
SLOT_MAP        6 to 0    RW       Tributary
TRIB_MODE       0         RW       1 for pass-through, 0 for filter mode
IMP_LOW         0         RW       Offset enable
IMP_LOW         1         RW       Freeze
IMP_LOW         2         RW       Corruption enable
IMP_LOW         15 to 8   RW       Offset, signed
IMP_LOW         24 to 16  RW       Rate R, 0 to 256 (larger values act as 256)
IMP_HIGH        13 to 0   RW       Cm mask
IMP_HIGH        21 to 14  RW       CRC-8 mask
RX_JC           9 to 0    RO       Applied Cm
RX_JC           20 to 10  RO       Applied CnD
RX_JC           21        RO       Latest Cm accepted (CRC-8 good and field at most 952)
RX_JC           22        RO       Latest CRC-5 good
TX_JC           9 to 0    RO       Cm of the latest decision, before corruption
TX_JC           20 to 10  RO       CnD of the latest decision
TX_JC           25 to 21  RO       Fill sampled by the latest decision
=============== ========= ======== ============================================================

A slot whose tributary field is 20 × SLICES or more is treated as unassigned.
The COMMIT bits are cleared when a new commit is accepted and otherwise only by
the power-on reset. Bits 1 and 2 stay set after a commit completes, and they
read 0 after the power-on reset until a commit has been taken. STATUS
bits for lanes beyond SLICES read 0. COMMIT bit 0 stays set until both sides
have taken the commit and the touched tributaries have been released. A write
of 1 to COMMIT bit 0 is accepted only while no commit is pending and STATUS
bits 0 and 1 are both 1 (section 9).

The revision tells the releases apart. The next table gives it and ID for
each release with four slices.

=========== ========== ============
Release     Revision   ID
=========== ========== ============
1.0 to 1.2  0          0x474D5004
1.3         1          0x474D5014
2.0         2          0x474D5024
2.1         3          0x474D5034
=========== ========== ============

Each ALARMS bit is set by an event on a data side: bit 0 when a locked lane
loses lock and bit 1 when all lanes are locked but not aligned, both on
clk_rx, and bit 2 when a marker period ends bad or the period count reaches
131,071, on clk_tx. The data side signals an event by inverting a toggle of
its own for that bit, and the configuration side sets the bit when the toggle,
taken through a two-stage synchronizer on clk_cfg, differs from its value one
clk_cfg cycle before. A toggle that has been inverted holds its new value for
at least three clk_rx cycles (bits 0 and 1) or two clk_tx cycles (bit 2), so
that at least one clk_cfg edge outside the synchronizer's window samples it.
An event of the same bit within that hold does not invert the toggle again
and is merged into the one that did. Since the bit is sticky, one inversion
sets it, so a merged event changes nothing that software can see. Events of
different bits are never merged.

In releases 1.0 to 1.2 (revision 0) a toggle holds for one cycle only.
Two events of one bit one clk_rx cycle apart, such as two lanes that lose
lock in consecutive cycles, then invert the toggle back within half a clk_cfg
period, and both are lost about half the time. Two bad marker periods that
end on consecutive clk_tx cycles lose bit 2 on one of the two clk_cfg phases.
Events of bit 0 two clk_rx cycles apart, and of bit 1, which are never
closer, give a pulse of about one clk_cfg period and are lost only at a
clk_rx phase inside the synchronizer's window.

The three TX_JC fields belong to one decision, the latest made for the
tributary, with the Cm after offset and saturation (section 6.2), except
after a decision whose JC a multiframe start keeps from being sent (section
7). They change together when that decision is made, early in the frame before the one that
carries its JC, so TX_JC shows a new Cm and CnD about one frame before the
stream carries them. While a tributary is held, TX_JC reads Cm 0 and CnD 0,
the values that every decision of the hold sends, and its fill field is that of
the latest decision. A tributary that a map change leaves without slots gets
no decision after the transmit side has switched to the new map. After its
hold it reads Cm 0 with the CnD and fill of its last decision, and that CnD is
0 where the last decision was made during the hold, as for a JC in frame 0
(section 11).

The IMP_LOW and IMP_HIGH addresses of all tributaries write one pair of staging
registers, by byte strobe. A write to IMP_HIGH[t] then stores both staging
words as the program of tributary t, so software writes IMP_LOW[t] first and
then IMP_HIGH[t], each with all strobes set. A write with partial strobes
changes only the strobed bytes of its staging register, and the other bytes
keep their staged value, whatever the program of the addressed tributary
holds. A write with no strobe set changes neither staging register nor any
program. A read of IMP_LOW[t] or IMP_HIGH[t] returns the stored program of
tributary t, never the staging registers.

9. AXI4-Lite behaviour
======================

The slave serves one access at a time. It raises s_axil_awready and
s_axil_wready together, in a cycle in which both s_axil_awvalid and
s_axil_wvalid are high, and s_axil_arready when s_axil_arvalid is high, and
only while no access is in progress. A write counts as presented from the
first cycle in which its address and its data are both valid. When the slave
is free and finds a write and a read presented, it serves the write first,
whether the two arrived in the same cycle or the read arrived earlier while
another access was in progress. A read is served ahead of a write whose
address or data is not yet valid. The response is held until the master takes
it, and the next access is accepted after that. A write takes the bytes whose
strobe is set.

A read that follows a write to the same register returns the value after
that write. A write and a read of one register presented together therefore
read the new program from IMP_HIGH, the stored program from IMP_LOW (the write
changes only the staging register), and the bits left after the clear from
ALARMS.

The responses are listed below.

========================================================= =========== ======================
Case                                                      Response    Effect
========================================================= =========== ======================
Read or write of a mapped register                        OKAY        As specified
Read of an unmapped address                               OKAY        Returns 0
Write of an unmapped address or of a read-only register   OKAY        None
Write of COMMIT bit 0 = 1 while a commit is pending       SLVERR      None
Write of COMMIT bit 0 = 1 while either ready bit is 0     SLVERR      None
Access to a receive resource while receive ready is 0     SLVERR      None, reads return 0
Access to a transmit resource while transmit ready is 0   SLVERR      None, reads return 0
========================================================= =========== ======================

Where two rows apply, the later one holds. The receive resources are the
addresses 0x1000 to 0x17FF, and the transmit
resources are 0x0800 to 0x0FFF and 0x1800 to 0x1FFF, mapped or not. An access
that is under way when its side's reset asserts also ends with SLVERR, unless
its response appears by the second clk_cfg rising edge after the assertion, or
by the third where the assertion meets an edge. Such an access ends with OKAY
and the data or effect from before the reset, except that a receive read may
then return 0 in any bit. No response is ever DECERR, and no access is left
without a response while the configuration side is out of reset. In releases
1.0 to 1.2 (revision 0) an unmapped address in these ranges answers as in the
second and third rows, with OKAY, even while its side is not ready.

10. Resets
==========

Each reset is asserted asynchronously and released in its own domain. The
minimum assertion of each reset is 11.35 ns, which is 8 clk_cfg periods or
16 clk_tx periods, with clk_tx running and, for rst_rx_n, clk_rx running. Any
order and any overlap of the three resets is allowed, except for the power-on
reset. The power-on reset is all three asserted together for at least that
minimum, and a shorter time with all three asserted is not allowed. At
power-on rst_rx_n is released together with or after the first of rst_tx_n
and rst_cfg_n. No port accepts a transfer while the logic behind it is in
reset, as the next table shows with the effect of each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset alone
     - Effect
     - Ports while the side is in reset
   * - rst_rx_n
     - The lanes unlock, the receive counters and RX_JC clear, and every
       store restarts. The receive side takes the committed map again at its
       first multiframe start. Receive ready is 0 until its memories have been
       cleared.
     - rx_data, rx_valid and rx_frame_start are ignored. AXI accesses to
       receive resources and COMMIT writes end with SLVERR until receive
       ready is 1.
   * - rst_tx_n
     - tx_valid and tx_data go to 0 at the first clk_tx rising edge after
       rst_tx_n falls. UNDERFLOWS, TX_JC, the impairment
       programs and their staging registers, the rate counters, the
       integrators and the held values clear,
       and every store restarts. The transmit side takes the committed map
       again at its first multiframe start, and until then the receive side
       drops every data word without counting it (section 5). While a
       commit is pending after
       the reset, every tributary is held until the release. Transmit ready
       is 0 until its memories have been cleared.
     - tx_multiframe_start is ignored. AXI accesses to transmit resources and
       COMMIT writes end with SLVERR until transmit ready is 1. clk_cfg and
       cfg_phase keep running.
   * - rst_cfg_n
     - The shadow registers, ALARMS and the AXI slave clear. The committed
       map, a commit in progress and both data sides are not affected.
     - The AXI slave accepts nothing, and s_axil_awready, s_axil_wready,
       s_axil_arready, s_axil_bvalid and s_axil_rvalid are 0.
   * - All three
     - As for each reset alone, and the committed map and the COMMIT bits
       clear. This is the power-on reset.
     - As for each reset alone. clk_cfg stays low while rst_tx_n and
       rst_cfg_n are both asserted.

A reset of one side does not raise ALARMS bits. A data-side reset clears
that side's alarm toggles, and the configuration side masks the side's events
while it sees the side in reset, so that the clear is not taken for an event.
The mask follows the assertion of the reset within about one clk_cfg cycle,
sooner than an inverted toggle passes its synchronizer, and it ends only once
the configuration side's own three-stage synchronizer sees the reset end. An
event whose toggle inversion comes in the last three clk_cfg cycles before a
data-side reset asserts can therefore be lost, as well as one in the first
clk_cfg cycles after it ends. A lane whose lock falls up to about 4.3 ns
before rst_rx_n falls, and a bad marker period that ends within a few clk_tx
cycles of the end of a transmit reset, are such cases. A configuration reset during an AXI access abandons that
access without a response. The first access after
the reset is accepted only once the abandoned one has finished inside the
block, which the minimum reset length already ensures. An access that meets the
rise of receive ready or transmit ready ends either with SLVERR or with OKAY
and correct data, and either outcome is allowed.

11. Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

======================================== =================================================================
Requests                                 Outcome
======================================== =================================================================
AXI write and read presented together    The write is served first, and a read of the same register
                                         returns the value after the write (section 9).
AXI write and read waiting               A waiting write is served before a waiting read, whatever
                                         order they arrived in. A read goes ahead of a write whose
                                         address or data is not yet valid.
Shadow write and traffic                 SLOT_MAP and TRIB_MODE writes change only the shadow copy. They
                                         take effect through a commit, at the next multiframe start of
                                         each side.
COMMIT write and a multiframe start      Each side takes a commit at the first multiframe start for
                                         which it has marked the touched tributaries in time. The
                                         transmit side makes the JC decisions for frame 0 at the start
                                         of frame 19 of the multiframe before, so it takes a commit at a
                                         multiframe start only when it has marked the touched
                                         tributaries before frame 19 of the ending multiframe begins.
                                         Marking takes about 85 clk_tx cycles. A commit that reaches the
                                         transmit side less than 100 clk_tx cycles before frame 19
                                         begins, or later in that multiframe, is taken at the following
                                         multiframe start. The receive side synchronizes the request,
                                         waits for an overhead look-up in progress, walks the
                                         20 × SLICES slots and waits 64 cycles, and then switches at the
                                         last window of a multiframe. It takes the commit at the start
                                         that follows that window when the window is on rx_data at
                                         least 40 × SLICES + 69 clk_rx cycles (229 with four slices)
                                         after the address handshake of the COMMIT write, and at the
                                         next start when it is there less than 20 × SLICES + 67 cycles
                                         (147) after. Between the two either outcome is allowed. While
                                         the receive demapper does not run (section 3.4), the receive
                                         side takes a commit as soon as it has marked the touched
                                         tributaries, and sets COMMIT bit 1 about 160 clk_rx cycles
                                         after the write. The map then applies from the first
                                         multiframe start at which the slices are aligned.
Commit while pending                     Refused with SLVERR. The pending commit and the committed
                                         map are unchanged.
COMMIT write and a data-side reset       A COMMIT write is refused with SLVERR while either ready bit
                                         is 0. A write that meets the assertion of a reset may instead
                                         be accepted, and that side then takes the commit after its
                                         reset.
Shadow write while pending               Allowed. The pending commit uses the map as it was at its
                                         COMMIT write.
Commit after a commit completes          Accepted as soon as COMMIT bit 0 reads 0, although the
                                         transmit side may still hold the tributaries of the previous
                                         commit. It lets them go 12 clk_tx cycles after its next
                                         multiframe start. When a new commit has reached the transmit
                                         side by then and has not yet marked its touched tributaries,
                                         the let-go waits until the marking ends, at most 20 × SLICES +
                                         16 clk_tx cycles (96) after the start, and then lets go only
                                         the tributaries that the new commit does not touch. The
                                         decisions of every tributary wait with it, so the decisions for
                                         frame 1 are made later in frame 0 and no output of a tributary
                                         that only the previous commit touches changes. A COMMIT write
                                         accepted before that multiframe start reaches the transmit side
                                         in time. A tributary touched by both commits stays held until
                                         the second release, also when the new commit's switch comes at
                                         that multiframe start, and then restarts once. A new commit that
                                         reaches the transmit side after the let-go finds the previous
                                         commit's tributaries released and holds its own as any commit
                                         does.
Configuration reset and a pending commit The commit goes on and completes. The COMMIT bits keep their
                                         values through the reset.
Data-side reset and a pending commit     The side that is reset takes the committed map again after its
                                         reset, which counts as taking the commit, and COMMIT bit 0
                                         clears once both sides have taken it. After a transmit reset
                                         every tributary is held until the release.
Configuration reset during a write       The write is abandoned without a response and has taken effect
                                         either as a whole or not at all. An IMP_HIGH write has stored
                                         the whole program of its tributary or left the old one, and a
                                         COMMIT write has started a commit or not, as COMMIT bit 0 then
                                         shows.
Map change and touched tributaries       Each side holds a touched tributary from shortly after the
                                         COMMIT write, within 200 cycles of its clock. The receive
                                         side holds it until the release, and the transmit side until
                                         the let-go after its first multiframe start after the release
                                         (Commit after a commit completes). While held, the
                                         receive side writes no words and counts no overflows for it,
                                         and the transmit side sends its data words as zero bytes and
                                         counts no underflows. Every decision made while a tributary is
                                         held sends Cm 0 and CnD 0, so its JC bytes are 0, its
                                         distribution uses Cm 0, and TX_JC shows Cm 0 and CnD 0 from the
                                         start of the hold. The tributary restarts in start-up at the
                                         release, and the transmit side discards as section 5 states
                                         during the rest of its hold. Untouched tributaries stay
                                         byte-exact throughout.
IMP write and a decision                 A decision made after the IMP_HIGH response uses the new
                                         program. A decision that meets the write uses the old or the
                                         new program as a whole, never a mix. The start-up discard
                                         follows the offset and freeze enables of the latest decision,
                                         so a new program changes it from the tributary's next
                                         decision on (section 5).
Staging write and a decision             An IMP_LOW write changes only the staging register. Decisions,
                                         and reads of IMP_LOW[t], use the stored program until the
                                         IMP_HIGH[t] write that stores a new one.
Staging and a configuration reset        The staging registers are on the transmit side and keep their
                                         contents through a configuration reset, so an IMP_HIGH[t] write
                                         after the reset stores the IMP_LOW value written before it.
ALARMS clear and an event                An event in the cycle of a clearing write leaves the bit set.
Two events of one ALARMS bit             An event less than three clk_rx cycles (bits 0 and 1) or two
                                         clk_tx cycles (bit 2) after the event that last inverted the
                                         toggle is merged into it, and the bit is set once (section
                                         8.2). Events of different bits are never merged.
Counter read while it counts             A read never clears a counter, and successive reads of one
                                         counter never decrease, apart from the 16-bit wrap. A read of
                                         OVERFLOWS returns the count held in memory, so an overflow
                                         still pending is added within one flush sweep (section 12). A
                                         read of UNDERFLOWS adds the pending count, so it includes every
                                         underflow counted before the read. CRC8_ERRORS and CRC5_ERRORS
                                         are written together with RX_JC.
RX_JC or TX_JC read and an update        The read returns the old or the new state as a whole. For
                                         TX_JC these are the fields of the previous and of the new
                                         decision (section 8.2).
Context banks (received Cm to transmit)  The transmit side reads only the bank that the synchronized
                                         multiframe count shows complete. The receive side rewrites
                                         that bank only in the multiframe after next, hundreds of
                                         cycles after the count has moved to the other bank, so a read
                                         never meets a write of its bank.
Store row read and write                 Cannot meet. A row is read only after its word's write
                                         pointer has been published and synchronized, and written only
                                         when the synchronized read pointer shows the row free, because
                                         its word has been taken or discarded.
======================================== =================================================================

12. Latencies
=============

The latencies below are fixed by the RTL, and the figures marked "set by the
RTL" are entered here from the frozen RTL.

================================================= ===================================
Latency                                           Cycles
================================================= ===================================
Marker cycle to first window of the multiframe    64 clk_tx (TX_LATENCY)
Fill sample to Cm ready                           At most 12 clk_tx, exact figure set by the RTL
Flush sweep of pending overflow counts            320 clk_rx (4 for each tributary)
AXI write, address accepted to response           Set by the RTL, per address range
AXI read, address accepted to data                Set by the RTL, per address range
Reset release to receive ready                    Set by the RTL, clk_rx
Reset release to transmit ready                   Set by the RTL, clk_tx
rst_cfg_n release to first accepted access        Set by the RTL, clk_cfg
================================================= ===================================
