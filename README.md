# Isonzo-CS

Isonzo-CS is the NR SSB acquisition engine of an industrial time-sync receiver.
It takes 12-bit I/Q at 3.84 Msps from the digital front end, decimates it to
1.92 Msps, searches the PSS of a private 5G RedCap cell over up to 16 bursts of
the 20 ms SSB period, refines and tracks the winner with a timing strobe,
captures the SSB through a 256-point FFT and identifies the cell ID and SSB
index. It is one flat sky130hd block, `isonzo`, with nine SRAM macros, clocked
at 83.33 MHz. Commands, configuration and reports travel as packets on 32-bit
valid/ready streams. The memories' clocks and the rarely loaded register groups
are gated, and the core clock's tree is designed from the floorplan, with a
trunk along the channels and the clock gates at their registers. Its pins come
from a committed table. The block draws 77.83 mW on the workload run. Two
revisions are delivered: the base, which carries 1,034 spare cells, and an ECO
revision with leaky bin combining, made in metal alone on those spares.

![final base layout](doc/images/isonzo_routed.png)

The picture is the final base revision of run r82 (`make routed-picture`):
nine SRAM macros in a 3 by 3 grid and the logic in the channels, wires not
drawn. The spare cells' sites are mapped over the base's congestion in
`doc/images/spare_sites.png` (specification, section Spare cells).

## Targets and results

The figures are from the full sign-off of each revision on the flow of commit
7bd9e67, release 1.4's (commit a7c427f): run r82 for the base and run r83 for
the ECO revision in metal alone,
both SIGNOFF PASS, with two targets of the clock tree open in `signoff/pending`
(`runs/r22_clock_tree.rst`). Figures marked (e) rest on the
SRAMs' typical-only views, read beyond the last point of their tables, and are
estimates. Release 1.3's figures are runs r65 and r66.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| power on the workload run | at most 78 mW (locked goal) | 77.83 mW (1.3: 73.30) | 77.83 mW | r82, r83 |
| setup at ss_100C_1v60, 12.0 ns, 5% OCV | slack 0 or more | +0.253 ns (e) | +0.253 ns (e) | r82, r83 |
| shift setup at ss, 40 ns | slack 0 or more | +0.481 ns | +0.469 ns | r82, r83 |
| hold, every corner and mode | slack 0 or more | +0.113 ns at ff | +0.140 ns at ff | r82, r83 |
| core_clk spread at ss (own check) | at most 0.30 ns | open: 0.517 ns (1.3: 0.596) | frozen tree | r82 |
| core_clk latest arrival at ss | at most 4.0 ns | 3.852 ns (1.3: 5.016) | frozen tree | r82 |
| clock tree power on the workload | below 7.12 mW (1.3) | open: 10.89 mW, gates 0.90 mW | frozen tree | r82 |
| clock buffers after the tree | none | none | frozen tree | r82 |
| SRAM clock pins | at most 0.125 ns ahead of and 0.25 ns after their flops | -0.012 to +0.164 ns against the capture flops | frozen tree | r82 |
| samples tested within | 43 cycles | 42 | 42 | r82, r83 (bench) |
| strobe after the peak sample | at most 56 cycles, equal on every burst | 47 on every burst | 47 on every burst | r82, r83 (bench) |
| frequency lanes | 5 to 9, nearest 37,000 cells | 5 | 5 | r01, r02 |
| cells | about 37,000, at most 74,000 | 38,360 synthesized, 48,155 placed with 1,034 spares | 38,218 synthesized, 48,155 placed | r82, r83 |
| die area | at most 3,675,000 um2 | 3,674,057 um2 | 3,674,057 um2 | r82, r83 |
| outline | rectangle 1.6:1, 46% at the start | core 2,396.14 x 1,498.72 um, the released outline | same, frozen | r82 |
| pins | front end south, packets west, strobe east | from the committed table at release 1.3's places | frozen | floorplan check, r71 |
| pin order for the neighbours | designed by the block's team | open: the pin placer's order of 1.3 (`doc/pin_order.rst`) | same | r16 to r18, r24 to r26, r39 to r42 |
| placement by region | the specification's region plan | open: flat placement | same | r24, r25, r30 to r38 |
| SRAM input transition | 0.20 ns, derived in the specification | 0.178 ns worst at ss (own check) | frozen layout | r82 |
| reset tree, core | designed distribution | depth 8 from the synchronizer, 1,478 sinks | frozen | r82 |
| static IR drop | 2% per rail with 6 mW a macro | 0.030% | 0.030% | r82, r83 |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r82, r83 |
| spare cells | a metal-only path for late changes (specification) | 1,034 in 46 clusters | 63 used | r82, r83 |
| ECO size | at most 150 cells added, 400 moved | - | 0 added, 0 moved, 842 nets rerouted; masks mcon to met4 only | r83 |

