Release runs
============

Release 1.3 run
---------------

Release 1.3 is commit 5f61875. ``make signoff`` ran once from a clean clone of
it, with an empty ``build/``, on 8 threads, and took 169 minutes
(frozen stages to ``8_final`` 4,054 s, ECO 2,158 s, metal
revision 856 s, then the views, the three sign-offs and the own
checks). It rebuilt the three revisions to GDS and their hand-off views, ran
``signoff`` on each with ``--record``, and ran the own checks on each, the
four-state check and the floorplan check of the three databases. The figures
that ``--record`` wrote to ``runs/signoff.csv`` were committed as 3cad8bb, and
``signoff run ... --release`` ran on each level in the clone's folder
(``-j 4``, each with its own ``--out``), each one as soon as its level's
record run had ended.

The three sign-offs passed, and so did the scan shift and cell-mix checks.
The own clock-slew and ECO-gap checks failed on every revision: the timing
session that they share (``scripts/timing_session.tcl``) stops when a pin has
no parasitics, and it counted the open outputs of the spare gates (448 on the
base revisions, 421 on the metal revision), which are on no net. The run
therefore ended with MAKE SIGNOFF FAIL. Commit d9b4012 leaves pins on no net
out of that check, and the own checks of that commit then ran on the release
run's three databases, each in a folder of its own, and passed (on the
release run's extracted parasitics for the freeze and ECO revisions, and on
a new extraction for the metal revision). The check still
fails, with a SPEF from another database (``FAIL 340 pins have no parasitics``,
the freeze database read with the ECO revision's parasitics). A whole
``make signoff`` of d9b4012 was not run. The own checks of d9b4012 on the
release run's databases::

    final.odb: SCAN SHIFT PASS: 16 chains, 7084 flops; CLOCK SLEW PASS: func shift at ss ff tt
               hold buffer goal: 1429 of at most 1700 pass; ECO gap 115 against a budget of 1004; OWN CHECKS PASS
    eco.odb:   SCAN SHIFT PASS; CLOCK SLEW PASS: func shift at ss ff tt
               hold buffer goal: 3.00% of cell area, at most 5.98% pass; ECO gap 0 against a budget of 1009; OWN CHECKS PASS
    meco.odb:  SCAN SHIFT PASS; CLOCK SLEW PASS: func shift at ss ff tt
               hold buffers: 1593, 3.00% of cell area; ECO gap 0 against a budget of 1009; OWN CHECKS PASS

Commits after 5f61875 change only run records, documents, that check
(d9b4012) and the record tools ``eco/meco_paths.tcl``, ``flow/picture.py``
(the colour of used spares) and ``scripts/drc_windows.py`` (the list of
windows that no draw checked), which the flow does not run.

The command's summary lines, from ``make signoff`` and from the release
runs::

    SIGNOFF PASS insch_ecmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS insch_ecmp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS insch_ecmp_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains, 7084 flops                          (each revision)
    FAIL 448 pins have no parasitics in build/checks/final/parasitics.spef
    OWN CHECKS FAIL: clock-slew eco-gap                             (each revision)
    pass spares: 504 cells in 28 clusters, 1.51% of 33469 placed cells, 448 gates free and 0 used
    pass spares: 504 cells in 28 clusters, 1.50% of 33647 placed cells, 448 gates free and 0 used
    pass spares: 504 cells in 28 clusters, 1.50% of 33647 placed cells, 421 gates free and 27 used
    FLOORPLAN CHECK PASS                                            (each revision)
    X_CHECK PASS
    MAKE SIGNOFF FAIL: own-checks own-checks-eco own-checks-meco
    signoff run signoff/insch_ecmp.toml --release:      SIGNOFF PASS insch_ecmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/insch_ecmp_eco.toml --release:  SIGNOFF PASS insch_ecmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff run signoff/insch_ecmp_meco.toml --release: SIGNOFF PASS insch_ecmp_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock is not applicable in the clone's folder, which has no locked files beside
it; the lock check of the repository passes in CI. The goals passed: on the
freeze revision ``power_mw`` 69.916; on the ECO revision ``power_mw``
69.981, ``nets_rerouted`` 657 (at most 671, the rule's count on this base)
and ``eco_cells_pct`` 1.0607 (at most 3); on the metal revision ``power_mw``
69.293 and ``nets_rerouted`` 68 (at most 68), with no cell added, removed,
resized or moved.

The run repeated the build-folder run (``runs/runs.rst``). Its ``final.def``
(0617246f286ca1932108a895bf189ecb), ``eco.def``
(92e6ef402086ad6604ee8e85ae4c0bb5) and ``meco.def``
(3da382573203bf8947b80af4b8c397ed) equal that run's, and so do
``5_place.odb``, ``7_route.odb``, ``final.odb`` and ``eco.odb``. Only
``meco.odb`` differs in its bytes, while the DEF written from it is the same.

.. image:: release_1_3_meco.png
   :width: 600

The picture shows the metal revision of the release run (``flow/picture.py``
on ``meco.def`` with ``build/meco/edit/changed.txt``): spares in purple and
the 27 used spares in black, in the patch clusters under the result ports.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``insch_ecmp``
     - ``insch_ecmp_eco``
     - ``insch_ecmp_meco``
   * - setup slack (ns)
     - 0.026627
     - 0.026548
     - 0.026549
   * - hold slack (ns), 5 ps (freeze) and 10 ps (ECO, metal) of uncertainty
     - 0.006475
     - 0.005049
     - 0.005079
   * - power (mW, estimate, goal at most 80)
     - 69.92
     - 69.98
     - 69.29
   * - leakage (mW)
     - 1.48
     - 1.49
     - 1.49
   * - IR drop (estimate)
     - 0.47%
     - 0.47%
     - 0.45%
   * - standard-cell area (um2)
     - 5,396.2
     - 5,414.5
     - 5,414.5
   * - placed cells
     - 33,469
     - 33,647
     - 33,647
   * - wire length (um)
     - 269,342
     - 270,659
     - 270,905
   * - hold cells (goal)
     - 1,429, 2.70% of cell area (at most 1,700)
     - 1,593, 3.00% (at most 5.98%)
     - 1,593, 3.00%
   * - cells added, resized (SLVT twins included)
     -
     - 178, 177 (1.06%)
     - 0, 0
   * - nets routed again (goal of the rule)
     -
     - 657 (671)
     - 68 (68)

Worst paths of each revision, from sign-off's timing reports of the release
run (``scripts/worst_paths.py``, slack in ps). The functional worst setup
path is the same ``u_group_select`` path on all three revisions, and the
metal revision's paths equal the ECO revision's but for a few tenths of a
picosecond::

    freeze (insch_ecmp)
    func  setup SS  u_group_select.hash_6[5]$_DFF_P_ -> u_group_select.point_7[7]$_DFF_P_  26.6
    func  setup SS  u_group_select.hash_6[5]$_DFF_P_ -> u_group_select.point_7[8]$_DFF_P_  32.0
    func  setup SS  u_group_select.weight0[1]$_DFF_P_ -> u_group_select.digit_6[21]$_SDFF_PN0_  32.6
    func  hold  FF  hdr_data[390] -> header_data[390]$_DFF_P_  6.5
    func  hold  FF  u_result_output.tag_line[337]$_DFF_P_ -> u_result_output.tag_line[369]$_DFF_P_  6.7
    func  hold  FF  hdr_data[371] -> header_data[371]$_DFF_P_  6.8
    shift setup SS  axi_aresetn -> u_control.request_now$_DFF_P_  5516.5
    shift setup SS  axi_awvalid -> u_control.execute_now$_DFF_P_  5537.2
    shift setup SS  axi_arvalid -> request_address[4]$_DFFE_PP_  5541.5
    shift hold  FF  u_result_output.tag_line[337]$_DFF_P_ -> u_result_output.tag_line[369]$_DFF_P_  6.7
    shift hold  FF  stack_data[391]$_DFF_P_ -> header_data[399]$_DFF_P_  6.9
    shift hold  FF  u_result_output.tag_14[19]$_DFF_P_ -> u_result_output.assembled[83]$_DFF_P_  6.9

    ECO (insch_ecmp_eco)
    func  setup SS  u_group_select.hash_6[5]$_DFF_P_ -> u_group_select.point_7[7]$_DFF_P_  26.5
    func  setup SS  u_group_select.hash_6[5]$_DFF_P_ -> u_group_select.point_7[8]$_DFF_P_  31.9
    func  setup SS  u_group_select.weight0[1]$_DFF_P_ -> u_group_select.digit_6[21]$_SDFF_PN0_  32.0
    func  hold  FF  u_result_output.tag_line[153]$_DFF_P_ -> u_result_output.tag_line[185]$_DFF_P_  5.0
    func  hold  FF  u_bucket_stage.lane[3].issue_activity[1]$_SDFF_PP0_ -> u_bucket_stage.lane[3].fetch_activity[1]$_SDFF_PP0_  5.1
    func  hold  FF  u_result_output.tag_line[107]$_DFF_P_ -> u_result_output.tag_line[170]$_DFF_P_  5.1
    shift setup SS  axi_aresetn -> u_control.request_now$_DFF_P_  5527.2
    shift setup SS  axi_awvalid -> u_control.execute_now$_DFF_P_  5540.6
    shift setup SS  axi_arvalid -> request_address[4]$_DFFE_PP_  5542.0
    shift hold  FF  u_result_output.tag_line[153]$_DFF_P_ -> u_result_output.tag_line[185]$_DFF_P_  5.0
    shift hold  FF  u_bucket_stage.lane[3].issue_activity[1]$_SDFF_PP0_ -> u_bucket_stage.lane[3].fetch_activity[1]$_SDFF_PP0_  5.1
    shift hold  FF  u_result_output.tag_line[107]$_DFF_P_ -> u_result_output.tag_line[170]$_DFF_P_  5.1

    metal (insch_ecmp_meco)
    func  setup SS  u_group_select.hash_6[5]$_DFF_P_ -> u_group_select.point_7[7]$_DFF_P_  26.5
    func  setup SS  u_group_select.hash_6[5]$_DFF_P_ -> u_group_select.point_7[8]$_DFF_P_  31.9
    func  setup SS  u_group_select.weight0[1]$_DFF_P_ -> u_group_select.digit_6[21]$_SDFF_PN0_  32.0
    func  hold  FF  u_bucket_stage.lane[3].issue_activity[1]$_SDFF_PP0_ -> u_bucket_stage.lane[3].fetch_activity[1]$_SDFF_PP0_  5.1
    func  hold  FF  u_result_output.tag_line[107]$_DFF_P_ -> u_result_output.tag_line[170]$_DFF_P_  5.1
    func  hold  FF  u_result_output.tag_line[153]$_DFF_P_ -> u_result_output.tag_line[185]$_DFF_P_  5.1
    shift setup SS  axi_aresetn -> u_control.request_now$_DFF_P_  5527.2
    shift setup SS  axi_awvalid -> u_control.execute_now$_DFF_P_  5540.6
    shift setup SS  axi_arvalid -> request_address[4]$_DFFE_PP_  5542.1
    shift hold  FF  u_bucket_stage.lane[3].issue_activity[1]$_SDFF_PP0_ -> u_bucket_stage.lane[3].fetch_activity[1]$_SDFF_PP0_  5.1
    shift hold  FF  u_result_output.tag_line[107]$_DFF_P_ -> u_result_output.tag_line[170]$_DFF_P_  5.1
    shift hold  FF  u_result_output.tag_line[153]$_DFF_P_ -> u_result_output.tag_line[185]$_DFF_P_  5.1

The patch's own worst paths, through the 27 used spares on the metal
revision's extracted parasitics (``eco/meco_paths.tcl``, functional mode,
10 ps of hold uncertainty)::

    setup SS  u_result_output.reason_14[0]$_DFF_P_ -> u_result_output.assembled[7]$_SDFF_PN0_  444.7
    setup SS  u_result_output.reason_14[0]$_DFF_P_ -> u_result_output.assembled[4]$_SDFF_PN0_  452.9
    setup SS  u_result_output.reason_14[0]$_DFF_P_ -> u_result_output.assembled[5]$_SDFF_PN0_  453.4
    hold FF   u_result_output.reason_14[2]$_DFF_P_ -> u_result_output.assembled[3]$_DFF_P_  27.4
    hold FF   u_result_output.reason_14[1]$_DFF_P_ -> u_result_output.assembled[2]$_DFF_P_  32.7
    hold FF   u_result_output.reason_14[0]$_DFF_P_ -> u_result_output.assembled[1]$_DFF_P_  32.8

DRC windows of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's default draw in ``make signoff`` took the same 36 windows on all
three revisions and passed on each. On the metal revision, four further
draws (``signoff run signoff/insch_ecmp_meco.toml --only drc --seed N``, N =
103, 108, 124 and 128, each with its own ``--out``, ``-j 1``) passed too. The
seeds were chosen from probe draws of seeds 101 to 131 on the build folder's
freeze revision, which were stopped once their window files were written and
judged nothing, so that the default draw and four seeds cover every window
that holds a wire end or via of a net routed again or a marker of the metal
revision's merged check. The windows of each draw were read from its window
files by ``scripts/drc_windows.py`` (column 0 to 17 west to east, row 0 to 8
south to north, of 9.96 um)::

    default:  1,1 2,5 2,6 2,7 3,0 3,7 4,5 4,6 4,7 4,8 5,5 5,6 5,8 6,6 7,6
              8,0 8,2 8,4 9,4 9,5 9,8 10,2 10,4 10,8 11,7 12,7 13,3 13,4
              14,5 15,4 15,8 16,4 16,5 16,7 16,8 17,7
    seed 103: 2,6 2,7 3,5 3,7 4,5 4,6 4,7 4,8 5,4 5,5 5,6 5,7 5,8 6,3 6,7
              6,8 7,1 7,2 7,3 8,2 8,3 8,4 8,6 8,8 10,4 10,7 10,8 11,5 11,6
              12,6 13,4 13,6 14,6 15,7 16,4 16,8
    seed 108: 1,5 1,6 2,6 2,7 3,4 4,4 4,5 4,6 4,7 5,5 5,8 6,5 6,6 6,7 7,0
              7,4 7,5 7,6 7,7 8,3 8,4 8,7 9,6 10,1 10,7 11,5 11,6 11,8 12,8
              13,4 13,5 14,5 14,8 16,4 16,7 17,8
    seed 124: 1,8 2,4 2,5 2,7 2,8 3,5 3,6 4,8 5,5 6,6 6,7 7,0 7,2 7,4 7,6
              7,7 8,0 8,3 8,6 8,7 9,0 10,5 10,7 10,8 11,5 11,6 11,7 11,8
              12,4 12,5 12,8 13,6 14,6 15,4 15,6 16,5
    seed 128: 0,8 1,8 2,8 3,4 3,8 4,0 4,1 4,7 5,4 5,7 6,8 7,3 7,5 7,6 7,8
              8,1 8,4 8,5 8,7 9,4 9,5 10,0 10,4 10,6 10,7 11,4 11,7 12,6
              12,7 13,5 13,7 14,7 15,5 16,0 16,5 17,7
    together: 95 of 162 windows, 58.6% of the die
    unchecked: 0,0 0,1 0,2 0,3 0,4 0,5 0,6 0,7 1,0 1,2 1,3 1,4 1,7 2,0 2,1
              2,2 2,3 3,1 3,2 3,3 4,2 4,3 5,0 5,1 5,2 5,3 6,0 6,1 6,2 6,4
              9,1 9,2 9,3 9,7 10,3 11,0 11,1 11,2 11,3 12,0 12,1 12,2 12,3
              13,0 13,1 13,2 13,8 14,0 14,1 14,2 14,3 14,4 15,0 15,1 15,2
              15,3 16,1 16,2 16,3 16,6 17,0 17,1 17,2 17,3 17,4 17,5 17,6
    base, unchecked: 0,0 0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,8 1,0 1,2 1,3 1,4 1,5 1,6
                     1,7 1,8 2,0 2,1 2,2 2,3 2,4 2,8 3,1 3,2 3,3 3,4 3,5 3,6 3,8
                     4,0 4,1 4,2 4,3 4,4 5,0 5,1 5,2 5,3 5,4 5,7 6,0 6,1 6,2 6,3
                     6,4 6,5 6,7 6,8 7,0 7,1 7,2 7,3 7,4 7,5 7,7 7,8 8,1 8,3 8,5
                     8,6 8,7 8,8 9,0 9,1 9,2 9,3 9,6 9,7 10,0 10,1 10,3 10,5 10,6
                     10,7 11,0 11,1 11,2 11,3 11,4 11,5 11,6 11,8 12,0 12,1 12,2
                     12,3 12,4 12,5 12,6 12,8 13,0 13,1 13,2 13,5 13,6 13,7 13,8
                     14,0 14,1 14,2 14,3 14,4 14,6 14,7 14,8 15,0 15,1 15,2 15,3
                     15,5 15,6 15,7 16,0 16,1 16,2 16,3 16,6 17,0 17,1 17,2 17,3
                     17,4 17,5 17,6 17,8

The merged check of the metal revision's route (``build/flow/meco_route/
pass1/check.rpt``) left no marker on a routed net and 61 markers between held
nets, on the check's own grid lines. ``scripts/meco_points.py`` gives one
point in each window that holds such a marker or a wire of the 68 routed
nets, 25 windows in all, and ``drc_windows.py ... --point X Y`` reads
``checked`` for each of them. The freeze and ECO revisions were checked by
the default draw alone, so the 126 windows of the last list were checked by no
draw on them. The build folder's metal revision,
whose DEF equals the release run's, passed the same four seeds
(691 to 731 s each at ``-j 2``).

