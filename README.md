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

![metal revision](runs/release_1_3_meco.png)

The picture shows the routed metal revision of release 1.3 (from the release
run's `meco.def`): the macro row along the south edge in lookup order (label
banks, group, path, bucket banks), the control logic in the gap, the hash and
lookup logic under the header pins of the north edge, with fill in green, and
the 504 spare cells in purple, of which the 27 that carry the discard route
are black.

## Release

Release 1.3 is commit 5f61875, and it is the release. `make signoff` from a
clean clone of that commit (`runs/release.rst`, section Release 1.3 run) gave
`SIGNOFF PASS insch_ecmp`, `SIGNOFF PASS insch_ecmp_eco` and
`SIGNOFF PASS insch_ecmp_meco`, with every goal met, and `signoff run
--release` passed on all three levels. Its own clock-slew and ECO-gap checks
failed, and so the run ended with MAKE SIGNOFF FAIL, because the project's
timing session counted the open outputs of the 448 spare gates as pins without
parasitics. Commit d9b4012 mends that check, which the flow does not run, and
with it the own checks pass on the release run's three databases. A whole
`make signoff` of that commit was not run. The freeze revision `insch_ecmp`
is for chip integration, the ECO revision `insch_ecmp_eco` for tapeout, and
the metal revision `insch_ecmp_meco` is the tapeout revision's base layers
with a metal-only change of function.

Release 1.3 adds 504 spare cells to the base (about 1.5% of the placed cells)
and the metal revision, which adds drop reason 7, the discard route: a lookup
whose path entry has next-hop index 0 is dropped instead of being forwarded
to next-hop index 0. The change is a patch in `eco/` to copies of the RTL, the
reference model and the testbench, and `rtl/`, `model/` and the main
testbench stay as released. The metal revision rewires 27 spares and changes the masks M1 to M4
and V1 to V3 only. Its cells, their places, the clock tree, the pins and the
outline are the tapeout revision's, and V4 and every mask from M5 up are held.
The base keeps every target of release 1.2 (commit ae80a1b,
`runs/release.rst`, section Release 1.2 run), and the trial of the patch on
release 1.2 and the metal revision's record are in `runs/meco.rst`.

The block was planned at about 50,000 cells before synthesis. Built at the
largest accepted `LABEL_DEPTH` of 16, it has 26,644 cells after synthesis and
33,469 placed cells in the freeze revision, with scan, tree, repair, taps
and spares. Nothing was added to reach a size.

## Targets and results

The release 1.2 figures come from its release run, commit ae80a1b, and the
release 1.3 figures from its release run, commit 5f61875, which
`runs/runs.rst` lists. Figures that rest on the macro's typical-only view
(slack through macro pins, power, IR drop) are estimates, as the
specification explains in section Sizes and margins. Slacks are the worst over
both modes at SS, TT and FF.

