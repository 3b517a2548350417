.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes of gmp_port for the chip
.. ----------------------------------------------------------------------------

==========================
gmp_port Integration Notes
==========================

1. Block
========

gmp_port is a hard block, one per port of the test-set chip, placed between
the receive deframer on its west side and the transmit framer on its east
side. Its die is 270.756 × 157.140 µm, with the long side east-west, and the
outline is fixed at RTL freeze. In layout run 33, release 2.1, it holds
127,443 placed cells and 25 SRAM macros in ASAP7, and its core is at 64.8%
utilization. Its ports, stream format and registers are
specified in the gmp_port Interface, and its structure, budgets and floorplan in the gmp_port
Specification.

Layout run 33 holds 1,990 spare cells in 140 groups, 206.7 µm² in all, which
are counted in the placed cells above. They serve metal-only fixes once the
base layers are fixed. Such a fix is made by the block's owners on the block
database and reaches the chip as a new release of the views, and the chip does
not connect spares itself. The spare gates have their inputs on their group's
tie cells and their outputs open, so they and the tie cells draw leakage only.
The spare flops are non-scan flops outside the 16 chains, with D tied low and
the output open. A spare flop in the south region takes the clock of its
region's logic, clk_rx, clk_tx or clk_cfg, and each store channel holds
falling-edge flops on clk_rx and rising-edge flops on clk_tx. In shift mode
they take clk_scan as the other registers do. The spare flops are therefore
sinks of the clock trees, and their clock pins add a little power. Every
spare's instance name begins with ``spare_``. Their kinds and places are given
in the gmp_port Specification, section 15.

Release 2.1 keeps the outline, pins, pin order, supply grid and macro places
of release 2.0, which are those of release 1.3, and with them the supply
columns of its abstract, so that it replaces release 2.0 at the top without
change. Placement with the spare cells, clock trees, scan chains and routing
are new in layout run 33, which the clean sign-off run of commit 914bf01 built
again from the release's RTL with the same DEF, byte for byte. Figures of
clocks, port timing, hold, scan chains, power, IR drop and cell counts
therefore come from layout run 33, from the sign-off command's runs on it and
from the block's own checks on that layout, and the views of section 8 are
built from it. Each table or sentence that gives a figure names its run.

2. Clocks
=========

2.1 Clock inputs
----------------

The block takes three clocks at its southwest corner. clk_tx at 1.41 GHz comes
from the chip synthesizer and is the main clock. clk_rx at 1.41 GHz ±100 ppm is
the deframer's recovered clock and is asynchronous to clk_tx. clk_scan at
200 MHz is used only for scan shift. The setup uncertainty of 3% of the period
covers the clocks' jitter. The duty cycle of each clock may lie anywhere from
45% to 55%, and the constraints of both modes time that allowance. A setup
check between edges of opposite sense takes 5% of the period more
uncertainty, which is 35.5 ps on clk_tx and clk_rx and 250 ps on clk_scan. A
check from a rising launch into a falling capture takes 9 ps more, because
both clock inputs of each clock-root mux carry the clock and switch together.
Pessimism is removed for equal edges only (gmp_port Specification, section
17.5).

As the sign-off command timed layout run 33 at SS, the half-period paths
from a falling-edge register into a macro have at least 19.2 ps of setup
slack, on a write data register of store macro 10. This path also has the
least setup slack of the functional mode. The paths from a rising-edge
register into a falling-edge register have at least 43.3 ps.

clk_cfg is clk_tx divided by two inside the block and is not a port. It runs
through a transmit reset alone and a configuration reset alone, and stops low
only while rst_tx_n and rst_cfg_n are both asserted.

2.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the block's registers,
so the chip's trees must be balanced to that arrival. The deframer's launching
registers must see clk_rx, and the framer's registers clk_tx, at the time at
which the block's registers see them, which is the block's clock pin plus the
mean arrival below. A chip tree that treats the block's clock pin as a sink
therefore gives it this insertion delay at the corner at which the tree is
built. The Liberty views carry the same clock paths inside their arcs, so a
timer at the top needs nothing more.

