Turned memories in columns: runs r39 to r42
============================================

The 3 by 3 grid routes with one placer seed in three (``r18_draws.rst``), and
every north-south cut through it crosses three memories. These runs tried the
other kind of floorplan that the specification names: the eight 512x32 memories
turned by 90 degrees, two to a column in four columns, with the logic in a band
over the full height (Floorplan, turned memories in columns). Three
arrangements were built, each with placer seeds 1 to 3, and judged at global
route against the gate of the earlier records: no gcell edge short of tracks
after the first pass or the repairs, the tightest area and the share of the die
over capacity below r19's (139%, 11 to 15%), and placed setup at ss within
0.6 ns of closure. None passed, so the released layout and its flow stay those
of release 1.1.

Every run is ``make arrangement-NAME THREADS=4`` from the released netlist, with
the settings ``runs/arrangements/NAME.tcl`` on top of the flow's, on commit
19fa419 (r39 to r41) or 33ffee9 (r42); the flow has since returned to the grid. The pins stand in the designed bit order in all of them. Wire is the
half-perimeter length after detailed placement. Edges short and the tightest
area are from the router's first pass; it stopped there in every run, so no
repair ran, and the stop column gives the nets that had to cross the edge of
the area where it stopped against the tracks it counted there. The cut columns
are ``make edge-nets``: nets with pins on both sides of the middle of the inner
west and inner east columns, and into the band north of its macro's south
face, against the tracks across those lines. WNS and TNS are the placed setup
slack at ss with scan flops, clock gates, OCV and uncertainty, and read is the
worst slack of a path from a memory's read pins (``make read-paths``).

Arrangement 1 (r39)
-------------------

The specification's candidate: ``u_cap0``/``u_cap1`` in the outer west column,
``u_comb``/``u_bins4`` in the inner west column, ``u_bins0`` to ``u_bins3`` in
the east columns, ``u_fft`` turned and centred at the band's north end, every
port 0 on the band or on the channel of its column, the gaps and keep-outs free
of cells, placement density 0.65.

=======  ====  ========  =====  ====  ========  ==============  ========  ========  =======  ==========  ==============
run      seed  wire (m)  edges  over  tightest  stopped at      west cut  east cut  band n.  WNS / TNS   read
=======  ====  ========  =====  ====  ========  ==============  ========  ========  =======  ==========  ==============
columns  1     2.33      5,985  12%   405%      646 on 510      487/491   644/491   659/683  +0.547 / 0  u_bins3 +3.580
columns  2     2.34      3,822  10%   206%      621 on 510      528/491   615/491   853/683  +0.367 / 0  u_cap1 +3.410
columns  3     2.42      7,431  14%   371%      1,256 on 1,020  580/491   695/491   906/683  +0.594 / 0  u_cap0 +3.630
=======  ====  ========  =====  ====  ========  ==============  ========  ========  =======  ==========  ==============

The tightest areas lie at the band's east edge by ``u_bins2`` and in the south
keep-out under the inner east column, and the router stopped at the east cut
(seeds 1 and 2) or at both sides of the band (seed 3). The cause is in the
placement picture (``runs/images/columns_seed1.png``): the band less ``u_fft``
is 0.664 mm2 for 0.514 mm2 of cells and taps, so the placer spreads about a
fifth of the logic into the two 60 um channels, pss_corr and the capture unit
among it. Those cells talk to the band, and a channel reaches the band only
through its column's gap and the two keep-out strips, 491 tracks. The west cut
carries 487 to 580 nets and the east cut 615 to 695. The band north of
``u_fft``'s south face, reached only through the two 86.2 um side channels,
carries 659 to 906 nets on 683 tracks. The plan's review expected about 260
nets in the west gap and 145 in the east; it counted only the outer memories'
traffic.

Two probes changed one thing each on seed 1 or all seeds, to see whether the
cause was a setting:

===============  ====  ========  =====  ====  ========  ==============  ========  ========  =======  ==========  =============
run              seed  wire (m)  edges  over  tightest  stopped at      west cut  east cut  band n.  WNS / TNS   read
===============  ====  ========  =====  ====  ========  ==============  ========  ========  =======  ==========  =============
columns_density  1     2.13      1,254  7%    203%      597 on 510      644/491   424/491   779/683  +0.272 / 0  u_cap1 +3.600
columns_faces    1     2.28      1,870  10%   225%      616 on 508      679/491   507/491   683/683  +0.539 / 0  u_cap0 +3.050
columns_faces    2     2.22      2,485  10%   206%      1,037 on 1,020  586/491   542/491   627/683  +0.617 / 0  u_cap0 +3.130
columns_faces    3     2.42      7,911  16%   425%      1,381 on 1,027  828/491   600/491   817/683  +0.530 / 0  u_cap1 +3.570
===============  ====  ========  =====  ====  ========  ==============  ========  ========  =======  ==========  =============

