.. ----------------------------------------------------------------------------
.. plan.rst
.. Specification, floorplan and clocking of gmp_port
.. ----------------------------------------------------------------------------

========================
gmp_port Specification
========================

1. Design
=========

gmp_port is the GMP demapper, elastic store and impaired remapper of one
ODUC4 test port. It sits between the receive deframer on its west edge and the
transmit framer on its east edge, and is configured over AXI4-Lite from the
south. Every tributary of the receive stream is demapped into its own region of
an elastic store on clk_rx, read on clk_tx, and mapped again with a Cm that the
block chooses and can impair. The block is one level, flat, in ASAP7 at
1.41 GHz, with about 80,000 standard cells (estimate) and 25 SRAM macros.

The size parameter SLICES is the number of ODUC slices. It is 4 (80 slots,
five store macros per slice), and 2 to 4 are accepted. What the ports and
registers show, including the stream format, the store rules seen from
outside, the Cm decision and the register map, is given in the gmp_port
Interface. This document gives the structure that implements it, its
floorplan and clocking, and the budgets that each run is judged against.

2. Stream and throughput
========================

Each bus carries 40 bytes a cycle, four lanes of 10 bytes, which is 451.2 Gb/s
at 1.41 GHz against the 421 Gb/s of ODUC4. The receive side therefore sees
rx_valid in about 93% of cycles, and the transmit side spreads its words over
the framer's marker period in the same way. A round of one slice is 20 blocks
of 16 bytes, which is 32 lane cycles plus its share of the overhead bytes, so
rounds start on average every 32.02 valid cycles. A frame holds 952 blocks,
which is 12 more than a whole number of rounds, so frame f of a slice starts on
slot 12f mod 20. This is why the frame number taken from OMFI sets the slot of
every block.

The JC of a tributary arrives in rows 1 to 3 of the frame whose number is its
last slot, and is complete within the first 763 valid cycles of that frame.
The latest JC, that of a tributary whose last slot is 19, is therefore
complete more than 760 cycles before the multiframe in which its Cm applies,
which leaves ample time for the check and the hand-over to the distributor.

3. Units and pipeline
=====================

3.1 Units
---------

The units are listed in data-flow order. Each is one module, and units marked
"per slice" are instanced SLICES times.

========================= ========= ===============================================================
Unit                      Clock     Function
========================= ========= ===============================================================
rx_lane, per slice        clk_rx    Port registers, frame position, OMFI lock, slot of each byte,
                                    overhead capture
justification_decode      clk_rx    CRC-8 and CRC-5 checks, received Cm and CnD, receive counters
rx_distributor            clk_rx    80 accumulators, data or stuff for each tributary and round
store_write, per slice    clk_rx    Transport to the columns, byte rotation, masks, addresses
write_pointer             clk_rx    Word acceptance, local and published write pointers
pointer_sync              both      Gray pointers in both directions, transmit map-retake flag
cm_decision               clk_tx    Loop filter or pass-through
impairment                clk_tx    Offset, freeze and corruption, rate generator
tx_distributor            clk_tx    80 accumulators driven by the chosen Cm
store_read, per slice     clk_tx    Read addresses, read data to lane rotation, stuff as zeros
tx_lane, per slice        clk_tx    Frame position, JC and OMFI insertion, corruption, port
                                    registers
tx_cadence                clk_tx    Marker period, multiframe start, spread of valid cycles
config_regs               clk_cfg   AXI4-Lite slave, shadow and committed maps, status, alarms
clock_reset               all       Divider, cfg_phase, clock muxes, reset synchronizers
========================= ========= ===============================================================

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper.

3.2 Pipeline
------------

The receive path runs from the port register through frame position and slot,
the data or stuff decision, transport to the slice's columns, rotation and
masking, to the macro input register and the macro. The transmit path mirrors
it. Read addresses leave two cycles ahead of the data they fetch, and read data
is captured next to the macro on the rising edge. The slot of every block
follows from the frame position alone, so slot and decision look-ups are made
several cycles ahead of the data that they steer.

Both distributors keep one accumulator per tributary. At each round start all
80 accumulators update together, acc = (acc + Cm) mod 952, and the data flag
of the round is taken from the new value. The update computes acc + Cm and
acc + Cm − 952 side by side and selects by the sign of the second. That is two
11-bit additions and a multiplexer, about ten gate levels, so each accumulator
updates in one cycle as the specification requires, and the data flags are
compared in the following cycle.

Each wrapper holds falling-edge input registers (data, mask, address and
enables) next to its macro, and a rising-edge read data register. The caller
drives the wrapper from its own rising-edge registers with no logic between.
Inputs registered by the caller at edge n reach the macro at edge n + 1, and
read data is valid from edge n + 2. Rotation and masking therefore finish one
stage before the macro input registers.

4. Memories
===========

4.1 Macros
----------

The block uses 25 macros, listed below. All are the kit's fakeram views, whose
figures rest on a typical-only abstract and are therefore estimates.

======================== ======= ===================== ================================================
Role                     Count   Master                Ports and use
======================== ======= ===================== ================================================
Elastic store            20      fakeregfile_128x64    Write on clk_rx with byte masks, read on clk_tx
Receive state            2       fakeram7_128x64       clk_rx, counters and JC history, one row each
Transmit state           1       fakeram7_128x64       clk_tx, filter state and underflows, one row each
Impairment program       1       fakeram7_128x64       clk_tx, one program row per tributary
Received Cm to transmit  1       fakeregfile_128x64    Write on clk_rx, read on clk_tx, two banks
======================== ======= ===================== ================================================

A fakeregfile_128x64 is 8.36 × 33.6 µm and a fakeram7_128x64 16.72 × 21.6 µm.
Both have every signal pin on one long edge, on M4, and their power pins on
M4.

4.2 Half-slot map
-----------------

Each slot owns 256 bytes of its slice's five store macros, which is 16 blocks
in two halves of 8 bytes. Half h of slot b is half-slot x = 2b + h (0 to 39).
Half-slot x of slice s lies in macro x mod 5 of that slice, rows 16 × (x div 5)
to 16 × (x div 5) + 15, and the row within that range is the word index mod
16. Byte o of a block is byte lane o mod 8 of its half, and each byte enable
drives the eight mask pins of its byte.

A 10-byte lane window covers at most three consecutive half-slots, and three
consecutive half-slots always fall in three different macros, also where slot
19 of one round meets slot 0 of the next (half-slots 38, 39, 0 and 1 fall in
macros 3, 4, 0 and 1). Each lane therefore writes and reads at most three of
its five macros in a cycle, and no macro port is ever asked for twice. Every
slot region holds 16 words of its tributary, so the store depth is 16 words
whatever the tributary's size.

4.3 State memories
------------------

The state memories are single-port, so they cannot take an access for every
event. The receive state rows hold, for each tributary, the CRC-8, CRC-5 and
overflow counts in one macro and the JC history (applied Cm and CnD, CRC
status) in the other. The transmit state row of a tributary holds 63 of its
64 bits: the integrator (12), the held Cm (10), the rate counter (8), the
underflow count (16), the CnD sent (11), the latest fill sample (5) and a flag
set by a decision of a map-change hold. The CnD field holds the CnD sent, and
the held CnD while an offset or freeze is enabled, because the two are equal
then. A decision of a map-change hold sends CnD 0 and keeps the field when an
offset or freeze is enabled, and the flag makes TX_JC show the CnD 0 that it
sent. The Cm sent is kept in the distributor's registers, where it
is needed every round. The distributor takes it only at the third JC row of
the frame that carries the JC, once the JC with its CRC-8 has been sent whole,
and more than a frame after the decision has written the row. A read of TX_JC
therefore takes the Cm from the lane that stages or sends the JC while there
is one, and the row and the Cm then come from the same decision.

Events are first counted in small pending counts in registers, one per
tributary and counter, and a flush sweep adds them to the memory rows in turn,
one read and one write for each tributary. A tributary has at most one word,
and so at most one overflow or underflow, per round. A pending count of four
bits holds 15 events, so a sweep must visit each tributary within 14 rounds,
about 448 cycles. A sweep of 80 tributaries needs 160 accesses plus the
accesses of the decisions and of the registers, so it stays well within that
bound.

4.4 Received Cm for the transmit side
-------------------------------------

