# Isonzo-CS

Isonzo-CS is the NR SSB acquisition engine of an industrial time-sync receiver.
It takes 12-bit I/Q at 3.84 Msps from the digital front end, decimates it to
1.92 Msps, searches the PSS of a private 5G RedCap cell over up to 16 bursts of
the 20 ms SSB period, refines and tracks the winner with a timing strobe,
captures the SSB through a 256-point FFT and identifies the cell ID and SSB
index. It is one flat sky130hd block, `isonzo`, with nine SRAM macros, clocked
at 83.33 MHz. Commands, configuration and reports travel as packets on 32-bit
valid/ready streams. Two revisions are delivered: the base, which carries 988
spare cells, and an ECO revision with leaky bin combining, made in metal alone
on those spares.

![final base layout](doc/images/isonzo_routed.png)

The picture is the final base revision of run r46 (`make routed-picture`):
nine SRAM macros in a 3 by 3 grid and the logic in the channels, wires not
drawn. The spare cells' sites are mapped over the base's congestion in
`doc/images/spare_sites.png` (specification, section Spare cells).

## Targets and results

The figures are from the full `signoff run` of each revision on the sources of
commit 73c5bd4: run r46 for the base with spare cells and run r47 for the ECO
revision in metal alone, both SIGNOFF PASS (`runs/r20_spares.rst`). Figures
marked (e) rest on the SRAMs' typical-only views, read beyond the last point of
their tables, and are estimates.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| setup at ss_100C_1v60, 12.0 ns, 5% OCV | slack 0 or more | +0.318 ns (e) | +0.318 ns (e) | r46, r47 |
| shift setup at ss, 40 ns | slack 0 or more | +0.991 ns | +0.992 ns | r46, r47 |
| hold, every corner and mode | slack 0 or more | +0.078 ns at ff | +0.078 ns at ff | r46, r47 |
| samples tested within | 43 cycles | 42 | 42 | r46, r47 (bench) |
| strobe after the peak sample | at most 56 cycles, equal on every burst | 47 on every burst | 47 on every burst | r46, r47 (bench) |
| frequency lanes | 5 to 9, nearest 37,000 cells | 5 | 5 | r01, r02 |
| cells | about 37,000, at most 74,000 | 38,582 synthesized, 47,403 placed with 988 spares | 38,507 synthesized, 47,403 placed | r46, r47 |
| die area | at most 3,675,000 um2 | 3,674,057 um2 | 3,674,057 um2 | r46, r47 |
| outline | rectangle 1.6:1, 46% at the start | core 2,396.14 x 1,498.72 um, 45.9% at the floorplan, 50.4% final | same, frozen | r46 |
| pin edges | front end south, packets west, strobe east | as planned | frozen | floorplan check |
| pin order for the neighbours | designed by the block's team | open: the pin placer's order (`doc/pin_order.rst`) | same | r16 to r18, r24 to r26, r39 to r42 |
| placement by region | the specification's region plan | open: flat placement, no plan given to the placer passed the global-route gate | same | r24, r25, r30 to r38 |
| SRAM input transition | 0.20 ns, derived in the specification | 0.171 ns at ss, 0.077 ns at ff | frozen layout | r46 |
| reset tree, core | designed distribution | depth 7, insertion 2.93 to 3.68 ns at ss | frozen | r46 |
| static IR drop | 2% per rail with 6 mW a macro | 0.044% | 0.044% | r46, r47 |
| power | (reported) | 102.74 mW | 102.74 mW | r46, r47 |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r46, r47 |
| spare cells | a metal-only path for late changes (specification) | 988 in 44 clusters | 58 used | r46, r47 |
| ECO size | at most 150 cells added, 400 moved | - | 0 added, 0 moved, 575 nets rerouted; masks mcon to met4 only | r47 |

Worst slack of sign-off in ns, setup / hold, by mode and corner:

