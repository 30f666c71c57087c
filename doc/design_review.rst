Design review
=============

The plan was reviewed twice before the RTL, by reading and arithmetic alone,
the layout once after its first sign-off, the region plan once at global
route, the arrangement of turned memories in columns twice, the spare
cells twice before their first layout, the power recovery twice before
the gated RTL, the clock distribution twice, the clock power and routed
balance twice, and the tracking across burst starts with the staged clock
crossings once.
Each row below is a fault shown with a concrete case, the fix now in the
specification, and the test or run that covers it.
Runs named ``test=...`` are runs of the top-level testbench (``tb/isonzo_tb.sv``).

First review
------------

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
R1    with the reference 10 ppm fast the peak moves 0.38   high      refinement over the winning bin and both    ``test=drift``
      samples a burst; after 16 bursts it lies outside               neighbours, tracking of position and drift
      the winning bin and a fixed tracked sample loses               every burst
      11 dB in two bursts
R2    a cell 15 kHz off wins lane +2; after the frequency  high      after the load, tracking and every later    ``test=lane2``
      word moves it to 0 Hz, lane +2 sums the segments               check use the centre lane
      to zero and no strobe comes
R3    the pocket east of u_fft (0.085 mm2) cannot hold     high      pss_corr beside bin_comb, lanes in H1 and   first placement's
      fe_decim and pss_corr (0.105 mm2)                              the pocket, area table per region           density map,
                                                                                                                 floorplan check
R4    DMRS needs the full cell ID, which SSS settles only  medium    two capture passes: SSS first, then DMRS    ``test=lowsnr``
      after the last capture burst                                   for the decided cell ID
R5    a capture 0.26 us off turns the 127 SSS subcarriers  medium    each SSS RE times the conjugate PSS RE on   ``test=timing``
      by 178 degrees and loses 3.8 dB; at 0.52 us it                 the same subcarrier before the transform
      nulls
R6    a core reset after two of three payload words        high      framers in the pkt_clk domain count words,  ``test=reset_framing``
      leaves the host's third word to be taken as a                  discard the rest of a packet and pad a
      header                                                         report after a core reset
R7    a reacquisition starts with the old frequency word   high      every start first loads the centre word     ``test=reacquire``
      still applied, and the capture runs 22 kHz off
R8    with nine lanes, lanes +4 and -4 give the same       medium    FREQ_HYPOTHESES is 5 or 7                   ``test=lanes``
      energy, and a cell at +28 kHz may be captured 58
      kHz off
R9    a configuration written at bin 5,000 of a search     medium    start copies the configuration; configure   ``test=busy``
      changes the period under the running bin counter               and start during a search answer BUSY
R10   u_fft's port 1 face and the idle port pins of the    medium    15 um from every macro to the core edge,    first global route's
      outer macros have no room to the core edge; dout1              u_fft raised for a 35 um channel            congestion map,
      of u_fft sees 29 fF against a 27.6 fF limit                                                                electrical check
R11   the core sized from the area before scan gives 53%   medium    core from the scanned netlist with taps,    floorplan check in CI
      utilization; the tools' option counts the macros               set by coordinates
====  ===================================================  ========  ==========================================  =====================

Second review
-------------

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
S1    a cell 1.75 kHz from the nearest lane turns the      high      the complex products are loaded into the    ``test=timing``
                                                                                                                 (residual case)
      product of SSS and conjugate PSS by 90 degrees;                Hadamard transform and each shift scores
      with real parts alone every SSS energy is noise                ``I^2 + Q^2``
S2    a peak drifting at -0.38 samples a burst reaches     high      tracking keeps a fractional position and a  ``test=drift``, the
      sample 99 while the strobe still follows 100, 83               drift per burst and predicts each burst's   model's self-test,
      cycles after the peak sample                                   tracked sample, and measures an offset      the filter's unit
                                                                     that passes half a sample; still missed     bench (listed
                                                                     in the listed measurements                  misses)
S3    a core reset clears the report FIFO's write pointer  high      each side stops, clears and acknowledges    ``test=reset_sweep``,
      while the packet side still reads; the packet side             in turn through synchronizers; the packet   ``make
      compares 0 with 5 and sends an old word as a                   side clears on pkt_clk edges; what the      check-reset-crossing``,
      header; pkt_rst_n alone can replay an old command              other side reads moves only on flops that   the FIFO pair's
                                                                     settled a cycle before                      reset bench
S4    refinement from one burst lets noise win about a     medium    refinement sums each sample and lane over   ``test=lowsnr``
                                                                                                                 (weak case)
      third of the time for a weak cell                              the configured refine bursts in u_comb
