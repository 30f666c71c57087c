Placement draws, anchors, guides and the outline: runs r30 to r38
=================================================================

The region review (design review, P2 to P5) proposed a plan in which H2 between
V1 and V2 holds only the read flops of ``u_bins0`` and ``u_bins2``, the
``fe_freq`` registers sit with the front end, and the read flops of the other
bin memories sit at their faces. These runs tried that plan and every other way
that the flow has of giving the placer a plan, each judged at global route as in
``r16_region_plan.rst``. They also ran the committed flow and r26's settings
with other seeds of the placer, which showed that one run says little: at this
floorplan a single placement decides whether global routing closes. No run
changed the released layout. All ran on copies of the working tree at 4 threads
from the netlist of the released flow; the options they used were in
``flow/settings.tcl``, off in the released flow (``dead_end_reach``,
``h2_face_strip``, ``anchor_registers``, ``region_mode``, ``place_seed``).
All but ``place_seed`` left the flow after release 1.1; commit 4428438 (or
the tag v1.1) holds them.

Each cell of the tables gives the gcell edges short of tracks after the first
pass, the first repair and the second repair, and the tightest area (the
router's highest share of capacity that an area asks for) after each. Where the
router stopped, the figures are those of its first pass, and the last column gives the
nets that had to cross the edge of the area where it stopped against the tracks
that the router counted there. Wire is the half-perimeter wire length after
detailed placement. Every run reports that 11 to 15% of the die asks for more
than detailed routing can fill.

Seeds of the placer (r30)
-------------------------

The placer draws its initial spreading from a seed (1 unless set). The released
flow (r19) and the designed order on the reshaped die (r26) were run again with
seeds 2 and 3, nothing else changed.

==========  =====  ========  ===============  ==============  ===============================
settings    seed   wire (m)  edges short      tightest        stopped at
==========  =====  ========  ===============  ==============  ===============================
r19         1      2.67      2 / 6 / 7        139/140/138%    routed (released)
r19         2      2.77      2,574            204%            1,848 on 1,666, middle column
r19         3      2.72      2                141%            501 on 487, east column
r26         1      2.69      0 / 0 / 2        139/140/139%    routed
r26         2      2.88      2,172            193%            967 on 961, west half
r26         3      2.72      1,253            203%            641 on 552, east column
==========  =====  ========  ===============  ==============  ===============================

The released flow routes with one of its three seeds, and r26 misses the gate
with its first seed and fails with the two others. The gate's figure of a single
run is therefore a draw: r19's 139% and r26's near pass are the favourable
draws of settings whose other draws do not route. Every attempt below was
therefore run with more than one seed where it came near.

Fences (r31, r32)
-----------------

==========================================================  ========  ===============  ==============  ================================
fences, designed order, r26's floorplan                     wire (m)  edges short      tightest        stopped at
==========================================================  ========  ===============  ==============  ================================
A: fe_decim and fe_freq in the pocket's south end, read     2.91      411              193%            519 on 510, H2 west
flops of all eight 2 kB memories in 12 um strips at faces
A1: fe_decim and fe_freq alone (1,001 cells in 36,598 um2)  3.23      4,237            312%            1,004 on 882, west
A2: A1 and the five bin memories' faces                     2.87      2,558            180%            553 on 519, west
B1: pss_corr, fe_decim, fe_freq in the pocket, V2 in row    2.82      5,971            274%            658 on 502, H2 east
0 and H1 east of V2; lanes in V2 in rows 1 and 2, H2 east
B2: B1 with H1 between V1 and V2 in the front region        2.93      7,306            289%            697 on 509, H2 east
S1: B1 held through placement, then spread at 0.52          2.77      312              150%            500 on 511, H2 west
S2: the same for B2                                         2.70      1,165            228%            937 on 852, east column
B2 held, spread at 0.52, read flops anchored, seeds 1 to 3  2.8-2.9   1,776 to 4,437   266 to 323%     H2 middle, all three
==========================================================  ========  ===============  ==============  ================================

A fence of 1,001 cells (A1) lengthened the wire by a fifth: the placer keeps
every cell of no region out of every region, and with any region at all it
spreads the rest of the block otherwise than flat. In the flat placement of r19,
22% of the cell area inside B2's front region and 20% inside its lane region
belong to other units or to placement's buffers; B1 and B2 keep all of it out,
and it then crowds H2 and V1. Spreading after the fences keeps 94% of the front end's and 85 to 92%
of the lanes' area in their regions, and still stops at H2 between V1 and V2.

Guides (r33)
------------

With ``region_mode guide`` the regions hold only through the placer's first,
wire-length step; the spreading then runs with the regions gone. The region
plan is B2. Share is the part of each region's units' cell area (gates joined
to the unit of their nearest register, as the regions assign them) inside its
boxes after placement.

================================  =====  ===============  ==============  ========================  ================
guides B2                         seed   edges short      tightest        stopped at                share front/lanes
================================  =====  ===============  ==============  ========================  ================
designed order, r26's floorplan   1      2                162%            628 on 611, H2 middle     89.0 / 78.8%
designed order, r26's floorplan   2      3,406            204%            953 on 854, west half     17.3 / 7.6%
designed order, r26's floorplan   3      171              154%            653 on 627, H2 middle     88.2 / 79.2%
placer's order, r19's floorplan   1      92               142%            644 on 596, H2 middle     88.9 / 84.1%
placer's order, r19's floorplan   2      2,832            203%            1,236 on 1,159, middle    17.2 / 6.0%
placer's order, r19's floorplan   3      3                140%            643 on 625, H2 middle     88.7 / 83.7%
================================  =====  ===============  ==============  ========================  ================

The spreading keeps the guides' order or turns the placement over (seed 2,
where the front end ends north of H2 and the lanes in the pocket); where it
keeps it, the shares equal those of the flat placement (below), so the guides
add nothing that the flat placement does not already do. The same guides at an
aspect ratio of 1.52 with the lanes in V2 alone (seed 2) turned over too (21.8 and
2.0%); their first pass had no edge short at 139%, and the repairs left 125 and 9.