The receive side writes, for each tributary, the applied Cm and CnD and a
valid bit into the dual-clock context macro. The bank is the receive
multiframe parity, the row 64 × bank + (t div 2), and the 32-bit half t mod 2.
The half holds the applied Cm in bits 9 to 0, the CnD in bits 20 to 10 and the
valid bit in bit 23, and its other bits are not written. Only the three low
bytes of the half are enabled (byte enables 0x07 or 0x70), because its top
byte holds no record bit. The CRC status stays in the receive history row
that RX_JC reads, since the transmit side forms its own CRC over what it
sends. At each receive multiframe end a 3-bit Gray count of completed
multiframes advances, and the transmit side reads only the bank that this
count, synchronized, shows complete.

The next write into a bank follows the first complete JC of the multiframe
after next, at least 763 cycles into it. The count that retires the bank
crosses in three cycles, so the transmit side has stopped reading a bank
hundreds of cycles before it is rewritten. After a receive or transmit reset
the transmit side treats every entry as not valid until the synchronized count
first changes. The count restarts with the receive reset before the transmit
side's copy of that reset ends, so that first change is already a receive
multiframe completed after the reset, and its entries are valid from then on.

5. Pointers and store rules
===========================

The rules that can be seen outside (overflow, start-up and underflow) are
stated in the gmp_port Interface, section 5. They are implemented with two
pointers per tributary on each side.

Each side keeps a local binary next-word pointer of 5 bits, modulo 32, that
advances as soon as a word is accepted (receive) or taken (transmit). It gives
the store row and is used in the full and empty tests, so the tests always
count the word in progress, also when one word ends and the next starts in the
same cycle. Each side also keeps a published Gray pointer, which advances only
after the word's last block has been written into the macro (receive) or read
from it (transmit). Only the published pointers cross.

At a data word's first block the receive side accepts the word when
(w_next − r_sync) mod 32 < 16. The transmit side computes the fill as
(w_sync − r_next) mod 32, which lies in 0 to 16, and reads when it is above 0,
or leaves start-up when it reaches 8 and the tributary's latest decision since
the restart used received values or an offset or freeze (section 17.2). In
start-up the same test at 8 also
advances r_next without a read at a word start that reads nothing, which is
the start-up discard of section 14. Here w_sync and r_sync are the other
side's published pointers after a two-stage synchronizer. The full, empty and
start-up tests are registered, so each uses the pointers of the cycle before
the word's first block. At the ports this acts as one more synchronizer stage.

A row is therefore read only after the write pointer that covers it has been
published and synchronized, and written only after the synchronized read
pointer shows that its previous word has been read. A store row is never read
and written in the same cycle. Each published pointer moves by one at most
once per round, about every 32 cycles, so every synchronized value is either
the old or the new one, and the crossing bound of one period keeps the five
bits of a pointer together.

A store restart clears both pointers of the tributary on both sides. For a
reset the reset copies in the other data domain do this (section 8.3). For a
map change each side holds a touched tributary from the end of its own walk
(section 8.4). A held tributary takes no words on the receive side and reads
none on the transmit side, and neither side counts an overflow or underflow
for it. The receive side clears its write pointer at its switch and the
transmit side clears its read pointer at the release. The write pointer stays
at zero until the receive side restarts the tributary, and the read pointer
moves only by start-up discards until the transmit side restarts it.

Clearing a pointer is a jump of several Gray bits, so the other side must not
use the pointer while it crosses. The transmit side sees the commit first and
holds the touched tributaries 83 clk_tx cycles later, at about the time the
receive side ends its own walk. The receive side switches no earlier than 64
clk_rx cycles after its walk ends, so the transmit side already holds the
tributary when the cleared write pointer crosses. A side restarts a released
tributary only after the other side's cleared pointer has crossed. The receive
side waits 16 clk_rx cycles after it sees the release, against about 5 for the
read pointer cleared at the release to pass its synchronizer, and the transmit
side waits for its next multiframe start. The first fill or full test after a
restart therefore never sees the old pointer. A start-up discard during the
transmit hold before the release can use a write pointer that is still
crossing, but the release clears the read pointer after it, and the receive
side reads no read pointer of a held tributary.

6. Cm decision and impairment
=============================

The decision rules, the impairment and the corruption are given in the
gmp_port Interface, section 6. The transmit side makes the decisions of a
frame's tributaries, at most one for each slice, during the frame before the
one that carries their JC. A decision reads the tributary's state row and
impairment program ahead of its fill sample, so the sample is as late as
possible.

The decision pipeline runs from the registered fill sample through the error,
the integrator update, u, the addition of the received Cm, saturation, the
offset or hold, and saturation again. CnD needs a small product of the low six
bits of u and 16 × M, which takes two stages beside the Cm path. The Cm is
ready within 12 clk_tx cycles of the fill sample, and an assertion in every
testbench run holds that bound. The CRC-8 of the JC is formed from the
uncorrupted field, and the corruption masks are applied to the bytes on their
way into the lane, so no corrupted value ever returns to the distributor or the
state row.

The rate generator needs only the tributary's 8-bit counter from its state
row, a bit reversal by wiring, and one comparison with the programmed rate.

7. Transmit cadence
===================

tx_cadence registers the marker, counts the period, and starts each multiframe
at a fixed delay after a marker that ends a good period. The delay is
TX_LATENCY less the cycles from the cadence unit to tx_data, so the first
window of the multiframe leaves the port exactly TX_LATENCY cycles after the
marker cycle. The accumulator of the Interface, section 7, decides for every
cycle whether it carries a window, and the frame position, distributors and
store reads advance only in those cycles.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks are listed below. All clock pins are at the southwest corner, next
to the chip's clock block.

========= =================================== ========== ===============================================
Clock     Source                              Period     Domain
========= =================================== ========== ===============================================
clk_tx    Port, chip synthesizer              709.2 ps   Transmit side, store reads, context reads
clk_rx    Port, ±100 ppm, asynchronous        709.1 ps   Receive side, store writes, context writes
clk_cfg   clk_tx divided by 2 on the block    1418.4 ps  AXI4-Lite and register file
clk_scan  Port                                5 ns       Every register in shift mode
========= =================================== ========== ===============================================

The clk_rx period is that of its fast end. The setup uncertainty is 3% of the
period and the hold uncertainty 8 ps on every clock. A setup check between
edges of opposite sense takes the duty-cycle allowance of section 17.5 on top.

clk_cfg is made by a toggle register on clk_tx. It is synchronous to clk_tx
and timed against it in both directions, so its tree is balanced to the clk_tx
tree with the divider's delay included. The divider is cleared, synchronously
to clk_tx, only while rst_tx_n and rst_cfg_n are both asserted. Each of the two
reaches clk_tx through a plain two-stage synchronizer. The divider output can
then only go low at a clk_tx edge, after a full half period, so clk_cfg never
gets a short pulse, and it keeps running through a transmit reset alone or a
configuration reset alone. cfg_phase is a clk_tx register that takes the
divider's next value, so it is high in the clk_tx cycle that starts a clk_cfg
period and low while the divider is held.

Each functional root passes through a clock mux wrapper that selects clk_scan
when test_mode is 1. The clk_scan input of the clk_cfg mux has a matched delay
equal to the divider's clock-to-output delay, so all trees see clk_scan at one
latency in shift mode.

8.2 Modes
---------

The block has two modes. In func, test_mode and scan_en are 0. In shift, both
are 1 and every register shifts on clk_scan through 16 chains, which are
stitched by location after the first placement. A chain that passes from one
clock domain to another has a lockup latch at each crossing. Capture with
test_mode at 1 and scan_en at 0 runs on clk_scan but is not a signed-off mode.

8.3 Resets
----------

rst_rx_n, rst_tx_n and rst_cfg_n are asserted asynchronously and released
through a three-stage reset synchronizer in each domain that they reach. Every
other register has a synchronous reset, because the kit's scan flop has no
reset pin. The synchronized resets are listed below.

================== ========= ============= ==================================================
Reset              Clock     From          Clears
================== ========= ============= ==================================================
rx_reset           clk_rx    rst_rx_n      The receive side
tx_reset           clk_tx    rst_tx_n      The transmit side
cfg_reset          clk_cfg   rst_cfg_n     Shadow registers, alarms, the AXI slave
tx_reset_in_rx     clk_rx    rst_tx_n      Receive pointers of every tributary
rx_reset_in_tx     clk_tx    rst_rx_n      Transmit pointers, start-up and bank count use
rx_reset_in_cfg    clk_cfg   rst_rx_n      The configuration end of every receive handshake
tx_reset_in_cfg    clk_cfg   rst_tx_n      The configuration end of every transmit handshake
power_on_cfg       clk_cfg   all three     Committed map, commit state
================== ========= ============= ==================================================

