Base revision signed off
========================

Run r09 is the full ``signoff run signoff/isonzo.toml --record`` of the base
revision at commit 25efbb8's flow (the layout of run r07, rebuilt with the
same content), about 13 minutes on the shared machine. It gave SIGNOFF PASS and
wrote the main figures to ``runs/signoff.csv``. The verdict lines:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  crossings    9 of 9 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  slack        45 of 45 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  macros       11 of 11 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 204 s
   PASS  constrained  19 of 19 items passed, 204 s
   PASS  exceptions   3 of 3 items passed, 204 s
   PASS  sdc          21 of 21 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 341 s
   PASS  power        4 of 4 items passed, 346 s
   PASS  ir           2 of 2 items passed, 369 s
   PASS  routing      6 of 6 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  lvs          11 of 11 items passed, 552 s
   PASS  rtl          7 of 7 items passed, 574 s
   PASS  drc          3 of 3 items passed, 767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isonzo-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures by mode and corner (ns):

=======  =============  =============  =============
mode     corner         setup slack    hold slack
=======  =============  =============  =============
func     ss_100C_1v60   0.765          0.521
func     tt_025C_1v80   2.227          0.269
func     ff_n40C_1v95   2.800          0.148
shift    ss_100C_1v60   0.323          0.577
shift    tt_025C_1v80   4.620          0.270
shift    ff_n40C_1v95   6.443          0.148
=======  =============  =============  =============

Other figures: 47,000 placed cells, 562,728 um2 of cells, power 102.56 mW
with 6 mW in every macro, static drop 0.044% (0.79 mV) on the worst rail,
clock latency 4.21 ns and skew 0.54 ns (core_clk, ss), port skew 0.31 ns,
clock slew 132 ps, wire 3.26 m, 0 router and 0 DRC markers, lines 99.5% and
branches 98.0% covered, mutants 96.7% (85% in control logic).

After the run the project's own checks passed on the same layout: the clock
tree check (every SRAM clock pin within 0.112 ns of its flops), the scan
shift through all 8 chains and the four-state reset check on the final
netlist. The DRC deck ran without the density rules, and the tightest shift
path is the reset tree in bypass (a chain of about 25 buffers).
