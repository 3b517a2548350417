..
   --------------------------------------------------------------------------
   README.rst
   Change of release 1.3 to release 1.2's sources and layout
   --------------------------------------------------------------------------

Change of release 1.3
=====================

Release 1.3 is a metal-only change of release 1.2. Its sources are release
1.2's with the patches kept here, and its layout is release 1.2's routed
layout with a netlist change on the spare cells. The patches apply to the
sources of release 1.2, as they stand at the commit whose message says
"Release 1.3" (eeeaa3e), where ``make eco-finish`` builds the change; the
sources of this tree already hold them. The files are listed in the table
below.

=========================  ==================================================
File                       Content
=========================  ==================================================
``rtl.patch``              The RTL change: hold registers of the three alarm
                           toggles, the ready test ahead of the mapped test in
                           the configuration decode, and the metal revision in
                           ID bits 7 to 4
``bench.patch``            The bench and model change: the cases of the
                           faults mended and of the three left open, and the
                           toggle hold assertion
``design.json``            The design description of the patched copy, which
                           the sign-off configuration reads
``netlist_change.txt``     The netlist change in spare kinds on release 1.2's
                           routed netlist, with each existing net named by a
                           pin and its function
=========================  ==================================================

The runs that the bench patch adds to the sign-off bench are listed below,
with the rows of the gmp_port Design Review that they cover.

================================================================================ =====================================================
Run                                                                              Case
================================================================================ =====================================================
``+test=identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs`` ID against 0x474D5014 (row 62), SLVERR of each side's
                                                                                 unmapped addresses in its reset (row 55), bad marker
                                                                                 period pairs at each cfg_phase, one-cycle lock-loss
                                                                                 pairs over one clk_cfg period of phase, and a
                                                                                 misalignment pair two clk_rx cycles apart placed
                                                                                 between clk_cfg edges (rows 54, 60, 61)
``+test=reset_loss``                                                             Lock loss before a receive reset (row 63)
``+test=held_cnd_freeze``                                                        Held CnD over a map-change hold (row 56), open
``+test=rx_jc_map_change``                                                       RX_JC after a map change (row 57), open, and the
                                                                                 start-up discard after a restart (row 64), open
``+test=back_to_back_commit``                                                    Second commit at a let-go (row 58), open
================================================================================ =====================================================

Every run also checks each ALARMS read against the lock losses, misalignments
and marker periods seen at the ports, and reads ALARMS once at its end. An
event whose toggle inversion comes within three clk_cfg periods before a reset
of its side, or within 16 clk_cfg periods after the reset ends, may be lost
(gmp_port Interface, section 10). The interface gives no latency from the
ports to a toggle, so the bench places the inversion three clk_rx edges after
the port edge of a lock loss or misalignment, and two clk_tx edges after that
of a marker period. A misalignment inverts its toggle one clk_rx edge sooner
than that in release 1.3, so its window is one clk_rx cycle wider than the
interface's. The RTL patch asserts in every run that an inverted clk_rx
toggle holds for three clk_rx cycles and the clk_tx toggle for two.

The ``rx_jc_map_change`` run also fails on a fault that the bench found
(row 64). When the transmit side restarts the resized tributary 1, its
start-up discard flag still holds the test of the fill before the restart
(13 words) for one cycle, and a word start in that cycle discards from the
empty store. The read pointer then stands one word ahead of the write
pointer, the fill reads 31, start-up ends at the first data word, and the
tributary sends the store's words from before the hold, all of which gmp_port
Interface, sections 5 and 11, forbid after a store restart. Its byte and word
errors are in the run's count of 99.

``make eco-bench`` runs the patched bench on the patched RTL. ``make
eco-bench-base`` runs it on the released RTL of ``rtl/`` and writes
``build/eco_bench_base/outcome.txt``. It passes only when exactly the first
run above and the runs of the open faults fail there. ``reset_loss`` passes on
both releases, since both mask a side's events alike around its reset.

``make eco-source`` applies the patches (``*.patch``, with ``patch -p1`` in
file-name order) to a copy in ``build/eco/source``, and ``make eco-synth``
synthesizes the patched RTL with release 1.2's script into
``build/eco/flow/synth.v``, the reference for equivalence. ``make
metal-change`` maps the netlist change onto unused spare cells and proves the
changed netlist's registers equal to that synthesis; ``make metal-route``,
``make eco-finish`` and ``make eco-views`` rewire, route, finish and write
the hand-off views of the changed layout in ``build/eco``.