A reset of one clock domain alone clears that domain and restarts every store,
because the reset copies clear the pointers on the other data side. After a
transmit reset the receive side keeps its pointers cleared until the transmit
side has taken its map again (section 14). Both ends
of every handshake that crosses into the reset domain are cleared together, so
no handshake is left half open and no alarm is raised by the reset. The
committed map survives every reset but the power-on reset, and each data side
takes it again at its first multiframe start after its own reset. No port
accepts a transfer while the logic behind it is in reset. The effect of each
reset at the ports is given in the gmp_port Interface, section 10.

The minimum assertion of each reset is 8 clk_cfg periods, 11.35 ns or 16 clk_tx
periods, with the clocks of the domain running. The longest chain that a reset
must clear is an AXI access that is under way toward the receive side when
rst_cfg_n falls. Its request crosses into clk_rx in about three cycles, the
state memory answers in three more, and the answer crosses back into clk_cfg in
two clk_cfg periods, about four clk_tx periods. That is about ten clk_tx
periods, within the sixteen. The same length gives every synchronous-reset
register several edges with its reset asserted, lets the pointer
synchronizers show zero before either side leaves reset, and gives the
two-stage synchronizers that hold the divider time to act.

When rst_tx_n and rst_cfg_n are asserted together clk_cfg stops. The
configuration registers still clear, because the release of cfg_reset and of
power_on_cfg takes three clk_cfg edges, and those edges come only after the
divider has been released.

8.4 Commit
----------

The shadow slot map and modes are written over AXI and committed by one write
of COMMIT, which loads the committed copy from the shadow. The committed copy
is kept apart from the shadow and is not cleared by the configuration reset. A
commit sets pending. The receive side takes the committed copy through a
toggle handshake at its next multiframe start, and the transmit side takes it
synchronously at its next multiframe start. Before switching, each side walks
the 80 slots to find every tributary whose slot set changes, and holds those
as stuff from the end of the walk. The receive side does not switch at a
multiframe start that comes less than 64 cycles after its walk ends, and takes
the next one instead. When both sides have taken the map, the configuration
side sends a release and both sides restart the touched tributaries
(section 5). Pending clears at the release, and a commit while pending is
refused.

A commit is also refused while either data side is not ready. After its reset
the receive side takes the committed copy without a handshake, a few cycles
after the reset ends and more than 120 cycles before it becomes ready, so the
copy must not change then. A transmit reset clears the transmit side's record
of touched tributaries. While a commit is pending after that reset, the
transmit side therefore holds every tributary until the release, because the
receive side may still clear any of them.

9. Crossings
============

Every crossing uses one of the schemes listed below, and nothing else crosses.

=================== ================== ======================================== =============================================
From                To                 What                                     Scheme
=================== ================== ======================================== =============================================
clk_rx              clk_tx             80 write pointers                        Gray, two stages, bound of one clk_tx period
clk_tx              clk_rx             80 read pointers                         Gray, two stages, bound of one clk_rx period
clk_tx              clk_rx             Map not taken since the transmit reset   Level, two-stage synchronizer
clk_rx              clk_tx             Received Cm and CnD                      Context banks, qualified by a Gray count
clk_cfg             clk_rx             Committed map, release, register access  Toggle handshake, data held while open
clk_rx              clk_cfg            Map taken, access done, status, alarms   Toggles and levels through two stages
clk_cfg             clk_tx             Committed map, modes, programs, access   Synchronous, timed both ways
clk_rx, clk_tx      other data domain  Each data-side reset                     Reset synchronizer
ports               every domain       Resets                                   Reset synchronizer
=================== ================== ======================================== =============================================

The data of a handshake is held stable while the handshake is open and has a
maximum delay of one period of the receiving clock, so it has settled before
its qualifier has passed two stages.

An alarm toggle keeps each inversion for three clk_rx cycles, or two clk_tx
cycles for the transmit alarm, so that a clk_cfg edge outside the
synchronizer's window always samples it. Three clk_rx cycles are 2.1 ns, more
than one clk_cfg period plus the synchronizer's window at the fast end of
clk_rx, and two clk_tx cycles always span a clk_cfg edge. Each clk_rx toggle
has two hold registers of its own and the clk_tx toggle one. An event inverts
its toggle only while they are clear, and is otherwise merged into the
inversion before it, which changes nothing that software can see because the
ALARMS bits are sticky.

10. Floorplan
=============

10.1 Area and outline
---------------------

The estimated logic holds about 17,000 registers. About 3,500 of them are at
the store macros, and the rest are lane pipelines, the 80-entry accumulator,
pointer and synchronizer banks, and the register file. At 0.36 µm² for a scan
flop they take about 6,200 µm². About 63,000 other cells at an average
0.045 µm² add about 2,800 µm², so the standard cells need about 9,000 µm².
The macros take 7,344 µm², which is 21 × 280.9 µm² for the two-clock macros
and 4 × 361.2 µm² for the single-port ones.

At 62% starting utilization, counting cells and macros over the core, the core
is (9,000 + 7,344) / 0.62 = 26,360 µm². A 2:1 rectangle of that area is about
230 × 115 µm, with the long side east-west. The synthesized cell area replaces
this estimate, and the outline is fixed at RTL freeze.

The first synthesis at full size gave 104,684 cells with 25,498 registers and
14,727 µm² of standard cells, about 30% above the estimate, and placement with
scan flops and repair brought the cell area to about 17,300 µm². The store
logic that may sit in the channels is only about a quarter of the channel
area, so a core at 62% overall would leave the south region near 72% before
repair and above 80% after it. The core is therefore sized so that the south
region starts at 62%, with each channel at least 14 µm wide.

The outline was fixed at RTL freeze from the frozen netlist, which holds
14,689 µm² of standard cells (2,424 µm² of them store logic) and 7,343 µm² of
macros (5,618 µm² of them in the store band). The core and die are fixed
figures in the flow settings from then on, so that a later netlist or ECO
moves neither the outline nor the macro columns. The following table gives
the derivation, in which rows are 0.27 µm and sites 0.054 µm.

=================== ==================================================== ========================
Quantity            Rule                                                 Result
=================== ==================================================== ========================
Core area           (14,689 + 7,343) / 0.62                              35,535 µm²
2:1 height          √(35,535 / 2), up to whole rows                      133.38 µm (494 rows)
Core width          35,535 / 133.38, up to whole sites                   266.436 µm (4,934 sites)
Channel width       266.436 / 10 − 8.36 − 1.08                           17.2 µm
South region depth  (14,689 − 2,424 + 7,343 − 5,618) / 0.62 / 266.436    84.69 µm
Band depth          2 × 33.6 + 0.54 + 0.27                               68.01 µm
Core height         84.69 + 68.01, up to whole rows                      152.82 µm (566 rows)
Die                 core with 2.16 µm on every side                      270.756 × 157.14 µm
=================== ==================================================== ========================

The core is 1.74:1 and not 2:1. Its width comes from the 2:1 rectangle of the
whole area, but the depth of the store band is set by its two rows of macros,
and the band holds logic in only about a quarter of its channels. The rest of
the logic and the south macros need 84.69 µm below the band to start at 62%,
which makes the core 19.44 µm taller than the 2:1 rectangle, at 54.1% overall.
The die area is 42,547 µm², within the specification's limit of 42,550 µm².
The floorplan and placement check fails a layout whose core or die differs
from these figures by one database unit.

10.2 Store band
---------------

A single row of 20 store macros along the north edge would leave channels of
about 3 µm beside pin edges that carry 210 pins each, which cannot be routed.
The store therefore sits in a north band two macros deep, 67.2 µm, as ten
columns of two macros with their pins facing west. Ten columns across 230 µm
give a column pitch of 23 µm, which leaves a channel of 14.6 µm west of each
column. A channel must stay at least 14 µm wide, because the kit's rows
narrower than that beside a macro get no tap cells.

Each channel holds the store logic of the two macros beside it: their wrapper
registers and the write unit (last transport stage, rotation and masks) of the
slice that owns them, about 240 µm² a column. The channel beside a macro
belongs to that macro's slice, and each slice's cells are fenced into its own
channels, one region a slice. The store readers of the transmit side stay
outside the fences. Each reader selects its slot's word state from the 80 read
pointers, and four fenced copies of that selection pulled the pointer buses
into four places across the band (layout run 7 in the run records). With one
fence for all slices, the readers drifted toward the transmit logic and their
buses took most of M6 across the south row of macros (layout run 5). The band
is budgeted as a region of its own, as the following table shows.

