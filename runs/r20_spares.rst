Spare cells in the base and the leaky revision in metal alone
=============================================================

The flow as one plan (run r43)
------------------------------

Before the spare cells, the options that the released layout does not use left
the flow at commit 862389c: anchored registers, placement regions and their
report, the soft blockages of the dead ends and of H2, the designed pin order
with its pitches, and the arrangements of turned memories. The run records that
used them name commit 4428438 (or the tag v1.1), which holds them.

``make final gds THREADS=8`` on commit 862389c, from an empty build folder
(synthesis included), rebuilt the released base layout. Its final DEF has the
sha256 of runs r19 and r36::

    de8298f8bed10572c8d34f3a4f06b6e61d2fb9228f5f91b6977ad20fbe217c65  build/isonzo/layout/final.def

Every stage's database up to ``8_placed`` equalled the one of the build of
commit 57fcc38 as well. This layout is the reference that the base with spare
cells is compared with.

The spare cells before layout
-----------------------------

The specification's section Spare cells was written from a planning run of the
spare stage (``SPARE_PLAN_ONLY=1``, which legalizes and wires the spares on the
routed base of r43 and stops before routing) and a mapping run of the leaky
patch onto that database (``ECO_MAP_ONLY=1`` of ``eco/leak_metal.tcl``, timed on
the placement's estimates). The project's review of the section, by one
reviewer who took no part in it, came before any layout with spares and found
T1 to T10 (design review, Spare cell reviews). The largest, T1: the first plan
counted nets that feed clock gates as leaves, and 12 spare flops sat on them,
0.5 to 0.86 ns early. The stage and the mapping were changed for every finding
before run r44. The mapping then took 58 spares, all of the group, the farthest
92 um from the point it serves, and gave the leak path +1.745 ns of setup at ss
and +0.603 ns of hold at ff on estimates.

The base with spare cells (runs r44 to r46)
-------------------------------------------

Each run is ``make final gds THREADS=8`` on the build of r43, which reruns only
the spare stage and the final stage, then ``signoff run signoff/isonzo.toml``.
r44 and r45 ran with states of the stage that were never committed; their
sign-off runs were stopped once the failures below were known, before DRC.

=====  ==================================  ==========================================================
run    stage                               sign-off
=====  ==================================  ==========================================================
r44    1,000 cells; leaves within 120 um   clock transition at tt 163.58 ps (limit 150 ps), 40 of
       of their sinks; every tie low       9,945 pins, the leaf of one spare flop 113 um away; one
                                           mcon cut spacing on the tie net of ``cv1_6``, between
                                           an inverter and an xor2 side by side
r45    991 cells; leaves within 80 um; a   clock transition 159.88 ps, 22 pins, a leaf of 20 sinks
       site free beside every spare        that took two spares 62 and 72 um away; one mcon cut
                                           spacing on the tie net of ``ch2_7``, between the two
                                           inputs of one xor2
r46    988 cells; a leaf takes a flop      SIGNOFF PASS, 31 passed
       only within the base's worst
       transition; ties low and high by
       turns (commit 73c5bd4)
=====  ==================================  ==========================================================

The router's own check found no violation in any of the three; sign-off's rules
count same-net cut spacing, which the router passes. The clock transition rule
was measured afterwards with the typical library and nominal extraction on r45:
the leaf that failed went from 119 to 164 ps, and the other 28 leaves with spares
rose by 2 to 32 ps.

In r46 the stage placed 988 spares in 44 clusters (304 in the group's 14, 684 in
30 channel clusters), every one within 43.0 um of its cluster's centre. 36
flops of channel clusters found no leaf within 80 um and three were refused by
the transition rule, so 52 spare flops stand on 28 leaves. 78 base nets lost
their wires to take spare pins: 28 leaves, the scan enable nets of the links and
27 scan links, 19 of them a chain buffer's own net. The incremental global route
of 218 nets left an overflow of 54 that its passes cleared, with 10 gcell edges
over the adjusted capacity but with free tracks; the detailed router went from
1,762 violations at its first pass to 0 at its second, and cured 17 antenna
nets with 15 jumpers and 2 diodes. Sign-off's frozen check against
``14_fill.def``, whose sha256 is that of the released base's final DEF
(de8298f8...), found no base cell moved, removed or resized, the ports, pins,
pin order, outline and clock tree unchanged but for the 52 spare sinks, 832
cells added (the spares without their 156 diodes) and 1,297 nets rerouted, the
detailed router having moved wires of neighbours as well.

The base against run r19 (figures of r19 from sign-off on the r43 layout, which
equals r19's):

==========================================  ==================  ==================
figure                                      r19 (r43)           r46
==========================================  ==================  ==================
placed cells                                46,413              47,403
standard-cell area, um2                     558,049             566,349
utilization (specification)                 49.6%               50.4%
setup / hold, func ss_100C_1v60, ns         0.319 / 0.657       0.318 / 0.485
setup / hold, func tt_025C_1v80, ns         2.156 / 0.291       2.155 / 0.156
setup / hold, func ff_n40C_1v95, ns         2.778 / 0.151       2.774 / 0.078
setup / hold, shift ss_100C_1v60, ns        1.002 / 0.657       0.991 / 0.485
setup / hold, shift tt_025C_1v80, ns        4.968 / 0.291       4.963 / 0.156
setup / hold, shift ff_n40C_1v95, ns        6.698 / 0.151       6.695 / 0.078
power, mW                                   102.44              102.74
static drop, worst rail                     0.044%              0.044%
core_clk insertion at ss, mean, ns          4.169               4.171
clock skew, ns                              0.456               0.468
port skew, ns                               0.266               0.277
clock transition at tt, worst, ps           149.56              149.56
DRC, LVS, antenna violations                0, clean, 0         0, clean, 0
==========================================  ==================  ==================

Every hold figure below r19's is on one path, the scan link from
``spare_ch1_5_sdfrtp_2_0`` to ``u_ssb_capture.issue_index[5]``: the spare's
leaf is another than its neighbour's, and the path is timed in both modes. It
holds +0.078 ns at ff, the block's least hold margin now. The worst clock
transition is the base's own leaf, which took no spare.

At the 28 leaves with spares, ``make spare-leaves`` (ss, maximum extraction)
gave the latest insertion 0.003 to 0.055 ns later than in r43 and a spread
within each leaf of at most 0.011 ns (0.007 ns before). ``make
check-spare-clocks`` found every spare flop on an ungated leaf of register clock
pins alone, from core_clk, within 0.3 ns of its chain neighbours, and failed
both its bad inputs. The own checks on the final layout passed: scan shift
through the eight chains (0 to 6 now 1,360 to 1,383 flops) with no mismatch,
the four-state reset check, the clock tree at the SRAM pins (within 0.25 ns of
their flops), the SRAM input transitions (worst 0.171 ns at ss) and the reset
tree.

The leaky revision in metal alone (run r47)
-------------------------------------------

``make eco-gds THREADS=8`` on the base of r46, then ``signoff run
signoff/isonzo.toml -D variant=eco``: SIGNOFF PASS, 31 passed. The mapping took
the same 58 spares as the mapping run, all of the group: 8 of 29 sedfxtp, 5 of
23 sdfrtp, 5 of 74 mux2, 10 of 130 nand2, 8 of 94 nor2, 8 of 124 inverters, 5
of 50 a21oi, 3 of 44 xor2 and 6 of 50 xnor2, no buffer, delay cell or diode,
the farthest 92.1 um from the point it serves. 97 nets lost their wires; the
detailed router ended with no violation and cured 9 antenna nets with 8 metal
bridges, and OpenROAD's checker with the platform LEF listed no sink, so no
spare diode was joined.

Sign-off's frozen check against the base's final DEF gave 0 cells added,
removed, resized or moved, 575 nets rerouted, and no change in ports, pins, pin
order, outline, clock tree, placement, base_layers (the cells and the fill),
via4 or met5. ``make check-mask-layers`` found the 36 other layers of the GDS,
li1 among them, equal to the base's once merged, and failed on its bad input.
Holding li1 in the frozen check as well failed it with 190 changes, each the li1
landing of a new mcon via on a pin, which the mask comparison shows inside the
pin's li1 (a frozen run of the first revision, on r44's base, with li1 among
the held layers). Equivalence with the patched RTL
(EQUIVALENT, 256 unused spares let off), scan shift through every chain and the
four-state check passed on the revision, as did the leak run of the bench.

Leak path against the revision of release 1.1 (the layout's own extraction, as
in release 1.1):

=========================================  =================  =================
path                                       1.1 (r20)          1.2 (r47)
=========================================  =================  =================
leak share and subtraction, setup at ss    +1.945 ns          +1.677 ns
leak share and subtraction, hold at ff     +0.584 ns          +0.544 ns
configuration to the leak, hold at ff      -                  +0.304 ns
new registers' reset, recovery / removal   -                  +8.090 / +0.679 ns
commit from the kept register, setup       -                  +4.563 ns
cells added / moved                        54 / 0             0 / 0
=========================================  =================  =================

The revision's setup and hold per mode and corner equal the base's within
0.001 ns (func ss 0.318/0.485, tt 2.156/0.156, ff 2.775/0.078; shift ss
0.992/0.485, tt 4.964/0.156, ff 6.696/0.078).

Release 1.2 (runs r48 to r52)
-----------------------------

Release 1.2 is commit baa1786, tagged ``v1.2``. Its figures in
``runs/signoff.csv`` come from ``signoff run --record`` of the base in a clean
clone that built both layouts with ``make gds``, ``make eco`` and
``make eco-synth`` (run r48), and of the ECO revision on the build of r47 (run
r49); the command refuses ``--record`` in a ``--release`` run. Both gave
SIGNOFF PASS, and the clone's final DEFs equal those of r46 and r47 byte for
byte (sha256 dd3d5fe2... for the base, 79438301... for the ECO revision), with
its ``14_fill.def`` that of the released base of 1.1 (de8298f8...).

Runs r51 and r52 are ``signoff run signoff/isonzo.toml --release`` on the base
and the ECO revision in that clone, moved to the release commit, with an empty
HOME. Both gave SIGNOFF PASS (31 passed). Every one of the 95 figures of each
report equals the one of r46 and of r49 (whose figures are r47's), and so the
README's table, but the wall time of the RTL simulations (35 and 43 s against
54 and 48 s).

::

   SIGNOFF PASS isonzo-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS isonzo-eco: 31 passed; not applicable: rebuilt, levels, faults

Run r50 is ``make signoff`` in a second clean clone of the release commit, with
an empty HOME and an empty build folder. Its first attempt rebuilt both
revisions to the same final DEFs, signed both off (SIGNOFF PASS) and passed
every own check, then stopped in the hand-off views when the machine's disk
filled up (``No space left on device``). After scratch folders of earlier runs
were removed, ``make signoff`` ran again in the same clone and build folder and
ended with exit 0 after 55 minutes: both sign-off runs PASS, every own check
and its bad input (33 of them failed as they must), and both revisions'
hand-off views read back, the pin order document equal to the final layouts.

::

   SIGNOFF PASS isonzo-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS isonzo-eco: 31 passed; not applicable: rebuilt, levels, faults
   Spare clocks: 52 spare flops, each on an ungated core_clk leaf, within 0.30 ns of its chain neighbours
   mask layers: 36 held layers equal, 15 metal-only layers compared
   Verdict: EQUIVALENT (exit 0) (ECO netlist against the patched RTL)
   scan shift: PASS 8 chains (placed, final base, ECO)
   pin order document: equal to the final layouts
