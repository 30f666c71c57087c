Release 1.1
===========

Release 1.1 is commit d14f409, tagged ``v1.1``. Its layout, pins and views are
those of release 1.0; what it adds are the region and pin-order options that are
off and the records of runs r24 to r26. Three runs were made on it, each in a
clean clone with an empty HOME and a build folder of its own.

Run r27 is ``make signoff``. It rebuilt both revisions from the sources, ran the
sign-off command on each, the own checks and both revisions' hand-off views, and
ended with exit 0 after 54 minutes, with up to three sign-off runs sharing the
machine. Its base final DEF is byte for byte the one of runs r19 and r21 (sha256
de8298f8...), and its ECO final DEF that of run r29 (15095bde...).

::

   SIGNOFF PASS isonzo-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS isonzo-eco: 31 passed; not applicable: rebuilt, levels, faults
   0 pin groups over the limit
   Reset core_sync  insertion at ss_100C_1v60: 2.814 to 3.557 ns
   SRAM pin check failed the layout without the limit, as it must

Runs r28 and r29 are ``signoff run signoff/isonzo.toml --release`` on the base
and the ECO revision, in a second clone that built both layouts with
``make gds``, ``make eco`` and ``make eco-synth``. Both gave SIGNOFF PASS (30 and
31 passed). Every figure of their reports (90 for the base, 95 for the ECO
revision) equals the one of run r27, and the figures in the README's table, but
the wall time of the RTL simulations (33 to 54 s). Setup and hold in ns, base
and ECO: func ss 0.319/0.657 both, func tt 2.156/0.291 both, func ff
2.778/0.151 both, shift ss 1.002/0.657 and 0.999/0.657, shift tt 4.968/0.291
and 4.967/0.291, shift ff 6.698/0.151 both; the ECO added 54 cells and moved 0.

The hand-off folders of r27 read back as in release 1.0: for each revision the
six resolved SDC files with no warning and sign-off's slack, the LEF with the
Liberty of each corner at 2,416.38 by 1,520.48 um and 133 signal pins in both,
both netlists linked with the nine macros, and the GDS with the LEF's box and
135 of 135 pins in place. The pin order document equals the final layouts.

The bus order and the region plan stay open, as the README lists; the pending
row for the order did not hold up the release runs, since it names no check of
the sign-off command. ``runs/signoff.csv`` was not rewritten, since no main
figure moved.