The next table gives the mean arrival from each clock pin at each corner on
layout run 33. It is the mean of the register arrivals that the sign-off
command's timer reported for that layout in the clean sign-off run of commit
914bf01. clk_cfg is counted from the clk_tx pin, and clk_scan in shift mode.

========= ========= ========= =========
Clock     SS        TT        FF
========= ========= ========= =========
clk_rx    310.9 ps  240.3 ps  203.6 ps
clk_tx    309.7 ps  242.6 ps  207.9 ps
clk_cfg   305.1 ps  231.3 ps  192.6 ps
clk_scan  276.2 ps  214.1 ps  181.8 ps
========= ========= ========= =========

The sign-off command's clock check measures the spread of the port registers
from that mean. The next table gives the spread of layout run 33 in that
check of the clean sign-off run of commit 914bf01.

========= ============ ============
Clock     SS           FF
========= ============ ============
clk_rx    6.4 ps       5.5 ps
clk_tx    7.5 ps       9.3 ps
clk_cfg   2.7 ps       3.4 ps
clk_scan  17.1 ps      17.5 ps
========= ============ ============

On layout run 33 the farthest clk_tx port register is an output data
register of transmit lane 1 (``lane_data[18]``) at SS, where it lies 7.5 ps
from the mean, and one of transmit lane 3 (``lane_data[37]``) at TT and FF,
where it lies 9.3 ps from the mean at FF. Both are within the 10 ps that the
port margins of the specification assume and the sign-off command's bar of
35.5 ps.

The block's own clock check times every tree of layout run 33 on the block's
own extraction, in both modes at every corner. The next table gives each
domain's skew and its insertion delay, which is the arrival at its latest
sink. The specification's limits of 60 ps of skew and 380 ps of insertion
(450 ps for clk_cfg) are judged at SS, and every domain met them. No pin of
the trees was over its slew limit at any corner.

======== ===== ======== ======== ======== ============= ============= =============
Clock    Mode  Skew, SS Skew, TT Skew, FF Insertion, SS Insertion, TT Insertion, FF
======== ===== ======== ======== ======== ============= ============= =============
clk_tx   func  36.4 ps  31.9 ps  29.9 ps  345.0 ps      270.7 ps      232.3 ps
clk_rx   func  34.7 ps  30.1 ps  28.2 ps  346.6 ps      269.4 ps      229.1 ps
clk_cfg  func  11.4 ps  8.2 ps   8.2 ps   316.5 ps      240.5 ps      200.7 ps
clk_scan shift 37.8 ps  31.2 ps  38.1 ps  312.3 ps      243.4 ps      210.1 ps
======== ===== ======== ======== ======== ============= ============= =============

The latest clk_tx and clk_rx sinks lie in the store band. The latest clk_tx
sink is a read address register of store macro 15 at every corner, and the
latest clk_rx sink is a write byte enable register of store macro 19 at every
corner. The latest clk_cfg sink is a register of the shadow slot map at every
corner. The latest clk_scan sink is a lockup latch in the south region at SS
and the same read address register of store macro 15 at TT and FF.

2.3 Configuration phase
-----------------------

The AXI4-Lite ports are timed on clk_cfg. A master that runs on clk_tx must act
only on the rising edges of clk_cfg, and cfg_phase shows them. cfg_phase is a
clk_tx register output that is high in the clk_tx cycle that starts a clk_cfg
period, and low while the divider is held. The master registers cfg_phase on
clk_tx and uses the registered value as the enable of every register that
drives or samples the AXI4-Lite ports. The enabled edges are then exactly the
rising edges of clk_cfg, and the ports meet their 710 ps budgets. cfg_phase
itself has the budget of the transmit outputs. A master that divides clk_tx on
its own cannot know the phase, so it must not drive these ports.

3. Resets
=========

The three resets are active low and asserted asynchronously, and the block
releases each one through a synchronizer in every domain that it reaches. Each
must be asserted for at least 11.35 ns, which is 16 clk_tx periods or 8
clk_cfg periods, with clk_tx running, and rst_rx_n also with clk_rx running. A
reset that is released while its clock is stopped is released inside the
block when the clock starts.

