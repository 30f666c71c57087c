SRAM input transitions, the reset tree and the exceptions
=========================================================

Run r19 is the base layout with two changes of commits fc66e83 and b3e216b,
from synthesis to GDS at eight threads in 11 minutes, and the full
``signoff run`` of it: SIGNOFF PASS, 30 checks passed. The pin order is the
pin placer's, as before (``r13_bus_order.rst``). The before figures come from
the final layout of commit 864b83f rebuilt at the start of this work, which
equals run r09.

SRAM inputs
-----------

The kit's SRAM Liberty is typical only, its input transition index ends at
0.04 ns, and it sets 0.04 ns on address and mask pins and nothing on the rest.
The flow's copy had dropped the 0.04 ns lines, and the SDC's 1.5 ns then held
the macro pins like any other, so nets into the macros came out with up to
1.35 ns at ss. The copy now gives every SRAM input but the clocks 0.20 ns,
derived in the specification (Memories), and repair builds to it.
``make check-sram-pins`` reads the worst transition of each macro's pin
groups from the final layout at ss with the maximum extraction and at ff with
the minimum, and fails above the limit; it failed on the figures of the layout
before the change (``tests/cases/sram_pins_bad``).

=========  =================  =================  ==============  ==============
macro      worst at ss before  worst at ss after  ff before       ff after
=========  =================  =================  ==============  ==============
u_bins0    1.099 ns           0.167 ns           0.440 ns        0.076 ns
u_bins1    1.104              0.165              0.422           0.077
u_bins2    1.099              0.171              0.440           0.075
u_bins3    1.153              0.159              0.442           0.070
u_bins4    1.218              0.154              0.502           0.065
u_cap0     1.198              0.153              0.463           0.068
u_cap1     1.349              0.163              0.535           0.076
u_comb     1.270              0.147              0.472           0.063
u_fft      1.227              0.154              0.475           0.066
=========  =================  =================  ==============  ==============

The worst before was ``u_cap1.u_sram/din0[19]``, driven straight from a
``clkbuf_4``; after, ``u_bins2.u_sram/din0[6]`` from a ``buf_2``. The clock
pins are the tree's and are reported, not held: 0.25 ns at most at ss
(``u_bins1`` and ``u_bins3``, behind a ``clkbuf_8``). The slack of the paths
into the macros, by the layout tool's own timer and parasitics, moved little:
setup at ss from 2.44 to 4.18 ns before and 1.55 to 4.34 ns after (``u_cap0``
is the tightest in both), hold at ff from 0.232 to 0.518 ns before and 0.259 to
0.710 ns after. Every one of these figures reads the typical table beyond its
last point, 4 times beyond instead of 34 times, and stays an estimate.

Reset distribution
------------------

Before, the core reset left the synchronizer's bypass mux through a chain that
synthesis had started (58 buffers, 6 deep) and that every later repair grew:
11 deep after placement, 9 after the tree stage's repair, 17 in the final
layout. Repair adds buffers where a net breaks a slew or load limit and never
restructures what is there, so each pass hung new buffers below the old ones.
The mux sits beside the synchronizer near the south edge, and the register
sinks spread over every channel, so the longest branches crossed the die
through 17 buffers. In shift mode the same tree carries the reset from the
port through the mux, which made it run r09's tightest shift path.

Now the placement stage takes those buffers out and builds a tree from the
mux (the specification's Clocks, resets and modes section gives its rules).
``flow/reset_report.tcl`` walks the tree from each root and reads the
timer's arrivals at the register pins (``make check-reset-tree``).

==============================  ==================  ==================
core reset, final layout        before (r09)        after (r19)
==============================  ==================  ==================
sinks                           1,459               1,459
cells from synchronizer to pin  154                 101
depth from the synchronizer     17                  7
depth from the port             21                  11
insertion at ss, min to max     2.040 to 5.207 ns   2.814 to 3.557 ns
recovery, func, ss              5.118 ns            5.225 ns
removal, func, ff               0.165 ns            0.499 ns
recovery, shift, ss             0.643 ns            1.305 ns
==============================  ==================  ==================

The packet reset (90 sinks) went from depth 3 to 6 from its synchronizer,
which includes two cells that the repair of setup and hold put between the
synchronizer flop and the mux, with insertion 2.02 to 2.05 ns. The worst shift
setup slack of sign-off rose from +0.323 ns to +1.002 ns. The worst func setup
slack fell from +0.765 to +0.319 ns, on a lane's multiplier path
(``u_freq_comb.g_lane[1].scaled_i[11]`` to ``cross_i[15]``), which placement
moved; the reset tree is not on it.

Exceptions
----------

Sign-off counted 3,750 excepted endpoints from 13 exceptions. Five are case
analysis (``test_mode``, ``scan_en`` and ``scan_in`` in func, ``test_mode`` in
shift, the idle SRAM clocks), which except no endpoint. The other eight come
in pairs, a bound and a hold release on the same paths, and
``flow/exception_report.tcl`` counts their endpoints in each mode:

======================================  =====  ======  ====================================
exception pair                          func   shift   endpoints
======================================  =====  ======  ====================================
to ``*stage1_q*/D``                     20     20      FIFO pointer (8 + 8) and link state
                                                       (2 + 2) synchronizers
from command FIFO storage to core_clk   89     89      ``u_pkt_if.u_decoder``
from report FIFO storage to pkt_clk     49     49      ``u_pkt_if.u_framer_out``
from ``core_rst_n`` and ``pkt_rst_n``   6      1,553   func: the four synchronizer flops and
                                                       both bypass mux inputs; shift: every
                                                       register reset pin, through the bypass
======================================  =====  ======  ====================================

The sum is 164 in func and 1,711 in shift, twice that over both exceptions of
each pair, which is the 3,750. Each matches only what its comment names: the
``*stage1_q*`` pattern also meets the reset synchronizers' first stages, whose
D input is tied and starts no path, and the FIFO exceptions end only in the
registers that take a word after the synchronized pointer shows it.

Routing
-------

The global route of r19 ended its first pass with 2 gcell edges short of
tracks and the tightest area at 139% of what detailed routing can fill, near
(924.6, 1035.0) um where H2 meets V1, against 0 edges and 137% near
(924.6, 427.8) um before the change. After the repairs at global route the
router counted 6 and then 7 edges short. Detailed routing ended with 0
violations, and sign-off's DRC and LVS are clean, but the routing margin that
the bus order needed is smaller than before, not larger.

ECO revision
------------

Run r20 rebuilt the ECO revision on r19's database: 54 cells added (13 of them
flops), 0 moved or resized, and its full ``signoff run`` gave SIGNOFF PASS with
31 checks. Its new reset flops joined their model flops' leaves of the reset
tree. Worst setup is +0.319 ns (func, ss) and +0.999 ns (shift, ss), hold
+0.151 ns (ff), as the base's within 3 ps.

Not checked
-----------

The SRAM figures rest on the typical view beyond its table. The reset report
reads arrivals at the slow corner only, and its figures before the tree stage
(placement) use estimated clocks, so the table compares final layouts alone.