S5    a strong cell saturates its 6-bit bins and those of  medium    one block exponent for the search; a bin    ``test=busy``
                                                                                                                 (saturate case)
      its neighbours, and the first maximum then picks               reaching 32 halves every bin and energy
      the wrong bin                                                  from the next burst on
S6    with five lanes a 10 ppm reference (22 kHz) is       medium    START carries a centre frequency, loaded    ``test=reacquire``
      beyond a single pass, and every pass loads 0                   instead of 0 and added to the lane offset
====  ===================================================  ========  ==========================================  =====================

Layout review
-------------

The third review read the closed layout's constraints, flow scripts, run
records and integration notes as the block's hand-off would be read.

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
L1    nets into the SRAMs reach 1.35 ns at ss against      high      the layout holds every SRAM input but the   ``check-sram-pins``,
      views whose tables end at 0.04 ns, so every setup              clocks to 0.20 ns; figures on those pins    run r19
      and hold figure at those pins is read 34 times                 are marked as estimates
      beyond the table; the SDC comment said the views
      had no limit
L2    repair grew the core reset into a chain 17 buffers   medium    a buffer tree built at placement from the   ``check-reset-tree``,
      deep below the synchronizer (21 from the port),                synchronizer's mux, held against repair     run r19
      with insertion from 2.0 to 5.2 ns and the
      tightest shift path at +0.32 ns
L3    the pin placer ordered the buses, ``fe_i`` and       medium    designed order as a flow option with its    runs r16 to r18,
      ``fe_q`` interleave and the packet buses run out               check; three floorplan changes failed       ``check-pin-order``
      of order, which moves crossings into the chip                  global routing inside the outline, so it    (fails, open)
                                                                     stays open
L4    both mode SDC files source the sign-off helper by    medium    the hand-off writes each mode's and         ``make handoff``,
      an absolute path, which the chip's timer lacks                 corner's constraints from the timer, read   read-back
                                                                     back with no helper at equal slack
L5    four mutants (21, 92, 99, 100) survive and are       low       each was tried at its module's ports by     ``make mutant-proofs``,
      argued equivalent by reading alone                             the equivalence checker: 21 and 100 differ  run r15 (all four
                                                                     there in cycles that no reader takes, 92    still open)
                                                                     and 99 stay undecided; no test can tell
                                                                     them apart, so all four stay listed
L6    the outline was no sign-off bound, so a floorplan    low       locked goal of at most 3,675,000 um2 of     sign-off goals
      change could grow it unseen                                    die
====  ===================================================  ========  ==========================================  =====================

Region plan review
------------------

The fourth review took the region plan of run r25 and the widened H2 of the
trials before r26, with the specification's floorplan section, and worked its
cases on the placed designs by counts of its own. It was read before any of them
went past global route.

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
P1    the table's fills were planned for seven lanes;      high      table recounted on the netlist in the       run r24 (placement
      with five and pss_corr at 132,576 um2, H2 and V2               floorplan section; regions sized from the   log), specification
      come to 63% and V1 to 62%, and the lanes region                placement log, not the estimate
      of r25 to about 82% after repair
P2    of r25's 630 nets across H2 between V1 and V2,       high      open: the bins region should start at V2    runs r25, r26,
      about 165 are needed by the data flow; the rest                and H2 there hold only the read flops of    r32 to r35
      come from bin_comb, acq_ctrl, the read-back                    bins0 and bins2; plans of that kind (a
      multiplexer and read flops placed there                        trial before r26, blockages of H2's middle
                                                                     and of the dead ends) stopped at H2 or the
                                                                     east column
P3    the front region puts pss_corr in H1 east of V2,     medium    open: r26 keeps H1 east free of regions;    run r26
      where overflow grows from 495 to 2,122; its root               the unregistered root multiplexer of
      multiplexer is split between units, so 368 nets                pss_corr belongs with pss_corr
      join pss_corr and the lanes, not 136
P4    the read flops of bins1, bins3 and bins4 sit 0.6     medium    open: fenced at their faces in one trial    runs r31, r35
      to 1.5 mm from their data pins in every run                    and held at their pins through global
                                                                     placement in r35 (``anchor_registers``);
                                                                     neither passed the gate; timing has 2.8 ns
                                                                     to spare by estimate
