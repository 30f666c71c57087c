Tracking settled after three measurements (release 1.8)
=======================================================

Release 1.7's filter took its first measurement whole into ``p`` and stepped
``p`` on by the old drift. Where that measurement read a peak about a sample
away at the end of the measure's range (``e = 255``), its error of about 0.2
sample went into ``p``, the next measurement read it as drift, and the drift
stayed short for several bursts. In run A below (4.25 ppm fast, period 60 bins,
4 search and 4 refine bursts, the peak at 120.96 in the first tracking burst)
measurement 4 tracked sample 121 with the peak at 121.61. This record covers the
mend, its tests, the new layout of both revisions and their sign-off. Every
layout run is at 8 threads.

Cause
-----

Scratch runs of the model over the tracking grid (not kept) split the misses:

- With only the PSS of each SSB sent, at the whole SSB's level and with the same
  noise, release 1.7's filter had no miss in the grid, but missed run A in 4 of 12
  seeds. That part is the filter's.
- With whole SSBs, the grid's period of 88 bins (704 inputs) is shorter than an
  SSB (1,096 inputs), so the SSS and PBCH of each SSB lie under the next SSB's
  PSS. Without noise, the three-point measure's mean error over a run was within
  0.01 sample with the PSS alone and up to 0.14 sample with the whole SSB. A
  filter given the exact drift and the mean of every measurement since the start
  still missed 6 measurements of the grid and the 8.45 ppm case. A Kalman filter
  with decreasing gains missed 28 to 33 of them, and gain schedules written as
  shifts 34 to 62, against 52 for release 1.7's filter.

So no gains remove the overlap's misses, and the mend is the part that the
PSS-only runs show:

==============================  ==============================================  ==========================
change                          what it removes                                 cost
==============================  ==============================================  ==========================
each update forms ``d`` first   a first measurement's error taken as drift      ``moved + drift_next`` in
and steps ``p`` on by the new   (run A, 4 of 12 seeds with the PSS alone)       place of ``moved + drift``
``d``
measurements 0 to 2 without     strobes on a filter still being placed          a compare of the settle
strobe or capture                                                               count
==============================  ==============================================  ==========================

The locked testbench's lane2 run now waits 8 short bursts before it asks for a
strobe, so three measurements without one are allowed. Rounding the shifted
innovations to nearest left the total at 37 and was left out.

Tests
-----

``python3 model/test_model.py`` (22 passed, 3 listed misses, 0 failed, about 4
minutes on 6 processes):

==============================  ===========================  ===========================
test                            release 1.7's model          release 1.8's model
==============================  ===========================  ===========================
start_at_range_end (runs A, B   run A seed 6 off, beside     the 3 listed lines (A seeds
and C, 32 scenarios)            the 3 listed lines           1 and 9, B seed 3)
start_at_range_end_pss_only     run A seeds 3, 6, 9 and 12   no miss
                                0.613 off
tracking_grid                   46 of 13,920 strobing        32 of 12,960, listed
tracking_grid_pss_only          no miss                      no miss
late_drift                      6 lines                      2 lines, listed
late_drift_pss_only             -                            no miss
committed cases                 -                            no miss
==============================  ===========================  ===========================

The release 1.7 column comes from a scratch copy of the model folder with
release 1.7's ``isonzo_model.py``. Runs B and C are 4.58 ppm slow at 87 bins (2
search and 4 refine bursts) and 4.45 ppm slow at 72 bins (4 and 4), with the
peak at each tenth of a sample. The scenario generator took the scale of a run
whose first SSB starts before input 0 from that cut SSB, which made run A's
input all NaN; it now takes it from the first SSB within the inputs, which leaves
every committed case unchanged. The cases acquire, timing, residual and lowsnr
are two bursts longer for their captures, and lowsnr moved to seed 102, the
first from 100 on whose single capture still picks a wrong cell group.

The filter's unit bench runs 33 vector cases (759 strobing measurements) and
matches the model in every measurement, with 13 listed misses, all from the
overlap, and directed tests of the update order in both phases and of the settle
count. Each new check was seen to fail on a scratch copy of the RTL with the old
order, the old settle count, a count of two, or a count that a start or clear
does not reset. All 15 unit benches pass, and sign-off's bench check passed 16
of 16 top-level runs on the regenerated cases.

Layout and sign-off
-------------------

