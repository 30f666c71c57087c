Integration notes
=================

Isonzo-CS is delivered as a hard block with its GDS, LEF, Liberty views,
netlist, SPEF and SDC. This note is for the chip team that places it next to
the front end and the packet interconnect.

Outline and pins
----------------

The block is a rectangle of 2,416 by 1,520 um (core 2,396 by 1,499 um),
the long edges north and south. The front-end pins leave the south edge at
the pocket east of ``u_fft``, so the front end should sit south of that point
with its flops close to the edge: the budgets leave 4.2 ns in each direction
inside the block and the same outside. The packet streams leave the west edge
at the mouths of the two horizontal channels, ``pkt_in_*`` at the upper one
and ``pkt_out_*`` at the lower one, with ``pkt_clk`` and ``pkt_rst_n`` beside
them. ``ts_strobe`` leaves the east edge at the upper channel. The test pins
are on the north edge. The pin order along each edge is written by
``make handoff`` into ``build/isonzo/handoff/pin_order.txt``. The pin placer
chose the order within each interface's span for the block's own wiring, so
the buses are not in bit order (``fe_i`` and ``fe_q`` interleave on the south
edge); a neighbour should take the order from that file.

Signal pins are on met2 to met4. The block uses met1 to met4 for signals, and
met5 only for its horizontal supply straps, which are its supply pins
(``VPWR`` and ``VGND``). The chip's grid connects to them from above.

Clocks and resets
-----------------

``core_clk`` runs at 83.33 MHz and ``pkt_clk`` at 50 MHz, with no phase
relation. Both must run while either reset is low, and each reset must stay
low for at least 480 ns. The resets are asserted asynchronously and released
inside through synchronizers, so they need no timing relation to the clocks.

Front end
---------

``fe_freq_word`` is the frequency that the front end removes from its input,
in steps of 58.59375 Hz (7.5 kHz is 128 steps, and the step is 3.84 MHz divided
by 2^16, so a 16-bit phase accumulator that adds the word once a sample
implements it exactly). The front end applies a new word from the first input
sample after the ``fe_freq_load`` pulse.

The lanes centre the PSS, which is SSB subcarrier 119 (the PSS occupies
subcarriers 56 to 182). When the front end is tuned to the synchronization
raster point, SSB subcarrier 120, the PSS lies one subcarrier (15 kHz) below
zero, so the host should start the search with a centre word of -256
(``0xFF00``), which keeps the cell in the middle lane.

With five lanes a single pass covers 15 kHz either side of the centre word. A
10 ppm reference at 2.2 GHz can put the cell 22 kHz off, so a host that finds
no cell in one pass starts a second one around a centre 15 kHz higher or lower.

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

Power
-----

The static drop inside the block is designed to stay within 2% of the supply
on each rail, measured from its met5 pins, with 6 mW in every macro. That is
the block's share: the drop of the chip's grid from the bumps to those pins
adds to it and must be budgeted at the chip level.

Test
----

Every flop is on one of 8 scan chains, ``scan_in[i]`` to ``scan_out[i]``.
Chain 7 holds the pkt_clk flops and chains 0 to 6 the core_clk flops, so no
chain changes clock. With ``test_mode`` high every clock gate is open and the
reset synchronizers pass the reset pins straight through. Shift runs at 25 MHz
on both clock pins with ``scan_en`` high.