``columns_density`` raises the placement density to 0.75, so that the band can
keep more of its logic; the channels still fill and the west cut rises to 644.
``columns_faces`` also turns ``u_comb`` to the west channel and ``u_bins0``,
``u_bins2`` to the east channel, so that each channel has a group of its own;
the cuts stay over their tracks in every seed.

Arrangement 2 (r40)
-------------------

Arrangement 1 named two causes: traffic of the capture group across the west
cut, and the crowded side channels of ``u_fft``. Arrangement 2 groups the
memories by data flow. The capture group takes the west side: ``u_cap0`` and
``u_cap1`` face the west channel, ``u_comb`` turns to it too, and ``u_fft``
stands in the inner west column's south place with its top on the row line,
which opens 203 um between the west channel and the band at the south edge.
``u_bins4`` moves into the band's north end against ``u_comb``, which leaves one
channel of 153.4 um east of it, and ``u_bins0`` to ``u_bins3`` keep the east
columns with every port 0 on the east channel.

========  ====  ========  =====  ====  ========  ==========  =========  ========  =======  ==========  ==============
run       seed  wire (m)  edges  over  tightest  stopped at  west cut   east cut  band n.  WNS / TNS   read
========  ====  ========  =====  ====  ========  ==========  =========  ========  =======  ==========  ==============
clusters  1     2.32      6,324  11%   249%      433 on 390  840/1,269  536/491   557/628  +0.415 / 0  u_comb +3.220
clusters  2     2.34      5,597  11%   265%      475 on 390  865/1,269  618/491   662/628  +0.592 / 0  u_bins1 +3.190
clusters  3     2.31      6,297  10%   386%      428 on 390  820/1,269  423/491   554/628  +0.670 / 0  u_cap0 +3.180
========  ====  ========  =====  ====  ========  ==========  =========  ========  =======  ==========  ==============

The west cut now has 1,269 tracks through the opening and is no longer the
limit. The router stopped in the east: the placer filled the east channel with
``acq_ctrl`` and ``bin_comb`` (``runs/images/clusters_seed1.png``), which talk
to the whole band through the east gap.

Arrangement 3 (r41)
-------------------

Arrangement 2 named the east channel's logic as the cause. Arrangement 3 keeps
arrangement 2 and lets only a 20 um strip along the outer east column's faces
take cells in the east channel, for those memories' read and write registers.

==============  ====  ========  =====  ====  ========  ==========  =========  ========  =======  ==========  =============
run             seed  wire (m)  edges  over  tightest  stopped at  west cut   east cut  band n.  WNS / TNS   read
==============  ====  ========  =====  ====  ========  ==========  =========  ========  =======  ==========  =============
clusters_strip  1     2.32      4,285  11%   227%      654 on 510  787/1,269  652/491   626/628  +0.809 / 0  u_comb +3.200
clusters_strip  2     2.33      2,830  10%   226%      594 on 508  768/1,269  594/491   637/628  +0.768 / 0  u_comb +3.030
clusters_strip  3     2.37      5,476  12%   262%      685 on 510  800/1,269  690/491   666/628  +0.788 / 0  u_comb +2.800
==============  ====  ========  =====  ====  ========  ==========  =========  ========  =======  ==========  =============