The new netlist has 39,285 cells (sign-off's count) against release 1.7's
39,328. With the flow of release 1.7 unchanged it placed with two rounds of
swelling, left 943 gcell edges short after global route (179% at the worst
spot) and routed with no detailed-route violation. Run r128 is that layout,
run r129 the leaky revision on it (67 spares, the kept bit 5 now an AND pair,
which the finder gives). Both passed every check but the record, whose figures
came from release 1.7; runs r130 and r131 are the same layouts signed off with
``--record``. They met the core_clk spread (0.259 ns) and release 1.6's clock
power (7.93 mW) without a change of the clock stages.

Clock tree stages
-----------------

Release 1.7's late leaves were traced on r123's layout. The 205 registers over
3.80 ns at ss were all in u_dmrs_search in H1, below two gate copies fed from
H1's west tap. That tap's cluster centre fell inside u_comb, and legalisation
moved it to the nearest free site on the macro's far side, about 900 um from its
trunk buffer::

    ctree_trunk_h1_west    clkbuf_16 (783.4,508.6)  out 1.663 ns
    ctree_tap_h1_west_1212 clkbuf_16 (16.6,378.1)   out 2.313 ns
    u_clock_gate.u_cell_8  sdlclkp_4 (231.4,519.5)  out 2.949 ns
    ctree_branch_386       clkbuf_16 (314.2,497.8)  out 3.465 ns
    ctree_leaf_356         clkbuf_16                3.888 ns at the registers

Every cell on that path was at the top of its ladder, so the trim's speed-up
sized the sibling leaves up instead; their larger input pins made the shared
branches 0.025 and 0.044 ns later. Release 1.7's trees drew 0.21 mW more than
release 1.6's on the tree estimate, all of it in the ungated part: the free
registers were cut into 124 leaves against 103, which gave more branches and
middle buffers, and the late tail held the trim's target at its 3.72 ns cap, so
476 delay cells went in against 311.

The tree stage now moves a clock cell that lands on a macro or its halo just
outside it, on the side with the shortest wires (35 cells on release 1.8's
placement), and joins the two clusters with the smallest joint box while a pair
keeps the count and span limits. The trim takes a size-up back, and does not try
that cell again, where it makes the latest leaf below the cell's driver later,
and a memory gate whose lead is too small for any chain takes the next slower
delay cell in front of it. Splitting late branches, repeated slow-down passes
and smaller taps were tried on r123's routed database and left out (the latest
arrival reached 4.03 and 3.95 ns, or the power rose). Runs r132 and r133 are
release 1.8's netlist through these stages, both SIGNOFF PASS with ``--record``.

=============================  ================  ================  ================  ================
figure                         base r132         ECO r133          base r130 (old    base of 1.7 r123
                                                                   clock stages)
=============================  ================  ================  ================  ================
setup at ss (func / shift)     +0.165 / +0.559   +0.165 / +0.529   +0.098 / +0.964   +0.055 / +1.431
hold at ff                     +0.131            +0.135            +0.135            +0.100
power_mw                       73.67             73.68             74.10             74.44
clock trees and gates (mW)     7.49 (7.13 +      frozen            7.93 (7.55 +      8.17 (7.76 +
                               0.35)                               0.38)             0.41)
core_clk at ss (own check)     3.513 to 3.758,   frozen            3.460 to 3.719,   3.509 to 3.888,
                               spread 0.245                        spread 0.259      spread 0.379
core_clk at ff (own check)     1.237 to 1.350,   frozen            1.221 to 1.346,   1.240 to 1.389,
                               spread 0.112                        spread 0.126      spread 0.149
SRAM clocks against capture    -0.064 to +0.159  frozen            -0.078 to +0.141  -0.112 to +0.156
flops at ss (ns)
clock transition at tt         138.3 ps          138.3 ps          132.5 ps          139.1 ps
cells synthesized / placed     39,285 / 48,000   39,133 / 48,000   39,285 / 48,357   39,328 / 50,632
spares                         1,043 in 47       67 used           1,021 in 46       1,018 in 46
global route, edges short      834               -                 943               147
cell area (um2)                571,184           571,184           571,887           583,983
=============================  ================  ================  ================  ================

``make own-checks`` on r132 passed every check of the base, each beside its bad
input: the floorplan and final pins, the clock tree at ff (every SRAM clock pin
within its bounds), SRAM inputs at most 0.178 ns at ss, the reset tree, the 41
spare flops' clocks, scan shift and the four-state simulation on the final
netlists, and the revision's checks on r133 (36 held layers equal and 15
metal-only layers compared, the kept net finder, the revision's bench, the
equivalence with the patched RTL after 79 gate copies were merged into 26
originals, EQUIVALENT, and scan shift through all eight chains). The clock tree
check at ss gave the figures above. The hand-off views of both revisions were
built and read back (``make views-only``, 13 read-back steps passed on each),
and the integration notes' insertion table was regenerated from the base's:
3.485, 1.916 and 1.253 ns mean at ss, tt and ff. The same checks passed on r130
and r131. No clean-checkout ``make signoff`` or ``signoff run --release`` was
run. CI on clean clones with an empty HOME passed its 10 steps on commit
015b50e (937 s), on commit 4295419, the records of r132 and r133 (1,180 s, beside
another run), and on commit 6edcb2a, which changes only the README after them
(1,155 s).
