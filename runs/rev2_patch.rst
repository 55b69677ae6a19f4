The revision's RTL as a patch (e6)
==================================

Until f5c622a, ``rtl/`` carried layout revision 2 behind
``BRX_LAYOUT_REV2``, and a script stripped it back out for the base
layout. Now ``rtl/`` is brx-1.1's RTL byte for byte (``make
top-base-rtl-check`` against ``eco/base_rtl.sha256``, generated from
2e0e5ee), and the revision's change is ``eco/rev2_rtl.patch``, which
``make rev2-rtl`` applies to a copy in ``build/rev2_rtl`` at no fuzz. The
revision's design file, its synthesis and the four-state run read that
copy. The testbench is unchanged.

e6 shows that the revision still comes out the same. In a checkout of
f5c622a with a ``build/`` that held copies of the clean run's partition
(c17) and base top (t33) and no revision, ``make -o top-final rev2-gds``
synthesized the revision from the patched copy and ran the ECO stage on
t33's final database. ``-o top-final`` kept make from rebuilding t33,
whose synthesis now reads ``rtl/`` and not a stripped copy: ORFS writes
the source paths into the netlist's attributes, so the netlist's text, and
with it every later stage key, changes although its cells and nets do not.

=================================== =====================================
compared with e5                    e6
=================================== =====================================
final DEF, netlist (``cmp``)        equal, byte for byte
ECO reports (6 files)               equal, byte for byte
synthesized netlist                 equal but for the ``src`` attributes,
                                    which name the patched copy
``signoff run`` with ``--record``   SIGNOFF PASS, 31 checks passed, drc
on ``signoff/brx_rev2.toml``        included (3,630 s at ``-j 4``)
``runs/signoff.csv``                unchanged: the 17 figures equal e5's
mutants                             2 of 2 passed, survivor 95 as before
=================================== =====================================

Setup is +0.075 ns at slow and hold +0.065 ns at fast, as in e5.
