Tracking from the median start (release 1.7)
=============================================

Release 1.6's filter started from the whole-sample refined position with a drift
quantized to the lanes, so its first measurements could track a sample more than
a sample from the PSS peak, and its steady filter lagged a drifting peak where
the three-point measure read small offsets short. This record covers the mend,
its tests, the new layout of both revisions and their sign-off. Every layout run
is at 8 threads.

Cause and mend
--------------

Scratch runs of the model (not kept) over the 480 scenarios of the tracking
grid, noise-free and at 10 dB, split the misses into three causes:

- The refined sample is the largest sum of the refinement. A peak that drifts
  through the refine bursts spreads its energy over a plateau (about 6 samples
  wide at 10 ppm with 16 refine bursts), and the largest sum lay up to 2.6
  samples from the middle. The filter then lost the peak in those scenarios.
- The measure ``e`` reads about half of a small offset (0.08 sample where the
  peak lay 0.25 away) and about the whole offset near half a sample. The
  estimate was pulled toward the tracked sample, the filter lagged a drifting
  peak, and the crossing of a half sample came late, up to 0.64 sample off in
  steady tracking even without noise.
- The drift from the lane can be off by half a lane, 0.066 sample a burst.

The mend, in the specification's section Tracking and the strobe:

==============================  ==========================================  =========================
change                          what it removes                             cost
==============================  ==========================================  =========================
start from the median of the    the plateau's offset; the median of the     24 reads of u_comb in the
winning lane's 12 sums          sums lies in the plateau's middle           settle burst, 36-bit sums
offset table ``T``              the short reading of small offsets          a table of 8 segments
measurement 0 without strobe    a strobe on a start up to a sample off      no strobe or capture on
or capture                                                                  the first SSB
whole innovation in             the start's error at once, the drift's      none
measurements 0 to 2, d + i/4    error within two bursts
in 1 and 2
==============================  ==========================================  =========================

A centroid of the sums gave the same misses as the median in the scratch runs
(41 against 36 at 10 dB), but needs a 40-bit moment and a division; its first
three forms (runs r110 to r115) made the netlist 1,150 to 1,850 cells larger
than release 1.6's 38,614, and the median 720. Lower steady gains (1/4 and
1/32) doubled the misses, since the measure's error follows the peak's place
within a sample from burst to burst rather than averaging out. Two or three measurements without a strobe removed
more of the first measurements' misses, but the top-level testbench's lane2
run asks for two strobes within the three tracking bursts of a short
configuration, so one measurement without a strobe is the most it allows.

Tests
-----

``python3 model/test_model.py`` (19 passed, 2 listed misses, 0 failed, 64 s on
8 processes for the grid):

==========================  =============================  ==========================================
test                        release 1.6's model            release 1.7's model
==========================  =============================  ==========================================
tracking grid, 480          436 of 14,400 strobing         46 of 13,920, 0.600 to 0.744 sample,
scenarios                   measurements over 0.6 sample   listed
early first strobe (1.73    the first measurement 1.21     no strobe on 177; every strobe within the
ppm slow, 15 seeds)         before the peak, with strobe   rule
late drift (8.45 ppm fast,  the third measurement 0.65     the third on 159 with seed 3; 4 of the 8
8 seeds)                    off                            seeds keep it (6 listed lines)
committed cases             3 off the peak, 1 missing      none
                            strobe, 1 wrong cell ID
==========================  =============================  ==========================================

The release 1.6 column comes from a scratch copy of that model with the
``settled`` field added, so that the new tests could run, and it counts
measurement 0 as strobing. The unit bench of the filter runs closed loop over
27 vector cases (747 strobing measurements), matching the model in every
measurement with 14 listed misses of the rule, and holds the start, the table,
the gains and ``settled`` to directed tests. The benches of bin_comb (median
read-back, 14 read-backs) and acq_ctrl (read-back pulse, captures only when
settled) were rewritten for the start, and every new check was seen to fail on
a scratch copy with one change. All 15 unit benches pass.

Two weaknesses were found and are open. The filter brings ``p`` into the period
with one addition or subtraction, so at short periods (40 bins with 16 refine
bursts) a word of 0x3F66 or more, 120 lanes off, starts it at the wrong sample;
the filter's bench lists the case. The locked top-level testbench lets an odd
input through after a START's load pulse, so the reacquire scenario that runs
there depends on where the START falls in the input cadence; at 7 or 8 bursts
it fails on release 1.6's RTL too, and the committed scenario has 9.

Layout attempts
---------------

====  ======================================  =============  =====================================
run   netlist, flow                           cells (synth)  result
====  ======================================  =============  =====================================
r110  centroid formed in bin_comb, seed 5     40,361         global route 3,457 edges short
r111  the same, seed 6                        40,361         1,627
r112  centroid formed in the filter, seed 5   40,458         3,608
r113  the same, seed 6                        40,458         1,798
r114  one pass, no floor, seed 5              39,760         3,365
r115  the same, seed 6                        39,760         6,789
r116  median start, density 0.52, seed 5      39,337         3,048 at the tree stage's estimate,
                                                             stopped
r117  the same, seed 6                        39,337         1,163 at the tree's estimate, stopped
r118  release 1.6's netlist again, 0.52       38,614         6 at the tree's estimate
r119  median start, density 0.54, seed 5      39,337         one round of swelling, stopped at
                                                             placement
r120  the same, seed 6                        39,337         global route 147 (147%), detailed
                                                             route 0, final layout
