Power recovery: gated memory clocks and register groups (release 1.3)
=====================================================================

Release 1.2's base with spare cells drew 102.74 mW on the workload run (run
r46), 48.74 mW of it the design's own. This record follows the power recovery
of the specification's section Power from the memory step to the signed-off
base and its leaky revision. Every power figure is sign-off's ``power_mw`` of
the workload run at tt_025C_1v80, split by ``checks/power_breakdown.py``.

The memory step (run r53)
-------------------------

The memory clock gates alone (each wrapper's gate on the OR of the registered
selects, without the deselect edge that the review added later, see P4) were
laid out with the flow of release 1.2 at seed 1. That netlist was never
committed on its own; its sources are commit fbac23a's wrappers, top and read-back
select without the register groups. The layout missed the global-route gate
(108 gcell edges short at the end, 146% at the tightest, 585 nets across the
middle column's H2 edge against 548 tracks). For the power figure alone it was
routed with its overflow and four detailed-route passes (``make
measure-route``, never signed off), and sign-off's power check read it:

=================  ============  ==============
part               r46, mW       r53, mW
=================  ============  ==============
SRAM macros        21.76         0.16
clock tree         9.50 (751)    10.41 (935)
clock gates        0.04 (13)     0.06 (23)
flops              14.20         14.28
spares             0.21          -
other              3.03          3.00
design's own       48.74         27.92
``power_mw``       102.74        81.92
=================  ============  ==============

The memories gave 21.6 mW, and the tree grew by 0.9 mW with 184 more buffers
that balance the gated macro clocks. The register step then had to give at
least 3.92 mW for the goal.

A first gated netlist and its outline (runs r54 to r56)
-------------------------------------------------------

The memory and register gating before the review's fixes (P2, P4) was laid out
with seeds 1, 2 and 3. Every run missed the global-route gate:

=====  ====  ============  ==============  =========  ==================================
run    seed  edges short   tightest        wire (m)   router's count where it stopped
=====  ====  ============  ==============  =========  ==================================
r54    1     3,850         157% H2 west    2.68       617 on 601, H2 middle column
r55    2     343           166% V2 at H2   2.64       842 on 815, east column
r56    3     303           167% V2 at H2   2.65       593 on 586, H2 middle column
=====  ====  ============  ==============  =========  ==================================

The cause was in the floorplan, not the draw. The floorplan sized the die from
the netlist's scanned area at 46%, and the gated netlist is 3% smaller (plain
flops in place of enable flops), so the die came out at 2,412.24 by 1,517.76 um
instead of the released 2,416.38 by 1,520.48 um. The macro grid moved west by
2 to 4 um and the north strip above the top row lost its cells: r46 placed
1,508 cells there, r54 to r56 placed 42 to 65, and the logic they would have
held crowded H2. The floorplan now keeps the released core whatever the
netlist's area (commit 914c4fd).

Layouts of the gated netlist on the released outline (runs r57 to r62)
-----------------------------------------------------------------------

Each run is ``make final gds THREADS=8`` at seed 1 and ``signoff run
signoff/isonzo.toml`` on its copy of the tree. All but r59 and r60 passed the
global-route gate; the tightest area of each is the router's share at the end
of its first pass.

=====  ========  ===============================  =============  ==========================================
run    commit    change                           global route   sign-off
=====  ========  ===============================  =============  ==========================================
r57    914c4fd   released outline                 routed, 135%   FAIL: rtl (the report FIFO's storage read
                                                                 as a memory, see below), record
r58    32849e4   FIFO storage packed              routed, 137%   FAIL: clock transition 157.62 ps at tt on
                                                                 u_bins4.rdata0[9] (20 pins over 150 ps),
                                                                 record
r59    -         tree aimed at 0.20 ns at the     3 edges short  -
                 sinks (``-max_sink_slew``)       138%
r60    -         far sinks moved to other leaves  stopped        -
                 (95 moved)
r61    86897f6   far sinks buffered at their      routed, 137%   FAIL: clock transition 152.78 ps on
                 leaf buffer in the routed ECO                   u_bins4.rdata0[9]; fe_freq_word[6]'s port
                                                                 buffer at 205.5 fF (limit 198.7) and 1.588
                                                                 ns at ss; record
=====  ========  ===============================  =============  ==========================================