================ =========== ============== ============== ==============
Region           Area (µm²)  Macros (µm²)   Cells (µm²)    Utilization
================ =========== ============== ============== ==============
North band       15,456      5,618          4,000          62%
South region     10,994      1,726          5,000          61%
================ =========== ============== ============== ==============

The receive and transmit logic is kept out of the channels, which carry the
escape routing of 420 macro pins each. The clock tree is built with the fences
lifted, so that the leaf buffers of the channel registers and the buffers of
the macro clock pins stand beside their sinks, and each buffer in a channel
then joins that channel's fence. Built outside the fences they formed a strip
along the south edge of the band at four times the average power density. Slices take the columns in order from
west to east, so slice s uses the five macro positions from 5s, counted down
each column and then eastward.

10.3 South region
-----------------

The south region takes the core below the store band, 84.8 µm deep and 22,595 µm² in layout run 22. From west to east it holds a strip of
receive port registers along the west edge, the two receive state macros
stacked and mirrored so that their pins face east, the receive logic in the
southwest, the configuration logic in the south centre with the dual-clock
context macro just below the band, the transmit logic in the southeast, the
transmit state and impairment macros with their pins facing west, and a strip
of transmit port registers along the east edge. Every macro's pins face the
logic that drives it. The floorplan script places the macros and pins by query
from this order, and holds keep-out halos around them.

In the layout each pair of state macros stands back to back on the south
edge, the receive pair in the west and the transmit pair in the east, and the
context macro stands at the middle of the south edge.

10.4 Pins and layers
--------------------

The receive pins lie on the west edge and the transmit pins on the east edge,
both on M4 and M6 within the south region, from 12 µm above the core's south
edge up to the store band, so that they meet the port registers and not the
store channels. The pin placer gathers them next to their registers, and in
layout run 22 the 325 receive pins span 64.1 to 86.9 µm and the 322 transmit
pins 64.7 to 86.8 µm above the die's south edge. The configuration and
test pins, 143 in all, lie on the south edge on M5 and M7, and the clock and
reset pins at the southwest corner of the south edge. Lanes are placed from
south to north in lane order.

Signals use M2 to M7 and reach the cells' M1 pins by vias. The power grid
uses the kit's M1 and M2 rails, M5 straps every 2.7 µm, M6 straps every
10.8 µm with a pair just south of the store band, and M7 straps every
10.8 µm. The M8 and M9 mesh repeats at a third of the store column pitch
(8.88 µm), so that an M9 pair of straps lies over the middle of every store
column, and a pair of each runs along every core edge. The M8 pitch is eased
to 8.74 µm so that whole pairs fit between the south and north edges. Over
each macro its own M5 straps every 2.16 µm reach the macros' M4 power pins,
with M6 straps every 5.4 µm and M7 straps every 4.32 µm above them. The M9
straps are the block's power pins.

11. Clock trees
===============

Port budgets count from the mean clock arrival at the port registers, which is
the sign-off convention, so the port paths do not depend on the insertion
delay itself. They depend on how far each port register lies from its
domain's mean, and section 12.3 shows that 10 ps is the most that the hold
margins at the receive inputs and at the framer allow. The tree target follows
from this. The port registers of each domain are built to the target within
10 ps, and every other sink within 30 ps of it, which keeps the skew within
the 60 ps of the specification.

The farthest sinks of clk_rx and clk_tx are in the northeast channel, about
330 µm from the clock pins by Manhattan distance. A buffered trunk on M6 and M7
with a non-default rule costs about 0.6 ps/µm at SS, so about 200 ps, and the
clock mux and three levels of local buffering add about 110 ps. The target is
320 ps at SS for every sink of clk_rx and clk_tx, and for clk_cfg counted from
the clk_tx pin, which leaves 60 ps below the specification's 380 ps. clk_cfg
reaches only the south centre, so its tree after the divider is short enough
to meet the same target, well within its own limit of 450 ps. These are
estimates until the first clock-tree run.

In shift mode the matched delay at the clk_cfg mux replaces the divider's
delay, and clk_scan reaches every sink at the same target.

12. Budgets
===========

12.1 Logic per stage
--------------------

A register-to-register path at SS has 709.2 ps. The clock-to-output of a scan
flop (about 95 ps), its setup (about 35 ps), the setup uncertainty of 21.3 ps
and about 8 ps of OCV on the unshared part of the clock path leave about
550 ps for logic and wire. At about 25 ps a gate at SS, and with room for the
wire of a local net, that is about fifteen gate levels. Multiplexers over 80
inputs and additions modulo 952 get their own stages. A buffered wire across
the 230 µm of the die costs about 180 ps, so long buses get pipeline registers.

12.2 Macro paths
----------------

The macro figures below rest on the typical-only view with a 10% derate, and
are estimates.

============================================ ==================================================
Path                                         Budget
============================================ ==================================================
Macro clock-to-output                        218 ps typical, 240 ps with derate
Read data to wrapper register                709.2 − 240 − 35 − 21.3 − 10 = 403 ps of wire
Rising edge to falling-edge register         354.6 − 95 − 35 − 65.8 − 29 − 5 = 125 ps of wire
Falling-edge register to macro pin           354.6 − 95 − 20 − 55 − 56.8 − 29 − 10 = 89 ps of slack
Macro input hold at FF                       354.6 + 35 − 55 − 8 − 10 = 316 ps of margin
============================================ ==================================================

The terms are the macro clock-to-output with derate, a flop's setup of 35 ps
or the macro's setup or hold of 55 ps with derate, the uncertainty, 10 ps of
skew between a wrapper register and its macro, 5 ps of OCV, 20 ps of wire, and
a flop clock-to-output of 95 ps at SS or 35 ps at FF. The path from a
rising-edge register to a falling-edge one has half a period and no logic.
A half-period path takes the setup uncertainty between edges of opposite
sense, 65.8 ps from a rising launch and 56.8 ps from a falling one
(section 17.5), and keeps about 29 ps of clock-path spread, because
pessimism is removed for equal edges only (gmp_port Layout Runs,
section 23).

The falling-edge input registers launch half a period after the macro's
capturing edge, so hold at the 3,316 macro input pins is met with about 316 ps
to spare at every corner, with no hold buffer and no clock offset.

12.3 Ports
----------

The port budgets count from the mean clock arrival at the port registers.
The margins below take a register spread of 10 ps from the mean, 5 ps of OCV
at SS and 4 ps at FF, a flop setup of 35 ps, a flop hold of 0 ps at FF, a
clock-to-output of 95 ps at SS and 35 ps at FF, and a pin buffer and wire of
40 ps at SS and 10 ps at FF.

========================== ============================================ ============
Port and check             Derivation                                   Margin
========================== ============================================ ============
Receive inputs, setup      709.1 − 320 − 21.3 − 35 − 10 − 5 − 40        278 ps
Receive inputs, hold       20 + 10 − 0 − 8 − 10 − 4                     8 ps
Transmit outputs, setup    709.2 − 280 − 21.3 − 10 − 5 − 95 − 40        258 ps
Transmit outputs, hold     −10 − 4 + 35 + 10 − 15 − 8                   8 ps
Marker input, hold         0 + 10 − 0 − 8 − 10 − 4                      −12 ps
AXI inputs, setup          1418.4 − 710 − 42.6 − 35 − 10 − 5 − 40       576 ps
AXI inputs, hold           0 + 10 − 0 − 8 − 10 − 4                      −12 ps
AXI outputs, setup         1418.4 − 710 − 42.6 − 10 − 5 − 95 − 40       516 ps
AXI outputs, hold          −10 − 4 + 35 + 10 − 0 − 8                    23 ps
========================== ============================================ ============

cfg_phase has the budget of the transmit outputs. The receive inputs and the
transmit outputs close without delay cells as long as the port registers stay
within 10 ps of the mean. The 68 inputs with a hold budget of 0 ps, the marker
and the AXI inputs, need about 15 ps of delay cells each.

12.4 Hold buffers
-----------------

The share of hold buffers and delay cells is estimated below against the
specification's 7% of the standard-cell area.

================================================ ==============
Source                                           Share
================================================ ==============
Macro input pins                                 0%
Receive and transmit ports                       0.2% at most
Marker and AXI inputs                            0.1%
Paths between clk_cfg and clk_tx                 1.0%
Short paths within a domain at FF                0.5%
Scan shift between leaf clusters and domains     3%
Total                                            4.8%
================================================ ==============

The paths between clk_cfg and clk_tx are about 800 endpoints, mostly the
committed map, which may need up to 30 ps each at FF. Counted link by link,
scan shift needs about 1%, but 3% is kept for it until the chain order is
known.