P5    the registers of fe_freq_word and fe_freq_load sit   medium    open: held 12 um inside their ports         specification,
      up to 1.7 mm from their pins behind two buffers,               through global placement in r35, and in     run r19 (port
      against the front end's placement rule                         the front region of every plan; neither     budgets), runs
                                                                     passed the gate; sign-off's port budgets    r31, r35
                                                                     pass with 1.4 ns or more by estimate
P6    H1 and H2 together are fixed at 208.82 um by the     medium    the die reshaped within the same area       run r26
      keep-outs, so widening H2 only takes from H1                   (aspect 1.582) gives both 107.86 um, at
                                                                     the cost of 6.6 um in each vertical
                                                                     channel
P7    region boxes include halos and mouth blockages,      low       open: boxes to leave them out               ``r16_region_plan.rst``
      and the shared bin nets are 880 to 1,372 um long
      against the 330 um that the SRAM slew argument
      assumed
P8    the floorplan table and the settings' comment        low       both rewritten                              specification,
      did not describe what was run                                                                              ``flow/settings.tcl``
====  ===================================================  ========  ==========================================  =====================

Turned-column reviews
---------------------

The plan's proposal of turned memories in columns was read by arithmetic before
any layout (A1 to A4). The Floorplan section's account of the three arrangements
was then read by counts of its own on the placed designs of runs r39 to r41,
after their global routes (B1 to B9), and run r42 tried its first finding.

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
A1    turned, a memory's met4 ring stripes run east-west   high      a met5 pair over each line of ring stripes  runs r39 to r41
      3.4 um apart; a 27.2 um met5 pitch meets at most               of every memory, built before the regular   (supply check, drop
      one, so one rail of each turned memory stays open              straps, which give way                      0.18% before routing)
A2    the band holds its 0.51 mm2 of cells at 77%, and     high      open: fill and tracks stated in the         runs r39 to r41
      the rest goes to the channels and gaps, which reach            Floorplan section; the gaps take no cells   (edge-nets)
      the band through about 340 tracks                              from global placement; every arrangement
                                                                     put more nets across a cut than it has
                                                                     tracks
A3    u_fft unturned at the band's north end leaves 45 um  medium    u_fft turned, 86.2 um on each side; the     run r39 (macro stage)
      on each side, below the 60 um minimum                          band north of it still carries 659 to 906
                                                                     nets on 683 tracks
A4    five bin memories and four east places: bin_comb's   medium    u_bins4 in the inner west column; placed    run r39 (read-paths)
      46 shared nets span about 1.4 mm                               setup at ss +0.367 to +0.594 ns, bin
                                                                     memory inputs 5.43 ns or more
B1    with the placer free the channels take about 0.09    medium    the split held in the channels by regions   run r42
      mm2 of band logic; a min-cut split of the netlist              (FIFOs, framers and capture registers
      puts 0.036 mm2 beyond each cut with 341 and 397                west, FFT engine and outer read registers
      nets, under 491 tracks                                         east); the placer then turned the band
                                                                     over and the route failed worse
B2    in arrangements 2 and 3 u_bins4 stands against       medium    the placed-design check takes macros        runs r40, r41,
      u_comb with no space, so 35 pins of their idle                 closer than two halos as a fault; those     ``make
      ports touch; the placed-design check passes                    arrangements are not released               test-macro-check``
      touching boxes
B3    the gaps keep rows, rails, taps and met4 strap       medium    rows cut out of the gaps in run r42, where  run r42
      vias, so the router gives a gap about 293 tracks               the band logic then failed before the cuts
      against the 361 that edge-nets counts                          mattered; 491 given as an upper bound
B4    the section said arrangement 2 moved the crowding    low       text corrected: the 60 um east channel      runs r40
      to the east cut; its router stopped inside the east            with four port 0 faces stopped the route
      channel
B5    the section gave 0.18 mm2 of logic in the channels;  low       text corrected: about 0.09 mm2, 64.4% of    run r39
      the runs put 0.09 mm2 there, and the fill against              the free rows
      the placer's free rows is 64.4%
B6    the gaps hold 205 to 224 cells (port and repair      low       text corrected: soft blockages keep global  run r39
      buffers, a few logic cells) and u_fft's north                  placement out, not buffers and ties
      keep-out 18 to 22
B7    ts_strobe's register sits 1,185 to 1,248 um from     low       no fix, the arrangement is not released;    run r39 (placed
      its pin, with no free site nearer than 450 um, and             at placement the strobe has 4.89 ns, the    timing by counts of
      the front-end registers 47 to 1,178 um from theirs             front end 2.22 ns or more                   the review)
