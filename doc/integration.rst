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
side. Its core is about 230 × 115 µm, with the long side east-west, and the
outline given in its LEF view is fixed at RTL freeze. Its ports, stream format
and registers are specified in the gmp_port Interface, and its structure in
the gmp_port Specification.

The pins are grouped by edge, as the next table shows.

============ ============================================== ========= ======
Edge         Pins                                           Layers    Count
============ ============================================== ========= ======
West         rx_data, rx_valid, rx_frame_start              M4, M6    325
East         tx_data, tx_valid, tx_multiframe_start         M4, M6    322
South        s_axil ports, cfg_phase, scan ports            M5, M7    143
Southwest    clk_tx, clk_rx, clk_scan, the three resets     M5, M7    6
============ ============================================== ========= ======

The receive and transmit pins lie along the southern 48 µm of their edges,
in lane order from south to north. The power pins are the M9 straps.

2. Clocks
=========

The block takes three clocks at its southwest corner. clk_tx at 1.41 GHz comes
from the chip synthesizer and is the main clock. clk_rx at 1.41 GHz ±100 ppm is
the deframer's recovered clock and is asynchronous to clk_tx. clk_scan at
200 MHz is used only for scan shift. The setup uncertainty of 3% of the period
covers the clocks' jitter. The half-period paths beside the macros keep 150 to
200 ps of margin, so the duty cycle of clk_tx and clk_rx must stay within 45%
to 55%, which costs at most 35 ps of that margin.

clk_cfg is clk_tx divided by two inside the block and is not a port. It runs
through a transmit reset alone and a configuration reset alone, and stops low
only while rst_tx_n and rst_cfg_n are both asserted.

The port budgets count from the mean clock arrival at the block's port
registers, and the Liberty views give that insertion delay for each clock. The
chip's clock trees must be balanced so that the deframer's and the framer's
registers see their clock at that same time. The block's trees are built to a
target of about 320 ps at SS, within the specification's 380 ps.

The AXI4-Lite ports are timed on clk_cfg. A master that runs on clk_tx must act
only on the rising edges of clk_cfg, and cfg_phase shows them. cfg_phase is high
in the clk_tx cycle that starts a clk_cfg period. The master registers
cfg_phase on clk_tx and uses the registered value as the enable of every
register that drives or samples the AXI4-Lite ports. The enabled edges are then
exactly the rising edges of clk_cfg, and the ports meet their 710 ps budgets.
A master that divides clk_tx on its own cannot know the phase, so it must not
drive these ports.

3. Resets
=========

The three resets are active low and asserted asynchronously, and the block
releases each one through a synchronizer in every domain that it reaches. Each
must be asserted for at least 11.35 ns, which is 16 clk_tx periods, with
clk_tx running, and rst_rx_n also with clk_rx running. A reset that is
released while its clock is stopped is released inside the block when the
clock starts.

Any order and any overlap of the three resets is allowed. At power-on all
three are asserted together, which also clears the committed slot map. A
practical order is to release rst_tx_n and rst_cfg_n first, program the block,
and release rst_rx_n once clk_rx is stable. The effect of each reset alone is
specified in the gmp_port Interface, section 10. Software learns that a side
is ready from the STATUS register. In shift mode the three resets must be held
high, so that no reset synchronizer clears while the chains shift.

4. Port timing
==============

The budgets below are measured at the block's pins from the mean clock arrival
at its port registers, and they include the setup and hold of those registers.

==================== ========== ================================= =====================
Group                Clock      Budget                            Hold
==================== ========== ================================= =====================
Receive inputs       clk_rx     Valid from 20 ps to 320 ps        20 ps after the edge
Transmit outputs     clk_tx     Output delay 280 ps               Framer hold 15 ps
Marker input         clk_tx     Input delay 320 ps                0 ps
AXI4-Lite inputs     clk_cfg    Input delay 710 ps                0 ps
AXI4-Lite outputs    clk_cfg    Output delay 710 ps               0 ps
==================== ========== ================================= =====================

The receive inputs are rx_data, rx_valid and rx_frame_start, and the transmit
outputs are tx_data, tx_valid and cfg_phase. The marker input is
tx_multiframe_start.

The block's constraints take a BUFx4 of the kit as the driver of every input
and a load of 4 fF on every output. A driver or load beyond these must be
agreed, because it changes the margins. The receive inputs and transmit
outputs close with about 8 ps of hold margin when the block's port registers
are within 10 ps of their mean, which the block's clock tree ensures. The
inputs with a hold budget of 0 ps carry delay cells inside the block.

5. Scan
=======

The block has 16 scan chains, from scan_in to scan_out, stitched by location
after placement. Chains cross clock domains, with a lockup latch at each
crossing. In shift mode test_mode and scan_en are 1 and every register shifts
on clk_scan at up to 200 MHz. test_mode selects clk_scan at every clock root of
the block, clk_cfg included, so the divider takes no part in shift. Capture
with scan_en at 0 and test_mode at 1 runs on clk_scan but is not a signed-off
mode. A shift simulation of every chain is part of the block's sign-off. In
functional operation test_mode and scan_en must be held at 0.

6. Power
========

The block has one supply pair, VDD and VSS, with no power domains and no power
switches. The power pins are the M9 straps of its mesh, at a pitch of 10.8 µm,
and the chip's grid must connect to them along their length. M8 and M9 carry
only power inside the block. The LEF view blocks M1 to M9 over the whole block
apart from the pins, so chip signals are routed around it.

The static IR analysis takes 2.0 mW for each of the 20 store macros and for
the dual-clock context macro, 1.0 mW for each of the four single-port state
macros, and the logic's power from the testbench's workload run. The
specification allows the block 2% of the supply on each rail, measured from its
M9 pins, and the estimate is about 9 mV of the 12.6 mV at 0.63 V. The chip's
drop up to the block's pins adds to this, so the chip must budget its own
share separately. The north band, which holds the store, draws about two thirds
of the block's current.

7. Hand-off views
=================

The views below are built from the block's own checkout by its Makefile.

======================== ==========================================================
View                     Contents
======================== ==========================================================
GDS                      Routed layout, macros as references (see below)
LEF                      Outline, pins, blockages on M1 to M9
Liberty                  Timing of the block at SS, TT and FF, with clock insertion
Netlist                  Routed Verilog netlist with scan chains
SPEF                     Extracted parasitics at each corner
SDC                      Constraints for func and for shift
Reports                  Hold by clock pair and macro at every corner, hold-buffer
                         share
======================== ==========================================================

The store and state macros are the kit's fakeram views, which have a typical
timing view only and no layout. The GDS therefore refers to the macros by name
without their geometry, which the chip supplies with the memories that it
uses. Their timing in the block's Liberty views carries a 10% derate and is an
estimate. The README of the block states whether the design
is signed off and lists every target against its measured figure.
