ECO revision
============

The ECO revision is made from the frozen routed database (``final.odb`` of
the closure run, flow of commit 2abbcc0, rebuilt unchanged) by the scripts in
``eco/`` of commit 237866b, at the margins of ``eco/insch_ecmp_eco.sdc``: hold uncertainty
10 ps, data transition at most 90 ps. It is judged by
``signoff/insch_ecmp_eco.toml``. Eight threads throughout. This is the ECO of
release 1.0, which routes every signal and clock net again. Release 1.1
replaced it with the route in place (``runs/eco_route.rst``), and this chain
stays behind ``make eco ECO_IN_PLACE=0``.

.. image:: eco.png
   :width: 600

Frozen database at the ECO's margins
------------------------------------

On the frozen SPEF, shift-mode session::

    ss setup_wns 5604.8  hold_wns 17.8
    ff setup_wns 5773.5  hold_wns  4.2
    663 pins over 90 ps (142 nets)

Edits (``eco_1_shift``, ``eco_2_func``)
---------------------------------------

Slew was repaired to 85.5 ps (5% margin) and hold to 5 ps over the new
uncertainty. In the first trial, 25 of the 51 resized cells were moved by
legalization, which the frozen placement does not allow; a resized cell that
moves now gets its frozen master and place back and its net is buffered in a
second round::

    [INFO RSZ-0034] Found 272 slew violations.
    [INFO RSZ-0038] Inserted 267 buffers in 249 nets.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: round 1, 60 resized cells restored to their frozen master and place
    [INFO RSZ-0038] Inserted 58 buffers in 43 nets.
    eco: 342 cells added, 65 resized, 0 moved in shift mode
    eco: 7 cells added, 0 resized, 0 moved in func mode

The func session reads the frozen SPEF, which still gives the nets that the
shift session split their old wires, so it reports misses on them that it
cannot mend; they are gone once the block is routed again.

Route (``eco_3_route``)
-----------------------

Every signal and clock net was routed again from the updated guides in
28.5 minutes (violations 19,330, 4,583, 4,004, 169, 23, 4, 0). On the new
SPEF, func mode::

    func ss setup_wns 14.9  hold_wns 5.5
    func ff setup_wns 189.7 hold_wns 1.7
    15 pins over 90 ps, worst _29958_/B1 95.8 ps

A sign-off run of this database passed every check but ``electrical`` (the
same 15 pins in both modes) and ``record``, with setup +36.4 ps and hold
+1.2 ps. Nine of them are sinks of ``net5960``, a
``BUFx5`` with 18 loads, whose far sinks read 79.2 ps in the frozen layout
and 95.8 ps after the new route: the wire, not the driver, sets their
transition. The others were driver-limited.

SLVT step (``eco_4_vt``)
------------------------

Drivers of nets over 85.5 ps were swapped to their SLVT twins, with no change
to wires or placement::

    eco_vt: 41 drivers to SLVT, 2 nets without a faster twin
    func ff setup_wns 189.7 hold_wns 0.3

A sign-off run of that database failed ``electrical`` only, on 3 pins of
``net5960`` (worst 90.36 ps); equivalence, frozen and slack passed. It was
stopped after those groups, since the database was replaced.

Buffers with an incremental route (``eco_5_fix``)
-------------------------------------------------

The two nets left over the limit (``net5960`` among them) got one buffer
each. Only the nets on the new buffers are routed again. The first attempt
stopped where the closure stage's incremental routes had stopped, on a pin
that no edit touched; the second, which also routes that cell's nets, routed
clean::

    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    eco_fix: attempt 1 stopped on header_data\[646\]$_DFF_P_/SE without access point

