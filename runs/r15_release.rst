Release 1.0
===========

Release 1.0 is commit 6dbaea2, tagged ``v1.0``. Three runs were made on it,
each in a clean clone with an empty HOME and a build folder of its own.

Run r21 is ``make signoff``. It rebuilt both revisions from the sources, ran
the sign-off command on each, the own checks and both revisions' hand-off
views, and ended with exit 0 after 92 minutes, with three sign-off runs sharing
the machine for most of that time. Its base final DEF is byte for byte the one
of run r19 (sha256 de8298f8...).

::

   SIGNOFF PASS isonzo-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS isonzo-eco: 31 passed; not applicable: rebuilt, levels, faults
   0 pin groups over the limit
   Reset core_sync  insertion at ss_100C_1v60: 2.814 to 3.557 ns
   SRAM pin check failed the layout without the limit, as it must
   pin order check failed the swapped bus, as it must

Runs r22 and r23 are ``signoff run signoff/isonzo.toml --release`` on the base
and the ECO revision, in a second clone that built both layouts with
``make gds``, ``make eco`` and ``make eco-synth``.

::

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS isonzo-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS isonzo-eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the four reports (90 for the base, 95 for the ECO revision)
equals the one of runs r19 and r20 that the README gives, except the wall time
of the RTL simulations (63 to 78 s against 67 and 90 s). The README's
figures therefore stand for the release.

The hand-off folders of r21 read back as in r19 and r20. For each revision the
six resolved SDC files read with no warning and equal sign-off's slack within
1 ps, the LEF with the Liberty of each corner gives 2,416.38 by 1,520.48 um and
133 signal pins in both, both netlists link with the nine macros, and the GDS
has the LEF's box and 135 of 135 pins in place. Each manifest lists 18 files.

CI (``.ci/run``) from a clean clone of 6dbaea2 with an empty HOME gave 5
passed, 0 failed in 9.3 minutes.

The pin order row stands in ``signoff/pending``; the release runs were not
held up by it, since it names no check of the sign-off command.

``runs/signoff.csv`` still holds the figures of runs r09 and r10; the record
check found every one of them within its 2% of the release's.
