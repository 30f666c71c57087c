Clock distribution designed from the floorplan, and pins from a table (release 1.4)
====================================================================================

Release 1.3's core_clk tree was the tree builder's from four stock settings:
registers at 4.42 to 5.02 ns at ss (spread 0.60 ns), 893 buffers over 11
levels, about 170 mm of clock wire and 7.12 mW on the workload (run r65). This
record follows the designed tree of the specification's section Clock
distribution from its first build to the signed-off base and its leaky
revision, with the pin table beside it. Arrivals are the project's clock tree
check (``make check-clock-tree``, ``make check-clock-tree-ff``) on the final
layout, with the 5% late derate; power is sign-off's ``power_mw`` of the
workload run split by ``checks/power_breakdown.py``.

Release 1.3 rebuilt (run r70)
-----------------------------

A clean-checkout ``make signoff`` of commit 52993cb on another host ended with
exit 0 in 41 minutes. The base's final DEF had sha256 2ba724f8..., equal to
run r65's, and 14_fill's fc2a870a...; the ECO revision's final DEF was
6fda1526..., equal to run r66's. Both revisions were SIGNOFF PASS with 31
checks passed each and every figure of the README, and every own check and
both hand-off builds passed. Its log is not in this repository. Commit 044a5a0,
first named for the release, stops in the ECO revision's hand-off on the pin
order check (run r67).

The pin table (run r71)
-----------------------

``flow/pins.csv`` holds the 133 signal pins of release 1.3's hand-off LEF
(``flow/pin_table.py``), which agree with r65's final DEF in name, layer and
shape with no origin offset. The pin stage now places each pin from it, and
the first run with it (``make final`` from synthesis on, 8 threads) rebuilt
every DEF of stages 1 to 15 and the final DEF byte for byte: final.def
2ba724f8..., 14_fill.def fc2a870a.... Only 3_pins.odb differs, 33 bytes
shorter, which is taken to be the pin placer's constraints that the database no
longer holds (not confirmed). The floorplan check passes the placed and final
pins against the table and fails a DEF with fe_valid moved by one met2 track
(0.46 um); the pin documents' check fails a table with that pin moved.

The tree builder's local trees (run r72)
----------------------------------------

One clkbuf_16 tap a region, each region's registers and gate inputs moved to
it, and the tree builder run on the tap nets and the gated nets
(``-clk_nets``) on r65's placement, with the stock settings otherwise. Every
stage of its trees was a clkbuf_16 with two to four loads, 0.36 to 0.41 ns at
ss, and the window group took six levels and 2.4 ns behind its gate; each
tap's registers spread over 0.8 to 1.0 ns. The section therefore designs every
level (specification, section Clock distribution). This was a probe on a
scratch copy of the stage, never routed.

Attempts
--------

Each attempt keeps release 1.3's placement up to the tree (the pin table's
places are 1.3's) and builds the tree by the committed stage's state of that
time on copies of the working tree; only r78's flow is committed. Arrivals are
the clock tree check on the final layout at ss with the derate, unless named
otherwise.

======  ==============================================  ===========  ==============  =========  =========
run     change                                          GR edges     registers (ns)  spread     memory
                                                        short, last                  (ns)       clocks
======  ==============================================  ===========  ==============  =========  =========
r73     the designed tree, balanced on the placement's  stopped at   -               -          -
        estimates                                       the first
                                                        pass, 2
r74     the first global route may end with edges       5            3.267 - 3.815   0.547      u_bins2
        short                                                                                   leads
                                                                                                0.137
r75     the tree sized again at global route            2            3.324 - 3.814   0.489      u_bins3
                                                                                                leads
                                                                                                0.140
r76     balanced on a global route's parasitics,        15           3.344 - 3.773   0.429      u_bins0
        early leaves with up to four delay buffers                                              leads
                                                                                                0.157
r77     memory clocks aimed at no lead                  15           3.344 - 3.773   0.429      as r76
r78     strong leaves, no second sizing at global       16           3.329 - 3.736   0.406      within
        route (review C1 to C4)                                                                 bounds
r79     r78 with its clock nets named apart from their  16           3.329 - 3.736   0.406      within
        drivers                                                                                 bounds
r80     every leaf a clkbuf_16                          17           3.335 - 3.851   0.516      within
                                                                                                bounds
======  ==============================================  ===========  ==============  =========  =========

