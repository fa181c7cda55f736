Metal revision
==============

The metal revision adds the discard route to the tapeout revision by rewiring
spare cells. Before a base with spares was built, the patch was tried on the
release 1.2 tapeout database, the ``eco.odb``, ``eco.def`` and ``eco.spef`` of
the release run of commit ae80a1b (``runs/release.rst``, section Release 1.2
run), with ``make meco-trial TRIAL_DIR=...`` on the scripts of this record's
commit, eight threads.

Trial patch
-----------

The inductive equivalence proof between the released and the patched RTL
(``eco/changed_registers.tcl``) proves 52,888 of 52,899 matched signals. The
11 that it leaves are the next states of ``u_result_output.assembled[10:0]``,
which are the registers that the patch must change::

    Found 52899 $equiv cells in equiv:
      Of those cells 52888 are proven and 11 are unproven.

The patch logic (``eco/discard_patch.v``), mapped by ABC onto the spare kinds
alone, takes 26 gates, and the first trial added one ``BUFx4`` for the eight
loads of ``not_send``.

.. list-table:: Trial patch by cell
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Function
   * - ``NAND2x1``
     - 14
     - zero test of the next-hop index, and ``not_send``
   * - ``NOR2x1``
     - 6
     - zero test
   * - ``INVx1``
     - 3
     - polarity
   * - ``OAI21x1``
     - 3
     - reason bits 1 to 3
   * - ``BUFx4``
     - 1
     - ``not_send`` to its eight loads

Each gate was put at the mean of the pins that it joins, in order from the
inputs (``eco/meco.tcl`` with ``MECO_TRIAL=1``, which adds cells because this
base has no spares). The gates lie between x = 142.7 and 151.1 um and
y = 75.9 and 84.2 um, next to the result assembly registers under the north
edge's result ports. The 27 nets whose pins change use M1 to M3, and five of
them M4 as well.

Trial timing
------------

The patch was timed in functional mode on the tapeout database's routed
parasitics, at SS for setup and FF for hold, with the ECO revision's margins
(10 ps of hold uncertainty, 90 ps of data transition). The 27 changed nets
were left out of the SPEF (``eco/spef_without.py``) and carry placement
estimates (``eco/meco_trial_timing.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Gates alone
     - With ``BUFx4`` on ``not_send``
   * - setup slack through the patch, SS
     - +503.6 ps
     - +492.5 ps
   * - hold slack through the patch, FF
     - +9.6 ps
     - +9.6 ps
   * - worst transition on the patch's nets
     - 95.3 ps (``not_send``, 8 loads, 7.4 fF)
     - 52.6 ps

A ``NAND2x1`` cannot drive the eight loads of ``not_send`` within 90 ps, and
a metal revision cannot resize it, so ``eco/meco.tcl`` drives every patch
output with more than four loads through a spare ``BUFx4``. The worst hold
path is ``reason_14[2]`` to ``assembled[3]`` through one ``OAI21x1``, whose
capture clock is 27 ps later than its launch, as on the released path through
an inverter. The delay spares of each cluster are the remedy if routing
takes that margin.

Spares in the base
------------------

``flow/spares.tcl`` places 24 general and 4 patch clusters after global
placement (specification, section Spare cells). In the routed base they are
504 cells of 54.4 um2, 1.50% of the 33,647 placed cells of the tapeout
revision and 1.0% of its cell area. Each cluster's gates are tied to its own
``TIELOx1``, their outputs are open, and the 28 spare flops are in the scan
chains, which grow from 441 to 443 flops. The floorplan check of the release
run counts them on the three revisions::

    pass scan: 7084 flops on 16 chains, every SE from scan_en
    pass spares: 504 cells in 28 clusters, 1.51% of 33469 placed cells, 448 gates free and 0 used
    pass spares: 504 cells in 28 clusters, 1.50% of 33647 placed cells, 448 gates free and 0 used
    pass spares: 504 cells in 28 clusters, 1.50% of 33647 placed cells, 421 gates free and 27 used

.. image:: release_1_3_meco.png
   :width: 600

The picture shows the metal revision of the release run (``flow/picture.py``
with the list of used spares): spares in purple, the 27 used spares in black,
flops blue, buffers orange and other logic green. The patch clusters stand
under the result ports at the north-east, where the used spares are. The own
clock-slew check on the release run's tree step (``6_cts.odb``, placement
estimates, SS, functional mode) now finds no pin over 60 ps (worst 53.2 ps, at
a label macro's clock gate), because the two far channel buffers of the east
macro trunk hang on a repeater (specification, section Clock tree). Release
1.2 read 77.3 and 67.9 ps there. The repeater's delay leaves the bucket
macros 40.7 ps of lead at FF (``bucket_ram2``), against 46.5 ps in release 1.2
and the limit of 40 ps.

At SS the least lead is 85.1 ps (``bucket_ram2``), against 95.6 ps in release
1.2 (``runs/power.rst``, section Release 1.2 tree step). The release run's
tree report was not kept, so this figure comes from commit 5f61875 built
again from a clean clone to the frozen revision (``make build/flow/final.def``,
8 threads). Its tree report gives the release record's FF lead of 40.7 ps
again, and its ``final.def`` (MD5 0617246f286ca1932108a895bf189ecb) equals the
release run's, so the tree measured is the released one. The label, group and path
macros lead by 103.5 ps or more at SS and 53.5 ps or more at FF. The bucket
macros' lines of ``cts_clock.txt`` (lead, macro clock arrival and the earliest
register driving the macro, in ps)::

    lead u_bucket_stage.bucket_ram0.u_macro ss 85.6 macro 151.1 registers 236.7 (85)
    lead u_bucket_stage.bucket_ram0.u_macro ff 41.6 macro 96.4 registers 138.0 (85)
    lead u_bucket_stage.bucket_ram1.u_macro ss 86.8 macro 150.2 registers 237.0 (85)
    lead u_bucket_stage.bucket_ram1.u_macro ff 42.2 macro 96.0 registers 138.2 (85)
    lead u_bucket_stage.bucket_ram2.u_macro ss 85.1 macro 153.3 registers 238.5 (85)
    lead u_bucket_stage.bucket_ram2.u_macro ff 40.7 macro 98.7 registers 139.4 (85)
    lead u_bucket_stage.bucket_ram3.u_macro ss 86.2 macro 152.3 registers 238.5 (85)
    lead u_bucket_stage.bucket_ram3.u_macro ff 41.3 macro 98.1 registers 139.4 (85)