Release 1.2 run
---------------

Release 1.2 is commit ae80a1b. ``make signoff`` ran once from a clean clone of
it, with an empty ``build/``, on 8 threads, and took 133 minutes (frozen stages
to ``8_final`` 3,823 s, ECO 2,263 s, then the views, both sign-offs and the own
checks). It rebuilt both revisions to GDS and their hand-off views, ran
``signoff`` on both with ``--record``, and ran the own checks on both, the
four-state check and the floorplan check of both databases. The figures that
``--record`` wrote to ``runs/signoff.csv`` were committed as 4ed26a4, and
``signoff run ... --release`` then ran on both levels in the clone's folder
(``-j 4``, each with its own ``--out``). Commits after ae80a1b change only
run records and documents.

The command's summary lines, from ``make signoff`` and from the release
runs::

    SIGNOFF PASS insch_ecmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS insch_ecmp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    slvt: 1705 of 33166 cells, 5.14% (limit 35%) pass
    hold buffers: 1633 named ^hold[0-9]+$, 166.5 um2, 3.10% of cell area (limit 8%) pass
    hold buffer goal: 1633 of at most 1700 pass
    ECO gap 96 against a budget of 994 (3% of 33166 standard cells)
    slvt: 1851 of 33215 cells, 5.57% (limit 35%) pass
    hold buffers: 1674 named ^hold[0-9]+$, 170.6 um2, 3.18% of cell area (limit 8%) pass
    hold buffer goal: 3.18% of cell area, at most 5.98% pass
    CLOCK SLEW PASS: func shift at ss ff tt
    SCAN SHIFT PASS: 16 chains, 7056 flops
    MAKE SIGNOFF PASS
    signoff run signoff/insch_ecmp.toml --release:     SIGNOFF PASS insch_ecmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/insch_ecmp_eco.toml --release: SIGNOFF PASS insch_ecmp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock is not applicable in the clone's folder, which has no locked files beside
