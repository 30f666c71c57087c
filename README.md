# Isonzo-CS

Isonzo-CS is the NR SSB acquisition engine of an industrial time-sync receiver.
It takes 12-bit I/Q at 3.84 Msps from the digital front end, decimates it to
1.92 Msps, searches the PSS of a private 5G RedCap cell over up to 16 bursts of
the 20 ms SSB period, refines and tracks the winner with a timing strobe,
captures the SSB through a 256-point FFT and identifies the cell ID and SSB
index. It is one flat sky130hd block, `isonzo`, with nine SRAM macros, clocked
at 83.33 MHz. Commands, configuration and reports travel as packets on 32-bit
valid/ready streams. The memories' clocks and the rarely loaded register groups
are gated. The core clock's tree is designed from the floorplan, with a trunk
along the channels, each register gate at the head of its group's branches,
leaves sized by their load, and a final balance on the routed wires. Its pins
come from a committed table. The block draws 73.67 mW on the workload run. Two
revisions are delivered: the base, which carries 1,043 spare cells, and an ECO
revision with leaky bin combining, made in metal alone on those spares.

![final base layout](doc/images/isonzo_routed.png)

The picture is the final base revision of run r132 (`make routed-picture`):
nine SRAM macros in a 3 by 3 grid and the logic in the channels, wires not
drawn. The spare cells' sites are mapped over the base's congestion in
`doc/images/spare_sites.png` (specification, section Spare cells).

## Targets and results

