Buses in bit order: a failed trial
==================================

Run r12 tried the front-end and packet buses in bit order on the flow of commit
8bf06f1, whose layout scripts later commits keep. The pin stage kept its regions
by edge and added four ordered groups (``set_io_pin_constraint -group -order``):
fe_valid, fe_i[0..11] and fe_q[0..11]; fe_freq_load and fe_freq_word[0..15];
pkt_in_data[0..31] with its valid and ready; pkt_out_data[0..31] with its valid
and ready. The pins came out in that order within their regions, west to east
and south to north. The run stopped at global route. The change was not
committed.

=============================================  ==================  ==================
global route                                   flow as committed   buses in order
=============================================  ==================  ==================
overflow at the end (tracks, gcell edges)      3,801 on 2,145      3,926 on 1,984
gcell edges short of free tracks               0                   58
tightest area (um), share of what fits         (924.6, 427.8),     (1752.6, 1476.6),
                                               137%                138%
wire length (um)                               4,405,650           4,310,003
result                                         routed              stopped, congested
=============================================  ==================  ==================

The router also reported 842 nets that must cross the edge of the area east of
x = 1,704 um and north of y = 442 um, against 814 tracks there, around u_bins1,
u_bins3 and u_bins4. The pins moved only within their regions, south and west,
so the miss in the north-east comes from a placement that changed as a whole,
not from the pins themselves. The committed flow closes global route with no
edge short of tracks but with little to spare, and a change anywhere can move
its congestion. Ordering the buses needs more routing room in the east column
first (a wider channel or lower density there). It stays open, and the hand-off
lists the pins in the order that the pin placer chose.
