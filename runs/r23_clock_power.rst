Clock power and routed balance (release 1.5)
============================================

Release 1.4's designed tree signed off in both revisions but missed two
targets: the core_clk registers spread over 0.517 ns at ss against 0.30 ns,
and the clock trees and gates drew 11.79 mW on the workload against 7.24 mW
(run r82). This record follows the specification's section Clock power and
routed balance from a probe of the leaves to the routed candidate. Arrivals are
the project's clock tree check (``make check-clock-tree``, ``make
check-clock-tree-ff``) on the final layout at ss with the 5% derate, unless
named otherwise. Power is sign-off's power run on the locked workload, split
by level from its instance table on the breakdown's basis (every clock buffer
of both clocks and every clock gate). Every run is ``make final`` at 8 threads
on release 1.4's placement (stages 1 to 8 rebuild the same placement), on
copies of the working tree whose flow is committed as the candidate's.

Release 1.4 rebuilt (run r87)
-----------------------------

``make final`` of commit 170e956 on this host gave the final DEF
11ba842b..., equal to run r82's, and its sign-off passed with 31 checks and
r82's figures (power_mw 77.826, setup +0.253 ns, hold +0.113 ns). Its activity
gave the gate duties of ``flow/clock_duties.tsv`` (``checks/power_breakdown.py
--duties``). The lane gate of u_pss_corr is open in 76% of the cycles, the
frequency lanes in 12%, the decimator's gates in 5 to 10%, the window in 2.4%,
and the capture engines never.

The leaf probe (run r88)
------------------------

``make clock-probe`` builds release 1.5's tree on r82's placement and stops
once it is balanced. ``make clock-power`` estimates its power at tt on the
duties with a global route's parasitics. On r82's own tree stage the estimate
gave 11.72 mW against sign-off's 11.79 mW, each level within 0.1 mW.

=========================================  ======  =========  =========  ========  ===============  ========
leaves (estimate at tt on the duties)      leaves  internal   switching  branches  worst register   trees and
                                                   (mW)       (mW)       (mW)      pin at tt        gates (mW)
=========================================  ======  =========  =========  ========  ===============  ========
clkbuf_16 on 20 within 100 um (1.4's)      802     2.41       2.00       1.08      137.9 ps         9.09
by load: 198 clkbuf_4, 137 clkbuf_8,       802     1.59       2.01       0.93      137.9 ps         8.13
467 clkbuf_16
clkbuf_8 on 12 within 70 um                1,173   1.82       1.92       1.20      137.6 ps         8.56
=========================================  ======  =========  =========  ========  ===============  ========

The leaves sized by load save 0.96 mW with their branches. The small leaves on
smaller clusters see 0.206 ns at ss, over the small leaves' 0.13 ns, and save
less. The budget needed 1.54 mW from the leaves, so the probe showed before
any routing that the 7.24 mW target would be missed by about 0.9 mW
(specification, section Clock power and routed balance).

Attempts
--------

====  ============================================  =========  ======================  =========  ==========  ==========  ========
run   change                                        GR last    registers at ss         mean       SRAM        trees and   power_mw
                                                    pass       (ns), spread            insertion  pins        gates (mW)
                                                                                       at ss
====  ============================================  =========  ======================  =========  ==========  ==========  ========
r89   gates at the head, leaves clkbuf_8 or         9, 139%    3.579 to 3.880, 0.301   3.594      within      9.37        75.42
      clkbuf_16 by load, 6 items a tap, delay
      cells from the taps in 2 rounds
r90   leaves clkbuf_4, 8 or 16, 8 items a tap (26   16, 140%   3.566 to 3.891, 0.325   -          -           -           -
      taps), shortest chain into a 0.18 ns window              (trim)
r91   the trim's speed-up of late leaves, target    as r90     3.448 to 3.751, 0.303   3.489      u_bins2     8.87        75.04
      3.72 ns                                                                                     0.138
                                                                                                  ahead
r92   window 0.16 ns, memory lag 0.22 ns, 3 rounds  as r90     3.448 to 3.738, 0.290   -          -           -           -
                                                               (trim)
r93   sizes down before any delay cell, delay       as r90     3.522 to 3.752, 0.230   -          -           -           -
      cells where they draw least on the duties,               (trim)
      other cells locked
r94   small leaves stepped up after the balance     10, 138%   3.517 to 3.775, 0.258   3.494      within      8.16        74.10
====  ============================================  =========  ======================  =========  ==========  ==========  ========

The global route's column gives the last pass's gcell edges short and its
peak, against r82's 17 edges and 141%; r91 to r93 kept r90's tree stage. The
mean insertion is sign-off's mean core_clk arrival at ss without the
derate, against release 1.4's 3.402 ns. "(trim)" marks a figure from the
trim's own reading, for runs that were not carried to sign-off.

r89 built the section's first tree. Its trim lifted every early cell to the
arrival that 99.5% of the registers reached (3.81 ns), so the mean insertion
came out at 3.594 ns at ss, 0.192 ns over 1.4's, and the 315 delay cells drew
0.86 mW. Its sign-off failed the electrical check on fe_freq_word[0]'s port
buffer (200.5 fF against 198.7, 1.534 ns against 1.5), which the routed ECO's
own extraction had kept under its limit, and the record check on power_mw. The
routed ECO now takes a port buffer within its load margin of its limit as over
it. r90 sized the leaves from clkbuf_4 up and gave each tap up to 8 items. r91
capped the target at 3.72 ns, which brought the mean insertion into its window
(3.489 ns), and made late leaves earlier by sizes. Its sign-off failed only the
record check, but its final layout had u_bins2 leading its capture flops by
0.138 ns, and the spread with the spare flops was 0.303 ns. The section's
review read r88 and r91 (design review, Q1 to Q10). r92 narrowed the window
and gave the trim a third round. r93 added the step of sizes, which gives the
fine steps that the 0.28 ns delay cells lack, placed delay cells below a gate
where that draws less, and locked every other cell while the trim places.
Its routed ECO ended its three rounds with one data net of the report FIFO at
1.51 ns against 1.5, so it was not signed off. r94 steps up a small leaf that
the branches' sizing had brought over its limit, and is the candidate.

The candidate (runs r94, r95)
-----------------------------

The trim of r94 took the registers from 2.670 to 3.787 ns (spread 1.117 ns) on
the routed extraction to 3.520 to 3.738 ns (0.218 ns) in three rounds. It
added 398 delay cells (347 clkbuf_2, 51 clkdlybuf4s15_2), resized 481 cells
(407 leaves, 41 branches, 20 middle buffers, 13 gates) and routed 1,100 clock
nets again. The routed ECO ended after two rounds with no slew, load or fanout
violation. The tree's cells (1,512 ctree cells, 151 gates, pkt_clk's 38
buffers) are the same from the trim to the final layout, so the routed ECO added
no clock buffer.