r57 was the first layout with the released outline: 1 gcell edge short after
the first pass, 135% at the tightest, against r19's 139%. Its sign-off passed
every check but two: the power was 73.50 mW, setup +0.023 ns at ss, hold
+0.149 ns at ff. The rtl check stopped because the report FIFO's storage, with a
gate a word, had a write port on each word's gated clock, and the RTL reader of
sign-off kept it as a memory cell of no library. Declared as a packed array the
words are registers in every reader (commit 32849e4), which is a new netlist
and a new placement.

r58 routed with 137% at the tightest and passed every check but the clock
transition at tt: the tree builder left single registers 360 to 590 um from
their leaf buffers (``u_bins4.rdata0[9]`` on a leaf of four sinks, the two
``bin_root`` flops behind the sample gate), and each long wire took every pin
of its leaf over 150 ps. Aiming the whole tree at a lower sink slew (r59) added
buffers and left 3 gcell edges short; moving every far sink to the nearest leaf
of its gate (r60) moved 95 sinks and missed the gate too. Both changes were
taken back. r61 keeps r58's placement, tree and global route, and its routed ECO
gives the far registers of a leaf a buffer of their own; it placed that buffer
at the leaf buffer, where the far pin still saw 152.78 ps. Its routed ECO also
took fe_freq_word[6]'s port net over its buffer's load limit.

r62 put that buffer halfway to the far registers and gave a port buffer over its
load limit the next size in the routed ECO (commit 47ff8ab): its sign-off
passed every check but the record of release 1.2's figures. The project's
clock tree check then found u_fft's port 1 clock 0.266 ns ahead of its capture
flops, over its 0.25 ns limit; r63 puts a clkbuf_4 in front of a gated memory
clock that leads its capture flops by over 0.125 ns (commit f5ee9e1), which
took it to -0.065 ns.

The base of release 1.3 (run r63)
---------------------------------

r63 is ``make final gds THREADS=8`` of commit f5ee9e1 (the tree of r58, whose
placement and global route every later run repeated) and ``signoff run
signoff/isonzo.toml --record``: SIGNOFF PASS, 31 passed. Its own checks on the
final layout:

==================================  ====================================================
check                               result
==================================  ====================================================
clock tree at the SRAM pins         every live clock pin within 0.25 ns of its launch
                                    and capture flops; the widest +0.203 ns (u_bins1
                                    port 0 against its capture flops), u_fft port 1
                                    -0.065 ns
SRAM input transition               0 pin groups over 0.20 ns
reset tree                          core: 1,478 sinks, depth 8 from the synchronizer,
                                    2.830 to 3.899 ns at ss; recovery +4.573 ns, removal
                                    +0.392 ns at ff
spare flops' clocks                 52 spare flops on ungated core_clk leaves, each
                                    within 0.30 ns of its chain neighbours
gate enables (``make gate-paths``)  49 gates; worst enable setup +4.391 ns at ss, worst
                                    enable hold +0.187 ns at ff
memory read paths                   setup +3.345 to +3.778 ns at ss; input hold +0.215
                                    ns or more at ff
==================================  ====================================================

Power
-----

Sign-off's power of r63 on the workload run is 73.31 mW, 19.31 mW of it the
design's own (``checks/power_breakdown.py`` on the run's instance table):

=================  ==============  ==============  ==============
part               r46, mW         r53, mW         r63, mW
=================  ==============  ==============  ==============
SRAM macros        21.76           0.16            0.18
clock tree         9.50 (751)      10.41 (935)     7.12 (893)
clock gates        0.04 (13)       0.06 (23)       0.12 (49)
flops              14.20           14.28           8.53
spares             0.21            -               0.21
other              3.03            3.00            3.15
design's own       48.74           27.92           19.31
``power_mw``       102.74          81.92           73.31
=================  ==============  ==============  ==============

By unit (flops, gates and macros), r46 to r63 in mW: u_pkt_if 3.12 to 1.31,
u_bin_comb 2.68 to 0.61, u_acq_ctrl 2.24 to 0.45, each bin memory 2.45 to
0.16, u_comb and the capture memories 2.45 to 0.16, u_fft 3.48 to 0.29;
u_pss_corr (2.71 to 2.73), u_freq_comb (1.23), u_ssb_capture (0.64) and
u_fe_decim (0.24 to 0.25) are unchanged.