r121  the same, seed 3                        39,337         global route 720, stopped
====  ======================================  =============  =====================================

Runs r116 to r118 found the cause of the overflow. The new netlist fills 52.2%
of the free area against the target density of 0.52, so the placer fell back to
a uniform density of 0.53 and ended after one round of swelling crowded cells
(``GPL-0302``), where release 1.6's netlist had five rounds and its estimate of
the routes fell from 1.53 to 1.28 of the target at the top 1%. With the target at
0.54 seed 6 took three rounds (1.34) and routed like release 1.6.

Sign-off
--------

Run r122, the base of r120, failed two checks::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 3 pins over; worst antenna_buffer13581/A 1.518 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer2751/X 82.66 fF (at most 81.49)
    FAIL  clocks       14 of 16 items passed
          fail slew/func/tt_025C_1v80: 151.8 ps (at most 150), u_acq_ctrl.u_track_filter.step[1]$_DFFE_PP0P_/CLK; 3 of 10242 pins over

The antenna stage had put a buf_8 at the far end of a 300 um net from a buf_1,
which the layout's extraction read within the repair's margin; such a driver now
takes drive 4 first. The spare stage had hung a spare flop 60 um away on a leaf
of two sinks, whose estimated transition rose from 0.181 to 0.219 ns, inside
the limit of the worst base leaf; a leaf now takes spare flops only while its
own estimate rises by 20% or less. The spare flops fell from 50 to 38. Run
r123 ran the antenna, fill and spare stages again on r120 and gave SIGNOFF PASS
with 30 checks.

Run r124, the leaky revision on r123, failed electrical: ``update_stage[3]``
drove the six kept registers across the spare clusters, 129.9 fF against 115.4
and 1.67 ns at their enables. The kept registers' enable now takes a spare
buffer at the middle of their result gates. Run r125 then failed electrical at
the leak field's payload bit, whose FIFO data net the leak register read 250 um
beyond the base's own flop (201.5 fF against 198.7, 1.56 ns), since fewer spare
flops stand near the decoder; the register now reads it through a spare buffer
at that flop. Release 1.7's base needs a kept net finder that also takes an OR
pair (``kept_energy[5]`` is now the NOR of ``halve`` and the stored bit's
complement) and finds a hold multiplexer's load on either pin pair.

Run r126 gave SIGNOFF PASS, but the revision's own scan shift check failed:
chain 2 traced 1,412 flops against 1,419. The change moves every load of
``update_stage[3]`` to ``update_stage[4]`` but the scan input, and in this base
a repair buffer (``load_slew5484``) feeds both functional loads and the next
flop's scan input, so the scan path moved with it past the seven flops between
the two registers. Such a scan input now stays on ``update_stage[3]`` (run r127).
The revision's equivalence also needed the merge of the clock gate copies to
follow a pair of inverters, since a copy of u_bin_comb's fresh gate reads its
enable through the repair's inverter pair.

Runs r123 and r127, on the sources and flow of commits e832ddc and bd5766c, gave
SIGNOFF PASS with 30 checks each (rebuilt, levels, faults and record not
applicable).

=============================  ================  ================  ================
figure                         base r123         ECO r127          base of 1.6 r108
=============================  ================  ================  ================
setup at ss (func / shift)     +0.055 / +1.431   +0.096 / +1.427   +0.223 / +0.562
hold at ff                     +0.100            +0.100            +0.107
power_mw                       74.44             74.45             74.41
clock trees and gates (mW)     8.17              frozen            7.94
mean arrival at ss, tt, ff     3.503, 1.926,     frozen            3.453, 1.897,
(hand-off, ns)                 1.259                               1.238
core_clk at ss (own check)     3.509 to 3.888,   frozen            3.448 to 3.690
                               spread 0.379                        (trim reading)
clock transition at tt         139.1 ps          141.9 ps          127.45 ps
cells synthesized / placed     39,328 / 50,632   39,066 / 50,632   38,605 / 48,460
spares                         1,018 in 46       62 used           1,000 in 43
nets routed again              -                 1,253             677
cell area (um2)                583,983           583,983           572,896
=============================  ================  ================  ================

The spread of the core_clk registers at ss is over the specification's 0.30 ns:
a few leaves reach 3.888 ns, behind the routed trim's target of 3.72 ns, and the
trim raised the early ones to 3.5 ns. It stays open. The latest arrival, the
memory clock bounds and the insertion window are met.

``make own-checks`` on r123 passed every check of the base, each beside its bad
input: the floorplan and final pins, the clock tree at ss and ff (9,827 flops at
1.240 to 1.389 ns at ff, spread 0.149 ns, every SRAM clock pin within its
bounds), SRAM inputs at most 0.178 ns at ss, the reset tree, the spare flops'
clocks, and scan shift and the four-state simulation on the final netlists.
``make eco-checks`` on r127 passed the revision's own checks, each beside its bad
input: the mask comparison (36 held layers equal, 15 metal-only layers
compared), the kept net finder, the revision's bench, the equivalence with the
patched RTL with the gate copies merged (EQUIVALENT), scan shift through all
eight chains and the four-state simulation. The
hand-off views of both revisions were built and read back (``make views-only``,
13 read-back steps passed on each), and the integration notes' insertion table
was generated from the base's (``make insertion-doc``). No clean-checkout
``make signoff`` or ``signoff run --release`` was run. CI on clean clones with
an empty HOME passed its 10 steps on commit e7a8b66 (764 s) and on commit
b4b5ac7, the records of this run (570 s).