Fewer edges are short, but the east cut still carries 594 to 690 nets: in this
arrangement ``u_bins0`` and ``u_bins2`` face the east channel too, so all four
east memories' nets and their registers' traffic cross the east gap, and the
logic that left the channel now crowds the band's east edge
(``runs/images/clusters_strip_seed2.png``). That is the next cause; it was not
tried, since the three attempts were used. A probe with three changes at once
(``clusters_shared``: ``u_bins0`` and ``u_bins2`` facing the band, the inner
columns' gaps open to cells, and the strip) did worse, 3,843 to 10,053 edges
short and 232 to 529%, because the cells in the inner gaps talk to both sides.

Arrangements 2 and 3 share a fault of the macro stage, found by the review of
these runs (design review, B2): ``u_bins4`` stands against ``u_comb`` with no
space, so 35 pins of their idle ports touch at x = 923.20 um. It changes no
figure of global route. The placed-design check now takes macros closer than
two halos as a fault (``make test-macro-check`` shows it failing on ``u_bins4``
moved against ``u_fft``).

Channel regions after the review (r42)
--------------------------------------

The review of these runs (design review, B1 and B3) found a split of the
netlist by min-cut that puts about 0.036 mm2 beyond each column cut with 341
and 397 nets across, and found that the gaps' rows, rails, taps and strap vias
leave the router about 293 tracks in a gap. r42 put both into arrangement 1: the
packet FIFOs, framers and links and the capture memories' registers held in the
west channel, the FFT engine and the read registers of ``u_bins1``, ``u_bins3``
and ``u_fft`` in the east channel, by regions through global placement, and no
rows in the gaps.

===============  ====  ========  ======  ====  ========  ============  ========  ========  =======  ==========  ============
run              seed  wire (m)  edges   over  tightest  stopped at    west cut  east cut  band n.  WNS / TNS   read
===============  ====  ========  ======  ====  ========  ============  ========  ========  =======  ==========  ============
columns_fenced   1     2.82      28,735  24%   1,389%    763 on 405    863/491   502/491   718/683  +0.421 / 0  u_fft +3.180
columns_fenced   2     2.76      16,433  23%   362%      910 on 602    894/491   503/491   779/683  +0.366 / 0  u_fft +3.100
columns_fenced   3     2.91      30,791  28%   1,438%    830 on 405    958/491   518/491   754/683  +0.425 / 0  u_fft +2.940
===============  ====  ========  ======  ====  ========  ============  ========  ========  =======  ==========  ============

The regions held 33,461 um2 in the west channel and 38,851 um2 in the east, as
planned, but the band then had to take 426,000 um2 at a density above the
flow's target, and the placer turned it over: ``pss_corr`` went to the band's
north-east and the capture unit to its south, far from its memories, and the
wire grew by a fifth (``runs/images/columns_fenced_seed1.png``). The cuts kept
863 to 958 nets in the west, because the unnamed gates that the regions'
labelling gives to the fenced units are not those of the review's split. As
with the fences of the grid (``r18_draws.rst``), holding units in regions
distorts the whole placement in this placer.

What the runs show
------------------

Every run stopped at its first pass with 1,254 to 30,791 gcell edges short and
7 to 28% of the die over capacity, against r19's 2 and 139%. Timing is not the
limit: placed setup at ss is +0.27 to +0.83 ns with no negative slack, and
every memory read path has 2.8 ns or more to spare by the SRAMs' typical-only
views (estimates). The arithmetic names the
cause (Floorplan, turned memories in columns): the gaps and keep-outs that
turned columns need take 0.28 mm2 from the logic, so the fill rises from 46%
to 61% or more, and each cut through a column has at most 491 horizontal
tracks. With the placer free it fills the channels and more nets cross each cut
than it has tracks; held in regions, it distorts the band. Whether a placement
that keeps the review's split without that distortion would route is not
shown.

Supply and pins of the turned memories
--------------------------------------

Turned, a memory's met4 ring stripes run east-west, 3.4 um apart, and the met3
ring lies under its met4 obstruction. A trial of the first floorplan that
built the pairs after the regular met5 straps, not kept in the flow, left the
vssd1 rings of five memories cut off from the grid (``u_cap0``, ``u_comb``,
``u_bins0``, ``u_bins1``, ``u_fft``), because the regular straps held the places
of their pairs. With a met5 pair over each line of stripes, built first,
every run's supply check found every shape of both nets connected, and the
static drop on the placed floorplan was 0.18% on each rail with 6 mW in every
macro and the cells at the tool's default activity (``make supply-drop``; a
figure before routing and without the workload's activity, not sign-off's).
The detailed router's pin-access step (``make pin-access``) found 140,912 to
187,390 access points and no standard-cell pin without one in every run; its
report does not count the macros' pins apart, and no run reached detailed
routing, so access to the turned memories' pins is shown only to the extent
that this step checks it.

Not run
-------

No arrangement passed, so none was taken past global route, signed off or run
again with the pin placer's order, and the ECO and hand-off views were not
rebuilt. The next cause that arrangement 3 named (``u_bins0`` and ``u_bins2``
facing the east channel) was not tried alone. The released layouts of both
revisions are those of release 1.1. The flow that returned to the grid
(commit 57fcc38) rebuilt the released base layout to the same final DEF
(sha256 de8298f8..., as r19 and r36).

