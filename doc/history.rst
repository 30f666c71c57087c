Release history
===============

A release is named by its commit in the project's records, because tags are not
kept in every clone of the project. Only a commit whose clean-checkout ``make
signoff`` passed is named. Each commit named below is in the project's history.

Release 1.8
-----------

Release 1.8 settles the tracking filter over three measurements and lays both
revisions out again (``runs/r26_settle_three.rst``). Its candidate signed off
in runs r132 and r133, but no clean-checkout ``make signoff`` of it has run, so
it is not named. Each update now forms the drift first and steps the position
on by it, so a first measurement that reads a peak about a sample away at the
end of the measure's range no longer leaves the drift short, and the first
three measurements place the filter without strobe or capture (specification,
section Tracking and the strobe). STATUS locked and the tracked energy change
from the fourth measurement on. Tracking is specified for refined words within
±16,000. The model's tests with only the PSS sent have no miss. With whole SSBs
at the tests' periods of 60 to 88 bins, shorter than an SSB, the next PSS lies
under the last two symbols of the SSB before, and 37 measurements stay listed,
so the strobe target stays open in ``signoff/pending`` (``strobe_peak``).

The clock tree stage now moves clock cells off the macros and joins small
clusters, and the routed trim takes back a size-up that makes its branch later
(specification, section Clock distribution). The core_clk spread at ss is
0.245 ns and the clock trees and gates draw 7.49 mW, against 0.379 ns and
8.17 mW in release 1.7.

Release 1.7
-----------

Release 1.7 mends the start of tracking and lays both revisions out again
(``runs/r25_median_start.rst``). Its candidate signed off in runs r123 and
r127, but no clean-checkout ``make signoff`` of it has run, so it is not named.
The filter now starts from the median of the winning lane's refine sums, which
stands in the middle of the plateau that a drifting peak leaves, rather than
from the largest sum. Its first measurement places it and sends no strobe and
starts no capture, its first three updates take the whole innovation, and the
measured offset is read through a table, so that small offsets are not read
short (specification, section Tracking and the strobe). STATUS locked and the
tracked energy change from the second measurement on, so locked stands for a
strobe. In the model's tracking grid of 480 scenarios the strobing measurements
more than 0.6 sample from the PSS peak fell from 436 to 46 (listed), so the
strobe target stays open in ``signoff/pending`` (``strobe_peak``).

The netlist grew by 720 cells, past the placer's target density, so the target
is now 0.54 and the placer seed 6. The antenna and spare stages now leave more
room to sign-off's extraction, and the leaky revision's change finds the kept
bit that synthesis now folds into an OR of two nets and buffers the kept
registers' enable and the leak field's data bit.

Release 1.6
-----------

Release 1.6 mends three faults of the RTL and lays both revisions out again
(``runs/r24_tracking_fifo.rst``). Its candidate signed off in runs r108 and
r109, but no clean-checkout ``make signoff`` of it has run yet, so it is not
named. Each tracking measurement now takes the SSB
one period after the last, in whichever burst its sample falls, so no SSB is
skipped or measured twice where the peak drifts across a burst start, and the
offset measure reaches half a sample, so the filter follows a moving peak
(specification, section Tracking and the strobe). The packet FIFOs publish a
word and their pointers only from flops that settled a cycle before, so a reset
that falls on a writing edge passes no word that was not written whole
(section Clock crossings), at the cost of the streams' rate: a READ report now
leaves at 0.78 words a pkt_clk cycle. A START or ABORT in the cycle of a
measurement no longer lets a stale result into the new acquisition. The
changed sections were reviewed once (T1 to T6).

The strobe target is now judged from the peak sample. The tracked sample is
the peak sample but in the listed misses, where the strobe comes a sample (43
cycles) early or late, so the target stays open in ``signoff/pending``
(``strobe_peak``).

The new netlist routed with one placer seed of six tried (seed 5), and its
routed trim aims the memory chains 0.15 ns behind their flops. The leaky
revision's finder of the kept nets gives a bit that synthesis folded into its
readers as a pair of nets, as the new base needed for ``kept_energy[5]``.

Release 1.5
-----------