Any order and any overlap of the three resets is allowed, except at power-on.
The power-on reset, which also clears the committed slot map, is all three
asserted together for at least 11.35 ns, and a shorter time with all three
asserted is not allowed. rst_rx_n is then released together with or after the
first of rst_tx_n and rst_cfg_n. A practical order is to release rst_tx_n and
rst_cfg_n first, program the block, and release rst_rx_n once clk_rx is
stable. The effect of each reset alone is specified in the gmp_port
Interface, section 10. Software learns that a side is ready from the STATUS
register. In shift mode the three resets must be held high, so that no reset
synchronizer changes state while the chains shift.

4. Pins
=======

The signal pins stand on the die's edges, in lane order from south to north on
the west and east edges. The next table gives each group with its edge,
layers and the span of its pin centres along that edge, measured from the
die's southwest corner, from the pin map of layout run 33. The pins are those
of release 1.3, and the pin section of run 33's DEF is the same, line for
line, as that of release 1.3's layout.

=============================== ======= ====== ======= ===================
Group                           Edge    Count  Layers  Span (µm)
=============================== ======= ====== ======= ===================
rx_frame_start, rx_valid        West    5      M4, M6  68.24 to 74.89
rx_data                         West    320    M4, M6  64.14 to 86.93
tx_valid                        East    1      M4      67.50
tx_data                         East    320    M4, M6  64.72 to 86.80
tx_multiframe_start             East    1      M4      14.22
clk_tx, clk_rx, clk_scan        South   3      M5, M7  11.82 to 11.92
rst_tx_n, rst_rx_n, rst_cfg_n   South   3      M5, M7  11.66 to 11.79
scan_en, test_mode              South   2      M5, M7  14.22 to 14.86
cfg_phase                       South   1      M7      16.14
scan_in                         South   16     M5, M7  14.89 to 256.53
scan_out                        South   16     M5, M7  87.37 to 88.52
s_axil ports                    South   108    M5, M7  14.22 to 208.91
=============================== ======= ====== ======= ===================

``make views`` writes the full map, group by group, to
``build/handoff/gmp_port_pins.rpt``. The power pins are described in
section 7.

5. Port timing
==============

The budgets below are measured at the block's pins from the mean clock arrival
at its registers, and they include the setup and hold of the port registers.
They are the specification's, as the block's constraints state them.

==================== ========== ================================= =====================
Group                Clock      Budget                            Hold
==================== ========== ================================= =====================
Receive inputs       clk_rx     Valid from 20 ps to 320 ps        20 ps after the edge
Transmit outputs     clk_tx     Output delay 280 ps               Framer hold 15 ps
Marker input         clk_tx     Input delay 320 ps                0 ps
AXI4-Lite inputs     clk_cfg    Input delay 710 ps                0 ps
AXI4-Lite outputs    clk_cfg    Output delay 710 ps               0 ps
Scan ports in shift  clk_scan   Input and output delay 1000 ps    0 ps
==================== ========== ================================= =====================

The receive inputs are rx_data, rx_valid and rx_frame_start, and the transmit
outputs are tx_data, tx_valid and cfg_phase. The marker input is
tx_multiframe_start. In functional mode the scan ports are idle and timed
against clk_tx at a fifth of its period.

The block's constraints take a BUFx4 of the kit as the driver of every input,
a BUFx8 as the driver of each clock, and a load of 4 fF on every output. A
driver or load beyond these must be agreed, because it changes the margins.
The receive inputs and transmit outputs close with about 8 ps of hold margin
when the block's port registers are within 10 ps of their mean. The inputs
with a hold budget of 0 ps carry hold buffers inside the block.

The worst output paths of layout run 33, as the sign-off command timed them
in functional mode, are given next. The worst setup paths end at tx_data. The
worst hold paths end at tx_data at SS and TT and at cfg_phase at FF.

==================== ========== ========== ==========
Check                SS         TT         FF
==================== ========== ========== ==========
Output setup slack   49.5 ps    155.6 ps   212.2 ps
Output hold slack    113.6 ps   71.1 ps    47.1 ps
==================== ========== ========== ==========

