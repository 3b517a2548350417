..
   ----------------------------------------------------------------------------
   runs.rst
   Layout runs of gmp_port and their records
   ----------------------------------------------------------------------------

======================
gmp_port Layout Runs
======================

1. Run Table
============

Every run below is at full size (SLICES = 4, 20 store macros, 5 context
macros) with four to eight threads. Setup figures are at SS with 5% OCV and
full uncertainty, hold is the worst of SS, TT and FF, and area is standard-cell
area without macros, taps and fill. The netlists of runs 2 to 6 were
synthesized from the working tree between commits 475c9a2 and 057cf84, so the
committed RTL of 057cf84 differs from them by the map-change holds of that
commit. Continuous integration rebuilds placement from the committed files.
The table lists each run.

===  ====================  ==========  ========  ==========  ========  ==========  ===========
Run  Stage reached         WNS (ps)    TNS (ps)  Hold (ps)   Overflow  DRC count   Area (um2)
===  ====================  ==========  ========  ==========  ========  ==========  ===========
1    Placement (first)     -19.6       n/a       n/a         n/a       n/a         n/a
2    Placement             +25.9       0         n/a         n/a       n/a         17,300
3    Clock tree            +15.7       0         +14.7 (FF)  n/a       n/a         17,516
4    Global route          +15.3       0         +15.0 (FF)  0         n/a         17,738
5    Detailed route        n/a         n/a       n/a         n/a       62          17,787
6    Finish, extracted     +26.9       0         +10.9 (FF)  0         62          17,787
7    Detailed route, cut   +1.3 (GR)   0         +4.8 (FF)   0         18,054      17,976
8    Detailed route        +16.5 (GR)  0         +15.0 (FF)  0         3           17,812
9    Finish, extracted     +21.2       0         +12.4 (FF)  0         3,471       17,556
10   Clock tree, cut       n/a         n/a       n/a         n/a       n/a         n/a
11   Finish, extracted     +28.2       0         +11.7 (FF)  0         8           17,790
12   Detailed route        +16.2 (GR)  0         +15.0 (FF)  0         8           17,790
13   Repair stage, finish  +28.2       0         +11.7 (FF)  0         0           17,790
14   Finish, extracted     +9.6        0         +8.7 (FF)   0         0           17,737
15   Finish, extracted     +16.4       0         +8.7 (FF)   0         0           17,811
16   Finish, extracted     +28.3       0         +6.1 (FF)   0         0           17,789
17   Finish, extracted     +21.5       0         +12.0 (FF)  0         0           17,816
18   Finish, extracted     +13.9       0         +8.2 (FF)   0         0           17,711
19   Finish, extracted     +30.1       0         +6.8 (FF)   0         0           17,727
20   Finish, extracted     +20.2       0         +14.1 (FF)  0         0           17,766
21   Finish, extracted     +13.9       0         +8.2 (FF)   0         0           17,711
22   Finish, extracted     +17.2       0         +12.1 (FF)  0         0           17,689
23   Patch, routing        n/a         n/a       n/a         0         2,691       n/a
24   Finish, extracted     +16.7       0         +9.8 (FF)   0         0           17,811
25   Finish, extracted     +2.9        0         +10.5 (FF)  0         0           18,030
===  ====================  ==========  ========  ==========  ========  ==========  ===========

Run 23 is the functional patch of the final release 1.1 change on run 22
(section 17), stopped in detailed routing. Run 24 is release 1.1 laid out in
the fixed outline with release 1.0's floorplan and pins (section 18). Run 25
is release 1.2, with spare cells and bounded clock-tree leaves (sections 20
and 21). Run 1 used ideal clocks and placement wire estimates. Run 2 also used ideal
clocks. Runs 3 and 4 used propagated clocks with placement and global-route
estimates, and run 6 used extracted parasitics with one corner loaded in each
timing session.

2. Run 1, first placement
=========================

The first placement of the full design missed clk_tx by 19.6 ps, at the
read-data register of the transmit state control (``access_read_data``). The
transmit RTL was still being reworked at the time, and the next placement,
on the reworked RTL, met every clock without a change aimed at this path, so
the cause was not analysed further. No report excerpt of this run was kept.

3. Run 2, placement
===================

Synthesis gave 104,684 cells (25,498 registers, 14,727 um2 of standard cells).
The outline was sized so that the logic south of the store band starts at 62%,
which leaves the whole core at 56.1% (266.4 x 147.7 um). Placement closed every
clock with ideal clocks. The worst clk_rx path ran through the slot walk state
of the receive map into the JC engine step (19 levels, +25.9 ps), and the worst
clk_tx path through the selection logic of the Cm decision (+45.6 ps). Scan
insertion swapped 25,473 flops into 16 chains of 1,592 or 1,593 with 40 lockup
latches.

4. Run 3, clock tree
====================

The trees met skew and insertion in every domain with placement estimates, as
the next lines of the clock report show.

.. code-block:: text

   clock      sinks       count late_min late_mean late_max     skew
   clk_tx     registers   11428    314.7    324.6    338.6     23.9
   clk_rx     registers   12442    308.0    318.1    339.1     31.1
   clk_cfg    registers    1667    322.8    335.5    338.9     16.1

Hold repair added 2,787 cells (1.28% of standard-cell area). One hold miss at
FF (-19.7 ps at the cfg_phase register) seen in a separate measurement of this
database was repaired at global route.

5. Run 4, global route
======================

With layer adjustments of 0.25 on M2, 0.20 on M3 and 0.15 on M5 and M7, the
first global route had no overflow. Setup at SS read -49.9 ps (TNS -434 ps)
before repair and +15.3 ps after it, with hold repaired to +15.0 ps at FF.

6. Runs 5 and 6, detailed route and finish
==========================================

