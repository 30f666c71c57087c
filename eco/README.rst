Leaky bin combining
===================

The leaky revision of Isonzo-CS changes one thing in the search: before the new
energy of a bin is added, the stored value loses a share of itself. The share is
chosen by the 2-bit leak field of the configuration (Isonzo-CS interface, section
Configuration), which a START copies into the working configuration like every
other field. After the block exponent's halving, with ``kept = old >> h``, the bin
becomes

``min(63, kept - (kept >> (leak + 1)) + c)``

for leak 1, 2 and 3 (a quarter, an eighth, a sixteenth), and ``min(63, kept + c)``
for leak 0, exactly as in the base revision (Isonzo-CS specification, section
Bins and combining). For example, a bin that holds 40 in a burst with h = 0 and
leak 2 keeps 40 - 5 = 35 before ``c`` is added.

The base revision stays as it is: ``make`` builds it from ``rtl/`` and ``flow/``,
and the leaky revision is built beside it in ``build/isonzo-eco/`` from patched
copies and the routed base database, whose spare cells it takes.

RTL
---

``leak_rtl.patch`` changes three modules of the copy:

==========  ===================================================================
module      change
==========  ===================================================================
acq_ctrl    working register ``leak``, reset to 0 and loaded from ``cfg_leak``
            at START
bin_comb    input ``leak``, the share ``halved >> (leak + 1)`` and its
            subtraction, a register for the kept value at ``update_stage[3]``
            and the write one cycle later, at ``update_stage[4]``
isonzo      the wire from ``acq_ctrl`` to ``bin_comb``
==========  ===================================================================

The kept value is registered because the share and the subtraction do not fit in
the cycle after the stored byte arrives. In a trial ECO on an earlier routed base
database, a first version without the register missed setup at ss_100C_1v60 by
1.41 ns on the path from ``update_macro``
through the byte select, the subtraction and the adder to ``winner_root``. The
extra stage costs nothing visible: a bin update comes once every 173 cycles, the
read data of the bin macros is held until the next read, and ``busy`` covers
the new stage.

The decoder's ``payload_leak`` and ``cfg_leak`` registers are in the base RTL
already, but synthesis removed them from the base netlist since nothing read
them. The revision therefore needs 13 flops: two for each of the three leak
registers, six for the kept value and ``update_stage[4]``. It takes them from the
base's spare cells.

``leak_bench.patch`` adds the run ``leak`` to the testbench. It runs the cases
``eco_leak_none``, ``eco_leak_quarter``, ``eco_leak_eighth`` and
``eco_leak_sixteenth`` (the saturate scenario at each leak value, written by
``model/make_cases.py --eco``) and compares bins, STATUS and strobes with the
model. The bench allows twelve runs, so ``design.json`` of the revision replaces
the run ``lanes`` by ``leak``, which runs the lane cases after its own.

Netlist change in metal alone
-----------------------------

The base carries spare cells (Isonzo-CS specification, section Spare cells), so
the change is made in metal alone: ``leak_metal.tcl`` maps the patch onto spare
cells of the routed base database, cuts their tie connections and wires them
into the logic. It adds, removes, moves and resizes no cell, and only the nets
whose pins changed lose their wires and are routed again on met1 to met4. The
nets that carry the halved value are found by ``kept_nets.py``, which simulates
the base netlist on random words and compares every net of the bin update's
cone with ``kept_energy`` as the RTL defines it. Where synthesis folded a bit into
the gates that read it, the finder gives the pairs of nets whose AND is the bit
or whose OR is its complement. In release 1.6's base ``kept_energy[5]`` was the
AND of the stored bit 5 and the complement of ``halve``, read by one and3 and
one a21o; in release 1.7's it was the NOR of ``halve`` and the stored bit's
complement, read by an o21bai and a nor3b, and in release 1.8's it is an AND
pair again. The change makes the bit from the
first pair with a spare nand2 and an inverter, or a spare nor2, and joins both
of a pair's pins of each reading gate to the kept register, or to its
complement for an OR pair. Everything else is found by
name and by structure: the registers of the same configuration word give the
hold multiplexer's load net and the place of a new register, and the busy gate
is the one load of ``update_stage[3]`` that reads stages 1 and 2 as well.

Each function takes the nearest free spare of its type to the drivers of its
inputs; the leak field's decode takes the spares beside the share that it
feeds. The share and the subtraction are written in the spare types alone:
nand2 pairs and a21oi for the share's complement, nor2, xor2 and a21oi with
inverters for the borrow chain, xnor2 and a mux2 for the result. A register with
reset and enable is an sdfrtp with a mux2 hold loop, and joins the nearest core
reset leaf that stays within the reset tree's rules. The spare flops keep their
clock leaves and scan links from the base, so the chains and the chain file do
not change.

After the route, OpenROAD's checker lists the antenna sinks with the platform
LEF, as for the base, and ``flow/spare_diodes.tcl`` joins a free spare diode to
each listed net next to its sink and routes it again.

Results
-------

From ``make eco`` and the targets of ``make eco-checks`` on the base of run r94,
and the revision's sign-off (run r95, SIGNOFF PASS):

=================================  ======================================================
figure                             value
=================================  ======================================================
spares used                        63 of 1,026: 8 sedfxtp, 5 sdfrtp, 5 mux2, 10 nand2,
                                   8 nor2, 8 inv, 5 buf, 5 a21oi, 3 xor2, 6 xnor2; the
                                   farthest 117.1 um from the point it serves
cells added, removed               0, 0 (sign-off's frozen check)
cells resized, moved               0, 0
nets rerouted                      1,025
held layers                        base_layers, via4, met5 (frozen); 36 GDS layers but
                                   mcon, met1 to met4 and via to via3 equal once merged
                                   (``make check-mask-layers``)
leak path, layout's extraction     +0.723 ns of setup at ss, +0.717 ns of hold at ff
router DRC, antenna                0 violations
equivalence, patched RTL           equivalent (exit 0) once the tree's 102 gate
                                   copies are merged into their 27 originals, each
                                   proved on the original's inputs first
scan shift, four-state check       8 chains, 0 mismatches; PASS
=================================  ======================================================

The base gates the clocks of the registers beside the leak fields (the
specification's section Power), while the leak fields and the change's own
registers stay enable flops on the free clock, on spare flops that ungated
leaves clock. The mapping therefore takes the working copy's load from its
clock gate's enable and the other loads from the enables kept inside the gated
groups. The two kept bits of weak base drivers take a spare buffer, and the top
kept bit's register the nearest spare flop first, which took the leak path from
-0.436 ns (run r57's base) to a positive slack. Release 1.4's revision had
+0.730 and +0.668 ns (run r83), release 1.3's
+0.743 and +0.557 ns (run r66), release 1.2's +1.677 and +0.544 ns, and
release 1.1's, which added 54 cells,
+1.945 and +0.584 ns.

Make targets
------------

=================  ==========================================================
target             what it does
=================  ==========================================================
eco                patched sources, kept nets, the change in metal, GDS
eco-synth          synthesis of the patched RTL (files.synth of the variant)
eco-checks         mask comparison, equivalence, scan shift and the bad
                   inputs of the project's own checks
eco-bench          sign-off lock, design and bench of the variant
eco-logic          sign-off frozen and equiv of the variant
eco-early          sign-off early run on the ECO's DEF
=================  ==========================================================

``ECO_BASE`` and ``ECO_BASE_CHAINS`` name another base database and its chain
file.