Sign-off of that database (``signoff run signoff/insch_ecmp_eco.toml -j 8``,
without ``--record``; its record check compares with ``runs/signoff.csv``)::

    OPEN  goals        4 of 5 items passed
            fail nets_rerouted: 23362 (at most 829)
    PASS  record       18 of 18 items passed
    figures: setup_slack_ns=0.036346 hold_slack_ns=0.000464 power_mw=133.25 eco_cells_pct=1.2748
    SIGNOFF OPEN insch_ecmp_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    eco_fix: 2 cells added, 8 nets routed again
    detailed route: violations 66, 20, 18, 0 in 10.1 minutes
    func ss setup_wns 14.9  hold_wns 5.5
    func ff setup_wns 186.3 hold_wns 0.5
    0 pins over 90 ps

The whole ECO chain took 56 minutes, of which the route stage took 31.9 and
this step 20.7 (both attempts).

Sign-off
--------

``signoff run signoff/insch_ecmp_eco.toml`` on ``eco.odb``::

    SIGNOFF FAIL insch_ecmp_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for insch_ecmp_eco: run once with --record, and commit it
    figures: synth_cells=35850 cell_area_um2=5529.3 wire_length_um=2.8812e+05 power_mw=133.25
             setup_slack_ns=0.036346 hold_slack_ns=0.000464 eco_cells_pct=1.2748
    frozen: ports, logic, clock_tree, placement, pins, pin_order, outline 0 changes each

The run with ``--record`` followed on the same database::

    SIGNOFF PASS insch_ecmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hold is met with
0.5 ps to spare at 10 ps of uncertainty, so the revision has no margin left
for a further change.

Own checks on ``eco.odb`` (``make own-checks CHECK_DB=build/flow/eco.odb``)::

    SCAN SHIFT PASS: 16 chains, 7056 flops
    CLOCK SLEW PASS: func shift at ss ff tt
    slvt: 1619 of 36201 cells, 4.47% (limit 35%) pass
    hold buffers: 4470 named ^hold[0-9]+$, 325.9 um2, 5.89% of cell area (limit 8%) pass
    ECO gap 0 against a budget of 1086 (3% of 36201 standard cells)
    OWN CHECKS PASS

Hand-off views of the revision (``make eco-views``) were written for SS, TT
and FF, each in its own session. Not run: ``make signoff`` from a clean clone
with the ECO in it.

Release run
-----------

The release run (``runs/release.rst``, commit bdab656) rebuilt the ECO with
the same edit, route, SLVT and buffer scripts and gave the same figures: 351
cells added and 106 resized (``eco_cells_pct`` 1.27), the same DRT-1231 stop
and retry in the buffer step, and::

    SIGNOFF OPEN insch_ecmp_eco (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail nets_rerouted: 23362 (at most 829)
    figures: setup_slack_ns=0.036346 hold_slack_ns=0.000464 power_mw=133.25 eco_cells_pct=1.2748

The goal on ``nets_rerouted`` was added after the run above. It fails
because the ECO routes every signal and clock net again, and it stands in
``signoff/pending`` (see ``runs/eco_route.rst``). The per-mode timing of the
flow's own session after the ECO (``reports/eco_final_func.txt`` and
``eco_final_shift.txt``)::

    func ss setup_wns 14.9 hold_wns 5.5
    func ff setup_wns 186.3 hold_wns 0.5
    shift ss setup_wns 5609.2 hold_wns 19.3
    shift ff setup_wns 5777.6 hold_wns 0.5

Rebuild of the default chain
----------------------------

Commit b4ec78b moved the in-place route behind ``ECO_IN_PLACE=1`` and left the
default chain's steps as released, with the SLVT step's paths given as
settings. ``make eco eco-views`` in a clean clone of it, whose frozen database
is byte-identical to the release's, rebuilt the ECO and its views in 48 minutes on
eight threads. Its ``eco.def`` and ``eco.v`` are byte-identical to the
release run's (MD5 193209367eaa... and c89ed6128158...), with the same
per-mode timing as above and the same DRT-1231 stop and retry in the buffer
step::

    eco_fix: attempt 1 stopped on header_data\[646\]$_DFF_P_/SE without access point