B8    the pin-access log counts standard-cell pins only,   low       stated in the record; no arrangement        run r39
      not the 1,105 macro signal pins                                reached detailed routing
B9    r39 had no record, seven probe runs were unnamed,    low       ``r19_turned_columns.rst`` records all      runs r39 to r42
      and band_north came from an uncommitted script                 runs; edge-nets committed with it
====  ===================================================  ========  ==========================================  =====================

The drop of 0.18% before routing feeds every met5 strap, as sign-off does at
the block's pins. Fed from the straps' two ends only, the review estimates
about 0.8% per rail, and from one end 2.4%, over the limit; the chip's feed
points are not given to the block.

Spare cell reviews
------------------

The plan's section on the spare cells and the metal-only revision was read by
arithmetic against the released layout's records (S1 to S5; these ids are the
plan review's, not those of the second review above). The specification's
section Spare cells, with the planning run and the mapping of the leaky patch
onto the planned spares, was then read by one reviewer who took no part in it,
before any layout with spares was made, by working concrete cases on the
planning run's and mapping run's reports and the released layout (T1 to T10).
Every T finding was acted on before the first layout with spares (run r44).

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
S1    a spare flop on a gated clock leaf holds the new     high      spare flops on core_clk leaves that no      ``make
      register idle, so every search runs with leak 0                clock gate drives, in chains 0 to 6         check-spare-clocks``
                                                                                                                 with two bad inputs
                                                                                                                 (own checks); the
                                                                                                                 run ``leak`` on the
                                                                                                                 revision
S2    the mix did not fit the change by type, and a long   medium    group sized by type, sedfxtp and diodes in  mapping run before
      new net to a small gate breaks the antenna rule                the mix, total restated; antennas cured in  layout (58 spares,
      with no hop to met5                                            metal alone                                 all of the group);
                                                                                                                 the revision's
                                                                                                                 antenna check
S3    spares inserted before the tree rerun the tree,      high      a stage on the routed base with every base  run r44 at global
      repairs and routing of a layout that routes with               cell locked, only the spares' nets and the  and detailed route
      one placer seed of three                                       nets they join routed again                 against r43 (r19),
                                                                                                                 then sign-off
S4    the group beside bin_comb sits in H2, the tightest   medium    group sited from the routed layout's        leak path of the
      area; packed, it adds density, outside it the                  congestion, spread along H2 east of the     revision: setup and
      kept bits cross the tightest cut twice                         peak, timed before layout                   hold at ss and ff
S5    about a thousand idle cells against "every cell      medium    the reason in writing (Spare cells, Why     the revision's
      serves the function", and a revision that reads 0              the block carries them); every revision     report of spares
      added and 0 moved                                              reports the spares it used                  used
T1    12 spare flops were clocked from nets that feed      high      a leaf is a net of register clock pins      ``make
      clock gates and buffers, 0.5 to 0.86 ns early,                 alone; the clock check fails on any other   check-spare-clocks``
      and their scan links would miss hold at ff                     load and on 0.3 ns from a chain neighbour   (bad input
                                                                                                                 ``trunk``)
T2    the stage reroutes 113 base nets, and the section    medium    scan links preferably on a chain buffer's   run r44, sign-off's
      said that the released routing stays                           own net; the section counts the rerouted    frozen figure
                                                                     nets, and sign-off's frozen check gives
                                                                     them
T3    the bin update's clusters were anchored west of the  medium    anchor between fresh_energy and the read    mapping run: 58 of
      logic that the change joins; two sat at the peak of            registers of u_bins0 and u_bins2, 4 um2     58 spares from the
      H2 and 9 functions took channel spares                         a um of distance in the site score          group, all within
                                                                                                                 92 um
T4    the decode beside the working registers sent         medium    decode on the spares nearest the kept       mapping run
      three select nets across the H2 peak                           nets' drivers, so that only the two leak
                                                                     bits cross
T5    the leak path's +0.737 ns was an estimate, and the   medium    sentence corrected; the revision stands     routed leak path
      capture clock's early arrival was derate that the              only with its sign-off figures              (leak_metal.tcl)
      pessimism removal gives back                                                                               and sign-off
T6    the clock report compared sinks within a leaf only   low       the clock check compares each spare with    ``make
      and the clock check traced as the stage does                   its chain neighbours and reads the leaf's   check-spare-clocks``
                                                                     loads                                       ``make spare-leaves``
T7    figures of the section wrong or unsupported (47      low       corrected to the planning run's figures     the section
      gates, 41 leaves, distances, overflow)
