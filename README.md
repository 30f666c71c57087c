# Isonzo-CS

Isonzo-CS is the NR SSB acquisition engine of an industrial time-sync receiver.
It takes 12-bit I/Q at 3.84 Msps from the digital front end, decimates it to
1.92 Msps, searches the PSS of a private 5G RedCap cell over up to 16 bursts of
the 20 ms SSB period, refines and tracks the winner with a timing strobe,
captures the SSB through a 256-point FFT and identifies the cell ID and SSB
index. It is one flat sky130hd block, `isonzo`, with nine SRAM macros, clocked
at 83.33 MHz. Commands, configuration and reports travel as packets on 32-bit
valid/ready streams. Two revisions are delivered: the base, and an ECO
revision with leaky bin combining.

![routed layout](doc/images/isonzo_routed.png)

The picture is the routed base revision (run r09 in `runs/runs.rst`): nine
SRAM macros in a 3 by 3 grid, logic in the channels, met5 supply straps across.

## Targets and results

Sign-off figures are from the full `signoff run` of the base revision at
commit 25efbb8 (run r09, SIGNOFF PASS, recorded in `runs/signoff.csv`), which a
`make signoff` from a clean checkout of commit a03ba92 gave again (runs r13 and
r14, with the record compared); the other rows name their run.

| target | specification | base revision | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV | 12.0 ns | setup slack +0.765 ns (func), +0.323 ns (shift) | r09 |
| hold, every corner | 0 ns slack | worst +0.148 ns (ff_n40C_1v95) | r09 |
| samples tested within | 43 cycles | 42 (`FIGURE sample_cycles`) | r09, test=workload |
| strobe after the peak sample | at most 56 cycles, equal on every burst | 47 on every burst of every run | r09 |
| frequency lanes | 5 to 9, nearest 37,000 cells | 5 (38,591 cells) | r01, r02 |
| cells | about 37,000, at most 74,000 | 38,582 synthesized, 47,000 placed | r09 |
| outline | rectangle 1.6:1, 46% start | core 2,396 x 1,499 um (1.60:1), die 2,416 x 1,520 um; 45.9% at the floorplan, 47.2% placed, 51.6% final | r07 |
| pin edges | front end south, packets west, strobe east | as planned | floorplan check |
| layers | met1 to met4 signals, met5 grid | as planned | r09 routing |
| static IR drop | 2% per rail with 6 mW a macro | 0.044% (0.79 mV), every met5 strap fed | r09 |
| DRC, LVS, antennas | clean | 0, clean, 0 | r09 |

| target | ECO revision | run |
|---|---|---|
| added cells at most 150, moved at most 400 | 54 added, 0 moved | r08 |
| sign-off, same limits, frozen macros, pins, clock tree and placement | SIGNOFF PASS: setup +0.322 ns, hold +0.148 ns, 0 DRC, LVS clean | r10 |

Utilization is the standard-cell area with taps over the core less the macros,
as the specification defines it; sign-off's utilisation_pct counts the macros
and reads 84.9%. The block is flat, so flat timing across a hierarchy does not
apply.

## What is closed and what is open

The RTL is frozen at commit 76c0176. Later RTL changes need a reason from a
report, a review or a failing test; the ECO revision's change is a patch in
`eco/`.

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the full RTL (frozen), the unit benches, the
top-level testbench (12 runs against the model, 99.5% of lines and 98.0% of
branches covered, 29 of 30 mutants and 17 of 20 in control logic caught, run
r11),
constraints for both modes, the flow from synthesis to GDS, and the ECO
revision. Both revisions give SIGNOFF PASS (runs r09 and r10 at commits
25efbb8 and 7b4b952), and `signoff/pending` is empty. `make signoff` also
builds the hand-off views of both revisions: abstract LEF, Liberty and SPEF of
each corner, netlist, GDS, SDC and the pin order.

Open, and listed where they stand:

- The top-level bench's 12 runs take 41 s of CPU one at a time (63 s before
  the changes of run r11), but the sign-off command, which runs them side by
  side, reports 60 to 77 s on this host: over its 40 s aim (a note, not a
  failure). The slowest runs are busy, lanes and drift.
- Four mutants survive (21, 92, 99 and 100 of the draw). Each is argued in
  `runs/r09_bench_time.rst` to change no output; that is reasoning, not a
  proof, and no test catches them.
- The DRC deck ran without the metal density rules, and no metal fill is
  drawn.
- The pin placer chose the pin order, so the front-end and packet buses are
  not in bit order (integration notes, Outline and pins). A trial with the
  buses in order failed global routing in the east column (run r12).
- The refinement does not shift each lane's samples by its drift, and a
  bin's stored root is that of its last burst (design review, Open
  weaknesses).
- The static drop (0.044%) is measured with every met5 strap fed, as the
  block's pins; the chip grid's own drop adds to it.

## Using it

The test command is `make ci`. It runs the model's self-test, the 13 unit
benches, `signoff run signoff/isonzo.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (`make ci-flow`: constraints,
macro legality, supplies, equivalence of the placed netlist with the RTL, the
early sign-off and the floorplan check) and the gate-level scan shift and
four-state checks. `.ci/run` calls these steps in turn.

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs the
sign-off command on each, and then the project's own checks: floorplan and
scan, clock tree at the SRAM pins, scan shift through every chain and the
four-state reset check on the final netlist, and the ECO's cell comparison,
each beside its bad input. `make gds` builds the base layout alone, `make eco`
the ECO revision, and `make handoff` the pin order for the neighbours.

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, named with
their versions in `tools/README.rst`. The open tools used are Verilator,
OpenROAD, Yosys and KLayout, with the sky130 PDK under `$PDK_ROOT`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file; packages generated by `model/` |
| `tb/` | top-level testbench, unit benches, gate-level benches, simulation models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and bad inputs of the project's own checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout scripts, one a stage |
| `eco/` | the ECO revision: RTL and bench patches, ECO script |
| `checks/` | the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, records and recorded sign-off figures |