| Target | Specification | 1.2 freeze | 1.2 ECO | 1.3 freeze | 1.3 ECO | 1.3 metal |
|---|---|---|---|---|---|---|
| Lookup rate | at least 1.2 per ns | 1.2005 per ns | same RTL | 1.2005 per ns | same RTL | 1.2005 per ns |
| Latency | at most 20 cycles, fixed | 16 cycles | same RTL | 16 cycles | same RTL | 16 cycles |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | pass; 30 of 30 and 19 of 20; 100% | same | pass; 30 of 30 and 19 of 20; 100% | same | pass; 30 of 30 and 19 of 20; 100% |
| Outline | 2:1, at most 16,071 um2 | 179.28 x 89.64 um | same | 179.28 x 89.64 um | same | same |
| Setup, routed | 0 or more | +27.3 ps | +27.3 ps | +26.6 ps | +26.5 ps | +26.5 ps |
| Hold, routed | 0 or more at 5 ps (freeze) and 10 ps (ECO, metal) of uncertainty | +6.3 ps | +5.1 ps | +6.5 ps | +5.0 ps | +5.1 ps |
| Data transition | 120 ps (freeze), 90 ps (ECO, metal) | within the limit | within the limit | within the limit | within the limit | within the limit |
| Clock slew | 60 ps at every tree pin, corner and mode | pass (own check) | pass (own check) | pass (own check) | pass (own check) | pass (own check) |
| Macro lead (DR9) | at least 40 ps at FF | 46.5 ps (tree step) | frozen | 40.7 ps (tree step) | frozen | frozen |
| Static IR drop | 3% with 3 mW per macro | 0.47% | 0.47% | 0.47% | 0.47% | 0.45% |
| Power | goal at most 80 mW | 69.9 mW | 69.9 mW | 69.9 mW | 70.0 mW | 69.3 mW |
| Hold cells | at most 8% of cell area; goals 1,700 (freeze) and 5.98% (ECO) | 1,633, 3.10% | 1,674, 3.18% | 1,429, 2.70% | 1,593, 3.00% | 1,593, 3.00% |
| SLVT share | at most 35% of cells | 5.14% | 5.57% | 5.10% | 5.61% | 5.61% |
| ECO gap | within 3% of cells | 96 of 994 | 0 of 996 | 115 of 1,004 | 0 of 1,009 | 0 of 1,009 |
| Cells added or resized | at most 3% (ECO); none (metal) | | 0.58% (49 added, 145 resized) | | 1.06% (178 added, 177 resized) | none |
| Nets routed again | the rule's count before the route | | 208 of 213 | | 657 of 671, no clock net | 68 of 68, no clock net |
| Frozen | ECO: function, clock tree, macros, pins, placement; metal: base layers, clock tree, pins, V4 and M5 up | | all seven items pass | | all seven items pass | all items pass |
| Spares | about 1.5% of placed cells | none | none | 504 cells, 1.50% | same | 27 used |
| Scan | 16 chains of at most 500 flops, each shifts | 16 chains of 441 pass | pass | 16 chains of 442 or 443 pass | pass | pass |
| Routing, LVS | no marker | pass | pass | pass | pass | pass |
| DRC | no marker | pass on 36 of 162 windows, and four further draws; 87 of 162 windows together | same | pass on 36 of 162 windows | pass on 36 of 162 windows | pass on 36 of 162 windows, and four further draws; 95 of 162 windows together |

Sign-off's DRC check runs the deck on 36 of the die's 162 windows of 10 um in
each run, and its rtl check rests some compare points on random cycles
instead of a proof. The power record of release 1.2 is `runs/power.rst`.

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models of the bucket loop, the proof of the no-reorder rule, the
full RTL (frozen at dc8c17d since release 1.2, with gated macro clocks), the
self-checking testbench with mutants and coverage in CI, the directed bench
beside it with two planted faults that sign-off's faults check shows it
catching (faults 2 of 2 from `make function` on commit d54316e and from CI
on c99aa42), the constraints of
both modes, the flow from synthesis to GDS with its closure stage and spare
cells, the ECO scripts in `eco/` with the route in place, the metal revision
with its patch, trial and record, the power record, and the hand-off views
of the three revisions, listed in `doc/integration.rst`, section Hand-off.

Open:

- Mutant 104 survives on every level. It changes behaviour only for an
  AXI-illegal master.
- The main bench, which the lock holds, lets two one-line faults pass: a
  product of hash A and the total a few units high at a member boundary,
  and write data taken outside the W handshake. Only the directed bench
  shows them (specification, section Testbench). Sign-off counts the
  directed bench in coverage and mutants and runs it in the faults check,
  but a release (`--release`) binds only the main bench, and release 1.3
  was signed off without the directed bench. The metal revision's
  configuration does not run it.
- Sign-off's mutant draw put no mutant on the discard route's new lines.
  The patched testbench was run by hand against faulty versions of that
  logic (earlier reasons overridden, no activity, reason or member left as
  released), and each failed; those runs are not part of CI.
- The closure stage of the frozen flow keeps its route of the whole block.
- The tree builder's clustering was not changed, so the skew between
  neighbouring flops still costs flop-to-flop hold cells.
