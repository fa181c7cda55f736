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

![routed layout](runs/first_pass.png)

The picture shows the routed block of the first full pass: the macro row along the south
edge in lookup order (label banks, group, path, bucket banks), the control
logic in the gap, and the hash and lookup logic under the header pins of the
north edge, with fill in green.

## Targets and results

Figures come from the runs named, at the commits given. The whole sign-off
run of the first full pass (flow of commit 5103be4, routed database
`7_route.odb`) gives SIGNOFF OPEN: every check passes but hold and data slew,
whose misses stand in `signoff/pending`. The block is not signed off.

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
| Setup, routed | 0 or more in every mode and corner | +39.8 ps (func, SS) | first full pass, 5103be4 |
| Hold, routed | 0 or more | **-2.2 ps func FF (2 endpoints), -38.1 ps shift SS (47 endpoints)** | first full pass, 5103be4 |
| Data transition | 120 ps at freeze | **161 ps on 32 pins** | first full pass, 5103be4 |
| Clock slew | 60 ps at every tree pin, every corner and mode | 58.7 ps worst (SS) | own check `clock-slew`, first full pass |
| Macro clock lead (DR9) | 40 ps or more at FF | 47.6 ps or more | tree step, first full pass |
| Static IR drop | 3% with 3 mW per macro | 0.99% | first full pass, 5103be4 |
| Hold buffers | at most 8% of cell area | 5.62% | own check `cell-mix`, first full pass |
| SLVT share, routed | at most 35% of cells | 4.3% | own check `cell-mix`, first full pass |
| ECO gap | within 3% of cells | 258 of 1,063 | own check `eco-gap`, first full pass |
| Scan shift | every chain shifts | 16 chains of 441 flops pass | own check `scan-shift`, first full pass |
| DRC, LVS, routing | no marker | 0 router markers, DRC and LVS pass | first full pass, 5103be4 |

## Status

Closed: the specification and interface documents, the reference model, the
two Murphi models of the bucket loop, the proof of the no-reorder rule, the
full RTL, the self-checking testbench with mutants and coverage in CI, the
constraints of both modes, and the flow through placement, which meets the
placed timing target.

The first full pass (clock tree, routing, GDS, the whole `signoff run` and
the project's own checks) is recorded in `runs/first_pass.rst`; DR9 and DR11
are met there.

RTL freeze is declared at commit 0070445. No run of the first full pass
called for an RTL change, so the RTL stands as it was written. Later RTL
changes need a reason from a report, a review or a failing test.

Open: the block is not signed off. Hold misses in func mode at FF (2
endpoints) and in shift mode (47 to 59 endpoints, AXI inputs into control
registers), and 32 data pins over 120 ps, stand in `signoff/pending`.
`flow/closure.tcl` repairs them on the routed database, but its incremental
detailed route stops with DRT-1231, so it is not yet part of `make final`.
The own ECO-gap check times shift mode in OpenSTA, which passes no edge
through a clock gate whose test enable is held at 1, so it does not see the
shift hold misses that sign-off finds. Mutants 95 and 104 survive; the
specification does not define the behaviour that they change (see the
specification, section Testbench). The ECO revision is not started.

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
| `make signoff` | rebuilds to GDS and hand-off views, then the whole sign-off and the own checks, outside CI (about 1.5 hours) |
| `make views` | hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC |

`build/` may be a link to a cache folder. Every stage reruns when the content
of its scripts, inputs or settings changes.

## Layout of the repository

`rtl/` holds one module for each file, `tb/` the testbench and the macro's
simulation model, `constraints/` the SDC of each mode, `flow/` the Yosys and
OpenROAD scripts, `scripts/` the project's own checks, `model/` the reference
model and the Murphi models, `formal/` the proof, `doc/` the specification,
interface, integration notes and design review, `signoff/` the sign-off
configuration with the locked limits, and `runs/` the run records.