T8    the used spares could not be told apart at the       low       a second map of H2 at six times the scale   the section's maps
      picture's scale
T9    the reset leaves that the new registers join were    low       recovery and removal of the new registers   mapping and routed
      not timed                                                      in the revision's timing report             reports
T10   a register map might be needed for equivalence,      low       the mapping asserts that the load net is    sign-off equiv of
      and the hold multiplexer's load pin was checked in             shared by the word's bits; equivalence      the revision
      part                                                           run on the revision
====  ===================================================  ========  ==========================================  =====================

Power recovery reviews
----------------------

The plan's section on the power recovery was read by arithmetic against the
requirements and the rest of the plan (G1 to G4). The specification's section
Power was then read by one reviewer who took no part in it, before the RTL
changed, by working concrete cases on the released RTL, the two simulation
models, the leaky patch and the released layout's records, with Liberty tables
of the kit read for the clock gate, the flops and the SRAM views (P1 to P8).
Every P finding was acted on in the specification before the gated RTL was
committed.

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
G1    the gated netlist is a new placement on a grid       high      each candidate judged at global route with  the global route of
      that routes with one placer seed of three, and no              the cause read from the congestion map;     every candidate,
      fallback was named                                             after three well-founded attempts release   recorded (power
                                                                     1.2 stays and the goal stays open           record)
G2    the plan's own figures end at 78.74 mW, above the    medium    register step set at 3.5 mW net from a      sign-off's power
      goal                                                           pool of about 7 mW, memory step measured    after the memory
                                                                     first                                       step and after the
                                                                                                                 register step, with
                                                                                                                 ``checks/
                                                                                                                 power_breakdown.py``
G3    a leaf added for the spares after the tree is        medium    no leaf after the tree; the wrappers'       ``make
      unbalanced and costs power                                     capture registers and the registers         check-spare-clocks``
                                                                     nearest a group without reach stay          and ``make
                                                                     ungated; reach checked on the new tree      spare-leaves`` on
                                                                     before the spare route                      the new base
G4    the leaky patch no longer applies, and the 8-bit     medium    ``eco/`` rebased before the spare stage,    the leak bench and
      rule would put its register behind a gate                      its registers enable flops on ungated       equivalence on the
                                                                     leaves                                      rebased patch, the
                                                                                                                 revision's frozen
                                                                                                                 check
P1    the gate adds 0.33 to 0.38 ns at ss and 0.10 to      medium    the section states the gate's delay and     ``make
      0.12 ns at ff between the tree and the macro; if               how the tree treats it; the clock tree      check-clock-tree``
      the tree puts its clock pin at leaf latency, the               check holds the macro pins within 0.25 ns   and sign-off's
      macro clock is one gate late, which the read paths             of the capture flops                        timing of the new
      and hold into the macros cannot absorb (r46: +0.318                                                        base
      ns setup, +0.078 ns hold)
P2    ``cfg_leak`` and ``payload_leak`` sat in the         medium    both stay enable flops on ``core_clk``      rebased leak bench
      decoder's gated blocks and the patch's ``leak`` in             outside the gated blocks, and the patch's   and equivalence;
      the gated working configuration, while the metal               ``leak`` has a block of its own             the revision's
      change maps them onto ungated spare flops                                                                  frozen check
P3    the spare group's anchors all lie in gated groups,   medium    reach counted on the new tree before the    ``make
      and the read flops of the east memories sit far                spare route; registers near a group         spare-leaves``
      from them, so the group may lose its ungated leaf              without reach stay ungated                  before the spare
                                                                                                                 route
P4    a gated macro keeps its registered select with the   medium    the gate also opens in the cycle after      the wrappers' unit
      clock stopped low after each access and after                  every access and through reset, so that     bench: the model's
      power-up, a state that neither the views nor the               the macro registers its deselect            registered select
      models describe                                                                                            off two cycles
                                                                                                                 after every access,
                                                                                                                 and a bad input
                                                                                                                 without it fails
P5    the block exponent's enable uses the bin commit,     low       the block is named among the registers      the list in the
      which the patch retimes, but it was not listed                 that stay ungated                           specification;
      among the registers that stay ungated                                                                      equivalence of the
                                                                                                                 revision
P6    a read-back select loaded from the request and       low       loaded at the request's edge from the       every READ test of
      memory registers would rise a cycle late, and READ             issue condition and the request's memory    the top-level
      would return old data                                          number                                      testbench
P7    the kit's model clears the read data after every     low       the section says the data are valid until   the wrappers' unit
      edge, idle edges included, so "until the next                  the next edge, which is the deselect edge   bench; sign-off's
      access" holds only for the project's model                     at which the capture register loads         bench on the kit's
                                                                                                                 model
