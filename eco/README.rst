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
copies and the routed base database.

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
them. The revision therefore adds 13 flops: two for each of the three leak
registers, six for the kept value and ``update_stage[4]``.

``leak_bench.patch`` adds the run ``leak`` to the testbench. It runs the cases
``eco_leak_none``, ``eco_leak_quarter``, ``eco_leak_eighth`` and
``eco_leak_sixteenth`` (the saturate scenario at each leak value, written by
``model/make_cases.py --eco``) and compares bins, STATUS and strobes with the
model. The bench allows twelve runs, so ``design.json`` of the revision replaces
the run ``lanes`` by ``leak``, which runs the lane cases after its own.

Netlist change
--------------

No tool computes the functional patch, so ``leak_eco.tcl`` writes it as cells
on the routed base database. The nets that carry the halved value are found by
``kept_nets.py``, which simulates the base netlist on random words and compares
every net of the bin update's cone with ``kept_energy`` as the RTL defines it.
It also checks that no gate behind those nets reads a stored energy bit any
other way. Everything else is found by name and by structure: the registers of
the same configuration word serve as models for clock leaf, scan enable, reset
and enable mux, and the busy gate is the one load of ``update_stage[3]`` that
reads stages 1 and 2 as well.

The cells added in the run on the base database of ``build/isonzo/layout/final``
(``make eco``, log ``build/isonzo-eco/logs/leak_eco.log``):

================================  =====  =========================================
group                             cells  cells used
================================  =====  =========================================
leak registers                    6      sedfxtp_1, sdfrtp_1, sdfrtp_2
their hold muxes                  4      a22o_1
leak decode, share, subtraction   34     nand2, nand3, and2b, xnor2, a21o, a221o,
                                         mux2 and others, mostly at drive 2
kept register, update_stage[4]    7      sedfxtp_2, sdfrtp_4
inverters, busy gate              3      inv_2, or2_2
================================  =====  =========================================

Every base cell is LOCKED while the new cells are legalized, so none moves. The
nets whose pins changed lose their wires, and the incremental global route and
the detailed router route them again before the fill goes back in. Each group of
new flops joins the chain of the nearest scan flop on the same clock leaf, ahead
of it, and the chain file of the revision is the base's with those chains
longer (chains 1 and 2 grow to 1,366 flops, within 10% of the others).

Results
-------

From ``make eco`` and the targets of ``make eco-checks`` on the base database above:

===============================  ======================================================
figure                           value
===============================  ======================================================
cells added, removed             54, 0 (``checks/eco_compare.py`` and sign-off's frozen)
cells resized, moved             0, 0
setup, ss_100C_1v60, func        0.521 ns worst, 1.945 ns on the leak path
hold, ff_n40C_1v95, func         0.157 ns worst, 0.584 ns on the leak path
router DRC, antenna              0 violations, 0 nets
equivalence, patched RTL         proved (``make eco-equiv``)
scan shift                       8 chains, 0 mismatches
===============================  ======================================================

The sign-off checks run on the variant eco, each with SIGNOFF PARTIAL as the
verdict of a run with ``--only`` or ``--early``:

=====================  ===========================  =========================================
target                 checks                       result
=====================  ===========================  =========================================
make eco-bench         lock, design, bench          pass, 12 runs, the run ``leak`` included
make eco-logic         frozen, equiv                pass, 13 added clock sinks under except,
                                                    738 nets rerouted
make eco-early         lock, placement, sdc,        pass
                       constrained, exceptions
=====================  ===========================  =========================================

The whole sign-off of the variant (timing with extracted parasitics, gate
simulation, coverage, mutants, DRC, LVS, power and drop) has not been run.

Make targets
------------

=================  ==========================================================
target             what it does
=================  ==========================================================
eco                patched sources, kept nets, the ECO, GDS, comparison
eco-synth          synthesis of the patched RTL (files.synth of the variant)
eco-checks         comparison, equivalence, scan shift and the bad inputs of
                   the project's own checks
eco-bench          sign-off lock, design and bench of the variant
eco-logic          sign-off frozen and equiv of the variant
eco-early          sign-off early run on the ECO's DEF
=================  ==========================================================

``ECO_BASE`` and ``ECO_BASE_CHAINS`` name another base database and its chain
file.
