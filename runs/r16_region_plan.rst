Placement by region and the bus order: three attempts
=====================================================

The runs r16 to r18 moved the congestion across the block each time the pins
changed, so we tried to set the placement by a plan of regions and then put the
buses in bit order on it. Each attempt was judged at global route against a
gate: no gcell edge short of tracks after the first pass or after the repairs,
and the tightest area below the 139% of run r19. All three missed it, so the
released flow stays flat with the pin placer's order, and the bus order and the
region plan stay open. The regions and the designed order were flow options,
off in the released flow (``placement_regions``, ``designed_pin_order``); they
left the flow after release 1.1, and commit 4428438 (or the tag v1.1) holds
them with ``flow/regions.tcl``.

How the regions are built
-------------------------

``flow/regions.tcl`` draws each region as boxes on the channel grid (V1, V2,
H1, H2, the pocket east of ``u_fft``). A register or other named cell joins the
region of the first pattern in ``region_units`` that its name matches; the
28,700 gates that synthesis leaves unnamed take the unit of the nearest named
cell in their fan-in or fan-out. The placer treats every region as a fence:
cells of no region are kept out of all of them, and so are the buffers that
repair and the clock tree add later. The first run (the plan's table as the
specification gives it) therefore left 80,000 um2 of repair buffers in the edge
strips, 1,844% at the tightest and a wire length of 4.2 m. From then on the
regions hold only through global placement and are released before repair.

The areas from the current netlist, with scan, before taps and repair (run r24,
``Region unit`` lines of the placement log):

===========================  ======  ==========
unit                         cells   area, um2
===========================  ======  ==========
u_pss_corr                    8,878     132,576
u_ssb_capture                10,946     125,662
u_acq_ctrl                    4,427      43,731
u_freq_comb, 5 lanes          4,801      53,613
u_freq_comb, the rest         2,717      32,414
u_bin_comb                    2,485      34,611
u_pkt_if                      2,370      41,360
u_fe_decim                      891      16,643
memory wrappers                 650      14,662
===========================  ======  ==========

Attempts
--------

=====  ===============================================  ==========  ===============  ==============  ==================
run    change                                           wire (m)    edges short      tightest        stopped at
=====  ===============================================  ==========  ===============  ==============  ==================
r19    flat, pin placer's order (committed flow)        2.67        2 / 6 / 7        139/140/138%    routed
r24    every unit fenced by the data flow               3.29        51,664           1,413%          2,541 nets on 1,582
r25    search path fenced, the rest free, relief 0.65   2.42        1,276            200%            633 nets on 607
r25d   r25 with the designed order                      2.38        2,170            204%            666 nets on 586
r26    designed order, placer's pitch, die reshaped     2.69        0 / 0 / 2        139/140/139%    completed
r26p   r26's floorplan with the pin placer's order      2.72        201              152%            646 nets on 627
=====  ===============================================  ==========  ===============  ==============  ==================

Edges short are after the first pass, the first repair and the second repair
where the router went on; where it stopped, the count and area are those of
the first pass, and the last column gives the router's nets against tracks
across the edge it could not pass (GRT-1285). Wire is the half-perimeter wire
length after detailed placement.

**r24**: every unit in a region along its data flow: ``u_fe_decim`` and
``u_pss_corr`` in the pocket, V2 in row 0 and H1 east of V2; the lanes in H1
between the vertical channels and V2 in row 1; ``u_bin_comb``, the rest of
``u_freq_comb`` and the memory wrappers in H2; ``u_acq_ctrl`` in V2 in row 2;
``u_ssb_capture`` in V1 and the inner ends of H1 and H2; ``u_pkt_if`` in the
west 400 um of H1 and H2. Cells that a region draws pile up against the border
of the next one, wire grows by a quarter, and H2 between V1 and V2 stops the
router.

**r25**: only the search path fenced (``u_fe_decim`` and ``u_pss_corr`` as in
r24, ``u_freq_comb`` in V2 in rows 1 and 2, ``u_bin_comb`` and the wrappers in
H2), the rest free, and after the regions are released the placement goes on
and spreads only what lies above a density of 0.65. Wire falls 9% below the
flat flow's, but the logic crowds H2 between V1 and V2 (633 nets on the
router's 607 tracks) and the V2 mouth of H2 (200%). This was the table of
``flow/settings.tcl`` up to commit d14f409; commit 1b0aa0f replaced it with the
revised one of ``r18_draws.rst``. On the same plan the designed order (r25d) stopped in the
same gcell, (1725.0, 1076.4), and at the same edge: the regions, not the pins,
set where the congestion lies. Without regions r16 to r18 moved it from the
middle column to the east column and the south mouth.