The figures are from the full sign-off of each revision of release 1.8's
candidate: run r132 for the base and run r133 for the ECO revision in metal
alone, both on the sources and flow of commit fc71659 and both SIGNOFF PASS with
30 checks, with the strobe target and the clock power target open. Figures
marked (e) rest on the SRAMs' typical-only views, read beyond the last point of
their tables, and are estimates. Release 1.7's candidate is runs r123 and r127
(`runs/r25_median_start.rst`), and the runs of release 1.8 are recorded in
`runs/r26_settle_three.rst`. Clock arrivals at ss are the project's clock tree
check on r132's final layout.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| power on the workload run | at most 78 mW (locked goal) | 73.67 mW (1.7: 74.44) | 73.68 mW | r132, r133 |
| setup at ss_100C_1v60, 12.0 ns, 5% OCV | slack 0 or more | +0.165 ns (e) | +0.165 ns (e) | r132, r133 |
| shift setup at ss, 40 ns | slack 0 or more | +0.559 ns | +0.529 ns | r132, r133 |
| hold, every corner and mode | slack 0 or more | +0.131 ns at ff | +0.135 ns at ff | r132, r133 |
| clock trees and gates on the workload | at most 7.24 mW | open: 7.49 mW (1.7: 8.17, 1.6: 7.94) | frozen tree | r132 |
| core_clk spread at ss | at most 0.30 ns | 0.245 ns; 0.112 ns at ff (own check) | frozen tree | r132 |
| core_clk latest arrival at ss | at most 4.0 ns | 3.758 ns | frozen tree | r132 |
| mean insertion, hand-off | within 0.15 ns of 1.4's | 3.485 / 1.916 / 1.253 ns at ss / tt / ff (1.4: 3.402 / 1.881 / 1.236) | frozen tree | r132 |
| clock buffers after the tree | none | none | frozen tree | r132 |
| SRAM clock pins | at most 0.125 ns ahead of and 0.25 ns after their flops | -0.064 to +0.159 ns against their capture flops | frozen tree | r132 |
| clock transition at tt | 150 ps | 138.3 ps | 138.3 ps | r132, r133 |
| samples tested within | 43 cycles | 42 | 42 | r132, r133 (bench) |
| strobe after the peak sample | at most 56 cycles, equal on every burst | open: 47 cycles after the tracked sample on every burst, no strobe on the first three measurements, and the tracked sample within 0.6 sample of the PSS peak in every strobing measurement of the model's tests with only the PSS sent; with whole SSBs at the tests' periods, shorter than an SSB, 32 of the grid's 12,960 strobing measurements and 5 lines of the start and 8.45 ppm runs lie 0.600 to 0.679 off, where the strobe comes 4 or 90 cycles after the peak sample | same | r132, r133 (bench), model self-test, `tb/unit/track_filter_tb.sv` |
| a strobe for each SSB | one, also where the peak drifts across a burst start | one for each SSB but the first three after the settle burst, in every crossing case | same | `tb/unit/acq_ctrl_tb.sv`, model self-test |
| no false word at a reset | interface, section Resets | no register that the other clock reads moves on logic that a reset changes at once (20 findings in 1.5) | same RTL | `make check-reset-crossing` |
| frequency lanes | 5 to 9, nearest 37,000 cells | 5 | 5 | r01, r02 |
| cells | about 37,000, at most 74,000 | 39,285 synthesized, 48,000 placed with 1,043 spares | 39,133 synthesized, 48,000 placed | r132, r133 |
| die area | at most 3,675,000 um2 | 3,674,057 um2 | 3,674,057 um2 | r132, r133 |
| outline | rectangle 1.6:1, 46% at the start | core 2,396.14 x 1,498.72 um, the released outline | same, frozen | r132 |
| pins | front end south, packets west, strobe east | from the committed table at release 1.3's places | frozen | floorplan check |
| pin order for the neighbours | designed by the block's team | open: the pin placer's order of 1.3 (`doc/pin_order.rst`) | same | r16 to r18, r24 to r26, r39 to r42 |
| placement by region | the specification's region plan | open: flat placement at density 0.54 and placer seed 6 | same | r24, r25, r30 to r38, r100 to r105, r110 to r121, r128, r132 |
| SRAM input transition | 0.20 ns, derived in the specification | 0.178 ns worst at ss (own check) | frozen layout | r132 |
| static IR drop | 2% per rail with 6 mW a macro | 0.030% | 0.030% | r132, r133 |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r132, r133 |
| spare cells | a metal-only path for late changes (specification) | 1,043 in 47 clusters | 67 used | r132, r133 |
| ECO size | at most 150 cells added, 400 moved | - | 0 added, 0 moved, 737 nets rerouted (sign-off's count); masks mcon to met4 only | r133 |

Worst slack of sign-off in ns, setup / hold, by mode and corner:

| mode, corner | base (r132) | ECO (r133) | base of 1.7 (r123) |
|---|---|---|---|
| func, ss_100C_1v60 | 0.165 / 0.553 | 0.165 / 0.553 | 0.055 / 0.419 |
| func, tt_025C_1v80 | 1.983 / 0.248 | 1.983 / 0.248 | 2.043 / 0.180 |
| func, ff_n40C_1v95 | 2.654 / 0.131 | 2.654 / 0.135 | 2.738 / 0.100 |
| shift, ss_100C_1v60 | 0.559 / 0.553 | 0.529 / 0.553 | 1.431 / 0.419 |
| shift, tt_025C_1v80 | 4.778 / 0.248 | 4.762 / 0.248 | 5.303 / 0.180 |
| shift, ff_n40C_1v95 | 6.627 / 0.131 | 6.617 / 0.135 | 6.974 / 0.100 |

Power by part, design's own share in mW (sign-off's 54 mW for the macros'
supply check comes on top; `checks/power_breakdown.py`):

| part | 1.4 (r82) | 1.5 (r94) | 1.6 candidate (r108) | 1.7 candidate (r123) | 1.8 candidate (r132) |
|---|---|---|---|---|---|
| SRAM macros | 0.18 | 0.18 | 0.18 | 0.18 | 0.18 |
| clock tree | 10.89 | 7.71 | 7.52 | 7.76 | 7.13 |
| clock gates | 0.90 | 0.45 | 0.42 | 0.41 | 0.35 |
| flops | 8.50 | 8.45 | 8.75 | 8.81 | 8.72 |
| spare cells | a metal-only path for late changes (specification) | 1,043 in 47 clusters | 67 used | r132, r133 |
| other cells | 3.15 | 3.13 | 3.37 | 3.14 | 3.12 |
| all | 23.83 | 20.10 | 20.41 | 20.45 | 19.67 |

Utilization is the standard-cell area with taps over the core less the macros,
as the specification defines it; sign-off's utilisation_pct counts the macros.
The block is flat.

## What is closed and what is open