Detailed routing on M1 to M7 ended after nine rounds with 62 router
violations, which it did not close.

.. code-block:: text

   23 cut spacing (19 on V4 at store macro pins)
   21 shorts (11 M6, 8 M4 against the macros' supply bars)
    8 M4 metal spacing, 6 M4 end of line, 2 M4 end-of-line keep-out, 2 corner spacing

Most lie at the store macro pins on M4, where pin escapes meet the macro
grid's M5 and M6 straps. An ECO stage on the routed database that removes and
reroutes these nets, and a macro grid that keeps its straps off the pin edge,
are the next steps. These have not been run.

After extraction the design met setup and hold at every corner, as the
finish reports show.

.. code-block:: text

   scene        setup_wns    setup_tns   hold_wns
   slow              26.9          0.0       23.3
   shift_slow       481.7          0.0       23.3
   fast             144.7          0.0       10.9
   shift_fast       592.0          0.0       10.9

Insertion delay at SS was 340 ps (clk_tx), 344 ps (clk_rx) and 339 ps
(clk_cfg), with register skew of 29, 40 and 14 ps and 35 ps for clk_scan in
shift. Hold buffers took 2.75% of standard-cell area and SLVT cells 8.4% of
cells. The sign-off command's slack and electrical checks passed on this
layout (setup +37.7 ps at SS in func, hold +12.0 ps func and +9.6 ps shift at
FF, ``excerpts/signoff_slack_electrical.json``). Its other checks were not
run on this layout. The own checks
gave the same figures on the routed database (``runs/excerpts/``).

7. Run 7, one fence a slice
===========================

Run 5 left its router violations at the west pin edges of the south row of
store macros, worst at store 12. A count of the routed wires showed 395
horizontal M6 wires crossing the pin edge of store 12, against about 450 free
M6 tracks over the macro's height, and 200 to 395 at every other macro of the
south row. Most belonged to the store readers and write units. With one region
for the store logic of all slices, the placer had spread each slice over the
whole band, and the readers of all four slices had drifted toward the transmit
logic below column 6, far from their macros.

Run 7 fenced the store logic of each slice into the channels beside its own
macros, one region a slice, and took the macro grid's M6 straps to the core
grid's pitch of 10.8 um. It started from the netlist of runs 2 to 6. Global
routing then gave a longer and more crowded layout, and detailed routing did
not converge, so it was stopped after five rounds, as the next lines show.

.. code-block:: text

   run  wire length (um)  die above 100%  tightest place            setup SS  hold FF
   5    1,056,771         5.1%            store 12 pin edge, 122%   +13.7     +15.0
   7    1,193,408         8.1%            store 6, 123%             +1.3      +4.8

   run 7 router: 33,783 violations in round 0, 18,054 in round 5 and rising

Each reader selects the word state of its slot from the 80 read pointers of
the transmit side. Fenced into four places, the four copies of that selection
pulled the pointer buses across the centre of the band, where most of the
violations lay (columns 3 to 6, 7,009 of them on M6).

8. Run 8, readers outside the fences
====================================

Run 8 kept the fence of each slice for the wrapper registers and the write
unit, and left the readers free. The macro grid also gained M7 straps of its
own joined to the core grid's M8, because with the new outline several macros'
M6 straps no longer reached a core M7 strap and the grid check failed
(PSM-0069, 12 store macros cut off). The readers then settled south of the
band next to the read pointers, the wire length fell below that of run 5, and
detailed routing ended with 3 violations.

.. code-block:: text

   run  wire length (um)  die above 100%  tightest place            setup SS  hold FF
   8    1,029,712         2.2%            store 6 pin edge, 122%    +16.5     +15.0

   violations left: V3 cut spacing at (47.00, 85.22), M6 short at the pin
   edge of store 10 (153.53, 93.57), M1 open at (180.01, 85.20)

Two ways to close the last violations on the routed database were tried and
dropped. A second routing call from the routed wires rose from 58 markers to
1,323 in its rounds and was stopped. On the database of run 5, rerouting the
nets that the report names gave 7,363 violations, and the router's own mending
step left all 62. A router option that keeps vias out of M4 pins made the
first rounds cleaner but stalled at 1,287, and one that lets wires leave the
tracks changed nothing. Run 8 was not finished or extracted, since the RTL
fixes of commit f112c77 followed.

9. Run 9, store pins off the M5 tracks
======================================

Run 9 took the RTL of commit 3d84d02 (104,044 cells) through the floorplan of
run 8 and an M8 and M9 mesh at the 10.8 um pitch of the specification, in
place of 21.6 um. Timing closed after extraction (setup +21.2 ps at SS, hold
+12.4 ps at FF), but detailed routing stopped after five rounds with 3,471
violations, 3,265 of them within 1 um of a store macro's pin edge, mostly M4
spacing, shorts and end-of-line rules.

The outline had shrunk by 0.7 um, which moved every store column by a few
sites. The count by macro column showed the cause: every macro whose west
edge lay 42 nm past an M5 track, so that the next track ran 6 nm inside its
24 nm pins, kept 314 to 335 violations, and every macro at 18 nm had none or
almost none, as the next lines show. In runs 5 and 8 the columns had lain at
0, 12, 18 and 30 nm, and the violations of run 5 were at the columns at 0 and
12 nm.

.. code-block:: text

   column  edge past M5 track  violations (south, north macro)
   0       42 nm               331, 324
   1       18 nm               7, 0
   2       42 nm               335, 323
   3       18 nm               0, 0
   ...     (columns 4 to 9 alternate the same way)

The floorplan now moves each store macro west by whole sites until its west
edge lies 30 nm past an M5 track, so that the next track runs 18 nm inside
its pins, on every column. The macros' y is already held to the M4 tracks
by the macro placement. Run 9 was not streamed.

10. Runs 10 to 13, frozen RTL
=============================

Run 10 took the floorplan of the previous section on the RTL of commit
3d84d02 and was stopped in the clock tree stage when the map-change fixes of
commit 56a4396 landed. Runs 11 to 13 use the RTL of 56a4396, which is the
RTL at freeze, with four threads for synthesis and placement and eight for
the clock tree and routing, as continuous integration runs them. Run 11 took
22 minutes from synthesis to GDS.

In run 11 every store pin edge routed clean. The router left 8 violations in
one knot of transmit map cells at (86, 28) um: four M2 end-of-line rules, one
V5 cut spacing and one M6 short between two map nets. A second routing call
from the routed wires ended with the same 8, and so did run 12, which gave
every map cell a site of padding before placement. The repair stage of commit
349bc4e pads the 78 cells within 1 um of the markers by two sites, legalizes
them, and routes the 281 nets of the 92 cells that moved again. On the
database of run 11 it closed at 0 violations in 3 minutes, and a fresh rule
check agreed. Run 13 rebuilt run 11 from synthesis with the stage in place,
with the same 8 markers before it and 0 after it.

After extraction, run 11 met setup and hold in every mode at every corner,
as the finish reports show, and the routed netlist proved equal to the RTL
in 70 seconds.

.. code-block:: text

   scene        setup_wns    setup_tns   hold_wns
   slow              28.2          0.0       24.1
   fast             108.7          0.0       12.9
   shift_slow       416.8          0.0       22.0
   shift_fast       563.2          0.0       11.7

   clock      sinks       count late_min late_mean late_max     skew
   clk_tx     registers   11405    320.8    331.6    351.3     30.5
   clk_rx     registers   12209    316.4    331.9    361.2     44.8
   clk_cfg    registers    1670    325.9    342.8    348.5     22.6

The sign-off command's checks ran on run 11, all but the gate-level
simulation. Its electrical check failed on slew: 671 pins at SS and 46 at TT
over the 320 ps limit, worst 646 ps, all of them scan enable pins of the scan
flops and the buffers of the scan enable tree. Both modes hold scan_en by case
analysis, so the layout flow never saw the slew of that tree, while the
sign-off command holds every pin to Liberty's limit. Repair after the clock
tree had rebuilt parts of the tree into chains of small buffers. Continuous
integration on commit cbd2bbd then failed the floorplan and scan check on the
same tree: one scan enable net of 66 pins, against at most 64. The placement,
clock tree and global route stages now repair the tree with scan_en free, and
placement limits every net to 48 loads, which Liberty does not limit. The
check's LVS item failed on the M6 short of the knot, which the repair stage
removes.

11. Run 14, final layout
========================

Run 14 is the final layout of the frozen RTL (commit 56a4396), built by the
flow of commit 5ad0cad, which repairs the scan enable tree with scan_en free
and limits every net to 48 loads. Its largest scan enable net has 49 pins,
global route added 144 buffers on 133 nets of the tree, and detailed routing
closed in its first call, so the repair stage passed the database unchanged.
Continuous integration rebuilt the same layout from a clean checkout of
5ad0cad, where the sign-off command's placement, macro, grid, routing, slack
and constraint checks passed and the routed netlist proved equal to the RTL.

After extraction the flow's own timing gave the figures below.

.. code-block:: text

   scene        setup_wns    setup_tns   hold_wns
   slow               9.6          0.0       36.4
   fast              98.5          0.0        8.7
   shift_slow       407.8          0.0       36.4
   shift_fast       556.4          0.0       11.1

The project's own scripts (``make check-own``) gave the next figures on the
routed layout, timed on a fresh extraction.

.. code-block:: text

   utilization   core 62.1%, store band 49.2%, channels 28.0%, south 72.5%
   hold share    2.55% of standard-cell area (5,754 cells)
   SLVT share    7.54% of 117,355 cells
   clock tree    SS skew clk_tx 39.3, clk_rx 36.5, clk_cfg 9.7, clk_scan 39.3 ps
                 SS insertion 337.1, 339.0, 321.3, 303.4 ps; no clock pin over
                 its slew limit at SS, TT or FF in either mode
   hold report   worst hold by clock pair and macro +35.3 (SS), +23.0 (TT),
                 +11.6 (FF) ps in func, +11.3 ps at FF in shift

The sign-off command's run on run 14, with every check but the gate-level
simulation, had passed lock, design, size, structure, crossings (13 of 13),
grid, bench, LVS, coverage, placement, macros, electrical (13 of 13, the scan
enable slews of run 11 gone), parasitics, slack (42 of 42), corners and equiv
when this record was written. Its routing, mutant, RTL, power, IR, DRC,
clock, constraint, goal and record checks had not reported, so no IR figure
stands for this layout. A first run on the same layout was killed by the
kernel for lack of memory while continuous integration and the own checks
ran beside it.


The sign-off command's run on run 14 ended later with every check but the
gate-level simulation: 24 passed, and it failed on IR drop (13.16% on VDD,
82.9 mV at a clock leaf buffer at the store band's south edge, and 7.92% on
VSS) and on the deck (two V0.M1.AUX.3 markers, inside an XNOR2x2 and an
XOR2x2 cell where a router patch on M1 widened the pin beside its V0 cut),
with the mutant check open at 24 of 30.

12. Run 15, supply grid and M1
==============================

The drop of run 14 sat in a strip about 7 µm tall along the south edge of the
store band, where the clock leaf buffers and the macro clock buffers that
serve the channels stand just outside the channel fences. That strip drew
17.8 mW, 8.4 µW/µm2 against about 2 µW/µm2 elsewhere. Its current came up
single-cut via stacks from the M2 rails to M5 straps 10.8 µm apart, and those
stacks and the M5 straps carried most of the drop. The store macros, at
9.7 mW each as the sign-off command counts them, dropped up to 20 mV in their
own M5 straps between M6 straps 10.8 µm apart.

Before the run, the grid variants were compared by a static analysis of the
routed database of run 14 with the power per instance of the sign-off run,
rebuilding only the grid. It repeated the sign-off figure of run 14 (13.16%)
with the grid unchanged. The next lines give its worst VDD drop for each
variant.

.. code-block:: text

   M5 pitch  M6 pitch/offset  M7 pitch  macro M6 pitch  worst VDD drop
   10.8      10.8 / 2.7       21.6      10.8            13.16%
   5.4       10.8 / 8.1       10.8      10.8            3.20%  (store macros)
   5.4       10.8 / 8.1       10.8      5.4             2.99%  (band edge)
   5.4       5.4  / 2.7       10.8      5.4             2.82%
   2.7       10.8 / 8.1       10.8      10.8            3.20%  (store macros)
   2.7       10.8 / 8.1       10.8      5.4             1.83%  (VSS 1.40%)

Run 15 took the last row into the flow, and started the router at M2 so that
it lays no M1 wires or patches beside the cells' pins. It rebuilt from the
power grid stage on the same netlist. Global route and detailed route closed
with no overflow and no router violation in the first call, and the repair
stage passed the database unchanged.

.. code-block:: text

   scene        setup_wns    setup_tns   hold_wns
   slow              16.4          0.0       25.6
   fast             108.4          0.0       10.3
   shift_slow       421.7          0.0       20.6
   shift_fast       570.4          0.0       12.5

The sign-off command's run on run 15, with every check but the gate-level
simulation (``excerpts/signoff_run15.json``), passed 26 checks. Its
recorded figures are in ``runs/signoff.csv``, which the sign-off command
writes when it runs with ``--record``. The
gate-level simulation, run alone afterwards with ten jobs, passed all 40 runs
(five bench runs on the synthesized and the final netlist, from three random
starts and from all ones) in 17 minutes, at about 820 ns of simulated time a
second. The earlier estimate of 16 hours had taken its rate from the power
check's workload run, which also records activity. IR drop was
1.74% on VDD (11.0 mV at store macro 18, the easternmost column, which has no
M9 strap over it) and 1.47% on VSS, and the deck ran clean on its 90 windows.
Setup slack was +17.4 ps and hold +12.1 ps at sign-off. The mutant check
stayed open at 24 of 30 (bar 26) and 17 of 20 in control logic. The project's
own scripts all passed, as the next lines show.

.. code-block:: text

   utilization   core 62.3%, store band 49.2%, channels 28.1%, south 72.8%
   hold share    2.78% of standard-cell area
   SLVT share    9.74% of 117,770 cells
   clock tree    SS skew clk_tx 34.9, clk_rx 45.0, clk_cfg 10.8, clk_scan 51.7 ps
                 SS insertion 351.8, 350.3, 327.8, 323.3 ps; no clock pin over
                 its slew limit at SS, TT or FF in either mode
   hold report   worst hold by clock pair and macro +26.7 (SS), +19.5 (TT),
                 +12.1 (FF) ps in func, +12.1 ps at FF in shift
   scan shift    16 chains of 1,576 or 1,577 flops shift through
   four-state    no control output unknown in 293 clk_tx cycles after reset

Two testbench changes then took the mutant check from 24 to 26 of 30. The
alignment and registers run times a map commit 180 receive cycles before a
multiframe start and checks that the receive side takes it at that start,
which catches a map walk longer than its 80 slots. The same run ends in test
mode with clk_scan at 5 ns and checks that every clock root runs on it, which
catches an inverted scan clock at the configuration root. The lock, design,
bench, coverage and mutant checks then passed at commit 8094fb5 (lines 97.8%,
branches 96.9%, mutants 26 of 30 and 17 of 20). The survivors left are listed
in the mutant report. For each of them no effect at the ports has been found
by reasoning, but none of them is proved equivalent. The gate-level
simulation on the final testbench and layout run 15 passed all 40 runs again
(24 minutes with eight jobs, beside other runs). No single run of every check
has been made on this state.

13. Runs 16 to 21, fixed outline, supply mesh and channel clock buffers
=======================================================================

Runs 16 to 21 take the netlist of runs 14 and 15 (RTL of commit 56a4396)
with six threads in every stage. Each of them reached the extracted layout
with no overflow and no router violation. The drop figures of this section
marked (s) come from a static analysis of each routed layout in a session of
its own, with the sign-off command's layer resistances, its power per
instance from the sign-off run on run 15 (by name, else the mean of the
cell's master) and the M9 pins as sources. On run 15 it repeated the
sign-off figures exactly (1.74% on VDD, 1.47% on VSS).

Run 16 holds the outline at the figures fixed at RTL freeze, which are those
of run 15, so its core and macro columns did not move. It also lays the M8
and M9 mesh from the store column pitch. In run 15 the mesh repeated every
10.8 µm from the west core edge, drifted against the column pitch of
26.64 µm, and left the easternmost column without an M9 strap, where store
macro 18 had the worst drop (11.0 mV). The mesh now repeats at a third of the
column pitch with an M9 pair centred on every column and a pair along every
core edge. With only the grid rebuilt on run 15, the worst VDD drop moved off
store macro 18 and fell from 10.96 to 10.46 mV (s), while VSS rose from 9.28
to 9.70 mV (s).

The worst drop then lay in a strip just south of the store band, as in run 14.
The tree builder places its buffers clear of every fence, so the leaf buffers
of the channel registers (414 in run 15) and the buffers of the macro clock
pins all stood in the rows at 85 to 87 µm, below the channels that they
serve. Run 17 moved each of them after the tree to the middle of its loads
in the channel of their slice and made it a member of that fence. The drop
fell to 1.29% (s), but the tree had been balanced for the old places, and
clk_rx reached 65.0 ps of skew and 384.1 ps of insertion at SS, over the
specification's 60 ps and 380 ps, at store 19 in the northeast. Run 18
therefore lifts the fences while the tree is built and sets them again with
the same members right after it, so that the tree builder places and
balances the buffers beside their sinks. 244 buffers then stood in the
channels and joined their fences, the strip was gone, and clk_rx skew was
37.7 ps.

The M5 pitch was judged on the drop maps of runs 18 to 20, with only the
grid rebuilt, as the next lines show. The worst places at wider pitches are
large clock buffers at the ends of channel rows, beside a store macro's
keep-out, where the nearest strap is up to 4 µm away along the M2 rail.
A pitch of a fifth of the column pitch, phased to put a strap at the west
end of every channel, moved the worst place to the east ends.

.. code-block:: text

   layout  M5 pitch (um)      VDD (s)  VSS (s)  worst place
   16      2.7                1.83%    1.72%    leaf buffers at the band's south edge
   16      5.4                2.99%    2.98%    leaf buffers at the band's south edge
   18      2.7                1.15%    1.13%    clock buffer in the column 6 channel
   18      5.4                1.65%    1.58%    clock buffers in the channels
   19      2.7                1.06%    1.04%    store macro 19, macro clock buffer
   19      3.6                1.29%    1.42%    channel rows
   19      4.05               1.50%    1.22%    macro clock buffer, north edge
   19      5.328, phased      2.15%    2.37%    macro clock buffer, channel east end
   19      5.4                2.20%    2.09%    clock buffer, channel west end

Run 19 built the whole flow with M5 at 5.4 µm and run 20 with 4.05 µm. The
sign-off command's IR check failed run 20 at 2.14% on VDD (13.5 mV at
``clkbuf_5_8__f__05680_``, at the east end of a row in the column 6
channel) and 1.50% on VSS, although its setup and hold were the best of
these runs (+30.4 ps and +13.9 ps at sign-off). The M5 straps therefore stay
at 2.7 µm. Run 21 rebuilt run 18 from the grid stage with the committed
scripts and gave the same figures to the last digit.

The next table compares the layouts by the flow's own timing after
extraction, with hold as the worst of the fast corner's sessions, and the
sign-off command's figures where it ran.

.. code-block:: text

                             run 15     run 16     run 18/21   run 20
   M5 pitch, buffers         2.7, out   2.7, out   2.7, in     4.05, in
   setup SS (ps)             +16.4      +28.3      +13.9       +20.2
   hold FF (ps)              +8.7       +6.1       +8.2        +14.1
   overflow, router DRC      0, 0       0, 0       0, 0        0, 0
   IR VDD, VSS (s)           1.74 1.47  1.83 1.72  1.15 1.13   1.98 1.37
   IR VDD, VSS (sign-off)    1.74 1.47  not run    1.18 1.17   2.14 1.50
   sign-off setup, hold (ps) +17.4 +12.1  not run  +22.6 +11.4 +30.4 +13.9
   cells                     117,770    117,688    116,293     116,767
   hold-buffer share         2.78%      2.64%      2.76%       2.97%
   clk_rx skew, max (ps)     42.9 363.9 47.4 363.5 37.7 365.5  41.2 345.5

Run 21 is kept. The sign-off command's checks of placement, macros, grid,
routing, constraints, exceptions, slack, clocks, electrical rules, power and
IR passed on it. Its worst drop is 7.45 mV on VDD and 7.38 mV on VSS, both at
``clkbuf_5_6__f__05680_`` in the column 6 channel, against 10.96 and 9.28 mV
in run 15. Power in the workload window is 293.1 mW. The goals check reported
an error only because the bench figures come from checks that this run left
out, and its outline goal passed (die 42,547 µm²).

The project's own scripts (``make check-own``) all passed on run 21, timed
on a fresh extraction, as the next lines show, and the routed netlist proved
equal to the RTL.

.. code-block:: text

   utilization   core 62.1%, store band 49.3%, channels 28.4%, south 72.3%
   hold share    2.76% of standard-cell area
   SLVT share    7.85% of 116,293 cells
   clock tree    SS skew clk_tx 41.7, clk_rx 40.1, clk_cfg 13.3, clk_scan 43.4 ps
                 SS insertion 343.8, 349.4, 313.3, 312.0 ps; no clock pin over
                 its slew limit at SS, TT or FF in either mode
   hold report   worst hold by clock pair and macro +34.3 (SS), +22.1 (TT),
                 +12.0 (FF) ps in func, +10.5 ps at FF in shift
   scan shift    16 chains of 1,576 or 1,577 flops shift through
   four-state    no control output unknown in 293 clk_tx cycles after reset

The sign-off command's DRC, LVS, equivalence, RTL, gate-level simulation and
mutant checks were not run on this layout, so no single run of every check
stands for it.

The kept layout is not better in every figure. Its sign-off hold slack is
0.7 ps below run 15 (+11.4 against +12.1 ps, shift mode at FF), and the
flow's own setup slack after extraction is 14.4 ps below run 16 and 2.5 ps
below run 15, while the sign-off setup slack is 5.2 ps above run 15. Among
runs 18 to 20, which differ only in the M5 pitch, setup after extraction
ranged from +13.9 to +30.1 ps, so these differences lie within the spread of
the flow itself. The worst setup path runs from the configuration register
``committed_slot_map[53]`` into the transmit map (``walk_new_entry[3]``).


14. Mutant check, seven survivors answered
==========================================

The mutant check at 8094fb5 left seven survivors. Each was traced to its
effect at the ports, and then caught by a bench check, proved equivalent at
its unit, or left with its reason. Two bench changes catch two of them. The
alignment run now unlocks lanes 1 and 3 together and checks that both lock
again from the third mismatching OMFI and the next, which catches a lane that
needs one frame more to relock. The maps run adds a map with tributaries 20
to 39 on the slots of slice 3, gives them CRC-8 errors in one receive
multiframe while RX_JC of tributary 50 is read back to back, and checks that
each keeps its own Cm, which catches a register read that leaks into a kept
Cm. The maps run grew from 6.6 s to 11.6 s, and the five runs from 29.8 s to
35.0 s.

The check with ``--only lock,design,bench,mutants`` at dd856dd passed
(34 minutes with two jobs, beside other runs). The table compares the two
runs.

==========================  ================  ================
Figure                      8094fb5           dd856dd
==========================  ================  ================
All modules caught          26 of 30          27 of 30
Control logic caught        17 of 20          18 of 20
Bench runs                  5 of 5 pass       5 of 5 pass
==========================  ================  ================

The survivors left are these. The extra read of half B in overhead windows
(``tx_position.sv`` line 204) and the unreset write enable of the stores
(``store_write.sv`` line 158) are proved to change no output of their units
for any inputs. The transmit request that ignores a done still high
(``config_regs.sv`` line 458) is proved equivalent with ``test_mode`` and
``scan_en`` at 0, and in capture on clk_scan it shortens a partial-strobe
write by one cycle. The transmit reset seen one clk_cfg cycle early
(``reset_sync.sv`` line 18) differs at ALARMS bit 2, where the original drops
a bad marker period that ends in that cycle. The sent Cm rewritten in every
cycle (``tx_distributor.sv`` line 44) is hidden by the hold of a map change
as far as reasoning goes, but no proof finished.

15. Run 22, frozen RTL and the clean sign-off run
=================================================

Run 22 is the layout of the RTL frozen again at commit 91260c1, after the
partial-strobe staging writes, the removal of the registers that nothing
read and the TX_JC read of one decision. It uses the flow of run 21 inside
the fixed outline, with the default threads (four for synthesis and
placement, eight for the clock tree, routing and finish). The layout was
built twice from fresh clones, at commits 66e7716 and 253c926, and both gave
the same DEF byte for byte.

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 253c926,
with an empty build folder, built the flow and the hand-off views in about
eight minutes and ran every check of the sign-off command in 31 minutes,
followed by the project's own scripts. The sign-off command ended in
SIGNOFF PASS with 28 checks passed and six not applicable (frozen, antenna,
rebuilt, levels, faults, record), and every own script passed. The run at
commit 66e7716 had failed only the structure check, on 11 AXI input bits that
the RTL no longer reads (the byte offset of both addresses and the write data
above bit 24). They are now listed with their reason, and the register map
states that they are ignored. Its report excerpt is
``runs/excerpts/signoff_run22.json``, and ``runs/signoff.csv`` holds its
recorded figures.

The table compares run 22 with the runs before it. Sign-off figures are the
sign-off command's, own figures the project's scripts on the sign-off
run's layout.

.. code-block:: text

                                  run 15       run 21       run 22
   RTL                            56a4396      56a4396      91260c1
   synthesized cells              104,432      104,432      104,418
   registers                      25,245       25,245       25,208
   placed cells                   117,770      116,293      116,806
   cell area (um2)                17,811       17,711       17,689
   sign-off setup, func SS (ps)   +17.4        +22.6        +25.4
   sign-off hold, FF (ps)         +12.1        +11.4        +11.9
   router and deck DRC            0, clean     0, not run   0, clean
   IR VDD, VSS (sign-off)         1.74 1.47%   1.18 1.17%   1.15 1.17%
   power (mW)                     296.7        293.1        292.7
   hold-buffer share              2.78%        2.76%        2.61%
   SLVT share                     9.74%        n/a          7.47%
   skew tx, rx, cfg at SS (ps)    34.9 45.0    n/a          42.0 25.5
                                  10.8                      10.8
   insertion tx, rx, cfg (ps)     351.8 350.3  n/a          341.8 319.5
                                  327.8                     305.5
   mutants, all and control       24/30 17/20  n/a          27/30 18/20
   coverage lines, branches       97.8 96.9%   n/a          98.4 97.3%

The worst drops are 7.26 mV on VDD at a clock buffer in the column 6 channel
and 7.34 mV on VSS at store macro 12, against the specification's 12.6 mV.
The gate-level simulation passed all 40 runs, and the mutant check caught 27
of 30 and 18 of 20, with survivors at tx_position.sv line 204,
tx_distributor.sv line 44, reset_sync.sv line 18, store_write.sv line 158
and config_regs.sv line 445 (section 14). The deck ran on 90 of the die's
448 windows, as the sign-off command does at this size, and the other
windows were not checked. The hold report by clock pair and macro found no
endpoint under 10 ps in either mode at any corner, with a worst slack of
11.9 ps at FF.

16. Release run
===============

The release run of the sign-off command, ``signoff run
signoff/gmp_port.toml --release -j 6``, judged layout run 22 from a clean
checkout of commit eaa24b0, which adds only records and documents to the
commit of the clean sign-off run. It ran every check, compared the run's
figures with ``runs/signoff.csv`` and allowed no open item. It ended in
SIGNOFF PASS in 69 minutes, with 29 checks passed and five not applicable
(frozen, antenna, rebuilt, levels, faults), and its 19 recorded figures lay
within 2% of the clean run's. The mutant check repeated 27 of 30 and 18 of
20, and the gate-level simulation passed all 40 runs again. An earlier
attempt of the same run was stopped by the machine's memory limit while the
project's own scripts and continuous integration ran beside it, and gave no
verdict. The excerpt of its report is ``runs/excerpts/signoff_release.json``.

17. Release 1.1, functional patch on layout run 22
==================================================

Release 1.1 was first made as a functional patch on the routed database of
release 1.0. ``make release-1.0-layout`` rebuilds that database from the
files of the commit whose message says "Release 1.0", in a folder of its own,
and ``make release-1.0-check`` shows it to be layout run 22: the DEF has
611,291 components and 119,851 nets, its SHA-256 begins 06ef34ba9786af4c as
recorded, and the flow's slack of every scene equals the figures recorded for
run 22. The rebuild took 4 minutes 44 seconds.

The patch stages are scripted and driven by make (``flow/eco.mk``). The
patched RTL is synthesized with the release's script. ``flow/eco_patch.py``
simulates both netlists on 16,384 random patterns over their registers and
ports, takes every register input whose value differs, or whose cone reaches
a new register, as changed, and copies its fan-in cone from the new netlist
down to nets that the routed design already has. Each reused routed net is
proved equal to its new counterpart by the Z3 solver, and a refuted pair is
left out in the next attempt. Gates that then drive nothing are removed.
``flow/eco_apply.tcl`` places the new cells near their connections with every
other cell locked, gives each new flop the leaf clock net of its nearest flop
of the same clock and stitches it into a chain that keeps the 16 chains
within one flop of each other, repairs the new cells with the release locked,
and routes the touched nets incrementally. The release's own stages then
place the router's markers, fill, extract and write the GDS and views.

The patch was run three times as the RTL change grew, as the next table
shows. Patch share counts the cells added and the new registers against the
116,831 cells of the routed design.

====  ==============================  ======  ========  ==========  =======  =========================
Try   RTL change                      Added   Removed   Registers   Share    Outcome
====  ==============================  ======  ========  ==========  =======  =========================
A     Discard at 8, receive run flag  2,020   1,109     643 + 82    1.80%    Routed, 0 DRC; 121
                                                                             registers wrong in equiv
B     As A, restart flag, proofs      2,354   1,342     644 + 83    2.09%    Routed, 0 DRC, flow WNS
                                                                             +3.1 ps, hold +12.0 ps
C     Final: discard at 9 to 16       4,496   1,951     916 + 83    3.92%    Not routed
====  ==============================  ======  ========  ==========  =======  =========================

Try A matched reused nets by their random-pattern values alone. The
equivalence check then found 121 registers of the read pointers whose next
state differed from the new netlist, and on the RTL of try B still 27 after
the patterns were raised from 4,096 to 16,384: functions that differ only in
rare states had the same values. The solver proofs of try B settle every reused net (2,581 to 3,993
proved in each run, up to 92 refuted in the first attempt of a run), and the
frozen check passed on try B with the removed gates and the new flops listed.
Try B's RTL still missed two faults that the bench found (gmp_port Design
Review, rows 45 and 46), and the fix made the start-up tests of 80
tributaries switch with the restart and take part in the reads and the
underflow counts, so 916 register inputs changed. The patch of try C, with
659 more cells from repair, had to route 9,327 nets again, most of them in
the read pointer logic of the south-east region, which runs at 72% before the
patch. Its detailed route did not converge:

::

    [INFO DRT-0199]   Number of violations = 16275.
    [INFO DRT-0199]   Number of violations = 1691.
    [INFO DRT-0199]   Number of violations = 1558.
    [INFO DRT-0199]   Number of violations = 2691.

It was stopped after 32 iterations and 13 minutes. With no time left for
three well-founded attempts on the final change, the patched netlist was laid
out instead by the release's own stages in the fixed outline and with the
release 1.0 floorplan, its signal pins copied from release 1.0's DEF
(``flow/pin_copy.tcl``). The patch flow stays in the repository
(``make eco-route``) and is listed open: a patch of the final change smaller
than 1% of the cells, and a route of it, were not reached.

18. Run 24, release 1.1 and its clean sign-off run
==================================================

Run 24 lays out the netlist of release 1.1 with the release's own stages:
the outline fixed at the first freeze, release 1.0's floorplan, macros, grid
and fences, and release 1.0's signal pins, which ``flow/pin_copy.tcl`` places
again from release 1.0's DEF after the pin placer has run (796 signal pins).
Synthesis gave 106,174 cells and 25,291 registers, 83 more than release 1.0.
The route was clean, and the flow's own timing gave +16.7 ps of setup at SS
and +9.8 ps of hold at FF. The whole layout took about 7 minutes.