**r26**: no regions. The designed order uses the pin placer's own pitch, 0.92 um
on the south edge (two met2 tracks, 44 pins from x = 1,341.6 to 1,384.8 um) and
2.04 um on the west edge (three met3 tracks), where r16 used 4.6 and 2.72 um.
The die keeps the locked area and trades 13.34 um of width for 8.16 um of
height (aspect ratio 1.582, die 2,403.04 by 1,528.64 um, 3,673,383 um2), so that
H2 gets the 6.9 um grid step that only H1 had: both are 107.86 um, and the
vertical channels 146.8 um. The first pass ends with no edge short and the
first repair too; the second repair leaves 2 edges short at the south channel
below ``u_fft`` (979.8, 27.6 um), and the tightest area is 139%, equal to r19's
and not below it. Setup after the repairs is +0.113 ns at ss (r19's flow:
-0.739 ns at the same point). It misses the gate by those 2 edges and by the
tightest area. With the pin placer's order on the same floorplan (r26p) the
router stopped at H2 between V1 and V2 with 201 edges short.

Nets across the three areas of r13
----------------------------------

``make edge-nets`` counts the nets with pins inside and outside each area of the
placed design, and the tracks of met1 to met4 that cross its sides where no
macro lies (met1 cut by the router's 0.2). Power rails and straps are not taken
off, so the tracks are an upper bound; where it stopped, the router counted
0.80 of them at H2 between V1 and V2.

=====  =================  ==================  ================
run    east column        H2, middle column   H1 at u_bins4
=====  =================  ==================  ================
r19    836 / 912          695 / 758           483 / 528
r24    1,253 / 912        1,204 / 758         526 / 528
r25    822 / 912          728 / 758           431 / 528
r25d   870 / 912          768 / 758           450 / 528
r26    859 / 943          725 / 810           466 / 530
r26p   887 / 943          716 / 810           507 / 530
=====  =================  ==================  ================

Other trials
------------

Between these attempts, about 40 shorter trials on copies of the working tree, each
taken to global route, tried the things that the reports pointed to. None
passed the first pass with the designed order but those below.

======================================================================  ========================================
trial                                                                   global route, first pass
======================================================================  ========================================
r24's plan with the timing-driven placement relieved at 0.52            246%, stopped
``u_bin_comb`` and ``u_acq_ctrl`` fenced in H2, the rest flat           559%, 990 nets on 588 across H2
lanes in H1 and H2 east of V2, ``u_bin_comb`` and ``u_acq_ctrl`` in V2   420%, stopped
front end and packets fenced alone, the rest flat                        167%, 804 short
flat placement without placement's own buffering                         168%, 631 nets on 620 across H2
three lanes fenced in H2 between V1 and V2                               517%, stopped
H2 widened by the grid step taken from H1, placer's order               0 short, 143%; 130 after the repairs
the same with the designed order at 4.6 / 2.72 um                        144 short, 175%, stopped
flat, designed order at the placer's pitch (1.36 um west)                6 short, 142%, stopped
read flops fenced at their memories' faces, r26 with 1.36 um west       0 short, 163%; 3 after the repairs
r26 with 1.36 and 2.72 um west pitch                                     0 short, 141%; 4 and 2 after the repairs
======================================================================  ========================================

The fenced trials fail in the same two ways: cells pile at the region borders,
and whatever fills H2 between V1 and V2 brings its own nets to an area that the
two mouths of H2 limit to about 600 tracks. The plan's region review (in the
design review) counts about 165 of r25's 630 crossing nets there as needed by
the data flow.

What stays open
---------------

The bus order stays open with r26's figure (0, 0 and 2 edges short, 139%), the
region plan with r25's (200%). No attempt was taken to detailed routing, since
none passed the gate, and timing was read at global route only. The trials ran
on copies of the working tree; the settings of commit d14f409 give r25 with
``placement_regions 1`` and r26 with ``designed_pin_order 1`` and
``aspect_ratio 1.582``. The front-end output registers ``u_acq_ctrl.fe_freq_*``
sit 1.5 to 1.7 mm from their pins in every run, r19 included, which the plan's
port section does not allow; sign-off's port budget passes on them.
