# Insch-ECMP

Insch-ECMP is the MPLS entropy and flow-label hash balancer of one 800 Gb/s
router pipeline slice. Each core cycle it takes a 128-byte header window and a
32-bit tag from the parser, and 16 cycles later it returns a 96-bit result to
the editor with the member link, the next-hop index, the hash and the drop
reason. The top label selects a group of weighted paths, and a resilient
bucket table with an idle sweep picks the member without reordering live
flows. Tables load over AXI4-Lite at half the core clock. The block is flat,
so `insch_ecmp` is its only level, in ASAP7 at 1.2 GHz with eleven
fakeregfile_128x64 macros.

![routed layout](runs/release_1_2_build.png)

The picture shows the routed freeze revision of release 1.2 (its `final.def`
is the release run's, MD5 811e68a8446d7d70e9aaff6ec63ee747): the macro row
along the south edge in lookup order (label banks, group, path, bucket
banks), the control logic in the gap, and the hash and lookup logic under the
header pins of the north edge, with fill in green.

## Release

Release 1.2 is commit ae80a1b, and it is the release. `make signoff` from a
clean clone of that commit (`runs/release.rst`, section Release 1.2 run) gave
`SIGNOFF PASS insch_ecmp` and `SIGNOFF PASS insch_ecmp_eco`, every own check,
the four-state check and the floorplan check of both databases passed (`MAKE
SIGNOFF PASS`), and `signoff run --release` passed on both levels. The freeze
revision `insch_ecmp` is for chip integration and the ECO revision
`insch_ecmp_eco` for tapeout.

Release 1.2 gates the clock of every macro port by the port's registered
enable, with `scan_en` as test enable (RTL frozen at dc8c17d), reorders the
scan chains by clock leaf after the tree and repairs hold with a delay cell.
Against release 1.1 (commit e261237, `runs/release.rst`, section Release 1.1
run), its power on the sign-off workload falls from 133.2 mW to 69.9 mW and
its hold cells from 6.0% to 3.2% of the cell area at tapeout, and every
target of the specification is still met. Its databases equal those of the
earlier build-folder run byte for byte (section Release 1.2 attempt).

The block was planned at about 50,000 cells before synthesis. Built at the
largest accepted `LABEL_DEPTH` of 16, release 1.1 has 26,548 cells after
synthesis and 35,850 placed cells, and release 1.2 has 26,644 and
33,166, with scan, tree, repair and taps. Nothing was added to reach a size.

## Targets and results

The release 1.1 figures come from its release run, commit e261237, and the
release 1.2 figures from its release run, commit ae80a1b, which
`runs/runs.rst` lists. Figures that rest on the macro's typical-only view
(slack through macro pins, power, IR drop) are estimates, as the
specification explains in section Sizes and margins. Slacks are the worst over
both modes at SS, TT and FF.

| Target | Specification | Release 1.1 freeze | Release 1.1 ECO | Release 1.2 freeze | Release 1.2 ECO |
|---|---|---|---|---|---|
| Lookup rate | at least 1.2 per ns | 1.2005 per ns | same RTL | 1.2005 per ns | same RTL |
| Latency | at most 20 cycles, fixed | 16 cycles | same RTL | 16 cycles | same RTL |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | pass; 30 of 30 and 19 of 20; 100% | same | pass; 30 of 30 and 19 of 20; 100% | same |
| Outline | 2:1, at most 16,071 um2 | 179.28 x 89.64 um | same | 179.28 x 89.64 um | same |
| Setup, routed | 0 or more | +35.6 ps | +35.7 ps | +27.3 ps | +27.3 ps |
| Hold, routed | 0 or more at 5 ps (freeze) and 10 ps (ECO) of uncertainty | +5.7 ps | +4.6 ps | +6.3 ps | +5.1 ps |
| Data transition | 120 ps (freeze), 90 ps (ECO) | within the limit | within the limit | within the limit | within the limit |
| Clock slew | 60 ps at every tree pin, corner and mode | pass (own check) | pass (own check) | pass (own check) | pass (own check) |
| Macro lead (DR9) | at least 40 ps at FF | 47.6 ps (tree step) | frozen | 46.5 ps (tree step) | frozen |
| Static IR drop | 3% with 3 mW per macro | 0.99% | 0.99% | 0.47% | 0.47% |
| Power | release 1.2 goal at most 80 mW | 133.2 mW | 133.2 mW | 69.9 mW | 69.9 mW |
| Hold cells | at most 8% of cell area; release 1.2 goals 1,700 (freeze) and 5.98% (ECO) | 4,453, 5.90% | 4,514, 5.98% | 1,633, 3.10% | 1,674, 3.18% |
| SLVT share | at most 35% of cells | 4.28% | 4.77% | 5.14% | 5.57% |
| ECO gap | within 3% of cells | 142 of 1,075 | 0 of 1,077 | 96 of 994 | 0 of 996 |
| Cells added or resized | at most 3% (ECO) | | 0.73% (76 added, 184 resized) | | 0.58% (49 added, 145 resized) |
| Nets routed again | the rule's count (ECO) | | 348 of 351 | | 208 of 213, no clock net |
| Frozen | function, clock tree, macros, pins, placement | | all seven items pass | | all seven items pass |
| Scan | 16 chains of at most 500 flops, each shifts | 16 chains of 441 pass | pass | 16 chains of 441 pass | pass |
| Routing, LVS | no marker | pass | pass | pass | pass |
| DRC | no marker | pass on 36 of 162 windows a run, and two further draws | same | pass on 36 of 162 windows, and four further draws; 87 of 162 windows together | pass on 36 of 162 windows, and four further draws; 87 of 162 windows together |

Sign-off's DRC check runs the deck on 36 of the die's 162 windows of 10 um in
each run, and its rtl check rests some compare points on random cycles
instead of a proof. The power record of both releases is `runs/power.rst`.

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models of the bucket loop, the proof of the no-reorder rule, the
full RTL (frozen at dc8c17d for release 1.2, with gated macro clocks), the
self-checking testbench with mutants and coverage in CI, the constraints of
both modes, the flow from synthesis to GDS with its closure stage, the ECO
scripts in `eco/` with the route in place, the power record, and the hand-off
views of both revisions, listed in `doc/integration.rst`, section Hand-off.

Open:

- Mutant 104 survives. It changes behaviour only for an AXI-illegal master.
- The closure stage of the frozen flow keeps its route of the whole block.
- The tree builder's clustering was not changed, so the skew between
  neighbouring flops still costs flop-to-flop hold cells.
- The own clock-slew check reads two channel-buffer inputs of the macro
  trunk over 60 ps on placement estimates at the tree step (77.3 ps), as in
  release 1.1. The routed layout passes it.
- Register clock gating is left out, because the duties in `runs/power.rst`
  (section Register enables) show no group worth a gate.
- Sign-off's DRC check runs the deck on 36 of the 162 windows in each run.
  The five draws of the release's ECO revision cover 87 windows (53.7%),
  among them every window with a marker of the ECO's merged check; the
  other 75 windows were not checked by the deck in this release.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only SIGNOFF PASS signs the block off. It also uses
Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog 13,
SymbiYosys with Yices and Z3, KLayout's Python module (`$PYTHON_EXE`), and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (by default
`/opt/orfs/flow`), read where it lies. `make model` also needs Debian's
`rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off's function groups, the flow through placement, early sign-off on the placed database, the floorplan and scan check and its damaged-input test |
| `make place` | synthesis to placement, one database for each stage in `build/flow` |
| `make xcheck` | four-state simulation in Icarus, no unknown output after reset |
| `make formal` | proof of the no-reorder rule and its fault tasks |
| `make model` | the two Murphi models, outside CI (about six minutes) |
| `make signoff` | rebuilds to GDS and hand-off views of both revisions, then the whole sign-off (with `--record`) and the own checks of each, outside CI (about two hours from a clean clone); its last line is MAKE SIGNOFF PASS only when both levels pass and every own check passes, and otherwise names what is open or failed |
| `make signoff-run` | the same sign-off and checks on the databases as built |
| `make eco` | the ECO revision from the frozen routed database: SLVT twins and repair in both modes, the route in place of the nets that the rule names, SLVT step, buffer step with its own route in place, GDS (`ECO_IN_PLACE=0`: the route of every net, as in release 1.0) |
| `make eco-views` | hand-off views of the ECO revision |
| `make views` | hand-off views of the freeze revision: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode |
| `make -f scripts/enable_duty/enable_duty.mk` | the register-enable duties on the workload run, for `scripts/power_record.py`, which prints the power record of a sign-off folder |
| `make pin-order` | the pin order table of the integration notes (`doc/pin_order.rst`) from the routed DEF |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its scripts, inputs or settings changes. The flow runs on 8 threads, fixed
in `flow/flow.mk`, because placement and routing results depend on the thread
count. From commit a4cb4ba on, the tree step is repeatable too: it removes
unloaded hop buffers in name order.

## Layout of the repository

`rtl/` holds one module for each file, `tb/` the testbench and the macro's
simulation model, `constraints/` the SDC of each mode, `flow/` the Yosys and
OpenROAD scripts, `scripts/` the project's own checks, `model/` the reference
model and the Murphi models, `formal/` the proof, `eco/` the ECO scripts and margins, `doc/` the specification,
interface, integration notes and design review, `signoff/` the sign-off
configuration with the locked limits, and `runs/` the run records.
