Leaky combining by ECO
======================

The ECO revision adds the leak to the bin update on the routed base database
(run r08, commit 7b4b952). Two findings shaped it.

Synthesis of the base had removed the decoder's ``payload_leak`` and
``cfg_leak`` registers, since nothing read them, so the ECO adds them back
with the working copy in acq_ctrl: 6 flops for the field instead of the
planned 2. A single-cycle leak path missed setup by 1.41 ns on a trial, from
the byte select of the read data through the leak and the adder to the root
field, so the patched RTL registers the kept value and writes the bin one
cycle later: 7 more flops.

=================================  ==================
figure (ECO stage and comparison)  value
=================================  ==================
cells added                        54 (13 flops)
cells removed, resized, moved      0, 0, 0
nets rerouted                      738
setup slack at ss, worst           0.521 ns
setup slack on the leak path       1.945 ns
hold slack at ff, worst            0.157 ns
router markers                     0 (903 in the first pass)
antenna nets                       0
=================================  ==================

The new flops sit on existing core_clk leaf nets, and chains 1 and 2 take them
(1,366 flops each, within 10% of the others). The ECO netlist was proved equal
to the patched RTL's synthesis, the frozen check passed, the scan shift
passed on all 8 chains, and the leak run of the bench passed on the patched
RTL and failed on the base RTL, as it must.
