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
released sources and their layout stay as they are. No patch is pending.