- Register clock gating is left out, because the duties in `runs/power.rst`
  (section Register enables) show no group worth a gate.
- The four-state check (`make xcheck`) runs on the released RTL only, not
  on the metal revision's patched copy.
- Sign-off's DRC check runs the deck on 36 of the 162 windows in each run.
  The metal revision's five draws cover 95 windows (58.6%), among them
  every window with a wire of a net routed again or a marker of the
  metal revision's merged check. The freeze and ECO revisions had the
  default draw only. The windows that no draw checked, 67 of the metal
  revision and 126 of each base revision, are listed in `runs/release.rst`.
- The macro lead (DR9) at FF is 40.7 ps at `bucket_ram2` on the tree step's
  estimates, 0.7 ps over the limit, against 46.5 ps in release 1.2. The
  repeater on the east macro trunk adds its delay to the bucket channels, so
  the trunk would need the clock at 4.1 ps at SS, and the port's own net, the
  earliest tap, brings it at 12.3 ps. Sign-off's hold at the macro pins
  passes.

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
| `make test` | the CI test: sign-off's function groups on the released and the patched sources (with the faults check on the released ones), the flow through placement, early sign-off on the placed database, the floorplan, scan and spare check and its damaged-input test |
| `make directed` | the directed bench (`tb/insch_ecmp_directed_tb.sv`) built with Verilator, both of its runs |
| `make place` | synthesis to placement, with the spare cells, one database for each stage in `build/flow` |
| `make xcheck` | four-state simulation in Icarus, no unknown output after reset |
| `make formal` | proof of the no-reorder rule and its fault tasks |
| `make model` | the two Murphi models, outside CI (about six minutes) |
| `make signoff` | rebuilds to GDS and hand-off views of the three revisions, then the whole sign-off (with `--record`) and the own checks of each, outside CI (about three hours from a clean clone); its last line is MAKE SIGNOFF PASS only when the three levels pass and every own check passes, and otherwise names what is open or failed |
| `make signoff-run` | the same sign-off and checks on the databases as built |
| `make eco` | the ECO revision from the frozen routed database: SLVT twins and repair in both modes, the route in place of the nets that the rule names, SLVT step, buffer step with its own route in place, GDS (`ECO_IN_PLACE=0`: the route of every net, as in release 1.0) |
| `make meco` | the metal revision from the ECO revision: patched sources, plain synthesis of the patched RTL, the patch mapped onto the spare kinds and placed on spares, the route in place, GDS |
| `make meco-source` | the released RTL, model and testbench with `eco/discard_route.patch` applied, in `build/meco/source` |
| `make meco-trial TRIAL_DIR=...` | the trial of the patch on another tapeout database (`eco.odb`, `eco.def`, `eco.spef`): changed registers, gates by kind and place, timing |
| `make views`, `make eco-views`, `make meco-views` | hand-off views of each revision: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode |
| `make -f scripts/enable_duty/enable_duty.mk` | the register-enable duties on the workload run, for `scripts/power_record.py`, which prints the power record of a sign-off folder |
| `make pin-order` | the pin order table of the integration notes (`doc/pin_order.rst`) from the routed DEF |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its scripts, inputs or settings changes. The flow runs on 8 threads, fixed
in `flow/flow.mk`, because placement and routing results depend on the thread
count. From commit a4cb4ba on, the tree step is repeatable too: it removes
unloaded hop buffers in name order.

## Layout of the repository

`rtl/` holds one module for each file, `tb/` the main and directed testbenches,
the planted faults and the macro's simulation model, `constraints/` the SDC of each mode, `flow/` the Yosys and
OpenROAD scripts, `scripts/` the project's own checks, `model/` the reference
model and the Murphi models, `formal/` the proof, `eco/` the ECO scripts and
margins and the metal revision's patch, design file and scripts, `doc/` the specification,
interface, integration notes and design review, `signoff/` the sign-off
configuration with the locked limits, and `runs/` the run records.