it; the lock check of the repository passes in CI. The release runs' record
check passed against the committed figures of 4ed26a4. The goals of the ECO
configuration passed: ``power_mw`` 69.912 (at most 80), ``nets_rerouted`` 208
(at most 213, the rule's count on this base before the route) and
``eco_cells_pct`` 0.58494 (at most 3).

The run repeated the build-folder run of section Release 1.2 attempt. Its
databases equal that run's byte for byte from placement to the ECO
(``5_place.odb`` MD5 112254ec..., ``6_cts`` 7a57807f..., ``7_route``
c1583a5a..., ``8_closure`` and ``final`` 67d05de0..., ``eco.odb`` 9ae2a942...),
and so do ``final.def`` (811e68a8446d7d70e9aaff6ec63ee747) and ``eco.def``
(74322a1fe5a1c581cd3abb10924d9edc). Only ``7_1_global.odb`` differed in its
bytes (1993b7c6... against d3a89591...), while the DEF written from both was
identical and the route that followed was the same; the GDS files differ in
their time stamps. The ECO's rule named 213 nets on this base, which is the
configuration's goal, and the route needed no release of a held net.

.. image:: release_1_2_eco.png
   :width: 600

The picture shows the ECO revision of the release run (``flow/picture.py`` on
``eco.def``): the freeze revision's placement with 49 added cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``insch_ecmp``
     - ``insch_ecmp_eco``
   * - setup slack (ns)
     - 0.027329
     - 0.027329
   * - hold slack (ns), 5 ps (freeze) and 10 ps (ECO) of uncertainty
     - 0.006304
     - 0.005100
   * - power (mW, estimate, goal at most 80)
     - 69.89
     - 69.91
   * - leakage (mW)
     - 1.48
     - 1.48
   * - IR drop (estimate)
     - 0.47% (3.3 mV)
     - 0.47% (3.3 mV)
   * - standard-cell area (um2)
     - 5,361.3
     - 5,366.4
   * - placed cells
     - 33,166
     - 33,215
   * - hold cells (goal)
     - 1,633, 3.10% of cell area (at most 1,700)
     - 1,674, 3.18% (at most 5.98%)
   * - cells added, resized (SLVT twins included)
     -
     - 49, 145 (0.58%)
   * - nets routed again (goal of the rule: 213)
     -
     - 208
   * - wire length (um)
     - 270,551
     - 270,630

Worst paths of both revisions, from sign-off's timing reports of the release run
(``scripts/worst_paths.py``). In shift mode, sign-off's worst setup paths all
start at input ports, so the register-to-register paths come from
``scripts/register_paths.tcl`` on the same databases and sign-off's
parasitics, in the freeze revision's shift SDC (5 ps of hold uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 28 28 10

   * - Revision
     - Mode
     - Check
     - Corner
     - Start point
     - End point
     - Slack (ps)
   * - both
     - func
     - setup
     - SS
     - ``u_group_select.digit_6[11]$_SDFF_PP0_``
     - ``u_group_select.point_7[7]$_DFF_P_``
     - 27.3
   * - both
     - func
     - setup
     - SS
     - ``u_group_select.digit_6[11]$_SDFF_PP0_``
     - ``u_group_select.point_7[8]$_DFF_P_``
     - 27.9
   * - both
     - func
     - setup
     - SS
     - ``u_group_select.point_7[2]$_DFF_P_``
     - ``u_path_lookup.access_pending$_SDFFE_PP0P_``
     - 32.1
   * - freeze
     - func, shift
     - hold
     - FF
     - ``u_label_lookup.label_ram0.write_data[55]$_DFFE_PP_``
     - ``u_label_lookup.label_ram0.write_data[58]$_DFFE_PP_``
     - 6.3
   * - freeze
     - func, shift
     - hold
     - FF
     - ``u_result_output.tag_line[130]$_DFF_P_``
     - ``header_tag[28]$_DFF_P_``
     - 6.9
   * - freeze
     - func, shift
     - hold
     - FF
     - ``header_data[501]$_DFF_P_``
     - ``u_key_builder.aligned[381]$_DFF_P_``
     - 7.2
   * - ECO
     - func, shift
     - hold
     - FF
     - ``u_bucket_stage.lane[1].issue_sweep$_SDFF_PP0_``
     - ``u_bucket_stage.lane[1].sweep_count[3]$_SDFFE_PP0N_``
     - 5.1
   * - ECO
     - func, shift
     - hold
     - FF
     - ``u_bucket_stage.lane[3].issue_activity[0]$_SDFF_PP0_``
     - ``u_bucket_stage.lane[3].fetch_activity[0]$_SDFF_PP0_``
     - 5.1
   * - ECO
     - func, shift
     - hold
     - FF
     - ``u_bucket_stage.lane[2].fetch_activity[1]$_SDFF_PP0_``
     - ``u_bucket_stage.lane[1].word_data[61]$_DFF_P_``
     - 5.2
   * - freeze
     - shift
     - setup (ports)
     - SS
     - ``axi_aresetn``, ``axi_awvalid``, ``axi_arvalid``
     - ``u_control.request_now``, ``u_control.execute_now``, ``request_address[4]``
     - 5,515.5, 5,533.3, 5,538.2
   * - ECO
     - shift
     - setup (ports)
     - SS
     - the same three ports and flops
     - the same
     - 5,527.3, 5,538.0, 5,538.6
   * - both
     - shift
     - setup (registers)
     - SS
     - ``u_group_select.digit_6[11]``, ``digit_6[11]``, ``point_7[2]``
     - ``u_group_select.point_7[7]``, ``point_7[8]``, ``u_path_lookup.access_pending``
     - 9,194.3, 9,194.9, 9,199.1

The worst hold paths of both modes are register-to-register paths in
sign-off's reports too, so they need no second session. The own session
reads the ECO revision's shift hold paths at 10.1 to 10.2 ps, with the
freeze's 5 ps of uncertainty, against sign-off's 5.1 to 5.2 ps with 10 ps.

DRC windows and merged check of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's default draw in ``make signoff`` and four further draws of the
ECO revision (``signoff run signoff/insch_ecmp_eco.toml --only drc --seed N``
for N = 101, 102, 103 and 105, each with its own ``--out``) all passed (``3 of 3 items passed``, 1,341 to 1,437 s each at ``-j 1``). The
freeze revision's further draws with the same seeds passed too (686 to 729 s each at ``-j 2``), and took the same windows as the ECO revision's. The windows
of each draw were read from its window files by ``scripts/drc_windows.py``
(column 0 to 17 west to east, row 0 to 8 south to north, of 9.96 um)::

    default:  1,1 2,5 2,6 2,7 3,0 3,7 4,5 4,6 4,7 4,8 5,5 5,6 5,8 6,6 7,6 8,0 8,2 8,4 9,4
              9,5 9,8 10,2 10,4 10,8 11,7 12,7 13,3 13,4 14,5 15,4 15,8 16,4 16,5 16,7 16,8 17,7
    seed 101: 2,3 2,5 2,6 2,8 3,5 3,6 3,7 4,4 4,6 4,7 4,8 5,3 5,4 5,7 6,5 7,3 7,5 7,7 8,0
              9,3 9,5 9,8 10,4 10,7 11,4 11,5 11,6 11,8 13,1 13,4 13,6 14,4 15,4 16,5 17,3 17,8
    seed 102: 1,6 1,8 2,4 3,4 3,7 4,4 4,7 5,4 5,8 6,0 6,8 7,0 7,1 7,5 7,6 7,7 8,0 8,1 8,2
              8,7 8,8 9,3 9,6 9,8 10,5 11,4 11,6 11,7 13,4 13,5 14,4 14,5 15,4 15,5 16,4 17,4
    seed 103: 2,6 2,7 3,5 3,7 4,5 4,6 4,7 4,8 5,4 5,5 5,6 5,7 5,8 6,3 6,7 6,8 7,1 7,2 7,3
              8,2 8,3 8,4 8,6 8,8 10,4 10,7 10,8 11,5 11,6 12,6 13,4 13,6 14,6 16,4 16,8 17,7
    seed 105: 1,5 2,5 2,6 2,7 3,5 3,7 3,8 4,2 4,6 5,3 5,6 5,8 6,6 6,7 7,0 7,3 7,7 8,0 8,3
              8,7 9,4 9,6 10,4 10,5 10,7 11,5 12,4 12,5 13,5 14,4 15,4 15,5 16,5 16,7 16,8 17,7
    together: 87 of 162 windows, 53.7% of the die; 75 windows were checked by no draw

Seeds 103 and 105 were added because the build-folder run's three draws left
three windows with markers of the merged check unchecked (3,8 6,3 8,3). They
were picked from three probe draws (seeds 103 to 105) on the build folder's ECO
revision, which were stopped once their window files were written and judged
nothing. A draw's windows followed from its seed in every run: seeds 101 and
102 took the same windows here as in the build-folder run, and seeds 103 and
105 the same as in the probes.

The ECO's merged check (``build/flow/eco_route/pass2/check.rpt``, the same
file as the build-folder run's) left no marker on a routed net and 45 markers
between held nets, each within 40 nm of a line of the check's own 2 um grid,
which cuts the frozen wires there. The buffer step routed no net. The 45
markers lie in 13 windows (2,7 3,6 3,8 4,6 5,3 6,3 6,6 7,3 8,0 8,3 9,3 16,4
16,8), and every one of them was checked by a recorded draw: ``drc_windows.py
... --point X Y`` on each marker's centre reads ``checked`` for all 45.
Sign-off's routing check, which leaves such grid markers out, found no
violation.

Release 1.2 attempt
-------------------

Release 1.2 gates the macro clocks, reorders the scan chains by clock leaf and
repairs hold with a delay cell (``runs/power.rst``). Before the release run of
section Release 1.2 run, it was built twice. The build-folder run passed
sign-off on both levels, and the release run from a clean clone of 39e0579
stopped in the ECO's route, so no release was declared from either.

Build-folder run
~~~~~~~~~~~~~~~~

``make signoff`` ran in the build folder on 8 threads with the flow of commit
32139aa. Its ECO sign-off read the configuration of 39e0579, whose goal on
nets routed again (213) was counted by the rule on this run's base before the
route. The flow took 93 minutes from the tree step to the ECO's views (the
placement of the same netlist was kept from a first run, stopped after its
tree step), and sign-off with the own checks 30 minutes::

    SIGNOFF PASS insch_ecmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS insch_ecmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    slvt: 1705 of 33166 cells, 5.14% (limit 35%) pass
    hold buffers: 1633 named ^hold[0-9]+$, 166.5 um2, 3.10% of cell area (limit 8%) pass
    hold buffer goal: 1633 of at most 1700 pass
    hold buffers: 1674 named ^hold[0-9]+$, 170.6 um2, 3.18% of cell area (limit 8%) pass
    hold buffer goal: 3.18% of cell area, at most 5.98% pass
    ECO gap 96 against a budget of 994 (3% of 33166 standard cells)
    CLOCK SLEW PASS: func shift at ss ff tt
    SCAN SHIFT PASS: 16 chains, 7056 flops
    MAKE SIGNOFF PASS