The clean sign-off run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 407b149 with an empty build folder, rebuilt release 1.0's
layout from its release commit and showed it to be layout run 22, laid out
release 1.1, and ended in SIGNOFF PASS with 29 checks passed and five not
applicable (antenna, rebuilt, levels, faults, record). The frozen check
passed on ports, pins, pin order and outline against release 1.0:

::

    PASS  frozen       4 of 4 items passed, 398 s
    PASS  slack        42 of 42 items passed, 710 s
    PASS  equiv        6 of 6 items passed, 2246 s
    PASS  gatesim      14 of 14 items passed, 3380 s
    SIGNOFF PASS gmp_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from a write pointer synchronizer into the
new start-up test of the read pointers (``read_pointer.empty[51]``), with
+27.1 ps, so the read pointer paths that release 1.0 moved a cycle ahead keep
their margin (gmp_port Design Review, row 38). The targets of release 1.1
stand beside release 1.0's in the next table. Release 1.0's figures are those
of its clean run (section 15), and release 1.1's those of this run.

======================================  ===========================  ===========================
Target                                  Release 1.0 (run 22)         Release 1.1 (run 24)
======================================  ===========================  ===========================
Setup slack, func SS                    +25.4 ps                     +27.1 ps
Setup slack, shift SS                   +318.3 ps                    +403.9 ps
Hold slack, FF                          +11.9 ps                     +10.5 ps
Hold buffers, share of cell area        2.61%                        2.42%
Skew at SS, clk_tx, clk_rx, clk_cfg     42.0, 25.5, 10.8 ps          42.2, 47.4, 9.1 ps
Skew at SS, clk_scan                    44.5 ps                      53.5 ps
Insertion at SS, clk_tx, clk_rx         341.8, 319.5 ps              357.2, 355.3 ps
Insertion at SS, clk_cfg, clk_scan      305.5, 304.8 ps              328.8, 327.5 ps
SLVT share of cells                     7.47%                        7.63%
Static IR drop, VDD and VSS             1.15%, 1.17%                 1.31%, 1.20%
Power in the workload window            292.7 mW                     292.2 mW
Die area                                42,547 µm²                   42,547 µm²
Synthesized cells, registers            104,418, 25,208              106,174, 25,291
Placed cells, cell area                 116,806, 17,689 µm²          118,390, 17,811 µm²
Throughput, receive and transmit        451.27, 451.21 Gb/s          451.27, 451.21 Gb/s
Coverage, lines and branches            98.4%, 97.3%                 98.3%, 97.3%
Mutants caught                          27 of 30, 18 of 20           27 of 30, 18 of 20
======================================  ===========================  ===========================

