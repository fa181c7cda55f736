Power record
============

Release 1.1 (commit e261237) draws 133.2 mW on the sign-off workload, in
functional mode at TT. This record takes that figure apart, measures how often
each macro port and each larger group of registers is enabled, and counts the
hold buffers by the step that added them and by endpoint class. It is the
reason for the RTL change of release 1.2 (specification, section RTL freeze).

Every figure below comes from the sign-off run of release 1.1 on the clean
clone of e261237 (``runs/release.rst``, section Release 1.1 run) or from that
clone's databases, unless a row says otherwise. The power tables were printed
by ``scripts/power_record.py`` from ``build/signoff/insch_ecmp`` of that run.
The hold tables were printed by ``scripts/hold_record.py`` from the per-endpoint
dumps of ``scripts/hold_record.tcl`` on the databases of each flow step.

Power parts
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - mW
     - Source
   * - total
     - 133.2
     - ``power_mw``
   * - internal, switching, leakage
     - 90.1, 8.6, 1.5
     - sign-off parts
   * - clock, sequential, combinational
     - 7.9, 13.4, 6.4
     - sign-off parts
   * - macro
     - 105.5
     - sign-off part
   * - macro internal power, eleven instances
     - 71.0
     - ``power/instances.tsv``
   * - macro switching and leakage
     - 1.5
     - ``power/instances.tsv``
   * - macro estimate of the configuration, 11 x 3.0 mW
     - 33.0
     - ``power.macro_mw``, not measured
   * - standard cells (total less macro part)
     - 27.7
     - difference

The sums of ``power/instances.tsv`` equal the parts of ``report.json`` to
0.001 mW. The macro view charges 1.345 pJ on each rise and each fall of both
``rclk`` and ``wclk``, whatever the input slew. Both pins of every macro
toggle twice in every core cycle, which gives 6.45 mW per macro and 71.0 mW in
all. Leakage is 1.5 mW, 5.3% of the standard-cell power.

Macro port enables
------------------

The share of workload cycles with each port's enable high is the duty of
``ren_in`` and ``wen_in`` in sign-off's activity of the final netlist. The
gated figure scales each pin's clock power by that duty. It is an estimate that
leaves out the gates' own power.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - Macro
     - Read enable
     - Write enable
     - Enabled pins per cycle
     - Clock pins now (mW)
     - Gated (mW)
   * - ``label_ram0``
     - 0.1765
     - 0.0006
     - 0.177
     - 6.45
     - 0.57
   * - ``label_ram1``
     - 0.1504
     - 0.0002
     - 0.151
     - 6.45
     - 0.49
   * - ``label_ram2``
     - 0.1624
     - 0.0002
     - 0.163
     - 6.45
     - 0.52
   * - ``label_ram3``
     - 0.1394
     - 0.0002
     - 0.140
     - 6.45
     - 0.45
   * - ``group_ram``
     - 0.6286
     - 0.0011
     - 0.630
     - 6.45
     - 2.03
   * - ``path_ram0``
     - 0.3882
     - 0.0073
     - 0.396
     - 6.45
     - 1.28
   * - ``path_ram1``
     - 0.0000
     - 0.0004
     - 0.000
     - 6.45
     - 0.00
   * - ``bucket_ram0``
     - 0.1343
     - 0.1343
     - 0.269
     - 6.45
     - 0.87
   * - ``bucket_ram1``
     - 0.1395
     - 0.1395
     - 0.279
     - 6.45
     - 0.90
   * - ``bucket_ram2``
     - 0.1337
     - 0.1337
     - 0.268
     - 6.45
     - 0.86
   * - ``bucket_ram3``
     - 0.1439
     - 0.1439
     - 0.288
     - 6.45
     - 0.93
   * - all eleven
     -
     -
     - 2.76 of 22
     - 71.0
     - 8.9