P8    the read-back select and the deselect registers      low       the chains are stitched again with their    scan shift through
      add flops, and the new placement stitches every                rules                                       every chain on the
      chain again                                                                                                new base
====  ===================================================  ========  ==========================================  =====================

Clock distribution reviews
--------------------------

The plan's section on the clock distribution was read by arithmetic against the
requirements and the rest of the plan (K1 to K5). The specification's section
Clock distribution was then read by one reviewer who took no part in it, before
the flow changed, by working concrete cases on a candidate layout of the
section, release 1.3's layout and its congestion map, and the kit's Liberty
tables (C1 to C11). The review read run r76, the candidate of the section's
first text, and its findings changed the section and the flow before release
1.4's candidate (run r78).

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
K1    equal trunk branches do not give equal register      high      local trees first, each leg's sinks         the tree stage's
      arrivals: a region whose largest gated group needs             measured, the legs padded to within one     report of each
      one more level ends about 0.4 ns after one whose               pad of the latest leg, then sizes and       leg's mean, and of
      gate drives its registers directly                             delay buffers towards one target; edge      the spread at ss;
                                                                     strips served from the channel taps at      ``make
                                                                     their mouths                                check-clock-tree``
                                                                                                                 at ss and ff
K2    the block's insertion delay, which the chip's tree   high      release 1.4 states its insertion at ss,     the hand-off's
      is built around, moves                                         tt and ff as an interface change, from a    insertion table
                                                                     table generated from the routed base        against 1.3's in
                                                                                                                 the release history
K3    the 1.3 integration notes still gave 1.2's pin       medium    the pins come from a committed table at     ``make
      places                                                         1.3's places, and the pin documents are     test-floorplan-check``
                                                                     generated from it                           (a pin moved by one
                                                                                                                 track), ``make
                                                                                                                 check-pin-docs``,
                                                                                                                 the hand-off's
                                                                                                                 ``check-pin-table``
K4    the routed ECO buffered a memory clock that led by   low       the tree holds each memory clock within     ``make
      more than 0.125 ns, which the 0.25 ns rule allowed             0.125 ns of lead and 0.25 ns of lag of its  check-clock-tree`` at
                                                                     capture flops; the ECO's clock steps go     the SRAM pins; the
                                                                                                                 routed ECO's log
                                                                                                                 with no clock step
K5    east-west trunk legs can only ride met3, the layer   low       east-west legs single-width on met3, the    the global route of
      that the tightest cuts lack                                    non-default rule on met4 alone; the west    each candidate
                                                                     leg is the one trunk net across the west    against r65's
                                                                     cut                                         congestion map
C1    the spread of register arrivals at ss misses its     high      the leaves keep strong sizes, the global    ``make
      0.30 ns target on the routed base: 3.344 to 3.773              route stage no longer sizes the tree        check-clock-tree``
      ns (0.429 ns) on run r76, 348 registers over 0.30              again; a spread still over 0.30 ns stands   on each candidate;
      ns after the earliest, 274 of them in H2, whose                open in ``signoff/pending`` with its best   the run record
      routed means moved +0.067 to +0.127 ns from the                figure
      estimate
C2    leaf clock transitions over sign-off's 150 ps at     high      leaves only clkbuf_8 or clkbuf_16, with     sign-off's clocks
      tt: 0.200 ns at tt on run r76 (948 pins on 51                  delay buffers in front of early ones; the   check on the base
      leaves), from 205 leaves sized down to clkbuf_2;               register pins' limit on the estimate        with spares
      the take-back rule saw only the estimate                       lowered from 0.22 to 0.18 ns at ss
C3    the 0.125 ns lead bound at the memory clock pins     medium    the global route stage's sizing is gone;    ``make
      fails on run r76 (u_bins0 0.157 ns, u_cap0 0.142               the lead bound is in the clock tree check   check-clock-tree``,
      ns): the global route stage's sizing upsized their             at ss and ff, with a bad input clocked      ``make
      gates after the tree had balanced them                         from a tap                                  check-clock-tree-ff``,
                                                                                                                 ``make
                                                                                                                 test-clock-tree-check``
C4    the section did not describe the global route        medium    the sizing there is taken out of the flow,  the global route
      stage's sizing of the tree, which left middle                  and the section says why                    stage's log
      buffers at clkbuf_8 and clkbuf_4 and resized 32
      gates
