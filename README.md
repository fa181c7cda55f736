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

![placed layout](runs/trial_place.png)

The picture shows the placed trial netlist: the macro row along the south
edge in lookup order (label banks, group, path, bucket banks), the control
logic in the gap, and the hash and lookup logic under the header pins of the
north edge.

## Targets and results

Figures come from the runs named, at the commits given. Sign-off figures
stand only once a whole `signoff run` has been made on a routed database.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Lookup rate | at least 1.2 per ns | 1.2005 per ns | bench `test=workload`, cdcb4fd |
| Latency | at most 20 cycles, fixed | 16 cycles | bench `test=workload`, cdcb4fd |
| Bench, mutants, coverage | every run passes; 26 of 30 and 14 of 20; 90% | pass; 30 of 30 and 18 of 20; 100% lines and branches | `signoff run --only lock,design,bench,mutants,coverage`, cdcb4fd |
| Cells | about 50,000 planned, at most 100,000 | 26,559 after synthesis at `LABEL_DEPTH` 16 | trial placement, ca0bff7 |
| Outline | 2:1, 48% at the start | 179.28 x 89.64 um, 47.9% at floorplan, 54.6% placed | trial placement, ca0bff7 |
| Setup, func, SS, placed | within 5% of the period (-42 ps) | +66.6 ps, TNS 0 | trial placement, ca0bff7 |
| SLVT share | at most 35% of cells | 4.9% placed | trial placement, ca0bff7 |
| Scan | 16 chains of at most 500 flops | 16 chains of 441 flops | trial placement, ca0bff7 |
| Early sign-off | constraints, taps | SIGNOFF PARTIAL, 4 checks pass | CI on the placed database, cdcb4fd |

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models of the bucket loop, the proof of the no-reorder rule, the
full RTL, the self-checking testbench with mutants and coverage in CI, the
constraints of both modes, and the flow through placement, which meets the
placed timing target.

Open: the block is not signed off. Clock tree, routing, GDS and the whole
`signoff run` are the first full pass, and its misses stand in
`signoff/pending` with their figures. DR9 (macro clock lead at FF) and DR11
(static drop with 3 mW per macro) stay open in `doc/design_review.rst` until
then. Mutants 95 and 104 survive; the specification does not define the
behaviour that they change (see the specification, section Testbench).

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
| `make signoff` | the whole sign-off, outside CI |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its scripts, inputs or settings changes.

## Layout of the repository

`rtl/` holds one module for each file, `tb/` the testbench and the macro's
simulation model, `constraints/` the SDC of each mode, `flow/` the Yosys and
OpenROAD scripts, `scripts/` the project's own checks, `model/` the reference
model and the Murphi models, `formal/` the proof, `doc/` the specification,
interface, integration notes and design review, `signoff/` the sign-off
configuration with the locked limits, and `runs/` the run records.