The IR drop rose by 0.16 points on VDD, to 8.23 mV at a cell of store
macro 5's wrapper, and the clk_rx tree, built again, is 35.8 ps later and
21.9 ps wider than release 1.0's. Both stay within their limits, and their
causes were not analysed further. Against
release 1.0 the frozen check's figures count 9,863 cells added, 8,279
removed, 35,384 resized, 108,396 moved and 123,558 nets routed again, the
figures of a new layout and not of a patch.

19. Release run of release 1.1
==============================

The release run of the sign-off command, ``signoff run
signoff/gmp_port.toml --release -j 6``, judged layout run 24 from a clean
checkout of commit 855f987. Against commit 407b149 of the clean run it adds
the committed extract of release 1.0's pins, which the flow reads in place of
the rebuilt DEF, the design review's status and the record of the clean run. It ran every check, compared the run's figures with
``runs/signoff.csv`` and allowed no open item. It ended in SIGNOFF PASS in
about 117 minutes, beside the project's own scripts and a run of continuous
integration, with 30 checks passed and four not applicable (antenna, rebuilt,
levels, faults):

::

    PASS  frozen       4 of 4 items passed, 276 s
    PASS  gatesim      14 of 14 items passed, 6704 s
    PASS  mutants      2 of 2 items passed, 6790 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gmp_port: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check repeated 27 of 30 and 18 of 20, with the same survivors as