Release 1.5 is commit 5290b18 (its flow is commit 23ecd5a's). A
clean-checkout ``make signoff`` of it on this host, with an empty HOME and the
build folder inside the checkout, ended with exit 0 in 68 minutes (run r96),
beside other runs. It rebuilt the base's final DEF with sha256 9522a7af...,
equal to run r94's, and the ECO revision's with 08815048..., equal to run
r95's. Sign-off passed both revisions with 31 checks each (SIGNOFF PASS), with
the figures of runs r94 and r95, and every own check, each beside its bad
input, and both hand-off builds passed. ``signoff run --release`` then passed
on both revisions (runs r97 and r98) against ``runs/signoff.csv``, which
``signoff run --record`` wrote in runs r94 and r95. Release 1.4 stays
buildable from commit a7c427f.

Release 1.5 keeps release 1.4's trunk, regions, memory gates, placement, pins
and every limit, and changes the core_clk tree below the taps (specification,
section Clock power and routed balance, reviewed as P1, P2 and Q1 to Q10). Each
register gate stands at the head of its group's branches in the middle
buffer's place, the leaves are sized by their load, and a routed trim stage
balances the tree on the extracted wires before the routed ECO. A leaf probe
(run r88) showed before any routing that the leaves could not give the power
budget's share. Six layout attempts followed (runs r89 to r94,
``runs/r23_clock_power.rst``). Run r94 met the spread (0.258 ns against 0.517
in 1.4), the latest arrival, the memory clock bounds and the insertion window
(3.494, 1.923 and 1.259 ns at ss, tt and ff against 1.4's 3.402, 1.881 and
1.236), so the chip's tree tuned to 1.4 stands. The clock trees and gates draw
8.16 mW against 11.79 mW in 1.4 and the target of 7.24 mW, which stays open in
``signoff/pending`` (``clock_tree_power``). power_mw fell from 77.83 to 74.10
mW. Setup at ss fell from +0.253 to +0.101 ns, since the trim moves single
leaves after routing and the routed ECO repairs what it shortened with a 0.05
ns margin.

The flow changes of release 1.5 beside the tree: the routed ECO takes a port
buffer within its load margin of its limit as over it, and the leaky change
finds its loads through repair buffers and a remapped busy gate.

Release 1.4
-----------

Release 1.4 is commit a7c427f. A clean-checkout ``make signoff`` of it on
this host, with an empty HOME and the build folder inside the checkout, ended
with exit 0 in 91 minutes (run r84), beside other runs. It rebuilt the base's
final DEF with sha256 11ba842b..., equal to run r82's, and the ECO revision's
with 558727b8..., equal to run r83's. Sign-off passed both revisions with 31
checks each (SIGNOFF PASS), and every sign-off figure equalled run r82's and
r83's but the simulation's wall time. Every own check, each beside its bad
input, and both hand-off builds passed. ``signoff run --release`` then passed
on both revisions (runs r85 and r86) against ``runs/signoff.csv``, which
``signoff run --record`` wrote from run r82's and r83's layouts.

Release 1.4 designs the core_clk distribution from the floorplan and holds
the pins to a committed table (specification, sections Clock distribution and
Pins, reviewed as K1 to K5 and C1 to C11). The pin table holds release 1.3's
places, and its first run rebuilt release 1.3's final DEF byte for byte (run
r71). The designed tree took eight layout attempts (runs r73 to r80,
``runs/r22_clock_tree.rst``). Run r80 signed off in both revisions, but the
project's SRAM input check and the revision's equivalence failed on it. The
routed repair now buffers an SRAM input that its slew repair leaves over the
limit (commit e93743f), and the revision's equivalence merges the tree's gate
copies before the check (commit 7bd9e67). The candidate, run r82 with its
revision r83, signs off in both revisions (SIGNOFF PASS) with every own check
passed, the latest register arrival at 3.852 ns against 5.016, no clock
buffer after the tree and the memory clocks within their bounds, and moves
the insertion delay of the integration notes from 4.490, 2.488 and 1.637 ns
to 3.402, 1.881 and 1.236 ns at ss, tt and ff. It misses the spread target
(0.517 ns against 0.30) and the tree's power target (10.89 mW against 7.12),
which stand in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 recovers power. Each memory's clock is gated in its wrapper by the
OR of the registered selects that can reach its port, with one more edge after
every access and through reset, and nineteen rarely loaded register groups of
u_pkt_if's core side, u_bin_comb and u_acq_ctrl sit behind clock gates of
their own (specification, section Power, reviewed as G1 to G4 and P1 to P8
before the RTL changed). Sign-off's power on the workload run fell from 102.74
mW (run r46) to 81.92 mW with the memory gates alone (run r53, on a layout
routed for the measurement only) and to 73.31 mW with both (run r63), against
the goal of 78 mW.

