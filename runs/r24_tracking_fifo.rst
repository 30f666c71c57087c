Tracking across burst starts and staged clock crossings (release 1.6)
=====================================================================

Release 1.5 tracked the wrong SSB where a peak drifts across a burst start,
tracked a sample next to a moving peak, and could pass a word that was never
written whole when a reset fell on a FIFO's writing edge. This record covers
the three mends, their tests, the review of the changed sections (T1 to T6 in
``doc/design_review.rst``) and the new layout of both revisions. Every layout
run is ``make gds`` at 8 threads unless named otherwise.

Tracking
--------

acq_ctrl applied each filter result to the burst after the measured one, and
track_filter kept ``u`` on the burst grid modulo 4P. With period_bins 54 and a
peak moving 0.29 samples a burst earlier, bursts 12 to 15 tracked sample 0 of
their own burst and burst 16 jumped to sample 215 of burst 16, so the SSB at
sample 215.05 of burst 15 was never measured nor strobed. Drifting the other
way, one SSB was measured twice. Each measurement now takes the SSB one period
after the last, in whichever burst its sample falls: track_filter publishes
``tracked_wraps`` where ``u`` moved by half a burst or more, and the tracked,
after and capture bursts follow from it.

The offset ``128 (Ep - Em) / (Em + E0 + Ep)`` never passed half a sample (it
read 0.14 to 0.47 sample where the peak lay 0.35 to 0.95 before ``u``), so the
filter lagged a moving peak by up to a sample. The new measure
``256 (Ep - Em) / (E0 + |Ep - Em|)`` reaches half a sample where
``|Ep - Em| = E0``. In scratch runs of the model on 14 drift and crossing
scenarios (not kept), the old measure left 84 of 390 measurements off the
sample of the largest noise-free energy and the new one 30, and filter gains
of 3/4 and 1/4 changed the 30 by 3 to 7, so alpha 1/2 and beta 1/8 stay.

The model's self-test now holds every measurement to the sample nearest the
scenario's peak, with one measurement and one strobe for each SSB. Its lines
against the model of release 1.5 and the new one (``python3
model/test_model.py``, the old model from commit 969bdf3):

==========================  =================================  ===========================
test                        release 1.5's model                new model (listed misses)
==========================  =================================  ===========================
crossing downwards          9 off the peak, 3 SSBs skipped,    5 off the peak
                            2 without strobe, worst 0.975
crossing upwards            12 off the peak, 3 measured        4 off the peak
                            twice, 3 without strobe
drift at 2, 5, 10 ppm       31 off the peak, 11 without        10 off the peak
each way                    strobe, worst 0.923
committed cases             4 off the peak, 1 without strobe   5 off the peak (lane2,
                            beyond the lines listed now        lane_m1, lane_p1,
                                                               residual), 1 without
                                                               strobe (lane2)
==========================  =================================  ===========================

The filter's unit bench (``tb/unit/track_filter_tb.sv``) runs the RTL closed
loop over the model's energies and matched the model in every measurement. It
holds each measurement to the peak sample, where the noise-free correlation is
largest:

==========  ============  ===============  =============  =========================
case        measurements  off the peak     error          strobe after the peak
                          (listed)         (samples)      sample (cycles)
==========  ============  ===============  =============  =========================
ppm_p2      30            4                -1 to 0        4 to 47
ppm_p5      30            3                -1 to 0        4 to 47
ppm_p10     30            4                -1 to +1       4 to 90
ppm_m2      30            3                0 to +1        47 to 90
ppm_m5      30            2                0 to +1        47 to 90
ppm_m10     30            2                -1 to +1       4 to 90
cross_down  31            3                -1 to +1       4 to 90
cross_up    29            2                -1 to +1       4 to 90
==========  ============  ===============  =============  =========================

No SSB is skipped or measured twice. The misses that remain are of two kinds.
The first measurement starts from the whole-sample refined position with a
drift quantized to the lanes, so it can lie up to about 0.7 sample from the
peak. Later misses come where the peak passes within about 0.1 sample of the
half-way point between two samples. There the block's own noise-free
correlation ranks the two samples apart from the scenario's geometric peak by
up to 0.11 sample (0.04 sample standard deviation over 48 cells and seeds), so
no three-point measure of these energies can place every such burst. Of seven
offset measures tried on noise-free PSS peaks, the best kept its error within
a span of 0.16 sample on average. These two figures are scratch runs of the
model, not kept. The misses stand as listed misses in
``model/make_cases.py`` and ``model/track_vectors.py``, and the strobe target
stays open in ``signoff/pending`` (``strobe_peak``).

A START or ABORT in the cycle in which bin_comb registers a measurement let the
filter take it a cycle later (review T2). The measurement is now dropped, and
acq_ctrl's unit bench fails on the previous RTL with STATUS ``tracked_sample``
at 93 where 0 is due.

Clock crossings
---------------

The FIFOs' pointers and gated storage words have no reset and stepped on a
write enable that the writer's reset clears at once. Each side now publishes a
word and its pointers only from flops that settled a cycle before
(specification, section Clock crossings).

=============================================  ============  ============
check                                          release 1.5   release 1.6
=============================================  ============  ============
``make check-reset-crossing`` findings         20            0
FIFO pair reset bench (``fifo_reset_tb``)      pass          pass
READ report, words a pkt_clk cycle             0.99          0.7774 to 0.7799
command stream, words a pkt_clk cycle          1.00          0.8883 to 0.8929
register bits of the two FIFOs                 576           652
=============================================  ============  ============