The register step took the flops' part from 14.28 to 8.53 mW and, with their
gated leaves idle, the tree's from 10.41 to 7.12 mW: 8.6 mW in all against the
3.92 mW that the goal needed after the memory step (the review's 3.5 mW floor).
Each group, its registers, the load rate (the share of the run in which its
gate's enable is high, from sign-off's activity) and its flops' and gates'
power before (r46) and after (r63):

===============  =====  =====  ===========  ==========  =========
group            flops  gates  load rate    r46 mW      r63 mW
===============  =====  =====  ===========  ==========  =========
report_fifo      256    8      0.0032%      1.051       0.018
decoder_words    71     1      0.0055%      0.288       0.002
decoder_execute  64     1      0.0032%      0.245       0.002
encoder_header   40     1      0.0032%      0.157       0.002
encoder_read     33     1      0.0146%      0.135       0.006
bin_sample       34     1      0.9341%      0.140       0.005
bin_closing      30     1      0.2335%      0.123       0.003
bin_fresh        21     1      0.2335%      0.080       0.003
bin_hold         173    1      0.0420%      0.711       0.003
bin_shift        32     1      0.0350%      0.131       0.002
bin_request      41     1      0.0525%      0.167       0.002
bin_best         32     1      0.0175%      0.131       0.002
bin_threshold    38     1      0.0047%      0.149       0.002
bin_feed         96     1      0.9353%      0.397       0.007
bin_measured     17     1      0.0012%      0.067       0.002
acq_start        82     1      0.0003%      0.315       0.002
acq_count        29     1      2.3371%      0.114       0.005
acq_delivery     34     1      2.3809%      0.134       0.006
acq_filter       287    1      0.0175%      1.148       0.003
all              1,410  26                  5.684       0.079
===============  =====  =====  ===========  ==========  =========

The memory gates' enables are high in 0.18% of the cycles for each bin memory
(the 0.085% of selects and their deselect edges), 0.093% for u_comb and 0.012%
for u_cap0, u_cap1 and both ports of u_fft (reset and its deselect edge only).
The groups are named by instance pattern in ``runs/data/power_groups.txt``.

Spare cells and the leaky revision on the new base (runs r64 to r66)
--------------------------------------------------------------------

``make spare-reach`` ran the spare stage up to its connections on each routed
base before its route. On r65's base it put 49 spare flops on ungated
core_clk leaves: the group beside the leaky change holds 15 sedfxtp (one short
of twice the change's 8) and 10 sdfrtp (twice its 5), and 37 channel flops
found no ungated leaf within 80 um. Every cluster's scan link but one lies on
the spares' own leaf; the last flop of one cluster links to a flop on another
leaf, since its leaf had no free scan flop. The least hold margin, +0.142 ns
at ff in both modes, is still a spare link: from ``spare_gb4_sedfxtp_2_0`` to
``spare_gb4_sedfxtp_2_1``, two flops of one cluster on different leaves (the
second arrives 0.143 ns later at ff), where the first flop's leaf had no room
left under the transition rule. The base's own least is +0.149 ns (a shift
stage of the correlator window), so the spares take 7 ps of it (release 1.2:
+0.078 ns against +0.151 ns).

The leaky patch was rebased on the gated RTL (its leak fields stay enable flops
on the free clock, commit 5f1d91d), and the mapping of ``eco/leak_metal.tcl``
follows the gated groups: the working configuration loads on its gate's
enable, and the payload and configuration fields keep their loads inside their
groups (commit 9b95109). On r57's base the mapping first left the leak path at
-0.436 ns at ss; the kept bits of weak drivers now take a spare buffer and the
top kept bit the nearest flop first. On r63's base the revision (r64) failed
sign-off's clock transition: the leaky change's new wires beside a spare leaf
took its pins from 148.6 to 151.2 ps at tt, its own wire unchanged, so the spare
stage now keeps 3% of the base's worst leaf transition free (commit 1124ac5).

The revision of release 1.3 is ``make eco`` on r65's base and ``signoff run
-D variant=eco --record`` (run r66): 63 spares of 1,007, all of the group, the
farthest 91.0 um from the point it serves (8 sedfxtp, 5 sdfrtp, 5 mux2, 10
nand2, 8 nor2, 8 inv, 5 buf, 5 a21oi, 3 xor2, 6 xnor2). On the layout's own
extraction the leak path has +0.743 ns of setup at ss and +0.557 ns of hold at
ff (release 1.2: +1.677 and +0.544 ns); the configuration to the leak +5.553
and +0.333 ns; the reset of the new registers +8.029 ns of recovery and +0.685
ns of removal. The revision's own checks (``make eco-checks``) and sign-off's
figures are in the README.

Holding li1 in the frozen check
-------------------------------

The revision's frozen check was run once more with li1 among its layers (a
scratch copy of the configuration, ``--only frozen``). It names each li1
change by net, as the li1 landing of a new mcon via (269 changes on r57's
revision). With the 284 nets that ``eco/new_via_nets.py`` lists for r62's
revision (nets with an mcon via in the revision's DEF where the base's has none)
as the check's exceptions, one change was left, a landing that the tie net
``spare_gb0_hi`` lost where a spare input left it, and 5 listed nets matched no
change, which the check also fails. A list that the layout gives therefore does
not match what the check counts, and the release keeps li1 under the project's
mask comparison (``make check-mask-layers``).

