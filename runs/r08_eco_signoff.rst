ECO revision signed off
=======================

Run r10 is the full ``signoff run signoff/isonzo.toml -D variant=eco --record``
of the leaky revision (the ECO of run r08 on the base layout of run r09), about
15 minutes. Beside the base's checks it runs ``frozen`` against the base's final
DEF: ports, pins, pin order, outline, clock tree and placement, with the new
flops listed as new clock sinks. It gave SIGNOFF PASS and wrote its figures to
``runs/signoff.csv``:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  crossings    9 of 9 items passed, 114 s
   PASS  corners      12 of 12 items passed, 117 s
   PASS  slack        45 of 45 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  macros       11 of 11 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 228 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  sdc          21 of 21 items passed, 230 s
   PASS  frozen       7 of 7 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  power        4 of 4 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 395 s
   PASS  ir           2 of 2 items passed, 424 s
   PASS  routing      6 of 6 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 575 s
   PASS  lvs          11 of 11 items passed, 650 s
   PASS  rtl          7 of 7 items passed, 664 s
   PASS  drc          3 of 3 items passed, 889 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isonzo-eco: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ============  ============
figure                             base (r09)    ECO (r10)
=================================  ============  ============
cells added, removed               -             54, 0
cells resized, moved               -             0, 0
nets rerouted                      -             738
placed cells                       47,000        47,054
setup slack, func ss (ns)          0.765         0.765
setup slack, shift ss (ns)         0.323         0.322
hold slack, worst (ns)             0.148         0.148
static drop, worst rail            0.044%        0.044%
mutants, all and control           96.7%, 85%    96.7%, 90%
=================================  ============  ============

The leak path itself has 1.945 ns of setup slack at ss in the ECO stage's own
report, so the worst paths of both revisions are the base's. The revision's
bench replaces the lanes run by a leak run that checks the bins after a
search at each leak value and then runs the lane cases, since the bench holds
at most 12 runs.