the clean run. Continuous integration (``.ci/run`` in a clean clone of
commit 0332878, with an empty HOME) exited 0 in about 47 minutes beside it.
The excerpt of the report is ``runs/excerpts/signoff_release_1_1.json``.

20. clk_rx tree of run 24
=========================

The clk_rx tree of run 24 was 35.8 ps later and 21.9 ps wider at SS than that
of run 22, with the same flow scripts, tool build, thread count and
constraints. Building each run's tree again from its own placed database gave
back its tree exactly, so the difference came from the placements. The
latest sink at SS, lockup latch ``scan_lockup_15_39``, was not the cause. It
shares its leaf with 39 write-data registers of store 18 and is 0.3 ps later
than they are, and with all 39 lockup latches taken off the trees the clk_rx
spread stayed at 41.5 ps against 41.4.

The width came from the tree builder's free choice of leaf size, up to 64
sinks. On run 24's placement it built clk_rx one level shallower than on run
22's, with 297 buffers and 279 leaves of mostly 44 to 47 sinks against 407
buffers and 377 leaves of about 32. The far branches then came late, the
worst being ``clkbuf_5_10__f`` in the northeast, which drives 33 leaf buffers
whose sinks spread from 344 to 370 ps after extraction. The choice flips on
small changes: with 90 of the 11,514 clk_tx sinks taken away, clk_tx got 198
leaves and clk_rx 382. About 10 ps of the skew came from the early end, the
clock pin of state macro ``rx_state0``, whose buffer hangs on the branch above
a leaf and is about 17 ps faster than the heavier leaves beside it.