6. Scan
=======

The block has 16 scan chains, stitched by location after placement. In shift
mode test_mode and scan_en are 1 and every scan flop shifts on clk_scan at up
to 200 MHz. test_mode selects clk_scan at every clock root of the block,
clk_cfg included, so the divider takes no part in shift. A chain that passes
from one clock domain to another has a lockup latch at each crossing, which
takes the bit in the low phase of clk_scan after the launching edge. The kit's
scan flop has only an inverting output, so a chain passes a bit either true or
inverted. Capture with scan_en at 0 and test_mode at 1 runs on clk_scan but is
not a signed-off mode. In functional operation test_mode and scan_en must be
held at 0.

The spare flops of section 1 are non-scan flops and lie in no chain. In shift
mode they take clk_scan and only load their tied D input again, so a test
program treats them as unscanned flops that hold a constant.

The chains of layout run 33 are listed below, as the scan shift simulation of
the block's own checks traced them. A chain's output port is not always the
one of its input's index.

======= ============ ============= ======= ================ ==========
Chain   Input        Output        Flops   Lockup latches   Polarity
======= ============ ============= ======= ================ ==========
0       scan_in[0]   scan_out[15]  1606    1                True
1       scan_in[1]   scan_out[1]   1606    3                True
2       scan_in[2]   scan_out[6]   1606    2                True
3       scan_in[3]   scan_out[5]   1606    3                True
4       scan_in[4]   scan_out[3]   1606    3                True
5       scan_in[5]   scan_out[4]   1606    3                True
6       scan_in[6]   scan_out[10]  1605    3                Inverted
7       scan_in[7]   scan_out[11]  1605    2                Inverted
8       scan_in[8]   scan_out[12]  1605    2                Inverted
9       scan_in[9]   scan_out[2]   1605    2                Inverted
10      scan_in[10]  scan_out[13]  1606    2                True
11      scan_in[11]  scan_out[0]   1606    3                True
12      scan_in[12]  scan_out[9]   1606    3                True
13      scan_in[13]  scan_out[14]  1606    3                True
14      scan_in[14]  scan_out[7]   1606    3                True
15      scan_in[15]  scan_out[8]   1606    3                True
======= ============ ============= ======= ================ ==========

The chains hold 25,692 scan flops and 41 lockup latches. A bit reaches its
output 1,604, 1,605 or 1,606 shift cycles after it enters, and a load of the
longest chains takes 1,606 cycles. The simulation shifted a random pattern through every chain of the
routed netlist and saw each bit at its output at that count.

7. Power
========

7.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, with no power domains and no power
switches. Its power pins are the M9 straps of its mesh, which run north-south
over the whole height of the core. M8 and M9 carry only power inside the
block. The next table gives the straps of layout run 33, from its LEF view.
They are those of release 1.3.

======= ======== ======== ========= ============================ ==================
Net     Straps   Width    Pitch     Centres, x (µm)              Extent, y (µm)
======= ======== ======== ========= ============================ ==================
VDD     30       1.6 µm   8.88 µm   5.56 to 267.00               2.151 to 154.989
VSS     30       1.6 µm   8.88 µm   2.96 to 264.40               2.151 to 154.989
======= ======== ======== ========= ============================ ==================

The pitch is a third of the store column pitch, so that a pair of straps lies
over every store column. The two westernmost straps of each net stand
11.29 µm apart and the two easternmost 10.39 µm apart, so that a pair runs
along each core edge.

The chip's grid must join every strap along its whole length, with M9 straps
of its own laid over the block's at the same centres. The block's IR analysis
feeds each strap along its length in this way. A chip grid that reaches the
straps only at a few points, or misses some of them, gives a larger drop than
the figure of section 7.3.

7.2 Supply columns of the abstract
----------------------------------