.. image:: release_1_2_build.png
   :width: 600

The picture shows the freeze revision of this run (``flow/picture.py`` on
``final.def``, MD5 811e68a8446d7d70e9aaff6ec63ee747).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``insch_ecmp``
     - ``insch_ecmp_eco``
   * - setup slack (ns)
     - 0.027329
     - 0.027329
   * - hold slack (ns)
     - 0.006304
     - 0.005100
   * - power (mW, estimate, goal at most 80)
     - 69.89
     - 69.91
   * - IR drop (estimate)
     - 0.47% (3.3 mV)
     - 0.47% (3.3 mV)
   * - standard-cell area (um2)
     - 5,361.3
     - 5,366.4
   * - placed cells
     - 33,166
     - 33,215
   * - cells added, resized (SLVT twins included)
     -
     - 49, 145 (0.58%)
   * - nets routed again (goal of the rule: 213)
     -
     - 208

The worst paths of this run, from sign-off's timing reports and from
``scripts/register_paths.tcl``, are those of the release run (section
Release 1.2 run), path for path and to 0.1 ps.

Release run from a clean clone of 39e0579
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran from a clean clone of 39e0579 with an empty
``build/`` on 8 threads. The frozen stages completed, and the ECO's route in
place stopped in its first pass, so ``make signoff`` ended with status 2 and
ran no sign-off::

    nets_to_route 175 (def_wires: 87 nets without wires, 87 nets with wires over 44 changed
        cells and 1 nets with wire ends on scan pins released, 34713 nets held as fixed wiring)
    [ERROR DRT-1231] Pin hash_b\[3\]$_DFF_P_/SE does not have access point