Before and after
----------------

======================================  ======================================  ======================================
figure                                  release 1.2 base (r46)                  release 1.3 base (r65)
======================================  ======================================  ======================================
power on the workload run               102.74 mW                               73.30 mW
by part: macros, tree, gates, flops     21.76, 9.50, 0.04, 14.20 mW             0.18, 7.12, 0.12, 8.53 mW
by part: spares, other                  0.21, 3.03 mW                           0.20, 3.15 mW
by unit: pkt_if, bin_comb, acq_ctrl     3.12, 2.68, 2.24 mW                     1.31, 0.61, 0.45 mW
by unit: a bin memory, u_fft            2.45, 3.48 mW                           0.16, 0.29 mW
clock gates, clock sinks                13, 9,881 registers                     49, 9,900 registers
cells                                   38,582 synthesized, 47,403 placed       38,360 synthesized, 47,816 placed
utilization (specification)             566,349 um2, 50.4%                      561,904 um2, 50.0%
setup / hold, func ss                   0.318 / 0.485 ns                        see the README's table
SRAM clock pins at ss (layout)          4.113 to 4.315 ns, worst -0.208 ns      4.539 to 4.719 ns, worst +0.203 ns
                                        from their flops                        from their flops
static drop                             0.044% (0.787 mV)                       0.030% (0.539 mV)
DRC, router, antennas                   0, 0, 0                                 0, 0, 0
spares by type                          988: 29 sedfxtp, 23 sdfrtp, 74 mux2,    1,007: 26 sedfxtp, 23 sdfrtp, 76 mux2,
                                        130 nand2, 94 nor2, 124 inv, 44 xor2,   133 nand2, 96 nor2, 127 inv, 45 xor2,
                                        50 xnor2, 50 a21oi, 44 o21ai, 82 buf,   51 xnor2, 51 a21oi, 45 o21ai, 84 buf,
                                        44 delay, 156 diode, 44 tie             45 delay, 160 diode, 45 tie
======================================  ======================================  ======================================

The setup and hold figures of every mode and corner of both revisions stand in
the README, from runs r65 and r66.

Release 1.3 (runs r67 to r69)
-----------------------------

The release commit is 044a5a0, tagged ``v1.3``. On it:

- ``signoff run --release`` of the base (run r68) and of the ECO revision (run
  r69), in a clean clone with an empty HOME beside the project's lock: SIGNOFF
  PASS, 31 passed each. Every one of the 95 figures of each report equals those
  of runs r65 and r66, and of the README, but the RTL simulation's wall time.
  The clone's build came from the build of runs r65 and r66, and ``make final
  gds eco eco-synth`` in the clone found every stage up to date, its inputs
  being the release commit's by content.
- ``make signoff`` from a clean checkout (run r67), which rebuilt both
  revisions from synthesis: exit 1: both sign-off runs PASS (the figures of r65 and r66), every own
  check passed and the base's hand-off views were built and read back, and the
  ECO revision's hand-off stopped on its own check of the pin order document,
  since the gated netlist's pins moved from release 1.2's places along their
  edges (the south span ends at 1,543.99 um, not 1,558.71 um). The document was written again from both final layouts
  (``make pin-order-doc``, 133 pins equal in both revisions) after the release
  commit, so the hand-off that the release commit builds fails that check;
  with the new document, ``make handoff-eco`` in the same clone ended with exit
  0 (commit 733063a). Its final DEF of the base has the
  sha256 of r65's, 2ba724f8241c8a7dcc2528888658157038f4447e45e3442f4904a9bd0781af42,
  and its ``14_fill.def`` fc2a870a304b8fb2d1580541ef23bbc0c634c8ab5985e2b7a00bad0fcff169dd.
- CI (``.ci/run``) on a clean clone with an empty HOME: 6 passed, 0 failed, in
  11 minutes.

``runs/signoff.csv`` holds the figures of ``signoff run --record`` of runs r65
and r66, since the command refuses ``--record`` in a ``--release`` run.