The LEF view blocks M1 to M8 over the whole outline, so chip signals and the
chip's M8 straps stop at the block's edge. The signal pins lie under that
blockage, as the layout tool writes it. M9 is blocked everywhere except in a
column over each supply strap, which runs from the die's south edge to its
north edge (y = 0 to 157.14 µm) and spans the strap's width plus the kit's M9
spacing for that width on each side. The spacing table of the kit's
technology LEF gives 1.0 µm beside a wire wider than 1.0 µm that runs
alongside another for more than 1.8 µm, so each 1.6 µm strap has a column
3.6 µm wide. The VSS strap of a pair and the VDD strap east of it stand
1.0 µm apart, so their two columns join into one opening 6.2 µm wide.

The next table gives the M9 openings of the abstract that ``make views``
built from layout run 33, as the view script reported them. Each opening runs
from y = 0 to 157.14 µm. ``make check-abstract`` read the same openings in
that file.

=========== ====== ====================== ====================== ========
Pairs       Count  First opening, x       Last opening, x        Pitch
=========== ====== ====================== ====================== ========
West edge   1      1.16 to 7.36 µm
Mesh        28     12.448 to 18.648 µm    252.208 to 258.408 µm  8.88 µm
East edge   1      262.596 to 268.796 µm
=========== ====== ====================== ====================== ========

Between two mesh openings M9 stays blocked over 2.68 µm. The blocked strips
beside the edge pairs are 5.088 µm wide in the west and 4.188 µm in the east,
and those along the die's west and east edges 1.16 µm and 1.96 µm.

The chip joins the block by an M9 strap of its own over each of the 60
straps, 1.6 µm wide and on the same centre, which crosses the block's south
edge, its north edge or both inside the column. Such a strap keeps the kit's
1.0 µm from the blockage on either side and from the other net's strap of the
pair, and it lies on the block's strap from y = 2.151 to 154.989 µm, where
the two join along their whole length. Over the 2.151 µm between each die
edge and the end of the block's strap it crosses the empty column. A chip
strap wider than 1.6 µm, or off the block's centre, comes closer to the
blockage than the kit allows. The chip's M9 straps at other positions stop at
the block's edge. Straps on the Pad layer cannot take the place of the
chip's M9 straps, because Pad straps over the VSS and VDD straps of a pair,
whose centres are 2.6 µm apart, keep the Pad layer's 2.0 µm spacing only if
they are at most 0.6 µm wide. No chip-level layout has joined the straps in this
way yet, so the openings rest on the kit's rules alone.

``make check-abstract`` fails on an abstract where an M9 blockage reaches
into the column of a supply pin, where M9 is open outside the columns, or
where M1 to M8 leave part of the outline open. It takes the spacing from the
kit's technology LEF for each strap's width and length, and it judges the
supply pins only, because every signal pin lies under the blockage of M1 to
M8. On the abstract built from layout run 33 it found no overlap. On release 1.1's
abstract, which blocked M9 over the whole outline, it found 60, one for each
strap.

7.3 IR drop
-----------

The static IR analysis takes the power of the workload run at SS, with full
traffic on both sides. Each macro's power is its Liberty power at the run's
activity plus the specification's 2.0 mW for each store macro and the
dual-clock context macro and 1.0 mW for each single-port state macro. The
fakeram views have a typical power view only and are not the memories that
the chip will use, so these additions make the figure conservative. The next
table gives the figures of layout run 33 in the clean sign-off run of commit
914bf01, for the window from 65,494.3 ns to 90,832.6 ns of the workload run.
They include the leakage of the 1,990 spare cells and the clock pins of the
170 spare flops.

============================================ ============================================
Figure                                       Value
============================================ ============================================
Power of the block                           294.8 mW
Macro power, all 25 macros                   224.2 mW
Each store macro and the context macro       7.7 mW from Liberty + 2.0 mW = 9.7 mW
Each state macro                             3.9 mW from Liberty + 1.0 mW = 4.9 mW
Worst drop on VDD                            7.91 mV, 1.26%, at a store channel cell
Worst drop on VSS                            7.14 mV, 1.13%, at a clk_tx tree buffer
============================================ ============================================

The specification allows 2% of the 0.63 V supply, 12.6 mV, on each rail,
measured from the block's M9 pins. The chip's drop up to those pins adds to
this, so the chip must budget its own share separately. The worst drop on
VDD lies near x = 98.8 µm, y = 112.6 µm, at an inverter of the store logic of
store macro 6 in the store channel west of that macro. The worst drop on VSS
lies near x = 98.0 µm, y = 112.9 µm, at a buffer of the clk_tx tree in the
same channel.

