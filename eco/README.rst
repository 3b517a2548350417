..
   --------------------------------------------------------------------------
   README.rst
   Change of release 1.3 to release 1.2's sources and layout
   --------------------------------------------------------------------------

Change of release 1.3
=====================

Release 1.3 is a metal-only change of release 1.2. Its sources are release
1.2's, in ``rtl/``, ``model/`` and ``tb/``, with the patches kept here; its
layout is release 1.2's routed layout with a netlist change on the spare
cells. The files are listed in the table below.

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

============================================================= ======================================================
Run                                                           Case
============================================================= ======================================================
``+test=identity+side_reset_slverr+marker_pairs+alarm_pairs`` ID against 0x474D5014 (row 62), SLVERR of each side's
                                                              unmapped addresses in its reset (row 55), bad marker
                                                              period pairs at each cfg_phase and one-cycle lock-loss
                                                              pairs over one clk_cfg period of phase (rows 54, 61)
``+test=reset_loss``                                          Lock loss before a receive reset (row 63)
``+test=held_cnd_freeze``                                     Held CnD over a map-change hold (row 56), open
``+test=rx_jc_map_change``                                    RX_JC after a map change (row 57), open
``+test=back_to_back_commit``                                 Second commit at a let-go (row 58), open
============================================================= ======================================================

Every run also checks each ALARMS read against the lock losses and marker
periods seen at the ports, and reads ALARMS once at its end. ``make
eco-bench`` runs the patched bench on the patched RTL. ``make
eco-bench-base`` runs it on the released RTL of ``rtl/`` and writes
``build/eco_bench_base/outcome.txt``; it passes only when exactly the runs
that fail on the released RTL by the faults of rows 54, 55 and 62, and the
runs of the open faults, fail there.

``make eco-source`` applies the patches (``*.patch``, with ``patch -p1`` in
file-name order) to a copy in ``build/eco/source``, and ``make eco-synth``
synthesizes the patched RTL with release 1.2's script into
``build/eco/flow/synth.v``, the reference for equivalence. ``make
metal-change`` maps the netlist change onto unused spare cells and proves the
changed netlist's registers equal to that synthesis; ``make metal-route``,
``make eco-finish`` and ``make eco-views`` rewire, route, finish and write
the hand-off views of the changed layout in ``build/eco``.
