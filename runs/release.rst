Release runs
============

Release 1.1 run
---------------

``make signoff`` was run once from a clean clone of commit e261237, with an
empty ``build/``, on 8 threads. It rebuilt both revisions to GDS and their
hand-off views, ran ``signoff`` on both with ``--record``, and ran the own
checks on both, the four-state check and the floorplan check of both
databases. It then ran ``signoff run ... --release`` on both levels. Commits
after e261237 change only run records and documents.

.. image:: eco_in_place.png
   :width: 600

The picture shows the ECO revision, which has the freeze revision's placement
with 76 added cells. The freeze revision's final DEF is again the one of
release 1.0 (MD5 7d41ebab771adfde2e211f6ec2954719), and the ECO revision's
DEF equals that of the build-folder run in ``runs/eco_route.rst`` (MD5
68d22708f6b965b9b02ab140c5086d77), so the sign-off and the DRC draws of that
run judged the same layout.

The frozen stages to ``8_final`` took 4,039 s. The ECO to GDS took
1,910 s (``eco_3_route`` 847 s, ``eco_5_route`` 670 s), against 3,216 s for
the ECO of release 1.0, which routed every net.

The command's summary lines, from ``make signoff`` and from the release
runs::

    SIGNOFF PASS insch_ecmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS insch_ecmp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    MAKE SIGNOFF PASS
    signoff run signoff/insch_ecmp.toml --release:     SIGNOFF PASS insch_ecmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/insch_ecmp_eco.toml --release: SIGNOFF PASS insch_ecmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock is not applicable in the clone's folder, which has no locked files beside
it, and ``--record`` wrote the figures of both levels to ``runs/signoff.csv``
(committed after the run), against which the release runs' record check
passed. ``make signoff`` took 130 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``insch_ecmp``
     - ``insch_ecmp_eco``
   * - setup slack (ns)
     - 0.035598
     - 0.035662
   * - hold slack (ns)
     - 0.005674
     - 0.004550
   * - power (mW, estimate)
     - 133.17
     - 133.22
   * - IR drop (estimate)
     - 0.99% (6.9 mV)
     - 0.99% (6.9 mV)
   * - standard-cell area (um2)
     - 5,500.0
     - 5,506.1
   * - placed cells
     - 35,850
     - 35,926
   * - cells added, resized (SLVT twins included)
     -
     - 76, 184 (0.73%)
   * - nets routed again (goal of the rule: 351)
     -
     - 348
   * - wire length (um)
     - 288,024
     - 288,201

Worst paths of the ECO revision, from sign-off's timing reports
(``scripts/worst_paths.py build/signoff/insch_ecmp_eco``). The worst hold
paths of functional mode run from the header inputs (``hdr_data``) to their
input flops, none of which an edit touched.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 33 33 10

   * - Mode
     - Check
     - Corner
     - Start point
     - End point
     - Slack (ps)
   * - func
     - setup
     - SS
     - ``sweep_interval[1]$_SDFFE_PN0P_``
     - ``u_bucket_stage.lane[2].sweep_count[7]$_SDFFE_PP0N_``
     - 35.7
   * - func
     - setup
     - SS
     - ``sweep_interval[10]$_SDFFE_PN1P_``
     - ``u_bucket_stage.lane[3].sweep_count[15]$_SDFFE_PP0N_``
     - 40.2
   * - func
     - setup
     - SS
     - ``sweep_interval[1]$_SDFFE_PN0P_``
     - ``u_bucket_stage.lane[2].sweep_count[5]$_SDFFE_PP0N_``
     - 40.9
   * - func
     - hold
     - FF
     - ``hdr_data[40]`` (input port clocked by core_clk)
     - ``header_data[40]$_DFF_P_``
     - 4.5
   * - func
     - hold
     - FF
     - ``hdr_data[285]`` (input port clocked by core_clk)
     - ``header_data[285]$_DFF_P_``
     - 4.6
   * - func
     - hold
     - FF
     - ``hdr_data[345]`` (input port clocked by core_clk)
     - ``header_data[345]$_DFF_P_``
     - 4.6
   * - shift
     - setup
     - SS
     - axi_aresetn (input port clocked by scan_clk)
     - ``u_control.read_staging_data[6]$_SDFFE_PN0P_``
     - 5610.4
   * - shift
     - setup
     - SS
     - axi_aresetn (input port clocked by scan_clk)
     - ``u_control.read_staging_data[1]$_SDFFE_PN0P_``
     - 5611.9
   * - shift
     - setup
     - SS
     - axi_aresetn (input port clocked by scan_clk)
     - ``u_control.read_staging_data[5]$_SDFFE_PN0P_``
     - 5613.1
   * - shift
     - hold
     - FF
     - ``u_crc_a.partial[192]$_DFF_P_``
     - ``u_crc_b.partial[184]$_DFF_P_``
     - 5.0
   * - shift
     - hold
     - FF
     - ``u_result_output.tag_line[394]$_DFF_P_``
     - ``u_result_output.tag_14[10]$_DFF_P_``
     - 5.0
   * - shift
     - hold
     - FF
     - ``header_data[626]$_DFF_P_``
     - ``stack_data[588]$_DFF_P_``
     - 5.1