8. Hand-off views
=================

8.1 Building the views
----------------------

``make views`` builds every view into ``build/handoff/`` from the routed
design of the flow, after ``make signoff`` or ``make flow-finish`` has made
it, and writes a ``SHA256SUMS`` file beside them. ``make signoff`` builds them
too. The views read nothing outside the block's checkout and the kit. The next
table lists them.

========================== =========================================================================
File                       Contents
========================== =========================================================================
gmp_port.odb               Routed database of the layout tool
gmp_port.def               The same routed design as DEF, for tools that read no database
gmp_port.gds               Routed layout, macros as references without geometry
gmp_port.lef               Abstract with outline and pins, M1 to M8 blocked, M9 open over the straps
gmp_port_slow.lib          Timing view at SS, 0.63 V, 100 °C, functional mode
gmp_port_typical.lib       Timing view at TT, 0.70 V, 25 °C, functional mode
gmp_port_fast.lib          Timing view at FF, 0.77 V, 0 °C, functional mode
gmp_port_shift_slow.lib    Timing view at SS, 0.63 V, 100 °C, scan shift mode
gmp_port_shift_typical.lib Timing view at TT, 0.70 V, 25 °C, scan shift mode
gmp_port_shift_fast.lib    Timing view at FF, 0.77 V, 0 °C, scan shift mode
gmp_port.v                 Routed netlist with scan chains, without fill and tap cells
gmp_port.spef              Parasitics extracted from the routed layout
gmp_port_func.sdc          Constraints of the functional mode
gmp_port_shift.sdc         Constraints of the scan shift mode
gmp_port_pins.rpt          Pin map by group, edge and layer
========================== =========================================================================

The netlist is the one that ``make equivalence`` proves equal to the RTL,
with scan_en and test_mode at 0. It holds the spare cells, as the DEF and the
GDS do, and a spare drives nothing, so it takes no part in that proof. The
sign-off command's rtl and equivalence checks read the same routed database
through its DEF. The SPEF comes from the
kit's single set of extraction rules and serves all three corners.

The constraint files are those that the timer writes for the routed design, so
they stand alone and name each port's clock reference pin. The timer names the
slow library in every set_driving_cell, and the hand-off copy leaves that name
out, so that the files read at every corner. The build fails if either file
sources another.

The block has a timing view for each corner in each mode. Each is written
in a session of its own, with only its corner's libraries loaded, because with
several corners in one session the fast view takes the slow clock-to-output
and hides hold misses at the top. The views are written from the hand-off
constraints of their mode without the driving cells, because a driving cell
on the clock port is counted into every arc of the model and makes hold at the
top look better than flat timing. The top supplies its own drivers. Path
exceptions that name a -through or -to point are left out of the functional
model, which can only make it tighter. The shift constraints hold no such
exception.

The functional views keep the file names of release 1.1, and the scan shift
views add ``shift`` to them. The library name inside each view is its file
name without the extension, such as gmp_port_shift_slow. The shift
constraints hold test_mode and scan_en at 1 and clk_tx and clk_rx at 0, so
clk_scan is the only clock of the shift views, every arc is timed on it, and
those four pins carry no arc. The chip must hold them at these values while
the chains shift. After writing each view the build reads it back in the open
timer and fails on a view that does not read, or whose library is not named
after its file. In the views built from layout run 33 all six read back with
796 ports, and each shift view holds 1,559 arcs, all timed on clk_scan.

8.2 Estimates in the timing views
---------------------------------

The store and state macros are the kit's fakeram views, which have a typical
timing view only. It serves at every corner with a derate of 0.90 early and
1.10 late. The figures of the Liberty views that rest on it are estimates, in
both modes, and each view's header says so. They are the clock-tree path
figures, because the trees also drive the macros' clock pins, whose load comes
from the typical view, and the cell area, which includes the macros. No port
arc rests on a macro, because every port path starts or ends at a register,
which the view script checks for each port at each corner and mode.