Outline, dead ends and H2 (r34)
-------------------------------

Global routing is short of horizontal tracks: at the first pass met1 is 51% and
met3 58% used, met2 46% and met4 29% (r26). A lower aspect ratio within the same
area gives the horizontal channels height at the cost of the vertical ones. At
1.52 (die 2,356.12 by 1,558.56 um, H1 128.6 um, H2 121.7 um, vertical channels
123.3 um) the lanes fill the east ends of H2 instead, and soft blockages over
the east ends of H1 and H2 beyond 400 um from V2 (``dead_end_reach``) keep them
out, as r16 did at 1.6. The specification's outline is 1.6:1, so neither 1.52
nor 1.55 can be used; they were run to find where the capacity lies.

==================================================  =====  ===============  ==============  =================================
designed order                                      seed   edges short      tightest        stopped at
==================================================  =====  ===============  ==============  =================================
aspect 1.52, flat                                   1      798              164%            583 on 569, east column
aspect 1.52, flat                                   2      348              145%            594 on 537, east column
aspect 1.52, flat                                   3      295              146%            573 on 548, east column
aspect 1.55, flat                                   1      3,990            210%            950 on 853, east column
aspect 1.55, flat                                   2      2,930            222%            559 on 518, east column
aspect 1.52, dead ends blocked                      1      0 / 0 / 0        142/143/143%    routed, setup +0.483 ns
aspect 1.52, dead ends blocked                      2      3,419            289%            972 on 959, west
aspect 1.52, dead ends blocked                      3      0 / 35 / 7       136/140/138%    routed, setup -0.899 ns
aspect 1.52, dead ends, read registers anchored     1      0 / 2 / 1        137/140/138%    routed, setup -0.595 ns
aspect 1.52, dead ends, read registers anchored     2      5                172%            689 on 661, H2 middle
aspect 1.52, dead ends, read registers anchored     3      0 / 0 / 0        138/139/140%    routed, setup -0.112 ns
aspect 1.582, dead ends blocked                     1      565              159%            664 on 602, H2 middle
aspect 1.582, dead ends blocked                     2      2,446            280%            1,251 on 1,188, middle column
aspect 1.582, dead ends blocked                     3      350              155%            640 on 607, H2 middle
aspect 1.582, dead ends and H2's middle band        1      895              187%            939 on 901, west half
aspect 1.582, dead ends and H2's middle band        2      233              152%            843 on 878, west two thirds
aspect 1.582, H2's middle band alone                1      499              157%            569 on 540, east column
==================================================  =====  ===============  ==============  =================================

The middle band is a soft blockage over H2 between V1 and V2 that leaves 25 um
strips along the faces of ``u_bins0`` and ``u_bins2`` (``h2_face_strip``). At
1.52 with the dead ends blocked, the designed order ran for the first time with no edge short
after any pass (seed 1), but not below 139%, and seed 2 failed at the west
mouth; with the read registers anchored too (see below), two seeds of three
routed and one had no edge short, again not below 139%. At the specification's outline, logic kept out of the dead ends moves
into H2 between V1 and V2 and stops the router there.

Anchored registers (r35)
------------------------

With ``anchor_registers``, the read registers of the bin memories are placed
8 um in front of the data pin that feeds each, and the ``fe_freq_word`` and
``fe_freq_load`` registers 12 um inside their ports, and held there through
global placement. This is the plan's rule for both (design review P4, P5); no
region is built.

