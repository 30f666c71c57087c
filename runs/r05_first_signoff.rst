First full sign-off
===================

Run r06 was the first full ``signoff run signoff/isonzo.toml`` of the routed
base revision, about 21 minutes, on the flow as it stood before the fixes
below (never committed in that state). It passed 23 checks and failed 7:

::

   FAIL  antenna      1 nets break an antenna rule: net2327 on met4 at antenna_buffer14219/A
                      (ratio 3306.05, at most 3130.28)
   FAIL  parasitics   32 of 48032 loaded nets have no or partial parasitics: scan_in[0], ...
   FAIL  electrical   slew/func/ss_100C_1v60: 4 pins over; worst load_slew13258/A 1.844 ns
   ERROR power, ir    the parasitics do not fit the layout (net scan_in_buffer\[0\] not found)
   FAIL  drc          rule/npc.2: 5 markers
   ERROR record       runs/signoff.csv has no row for isonzo-base

Causes and fixes, all in the flow:

- The scan stitch named its port buffers like bus bits (``scan_in_buffer[0]``),
  which a SPEF reader takes for a net of that name. The buffers are now named
  ``scan_in_buffer_0`` and so on. That cleared parasitics, power and ir.
- The buf_4 put before an antenna sink still left 3,306 against 3,130 on
  met4; the antenna stage now uses buf_8. The kit's cell LEF that the router
  reads gives the diode's pin a gate area, so the router passed nets that
  sign-off's checker fails; a separate stage runs the checker with the
  sign-off LEFs and buffers what it lists.
- The slew misses were routed nets led far round the west end of H2
  (0.39 pF for a 200 um span). Timing repair never cuts a routed net, so the
  ECO stages now take the wires off every net that still breaks a slew or
  load limit before repairing it.
- Each npc.2 marker was an and2_0 beside an o21ai_0. and2_0 now gets the
  one-site padding that conb_1 already had.
- Shift mode had also failed hold by 1.79 ns (scan_en against the core
  flops) and recovery by 4.34 ns (core_rst_n in bypass) in an earlier build
  while the flow timed func alone. Every stage from the tree on now loads
  both modes at both corners.

Run r07, the full sign-off of the flow with these fixes (commit 25efbb8),
passed 29 checks and failed only ``record``, which needs a run with
``--record``:

=================================  ===========  ===========
figure                             r06          r07
=================================  ===========  ===========
setup slack, worst (ns)            0.216        0.323
hold slack, worst (ns)             0.052        0.148
router markers                     0            0
DRC markers                        5            0
antenna nets                       1            0
static drop, worst rail            not run      0.044%
power                              not run      102.56 mW
cell area (um2)                    556,680      562,728
=================================  ===========  ===========

The static drop is small because every met5 strap is a supply pin and the
rails are fed over all of them, as the specification asks. It says little
about a chip grid with fewer feed points. Metal density was not checked by
the deck run.