The gated netlist is a new placement on the released grid. Its first three
placements missed the global-route gate (runs r54 to r56) because the
floorplan sized the die from the netlist's area, which shrank it by 4.1 x 2.7
um; the floorplan now keeps the released outline, and the next placement
routed (run r57). A FIFO written a word a gated clock was read as a memory by
sign-off's RTL reader and became a packed array (run r58). The tree builder's
far sinks, a port buffer over its load and an early gated memory clock were
mended by the routed ECO (runs r58 to r63), and the spare stage keeps 3% of
the worst leaf transition free for a later change's wires (runs r64, r65). The
spare cells and the leaky revision in metal alone were rebuilt on the new base
(runs r65, r66). Release 1.3 is commit 52993cb. On it, ``make signoff`` from a clean checkout on
another host (run r70) ended with exit 0 in 41 minutes: it rebuilt the base's
final DEF with sha256 2ba724f8..., equal to run r65's, and the ECO revision's
with 6fda1526..., signed both revisions off (SIGNOFF PASS, 31 checks passed
each) with every figure equal to those of runs r65 and r66, and passed every
own check beside its bad input and both hand-off builds. The commit first named
for the release, 044a5a0, signs both revisions off with the same figures
(``signoff run --release``, runs r68 and r69), but its clean-checkout ``make
signoff`` (run r67) rebuilt both layouts and stopped in the ECO revision's
hand-off, whose pin order check found the pins at new places; the pin order
document was written again in commit 733063a. The run records are in
``runs/r21_power.rst``.

Release 1.2
-----------

Release 1.2 puts spare cells into the base and rebuilds the leaky revision as a
change in metal alone on them. The base is release 1.1's routed layout, rebuilt
to the same final DEF by the flow without its unused options (run r43). A stage
that locks every base cell and routes only the spares' own nets inserted 988
spare cells into it (run r46). The revision takes 58 of them and changes only
the masks of mcon, met1 to met4 and via to via3 (run r47). The hand-off views
of both revisions are rebuilt, and the integration notes say where the spares
are.

The release commit is baa1786. On it, ``signoff run
--release`` of each revision (runs r51 and r52) gave SIGNOFF PASS for both,
with every figure equal to those of runs r46 and r47 in the README's targets
table but the simulation wall time. ``make signoff`` from a clean checkout (run
r50) ended with exit 0, after a first attempt had stopped in the hand-off views
on a full disk (``runs/r20_spares.rst``). The figures in ``runs/signoff.csv``
are those of ``signoff run --record`` (runs r48 and r49). Release 1.1 stays
buildable from its commit.

Layers held by the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's frozen check holds base_layers (the cells and the fill),
placement, clock tree, pins, pin order and outline, and of the drawn layers
via4 and met5. The check holds the layers that its ``layers`` key names, so
naming mcon, met1 to met4 and via to via3 there would forbid the change itself.

li1 is held by the project's mask comparison (``make check-mask-layers``)
instead. Once merged, it finds every layer but mcon, met1 to met4 and via to
via3 equal to the base's. The frozen check is not used for li1 because it
counts the li1 landing of each new mcon via as an li1 change (190 in a trial),
although that landing lies inside the pin.

Reach of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop stands only where an ungated core_clk leaf lies within 80 um and
takes the flop within the base's worst clock transition. That holds for 52 of the 91
flops in the mix. East of V2, where ``u_pss_corr``, the lanes and the capture
path are gated, the channel clusters have gates only, so a late change there
that needs a register has to take one farther away or add it.

Hold margin on the spare scan link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the least hold margin is +0.078 ns at ff, on the scan link from
the spare flop ``spare_ch1_5_sdfrtp_2_0``, which sits on another clock leaf than
its chain neighbour (r19: +0.151 ns). The worst clock transition, 149.56 ps at
tt against the 150 ps limit, is the base's own (r19 read the same).

Nets rerouted by the spare stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage's router also moved wires of nets beside the ones it routed.
The frozen check counts 1,297 nets rerouted, of which 78 were rerouted on
purpose.

Between releases 1.1 and 1.2
----------------------------

The flow reported the share of the region plan that the placement holds and
gained more options that were off (anchored registers, guides, blockages of the
dead ends and of H2, the placer's seed), with the records of runs r30 to r38
(``runs/r18_draws.rst``). The flow of commit 1b0aa0f rebuilds the released base
layout to the same final DEF (run r36). The arrangements of turned memories in
columns (runs r39 to r41) were built by the flow of commit 19fa419, and the
probe r42 by that of commit 33ffee9, where ``make arrangement-NAME`` rebuilds
each run from its settings in ``runs/arrangements``.

The flow then returned to the released grid (commit 57fcc38, which rebuilds the
released base layout to the same final DEF), and reports of the placed
floorplan's supply, drop, pin access and read paths were added (``make
supply-drop``, ``make pin-access``, ``make read-paths``). The options that the
released layout does not use (anchored registers, regions, blockages of the
dead ends and of H2, the designed pin order, the arrangements) left the flow at
commit 862389c. That flow rebuilt the released base layout from an empty build
folder to the same final DEF, sha256 de8298f8 (run r43).

Release 1.1
-----------

