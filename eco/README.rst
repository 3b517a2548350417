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

``make eco-source`` applies the patches (``*.patch``, with ``patch -p1`` in
file-name order) to a copy in ``build/eco/source``, and ``make eco-synth``
synthesizes the patched RTL with release 1.2's script into
``build/eco/flow/synth.v``, the reference for equivalence. ``make
metal-change`` maps the netlist change onto unused spare cells and proves the
changed netlist's registers equal to that synthesis; ``make metal-route``,
``make eco-finish`` and ``make eco-views`` rewire, route, finish and write
the hand-off views of the changed layout in ``build/eco``.