The later insertion came from the root balance, which lines every tree up
with the latest one. The clk_rx tree's own mean was unchanged (317.0 ps in run
22, 315.2 ps in run 24), but the configuration registers were placed about
77 µm further east, which made the clk_cfg trunk 150 µm long instead of 83 µm
and clk_cfg 27 ps later, so clk_tx took three balance buffers instead of two
and clk_rx three instead of one. That part follows the netlist change and is
not the flow's.

The flow now bounds each leaf to 32 sinks within 45 µm
(``flow/cts.tcl``). On run 24's placement the project's clock check gave the
following skew and insertion at SS.

==========  ==============================  ==============================
Domain      Run 24, skew / insertion (ps)   Bounded leaves (ps)
==========  ==============================  ==============================
clk_tx      42.2 / 357.2                    31.0 / 352.0
clk_rx      47.4 / 355.3                    35.3 / 360.9
clk_cfg     9.1 / 328.8                     12.5 / 330.9
clk_scan    53.5 / 327.5                    40.0 / 327.3
==========  ==============================  ==============================

On that trial layout the receive input ports missed hold by 3.3 ps in shift
mode at FF in the flow's per-corner report, which the flow's session with
both corners loaded read as +12.9 ps, so its repair did not see it. The miss
did not recur in run 25, whose placement includes the spares (section 21),
and the project's hold report passed there in both modes at every corner.
The 39 lockup latches are placed outside the channel fences, 40 to 60 µm from
both neighbours in 18 cases, as in release 1.0. That is left as it is.
