First full pass
===============

The placed trial netlist was taken through the clock tree, routing and GDS,
and ``signoff run signoff/insch_ecmp.toml`` was run whole on the result in both
modes. The flow scripts are those of commit 5103be4, and the final database was
written from ``7_route.odb`` (the closure stage described below did not
complete). The block is flat, so ``insch_ecmp`` is the only level.

.. image:: first_pass.png
   :width: 600

Clock tree
----------

The macro clock pins and the control clock gate are taken off ``clk`` before
the tree is built and hung on it afterwards. A BUFx12 sits at the clock port,
the gate has its own buffer on the net that balances the gated registers
against the core registers, and each macro has a BUFx24 at its clock pins on
trunks from the port net. Figures from the tree step (placement parasitics,
two corners in one session)::

    latency core_clk ss registers 6848 min 236.9 mean 250.1 max 264.7 spread 27.8
    latency core_clk ff registers 6848 min 138.0 mean 147.5 max 156.3 spread 18.3
    lead u_bucket_stage.bucket_ram2.u_macro ff 47.6 macro 92.2 registers 139.7
    hold_buffers 4211 hold_area_um2 307.0 hold_area_pct 5.62
    slvt 1516 slvt_pct 4.3

Every macro leads the registers that drive it by 47.6 ps or more at FF and
92 ps or more at SS, so DR9 is met on these figures. Sign-off's clock check
passes 13 of 13 items (latency 297 ps, skew 62 ps, port skew 45 ps at SS).

Routing
-------

Global routing had no overflow (25% usage). Setup at SS fell to -38 ps on
global-route wires, on paths from control registers into the core, and a
repair round there brought it to +2.9 ps. Detailed routing converged to 0
violations in seven iterations (18,274, 4,296, 3,749, 153, then 2, 1 and 0).
A first detailed route was lost when the script failed after routing and
before writing the database. The script now writes the database right after
the router, and the route was rerun from ``7_1_global.odb``.

Sign-off
--------

The whole run gave SIGNOFF FAIL with 25 checks passing::

    PASS  placement, size, grid, macros, crossings, equiv, design, bench
    PASS  parasitics, corners, coverage, lvs, power, ir, gatesim, rtl
    PASS  routing, drc, mutants, exceptions, clocks, constrained, sdc, goals
    FAIL  structure  constant_output: axi_bresp[0], axi_rresp[0]
                     unread_input: axi_araddr[1:0], axi_awaddr[1:0]
    FAIL  electrical slew/func/SS: 32 pins over; worst _37588_/A1 0.1611 ns (at most 0.12)
    FAIL  slack      hold/func/FF: -0.002194 ns, hdr_data[2] to header_data[2]$_DFF_P_/D; 2 endpoints
                     hold/shift/SS: -0.038119 ns, axi_wdata[26] to request_wdata[58]$_DFFE_PP_/D; 47 endpoints
    ERROR record     runs/signoff.csv has no row for insch_ecmp

    power_mw=133.08 ir_drop_pct=0.988 setup_slack_ns=0.039762 wire_length_um=284245
    drc_violations=0 router_violations=0 utilisation_pct=57.8

The structure items are true of the design: the slave answers only OKAY and
SLVERR, and addresses are taken as 4-byte aligned. They are now listed under
``[[allow]]`` with these reasons. The whole run repeated on the same database
with those entries and the three open rows of ``signoff/pending`` gave::

    SIGNOFF OPEN insch_ecmp (not signed off): 26 passed; open: slack, electrical

and its figures were written to ``runs/signoff.csv`` with ``--record``.
Static drop is 0.99% with 3 mW added to each
macro, so DR11 is met.

The 32 slew misses are on QN nets of scan flops in ``key_builder`` whose routed
wires came out longer than the tree step's estimate, where they had been
repaired to 90 ps. The func hold miss is an input port whose two-corner repair
margin of 12 ps did not survive timing one corner at a time. The shift hold
misses are AXI inputs into control registers: the flow repaired hold in func
mode only, and in shift mode those registers sit behind the gate's extra
latency while the port delay counts from the mean arrival of all registers.
OpenSTA passes no edge through a clock gate whose test enable is held at 1,
so the flow's own shift timing did not see these paths at all.

Closure on the routed database
------------------------------

``flow/closure.tcl`` repairs slew and hold on the routed database, reading the
routed SPEF, with ``scan_en`` left free in shift mode so that the gated
registers are timed. In shift mode it found 23 slew misses and 86 hold
endpoints and inserted 26 buffers and 181 hold buffers, but the incremental
detailed route then stopped::

    [ERROR DRT-1231] Pin header_data\[150\]$_DFF_P_/SE does not have access point

Locking the unchanged cells around legalization and finding pin access again
before the router did not remove the error. The closure stage is therefore
not part of ``make final`` yet, and the misses above stay open in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Setup, func, SS
     - 0 or more
     - +39.8 ps
   * - Hold, func, FF
     - 0 or more
     - -2.2 ps (2 endpoints)
   * - Hold, shift, SS
     - 0 or more
     - -38.1 ps (47 endpoints)
   * - Data slew
     - 120 ps
     - 161 ps (32 pins)
   * - Clock slew (sign-off, typical)
     - 60 ps
     - pass
   * - Router and DRC markers
     - 0
     - 0 and 0
   * - Static drop
     - 3%
     - 0.99%
   * - Hold buffers
     - 8% of cell area
     - 5.62%
   * - SLVT share
     - 35% of cells
     - 4.3%

The project's own checks on the final database (``make own-checks``) all
pass::

    SCAN SHIFT PASS: 16 chains, 7056 flops
    clock slew SS func: 8734 pins on 829 nets, worst 58.7 ps at macro_channel_clkbuf_5/A, 0 over 60 ps
    hold buffers: 4211 named ^hold[0-9]+$, 307.0 um2, 5.62% of cell area (limit 8%) pass
    utilization: 57.8% of the core (14927.6 um2), cells, taps and macros
    ECO gap 258 against a budget of 1063 (3% of 35442 standard cells)

The ECO-gap check times shift mode in OpenSTA, which leaves the registers
behind the gated clock untimed there, so it does not count the shift hold
misses that sign-off reports. The hand-off views were written for the
typical corner only in this pass (``flow/views.tcl``); ``make views`` writes
all three corners.