The clone's layout is not the build folder's. Both runs agree through the tree
step's reports (clock figures, scan order, hold cells) and the timing at
global route, but their databases differ from the tree step on, and detailed
routing began with 16,101 violations in one and 16,108 in the other. The tree
step removed three unloaded hop buffers in the order of their database
handles, which are memory addresses, and the order of removal decides the
numbers of every object made afterwards. On the clone's base the ECO's rule
named 175 nets, not 213, and one SE pin's frozen wire ended where the router
could not reach it again, which the scan-pin rule of the specification
(section ECO revision) does not catch.

The clone's freeze revision was then signed off alone
(``signoff run signoff/insch_ecmp.toml``, without ``--record``). Every check
passed except ``record``, which compares with the committed figures of
release 1.1 (power 133.18 mW, cell area 5,500 um2, wire length 288,020 um)::

    figures: ... cell_area_um2=5361.1 ... power_mw=69.888 ... setup_slack_ns=0.025553 hold_slack_ns=0.006323
    SIGNOFF FAIL insch_ecmp (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Commit a4cb4ba answers both causes. The ECO's route releases the held net of
a pin on which the router stops with DRT-1231 and starts the pass again, at
most three times, and the tree step removes the hop buffers in name order.
Two tree steps of a4cb4ba on the clone's placement (whose database equals the
build folder's) wrote byte-identical databases (MD5
7a57807fff88954764d6a940483299f4), equal to the build-folder run's tree step,
against a6a145cfd43492fdfaaa0a6b156d4d65 in the clone's run of 39e0579.