12.5 Static IR drop
-------------------

The specification allows 2% of the 0.63 V supply, 12.6 mV, on each rail. The
analysis uses 2.0 mW for each store macro and for the dual-clock context macro,
1.0 mW for each single-port state macro, 46 mW in all, and about 35 mW of
logic, so about 130 mA at 0.63 V. The north band draws about 89 mA of that in
58% of the area, so it sets the grid. The logic figure counts the clock tree
and the registers at 1.41 GHz with light data activity, and the power of the
workload run replaces it. The drop is shared out as the next table shows, from
the kit's layer and via resistances. These are estimates.

================================================ =============
Part of the grid                                 Drop
================================================ =============
M9 and M8 mesh from the pins                     3 mV
Via stacks from M8 to the M5 straps              2 mV
M5 straps                                        2 mV
Vias to the rails and M1 and M2 rails            2 mV
Total, against 12.6 mV                           9 mV
================================================ =============

The sign-off command counts each macro's power as its Liberty's clock-pin
energy at the workload's activity plus the 2.0 mW or 1.0 mW above, which gives
9.7 mW for each store macro and 4.9 mW for each state macro. The power of the
workload run is then 296.7 mW, of which 224.2 mW is in the macros, and the grid
is sized for that figure. With M5 straps every 10.8 µm and M7 straps every
21.6 µm the drop was 13.2% on VDD (layout run 14). Most of it lay in the
single-cut via stacks from the M2 rails to the M5 straps under the clock
buffers along the band's south edge, whose rows carry four times the average
power density, and in the M5 straps over the macros. The grid of section 10
gave 1.74% on VDD and 1.47% on VSS in layout run 15.

13. Sign-off plan
=================

There is one level, gmp_port, signed off in two modes, func and shift, at the
SS, TT and FF corners. The limits of the specification hold the periods, the
uncertainty, the port budgets, the crossing bound of one period, a cell ceiling
of twice the estimate, the IR drop with the macro powers above, the routing
layers, and the throughput goals of at least 451 Gb/s on the receive and
transmit figures that the workload run of the testbench prints. The outline
joins the limits at RTL freeze.

