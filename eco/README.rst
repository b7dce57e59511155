Retired ECOs
============

Release 1.4's ECO 1 (level ``im2c_eco1``) is kept here as it ran. It
patched the RTL and the locked testbench (``rtl.patch``, ``tb.patch``),
changed release 1.4's routed database with a scripted layout ECO, and was
signed off as a level of its own. Release 2.0 carries the same change in
the RTL, so the current flow needs none of these files, and neither the
Makefile nor CI reads them.

The files run at commit ``0b13481`` (run 45), from the root of that
commit, where each one sits at its path here without the leading
``eco/eco1/`` (the patches and ``design.json`` keep it). That commit's
Makefile has the targets ``signoff-eco1``, ``ci-eco1`` and
``test-function-eco1`` that call them.
