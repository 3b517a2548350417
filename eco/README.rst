..
   --------------------------------------------------------------------------
   README.rst
   Patches of the next change to the released sources
   --------------------------------------------------------------------------

Patches of the next change
==========================

A change to the released RTL, model or testbench is kept here as patches
(``*.patch``, applied with ``patch -p1`` in file-name order). ``make
eco-source`` applies them to a copy in ``build/eco/source``, so that the
released sources and their layout stay as they are.

Release 1.3 has two patches. ``rtl.patch`` holds the metal-only fixes of
gmp_port Specification, section 13. ``bench.patch`` changes the testbench
and adds the runs of design review rows 27 to 36. ``design.json`` is the
block's description with every RTL, bench and model path in the patched copy.

The runs that the bench patch adds are listed below.

================================================================================ =====================================================
Run                                                                              Case
================================================================================ =====================================================
``+test=identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs`` ID against 0x474D5014 (row 35), SLVERR of each side's
                                                                                 unmapped addresses in its reset (row 28), bad marker
                                                                                 period pairs at each cfg_phase, one-cycle lock-loss
                                                                                 pairs over one clk_cfg period of phase, and a
                                                                                 misalignment pair two clk_rx cycles apart placed
                                                                                 between clk_cfg edges (rows 27, 33, 34)
``+test=reset_loss``                                                             Lock loss before a receive reset (row 36)
``+test=held_cnd_freeze``                                                        Held CnD over a map-change hold (row 29)
``+test=rx_jc_map_change``                                                       RX_JC after a map change (row 30)
``+test=back_to_back_commit``                                                    Second commit at a let-go (row 31)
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
interface's.

The ``rx_jc_map_change`` run also fails on a fault that no design review row
names yet. When the transmit side restarts the resized tributary 1, its
start-up discard flag still holds the test of the fill before the restart
(13 words) for one cycle, and a word start in that cycle discards from the
empty store. The read pointer then stands one word ahead of the write
pointer, the fill reads 31, start-up ends at the first data word, and the
tributary sends the store's words from before the hold, all of which gmp_port
Interface, sections 5 and 11, forbid after a store restart. Its byte and word
errors are left in the run's count.

``make eco-bench`` runs the patched bench on the patched RTL. ``make
eco-bench-base`` runs it on the released RTL of ``rtl/`` and writes
``build/eco_bench_base/outcome.txt``. It passes only when exactly the first
run above and the runs of rows 29 to 31 fail there. ``reset_loss`` passes on
both releases, since both mask a side's events alike around its reset.