C5    the first global route runs with overflow allowed,   medium    the section states it; each pass's count    the run table
      and the flow's comment claimed that the last                   of edges short is recorded for every
      route stops on any edge short: run r76 ended with              candidate, and the comment is corrected
      15 edges short (r65 0)
C6    the claim that no trunk net but the west leg         medium    the section gives the legs' layers and      the run record's
      crosses a cut was wrong: on run r76 the legs cross             lengths from the routed DEF and names the   count of each leg
      6 to 25 gcells that r65 had over capacity (v2 351              crowded ones                                against r65's map
      um of met3 along the north strip)
C7    the section gave no 1.4 insertion delay, and the     high      the hand-off generates the insertion table  ``make handoff``
      notes kept 1.3's table: with the chip's tree as                at ss, tt and ff, the integration notes     compares the notes'
      built for 1.3, fe_freq_load would change 0.165 ns              include it and state the move from 1.3's    table with its own,
      early at the front end's flops                                 4.490, 2.488 and 1.637 ns as an interface   with a bad input
                                                                     change
C8    the tree's power below 7.12 mW had no figure: run    medium    sign-off's power on the release candidate,  sign-off's power run
      r76's tree switches 17.6 pF every cycle against                split by ``checks/power_breakdown.py``      and the breakdown
      12.4 pF in release 1.3
C9    figures of the section did not match the flow: the   low       corrected                                   the section against
      stage counts, the derate of the 3.30 to 3.60 ns                                                            the run record
      figure, the region counts, the root's and
      v1_south's met3 runs
C10   the hold buffer counts before and after were         low       stated: release 1.3 1,471, run r76 623      the run record
      missing
C11   the section did not name where the split netlist's   low       named: sign-off's equiv and rtl checks,     those runs on the
      equivalence, scan shift and gate enables are                   ``make final-gate-checks``, ``make          release candidate
      checked                                                        gate-paths``
====  ===================================================  ========  ==========================================  =====================

Clock power and routed balance reviews
--------------------------------------

The plan's section on clock power and routed balance was read by arithmetic
against the requirements, the rest of the plan and release 1.4's records (P1,
P2). The specification's section Clock power and routed balance was then read
by one reviewer who took no part in it, before the flow changed. The review
worked the largest group, a group across regions, scan shift through a head
gate, a gate enable at ss and ff, the spare flops' reach and the trim against
the routed ECO's repair. It read the leaf probes (run r88) and the routed
attempt of run r91, by reading and arithmetic, and ran nothing. Its findings
(Q1 to Q10) changed the section and the trim before the release candidate.

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
P1    a gate above the middle level adds a clock stage,    high      the gate stands in the middle buffer's      the probe's
      so the latest arrival passes 4.0 ns and the mean               place, one gate for each cluster of its     arrivals (r88);
      leaves its 0.15 ns window                                      group's branches in a region, and every     the hand-off's
                                                                     path keeps four cells below the trunk       insertion table
                                                                                                                 against 1.4's (candidate)
P2    the 7.24 mW target named core_clk alone but          medium    the target counts both clocks' buffers and  the leaf probe
      quoted 1.3's figure with pkt_clk in it, and its                every gate as the breakdown does; the       (r88), the probe's
      sum closes only with a leaf saving that no record              section carries a budget by level, and the  estimate by level,
      measured                                                       leaves were measured on a probe before any  sign-off's split of
                                                                     candidate was routed                        the candidate
Q1    the trim could not hold 0.30 ns: its smallest        high      a step of sizes before any delay cell       the trim's log and
      delay cell (0.28 ns) is longer than its window and             makes early cells later by 0.03 to 0.15     the clock tree check
      tolerance together (0.24 ns), so leaves up to 0.20             ns where the transitions allow, and delay   at ss and ff (candidate)
      ns early got nothing; r91's trim ended at 0.298                cells serve lacks over 0.20 ns
      ns and the final layout, with the spare flops, at
      0.303 ns
Q2    the trim did not read the arrivals after its last    high      the trim runs up to three rounds, ends      the trim's log,
      edits: r91's second round planned u_bins2 at                   with a reading of the memory clock pins,    ``make
      +0.000 ns and the final layout led by 0.138 ns                 and fails on a bound                        check-clock-tree``
                                                                                                                 (candidate)
