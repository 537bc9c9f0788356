==================================
Release 1.0's parity ECO, archived
==================================

The parity change of release 1.0 answered fault code 4 to every replay
woken by a good fill that read a parity error. Its patches and its
gate-level script are kept here as release 1.0 ran them, outside the build
and CI. They apply to, and run on, the sources and frozen database of
commit d807ac9 (``make eco_src eco_synth eco_parity eco_gds`` there, with
these files in ``eco/`` and ``flow/scripts/``). The files were copied from
d807ac9 with ``git show``.

=================== ===================================================
File                Place at d807ac9
=================== ===================================================
``rtl.patch``       ``eco/rtl.patch``
``bench.patch``     ``eco/bench.patch``
``eco_parity.tcl``  ``flow/scripts/eco_parity.tcl``
=================== ===================================================
