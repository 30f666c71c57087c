Integration notes
=================

Isonzo-CS is delivered as one flat hard block, ``isonzo``, with nine SRAM
macros inside. There is no hierarchy to integrate below it. This note is for
the chip team that places it next to the front end and the packet
interconnect.

Outline and pins
----------------

The die is a rectangle of 2,416.38 by 1,520.48 um with the long edges north
and south. The core, where the rows are, is 2,396.14 by 1,498.72 um and starts
10.12 um in from the west edge and 10.88 um up from the south edge. The block
routes its own wires in that margin too, so it is not free space.

.. include:: pin_edges.rst

The front-end pins leave the south edge at the pocket east of ``u_fft``, so
the front end should sit south of that point with its flops close to the edge.
The budgets give the block 4.2 ns of the 12.0 ns period in each direction and
leave 7.8 ns to the front end and the wires between. The packet streams leave the west edge at the mouths of the two
horizontal channels, ``pkt_out_*`` with ``pkt_clk`` and ``pkt_rst_n`` at the
lower one (H1) and ``pkt_in_*`` at the upper one (H2). ``ts_strobe`` leaves the
east edge at H2.

Pin order
~~~~~~~~~

The buses are not in bit order. We designed an order with every bus in bit
order at a fixed pitch, but it failed global routing inside the locked outline
in runs r16 to r18, each with a different floorplan or placement change, and
missed the global-route gate again in runs r25 and r26, the last at the pin
placer's own pitch on a reshaped die. The pins are therefore in the order that
the pin placer chose for the netlist of release 1.3. From release 1.4 on, the
pin stage places every pin from a committed table (``flow/pins.csv``) at
release 1.3's places, so a change of the netlist moves no pin. A neighbour laid
out against release 1.2 must take the places again, because the gated netlist of
release 1.3 moved the pins along their edges (``core_clk``, for example, from
1,390.35 to 1,379.31 um).

A neighbour must take the order from the Pin order document, which lists every
pin with its position, or from ``pin_order.txt`` in the hand-off. The tables
below give each bus's span and how its bits run. Positions are pin centres,
counted from the west end of the south edge and from the south end of the west
edge. Where spans overlap, the pin placer interleaved the buses.

.. include:: pin_buses.rst

Layers and what may go over the block
-------------------------------------

The block uses met1 to met4 for signals and the clock tree, and met5 only for
its supply straps. The straps are its only met5 shapes. No signal of the block
is on met5.