================================  =======================  =======================  =======================
figure                            r65 (1.3)                r82 (1.4)                r94 (candidate)
================================  =======================  =======================  =======================
registers at ss, min to max       4.420 to 5.016 ns        3.335 to 3.852 ns        3.517 to 3.775 ns
mean, spread at ss                4.536, 0.596 ns          3.528, 0.517 ns          3.643, 0.258 ns
registers at ff, min to max       1.583 to 1.814 ns        1.194 to 1.377 ns        1.233 to 1.364 ns
mean, spread at ff                1.641, 0.231 ns          1.272, 0.183 ns          1.302, 0.131 ns
core_clk cells                    855 buffers, 49 gates    1,866 buffers, 280       1,512 buffers: trunk 10,
                                                           gates                    pads 3, taps 26, middle
                                                                                    22, branches 241, leaves
                                                                                    802, tree delay 10, trim
                                                                                    398; 151 gates
clock wire, both clocks           174.5 mm                 173.3 mm (r80)           178.5 mm
leaves                            -                        833 clkbuf_16            199 clkbuf_16, 294
                                                                                    clkbuf_8, 309 clkbuf_4
tree power on the workload        7.12 mW                  10.89 mW                 7.71 mW: trunk 0.78, pads
(breakdown's tree part)                                                             0.09, taps 1.43, middle
                                                                                    0.29, branches 0.90,
                                                                                    leaves 3.30, delay 0.03,
                                                                                    trim 0.39, pkt_clk 0.50
clock gates and their power       49, 0.12 mW              280, 0.90 mW             151, 0.45 mW
trees and gates                   7.24 mW                  11.79 mW                 8.16 mW (target 7.24:
                                                                                    missed)
trim                              -                        -                        398 delay cells, 481
                                                                                    resized, 1,100 nets
hold buffers inserted             1,471 (49, 492, 930)     958 (98, 33, 827)        849 (291, 63, 495)
memory clock pins against         -0.081 to +0.203 ns      -0.012 to +0.164 ns      -0.066 to +0.096 ns
their capture flops
global route, each pass: edges    0                        14, 16, 17 (137 to       12, 15, 10 (136 to
short                                                      141%)                    138%)
power_mw, design's own            73.30, 19.30 mW          77.83, 23.83 mW          74.10, 20.10 mW
spare cells, spare flops          1,007, 49                1,034, 54                1,026, 46 on 100
                                                                                    ungated leaves
================================  =======================  =======================  =======================

Sign-off's mean core_clk arrival, without the derate, is 3.494 ns at ss,
1.923 ns at tt and 1.259 ns at ff, against release 1.4's 3.402, 1.881 and
1.236 ns: within 0.15 ns at every corner. Its clock transition at tt is
129.43 ps against 150. The gate enables on the final layout (``make
gate-paths``) have 4.142 ns of setup at ss and 0.068 ns of hold at ff; the
least is a gate with a delay cell in front (review Q8).

Worst slack of sign-off in ns, setup / hold:

================  ===============  ===============  ===============
mode, corner      r82 (1.4)        r94 (base)       r95 (ECO)
================  ===============  ===============  ===============
func, ss          0.253 / 0.499    0.101 / 0.561    0.101 / 0.575
func, tt          2.067 / 0.212    2.085 / 0.214    2.083 / 0.225
func, ff          2.715 / 0.113    2.718 / 0.097    2.717 / 0.111
shift, ss         0.481 / 0.499    0.691 / 0.561    0.687 / 0.575
shift, tt         4.692 / 0.212    4.819 / 0.214    4.817 / 0.225
shift, ff         6.582 / 0.113    6.655 / 0.097    6.654 / 0.111
================  ===============  ===============  ===============

The worst setup path of r94 at ss runs from lane 4's scaled_q[4] to its
cross_q[13] in u_freq_comb (+0.101 ns), and fe_freq_word[8] leaves +0.537 ns
at its output. In shift the worst is the recovery of
u_track_filter.divide_count[2] from core_rst_n (+0.691 ns). The least hold
margin is again the scan link between the spare flops of cluster gb1 (+0.097
ns at ff). Setup fell from 1.4's +0.253 ns, because the trim moves single
leaves after routing and the routed ECO repairs the paths that it shortened
with a margin of 0.05 ns.

Run r94's sign-off was a recording run (``signoff run --record``): SIGNOFF
PASS with 30 checks, the record check not applicable. Its final DEF has sha256
9522a7af..., and the revision's 08815048.... Both logs' check lines, figures and
verdicts are in ``runs/data/r94_r95_signoff.txt``.

The leaky revision (run r95)
----------------------------

``make eco`` on r94's base used 63 of its 1,026 spares (8 sedfxtp, 5 sdfrtp,
5 mux2, 10 nand2, 8 nor2, 8 inv, 5 buf, 5 a21oi, 3 xor2, 6 xnor2), the
farthest 117.1 um from the point it serves (1.4: 187.2 um), and touched 108
nets. Two steps of the change read the base's netlist and had to follow the
new base's repair: the configuration's hold multiplexers are now driven
through a repair buffer for one bit, and the busy gate of the bin update was
remapped into two-input gates. The change now traces a load through buffers,
and takes as the busy gate the one load of update_stage[3] that also reads an
earlier stage; the equivalence below holds that choice. On the layout's own
extraction the leak path has +0.723 ns of setup at ss and +0.717 ns of hold at
ff, the configuration to the leak +6.021 and +0.255 ns, the reset of the new
registers +7.577 ns of recovery and +0.704 ns of removal.