The sign-off command checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at the slow and fast corners with extracted parasitics and 5% OCV
(10% on the macros' typical-only views), port budgets and the spread of port
registers, slew, capacitance and fanout, placement, routing, antennas, the
power grid and static IR drop, and DRC and LVS. The project's own scripts
measure the rest, which the next table lists.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Measured by
   * - Skew at most 60 ps, insertion at most 380 ps (450 ps for clk_cfg)
     - Clock script on the routed database, per domain, mode and corner
   * - Port registers within 10 ps of the mean
     - Clock script
   * - Clock-pin slew at every pin of each tree
     - Clock script at each corner and mode
   * - Hold buffers and delay cells at most 7%
     - Hold-buffer share script
   * - SLVT cells at most 35%
     - Cell census script
   * - Utilization by region, keep-outs, pin sides, macro orientation,
       routing layers
     - Floorplan check on the placed design
   * - 16 chains with lockup latches
     - Scan check and a shift simulation of every chain
   * - No unknown control output after reset
     - Four-state simulation
   * - Fill sample to Cm ready within 12 cycles
     - Assertion in every testbench run
   * - One-cycle accumulator update
     - Assertion in every testbench run
   * - Hold by clock pair and macro
     - Hold report at every corner

14. Release 1.1
===============

14.1 Cause
----------

Release 1.0 leaves the start-up overflow open (gmp_port Design Review,
row 28). After a store restart the transmit side has no received Cm for up to
a multiframe, so it sends Cm 0, takes no word, and cannot end start-up. The
receive side meanwhile fills the 16-word store and drops the rest of the
multiframe, about 1,700 counted drops a tributary after every restart.
Start-up then ends with 16 words held, and while the filter drains the surplus
about one word a multiframe, single words are still dropped and counted. A
test set that counts overflows at every start-up and map change is not
acceptable to its user.

Release 1.1 makes two changes. The rules that they give at the ports are
stated in the gmp_port Interface, section 5, and nothing changes in the
registers or in the decision after start-up.

14.2 Start-up discard
---------------------

While a tributary is in start-up, a word start that reads nothing advances
r_next by one when the registered fill test shows 9 to 16 words, and the
published pointer follows as it does after a read. The macro is not read and
nothing is counted. A discard already at 8 words would take each word as it
arrived, so the tested fill would sit at 7 whenever a data word started, and
at a low Cm start-up would never end (gmp_port Design Review, row 45). No
flop is added for the test: in start-up nothing underflows, so the register
of the empty test holds the test of 9 to 16 words there. A fill that reads
above 16 comes from a write pointer that the receive side has not yet
restarted after a map change, and a discard on it would run the read pointer
past the write pointer (row 46). A word start that reads never
discards, so each pointer still moves by one at most once a round and every
Gray step stays a single bit. During a receive reset the reset copy holds
r_next at zero, so no discard is made. The receive side writes at most one
word a round, so when start-up ends the store holds 8 or 9 words plus those
still in publication and synchronization, which gives the range of the first word
sent that the gmp_port Interface, section 5, states. Start-up ends as in
release 1.0, at the first data word that finds 8 words or more.

The discard also runs while a map change holds the tributary, because the
transmit side holds it until its next multiframe start after the release
while the receive side has already restarted it. It is stopped while the
tributary's offset or freeze is enabled, so that a frozen Cm of 0 overflows
and counts as the user asked. The program sits in the single-port impairment
macro, which the decision reads once a multiframe, so it cannot be read at
every word start. One flag per tributary on clk_tx therefore holds the
offset-or-freeze enable that the latest decision read. The transmit reset, the
receive reset and every restart of the tributary clear its flag, so that a
flag left from a tributary's earlier life never stops the discard of a new
one.

Before the release of a map change a held tributary that is still in start-up
may discard against a receive pointer that the receive side has already
cleared, so its tested fill can read above 16 for a few rounds. The release
restarts both pointers, so no word is lost, but the fill range of section 5
holds only outside that window.

14.3 Receive side after a transmit reset
----------------------------------------

After a transmit reset the transmit side runs no round until its cadence has
restarted and it has taken its map again, one to two marker periods, so it
cannot discard. A flag on clk_tx is set by the transmit reset and cleared when
the transmit side takes its map. Where a commit was pending at the reset, the
transmit side holds every tributary until that commit's release and then
restarts them all, so the flag stays set until the release. Cleared at the
map take, it would let the receive side fill the stores of untouched
tributaries while the transmit side discarded from them, and the restart at
the release would then move their read pointers by more than one Gray step. It reaches clk_rx through a new two-stage
synchronizer, and while it is set the receive side holds every pointer at
zero and drops every data word uncounted, as it does during the reset itself
through the reset copy of section 8.3. Power-on is the same case. The
crossing has its own row in section 9 and its own entry in the sign-off
configuration.

The change adds the registers listed below. The first draft of the change
expected only the synchronizer (gmp_port Design Review, row 40).

============================== ========= ======= =====================================
Registers                      Clock     Count   Use
============================== ========= ======= =====================================
Restart flag                   clk_tx    1       Flag of section 14.3
Map-retake synchronizer        clk_rx    2       Flag of section 14.3 into clk_rx
Offset-or-freeze flags         clk_tx    80      One a tributary, section 14.2
============================== ========= ======= =====================================

14.4 ECO and layout
-------------------

Release 1.1 was to be made as a functional ECO on the routed layout of
release 1.0. The RTL and scripts of release 1.0 stay as they are, and its
routed database is rebuilt from the release commit. The RTL change is a patch
that make applies to a copy, and the patched RTL is synthesized with the same
script. The fan-in cones of the registers that differ are copied into the
routed database, each reused net proved equal by a solver, and the gates left
without a load are removed. Only new and resized cells are placed, with every
other cell locked, the new flops are scan flops in chains of their own clock,
clocked from nearby leaf buffers of their tree, and the touched nets are
routed again incrementally.

The final change touches the start-up tests, reads and underflow counts of
all 80 tributaries, so its patch came to 3.9% of the cells and its detailed
route did not converge (gmp_port Layout Runs, section 17). Release 1.1 is
therefore laid out by the release's own stages in the outline fixed at the
first freeze, with the release 1.0 floorplan and grid, and with every signal
pin copied from release 1.0's layout, so that ports, pins, pin order and
outline stay as released. Placement and the clock tree are built again. The
sign-off configuration compares the result with release 1.0 in its frozen
table, and every target of this specification is measured again on the new
layout. Release 1.0 stays buildable from its release commit.

15. Release 1.2
===============

15.1 Cause
----------

Release 1.1 could not be made as a patch on the released layout. Its change
of 4,496 cells did not route in the read pointer logic of the southeast,
where the south region runs at about 72% (gmp_port Layout Runs, section 17),
and the block holds no spare cells, so a fault found after the base layers
are fixed could not be mended in metal alone. Chip integration also needs two
views that release 1.1 lacks: an abstract whose supply pins the chip's grid
can reach, and timing views of the scan-shift mode.

Release 1.2 adds spare cells, a correct abstract and the shift-mode timing
views, and changes no function. Its RTL, reference model and testbench are
those of release 1.1, and nothing changes at the ports, in the registers or
in the targets of this specification. The release exists for the one after
it, which is to mend a fault in metal only on release 1.2's layout, with a
frozen table that keeps release 1.2's base layers. The change was reviewed
against the requirements, this specification and release 1.1 as it landed,
and rows 47 to 53 of the gmp_port Design Review hold the findings.

15.2 Sources
------------

Release 1.1 was kept as patches on the sources of release 1.0. In release 1.2
the patches are folded into ``rtl/``, ``model/`` and ``tb/``: each file that
they touch is applied and committed, the reference model included, because the
testbench calls functions that the patch changed there. The next patch
therefore applies to the release's own sources.

Three files that the build still reads move out of ``eco/`` to where they
belong. Release 1.0's pin extract is now ``flow/release_1_0_pins.def``, the
pin source that keeps the pins and pin order of releases 1.0 and 1.1. The
recorded figures of the release bases are ``runs/release_1_0.expected`` and
``runs/release_1_1.expected``, and the design description is ``design.json``
at the top of the repository. ``eco/`` then holds only the next change, and
no patch is pending.

Synthesis of ``rtl/`` with release 1.1's script must give release 1.1's
netlist byte for byte. ``make release-1.1-check`` shows the rebuilt release
1.1 layout to be layout run 24 and compares the two synthesized netlists.
Equivalence proves the routed layout of release 1.2 against the RTL in
``rtl/``. Releases 1.0 and 1.1 stay buildable: ``make release-1.0-layout`` and
``make release-1.1-layout`` extract the commits whose messages say "Release
1.0" and "Release 1.1" into separate folders and build them there by the rules
of their commits.

15.3 Spare cells
----------------

Spare cells are added in groups after global placement and before the clock
trees, to about 1% of the standard-cell area. A group holds the kinds that
small fixes use, all of them cells of the kit's RVT library, the flavour of
four in five placed cells, so that a fix gets the delays that its neighbours
were timed with and the SLVT share does not grow. The smallest drives
(``*xp*``) are left out, because the flow bars them for routability. The next
table gives a group's cells and their count in the layout of release 1.2
(layout run 25) and in that of release 2.1 (layout run 33).

=================== ================== ===================== ============ ============
Kind                Cell               Per group             Run 25       Run 33
=================== ================== ===================== ============ ============
Inverter            INVx1              2                     280          280
Buffer              BUFx2              2                     280          280
Two-input NAND      NAND2x1            2                     280          280
Two-input NOR       NOR2x1             2                     280          280
Two-input XOR       XOR2x2             1                     140          140
AOI22               AOI22x1            1                     140          140
OAI22               OAI22x1            1                     140          140
Tie-high            TIEHIx1            1                     140          140
Tie-low             TIELOx1            1                     140          140
Flop, rising edge   DFFHQNx1           1                     140          140
Flop, falling edge  DFFLQNx1           1 in a channel        30           30
Group               14 (15 in a channel)                     1,990        1,990
=================== ======================================== ============ ============

A south group takes 1.414 µm² and a channel group 1.706 µm². XOR2x2 is used
because it is narrower than XOR2x1. Buffers are taken from the kit's buffers
and not from its HB delay cells, which the hold-buffer share counts wherever
they stand.

The inputs of the NAND gates are tied to the group's tie-high cell, and the
inputs of every other gate and the D inputs of the flops to its tie-low cell,
so that a fix can use a gate with only some of its inputs. The outputs are
left open. A group has at most 27 tied inputs of about 0.5 fF, about 14 fF on
its two tie cells. The gates, the tie cells and the tie nets are dont_touch,
so that repair neither removes the gates, since they drive nothing, nor
resizes them. A fix later connects a spare by metal alone, cutting its inputs
from the tie nets.

15.4 Placement of the spares
----------------------------

The south region is 266.4 µm wide and 84.8 µm deep (section 10.3). A grid of
17 columns of 15.67 µm and 5 rows of 16.96 µm covers it, starting half a pitch
in from the core's southwest corner, so that each of the 85 points stands at
the centre of its cell of the grid. No point of the region lies farther than
√(7.84² + 8.48²) = 11.5 µm from a grid point, and a group's cells start in
three rows about 1.8 µm long around its point. A logic cell therefore has a
spare of each kind within about 12.5 µm, against the rule of 15 µm in a
straight line. On a grid of 20 µm the same sum gives 16.8 µm, over the rule
(gmp_port Design Review, row 48). The 8 grid points that fall on a south
macro or its halo are dropped.

The grid is denser in the read pointer logic, where the patch of release 1.1
failed to route. Every square of the grid that this logic fills to a fifth or
more gets a group at its centre as well. In the placement of release 1.2 the
logic lies in 13 squares between x = 104.0 and 182.4 µm, east of the
configuration logic, and these take 13 groups, so the pitch there is about
11 µm. In the placement of release 2.1 (layout run 33) the logic lies in 15
squares between x = 135.4 and 213.7 µm, which take 15 groups in the same way.
A fix in that logic is likely to touch many tributaries at once, and a spare
farther away would add wire where routing is hardest. The places of the south
region that are still farther than 12 µm from a group, along the macros and
the edges, are then taken on a lattice of 2 µm, the farthest first, and each
gets a group, 20 in layout run 25 and 18 in layout run 33. The margin of 3 µm
to the rule covers the length of a group and the cells that repair adds
later.

Each store channel is 17.2 µm wide (section 10.1) and about 67.5 µm tall. Its
column holds three groups, at a sixth, a half and five sixths of the height of
its store logic, the macro clock buffers included, and across the middle of
that logic. One group at mid-height would leave the ends of the channel about
34 µm from a spare. Each channel group joins the fence group of the slice
whose channel holds it, so that detailed placement keeps it there and the
floorplan check accepts it as store logic (gmp_port Design Review, row 51).

The groups are legalized with the design's cells left in place unless a spare
needs their sites, and are then locked, so that later legalization around
new buffers cannot move them out of reach. The region of a south group is
the domain of most registers in a window of 24 µm around it. The next table
gives the spares of layout runs 25 and 33 by region, with the clocks of their
flops.

===================================== ================ ============= ============= ============= =============
Region                                Flop clocks      Groups run 25 Area run 25   Groups run 33 Area run 33
===================================== ================ ============= ============= ============= =============
Receive logic, southwest              clk_rx           40            56.6 µm²      42            59.4 µm²
Configuration logic, south centre     clk_cfg          8             11.3 µm²      6             8.5 µm²
Transmit logic, south centre and east clk_tx           62            87.7 µm²      62            87.7 µm²
Store channels                        clk_rx, clk_tx   30            51.2 µm²      30            51.2 µm²
Total                                                  140           206.7 µm²     140           206.7 µm²
===================================== ================ ============= ============= ============= =============

The groups of the read pointer logic are counted in the transmit logic. The
total is 1.16% of the other standard-cell area in layout run 25 and 1.15% in
layout run 33, over the 1% planned, because of the groups along the macros
and edges that the distance rule needs. On layout run 25 the farthest logic cell from a spare of
some kind is 14.0 µm away in a channel and 13.0 µm in the south region.

15.5 Spare flops
----------------

Spare flops are non-scan flops, DFFHQNx1 and, where a falling-edge register is
needed, DFFLQNx1. They stay out of the 16 chains, and the floorplan check's
scan-flop count and scan-enable rule, the chains and the shift simulation are
those of release 1.1 (gmp_port Design Review, row 53). A fix that uses a spare
flop lists it as unscanned. With D tied, a spare flop only reloads its
constant at each clk_scan edge in shift mode.

The flops are not dont_touch, because a dont_touch flop stops the tree
builder. Each takes the output of its domain's clock mux, the net that the
domain's registers take before the tree, so the tree builder balances it with
the other sinks, and in shift mode it takes clk_scan through the mux as the
other registers do. A south flop is clocked by the domain of its region:
clk_rx in the receive logic, clk_tx in the transmit logic and clk_cfg in the
configuration logic.

The store channels run on three edges: the macro input registers on the
falling edge of clk_rx, the write unit on the rising edge of clk_rx and the
read data registers on the rising edge of clk_tx. A register before a macro
input cannot be made from a rising-edge spare. Its hold at FF would be about
35 − 55 − 8 − 10 = −38 ps, from a clock-to-output of 35 ps, the macro's hold
of 55 ps with derate, 8 ps of uncertainty and 10 ps of skew (section 12.2),
and the buffers that would mend it cannot be added in metal (gmp_port Design
Review, row 52). A falling-edge register launches half a period earlier and
keeps the margin of section 12.2. Each channel group therefore holds a
DFFLQNx1 on clk_rx and a DFFHQNx1 on clk_tx, three of each in a channel.

15.6 Spare report
-----------------

A short script, the spare report, lists the spares by kind, region and
channel, with each flop's kind and clock. On release 1.2's layout it fails
where a logic cell has no spare of some kind within 15 µm in a straight line
between cell centres, where a channel lacks its falling-edge flop on clk_rx
or its rising-edge flop on clk_tx, and where a spare input is not tied or a
spare output is connected. A logic cell is any placed standard cell other
than spares, tap, fill and decap cells. The report is seen to fail once on a
bad DEF in ``tests/cases/``.

On the layout of a later metal-only ECO the distance rule cannot hold. A used
spare becomes logic, and the nearest free spare of that kind for its
neighbours then lies a pitch away, beyond 15 µm. The release that the spares
exist for would then fail the report (gmp_port Design Review, row 49). In its
ECO mode the report therefore compares the layout with release 1.2's. It fails
where a spare that no fix uses has changed kind, place or tie-off, and it
gives the distance coverage, the share of logic cells with a spare of each
kind within 15 µm, as a figure without judging it. The ECO mode is seen to
fail once on a moved spare and once on an untied one.

15.7 Counting
-------------

Spare cells are placed cells and count in placement, utilization, power, IR
drop, and the hold-buffer and SLVT shares. They are not in the synthesized
netlist, and the synthesized cell count and the check of the registers that
nothing reads, which reads that netlist, count without them. The spares,
206.7 µm² in layout runs 25 and 33, raise the utilization of the south region
by about 0.9 points, and the power of the spares is their leakage and the
clock pins of the spare flops, which the workload run's power and the IR
analysis include.

15.8 Abstract and shift-mode views
----------------------------------

The M9 straps, which are the block's supply pins, end 2.15 µm inside the die,
at y = 2.151 to 154.989 µm of 157.14 µm. With M9 open only over each pin, a
chip M9 strap on the same centre meets the obstruction at the block's edge and
must stop there. The block's strap then joins nothing. Vias from the kit's Pad
layer do not fit either, because the VDD and VSS centres of a pair are 2.6 µm
apart and the Pad layer needs 2.0 µm of spacing (gmp_port Design Review, row
47).

The abstract of release 1.2 therefore blocks M1 to M8 over the whole outline,
and M9 everywhere except a column over each supply strap that runs from the
die's south edge to its north edge. A column is the strap's width plus the
kit's spacing for that width on each side, 1.6 + 2 × 1.0 = 3.6 µm, where
1.0 µm is the M9 spacing of the kit's technology LEF for wires 1.0 µm wide or
more that run side by side for 1.8 µm or more. A chip M9 strap of the same
width on the same centre then crosses the block's edge and lies on the
block's strap along its whole length. The columns of a VDD and VSS pair,
2.6 µm apart, join into one opening 6.2 µm wide, and M9 stays blocked over
the 2.68 µm between pairs at the regular pitch of 8.88 µm. Signal pins stay
under the block-wide obstruction of M1 to M8, as the layout tool writes it.

The abstract script (``make check-abstract``) fails on an abstract where an M9
obstruction overlaps the column of a supply pin anywhere between the die's
south and north edges. It judges the supply pins only, because the obstruction
of M1 to M8 covers all signal pins by design (gmp_port Design Review, row 53).
It is seen to fail once on a bad LEF in ``tests/cases/``.

Release 1.2 adds Liberty views of the scan-shift mode at SS, TT and FF to the
three functional ones. They are written from the shift-mode constraints, one
corner in a session as the functional views are. In shift mode clk_scan is the
only clock (section 8.2) and times all arcs of these views, and the chip holds
test_mode and scan_en at 1 while the chains shift. Figures that rest on the
macros' typical-only views are estimates, as in the functional views.

15.9 Layout
-----------

Release 1.2 is laid out by the release's own stages in the outline fixed at
the first freeze, with release 1.1's floorplan, macros, grid and fences, and
with the signal pins of ``flow/release_1_0_pins.def``, which are those of
releases 1.0 and 1.1. The spares go in after global placement, so placement
and the clock trees are built again around them, and the result is a new
layout and not a patch on release 1.1's.

The sign-off configuration compares the layout with release 1.1's, rebuilt
from its release commit and shown to be layout run 24, in a frozen table that
keeps ports, pins, pin order and outline. Each target of this specification is
measured again on the new layout, and release 1.2 is signed off on a clean
run. The checks that release 1.2 adds are listed below.

====================================== ========================================================
Check                                  Fails on
====================================== ========================================================
Spare report                           A logic cell without a spare of each kind within 15 µm,
                                       a channel without its two flops, an untied spare
Spare report, ECO mode                 An unused spare moved, changed in kind or untied
Abstract script                        An M9 obstruction over a supply column
Synthesized netlist against 1.1        Any byte that differs from release 1.1's netlist
Frozen table against release 1.1       A change of ports, pins, pin order or outline
====================================== ========================================================

16. Release 1.3
===============

Release 1.3 is a metal-only change of release 1.2's routed layout, built from
the commit whose message says "Release 1.3" (eeeaa3e). It mends the two faults
of the gmp_port Design Review, rows 54 and 55, that fit in release 1.2's spare
cells. The alarm toggles gain the hold registers of section 9, so that the
configuration side never misses an alarm event, and config_regs tests
readiness before it tests whether an address is mapped, so that every address
in the range of a side that is not ready answers SLVERR. ID bits 7 to 4 read
revision 1. The change rewires 27 spare cells, 5 of them flops, and adds,
removes, resizes and moves no cell, so every other path keeps the placement,
clock trees and hold fixing of release 1.2. Rows 59 to 63 of the gmp_port
Design Review hold the review of the change, and the clean sign-off run of
release 1.3 (commit 3a2ecaf) is recorded in the gmp_port Layout Runs,
section 25.

Its RTL and testbench patches and its netlist change stay in ``eco/`` and
run only from that commit. ``make release-1.3-layout`` extracts the commit
into its own folder and rebuilds the layout there, which is layout run 27.

17. Release 2.0
===============

17.1 Changes
------------

Release 2.0 mends faults of release 1.3 against the gmp_port Interface that
need logic in the base layers, so every layer changes and the block is laid
out again in the same outline (section 17.6). Its RTL starts from release
1.3's, with the metal change folded into ``rtl/``, so the toggle hold
registers are ordinary registers of the RTL. The changes are listed below with
the logic that each adds.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Change
     - gmp_port Interface
     - Added logic
   * - Start-up, received values after a reset, read pointer publication
       (section 17.2)
     - Sections 5 and 6.1
     - 172 flops
   * - Transmit framing after a multiframe start (section 17.3)
     - Section 7
     - 236 flops, 57 a lane and 8
   * - RX_JC after a map change (section 17.4)
     - Section 4.2
     - 1 flop, about 94 cells
   * - UNDERFLOWS read sum in 16 bits (section 17.4)
     - Section 8.1
     - No register
   * - Revision 2 in ID (section 17.4)
     - Section 8.2
     - No register
   * - Duty-cycle allowance in the constraints (section 17.5)
     - None
     - None
   * - Held Cm and CnD over a map-change hold (section 17.7)
     - Section 6.2
     - 1 state-row bit, 3 flops
   * - Let-go of back-to-back commits (section 17.7)
     - Section 11
     - 16 flops

17.2 Start-up and received values
---------------------------------

The receive multiframe count restarts with the receive reset before the
transmit side's copy of that reset ends, so the first change of the
synchronized count after a receive or transmit reset is a receive multiframe
completed after the reset. cm_decision takes the context banks from that first
change on (section 4.4).

cm_decision reports with each decision whether it used received values, down
five stages of its pipeline. tx_read_pointer keeps one flag per tributary
beside the offset-or-freeze flags of section 14.2. A decision that used
received values, or was made under an offset or freeze, sets the flag, and
every other decision clears it, as do the transmit reset, the receive reset
and the tributary's restart. The test that ends start-up also needs the flag,
so that start-up never ends on a word of a multiframe whose Cm was decided
before the restart while the decisions that follow fall back to a received Cm
of 0. The fill tests that are registered one cycle ahead take the cleared read
pointer in the cycle of a restart, so the first word start after a restart
never judges the fill from before it.

A multiframe start can cut a round shorter than the pipe from the word
decision to the publication stage, and a move of the next round must not then
be published with the round before. Each tributary keeps its moves in three
bits, by round count modulo 3, and each round's tag travels down the pipe to
the publication stage. The check of the published pointer keeps the pointer
at each round start by tag, and a further check asserts that the tag at the
publication stage is that of the round whose start it meets.

17.3 Transmit framing after a start
-----------------------------------

A multiframe start can come anywhere in a multiframe, and the JC staging, the
distributor's Cm and the decisions follow it. Each tx_lane keeps a copy of the
latest frame 0 overhead that it sent with fresh decisions, 38 bits with a
valid bit, the tributary and its Cm. cm_decision signals when the frame 0
decisions are complete, and a start that comes before that makes frame 0
repeat the copy, so that the distributor takes the same Cm again. The copy
clears while its tributary is held by a map change. A frame start that meets
a running scan of the slot map waits and starts its scan when the current one
ends, and the overhead that the ended scan still stages is then discarded.

The distributor takes each lane's Cm at the frame's third JC row instead of at
the frame start (section 4.3), so a JC counts only once it has been sent
whole, and its data-flag check compares with the Cm that the update used
(section 18.1 gives the load of all lanes in one cycle). The gmp_port
Interface, section 7, states the decisions that a start keeps from being
sent.

17.4 Registers
--------------

The read of UNDERFLOWS adds the stored count and the pending count in 16 bits,
so the sum wraps from 0xFFFF to 0 and never sets bit 16.

An RX_JC read takes the history flag of the row that it reads, by an 80-to-1
select registered in the cycle in which the macro reads the row, and shows Cm
and CnD 0 while the flag is clear. The receive side's switch to a new map
clears the flag of every touched tributary and the merge of its first JC under
the new map sets it again. The CRC status bits and the CRC error counts are
read as stored.

ID bits 7 to 4 are the revision, 2 in release 2.0, so ID reads 0x474D5024
with four slices (3 and 0x474D5034 in release 2.1).

17.5 Duty-cycle allowance
-------------------------

The gmp_port Integration Notes allow clk_tx and clk_rx a duty cycle of 45% to
55%, and the constraints of both modes time that allowance. A setup check
between edges of opposite sense takes 35.5 ps more uncertainty, 5% of the
period. A check from a rising launch into a falling capture takes 9 ps more,
because both clock inputs of each clock-root mux carry the clock and switch
together, which makes the mux's falling output faster than its Liberty
tables give (gmp_port Layout Runs, section 23). Pessimism is removed for equal
edges only, because the rising and falling delays of the shared clock buffers
need not vary together. The setup uncertainty of clk_tx and clk_rx is
therefore 56.8 ps from a falling launch into a rising capture and 65.8 ps
from a rising launch into a falling capture. In shift mode clk_scan gets the
same 5% allowance, 250 ps, and the same 9 ps, which gives 400 ps and 409 ps.

17.6 Layout
-----------

Release 2.0 is laid out by the release's own stages from ``rtl/``, in the
outline fixed at the first freeze (section 10.1), with release 1.3's pins,
pin order, supply grid and macro places, so that chip integration replaces the
block without touching the top. Placement with the spare cells, scan chains,
clock trees and routing are built again.

The sign-off configuration reads ``rtl/`` with no patch. Its frozen table
starts from release 1.3's layout, rebuilt from its release commit and shown
to be layout run 27 by the figures recorded in ``runs/release_1_3.expected``
(``make release-1.3-check``), and keeps ports, pins, pin order and outline.
The frozen check does not compare macro places or the supply grid, so
``scripts/check_floorplan_kept.py`` (``make check-floorplan-kept``) compares
the master, place and orientation of every macro and the VDD and VSS shapes
of the new layout with those of release 1.3's rebuilt layout, and fails on
any difference. It is seen to fail once on a layout with a state macro moved
by 54 nm.

17.7 Held values and back-to-back commits
-----------------------------------------

The held Cm and CnD are written and kept by the same decisions. A decision
that finds the tributary's offset or freeze enabled keeps both, and any other
decision writes the pair that it sends, which is Cm 0 and CnD 0 in a
map-change hold. The held CnD is the CnD field of the state row, which only
decisions write, so an IMP_HIGH write, which stores the whole program row,
cannot change it. A spare bit of the state row marks a decision of the hold,
so that TX_JC shows the CnD 0 that it sent while the field keeps the held
CnD.

tx_map lets the released tributaries of a commit go at the first multiframe
start after the release. The let-go waits 12 clk_tx cycles after the start,
which covers the crossing of a COMMIT write accepted just before it, and then
while a later commit has reached the transmit side and its walk has not
marked the tributaries that it touches. The walk holds those again from the
armed set, so the let-go keeps them held and lets go the rest. Once a later
commit's walk has ended, its touched tributaries also leave the set that
waits for the let-go, because that commit's switch may come at the same
start and clear the armed set before the let-go. A tributary touched by
both commits thus stays held until the second release, which restarts it
again and marks its received values stale. cm_decision
makes no decision request while a let-go waits, so the decisions for frame 1
follow later in frame 0 and a tributary that only the earlier commit touches
sends what it would have sent without the later one. A let-go is not made in
the two cycles after a release, so that a commit accepted as soon as COMMIT
bit 0 reads 0 is seen.

18. Release 2.1
===============

18.1 Changes
------------

Release 2.1 mends the Cm load of the transmit distributor, which needs logic
in the base layers, so the block is laid out again in the same outline
(section 18.2). Each tributary compares its number with the JC of every lane
in the cycle in which the third JC row enters the pipe, and cm_sent takes the
matching lane's Cm in that cycle. A multiframe start in the same cycle loads
cm_current with that Cm rather than with cm_sent, so every JC whose third row
has entered the pipe before the start sets the Cm of the new multiframe, in
every lane and with any slice count (gmp_port Interface, section 7). A held
tributary takes no load. A TX_JC read takes the Cm from the lane until the
lane's next frame start, at least nine cycles after the load, and the frame 0
copy is taken at the frame start, so neither depends on the load's cycle.

The changes are listed below with the logic that each adds, from the
synthesis of commit 4d860f7.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Change
     - gmp_port Interface
     - Added logic
   * - Cm of all lanes loaded in the cycle of the third JC row
     - Section 7
     - 3,481 cells and 342 µm² in the transmit side, 3 flops fewer
   * - Revision 3 in ID
     - Section 8.2
     - No register
   * - Slice count from the GMP_SLICES define, for a two-slice bench
     - None
     - None with four slices

18.2 Layout
-----------

Release 2.1 is laid out by the release's own stages from ``rtl/``, in the
outline fixed at the first freeze (section 10.1), with release 2.0's pins,
pin order, supply grid and macro places, so that chip integration replaces the
block without touching the top. Placement with the spare cells, scan chains,
clock trees and routing are built again.

The frozen table starts from release 2.0's layout, rebuilt from its release
commit and shown to be layout run 32 by the figures recorded in
``runs/release_2_0.expected`` (``make release-2.0-check``), and keeps ports,
pins, pin order and outline. ``make check-floorplan-kept`` compares the macros
and the VDD and VSS shapes with those of release 2.0's rebuilt layout.

Release 2.1 is layout run 33. It holds 127,443 placed cells, 1,990 of them
spares in 140 groups, and 18,832.0 µm² of standard cells, and its core is at
64.8% utilization. The sign-off command's layout checks of run 33 found
19.2 ps of setup slack at SS in functional mode, on a write data register of
store macro 10 before its macro, 11.7 ps of hold slack at FF in both modes and
no router violation. The frozen check found no change of ports, pins, pin
order or outline against release 2.0's layout, and the floorplan check found
all 25 macros in place and the VDD and VSS shapes unchanged. Hold buffers take
2.50% of the standard-cell area and SLVT cells 7.91% of the cells.