The chip must not route over the block on met1 to met4, nor put met5 of its
own over the block anywhere but on the straps. The abstract LEF says the same
to the chip's tools, because it obstructs every layer from li1 to met5 over
the whole outline beside the pin shapes (seen in an abstract written from the
run r19 layout with the hand-off's options).

Halo
~~~~

The pins are on the die edge and the block's wires fill its margin, so a
neighbour's wire can reach a pin only from outside the die, straight on the
pin's layer. Because the buses are not in bit order, the chip needs a channel
outside the south and west edges in which to put them back in order. If every
wire of the edge is given its own track across that channel, the channel needs
one track per pin:

======  =============================  ====================  ============
edge    pins and layer                 tracks across it      halo
======  =============================  ====================  ============
south   44 on met2                     44 on met3, 0.68 um   30 um
west    70 on met3                     70 on met2, 0.46 um   32.2 um
======  =============================  ====================  ============

So the chip should keep its cells and other blocks at least 30 um off the south
edge and 32.2 um off the west edge along the spans that the edge table in
Outline and pins gives. A router that also uses met1 and met4 for the
reordering will need less. The north and east pins need room for one wire each
and no reordering.

Clocks and resets
-----------------

``core_clk`` (south edge) runs at 83.33 MHz and ``pkt_clk`` (west edge) at
50 MHz, with no phase relation. Each clock has a tree of its own inside the
block, from the pin to 9,536 core_clk registers and 364 pkt_clk registers in
the base revision, and to the 46 spare flops beside them. 151 clock gates
stand in the core tree, each register gate at the head of its group's
branches and ten at the memories (specification, sections Clock distribution
and Clock power and routed balance).

Insertion delay
~~~~~~~~~~~~~~~

Release 1.4 changed the insertion delay of core_clk as an interface change,
and the chip's core_clk tree is tuned to its means: 3.402 ns at ss, 1.881 ns at
tt and 1.236 ns at ff (release 1.3's were 4.490, 2.488 and 1.637 ns). The
means of release 1.6's candidate in the table below are 0.051 ns later at ss,
0.016 ns at tt and 0.002 ns at ff, within the 0.15 ns that the chip's tree
tuned to 1.4 allows, so the chip's tree needs no retune. pkt_clk's tree is
unchanged.

The table is generated by the base's hand-off (``make handoff``, which compares
it with its own) from the final layout, by ``flow/clock_latency.tcl`` with
each corner in a session of its own, the functional constraints, the clock pin
driven by ``buf_2`` as in the port constraints, the 5% OCV derate taken off,
and the hand-off's SPEF of that corner. The figures are the rising-edge arrival
at the register clock pins, counted from the clock pin of the block.

.. include:: insertion_table.rst

The SRAM clock pins are the ten live ones (``clk0`` of every macro and
``clk1`` of ``u_fft``), each behind the clock gate of its wrapper. The other
eight ``clk1`` pins are tied low. The SRAMs have a typical view only, so the
load of their clock pins and every figure of those pins are estimates. The ECO
revision keeps this tree, frozen, with its new registers on spare flops that
the base already clocks.

The port budgets below count from the mean arrival at the block's registers.
The chip's tree should therefore reach each clock pin earlier than the
neighbour's registers by the mean insertion delay of the table, so that the
block's registers and the neighbour's see the same edge.

Resets
~~~~~~

Each reset is asserted asynchronously and released inside through a
synchronizer on its own clock, so neither needs a timing relation to the
clocks. Both clocks must run while either reset is low, and each reset must
stay low for at least 480 ns (24 cycles of pkt_clk, 40 of core_clk). A reset of
one domain alone does the following at the ports (Isonzo-CS interface,
section Resets):

=================  ====================================  =================================
port               core_rst_n alone                      pkt_rst_n alone
=================  ====================================  =================================
fe_freq_word       0                                     unaffected
ts_strobe          no pulse                              unaffected
pkt_in_ready       low within 4 pkt_clk cycles           low at once
pkt_out_*          report under way padded to its        ``pkt_out_valid`` low at once
                   length with 0 words
=================  ====================================  =================================

Either reset empties both FIFOs and drops the command under way with no
report. ``pkt_in_ready`` rises within 16 pkt_clk cycles after both resets have
ended, and the first word offered in that cycle is accepted.

Front end
---------

``fe_freq_word`` is the frequency that the front end removes from its input,
in steps of 58.59375 Hz (7.5 kHz is 128 steps, and the step is 3.84 MHz divided
by 2^16, so a 16-bit phase accumulator that adds the word once a sample
implements it exactly). The front end applies a new word from the first input
sample after the ``fe_freq_load`` pulse.

The lanes centre the PSS, which is SSB subcarrier 119 (the PSS occupies
subcarriers 56 to 182). The front end must therefore be tuned so that SSB
subcarrier 119 lies at zero frequency, 15 kHz below the synchronization raster
point (SSB subcarrier 120). The centre word of START stands for reference error
alone, in a first pass as in a second one, because tracking takes the whole
refined word as reference error. A first pass starts with a centre word of 0.

With five lanes a single pass covers 15 kHz either side of the centre word. A
10 ppm reference at 2.2 GHz can put the cell 22 kHz off, so a host that finds
no cell in one pass starts a second one around a centre 15 kHz higher or lower.

In tracking, ``ts_strobe`` pulses 47 core cycles after the ``fe_valid`` of input
``2u + 1``, where ``u`` is the tracked sample, once for each SSB whose tracked
energy clears the lock threshold, also where the peak drifts across the start
of a burst. The first three tracking measurements after a START only place the
tracking filter and send no strobe, so the first strobe comes with the fourth
SSB after the settle burst. The tracked sample is the decimated sample nearest
the PSS peak, or either sample where the peak lies within 0.1 sample of the
half-way point between two samples. This holds wherever only noise lies under
the PSS, as at every SSB period of the standard (5 ms or more).

Timing budgets
--------------

==============================  ==============  ==============  ==========
ports                           clock           input delay     output
==============================  ==============  ==============  ==========
fe_valid, fe_i, fe_q            core_clk        7.8 ns          -
fe_freq_word, fe_freq_load      core_clk        -               7.8 ns
ts_strobe                       core_clk        -               5.4 ns
pkt_in_*, pkt_out_ready         pkt_clk         9.0 ns          -
pkt_in_ready, pkt_out_*         pkt_clk         -               9.0 ns
scan_in, scan_en, scan_out      shift (40 ns)   10 ns           10 ns
==============================  ==============  ==============  ==========

Inputs are taken as driven by ``sky130_fd_sc_hd__buf_2`` and outputs as loaded
with 15 fF. Delays count from the mean clock arrival at the block's registers.
Every input is taken by a flop and every output comes from a flop, so no port
path passes through a macro and the budgets do not rest on the SRAM views. In
func mode ``scan_out[0]`` to ``scan_out[6]`` are given 6.0 ns on core_clk and
``scan_out[7]`` 10 ns on pkt_clk, because the last flop of each chain is a
functional register.

Power
-----

The supply pins are the met5 straps, ``VPWR`` and ``VGND``, 56 of each. They
run across the core from x = 10.12 to 2,406.26 um, 1.6 um wide, and alternate
between the two nets every 13.6 um, so each net has a strap every 27.2 um. One
strap of each net, next to the south and north core edges, is broken into
pieces. Under them are met4 straps in the channels and met1 rails. There is no
routing layer above met5, so the chip's grid can join the straps only on met5,
for example by laying its own straps over them at the same place and width and
carrying them past the west and east edges.

The static drop inside the block must stay within 2% of the supply on each
rail, measured from its met5 pins, with 6 mW in every macro. That is the
block's share as the specification gives it. The drop of the chip's grid from
the bumps to those pins adds to it and must be budgeted at the chip level. The
project README (Targets and results) gives the measured drop with its run,
0.044% in run r09 with every met5 strap fed, so the chip must feed every strap
for the block's figure to hold.

The block's power is 77.83 mW on the workload run of the top-level testbench
(the PSS search of one case at the fastest input cadence, 4.11 ms at
tt_025C_1v80, mode func), by sign-off's figure of the base revision's run r82;
54 mW of it is the 6 mW a macro that the specification charges for the supply
check. The memories' clocks are gated inside their wrappers and the rarely
loaded register groups behind clock gates of their own. All of this lies
inside the block: its pins (from the committed pin table, at release 1.3's
places), their timing budgets, the clock and reset ports and the power pins are
unchanged, and the chip sees the same interface but for the clock's insertion
delay (section Insertion delay).

Fill and density
----------------

Filler cells are placed in every gap of the rows. No metal fill is drawn in
the block, and its DRC ran without the metal density rules. Metal fill and the
density check must therefore be done at the chip level, over the block's
shapes too.

Test
----

Every flop is on one of 8 scan chains, ``scan_in[i]`` to ``scan_out[i]``.
Chain 7 holds the pkt_clk flops and chains 0 to 6 the core_clk flops, so no
chain changes clock. With ``test_mode`` high every clock gate is open and the
reset synchronizers pass the reset pins straight through. Shift runs at 25 MHz
on both clock pins with ``scan_en`` high. ``test_mode`` and ``scan_en`` must be
tied or driven to 0 in functional use.

ECO revision
------------

The ECO revision adds leaky bin combining. At the ports it changes one thing:
the 2-bit ``leak`` field, bits 9:8 of CONFIGURE payload word 1, which the base
revision reads as reserved, selects how much each bin loses before the new
energy is added (0 none, 1 a quarter, 2 an eighth, 3 a sixteenth). A START
copies it into the working configuration with the other fields. A host that
writes 0 there sees the base revision's behaviour.

Nothing else at the interface moves. The Pin order document compared the 133
signal pins of both revisions by name, layer, shape, position and orientation
and found them equal, and the macros, clock tree and power grid are frozen.
The ECO revision can take the base revision's place without a change to the
chip's floorplan, grid or clock tree, with its own hand-off views.

The ECO revision is a change in metal alone on the base's spare cells. Its
layout has every cell and fill cell of the base in its place and the same
li1, via4 and met5, so of the block's masks only mcon, met1, via, met2, via2,
met3, via3 and met4 differ from the base's. Every pin shape and the power grid
(met1 rails, met4 and met5 straps) are the base's.

Spare cells
-----------

The base carries 1,034 spare cells in 46 clusters, so that a late change can
be made in metal alone: 31 scan flops with enable (``sedfxtp_2``), 23 with
reset (``sdfrtp_2``), 78 ``mux2_2``, 136 ``nand2_2``, 98 ``nor2_2``, 130
``inv_2``, 46 ``xor2_2``, 52 ``xnor2_2``, 52 ``a21oi_2``, 46 ``o21ai_2``, 86
``buf_2``, 46 ``clkdlybuf4s25_2``, 164 ``diode_2`` and one ``conb_1`` a
cluster (run r82). Their instances are named ``spare_CLUSTER_TYPE_N``. Fourteen
clusters lie beside the logic of the leaky change, the others along the
channels at about 200 um. The ECO revision takes 63 of them. A spare gate's
inputs are tied to its cluster's tie cell and its output is open; a spare flop
loads 0 at every clock edge, sits on a core_clk leaf that no clock gate drives
and is part of a scan chain of the core domain. To the chip the spares are ordinary cells of the block: they draw
leakage and, for the flops, clock power, which the Liberty views include.

Hand-off views
--------------

``make handoff`` builds the views of the base revision in
``build/isonzo/handoff``, and ``make handoff-eco`` those of the ECO revision in
``build/isonzo-eco/handoff``:

========================  ==============================================================
file                      contents
========================  ==============================================================
final.gds                 layout
isonzo.lef                abstract, written at tt, with every occupied layer obstructed
isonzo_CORNER.lib         timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                          one corner a session, from the corner's resolved func SDC
                          without its driving cells
final.v, final.pg.v       netlist without and with the supply pins
isonzo_CORNER.spef        parasitics from the final DEF, maximum rules at ss, nominal
                          at tt, minimum at ff
isonzo_MODE_CORNER.sdc    resolved constraints for func and shift at each corner
pin_order.txt             pins along each edge
readback.txt              every view read back in a fresh session, PASS or FAIL a line
MANIFEST.csv              each file with its kind, corner, mode, sha256, commit and run
========================  ==============================================================

The hand-off views are written from the final layout, not from the
specification's figures, and this note does not replace them.