Release 1.1 holds the same views of both revisions as release 1.0, rebuilt
from its sources, so the layout, the pins and every sign-off figure are
unchanged. It adds the placement regions and the designed pin order as flow
options that are off, the count of nets across the crowded areas (``make
edge-nets``), the records of runs r24 to r26 and the review of the region plan.
The buses stay in the pin placer's order and the placement stays flat, and both
remain open items.

The release commit is d14f409. On it, ``make signoff`` from a
clean checkout (run r27) and ``signoff run --release`` of each revision (runs
r28 and r29) gave SIGNOFF PASS for both revisions, with every figure equal to
runs r19 and r20 but the simulation wall time (``runs/r17_release.rst``).

Release 1.0
-----------

Release 1.0 holds both revisions, built by ``make handoff`` and ``make
handoff-eco``:

- GDS and abstract LEF
- Liberty at ss, tt and ff
- netlists with and without power pins
- SPEF of each corner
- the resolved constraints of each mode and corner
- the pin order and a manifest

Its known open items were the pin order in ``signoff/pending``, the mutants,
the bench time, fill and the open weaknesses of the design review.

The release commit is 6dbaea2. On it, ``make signoff`` from a
clean checkout (run r21) and ``signoff run --release`` of each revision (runs
r22 and r23) gave SIGNOFF PASS for both revisions, with every figure equal to
runs r19 and r20 (``runs/r15_release.rst``).

Attempts at the open layout items
---------------------------------

Each of the open layout items below was tried in several ways, and the
released layout uses none of these attempts.

Bus bit order
~~~~~~~~~~~~~

The front-end and packet buses are not in bit order. The global-route gate
asks for no gcell edge short of tracks after the first pass or the repairs, and
for the tightest area below r19's 139%. The designed order (a flow option until
commit 4428438, ``designed_pin_order``) missed that gate in every attempt (runs
r16 to r18, r25 and r26).

The best attempt, run r26, puts the buses in order at the pin placer's own
pitch on a die reshaped within the locked area, and ends with 0, 0 and 2 edges
short and 139% (``runs/r16_region_plan.rst``, and ``runs/r13_bus_order.rst``
for r16 to r18). With the read registers of the bin memories anchored at their
pins, the designed order completed global routing with two seeds of three, with
3 to 10 edges still short after the repairs (run r35).

``make check-pin-order`` fails on the routed layout, so it is kept out of CI
and the own checks and stands in ``signoff/pending``.

Turned memory columns
~~~~~~~~~~~~~~~~~~~~~

No floorplan routes with margin at every placer seed, and the grid routes with
one seed of three (run r30). Three arrangements of turned memories in columns,
with the logic in a band over the full height and the buses in the designed bit
order, were judged at global route with three seeds each (runs r39 to r41,
``runs/r19_turned_columns.rst``). Every run stopped at the first pass with
1,254 to 10,053 gcell edges short and 7 to 16% of the die over capacity. A
probe that held units in the channels by regions (r42) did worse.

Turned columns take the gaps and keep-outs from the logic, so the fill rises
from 46% to 61% or more, and each cut through a column has about 490
horizontal tracks, fewer than the nets that every arrangement put across it.
The grid stays the released floorplan, and the pin order stays open.

Region plan and the placer's draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement does not follow the specification's region plan by
construction. The flow states the plan's search path as regions
(``region_boxes`` in ``flow/settings.tcl``) and reports after global placement
how much of each region the placement holds. The released placement keeps
88.5% of the front end's cell area and 77.7% of the lanes' inside their regions
(run r36), with nothing holding them there.

Every way of giving the placer the plan missed the global-route gate at the
specification's outline (runs r24, r25, r30 to r35):

- fences
- fences, then spreading
- guides
- registers anchored at their pins
- blockages of the dead ends and of H2

The same settings give different results with other seeds of the placer. The
released flow routes with one seed of three, so the layout has no routing
margin, and which channel mouth overflows is a matter of the draw
(``runs/r18_draws.rst``).

At an aspect ratio of 1.52, outside the 1.6:1 outline, with the dead ends
blocked, the designed order ran with no gcell edge short in one seed of three,
and in one more with the read registers anchored, though never below 139%.
Both were taken through sign-off on copies of the tree. Both routed with no
violation and neither passed (r37 on slew at the ``fe_freq_word`` port
buffers, r38 on setup at -3.230 ns).

Read flops held at their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read flops of ``u_bins1``, ``u_bins3`` and ``u_bins4`` sit 0.6 to 1.5 mm
from their memories' data pins, and the registers of ``fe_freq_word`` and
``fe_freq_load`` about 1.7 mm from their pins behind two buffers, against the
specification's placement rules. Sign-off's timing and port budgets pass on
both (design review P4, P5). The flow of commit 4428438 could hold them at
their pins through global placement (``anchor_registers``), and no run with it
passed the global-route gate (run r35).
