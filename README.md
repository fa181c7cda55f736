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

![routed layout](runs/closure.png)

The picture shows the routed block of the freeze revision: the macro row along the south
edge in lookup order (label banks, group, path, bucket banks), the control
logic in the gap, and the hash and lookup logic under the header pins of the
north edge, with fill in green.

## Release

Release 1.1 is commit e261237. `make signoff` from a clean clone of that
commit (`runs/release.rst`, section Release 1.1 run) gave `SIGNOFF PASS
insch_ecmp` and `SIGNOFF PASS insch_ecmp_eco`, and every own check, the
four-state check and the floorplan check of both databases passed
(`MAKE SIGNOFF PASS`). `signoff run --release` then passed on both levels. Both
revisions are signed off: the freeze revision `insch_ecmp` for chip
integration and the ECO revision `insch_ecmp_eco` for tapeout. Later commits
change only run records and documents. The ECO revision keeps every clock
wire and every frozen wire that no edit needs, and routes 348 nets again by
the rule of the specification (section ECO revision). Release 1.0 (commit
bdab656) had routed every signal and clock net again. The block was planned
at about 50,000 cells before synthesis. Built at the largest accepted
`LABEL_DEPTH` of 16 it has 26,548 cells after synthesis and 35,850 placed
cells with scan, tree, repair and taps, and nothing was added to reach a size.

## Targets and results

Every figure below comes from the release 1.1 run, commit e261237, unless
another run is named. Figures that rest on the macro's typical-only view
(slack through macro pins, power, IR drop) are estimates, as the
specification explains in section Sizes and margins. Slacks are the worst over
both modes at SS, TT and FF.

| Target | Specification | Freeze revision | ECO revision |
|---|---|---|---|
| Lookup rate | at least 1.2 per ns | 1.2005 per ns (bench `test=workload`) | same RTL |
| Latency | at most 20 cycles, fixed | 16 cycles | same RTL |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | pass; 30 of 30 and 19 of 20; 100% lines and branches | same |
| Outline | 2:1, 48% at the start, at most 16,071 um2 | 179.28 x 89.64 um (16,071 um2), 47.9% at floorplan | same |
| Setup, func, SS, placed | within 5% of the period (-42 ps) | +66.6 ps, TNS 0 (trial placement, ca0bff7) | |
| Setup, routed | 0 or more | +35.6 ps (estimate) | +35.7 ps (estimate) |
| Hold, routed | 0 or more at 5 ps (freeze) and 10 ps (ECO) of uncertainty | +5.7 ps (estimate) | +4.6 ps (estimate) |
| Data transition | 120 ps (freeze), 90 ps (ECO) | within the limit | within the limit |
| Clock slew | 60 ps at every tree pin, corner and mode | pass (own check) | pass (own check) |
| Static IR drop | 3% with 3 mW per macro | 0.99% (estimate) | 0.99% (estimate) |
| Power | no target | 133.2 mW (estimate) | 133.2 mW (estimate) |
| Hold buffers | at most 8% of cell area | 5.90% | 5.98% |
| SLVT share | at most 35% of cells | 4.28% | 4.77% |
| ECO gap | within 3% of cells | 142 of 1,075 | 0 of 1,077 |
| Cells added or resized | at most 3% (ECO) | | 0.73% (76 added, 184 resized, SLVT twins included) |
| Nets routed again | the rule's count, 351 (ECO) | | 348, no clock net |
| Frozen | function, clock tree, macros, pins, placement | | equivalence and all seven items pass |
| Scan | 16 chains of at most 500 flops, each shifts | 16 chains of 441 flops pass | pass |
| Routing, LVS | no marker | pass | pass |
| DRC | no marker | pass on 36 of 162 windows a run, and on two further draws | pass on 36 of 162 windows a run, and on two further draws |

Sign-off's DRC check runs the deck on 36 of the die's 162 windows of 10 um in
each run, and its rtl check rests 8 of 23,164 compare points on random cycles
instead of a proof. Further draws of the DRC windows (`--seed`) are recorded
in `runs/release.rst`. The macro clock lead (DR9, at least 40 ps at FF) was
47.6 ps or more at the tree step of the first full pass, and the tree has not
changed since.

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models of the bucket loop, the proof of the no-reorder rule, the
full RTL (frozen at commit 0070445, unchanged since), the self-checking
testbench with mutants and coverage in CI, the constraints of both modes, the
flow from synthesis to GDS with its closure stage, the ECO scripts in `eco/`
with the route in place, and the hand-off views of both revisions, listed in
`doc/integration.rst`, section Hand-off.

Open:

- Mutant 104 survives. It changes behaviour only for an AXI-illegal master.
- The closure stage of the frozen flow keeps its route of the whole block.
- The ECO route's design rule check of the merged database leaves markers
  between shapes of one routed net to sign-off. Four such markers remain on
  `net3230`, at a pair of V2 vias, and sign-off's routing check finds no
  violation there. Its DRC check covers 36 of the 162 windows in each run.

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
| `make signoff` | rebuilds to GDS and hand-off views of both revisions, then the whole sign-off (with `--record`) and the own checks of each, outside CI (130 minutes from a clean clone); its last line is MAKE SIGNOFF PASS only when both levels pass and every own check passes, and otherwise names what is open or failed |
| `make signoff-run` | the same sign-off and checks on the databases as built |
| `make eco` | the ECO revision from the frozen routed database: SLVT twins and repair in both modes, the route in place of the nets that the rule names, SLVT step, buffer step with its own route in place, GDS (`ECO_IN_PLACE=0`: the route of every net, as in release 1.0) |
| `make eco-views` | hand-off views of the ECO revision |
| `make views` | hand-off views of the freeze revision: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode |
| `make pin-order` | the pin order table of the integration notes (`doc/pin_order.rst`) from the routed DEF |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its scripts, inputs or settings changes. The flow runs on 8 threads, fixed
in `flow/flow.mk`, because placement and routing results depend on the thread
count. A `make` without settings therefore rebuilds exactly.

## Layout of the repository

`rtl/` holds one module for each file, `tb/` the testbench and the macro's
simulation model, `constraints/` the SDC of each mode, `flow/` the Yosys and
OpenROAD scripts, `scripts/` the project's own checks, `model/` the reference
model and the Murphi models, `formal/` the proof, `eco/` the ECO scripts and margins, `doc/` the specification,
interface, integration notes and design review, `signoff/` the sign-off
configuration with the locked limits, and `runs/` the run records.