r73 used the stage's first state: the regions' trees balanced on the
placement's estimates, a trunk of one buffer at each junction driving every
leg, and the first global route as the gate. The route stopped at its first
pass with 2 gcell edges short in the north strip above u_bins1 (141%, against
r65's 0 at that pass), and 845 nets across the west cut against 837 tracks;
1,103 edges were short on the pass before. Its tree stage had already spread
the registers over 0.43 ns on the estimates. From r74 on the first route may
end with edges short, since the repairs after it route every touched net
again; r65 also came out of its later passes with 2 edges short. Every
candidate from r74 on finished detailed routing with no violation.

r74 and r75 routed. Their register spreads (0.547 and 0.489 ns) came from
whole regions that arrived up to 0.15 ns later than the placement's estimate
(H2 and V2 most), and r75's second sizing at global route left the ECO 0.044
ns short of setup. r76 balanced the tree on a global route of the whole design
in the tree stage, with as many delay buffers in front of an early leaf as its
shortfall needs: 0.298 ns on that route, 0.429 ns routed. The independent
review read r76 (design review, C1 to C11): its leaves, sized down to clkbuf_2
205 times, gave 0.200 ns of clock transition at tt against sign-off's 150 ps;
its second sizing at global route widened the spread to 0.364 ns and left
u_bins0 and u_cap0 0.157 and 0.142 ns ahead of their capture flops. r77 (the
memory clocks aimed at no lead) kept that second sizing and showed the same
faults. r78 is the flow of commit 9855127: leaves only clkbuf_8 or clkbuf_16,
the register pins' transition limit 0.18 ns on the estimate, and no second
sizing. Its sign-off stopped in the netlist readers, since every clock net
had the name of the cell that drives it (equiv, rtl, structure, crossings,
power, ir, gatesim and frozen could not read it, and 886 clock nets had no
parasitics, which gave a setup miss of 0.064 ns). r79 renames the nets
(commit 1225369) and is otherwise r78's layout. Its sign-off, stopped during
the power check once this was known, failed the clock transition at tt: 185.9
ps against 150 ps on 615 register pins, on clkbuf_8 leaves whose estimate had
kept them under 0.18 ns at ss. r80 (commit 8e33862) makes every leaf a
clkbuf_16 and pads the early ones: the transition passes, and the spread is
0.516 ns, since the stronger leaves load the gates and branches more and 886
delay buffers stand in front of early leaves against r79's 788.

The spread target is missed in every attempt, and r80 is the release
candidate with the miss in ``signoff/pending`` (``clock_spread``): the tree is
balanced before routing, and the routed wires move whole branches against any
estimate that the tree stage can use. The latest arrival meets its target in
every routed attempt, the memory clocks meet their bounds from r78 on, and no
clock buffer is added after the tree from r74 on.

The release candidate (runs r80 and r81)
----------------------------------------

Run r80 is ``make final gds THREADS=8`` and ``signoff run signoff/isonzo.toml
--record`` on commit 8e33862's flow: SIGNOFF PASS, 30 checks passed, with the
locked limits and the two open items ``clock_spread`` and ``clock_tree_power``
in ``signoff/pending``. Run r81 is ``make eco`` on r80's base and ``signoff run
-D variant=eco --record``.

================================  =======================  =======================
figure                            r65 (release 1.3)        r80
================================  =======================  =======================
registers at ss, min to max       4.420 to 5.016 ns        3.335 to 3.851 ns
mean, spread at ss                4.536, 0.596 ns          3.528, 0.516 ns
registers at ff, min to max       1.583 to 1.814 ns        1.194 to 1.377 ns
mean, spread at ff                1.641, 0.231 ns          1.272, 0.183 ns
core_clk buffers                  855 (builder 849,        1,866 (trunk 10, pads 3,
                                  after repair)            taps 22, middle 69,
                                                           branches 43, leaves 833,
                                                           delay 886)
levels, pin to register           11 and the gate          7 or 8 and the gate, with
                                                           0 to 4 delay buffers
clock wire, both clocks           174.5 mm                 173.3 mm
tree power on the workload        7.12 mW                  10.89 mW
clock gates and their power       49, 0.12 mW              280, 0.90 mW
hold buffers inserted             1,471 (49, 492, 930)     1,039 (98, 33, 908)
clock buffers after the tree      6 (5 far sinks, 1 SRAM)  0
memory clock pins against         -0.081 to +0.203 ns      -0.011 to +0.164 ns
their capture flops
global route: last pass short,    0 edges, 137%            17 edges, 141%
tightest                          (1035, 28)               (1863, 1477)
power_mw, design's own            73.30, 19.30 mW          77.83, 23.83 mW
spare cells, spare flops          1,007, 49                1,034, 54
================================  =======================  =======================

The clock wire is the sum of every clock net's routed wire on the final
database, pkt_clk's included. The memory clock figures are the clock tree
check's, with the launch side within 0.25 ns in both. The
insertion delay without the derate, from the hand-off (integration notes,
section Insertion delay), moved from 4.490, 2.488 and 1.637 ns at ss, tt and
ff to 3.402, 1.880 and 1.236 ns.

Worst slack of sign-off in ns, setup / hold:

================  ===============  ===============  ===============
mode, corner      r65              r80              r81 (ECO)
================  ===============  ===============  ===============
func, ss          0.202 / 0.515    0.252 / 0.498    0.252 / 0.501
func, tt          1.878 / 0.267    2.067 / 0.214    2.068 / 0.253
func, ff          2.599 / 0.142    2.715 / 0.109    2.715 / 0.140
shift, ss         0.333 / 0.515    0.473 / 0.498    0.467 / 0.501
shift, tt         4.615 / 0.267    4.687 / 0.214    4.684 / 0.253
shift, ff         6.486 / 0.142    6.579 / 0.109    6.577 / 0.140
================  ===============  ===============  ===============

The worst setup path of r80 at ss is the recovery of
``u_acq_ctrl.u_track_filter.divide_count[2]`` from the core reset
synchronizer, and the least hold margin, +0.109 ns at ff, is the removal of
the packet-side read pointer synchronizer of the command FIFO from the packet
reset synchronizer. Sign-off's clock check passes the registers on port paths
within its bound of the mean arrival, and its clock transition at tt is 129.0
ps against 150.

Power by part, design's own share in mW: macros 0.18 (0.18), tree 10.89
(7.12), clock gates 0.90 (0.12), flops 8.50 (8.53), spares 0.22 (0.20), other
3.15 (3.15), all 23.83 (19.30); release 1.3's in brackets. In the tree, the
leaves draw 4.47 mW, the middle buffers 2.33, the taps 1.10, the delay buffers
1.05, the trunk and its pads 0.82, the branches 0.60 and pkt_clk's tree 0.51.
The gates moved to the leaves, so the levels above them run every cycle; in
release 1.3 a few gates near the root stopped whole branches of groups that
are idle for most of the workload (the capture engines at 0%, the window at
2.4%).

The spare stage on r80's base placed 1,034 cells in 46 clusters, with 54
spare flops on 110 ungated leaves whose worst estimated transition was 0.209
ns (0.97 of it, 0.202 ns, is the spares' limit); the farthest flop is 79.7 um
from its leaf. ``make spare-reach`` (the stage's planning run, before the
route) and ``make gate-paths`` (the gate enables at ss and ff) ran on the same
base and passed.

Own checks on r80 (each beside its bad input where it has one): floorplan and
final pins, the pin order and timing checks' bad inputs, the clock tree check
at ss and ff with its three bad inputs, the reset tree, the spare clocks, the
scan shift and four-state check on the final netlist, and the placed design's
gate checks passed. ``make check-sram-pins`` fails: u_fft's din0[2] sees
0.208 ns at ss against the specification's 0.20 ns, from a nand2_8, which the
routed ECO's repair had judged under its limit; sign-off's electrical check,
which holds the SRAM pins to the constraints, passes. The hand-off views of
the base were built and read back, and generated the insertion table.

The leaky revision (run r81)
----------------------------

``make eco`` on r80's base used 63 spares of 1,034, the farthest 187.2 um from
the point it serves, and touched 103 nets. On the layout's own extraction the
leak path has +0.758 ns of setup at ss and +0.689 ns of hold at ff, the
configuration to the leak +6.110 and +0.352 ns, the reset of the new registers
+7.246 ns of recovery and +0.831 ns of removal. Sign-off of the revision (run r81): SIGNOFF PASS, 30 checks passed,
``power_mw`` 77.83 mW, and the frozen check gives 0 cells added, 0 removed, 0
resized, 0 moved and 849 nets rerouted (release 1.3: 761). The project's
equivalence of the revision's final netlist with its RTL (``make eco-equiv``)
ended with no answer (exit 2, a miss): the checker found no partner for the
tree's 231 gate copies and for the spare flops, and did not decide the
registers of the leak datapath. Sign-off's equivalence and RTL checks of the
revision passed; its RTL check rests 736 of 30,315 compare points on random
cycles, as it notes (the base's 735 of 30,291). The mask comparison held its 36 layers
equal, and the leak run, the kept-net finder and their bad inputs, the scan
shift of the 8 chains and the four-state reset check on the final netlist
passed. The revision's hand-off views (``make handoff-eco``) were built and
read back with every check passed.

CI on a clean clone of commit 061347e with an empty HOME (``.ci/run``): 8
passed, 0 failed, in 6 minutes 14 seconds.

The candidate with every own check passed (runs r82, r83)
---------------------------------------------------------

Two own checks failed on r80 and r81, and both causes were in the flow, not in
the tree.

- The routed ECO's slew repair sized u_fft's din0[2] driver, a nand2_8 on a
  16 um wire, and left the pin at 0.206 to 0.208 ns at ss through its three
  rounds, since it mends a net at its driver alone. The routed repair now gives
  an SRAM data or control input over the SRAM views' limit less the repair's
  margin (0.18 ns) a buf_4 beside its driver (commit e93743f). In run r82 that
  took din0[2] and din0[3] of u_fft; the routed ECO then ended after one round
  with no slew, load or fanout violation. Stages 1 to 11 ran again, since
  their shared settings changed; the tree has r80's buffers by kind (trunk 10,
  pads 3, taps 22, middle 69, branches 43, leaves 833, delay 886). Hold
  buffers: 958 (98 at the tree, 33 at global route, 827 in the one ECO
  round), against r80's 1,039 and release 1.3's 1,471.
- The checker found no partner for the tree's gate copies. The revision's
  equivalence now checks a copy of the final netlist in which each copy is
  merged into its original, once a script proves that the copy's GATE, SCE
  and CLK reach the original's through non-inverting buffers alone (commit
  7bd9e67). On run r83's netlist the 231 copies merged into 30 originals and
  the check ended EQUIVALENT (exit 0) in about 2 minutes. The merge refused a
  copy moved to another enable and one moved to the packet clock.

Run r82 (base, commit 7bd9e67): SIGNOFF PASS, 31 checks passed. Setup +0.253
ns and hold +0.113 ns, with power_mw at 77.83 mW. The registers at ss arrive
3.335 to 3.852 ns, mean 3.528, spread 0.517, and at ff 1.194 to 1.377, spread
0.183. The SRAM clock pins stand -0.012 to +0.164 ns from their capture flops.
The tree draws 10.89 mW and the gates 0.90, as in r80. The last global-route
pass left 17 gcell edges short, at 141% at the tightest. The worst SRAM input
is 0.178 ns at ss. The least hold margin is now the scan link between spare
flops of cluster gb1 (+0.113 ns at ff); the command FIFO's removal check,
r80's least at +0.109 ns, now has +0.358 ns in sign-off. Every own check of
``make signoff`` passed on the base, each beside its bad input where it has
one: floorplan, final pins, pin order and timing checks' bad inputs, the clock
tree at ss and ff, SRAM pins, reset tree, spare clocks, scan shift and the
four-state check on the final and placed netlists. ``make spare-reach`` and
``make gate-paths`` also passed. The base's hand-off views were built and read
back. Their insertion table moved by 1 ps at tt against r80's (mean 1.881 ns),
and the integration notes' table was generated again from it.

Run r83 (the leaky revision on r82): 63 spares of 1,034 used, the farthest
187.2 um from the point it serves, and 103 nets touched. The leak path has
+0.730 ns of setup and +0.668 ns of hold on the layout's own extraction.
Sign-off passed with 31 checks: setup +0.253 ns, hold +0.140 ns, 77.83 mW.
The frozen check gave 0 cells added, 0 removed, 0 resized, 0 moved and 842
nets rerouted. Every check of ``make eco-checks`` passed with its bad inputs:
mask comparison, kept nets, leak run, equivalence, scan shift and four-state.
The revision's hand-off views were built and read back.

Release 1.4 (runs r84 to r86)
-----------------------------

Run r84 was ``make signoff`` on a fresh clone of commit a7c427f, with an empty
HOME and the build folder inside the clone, beside the recording and release
runs below on the same host. It ended with exit 0 after 5,456 s. The base's
final DEF (sha256 11ba842b...) and the ECO revision's (558727b8...) equal runs
r82's and r83's. Both sign-offs passed with 31 checks. Every figure of their
reports equalled r82's and r83's but ``rtl_simulation_s``, the bench's wall
time. The own checks and both hand-off builds passed: the merged gate copies'
equivalence, the SRAM pin check (0 groups over) and the insertion table
against the integration notes' among them.

``signoff run --record`` of r82's and r83's layouts wrote ``runs/signoff.csv``
(SIGNOFF PASS, 30 checks each, the record check not applicable in a recording
run). ``signoff run --release`` then passed on each revision: run r85 (base)
and run r86 (ECO revision), SIGNOFF PASS with 31 checks each. A first try
that gave ``--release`` and ``--record`` in one run stopped with SIGNOFF
ERROR, since a release run compares with the record and may not write it.
CI on a clean clone of commit a7c427f with an empty HOME (``.ci/run``): 8
passed, 0 failed, in 597 s.
CI on a clean clone of commit 92fd624, which names the release, with an empty
HOME: 8 passed, 0 failed, in 357 s.
