Trial netlist through placement
===============================

The whole block at ``LABEL_DEPTH`` 16 was synthesized and placed at the real
clock with ``make place`` (``FLOW_THREADS`` 8). The figures below come from the
flow at commit ca0bff7. Clocks are ideal at this stage, so hold is indicative
only.

.. image:: trial_place.png
   :width: 600

Sizing
------

Synthesis gives 26,559 cells (7,056 flops, one clock gate, eleven macros) and
4,058 um2 of standard cells at ``LABEL_DEPTH`` 16, the largest accepted value.
The planned 50,000 cells were an estimate, and 16 is the depth that comes
nearest to it. The floorplan script sizes the 2:1 outline for 48% utilization
from that synthesis::

    standard_cell_area_um2 4058.022
    macro_area_um2 3089.856
    die_um 179.280 89.640
    utilization_pct 47.88

Timing at placement
-------------------

Scan flops, the 16 stitched chains, the control clock gate, 5% OCV and 25 ps
setup uncertainty are in. The worst path is the compare of the point with the
prefix sums in ``group_select`` (cycle 8), ending at the path macro's read
address register::

    Startpoint: u_group_select.point_7[0]$_DFF_P_
    Endpoint: u_path_lookup.path_ram0.read_address[1]$_DFF_P_
       84.2   84.2 ^ u_group_select.point_7[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       33.6  237.2 v _25636_/Y (MAJx2_ASAP7_75t_L)
       ...
       45.9  420.0 v _25641_/Y (MAJx2_ASAP7_75t_SL)
       26.4  713.2 ^ _25829_/Y (OA21x2_ASAP7_75t_L)
                              66.6   slack (MET)

The next paths are the label range check from ``label_base`` (+73.9 ps), the
sweep interval compare (+80.7 ps) and the hash times total product
(+80.9 ps). The split of cycles 6 to 8 (DR8) and the inner-header checks
formed in cycle 2 (DR10) leave every stage inside the budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - WNS, func, SS
     - -42 ps or better
     - +66.6 ps
   * - TNS, func, SS
     -
     - 0
   * - Hold, FF, ideal clocks
     - closed after the tree
     - -12.0 ps (macro ``wmask_in`` pins)
   * - Utilization placed
     -
     - 54.6%
   * - SLVT share
     - 35% at most
     - 4.9%
   * - Global route overflow
     - 0
     - 0 (M2 37%, M3 36%, M4 26%)
   * - Early sign-off
     - pass
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc pass

Runs that decided something
---------------------------

Placement with ``scan_en`` under case analysis left 53 ns slews on the scan
enable tree, because repair skips nets held by case analysis. The flow now
frees ``scan_en`` during repair and holds it again for the reports. WNS went
from +80.5 ps to +66.6 ps with the repaired enable tree in.

448 macro mask and data pins sat on shared tie nets, which repair does not
buffer, and they missed the 120 ps transition. ``repair_tie_fanout`` now
gives every tied pin its own tie cell, before parasitics are estimated
(EST-0104 otherwise).

The first grid had M5 and M6 straps and M8 and M9 top straps but no M7. The
M6 straps and the M8 straps are both horizontal, so outside the macro row
they never joined, and the drop analysis showed 73% in the north rows. The
grid now has 0.288 um M7 straps at 5.4 um with ``-cut_pitch`` 0.078 between
M6 and M7. The drop estimate with 0.30 W of cells spread by area and
9.6 mW for each macro is 2.4% on VDD and 2.0% on VSS. This is an estimate from
the flow's own analysis, not sign-off's figure.

Not checked here
----------------

Hold with a built clock tree, routed parasitics, power and static drop at
sign-off, DRC and LVS belong to the first full pass.