The RTL is frozen at commit 9331e85, with the tracking filter of release 1.8,
which settles over three measurements; the ECO revision's change is a patch in
`eco/`, rebased on it. Closed: the specification, interface, integration notes
and design review (`doc/`), the reference model and its cases, the RTL, the unit
benches, the top-level testbench, constraints for both modes, the flow from
synthesis to GDS, the designed reset tree and core_clk tree with its routed trim
(specification, sections Clock distribution and Clock power and routed balance),
the pins from a committed table, the power goal of at most 78 mW, the spare
cells and the ECO revision in metal alone on them, and the core_clk spread at
ss. Both revisions of release 1.8's candidate give SIGNOFF PASS (runs r132,
r133), `make own-checks` passed on them, each check beside its bad input, and
the hand-off views of both were built and read back; the integration notes'
insertion table is generated from the base's.

Release 1.5 is commit 5290b18 and stays the named release, buildable from it;
release 1.4 is a7c427f and 1.3 52993cb (`doc/history.rst`). The candidates of
releases 1.6 (9b1fa9c), 1.7 and 1.8 are not named: no clean-checkout
`make signoff` of any has run, nor `signoff run --release`. No
ECO script or patch became obsolete: the leaky change runs on the new base.

Open, with their records:

- With whole SSBs at the model's test periods of 60 to 88 bins, shorter than
  an SSB, the SSS and PBCH of one SSB lie under the next PSS and move its
  correlation peak by up to 0.14 sample. There 32 of the 12,960 strobing
  measurements of the tracking grid, 3 start runs and 2 lines of the 8.45 ppm
  case track a sample 0.600 to 0.679 from the PSS timing; each is a listed miss
  of the self-test, 13 of them also of the filter's bench (`signoff/pending`,
  `strobe_peak`; `runs/r26_settle_three.rst`). The same tests with only the
  PSS sent have no miss. The top-level bench's 47 cycles are counted from the
  tracked sample.
- The clock trees and gates draw 7.49 mW against 7.24 mW (`signoff/pending`,
  `clock_tree_power`; `runs/r23_clock_power.rst`, `runs/r26_settle_three.rst`).
- The buses are not in bit order (`signoff/pending`, `pin_order`;
  `doc/history.rst`). `make check-pin-order` fails on the routed layout and is
  kept out of CI and the own checks.
- The placement does not follow the region plan. Release 1.8's netlist routed
  at density 0.54 and placer seed 6 with 834 gcell edges short after global
  route, which detailed routing clears (`runs/r26_settle_three.rst`).
- The staged FIFOs carry a READ report at 0.78 words a pkt_clk cycle and
  commands at 0.89, against 0.99 and 1.00 before (interface, section Streams).
- The locked top-level testbench lets an odd input through after a START's load
  pulse, so its reacquire run passes or fails by where the START falls in the
  input cadence; the reacquire scenario has 9 bursts, at which it passes.
- STATUS locked and the tracked energy staying 0 up to tracking measurement 3
  are checked only by the top-level bench: the unit benches of acq_ctrl and
  bin_comb drive the settled flag themselves. On an RTL with the old update
  order, acq_ctrl's bench prints about 150,000 lines before its watchdog stops it.
- The project's equivalence of the ECO revision merges the tree's gate copies
  into their originals before the check, since the checker finds no partner for
  a copy (`eco/README.rst`).
- Sign-off's mutants leave control mutants 92, 101 and 102 of the base and
  the same three of the ECO revision's sources alive; 101 and 102 survive since the
  capture cases were lengthened.
- The design review's open weaknesses, the SRAM views' typical-only tables,
  the static drop with every strap fed, the bench's wall time, the packet
  interface's unit bench, which fails in the second simulator (outside CI) on
  release 1.5's sources too, and the metal fill left to the chip (`doc/design_review.rst`,
  `doc/history.rst`). The tracking changes of releases 1.7 and 1.8 and the
  clock tree stages of release 1.8 were not design-reviewed.

## Using it

The test command is `make ci`. It runs the model's self-test, the 15 unit
benches, the reset crossing check and its bad input, `signoff run signoff/isonzo.toml --only lock,design,bench,coverage,mutants`,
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
arrivals and spread at ss and ff. `make trim` builds up to the routed trim of
the clock tree, `make clock-probe` runs the tree stage alone on the placed
design and stops before repair, and `make clock-power` estimates the clock
trees' and gates' power by level on the gate duties of `flow/clock_duties.tsv`.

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