Own checks of the release 1.1 run, freeze revision (``final.odb``) and ECO
revision (``eco.odb``)::

    SCAN SHIFT PASS: 16 chains, 7056 flops                    (both)
    CLOCK SLEW PASS: func shift at ss ff tt                   (both)
    slvt: 1536 of 35850 cells, 4.28% (limit 35%) pass
    hold buffers: 4453 named ^hold[0-9]+$, 324.6 um2, 5.90% of cell area (limit 8%) pass
    ECO gap 142 against a budget of 1075 (3% of 35850 standard cells)
    slvt: 1715 of 35926 cells, 4.77% (limit 35%) pass
    hold buffers: 4514 named ^hold[0-9]+$, 329.1 um2, 5.98% of cell area (limit 8%) pass
    ECO gap 0 against a budget of 1077 (3% of 35926 standard cells)
    OWN CHECKS PASS                                           (both)
    X_CHECK PASS
    FLOORPLAN CHECK PASS                                      (both)

Summary of make signoff
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0, ``make signoff`` printed ``MAKE SIGNOFF PASS`` while the ECO
revision was SIGNOFF OPEN, because an open verdict exits with 0. Its summary
now reads each level's verdict line and says PASS only when both are SIGNOFF
PASS and every own check passes. The same recipe (``make signoff-run``, with
six threads for the command) was run once on the databases of the clean clone
of b4ec78b, whose ECO revision routes every net and is open on its goal::

    SIGNOFF PASS insch_ecmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN insch_ecmp_eco (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS
    OWN CHECKS PASS
    X_CHECK PASS
    FLOORPLAN CHECK PASS
    FLOORPLAN CHECK PASS
    MAKE SIGNOFF OPEN: insch_ecmp_eco (open: goals)
    make: *** [Makefile:73: signoff-run] Error 1

Further DRC draws
~~~~~~~~~~~~~~~~~

Sign-off's DRC check runs the deck on 36 of the die's 162 windows of 10 um in
each run. Two further draws were run on each revision with
``signoff run ... --only drc --seed N``, each with its own ``--out``, on the
release databases (the freeze revision in the clean clone of b4ec78b, whose
DEF is the same, and the ECO revision in the build folder, whose DEF is the
same)::

    insch_ecmp      --seed 101  PASS  drc  3 of 3 items passed (36 windows)
    insch_ecmp      --seed 102  PASS  drc  3 of 3 items passed (36 windows)
    insch_ecmp_eco  --seed 101  PASS  drc  3 of 3 items passed (36 windows)
    insch_ecmp_eco  --seed 102  PASS  drc  3 of 3 items passed (36 windows)

Which windows each draw took was not recorded, so the share of the die that
the draws cover together is not known. Whether a draw covered the four markers
on ``net3230`` (``runs/eco_route.rst``) was not determined either. The rtl
check rests 8 of 23,164 compare points on 20,000 random cycles, as its note
says, and proves the rest.

What was not run in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Antenna is not applicable (the kit has no antenna rules), and levels, rebuilt
and faults have nothing to judge. The timing through the macro pins, the power
and the IR drop rest on the macro's typical-only view and are estimates. The
hand-off views were written but not read back by a top level.

Release 1.0 run
---------------

``make signoff`` was run once from a clean clone of commit bdab656, with an
empty ``build/``, on 8 threads. It rebuilt the freeze revision and the ECO
revision to GDS and their hand-off views, ran ``signoff`` on both with
``--record``, and ran the own checks on both, the four-state check and the
floorplan check of both databases. Commits after bdab656 change only run
records and documents.

Stage times
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Seconds
   * - ``1_synth``
     - 54
   * - ``2_floorplan``
     - 2
   * - ``3_1_macros``
     - 1
   * - ``3_2_pins``
     - 1
   * - ``4_1_scan``
     - 2
   * - ``4_2_pdn``
     - 27
   * - ``5_place``
     - 279
   * - ``6_cts``
     - 143
   * - ``6_2_shift``
     - 33
   * - ``7_route``
     - 2280
   * - ``8_1_closure_shift``
     - 55
   * - ``8_2_closure_func``
     - 54
   * - ``8_3_closure_route``
     - 2080
   * - ``8_final``
     - 30
   * - ``9_1_klayout``
     - 0
   * - ``9_2_gds``
     - 6
   * - ``10_views_ss``
     - 42
   * - ``10_views_tt``
     - 46
   * - ``10_views_ff``
     - 40
   * - ``10_sdc_func``
     - 21
   * - ``10_sdc_shift``
     - 17
   * - ``eco_1_shift``
     - 78
   * - ``eco_2_func``
     - 72
   * - ``eco_3_route``
     - 1795
   * - ``eco_4_vt``
     - 49
   * - ``eco_5_fix``
     - 1124
   * - ``eco_5_func``
     - 54
   * - ``eco_5_shift``
     - 38
   * - ``eco_6_gds``
     - 6
   * - ``eco_views_ss``
     - 37
   * - ``eco_views_tt``
     - 36
   * - ``eco_views_ff``
     - 35
   * - ``eco_sdc_func``
     - 18
   * - ``eco_sdc_shift``
     - 17

The whole run took 172 minutes, including both sign-off runs and the own
checks.

The freeze revision's final DEF is identical to that of the closure run and
of the clean-clone run of 2abbcc0 (MD5 7d41ebab771adfde2e211f6ec2954719), so
the freeze revision is the same layout as before. The pin order table of the
integration notes was generated from this DEF (``make pin-order``) and equals
the committed one. No hand-off view refers to a path of this machine.

Sign-off
~~~~~~~~

The command's summary lines::

    SIGNOFF PASS insch_ecmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN insch_ecmp_eco (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
        fail nets_rerouted: 23362 (at most 829) [open: ...]
    MAKE SIGNOFF PASS

Lock is not applicable in the clone's folder, which has no locked files
beside it, and record wrote the figures of both levels to
``runs/signoff.csv`` (committed after the run). ``make signoff`` prints
``MAKE SIGNOFF PASS`` because an open verdict exits with 0, so the ECO
revision is not signed off, with its one open item in ``signoff/pending``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``insch_ecmp``
     - ``insch_ecmp_eco``
   * - setup slack (ns)
     - 0.035598
     - 0.036346
   * - hold slack (ns)
     - 0.005674
     - 0.000464
   * - power (mW, estimate)
     - 133.17
     - 133.25
   * - IR drop (estimate)
     - 0.99% (6.9 mV)
     - 0.99% (6.9 mV)
   * - standard-cell area (um2)
     - 5,500.0
     - 5,529.3
   * - placed cells
     - 35,850
     - 36,201
   * - cells added, resized
     -
     - 351, 106 (1.27%)
   * - nets routed again
     -
     - 23,362
   * - wire length (um)
     - 288,024
     - 288,124

Own checks
~~~~~~~~~~

Freeze revision (``final.odb``) and ECO revision (``eco.odb``)::

    SCAN SHIFT PASS: 16 chains, 7056 flops                    (both)
    CLOCK SLEW PASS: func shift at ss ff tt                   (both)
    slvt: 1536 of 35850 cells, 4.28% (limit 35%) pass
    hold buffers: 4453 named ^hold[0-9]+$, 324.6 um2, 5.90% of cell area (limit 8%) pass
    ECO gap 142 against a budget of 1075 (3% of 35850 standard cells)
    slvt: 1619 of 36201 cells, 4.47% (limit 35%) pass
    hold buffers: 4470 named ^hold[0-9]+$, 325.9 um2, 5.89% of cell area (limit 8%) pass
    ECO gap 0 against a budget of 1086 (3% of 36201 standard cells)
    OWN CHECKS PASS                                           (both)
    X_CHECK PASS
    FLOORPLAN CHECK PASS                                      (both)

What was not run
~~~~~~~~~~~~~~~~

The run judged every check of the command that applies. Antenna is not
applicable (the kit has no antenna rules), and levels, rebuilt and faults have
nothing to judge. The timing through the macro pins, the power and the IR drop
rest on the macro's typical-only view and are estimates. The hand-off views
were written but not read back by a top level. The in-place route of the ECO
(``eco/route_nets.sh``) is not part of this run.
