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