Worst slack of sign-off in ns, setup / hold, by mode and corner:

| mode, corner | base (r82) | ECO (r83) | base of 1.3 (r65) |
|---|---|---|---|
| func, ss_100C_1v60 | 0.253 / 0.499 | 0.253 / 0.502 | 0.202 / 0.515 |
| func, tt_025C_1v80 | 2.067 / 0.212 | 2.068 / 0.252 | 1.878 / 0.267 |
| func, ff_n40C_1v95 | 2.715 / 0.113 | 2.715 / 0.140 | 2.599 / 0.142 |
| shift, ss_100C_1v60 | 0.481 / 0.499 | 0.469 / 0.502 | 0.333 / 0.515 |
| shift, tt_025C_1v80 | 4.692 / 0.212 | 4.685 / 0.252 | 4.615 / 0.267 |
| shift, ff_n40C_1v95 | 6.582 / 0.113 | 6.577 / 0.140 | 6.486 / 0.142 |

Power by part, design's own share in mW (sign-off's 54 mW for the macros'
supply check comes on top; `checks/power_breakdown.py`):

| part | 1.3 (r65) | 1.4 candidate (r82) |
|---|---|---|
| SRAM macros | 0.18 | 0.18 |
| clock tree | 7.12 | 10.89 |
| clock gates | 0.12 | 0.90 |
| flops | 8.53 | 8.50 |
| spare cells | 0.20 | 0.22 |
| other cells | 3.15 | 3.15 |
| all | 19.30 | 23.83 |

Utilization is the standard-cell area with taps over the core less the macros,
as the specification defines it; sign-off's utilisation_pct counts the macros.
The block is flat.

## What is closed and what is open