The release 1.5 rates are the review's scratch bench at one phase, and the
new ones ``pkt_if_tb`` over 16 phases. Each link_reset has one flop more. A zero-delay simulation cannot show the
race, so the bench passes on both FIFOs. The check's bad input is the FIFO of
release 1.5 (``tests/cases/reset_crossing_bad``).

Layout attempts
---------------

The new netlist has 38,514 cells, 154 more than release 1.5's.

====  ================================  ==========================  ==========  ================================
run   netlist, seed                     global route, last pass     detailed    result
                                        (edges short, tightest)     route
====  ================================  ==========================  ==========  ================================
r99   before T2's mend, seed 1          not kept                    0           routed trim stopped: a router's
                                                                                diode against a conb_1 failed the
                                                                                padding check
r100  commit 5808154, seed 1            1,433, 209% in H2 east      943 left    stopped
r101  seed 2, 6 threads                 3,090, 292% in H2 east      -           stopped
r102  seed 3, 6 threads                 180, 139%                   -           stopped (not at 8 threads)
r103  seed 4                            1,071, 209% in H2 east      -           stopped
r104  seed 5                            149, 143%                   0           trim: u_cap1's clock 0.294 ns
                                                                                behind its flops (bound 0.25)
r105  seed 6                            317, 154% at H2's west end  -           stopped
====  ================================  ==========================  ==========  ================================

After r99 the detailed route stage sets the tie cell's padding before the
router places its antenna diodes, and checks the placement. The hot corner of
r100 to r103 holds three of the five frequency lanes in the 100 um channel
between u_bins3 and u_bins1, beside the branches of the trunk's H2 east end.
The lanes sat in that channel in r99 too, so which draws route is a matter of
the seed, as in ``runs/r18_draws.rst``. Seed 5 is the flow's seed from commit
bf47a71. r104's trim, run again on its routed database with the memory chains
aimed 0.15 ns behind their flops, ended with every memory clock within -0.217
to +0.071 ns and the registers at 3.448 to 3.690 ns, spread 0.242 ns.

Sign-off (r106 to r109)
-----------------------

Run r106, the base on commit bf47a71, failed on slew alone::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 3 pins over; worst
          u_acq_ctrl.u_track_filter.u_filter_gate.u_cell_8/GATE 1.552 ns (at most 1.5),
          u_acq_ctrl.u_track_filter.u_filter_gate.u_cell_7/GATE 1.539 ns (at most 1.5)

The enable of u_track_filter's gate, copied at nine places by the tree, runs
as one 1.6 mm net along the north edge from a buf_6 at its west end to six of
the copies, and the layout's own extraction read 1.29 ns at those pins, inside
its 10% margin. The routed ECO now gives a clock gate enable whose loads reach
more than 1 mm from its driver a buffer for its far half (two nets in r108: 3
of 6 loads and 1 of 3). Run r107, the leaky revision on r106's base, stopped
in the finder of the kept nets: synthesis had folded ``kept_energy[5]`` into an
and3 and an a21o that read the stored bit 5 and the complement of ``halve``
together. The finder now gives such a bit as the pair of nets, and the change
makes the bit with a spare nand2 and an inverter and joins both of each
reader's pins to the kept register. The revision then took 64 spares and its
equivalence with the patched RTL passed, and its sign-off was stopped once
r106 had failed.

Runs r108 and r109, on the sources and flow of commit 0241802, gave SIGNOFF
PASS with 30 checks each (rebuilt, levels, faults and record not applicable).

=============================  ================  ================  ================
figure                         base r108         ECO r109          base of 1.5 (r94)
=============================  ================  ================  ================
setup at ss (func / shift)     +0.223 / +0.562   +0.223 / +0.561   +0.101 / +0.691
hold at ff                     +0.107            +0.107            +0.097
power_mw                       74.41             74.41             74.10
clock trees and gates (mW)     7.94              frozen            8.16
mean arrival at ss (ns)        3.453             frozen            -
mean arrival at tt, ff (ns)    1.897, 1.238      frozen            -
clock transition at tt         127.45 ps         frozen            129.43 ps
cells synthesized / placed     38,605 / 48,460   38,420 / 48,460   38,360 / 47,874
spares                         1,000 in 43       64 used           1,026 in 46
nets routed again              -                 677               1,025
cell area (um2)                572,896           572,896           561,201
=============================  ================  ================  ================

The routed trim's last reading of r108's layout put the registers at 3.448 to
3.690 ns at ss (spread 0.242 ns) and the memory clocks at -0.217 to +0.071 ns
against their capture flops. ``make own-checks`` on r108 and r109
passed every check, and each bad input failed as it must: the floorplan and
final pins, the clock tree at ff (9,651 flops at 1.209 to 1.340 ns, spread
0.130 ns, every SRAM clock pin within its bounds), SRAM inputs at most 0.177 ns
at ss, the reset tree, the spare flops' clocks, scan shift and the four-state
simulation on the final netlists, and the ECO revision's mask comparison, kept
nets and equivalence with the gate copies merged (EQUIVALENT). The base's hand-off views were built and read back
(``make views-only``), with the mean insertion of core_clk at 3.453, 1.897 and
1.238 ns at ss, tt and ff, and the integration notes' insertion table was
generated from them (``make insertion-doc``). The ECO revision's hand-off views,
a clean-checkout ``make signoff`` and ``signoff run --release`` were not run,
so release 1.6 is not named.