| mode, corner | base (r46) | ECO (r47) | base of 1.1 (r19) |
|---|---|---|---|
| func, ss_100C_1v60 | 0.318 / 0.485 | 0.318 / 0.485 | 0.319 / 0.657 |
| func, tt_025C_1v80 | 2.155 / 0.156 | 2.156 / 0.156 | 2.156 / 0.291 |
| func, ff_n40C_1v95 | 2.774 / 0.078 | 2.775 / 0.078 | 2.778 / 0.151 |
| shift, ss_100C_1v60 | 0.991 / 0.485 | 0.992 / 0.485 | 1.002 / 0.657 |
| shift, tt_025C_1v80 | 4.963 / 0.156 | 4.964 / 0.156 | 4.968 / 0.291 |
| shift, ff_n40C_1v95 | 6.695 / 0.078 | 6.696 / 0.078 | 6.698 / 0.151 |

Every hold figure below r19's is the scan link from one spare flop,
`spare_ch1_5_sdfrtp_2_0`, to `u_ssb_capture.issue_index[5]`, timed in both
modes.

Utilization is the standard-cell area with taps over the core less the macros,
as the specification defines it; sign-off's utilisation_pct counts the macros
and reads 85.0%. The block is flat.

## What is closed and what is open

The RTL is frozen at commit 76c0176; the ECO revision's change is a patch in
`eco/`. Closed: the specification, interface, integration notes and review
table (`doc/`), the reference model and its cases, the RTL, the unit benches
(on the team's simulator), the top-level testbench (12 runs against the model,
99.5% of lines and 98.0% of branches covered, 29 of 30 mutants and 17 of 20 in
control logic caught), constraints for both modes, the flow from synthesis to
GDS with the SRAM input limit and the designed reset tree, the spare cells (a
stage on the routed base, designed and reviewed before their first layout,
with the check of their clocks), the ECO revision as a change in metal alone
on them, and the hand-off views of both revisions (`make handoff`, `make
handoff-eco`), each read back in a fresh session.

The revision's frozen check holds base_layers (the cells and the fill),
placement, clock tree, pins, pin order and outline, and of the drawn layers
via4 and met5. The check holds the layers that its `layers` key names, so
naming mcon, met1 to met4 and via to via3 there would forbid the change itself.
li1 is held by the project's mask comparison (`make check-mask-layers`), which
finds every layer but mcon, met1 to met4 and via to via3 equal to the base's once
merged: the frozen check counts the li1 landing of each new mcon via as an li1
change (190 in a trial), though it lies inside the pin.

Open, and listed where they stand:

- The front-end and packet buses are not in bit order. The designed order (a
  flow option until commit 4428438, `designed_pin_order`) missed the global-route gate (no gcell
  edge short of tracks after the first pass or the repairs, tightest area below
  r19's 139%) in every attempt (runs r16 to r18, r25 and r26). The best, run
  r26, puts the buses in order at the pin placer's own pitch on a die reshaped
  within the locked area, and ends with 0, 0 and 2 edges short and 139%
  (`runs/r16_region_plan.rst`; r16 to r18 in `runs/r13_bus_order.rst`).
  With the read registers of the bin memories anchored at their pins, the
  designed order completed global routing with two seeds of three, with 3 to
  10 edges still short after the repairs (run r35). `make check-pin-order`
  fails on the routed layout and is kept out of CI and the own checks for that
  reason. It stands in `signoff/pending`.
- No floorplan routes with margin at every placer seed. The grid routes with
  one seed of three (run r30). Three arrangements of turned memories in
  columns, with the logic in a band over the full height and the buses in the
  designed bit order, were judged at global route with three seeds each (runs
  r39 to r41, `runs/r19_turned_columns.rst`): every run stopped at the first
  pass with 1,254 to 10,053 gcell edges short and 7 to 16% of the die over
  capacity, and a probe that held units in the channels by regions (r42) did
  worse. Turned columns take the gaps and keep-outs from the logic, so the
  fill rises from 46% to 61% or more, and each cut through a column has about
  490 horizontal tracks, fewer than the nets that every arrangement put across
  it. The grid stays the released floorplan, and the pin order stays open.
- The placement does not follow the specification's region plan by
  construction. The flow states the plan's search path as regions
  (`region_boxes` in `flow/settings.tcl`) and reports after global placement
  how much of each the placement holds: the released placement keeps 88.5% of
  the front end's cell area and 77.7% of the lanes' inside their regions (run
  r36), with nothing holding them there. Every way of giving the placer the plan
  (fences, fences then spreading, guides, registers anchored at their pins,
  blockages of the dead ends and of H2) missed the global-route gate at the
  specification's outline (runs r24, r25, r30 to r35). The same settings give
  different results with other seeds of the placer: the released flow routes
  with one seed of three, so the layout has no routing margin, and which
  channel mouth overflows is a matter of the draw (`runs/r18_draws.rst`). At an
  aspect ratio of 1.52, outside the 1.6:1 outline, with the dead ends blocked,
  the designed order ran with no gcell edge short in one seed of three, and in
  one more with the read registers anchored, though never below 139%; taken
  through sign-off on copies of the tree, both routed with no violation and
  neither passed (r37: slew at the fe_freq_word port buffers, r38: setup
  -3.230 ns).
- The read flops of `u_bins1`, `u_bins3` and `u_bins4` sit 0.6 to 1.5 mm from
  their memories' data pins, and the registers of `fe_freq_word` and
  `fe_freq_load` about 1.7 mm from their pins behind two buffers, against the
  specification's placement rules; sign-off's timing and port budgets pass on
  both (design review P4, P5). The flow of commit 4428438 could hold them at
  their pins through global placement (`anchor_registers`); no run with it
  passed the global-route gate (run r35).
- Four mutants survive (21, 92, 99 and 100). The equivalence checker, run at
  each module's ports, found 21 and 100 different there in cycles that no
  reader takes and left 92 and 99 undecided; no test can tell them apart from
  the design (`runs/r12_mutants.rst`). This is reasoning, not a proof.
- The sign-off command runs the bench's 12 runs side by side in 63 to 90 s on
  this host, over its 40 s aim (a note, not a failure).
- The DRC deck ran without the metal density rules and no metal fill is drawn;
  fill and density belong to the chip.
- The refinement does not shift each lane's samples by its drift, and a bin's
  stored root is that of its last burst (design review, Open weaknesses).
- Every figure on the SRAM pins rests on a typical-only view beyond its table.
- The static drop is measured with every met5 strap fed, as the block's pins;
  the chip grid's own drop adds to it.
- The spare flops stand only where an ungated core_clk leaf lies within 80 um
  and takes them within the base's worst clock transition: 52 of the 91 in the
  mix. East of V2, where `u_pss_corr`, the lanes and the capture path are
  gated, the channel clusters have gates only, so a late change there that
  needs a register has to take one farther away or add it.
- The least hold margin is now +0.078 ns at ff, on the scan link from the spare
  flop `spare_ch1_5_sdfrtp_2_0`, which sits on another clock leaf than its
  chain neighbour (r19: +0.151 ns). The worst clock transition, 149.56 ps at
  tt against the 150 ps limit, is the base's own (r19 read the same).
- The spare stage's router also moved wires of nets beside the ones it routed
  (1,297 nets rerouted by the frozen check's count, 78 of them on purpose).

## Release 1.2

Release 1.2 puts spare cells into the base and rebuilds the leaky revision as a
change in metal alone on them. The base is release 1.1's routed layout, rebuilt
to the same final DEF by the flow without its unused options (run r43), with
988 spare cells inserted by a stage that locks every base cell and routes only
their nets (run r46); the revision takes 58 of them and changes only the masks
of mcon, met1 to met4 and via to via3 (run r47). The hand-off views of both
revisions are rebuilt, and the integration notes say where the spares are. The
release commit is baa1786, tagged `v1.2`. On it, `signoff run --release` of
each revision (runs r51 and r52) gave SIGNOFF PASS for both, with every figure
equal to the table above but the simulation wall time, and `make signoff` from
a clean checkout (run r50) ended with exit 0, a first attempt having stopped in
the hand-off views on a full disk (`runs/r20_spares.rst`). The figures
in `runs/signoff.csv` are those of `signoff run --record` (runs r48 and r49).
Release 1.1 stays buildable from its tag.

## Release 1.1

Release 1.1 holds the same views of both revisions as release 1.0, rebuilt from
its sources: the layout, the pins and every sign-off figure are unchanged. It
adds the placement regions and the designed pin order as flow options that are
off, the count of nets across the crowded areas (`make edge-nets`), the records
of runs r24 to r26 and the review of the region plan. The buses stay in the pin
placer's order and the placement stays flat, both open above. The release
commit is d14f409, tagged `v1.1`. On it, `make signoff` from a clean checkout
(run r27) and `signoff run --release` of each revision (runs r28 and r29) gave
SIGNOFF PASS for both revisions, with every figure equal to runs r19 and r20
but the simulation wall time (`runs/r17_release.rst`).

Between releases 1.1 and 1.2, the flow reported the share of the region plan that the
placement holds and had more options that were off (anchored registers, guides,
blockages of the dead ends and of H2, the placer's seed), with the records of
runs r30 to r38 (`runs/r18_draws.rst`). The flow of commit 1b0aa0f rebuilds the
released base layout to the same final DEF (run r36). The arrangements of
turned memories in columns (runs r39 to r41) were built by the flow of commit
19fa419 and the probe r42 by that of 33ffee9, where `make arrangement-NAME`
rebuilds each run from its settings in `runs/arrangements`. The flow then
returned to the released grid (commit 57fcc38, which rebuilds the released
base layout to the same final DEF), with reports of the placed floorplan's
supply, drop, pin access and read paths added (`make supply-drop`,
`make pin-access`, `make read-paths`). The options that the released layout does not use
(anchored registers, regions, blockages of the dead ends and of H2, the
designed pin order, the arrangements) left the flow at commit 862389c, which
rebuilt the released base layout from an empty build folder to the same final
DEF, sha256 de8298f8 (run r43).

## Release 1.0

Release 1.0 holds both revisions: GDS, abstract LEF, Liberty at ss, tt and ff,
netlists with and without power pins, SPEF of each corner, the resolved
constraints of each mode and corner, the pin order and a manifest, built by
`make handoff` and `make handoff-eco`. Its known open items are those above:
the pin order in `signoff/pending`, the mutants, bench time, fill and the open
weaknesses of the design review. The release commit is 6dbaea2, tagged `v1.0`.
On it, `make signoff` from a clean checkout (run r21) and `signoff run --release`
of each revision (runs r22 and r23) gave SIGNOFF PASS for both revisions, with
every figure equal to runs r19 and r20 (`runs/r15_release.rst`).

## Using it

The test command is `make ci`. It runs the model's self-test, the 13 unit
benches, `signoff run signoff/isonzo.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (`make ci-flow`: constraints, the
pin order and SRAM pin checks on their bad inputs, macro legality and spacing
with its bad input, supplies,
equivalence of the placed netlist with the RTL, the early sign-off and the
floorplan check) and the gate-level scan shift and four-state checks.
`.ci/run` calls these steps in turn.

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs the
sign-off command on each, then the project's own checks (floorplan and scan,
the pin order check's bad input, SRAM input transitions, the reset tree, clock
tree at the SRAM pins, the spare flops' clocks, scan shift and the four-state
reset check on the final netlists, and the ECO revision's mask comparison, each
beside its bad input) and the hand-off views of both revisions. `make gds`
builds the base layout with its spare cells, `make eco` the ECO revision in
metal alone, and `make handoff` and `make handoff-eco` the views.

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, named with
their versions and steps in `tools/README.rst`. The open tools used are
Verilator, OpenROAD, Yosys and KLayout, with the sky130 PDK under `$PDK_ROOT`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pin order, design review |
| `rtl/` | SystemVerilog, one module a file; packages generated by `model/` |
| `tb/` | top-level testbench, unit benches, gate-level benches, simulation models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and bad inputs of the project's own checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout scripts, one a stage, and report scripts |
| `eco/` | the ECO revision: RTL and bench patches, the script of the change in metal |
| `checks/` | the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, records and recorded sign-off figures |