The workload reads one label bank, the group macro and one path macro per
lookup (the workload's paths all lie in ``path_ram0``), and reads and writes
one bucket macro. About 2.76 of the 22 clock pins are enabled per cycle, so
gating each port by its own enable leaves about 8.9 of the 71.0 mW.

Register enables
----------------

Groups of 16 or more flops that share one enable were found in the RTL by
Yosys (``proc``, ``opt_dff``), and the share of cycles with the enable active
was measured on the same workload run of the testbench (Verilator, sign-off's
bench options, 9,608 core cycles and 4,804 control cycles, the same results as
sign-off's run) by a bound monitor (``scripts/enable_duty``). The duty counts
the edges of the group's own clock.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Group
     - Flops
     - Duty
     - Enable
   * - sweep counter, each of four lanes (``core_clk``)
     - 16
     - 0.993
     - ``sweep_here | !sweep_due``
   * - table access capture (``core_clk``)
     - 142
     - 0.019
     - ``capture``
   * - table access acknowledge data (``core_clk``)
     - 65
     - 0.019
     - ``target_done``
   * - label, group and path write ports (``core_clk``)
     - 71 each
     - 0.001 to 0.008
     - ``access_store``
   * - label, group and path access read data (``core_clk``)
     - 64 each
     - 0.000 to 0.001
     - ``access_read_2``
   * - AXI write data capture (``ctl_clk``)
     - 36
     - 0.071
     - ``axi_wvalid & axi_wready``
   * - AXI write staging (``ctl_clk``)
     - 36
     - 0.070
     - store or write response
   * - AXI read staging and response (``ctl_clk``)
     - 32, 34
     - 0.002, 0.004
     - read response
   * - configuration ``LABEL_BASE``, ``SWEEP_INTERVAL``, ``CTRL`` (``ctl_clk``)
     - 20, 16, 2
     - under 0.001
     - register store

These groups hold 852 of the 7,056 flops. The sweep counters, which end the
worst setup path, are enabled in 99% of cycles and would gain nothing from a
gate. The rarely enabled groups are mostly on ``ctl_clk``, which is already
gated by the divider, or are table-access registers of 64 to 142 flops, whose
clock pins draw a few tenths of a milliwatt between them. Register gating is
left out of release 1.2 for these reasons.

Hold buffers by step
--------------------

Hold buffers are the cells that ``repair_timing -hold`` names ``hold<N>``.
Each step's count is the difference of instance names between its input and
output databases, and it equals the step's own log line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Hold buffers
     - Margin over the uncertainty
   * - tree step (func, SS and FF, placement estimates)
     - 4,211
     - 12 ps
   * - shift step (shift, placement estimates)
     - 221
     - 12 ps
   * - route step (global route)
     - 11
     - 8 ps
   * - closure (routed parasitics)
     - 10
     - 8 ps
   * - freeze revision, total
     - 4,453 (5.90% of cell area)
     -
   * - ECO (10 ps uncertainty)
     - 61
     - 5 ps
   * - tapeout revision, total
     - 4,514 (5.98% of cell area)
     -

Hold buffers by endpoint class
------------------------------

Each buffer was followed to the endpoints that it feeds. The slack before
repair is that of the tree step's database before its hold repair, rebuilt by
``flow/cts.tcl`` with ``CTS_STOP`` (its tree lines equal the release run's),
at 5 ps uncertainty. The shift is the FF hold slack on the routed database with
its SPEF (``7_route``) less that on the tree step's output with placement
estimates, for the same endpoint.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 24 24

   * - Class
     - Tree-step buffers
     - Endpoints below 12 ps before repair
     - Slack before repair, min / median at SS (ps)
     - Routed shift at FF, 5th percentile / median (ps)
   * - header and tag inputs (``hdr_data``, ``hdr_tag``)
     - 2,994
     - 890 of 938 port endpoints
     - -38.5 / -23.3
     - -5.8 / +0.6
   * - flop-to-flop copies in pipelines
     - 762
     - 180 of 5,863
     - -1.4 / +75.3
     - -3.1 / +0.5
   * - scan-path hops (SI)
     - 440
     - 368 of 7,056
     - -28.6 / +45.6
     - -2.2 / +0.1
   * - macro pins
     - 0
     - 0 of 1,136
     - +98.6 / +155.4
     - -12.4 / -5.0

The other port buffers of the tree step (15) are on ``axi_awaddr`` and
``rst_n``. In the shift step, 189 of the 221 buffers are on AXI inputs, which
count from the scan clock's mean arrival in shift mode.

The header class comes from the port budget. Its inputs reach their registers
through one buffer, and the budget counts the minimum input delay from the
registers' mean clock arrival, so a register clocked late in the spread needs
about 25 to 40 ps of delay at SS. The macro pins have the lead of the tree and
need no buffer. For flop-to-flop copies, the worst 5% of the routed shift is
clock skew between neighbouring flops (-4.9 of -5.3 ps on average), not wire.

The scan class comes from the chain order. Of the 7,040 hops, 3,199 join two
flops of one leaf clock net, with at most 1.5 ps of skew and no slack under
17 ps before repair. The other 3,841 hops join two leaves, with up to 50 ps of
skew, and 359 of the 368 hops below the margin are among them. Hop length does
not matter: the routed slack is about 20 ps in every length band.

Margin model
------------

For a tree-step margin m, each endpoint's FF slack after repair is modelled as
its slack before repair raised by 1.07 times the deficit of its worse corner
(the gain observed at 12 ps), and its routed slack adds its own shift. The
model counts endpoints routed below 0 (the freeze needs the closure to repair
them) and below 5 ps (the ECO's further 5 ps of uncertainty reaches them), and
below 10 ps (the ECO repairs to 5 ps over its 10 ps).

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 30

   * - m (ps)
     - Routed below 0
     - Routed below 5 ps
     - Routed below 10 ps
     - Tree-step buffers, estimate
   * - 6
     - 8
     - 77
     - 374
     - 3,708
   * - 8
     - 1
     - 64
     - 331
     - 3,791
   * - 10
     - 0
     - 37
     - 268
     - 3,974
   * - 12
     - 0
     - 12
     - 172
     - 4,211 (observed)

At 12 ps the routed database had no endpoint below 5 ps, and the ECO repaired
about 60, so the model overstates the later counts by a factor of about three.
The buffer estimate scales the observed 0.097 buffers per picosecond of
deficit. A trial tree step on the release 1.2 netlist at 6 ps, with the chains
reordered by leaf, inserted 4,150 hold buffers and the shift step 168, against
the estimate of 3,708 and 221 (``runs/runs.rst``). The header class needs
whole buffers of about 12 ps at FF, and a lower margin seldom saves one.

Release 1.2 tree step
---------------------

The gating and the margins were judged at the tree step of the build-folder
run of commit 32139aa, before any route (``build/flow/reports/cts_clock.txt``,
``cts_area.txt``, placement estimates). The release run of commit ae80a1b
wrote the same tree-step database and the same three reports.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 1.1
   * - lead of the macro pins over their registers at FF, least
     - 46.5 ps (``bucket_ram2``)
     - 47.6 ps (``bucket_ram2``)
   * - lead at SS, least
     - 95.6 ps
     - 92.4 ps
   * - worst clock slew at SS on the 110 pins of the gated branches
     - 54.9 ps (a gate's ``CLK``)
     - no gates
   * - own clock-slew check at SS, every clock pin
     - 2 pins over 60 ps (77.3, 67.9)
     - 2 pins over 60 ps (77.7, 68.5)
   * - worst setup slack of a macro gate's enable at SS
     - +410.4 ps
     - no gates
   * - hold cells of the tree step and the shift step
     - 1,546 and 82
     - 4,211 and 221
   * - hold cells, share of cell area after the tree step
     - 2.95%
     - 5.62%
   * - hops between leaf clock nets
     - 1,059
     - 3,820

The DR9 lead holds on every macro. The gated branches, from each channel
buffer's output to the macro pins, stay under 60 ps at SS. The own clock-slew
check fails on placement estimates at the inputs of the two east channel
buffers, which sit on the long trunk to the bucket channels. Release 1.1 shows
the same two pins at the same step, and its routed layout passed the check and
sign-off's clock slew, so the trunk was left as it is and the routed result
decides.

With the LVT cells of release 1.1 on the macro branch, the gate's delay left
the bucket macros a lead of 38.3 to 41.9 ps at FF. The gates, drivers,
channel buffers and trunks are therefore SLVT, 51 cells in all.

Release 1.2 results
-------------------

These figures come from the release run of release 1.2, commit ae80a1b
(``runs/release.rst``, section Release 1.2 run), printed by
``scripts/power_record.py`` from its sign-off folders. The build-folder run
(section Release 1.2 attempt) printed the same record, line for line. The
workload, mode (``func``) and corner (TT) are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (mW)
     - Release 1.1 freeze
     - Release 1.2 freeze
     - Release 1.2 ECO
   * - total (goal at most 80.0)
     - 133.2
     - 69.9
     - 69.9
   * - internal, switching, leakage
     - 90.1, 8.6, 1.5
     - 27.5, 7.9, 1.5
     - 27.5, 7.9, 1.5
   * - clock, sequential, combinational
     - 7.9, 13.4, 6.4
     - 7.6, 13.3, 5.5
     - 7.6, 13.3, 5.6
   * - macro (with the 33.0 of the configuration)
     - 105.5
     - 43.5
     - 43.5
   * - macro internal power, eleven instances
     - 71.0
     - 8.9
     - 8.9
   * - standard cells
     - 27.7
     - 26.4
     - 26.5

Each macro clock pin now toggles twice in each cycle in which its enable is
high (``rclk`` of ``label_ram0``: 0.353 toggles per cycle against a read duty of
0.1765), and the macro internal power fell to the 8.9 mW that the duties
predicted. The gates and their drivers are in the clock part, which fell
slightly with the smaller repair. The standard cells lost 1.3 mW, mostly from
the hold cells.

Leakage is 1.48 mW, 5.6% of the standard-cell power. The power goal is met
after the macro gating, so no cell was moved to RVT for leakage, and the
figure is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold cells by step
     - Release 1.2
     - Release 1.1
   * - tree step
     - 1,546
     - 4,211
   * - shift step
     - 82
     - 221
   * - route step
     - 4
     - 11
   * - closure
     - 1
     - 10
   * - freeze revision (goal at most 1,700)
     - 1,633, 3.10% of cell area
     - 4,453, 5.90%
   * - ECO
     - 41
     - 61
   * - tapeout revision (goal at most 5.98%)
     - 1,674, 3.18% of cell area
     - 4,514, 5.98%

The hold cells of release 1.2 are HB4xp67 delay cells apart from a few
BUFx2. The ECO stayed within the reach that the margin was derived for: 41
hold cells in shift mode and none in functional mode, with 145 SLVT twins and
8 slew buffers, 0.58% of the cells against the budget of 3%.