==================================================  =====  ===============  ==============  =================================
anchored registers                                  seed   edges short      tightest        stopped at
==================================================  =====  ===============  ==============  =================================
designed order, r26's floorplan                     1      5 / 5 / 10       161/162/157%    routed, setup -0.517 ns
designed order, r26's floorplan                     2      6 / 7 / 3        138/138/138%    routed, setup -1.323 ns
designed order, r26's floorplan                     3      3                139%            657 on 602, H2 middle
all nine memories' read registers, designed order   1      3,058            218%            618 on 522, east column
all nine memories' read registers, designed order   2      856              173%            687 on 621, H2 middle
all nine memories' read registers, designed order   3      108              174%            694 on 634, H2 middle
placer's order, r19's floorplan                     1      184              143%            610 on 580, H2 middle
placer's order, r19's floorplan                     2      6                160%            512 on 484, east column
placer's order, r19's floorplan                     3      0 / 0 / 0        136/139/137%    routed, setup -2.844 ns
==================================================  =====  ===============  ==============  =================================

With the bin memories' read registers anchored, the designed order completed
global routing with two seeds of three, against one for r26 without them;
neither passes the gate (edges short after the repairs). The placer's order
with anchors ran once with no edge short, but 139% after the first repair is
not below r19's figure, setup after the repairs is 2.8 ns short, and its other
two seeds stopped. Anchoring the capture and FFT memories' registers too made
every seed worse.

Nets across the three areas of r13
----------------------------------

``make edge-nets`` on the placed design, nets against tracks (an upper bound),
for the runs that routed and for the seeds of r30.

=====================================  =================  ==================  ================
run                                    east column        H2, middle column   H1 at u_bins4
=====================================  =================  ==================  ================
r26, seed 2                            912 / 943          703 / 810           531 / 530
r26, seed 3                            963 / 943          776 / 810           505 / 530
r19's flow, seed 2                     964 / 912          708 / 758           508 / 528
r19's flow, seed 3                     864 / 912          671 / 758           514 / 528
aspect 1.52, dead ends, seed 1         824 / 1,058        743 / 915           497 / 608
anchors, designed order, seed 1        877 / 943          757 / 810           494 / 530
anchors, designed order, seed 2        818 / 943          731 / 810           455 / 530
anchors, placer's order, seed 3        820 / 912          716 / 758           444 / 528
=====================================  =================  ==================  ================

The released placement and the plan (r36)
-----------------------------------------

The flow now reports, after global placement, the share of each region of the
settings' table that the placement holds, also when the placer is not given the
regions. The table is the plan's search path as the netlist places it: the
front end (``fe_decim``, ``pss_corr``, the ``fe_freq`` registers) in the
pocket, V2 in row 0 and H1 east of V1; the lanes in V2 in rows 1 and 2 and H2
east of V2. The flow of commit 1b0aa0f rebuilt the released base layout from
the sources (run r36) with the placed and final DEFs byte for byte those of r19
(final DEF sha256 de8298f8...), and reported 88.5% of the front end's
area and 77.7% of the lanes' inside their regions. The flat placement follows
the plan's search path to that degree by itself; nothing in the flow holds it
there.

Two runs at 1.52 taken to sign-off (r37, r38)
---------------------------------------------

To learn whether the lower aspect ratio closes at all, two of the runs above
went on to detailed routing and the sign-off command, on their copies of the
tree (so the sign-off run compared no lock and is no sign-off of the project).
Both have the designed order at an aspect ratio of 1.52 with the east dead
ends blocked.

=====  ========================  ======  ==========  ===========  ===========  ===================================================
run    settings                  seed    placed      setup, ns    hold, ns     sign-off
=====  ========================  ======  ==========  ===========  ===========  ===================================================
r37    no anchors                1       45,521      +0.558       +0.155       FAIL: electrical (6 slew and 2 load misses at the
                                                                               fe_freq_word port buffers, worst 2.064 ns against
                                                                               1.5), record; drc, lvs, antenna, ir PASS
r38    read registers anchored   3       45,343      -3.230       +0.097       FAIL: slack (23 endpoints, u_acq_ctrl.centre_word to
                                                                               u_track_filter.position), record; electrical, drc,
                                                                               lvs, antenna PASS
=====  ========================  ======  ==========  ===========  ===========  ===================================================

Detailed routing ended with 0 violations in both, so the outline gives the
designed order room that the 1.6:1 outline does not; neither run closed, and
record fails in both since their wire length differs from the recorded one.
The outline is the specification's, so these layouts are not released.

What stays open
---------------

No way of giving the placer the plan (fences, fences then spreading, guides,
anchored registers, blockages of the dead ends or of H2) routed in more draws
than the flat placement at the specification's outline, and none passed the
gate. The block is at the limit of its horizontal tracks in the 1.6:1 outline
with met1 to met4: every run asks more than detailed routing can fill in 11 to
15% of the die, and which channel mouth overflows changes with the seed. A
layout with margin needs more horizontal tracks (a lower aspect ratio than the
specification's, which gave the first designed-order runs with no edge short
and routed two of them with no violation, r37 and r38, though neither closed),
less traffic between the channels (an RTL change that these runs do not scope),
or another arrangement of the macros. The released layout stays r19's, the
bus order and the region plan stay open, and the options stay off.