Sign-off of the revision (run r95, a recording run): SIGNOFF PASS with 30
checks, power_mw 74.10 mW. The frozen check gives 0 cells added, 0 removed, 0
resized, 0 moved and 1,025 nets rerouted, with the clock tree, ports, pins,
outline, placement, base layers, via4 and met5 unchanged. Every check of
``make eco-checks`` passed with its bad inputs: the mask comparison, the kept
nets, the leak run, the equivalence (102 gate copies merged into 27
originals, 49 gates left alone, then EQUIVALENT, exit 0), the merge's refusals
of a copy on another gate and on another clock, the scan shift of the 8
chains and the four-state check.

Own checks on r94: the final pins against the table, the SRAM pins (0.172 ns
worst input at ss), the reset tree, the spare clocks with both bad inputs, the
clock tree check with its three bad inputs, the scan shift and four-state
check on the final netlist, ``make spare-reach`` (100 ungated leaves, the
worst estimated leaf transition 0.207 ns) and ``make gate-paths`` passed. The
base's hand-off views were built and read back, and the integration notes'
insertion table was generated again from them. The revision's hand-off, the
floorplan check and the timing checks' bad inputs run in ``make signoff``.

Release 1.5 (runs r96 to r98)
-----------------------------

Run r96 was ``make signoff`` on a fresh clone of commit 5290b18, with an empty
HOME and the build folder inside the clone, beside the release runs below on
the same host. It ended with exit 0 after 68 minutes. The base's final DEF
(sha256 9522a7af...) and the ECO revision's (08815048...) equal runs r94's and
r95's, both sign-offs passed with 31 checks, and the own checks and both
hand-off builds passed, the integration notes' insertion table equal to the
hand-off's among them. ``signoff run --release`` passed on r94's and r95's
layouts with the commit's configuration and record: runs r97 (base) and r98
(ECO revision), SIGNOFF PASS with 31 checks each. CI on a clean clone of
commit 5290b18 with an empty HOME (``.ci/run``): 8 passed, 0 failed, in 8
minutes 37 seconds.

The clock wire is the sum of the routed wire of every net of clock type on the
final database, pkt_clk's included (``make clock-power``).
