Runs
====

One row a run that decided something. WNS and TNS are setup at ss_100C_1v60
with 5% OCV and 0.36 ns uncertainty, in ns; hold is the worst hold slack in ns;
overflow is the global router's total; area is the standard-cell area in um2
(macros excluded). A dash means the stage did not measure it.

=====  ========  ======================  ==============  ======  ======  =====  =========  ===  =======  ===========================
run    commit    stage reached           cells           WNS     TNS     hold   overflow   DRC  area     record
=====  ========  ======================  ==============  ======  ======  =====  =========  ===  =======  ===========================
r01    04ecace   synthesis, F = 7        41,182          -       -       -      -          -    459,960  ``r01_lane_count.rst``
r02    4c607ab   synthesis, F = 5        38,591          -       -       -      -          -    435,540  ``r01_lane_count.rst``
r03    04ecace   placement, F = 7        41,182          +0.79   0.0     0.27   1,200      -    -        ``r02_first_placement.rst``
r04    04ecace   trial global route      41,182          -0.10   -0.10   -      474        -    -        ``r02_first_placement.rst``
r05    1304cec   placement, F = 5        38,591          +0.23   0.0     0.27   -          -    -        ``r03_five_lanes_placed.rst``
r06    -         full sign-off, run 1    45,800 placed   +0.216  0.0     0.052  0          5    556,680  ``r05_first_signoff.rst``
r07    25efbb8   full sign-off, run 3    47,000 placed   +0.323  0.0     0.148  0          0    562,728  ``r05_first_signoff.rst``
r08    7b4b952   ECO, leaky combining    47,054 placed   +0.521  0.0     0.157  0          0    -        ``r06_eco_leak.rst``
r09    25efbb8   sign-off PASS, base     47,000 placed   +0.323  0.0     0.148  0          0    562,728  ``r07_base_signoff.rst``
r10    7b4b952   sign-off PASS, ECO      47,054 placed   +0.322  0.0     0.148  0          0    563,580  ``r08_eco_signoff.rst``
r11    a03ba92   bench sign-off only     -               -       -       -      -          -    -        ``r09_bench_time.rst``
r12    8bf06f1   global route, buses     -               -       -       -      58 short   -    -        ``r10_pin_order.rst``
r13    a03ba92   sign-off PASS, base     47,000 placed   +0.323  0.0     0.148  0          0    562,728  ``r11_clean_signoff.rst``
r14    a03ba92   sign-off PASS, ECO      47,054 placed   +0.322  0.0     0.148  0          0    563,580  ``r11_clean_signoff.rst``
r15    864b83f   mutant proofs           -               -       -       -      -          -    -        ``r12_mutants.rst``
r16    -         global route, buses A   38,582          -       -       -      22 short   -    -        ``r13_bus_order.rst``
r17    -         global route, buses B   38,582          -       -       -      198 short  -    -        ``r13_bus_order.rst``
r18    -         global route, buses C   38,582          -       -       -      226 short  -    -        ``r13_bus_order.rst``
r19    367472c   sign-off PASS, base     46,413 placed   +0.319  0.0     0.151  0          0    558,049  ``r14_closure.rst``
r20    367472c   sign-off PASS, ECO      46,468 placed   +0.319  0.0     0.151  0          0    558,901  ``r14_closure.rst``
r21    6dbaea2   make signoff, clean     46,413 placed   +0.319  0.0     0.151  0          0    558,049  ``r15_release.rst``
r22    6dbaea2   --release PASS, base    46,413 placed   +0.319  0.0     0.151  0          0    558,049  ``r15_release.rst``
r23    6dbaea2   --release PASS, ECO     46,468 placed   +0.319  0.0     0.151  0          0    558,901  ``r15_release.rst``
r24    -         global route, fences A  38,582          -       -       -      51,664     -    -        ``r16_region_plan.rst``
r25    -         global route, fences B  38,582          -       -       -      1,276      -    -        ``r16_region_plan.rst``
r26    -         global route, buses D   38,582          +0.113  0.0     -      2 short    -    -        ``r16_region_plan.rst``
r27    d14f409   make signoff, clean     46,413 placed   +0.319  0.0     0.151  0          0    558,049  ``r17_release.rst``
r28    d14f409   --release PASS, base    46,413 placed   +0.319  0.0     0.151  0          0    558,049  ``r17_release.rst``
r29    d14f409   --release PASS, ECO     46,468 placed   +0.319  0.0     0.151  0          0    558,901  ``r17_release.rst``
r30    -         global route, seeds     38,582          -       -       -      2          -    -        ``r18_draws.rst``
r31    -         global route, fences C  38,582          -       -       -      411        -    -        ``r18_draws.rst``
r32    -         global route, fences D  38,582          -       -       -      312        -    -        ``r18_draws.rst``
r33    -         global route, guides    38,582          -       -       -      2          -    -        ``r18_draws.rst``
r34    -         global route, outline   38,582          +0.483  0.0     -      0 short    -    -        ``r18_draws.rst``
r35    -         global route, anchors   38,582          -2.844  -       -      0 short    -    -        ``r18_draws.rst``
r36    1b0aa0f   final DEF, rebuilt      46,413 placed   -       -       -      -          -    -        ``r18_draws.rst``
r37    -         sign-off FAIL, 1.52     45,521 placed   +0.558  0.0     0.155  0          0    562,460  ``r18_draws.rst``
r38    -         sign-off FAIL, 1.52     45,343 placed   -3.230  -51.62  0.097  0          0    553,790  ``r18_draws.rst``
r39    19fa419   global route, columns   38,582          +0.367  0.0     -      3,822      -    -        ``r19_turned_columns.rst``
r40    19fa419   global route, clusters  38,582          +0.415  0.0     -      5,597      -    -        ``r19_turned_columns.rst``
r41    19fa419   global route, strip     38,582          +0.768  0.0     -      2,830      -    -        ``r19_turned_columns.rst``
r42    33ffee9   global route, regions   38,582          +0.366  0.0     -      16,433     -    -        ``r19_turned_columns.rst``
r43    862389c   final DEF, rebuilt      46,413 placed   -       -       -      -          -    -        ``r20_spares.rst``
r44    -         sign-off FAIL, spares   47,415 placed   -       -       -      -          1    -        ``r20_spares.rst``
r45    -         sign-off FAIL, spares   47,406 placed   -       -       -      -          1    -        ``r20_spares.rst``
r46    73c5bd4   sign-off PASS, spares   47,403 placed   +0.318  0.0     0.078  0          0    566,349  ``r20_spares.rst``
r47    73c5bd4   sign-off PASS, metal    47,403 placed   +0.318  0.0     0.078  0          0    566,349  ``r20_spares.rst``
r48    724d334   sign-off PASS, record   47,403 placed   +0.318  0.0     0.078  0          0    566,349  ``r20_spares.rst``
r49    724d334   sign-off PASS, record   47,403 placed   +0.318  0.0     0.078  0          0    566,349  ``r20_spares.rst``
r50    baa1786   make signoff            47,403 placed   +0.318  0.0     0.078  0          0    566,349  ``r20_spares.rst``
r51    baa1786   release PASS, base      47,403 placed   +0.318  0.0     0.078  0          0    566,349  ``r20_spares.rst``
r52    baa1786   release PASS, ECO       47,403 placed   +0.318  0.0     0.078  0          0    566,349  ``r20_spares.rst``
r53    -         memory gates, measured  38,510          -       -       -      108 short  -    -        ``r21_power.rst``
r54    -         global route, seed 1    38,381          -       -       -      3,850      -    -        ``r21_power.rst``
r55    -         global route, seed 2    38,381          -       -       -      343        -    -        ``r21_power.rst``
r56    -         global route, seed 3    38,381          -       -       -      303        -    -        ``r21_power.rst``
r57    914c4fd   sign-off FAIL, rtl      47,882 placed   +0.023  0.0     0.149  0          0    564,644  ``r21_power.rst``
r58    32849e4   sign-off FAIL, clocks   47,766 placed   +0.192  0.0     0.150  0          0    561,642  ``r21_power.rst``
r59    -         global route, tree      38,360          -       -       -      3 short    -    -        ``r21_power.rst``
r60    -         global route, sinks     38,360          -       -       -      stopped    -    -        ``r21_power.rst``
r61    86897f6   sign-off FAIL, clocks   47,833 placed   +0.191  0.0     0.150  0          0    562,033  ``r21_power.rst``
r62    47ff8ab   sign-off FAIL, record   47,820 placed   +0.199  0.0     0.149  0          0    561,989  ``r21_power.rst``
r63    f5ee9e1   sign-off, stopped       -               -       -       -      -          -    -        ``r21_power.rst``
r64    f5ee9e1   sign-off FAIL, clocks   47,819 placed   +0.200  0.0     0.149  0          0    562,007  ``r21_power.rst``
r65    1124ac5   sign-off PASS, record   47,816 placed   +0.202  0.0     0.142  0          0    561,904  ``r21_power.rst``
r66    1124ac5   sign-off PASS, record   47,816 placed   +0.196  0.0     0.147  0          0    561,904  ``r21_power.rst``
r67    044a5a0   make signoff, exit 1    47,816 placed   +0.202  0.0     0.142  0          0    561,904  ``r21_power.rst``
r68    044a5a0   release PASS, base      47,816 placed   +0.202  0.0     0.142  0          0    561,904  ``r21_power.rst``
r69    044a5a0   release PASS, ECO       47,816 placed   +0.196  0.0     0.147  0          0    561,904  ``r21_power.rst``
r70    52993cb   make signoff, exit 0    47,816 placed   +0.202  0.0     0.142  0          0    561,904  ``r22_clock_tree.rst``
r71    008312b   final DEF, pin table    47,816 placed   -       -       -      0          -    -        ``r22_clock_tree.rst``
r72    -         tree stage probe        -               -       -       -      -          -    -        ``r22_clock_tree.rst``
r73    -         global route, tree      38,360          -       -       -      2 short    -    -        ``r22_clock_tree.rst``
r74    -         final DEF, tree         -               +0.085  0.0     -      5 short    0    -        ``r22_clock_tree.rst``
r75    -         final DEF, tree         -               -0.044  -0.044  -      2 short    0    -        ``r22_clock_tree.rst``
r76    -         final DEF, tree         -               +0.332  0.0     0.150  15 short   0    -        ``r22_clock_tree.rst``
r77    -         final DEF, tree         -               +0.332  0.0     0.150  15 short   0    -        ``r22_clock_tree.rst``
r78    9855127   sign-off FAIL, names    -               -0.064  -0.064  0.051  16 short   -    564,580  ``r22_clock_tree.rst``
r79    1225369   sign-off FAIL, clocks   48,233 placed   -       -       -      16 short   -    -        ``r22_clock_tree.rst``
r80    8e33862   sign-off PASS, record   48,233 placed   +0.252  0.0     0.109  17 short   0    577,857  ``r22_clock_tree.rst``
r81    8e33862   sign-off PASS, ECO      48,233 placed   +0.252  0.0     0.140  -          0    577,857  ``r22_clock_tree.rst``
r82    7bd9e67   sign-off PASS, base     48,155 placed   +0.253  0.0     0.113  17 short   0    577,560  ``r22_clock_tree.rst``
r83    7bd9e67   sign-off PASS, ECO      48,155 placed   +0.253  0.0     0.140  -          0    577,560  ``r22_clock_tree.rst``
r84    a7c427f   clean make signoff      48,155 placed   +0.253  0.0     0.113  17 short   0    577,560  ``r22_clock_tree.rst``
r85    a7c427f   release PASS, base      48,155 placed   +0.253  0.0     0.113  -          0    577,560  ``r22_clock_tree.rst``
r86    a7c427f   release PASS, ECO       48,155 placed   +0.253  0.0     0.140  -          0    577,560  ``r22_clock_tree.rst``
r87    170e956   sign-off PASS, 1.4      48,155 placed   +0.253  0.0     0.113  17 short   0    577,560  ``r23_clock_power.rst``
r88    -         tree probes             -               -       -       -      -          -    -        ``r23_clock_power.rst``
r89    -         sign-off FAIL, ports    47,725 placed   +0.111  0.0     0.083  9 short    0    570,080  ``r23_clock_power.rst``
r90    -         routed ECO              -               +0.000  0.0     -      16 short   -    -        ``r23_clock_power.rst``
r91    -         sign-off FAIL, record   48,344 placed   +0.174  0.0     0.109  16 short   0    579,200  ``r23_clock_power.rst``
r92    -         routed trim             -               -       -       -      16 short   -    -        ``r23_clock_power.rst``
r93    -         routed ECO              -               +0.055  0.0     -      16 short   -    -        ``r23_clock_power.rst``
r94    23ecd5a   sign-off PASS, record   47,874 placed   +0.101  0.0     0.097  10 short   0    561,201  ``r23_clock_power.rst``
r95    23ecd5a   sign-off PASS, ECO      47,874 placed   +0.101  0.0     0.111  -          0    561,201  ``r23_clock_power.rst``
r96    5290b18   clean make signoff      47,874 placed   +0.101  0.0     0.097  10 short   0    561,201  ``r23_clock_power.rst``
r97    5290b18   release PASS, base      47,874 placed   +0.101  0.0     0.097  -          0    561,201  ``r23_clock_power.rst``
r98    5290b18   release PASS, ECO       47,874 placed   +0.101  0.0     0.111  -          0    561,201  ``r23_clock_power.rst``
r99    -         routed trim stopped     38,514          -       -       -      -          0    -        ``r24_tracking_fifo.rst``
r100   5808154   detailed route stopped  38,514          -       -       -      1,433      943  -        ``r24_tracking_fifo.rst``
r101   -         global route, seed 2    38,514          -2.272  -11.99  -      3,090      -    -        ``r24_tracking_fifo.rst``
r102   -         global route, seed 3    38,514          +0.162  0.0     -      180        -    -        ``r24_tracking_fifo.rst``
r103   -         global route, seed 4    38,514          +0.127  0.0     -      1,071      -    -        ``r24_tracking_fifo.rst``
r104   -         routed trim stopped     38,514          +0.318  0.0     -      149        0    -        ``r24_tracking_fifo.rst``
r105   -         global route, seed 6    38,514          +0.031  0.0     -      317        -    -        ``r24_tracking_fifo.rst``
r106   bf47a71   sign-off FAIL, slew     48,459 placed   +0.230  0.0     0.107  149        0    572,876  ``r24_tracking_fifo.rst``
r107   bf47a71   ECO stopped             -               -       -       -      -          -    -        ``r24_tracking_fifo.rst``
r108   0241802   sign-off PASS, record   48,460 placed   +0.223  0.0     0.107  149        0    572,896  ``r24_tracking_fifo.rst``
r109   0241802   sign-off PASS, ECO      48,460 placed   +0.223  0.0     0.107  -          0    572,896  ``r24_tracking_fifo.rst``
r110   -         global route, seed 5    40,361          -       -       -      3,457      -    -        ``r25_median_start.rst``
r111   -         global route, seed 6    40,361          -       -       -      1,627      -    -        ``r25_median_start.rst``
r112   -         global route, seed 5    40,458          -       -       -      3,608      -    -        ``r25_median_start.rst``
r113   -         global route, seed 6    40,458          -       -       -      1,798      -    -        ``r25_median_start.rst``
r114   -         global route, seed 5    39,760          -       -       -      3,365      -    -        ``r25_median_start.rst``
r115   -         global route, seed 6    39,760          -       -       -      6,789      -    -        ``r25_median_start.rst``
r116   -         clock tree, seed 5      39,337          -       -       -      -          -    -        ``r25_median_start.rst``
r117   -         clock tree, seed 6      39,337          -       -       -      -          -    -        ``r25_median_start.rst``
r118   9b1fa9c   clock tree, seed 5      38,614          -       -       -      -          -    -        ``r25_median_start.rst``
r119   -         placement, seed 5       39,337          -       -       -      -          -    -        ``r25_median_start.rst``
r120   -         final layout, seed 6    39,337          -       -       -      147 short  0    -        ``r25_median_start.rst``
r121   -         global route, seed 3    39,337          -       -       -      720 short  -    -        ``r25_median_start.rst``
r122   d4022a6   sign-off FAIL, base     -               -       -       -      147 short  0    -        ``r25_median_start.rst``
r123   e832ddc   sign-off PASS, record   50,632 placed   +0.055  0.0     0.100  147 short  0    583,983  ``r25_median_start.rst``
r124   -         sign-off FAIL, ECO      -               -       -       -      -          0    -        ``r25_median_start.rst``
r125   -         sign-off FAIL, ECO      -               -       -       -      -          0    -        ``r25_median_start.rst``
r126   f611acc   ECO scan check FAIL     50,632 placed   +0.096  0.0     0.100  -          0    583,983  ``r25_median_start.rst``
r127   bd5766c   sign-off PASS, ECO      50,632 placed   +0.096  0.0     0.100  -          0    583,983  ``r25_median_start.rst``
r128   9331e85   sign-off FAIL, record   48,357 placed   +0.098  0.0     0.135  943 short  0    571,887  ``r26_settle_three.rst``
r129   9331e85   ECO, FAIL on record     48,357 placed   +0.098  0.0     0.135  -          0    571,887  ``r26_settle_three.rst``
r130   41bc432   sign-off PASS, record   48,357 placed   +0.098  0.0     0.135  943 short  0    571,887  ``r26_settle_three.rst``
r131   41bc432   sign-off PASS, ECO      48,357 placed   +0.098  0.0     0.135  -          0    571,887  ``r26_settle_three.rst``
r132   fc71659   sign-off PASS, record   48,000 placed   +0.165  0.0     0.131  834 short  0    571,184  ``r26_settle_three.rst``
r133   fc71659   sign-off PASS, ECO      48,000 placed   +0.165  0.0     0.135  -          0    571,184  ``r26_settle_three.rst``
=====  ========  ======================  ==============  ======  ======  =====  =========  ===  =======  ===========================

