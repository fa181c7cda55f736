Closure in the chain to final
=============================

The first full pass left hold misses in both modes and 32 data pins over
120 ps, and its closure stage stopped in detailed routing. This run moves
what it can upstream, puts the closure stage into ``make final``, and runs
sign-off on the result. Flow of commit cd16bce; the stages up to placement
are those of the first full pass (same DEF, content signatures unchanged).

.. image:: closure.png
   :width: 600

Shift-mode hold step (``flow/shift.tcl``, new stage ``6_2_shift``)
------------------------------------------------------------------

The shift SDC holds ``scan_en`` at 1 on the port, and OpenSTA then passes no
edge through the clock gate in ``clock_divider``, so the control registers
went untimed in the flow's shift sessions. ``flow/shift_case.tcl`` frees the
port and holds the 7,056 scan flops' SE pins at 1 instead: the gate passes
``scan_clk``, and the endpoints are those that sign-off times in shift mode
(every flop's data and scan input, no path from ``scan_en`` itself). On
placement estimates after the tree::

    before: ss hold_wns -32.7 hold_tns -852.0   ff hold_wns -22.5 hold_tns -721.2
    after:  ss hold_wns  21.7                   ff hold_wns   9.4
    shift_hold_buffers 221

The project's own timing sessions (``scripts/timing_session.tcl``) now hold
shift mode the same way. On the first full pass's final database the ECO-gap
check then counts 48 (SS) and 60 (FF) shift hold endpoints below 0, where it
had counted none; sign-off had reported 47 to 59.

Repair at global route (``flow/route.tcl``)
-------------------------------------------

Electrical repair now runs again on global-route parasitics, with ``scan_en``
freed as in the tree step, ahead of setup and hold repair there::

    [INFO RSZ-0034] Found 131 slew violations.
    [INFO RSZ-0038] Inserted 152 buffers in 81 nets.
    global route, before repair: ss setup_wns -26.9  ff hold_wns 4.7
    global route, after repair:  ss setup_wns  6.5  ff hold_wns 8.4
    [INFO RSZ-0032] Inserted 11 hold buffers.

Detailed routing converged to 0 violations in 24.6 minutes. On the routed
SPEF: setup +21.3 ps at SS, hold +5.1 ps at FF (two corners in one session),
and 10 pins over 120 ps, the worst 121.9 ps (161 ps on 32 pins in the first
full pass).

Closure stage
-------------

Three findings, in order:

1. Incremental detailed route. With the edits' nets rerouted into the
   routed database, the router stopped on flops that no edit had touched::

       [ERROR DRT-1231] Pin header_data\[150\]$_DFF_P_/SE does not have access point

   A retry in a fresh session with that cell's nets cleared stopped again on
   ``u_bucket_stage.lane[0].history1_address[2]$_DFF_P_/SI``; on this run's
   routed database the first attempt stopped on
   ``u_bucket_stage.lane[0].word_data[29]$_DFF_P_/SE``. A failed attempt also
   leaves the database without most of its wires (the next attempt started
   from 1,154 violations, against 17,043 for a full route). The stage now
   clears every signal and clock wire after the edits and routes the block
   again from the updated guides (``flow/closure_route.tcl``), as the route
   step does.

2. Repair on the global-route estimate. The first closure round repaired on
   ``estimate_parasitics -global_routing``, which read no slew over the limit
   and no hold under the margin: it changed no cell, while the SPEF read
   121.9 ps and +5.1 ps. The repair now runs on the routed SPEF
   (``[WARNING EST-0027]``: new nets are timed without wire until routed).

3. On the SPEF, shift mode: 16 slew misses (15 buffers, 1 resize) and 10
   hold endpoints under the 8 ps margin (10 hold buffers); func mode: 0 cell
   changes. The full detailed route took 31.1 minutes (violations 18,809,
   4,645, 4,061, 210, 15, 11, 11, 0).

After the closure, on its extracted SPEF (func mode)::

    func ss setup_wns 19.7 setup_tns 0.0 hold_wns 12.5 hold_tns 0.0
    func ff setup_wns 190.4 setup_tns 0.0 hold_wns 9.2 hold_tns 0.0
    drc_violations 0

Sign-off
--------

The whole run (``signoff run signoff/insch_ecmp.toml --record``) on this
database, with ``signoff/pending`` emptied::

    SIGNOFF PASS insch_ecmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=26548 cell_area_um2=5500 wire_length_um=2.8802e+05 power_mw=133.17
             period_ns=0.833 setup_slack_ns=0.035598 hold_slack_ns=0.005674 timed_endpoints=30800
    ir_drop_pct 0.988, utilisation_pct 58.05

The run before it, with the three pending rows of the first full pass still
in place, failed ``slack`` and ``electrical`` only on those rows ("nothing
fails under the pending row ...: remove the row"), so they were removed.

Own checks on the final database (``make own-checks``)::

    SCAN SHIFT PASS: 16 chains, 7056 flops
    CLOCK SLEW PASS: func shift at ss ff tt (worst 58.6 ps at SS, macro_channel_clkbuf_5/A)
    slvt: 1536 of 35850 cells, 4.28% (limit 35%) pass
    hold buffers: 4453 named ^hold[0-9]+$, 324.6 um2, 5.90% of cell area (limit 8%) pass
    utilization: 58.1% of the core (14927.6 um2), cells, taps and macros
    all sessions: 0 hold endpoints with 0 to 5 ps of slack, 0 already below 0
    all sessions: 142 data nets with 90 to 120 ps of transition, 0 already over 120 ps
    ECO gap 142 against a budget of 1075 (3% of 35850 standard cells)

Clean-clone run
---------------

``make signoff`` ran from a clean clone of commit d2b4764 (the flow above
with the closure still repairing on the global-route estimate) in 86 minutes
on 8 threads. Its placed DEF and its tree, shift and route reports equal
those of the build folder byte for byte. Its closure changed no cell, and
its sign-off run gave::

    SIGNOFF FAIL insch_ecmp (not signed off): 25 passed; failed: slack, electrical, record
    fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
    setup_slack_ns=0.037512 hold_slack_ns=0.00374

that is, the upstream fixes alone met every timing and electrical target;
the failures were the stale pending rows and the stale ``runs/signoff.csv``.
Its own checks, the four-state check and the floorplan check passed, and it
wrote the timing views of SS, TT and FF, each in its own session. No clean
clone of cd16bce has been run: its run reused the stages up to routing,
whose content signatures were unchanged.

``make signoff`` then ran from a clean clone of commit 2abbcc0 in 100
minutes on 8 threads (the route stage 36.6 minutes, the closure's full
detailed route 33.9). Its final DEF equals that of the closure run byte for
byte. The lock check had no reference to compare against in the clone's
folder and was not applicable there; every other check ran::

    SIGNOFF PASS insch_ecmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SCAN SHIFT PASS: 16 chains, 7056 flops
    CLOCK SLEW PASS: func shift at ss ff tt
    ECO gap 142 against a budget of 1075 (3% of 35850 standard cells)
    FLOORPLAN CHECK PASS
    MAKE SIGNOFF PASS