The ECO of a4cb4ba was then run on the clone's frozen database
(``make eco -o build/flow/final.odb``), which is not a release run. It met
the same stop and went on::

    nets_to_route 175 (def_wires: 87 nets without wires, 87 nets with wires over 44 changed
        cells and 1 nets with wire ends on scan pins released, 34713 nets held as fixed wiring)
    route_nets: DRT-1231 on hash_b\[3\]$_DFF_P_/SE, net net8050 released
    pass 1 routed 176, router 0 markers, def_wires: 0 markers on routed nets, 0 on one routed
        net only and 86 between held nets left alone
    (buffer step) pass 1 routed 4, router 0 markers, def_wires: 0 markers on routed nets

All 86 markers between held nets lie within 40 nm of the check's 2 um grid
lines, as in the build-folder run. Sign-off of this ECO revision (with
``--record``, in the clone's folder) passed::

    figures: ... cell_area_um2=5365.6 ... power_mw=69.914 ... setup_slack_ns=0.025536 hold_slack_ns=0.005178 ... eco_cells_pct=0.63322
    SIGNOFF PASS insch_ecmp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

It added 45 cells and resized 165 (0.63%), and routed 176 nets again, within
the configuration's goal of 213 but against a count of 180 by the rule on this
base (175, the released net and the buffer step's 4). The ECO revision of a
mixed build is not a release, and it shows only that the release of the stopped
net carries the ECO through on the base where 39e0579 stopped.

A release run of a4cb4ba from a clean clone was started as well. Its databases
equalled the build-folder run's byte for byte at every stage up to the
closure's edits (``6_cts`` to ``8_2_closure_func``, MD5 7a57807f..., ab486415...,
d3a89591..., c1583a5a..., 6a24f033..., 33059879...). It was stopped
in the closure's route, before the ECO, so it gave no verdict. The release run
of section Release 1.2 run took its place.

DRC windows and merged check of the build-folder run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's default draw and two further draws (``--seed 101`` and ``102``,
each with its own ``--out``) all passed on both revisions of the build-folder
run. The
windows of each draw were read from its window files by
``scripts/drc_windows.py``, which names a window by its column (0 to 17, west
to east) and row (0 to 8, south to north) of 9.96 um. The draws took the same
windows on both revisions::

    default: 1,1 2,5 2,6 2,7 3,0 3,7 4,5 4,6 4,7 4,8 5,5 5,6 5,8 6,6 7,6 8,0 8,2 8,4 9,4
             9,5 9,8 10,2 10,4 10,8 11,7 12,7 13,3 13,4 14,5 15,4 15,8 16,4 16,5 16,7 16,8 17,7
    seed 101: 2,3 2,5 2,6 2,8 3,5 3,6 3,7 4,4 4,6 4,7 4,8 5,3 5,4 5,7 6,5 7,3 7,5 7,7 8,0
             9,3 9,5 9,8 10,4 10,7 11,4 11,5 11,6 11,8 13,1 13,4 13,6 14,4 15,4 16,5 17,3 17,8
    seed 102: 1,6 1,8 2,4 3,4 3,7 4,4 4,7 5,4 5,8 6,0 6,8 7,0 7,1 7,5 7,6 7,7 8,0 8,1 8,2
             8,7 8,8 9,3 9,6 9,8 10,5 11,4 11,6 11,7 13,4 13,5 14,4 14,5 15,4 15,5 16,4 17,4
    together: 75 of 162 windows, 46.3% of the die

The merged check of the ECO's route left no marker on a routed net, so none
between shapes of one routed net. It left 45 markers between held nets alone
(28 end-of-line keep-out, 5 corner spacing, 5 metal spacing, 4 minimum width,
3 end-of-line spacing, on M2, M3 and M5), every one within 40 nm of a line of
the check's own 2 um grid, which cuts the frozen wires there. They lie in
13 windows, of which the three draws checked ten (2,7 3,6 4,6 5,3 6,6 7,3 8,0
9,3 16,4 16,8) and did not check three (3,8 6,3 8,3). Sign-off's routing
check, which leaves such grid markers out, found no violation.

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