Cell counts are all cells of the synthesized netlist, the nine macros included.
Placement WNS and TNS are after the placement step's timing repair; the
records give them before it too. Hold at placement is with ideal clocks.
Sign-off rows give the worst setup and hold slack over both modes and all
corners as the sign-off command measured them; r08's figures are the ECO
stage's own. ``r04_routing.rst`` records the congestion work between r05 and
r06.

r16 to r18 ran on copies of the working tree that were never committed; their
overflow is the count of gcell edges short of tracks when the router stopped.
r24 to r26 ran on such copies too; their overflow is the count of gcell edges
short of tracks at the first pass (r24, r25, where the router stopped) or after
the repairs (r26), and r26's WNS is the router's estimate after the repairs.
Their settings can be set again in the committed flow (``r16_region_plan.rst``).
r30 to r35 ran on such copies as well, each a set of runs with seeds 1 to 3 of
the placer; their overflow is the best run's count of gcell edges short (at the
first pass where the router stopped, after the repairs where it routed), and
WNS that best run's estimate after the repairs: r34 at an aspect ratio of 1.52,
outside the specification's outline, and r35 with the placer's order and seed 3.
r36 rebuilt the released base layout with the committed flow up to the final
DEF, which equals r19's. r37 and r38 took two runs of r34 at an aspect ratio of
1.52, outside the specification's outline, through detailed routing and the
sign-off command on their copies of the tree; neither passed.
r39 to r41 are the three arrangements of turned memories in columns, and r42
arrangement 1 with regions in its channels, each a set of runs with seeds 1 to
3 from the flow of their commit (``make arrangement-NAME``);
their overflow is the best run's count of gcell edges short at the first pass,
where the router stopped in every run, and WNS is that run's placed setup slack.
r43 rebuilt the released base layout from an empty build folder with the flow
without the options that the released layout does not use, up to the final DEF,
which equals r19's.
r44 to r46 ran the spare stage on r43's routed base; r44 and r45 on states of the
stage that were never committed, whose sign-off runs were stopped before DRC
with a clock transition and one cut spacing failed (DRC counts that rule's
violation). r47 is the leaky revision in metal alone on r46's base. r48 to
r52 are the runs of release 1.2.
r87 to r98 are the clock power and routed balance of release 1.5
(``runs/r23_clock_power.rst``). r89 to r93 ran on copies of the working tree;
r90 and r93's WNS is the routed ECO's own, and r92 stopped after the trim.
r128 to r133 are release 1.8 (``runs/r26_settle_three.rst``). r128 and r129
are the base and the leaky revision on it, whose sign-off failed only the
record check against release 1.7's figures; r130 and r131 are the same layouts
signed off with ``--record``; r132 and r133 are the candidate, with the new
clock tree stages.
r99 to r109 are release 1.6 (``runs/r24_tracking_fifo.rst``). r101 to r105 ran
on copies of the working tree with one placer seed each; their overflow is the
count of gcell edges short at the last pass of global route and WNS the router's
estimate after its repairs. r101 and r102 ran at 6 threads. r104 is the layout
of r106 to r109 up to its trim, which r106 ran again with the memory chains of
commit bf47a71. r107 is the leaky revision on r106's base, whose sign-off was
stopped after equivalence had passed, once r106 had failed on slew.
r53 to r69 are the power recovery and release 1.3 (``runs/r21_power.rst``).
r70 to r86 are the designed clock tree, the pin table and the candidate of
release 1.4 (``runs/r22_clock_tree.rst``). r70 ran on another host, and its
figures are those that it reported; r72 to r77 ran on copies of the working
tree, and their WNS, hold and overflow are the routed ECO's own and the last
global-route pass's gcell edges short; r79's sign-off was stopped during the
power check with the clock transition failed.
r53 is the memory step on the flow of release 1.2, routed with its overflow
for sign-off's power check alone; r54 to r56 are the first gated netlist at
seeds 1 to 3 with the outline taken from the netlist; r59 and r60 are
variants of r58's tree that missed the global-route gate and were taken back.
r63's sign-off passed every check up to LVS and was stopped once r64, the ECO
revision on it, had failed; r64's figures are the revision's. Their overflow
is gcell edges short at the end of the first pass where the router stopped.
r19's layout comes from the flow of commit 367472c with the reset tree and the
SRAM limit; its database was built before the pin stage gained the designed
order as an option that is off, which changes no command that runs. Placed cell
counts from r19 on are sign-off's ``placed_cells``.

r12's overflow is the global router's count of gcell edges still short of
tracks when it stopped. r13 and r14 are one ``make signoff`` from a clean
checkout, which rebuilt both layouts from the sources and gave the figures of
r09 and r10 again.