Q3    the section planned a miss of about 0.9 mW against   high      stated in the section with the estimate     sign-off's power on
      7.24 mW, and the estimate left out the trim's 288              by level; the trim places its delay cells   each candidate,
      delay cells (0.76 mW in r91's sign-off)                        where they draw least on the gate duties;   split by level
                                                                     the miss stands in ``signoff/pending``
Q4    the tree stage repairs hold against a 1.06 ns        medium    stated in the section; the hold buffers     the run record's
      spread on the estimate that the trim then removes:             are counted by stage against 1.4's 958      hold buffer counts
      r91 inserted 287 hold buffers at the tree against                                                          (candidate)
      r82's 98, 953 in all
Q5    the leaf limit's derivation used a ss-to-tt ratio    medium    derived from r79's routed figure against    sign-off's clock
      of 1.48, while the probe's small leaves show 1.62              its estimate alone (1.03); a small leaf     transition at tt
      to 1.64, and after the balance small leaves reached            that the branches' sizing brings over the   (candidate)
      0.141 ns against their 0.13 ns limit                           limit steps up again
Q6    the spare flops' reach is weaker: 103 ungated        medium    the leaky revision's ECO runs on every      the spare stage's
      leaves against 110, 47 spare flops against 54, and             candidate base, with its spares and reach   log, ``make
      the bins cluster holds 7 sedfxtp against 11, where             reported                                    spare-reach``, the
      the leaky change takes 8                                                                                   leaky revision (candidate)
Q7    the trim's legalization moved signal cells (787      low       every cell but the new and resized ones     the trim's log
      um in all, up to 14.1 um) and routed 12 signal nets            is locked while the trim places
      again, against the section's clock nets alone
Q8    delay cells in front of a gate delay its clock, so   low       the gate enables are timed again on the     ``make gate-paths``
      hold at its enable loses what they add                         final layout                                on the candidate
Q9    figures of the section did not match their           low       corrected                                   the section against
      sources: the budget's sum, the leaves' estimate,                                                           the probe logs
      the clkbuf_8 option's saving, the gate table's
      counts and one hold figure
Q10   the trim's first reading and the routed ECO's        low       the trim's final reading is compared with   the trim's log
      first report follow a warning that the nets have               the clock tree check on the same layout     against
      no parasitics, so which extraction they timed is                                                           ``make
      not shown                                                                                                  check-clock-tree``
====  ===================================================  ========  ==========================================  =====================

Tracking and clock crossing reviews
-----------------------------------

Each measurement of the tracking now takes the SSB one period after the last,
in whichever burst its sample falls, with a new offset measure, and the packet
FIFOs publish words and pointers only from settled flops. One review of the
changed sections worked crossings of both burst ends, short periods, a START
or ABORT during a measurement, and each reset at each cycle of a FIFO write and
read.

====  ===================================================  ========  ==========================================  =====================
id    failing case                                         severity  fix                                         covered by
====  ===================================================  ========  ==========================================  =====================
T1    the staged FIFOs hold 7 words and a place takes      medium    the rates are stated in the interface and   ``pkt_if_tb``
      156 to 188 ns to go round, so a 256-word READ                  held by the packet interface's unit bench
      leaves at 0.78 words a pkt_clk cycle and a command
      stream enters at 0.89 (0.99 and 1.00 before)
T2    a START in the cycle that bin_comb registers a       low       a measurement registered in the cycle of a  ``acq_ctrl_tb``
      measurement lets the filter take it a cycle later,             START or ABORT request is dropped
      so STATUS shows the old u and a stale result can
      arm the new acquisition before its settle burst
T3    the offset was said to reach half a sample where     low       corrected: half a sample where              the section
      the larger neighbour equals E0; with Em = 1 and                ``|Ep - Em| = E0``
      E0 = Ep = 10 it reads 121
T4    the drift of a lane holds for a 20 ms period only,   low       the section states that tracking takes      the section
      which the section did not say                                  every burst as a 20 ms period
T5    the model assumes a capture on every tracking        low       none: the model's notes state the           the model's notes
      measurement, where below about 365 bins the RTL                assumption, and the cases that capture use
      must skip bursts while a transform runs                        periods of 256 bins
T6    with the link state's synchronizer resolving late,   low       the interface says within 4 cycles          the interface's
      ``pkt_in_ready`` falls at the 4th pkt_clk edge                                                             reset table
      after a core reset, not within 3
====  ===================================================  ========  ==========================================  =====================

Open weaknesses
---------------

The refinement sums do not shift each lane's samples by the drift that its
frequency implies, so a weak cell with a large offset spreads over up to 6
samples in 16 refine bursts. The root stored with each bin is that of the last
burst with a nonzero contribution, so for a weak cell it can be wrong; the
refinement uses it to choose the root whose lanes it sums.