9. Hold
=======

9.1 Hold report
---------------

``make check-hold-report`` times the routed layout at SS, TT and FF in both
modes, one session for each, and writes ``build/checks/hold_by_pair_macro.rpt``.
For every launch and capture clock pair, and for the data input pins of each of
the 25 macros, it gives the worst hold slack with the startpoint and endpoint
of its path, the count of endpoints under 10 ps and the count below 0 ps. It
fails on any endpoint below 0 ps. It reads any routed layout, a DEF in
CHECK_LAYOUT and its parasitics in CHECK_SPEF, for example::

    make check-hold-report CHECK_LAYOUT=build/handoff/gmp_port.def \
        CHECK_SPEF=build/handoff/gmp_port.spef CHECK_EXTRACT=0

Without CHECK_EXTRACT=0 the layout is first extracted again into CHECK_SPEF.
A layout database is turned into a DEF by ``make check-layout-def``.

The next table gives the worst hold slack by launch and capture clock of
layout run 33 at each corner, timed on the parasitics of the block's own
extraction. One endpoint was below 10 ps and none below 0 ps. The least
slack, 9.8 ps at FF in shift mode, lies on the path from the
tx_multiframe_start input to the marker register of the transmit cadence. In
functional mode the least slack, 11.7 ps at FF, lies on the path from a read
data register of store macro 3 to the scan input of another read data
register of that macro. Between clk_rx and the other two functional clocks
there is no timed path.

========= ========= ====== ========== ========== ==========
Launch    Capture   Mode   SS         TT         FF
========= ========= ====== ========== ========== ==========
clk_tx    clk_tx    func   34.0 ps    21.1 ps    11.7 ps
clk_rx    clk_rx    func   37.5 ps    23.0 ps    14.2 ps
clk_cfg   clk_cfg   func   45.3 ps    27.6 ps    14.6 ps
clk_tx    clk_cfg   func   58.4 ps    40.8 ps    29.7 ps
clk_cfg   clk_tx    func   109.0 ps   60.8 ps    31.6 ps
clk_scan  clk_scan  shift  30.4 ps    22.1 ps    9.8 ps
========= ========= ====== ========== ========== ==========

The data input pins of the 25 macros held with far more margin, at least
328.3, 314.4 and 304.2 ps at SS, TT and FF in functional mode, because their
registers launch on the falling edge.

9.2 Hold-buffer share
---------------------

The specification allows hold buffers and delay cells up to 7% of the
standard-cell area. Delay cells are the kit's HB cells, which count wherever
they stand, because synthesis and setup repair never choose them. Hold
buffers are the buffers that hold repair inserts, which it names ``hold``
followed by a number. They are told from the buffers of the clock tree, of
slew and fanout repair, of setup repair and of the ports by that name, since
those steps give their cells other names. The standard-cell area counts every
cell but the macros, tap, fill and decap cells.

``make check-hold-share`` measures the share on a routed layout, a DEF in
CHECK_LAYOUT (by default the flow's final DEF), and fails above 7%.
HOLD_CELL_NAMES takes another pattern of names, for a flow whose repair names
its buffers otherwise. On layout run 33 it counted 6,120 hold buffers of
471.4 µm² and no delay cell, against 18,832.0 µm² of standard cells, so the
share is 2.50%, as the flow's cell report of that layout also counts. The
standard-cell area includes the spare cells, and the spare buffers do not
count as hold buffers, because they are named ``spare_``.

10. Typical-only memory views
=============================

The kit's fakeram memories stand in for the chip's memories. They have a
typical timing and power view only and no layout. The following rest on them
and are estimates until the chip's memories replace them:

* every timing path that starts or ends at a macro pin, at every corner, with
  the 10% derate above, in the block's sign-off and in its hold report,
* the clock-tree path figures and the area of the block's Liberty views,
* the macro power and therefore the IR drop of section 7.3,
* the GDS, which refers to the macros by name without their geometry, and
  the layout checks, which take the macros as black boxes at their LEF pins.

The chip must supply the memories' layout in its GDS merge, and time the
block again with the memories' own views once it has them.
