Routing the channels
====================

The first global route after the clock tree (the placement of run r05) left
606 to 655 gcell edges short of tracks, all in H2 between x = 450 and 700 um.
A congestion map binned to 100 um and a count of the nets crossing x = 600 um
inside H2 by driver showed 274 nets, of which 114 to 123 came from
``u_pkt_if.u_report_fifo.storage``: the 8 by 32 storage flops of both packet
FIFOs were packed at the west end of H2, and their read multiplexers filled
the channel.

================================================  ============================
change, global route after the tree               edges short of tracks
================================================  ============================
flow as placed (r05)                              606 to 655, H2 west of V1
both packet streams at the H2 mouth               655 (reverted)
fence for both FIFOs at the west end of H2        4,614 at the H2 mouth (dropped)
15 um keep-outs on every edge                     1,272 in the west strip (dropped)
6.9 um macro halo                                 293 in the west strip (dropped)
FIFO storage flops padded by 2 sites              485
FIFO storage flops padded by 4 sites              12 (kept)
FIFO storage flops padded by 6 sites              1,559 at V2/H2 (not kept)
met1 capacity cut by 0.2 before global route      7 (kept)
north keep-out 15 um, spare 6.9 um step to H1     0 (kept)
================================================  ============================

The north keep-out went from 20 to 15 um, the plan's minimum, and the spare
grid step widened H1, which carries the frequency lanes, to 107.86 um. The
floorplan check still passes (47.2% utilization). The route is sensitive:
one site of padding moves the hot spot across the die, and the same settings
gave 4 and 0 short edges in two builds. Detailed routing cleared every case,
with 14,908 markers in its first pass and 0 at the end (run r07).
