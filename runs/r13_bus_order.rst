Buses in bit order: three attempts
==================================

The front-end and packet buses were placed in a designed order: each group in
bit order at a fixed pitch, ``fe_valid``, ``fe_i[0..11]`` and ``fe_q[0..11]``,
then ``fe_freq_load`` and ``fe_freq_word[0..15]``, then ``core_rst_n`` and
``core_clk``, west to east on the south edge at 4.6 um (ten met2 tracks);
``pkt_in_data[0..31]`` with its valid and ready at the mouth of H2, and
``pkt_rst_n``, ``pkt_clk``, ``pkt_out_data[0..31]`` with its valid and ready at
the mouth of H1, south to north on the west edge at 2.72 um (four met3 tracks).
The pin stage placed every pin where the order asks, and the floorplan check
held them to it. Runs r16 to r18 each tried one change to the floorplan or
placement that the router's reports pointed to, and each was judged at global
route. All three stopped there, so the committed flow keeps the order that the
pin placer chooses, and the item stays open.

The cause
---------

Run r12 stopped with 842 nets that had to cross into the area east of x =
1,704 um and north of y = 442 um against 814 tracks. Counting the placed
design of the committed flow (``flow/region_nets.tcl``, which commit 4428438
holds, on its
``8_placed.odb``) gave 746 nets crossing that edge. Only 39 of them are
SRAM pins. The rest are logic that the placer spread into the east ends of H1
and H2, which lead nowhere but to the faces of ``u_bins1``, ``u_bins3`` and
``u_bins4``: about 950 flops of ``u_pss_corr``, 420 of ``u_freq_comb`` and
4,600 unnamed gates. The density target of 0.52 against a utilization of 47%
leaves the placer no room to keep logic near its fan-in, so it fills every
dead end, and each net from there must leave through a channel mouth at V2.
The channel between ``u_bins0`` and ``u_bins2`` (H2 in the middle column) is
as close to its limit: 592 nets cross its edge, and r16 and r17 show that the
router counts about 608 tracks there. Four port 0 faces (``u_bins0`` to
``u_bins3``) meet where V2 crosses H2, and the shared bin address and write
data run to all five bin macros.

=====================================  ==========  ==========  ==========  ==========
global route                           committed   r16         r17         r18
=====================================  ==========  ==========  ==========  ==========
gcell edges short of tracks at end     0           22          198         226
tightest area, share of capacity       137%        147%        160%        152%
tightest area, lower left corner (um)  924.6,      1531.8,     1807.8,     621.0,
                                       427.8       979.8       469.2       1007.4
nets into the east column (placed)     746         618         -           -
nets into H2, middle column (placed)   592         618         -           -
router's count where it stopped        -           647 on 608  625 on 607  822 on 820
result                                 routed      stopped     stopped     stopped
=====================================  ==========  ==========  ==========  ==========

r16: dead ends kept free of logic
---------------------------------

Soft placement blockages covered the east ends of H1 and H2 beyond 400 um from
V2, past the write-data pins of the east column's faces, and the strip between
the east column and the core edge from row 1 up. The nets into the east column
fell from 746 to 618, as intended, but the logic moved into H2 of the middle
column, whose crossings rose from 592 to 618 (the router counted 647 against
608 tracks), and 22 gcell edges stayed short at the west mouth of H2 at V2.
This run used the committed synthesis, before the reset tree and the SRAM
transition limit.

r17: the same with routability-driven placement
-----------------------------------------------

Global placement was also given ``-routability_driven``, so that it would
inflate cells where its own route estimate runs short. It made the middle
column no better (625 nets on 607 tracks) and the south mouth of the east
column worse: 198 edges short, with the tightest area at 160% where H1 meets
the face of ``u_bins4``.

r18: port 0 faces spread over the crossings
-------------------------------------------

``u_bins2`` was turned to MX, so that its port 0 faces the crossing of V1 and
H2, and ``u_bins3`` to R0, facing the crossing of V2 and H1, with no
blockages. Each crossing then serves two faces and the one at V1 and H1 three.
The shared address and write data of the bin macros now span both vertical
channels, and the router found 822 nets to cross the west edge of the east
column against 820 tracks, with 226 edges short and the tightest area at 152%
where ``u_cap0`` and ``u_bins2`` now face each other.

What stays open
---------------

None of the three changes found room for ordered buses inside the locked
outline. A change that could is a floorplan with a channel of its own for the
bin macros' shared buses, or the bin macros in one column, which the frozen RTL
and the plan's grid do not give without a new macro arrangement; it was not
tried. The hand-off lists the pins in the order that the pin placer chose in the
routed layout, and ``signoff/pending`` and the README list the bus order with
r16's figure as the best. r16 to r18 ran on copies of the working tree with
the changes above; none was committed. The designed pin order itself (the pin
stage and the floorplan check's order rules) was seen to place and check as
planned in r16.