.. list-table:: Base beside release 1.2 (release runs)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Release 1.3
     - Goal or limit
   * - setup slack, freeze and ECO (ps)
     - +27.3, +27.3
     - +26.6, +26.5
     - 0 or more
   * - hold slack, freeze and ECO (ps)
     - +6.3, +5.1
     - +6.5, +5.0
     - 0 or more
   * - power, freeze and ECO (mW)
     - 69.89, 69.91
     - 69.92, 69.98
     - at most 80
   * - hold cells, freeze
     - 1,633
     - 1,429
     - at most 1,700
   * - hold cells, ECO, share of cell area
     - 3.18%
     - 3.00%
     - at most 5.98%
   * - ECO cells added and resized
     - 49 and 145, 0.58%
     - 178 and 177, 1.06%
     - at most 3%
   * - nets routed again by the ECO (rule's count)
     - 208 (213)
     - 657 (671)
     - at most the rule's count
   * - placed cells, freeze
     - 33,166
     - 33,469
     -
   * - clock pins over 60 ps on the tree step's estimates
     - 2
     - 0
     -

The ECO revision's shift-mode session found 160 endpoints with hold slack
under its margin on this base, against 41 on release 1.2, so the ECO adds
more hold cells and routes more nets again, well within its goals.

Metal revision
--------------

``eco/meco.tcl`` mapped the 26 patch gates and the ``BUFx4`` of ``not_send``
onto spares of clusters 24, 25 and 26 (patch clusters) and 1 (a general
cluster next to them), and left out 88 spares whose box a clock wire on M1 or
M2 covers. The 31 nets whose pins changed lost their wires. The rule then
named 68 nets before the route, which is the goal on ``nets_rerouted``::

    nets_to_route 68 (def_wires: 58 nets without wires, 10 nets with wires over 27 changed cells and 0 nets with wire ends on scan pins released, 34838 nets held as fixed wiring)
    pass 1 routed 68, router 0 markers, def_wires: 0 markers on routed nets, 0 on one routed net only and 61 between held nets left alone; 0 routed nets to route again, 0 with a held or supply net

The route put the patch on M2 to M4, and the masks that differ from the
tapeout revision are M1 to M4 and V1 to V3 (``scripts/mask_diff.py`` on
``eco.def`` and ``meco.def``)::

    M1: 63 nets differ    V1: 63 nets differ
    M2: 68 nets differ    V2: 65 nets differ
    M3: 65 nets differ    V3: 29 nets differ
    M4: 29 nets differ
    changed: M1 M2 M3 M4 V1 V2 V3

The worst paths through the used spares, in functional mode on the metal
revision's extracted parasitics (``eco/meco_paths.tcl``), leave +444.7 ps of
setup at SS (``reason_14[0]`` to ``assembled[7]``, through the ``BUFx4``) and
+27.4 ps of hold at FF (``reason_14[2]`` to ``assembled[3]``, through one
``OAI21x1``), with 10 ps of hold uncertainty. No net is over the 90 ps
transition limit. The delay spares were not needed.