The RTL is frozen at commit 32849e4, with the memory clocks and nineteen
register groups gated (specification, section Power); the ECO revision's change
is a patch in `eco/`, rebased on it. Closed: the specification, interface,
integration notes and review table (`doc/`), the reference model and its cases,
the RTL, the unit benches (on the team's simulator), the top-level testbench
(12 runs against the model; lines, branches and mutants as sign-off's coverage
and mutants checks report them), constraints for both modes, the flow from
synthesis to GDS with the SRAM input limit, the designed reset tree and the
designed core_clk tree (specification, section Clock distribution, reviewed as
K1 to K5 and C1 to C11), the pins from a committed table at release 1.3's
places, the power goal of at most 78 mW (77.83 mW), the spare cells (a stage
on the routed base with the check of their clocks), the ECO revision as a
change in metal alone on them, and the hand-off views of both revisions (`make
handoff`, `make handoff-eco`), each read back in a fresh session, with the
insertion delay table of the integration notes generated from the base's.

Release 1.4 is commit a7c427f: its clean-checkout `make signoff` ended with
exit 0 and sign-off figures equal to the ones above (run r84), and `signoff
run --release` passed on both revisions (runs r85, r86). Release 1.3 stays
buildable from commit 52993cb. The designed tree of run r82 meets its latest-arrival, memory clock and
no-buffer-after-the-tree targets and signs off in both revisions, with every
own check passed, but misses the spread and the tree power targets, which
stand in `signoff/pending` after the attempts of `runs/r22_clock_tree.rst`
(`doc/history.rst`).

Open, and listed where they stand:

- The designed core_clk tree misses two of its targets (`signoff/pending`):
  the spread of register arrivals at ss is 0.517 ns against 0.30 ns (0.406 ns
  in run r79, whose leaves broke sign-off's clock transition), since the tree
  is balanced before routing and the routed wires move whole branches; and the
  tree draws 10.89 mW against release 1.3's 7.12 mW, with its clock gates 0.90
  mW against 0.12, since the gates stand at the leaves and every level above
  them runs each cycle (`runs/r22_clock_tree.rst`).
- The project's equivalence of the ECO revision (`make eco-equiv`) proves a
  copy of its final netlist in which the tree's 231 gate copies are merged
  into their 30 originals, by a script that proves each copy on the
  original's enable, test enable and clock through buffers alone. The
  checker itself finds no partner for a gate copy (run r81 ended with no
  answer), so the copies are not compared one by one.
- The last global-route pass of run r82 leaves 17 gcell edges short (141% at
  the tightest, in the north strip above u_bins1), which detailed routing
  cleared with no violation; the first pass may now end with edges short,
  where release 1.3's first pass had none (`runs/r22_clock_tree.rst`).
- The front-end and packet buses are not in bit order, because the designed
  order missed the global-route gate in every attempt (`doc/history.rst`, runs
  r16 to r18, r25, r26 and r35). `make check-pin-order` fails on the routed
  layout, so it stands in `signoff/pending` and is kept out of CI and the own
  checks.
- No floorplan routes with margin at every placer seed. The grid routes with
  one seed of three (run r30); release 1.3's gated netlist routed at seed 1
  once the released outline was kept (runs r54 to r58, `runs/r21_power.rst`).
- The placement does not follow the specification's region plan by
  construction (`doc/history.rst`, runs r24, r25 and r30 to r38).
- Some read flops of the bin memories and the `fe_freq_word` registers sit far
  from their pins, against the specification's placement rules, though
  sign-off's timing and port budgets pass (design review P4, P5 of the second
  review).
- Sign-off's mutants leave two control mutants of the base (92, 99) and three of
  the ECO revision's sources (92, 99, 100) alive. No test can tell them apart
  from the design by the reasoning of `runs/r12_mutants.rst`, which is not a
  proof.
- The least hold margin, +0.113 ns at ff, is the scan link between two spare
  flops of cluster gb1 (`runs/r22_clock_tree.rst`).
- The sign-off command runs the bench's 12 runs side by side in over its 40 s
  aim on this host (a note, not a failure).
- The DRC deck ran without the metal density rules and no metal fill is drawn;
  fill and density belong to the chip.
- The refinement does not shift each lane's samples by its drift, and a bin's
  stored root is that of its last burst (design review, Open weaknesses).
- Every figure on the SRAM pins rests on a typical-only view beyond its table,
  and every macro power figure on the views' own tables.
- The static drop is measured with every met5 strap fed, as the block's pins;
  the chip grid's own drop adds to it.
- Spare flops stand only within reach of an ungated core_clk leaf that keeps
  3% of the base's worst leaf transition free (54 of the flops in the
  mix). The group beside the leaky change holds 15 sedfxtp, one short of twice
  the 8 that the change takes, and 7 sdfrtp.
- The revision's li1 is held by the project's mask comparison, not by sign-off's
  frozen check. That check names the nets of the new mcon landings, but a list
  of them from the layout (`eco/new_via_nets.py`, 284 nets) left one change
  (a tie net that lost a landing) and named 5 nets that it did not count, and it
  fails on either (`runs/r21_power.rst`).

The release history, with each release's runs and the work between releases,
is in `doc/history.rst`.

## Using it

The test command is `make ci`. It runs the model's self-test, the 13 unit
benches, `signoff run signoff/isonzo.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (`make ci-flow`: constraints, the
pin order and SRAM pin checks on their bad inputs, macro legality and spacing
with its bad input, supplies,
equivalence of the placed netlist with the RTL, the early sign-off and the
floorplan check), the gate-level scan shift and four-state checks, and the
power breakdown's bad input, with the pin documents' check against the pin
table and its bad input. `.ci/run` calls these steps in turn.

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs the
sign-off command on each, then the project's own checks (floorplan and scan,
the pin order check's bad input, the final pins against the pin table, SRAM
input transitions, the reset tree, the clock tree at ss and ff with the SRAM
pins' bounds, the spare flops' clocks, scan shift and the four-state
reset check on the final netlists, and the ECO revision's mask comparison and
equivalence with the gate copies merged, each beside its bad input) and the hand-off views of both revisions, where the
base's hand-off compares the integration notes' insertion table with its own. `make gds`
builds the base layout with its spare cells, `make eco` the ECO revision in
metal alone, and `make handoff` and `make handoff-eco` the views. `python3
checks/power_breakdown.py build/signoff/isonzo-base/power/instances.tsv` splits
sign-off's power by part, unit and register group, and `make gate-paths` and
`make spare-reach` report the clock gates' enables and the spare flops' reach.
`make check-clock-tree` and `make check-clock-tree-ff` give the register
arrivals and spread at ss and ff.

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
