Insch-ECMP integration notes
============================

Insch-ECMP is a flat ASAP7 block for one pipeline slice. It abuts the parser
on the header bus and feeds the editor, both on its north edge, and is loaded
by an AXI4-Lite master on the south edge. It runs on one clock, ``clk``, and
forms its control clock from ``clk`` and the ``ctl_clken`` input, so the chip
supplies no second clock.

Clocks
------

``clk`` carries the core clock (833 ps) in functional mode and the scan clock
(10 ns) in shift mode. Every register and macro of the block is on one tree
from this pin.

``ctl_clken`` must come from the chip's clock controller, from the same
divider that clocks the AXI master, in the way of an AXI clock enable. It is
high in the core cycle before each ``ctl_clk`` edge, and it must never be high
in two consecutive core cycles in functional mode, because the control domain
is timed at 1,666 ps. The input is sampled by the latch of the block's clock
gate and is not registered, so the block's ``ctl_clk`` rises at the same core
edges as the master's clock, also after a reset or shift mode. The gate passes
whole core pulses, so ``ctl_clk`` is high for 416.5 ps after each core edge
that it passes, and its shortest period is 1,666 ps. It must keep toggling
while either reset is asserted, because both resets are sampled by clocked
registers and the control side must see ``rst_n`` at a ``ctl_clk`` edge.
Outside the resets, ``ctl_clken`` may stay low for any number of core cycles
and restart in either phase.

Resets
------

Both resets are active low and sampled synchronously, so the clocks run while
they are asserted. They can be asserted and released in any order and can
overlap.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 8 consecutive core edges
     - The control side sees the reset at the first or second core edge
       after ``rst_n`` is first sampled low and registers the AXI ready
       outputs low, and ``table_access`` enters reset one core edge later.
       With 8 edges, four ``ctl_clk`` edges see the reset,
       ``table_access`` is held in reset for at least six core edges, and
       the pipeline valid bits, the bucket loop and the sweep are cleared
       well before ``rst_n`` rises.
   * - ``axi_aresetn``
     - 4 ``ctl_clk`` cycles (8 core cycles)
     - Any ``ctl_clk`` edge with the reset low resets the slave, the staging
       and the control registers, and the further edges give margin. A table
       access outstanding at the reset completes in the core after it, with
       the ready outputs low, so the length does not depend on it.

A header accepted at core edge t gives its result after edge t+16 exactly
when ``rst_n`` is sampled high at every core edge from t to t+15. Every other
header gives no result. Headers offered while ``rst_n`` is sampled low are not
accepted, and the headers accepted in the 15 edges before its first low sample
are lost. The editor must therefore expect no result for them, and can match
the results that do arrive by their tag.

``axi_aresetn`` alone loses no result, but it clears ``CTRL``, so every
result is dropped as disabled until software enables lookups again. The
tables keep their contents through both resets. The outcome of each AXI
transfer at each reset is specified in the interface specification, section
Resets.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Clock
     - Budget outside the block
   * - ``hdr_valid``, ``hdr_data``, ``hdr_tag``
     - core_clk
     - input 300 ps
   * - ``res_valid``, ``res_data``
     - core_clk
     - output 420 ps
   * - ``rst_n``, ``ctl_clken``
     - core_clk
     - input 300 ps
   * - ``axi_*``
     - ctl_clk
     - 750 ps each way
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - scan_clk
     - 4 ns each way, shift mode

Minimum input and output delays are 0. Every input is assumed to be driven by
a ``BUFx2_ASAP7_75t_L`` and every output to carry 10 fF. The constraints are
in ``constraints/insch_ecmp_func.sdc`` and ``constraints/insch_ecmp_shift.sdc``.

Pins
----

The header and result buses are on the long north edge, in the parser's and
the editor's pin order, and the other ports are in the gap of the macro row
on the south edge. Neighbouring pins alternate between M5 and M7. From the
west end of each edge the pins are placed in this order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins from the west
   * - north
     - ``hdr_data[0]`` to ``hdr_data[1023]``, ``hdr_tag[0]`` to
       ``hdr_tag[31]``, ``hdr_valid``, ``res_valid``, ``res_data[0]`` to
       ``res_data[95]``
   * - south
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``, the write channel
       (``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_wvalid``,
       ``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_bvalid``,
       ``axi_bready``, ``axi_bresp``), ``axi_aresetn``, ``ctl_clken``,
       ``clk``, ``rst_n``, the read channel (``axi_arvalid``,
       ``axi_arready``, ``axi_araddr``, ``axi_rvalid``, ``axi_rready``,
       ``axi_rdata``, ``axi_rresp``), ``scan_out[0]`` to ``scan_out[15]``

Buses run from bit 0. The top label therefore enters at the west end, and the
result leaves at the east end. The supply pins are the M8 and M9 top straps,
fitted to the core edges. The pin placement script of the flow is the
authority for the exact order and positions, and it writes them to the report
``pin_order.txt`` of each build. The LEF of each revision records them.

Scan
----

The block has full scan in 16 chains, with inputs ``scan_in[15:0]`` and
outputs ``scan_out[15:0]``. Their lengths are given in the specification,
section Sizes and margins. The chains are stitched in
the flow, and the macros are not part of them. In shift mode ``scan_en`` is
held high and ``scan_clk`` (10 ns) is applied on ``clk``. The high
``scan_en`` opens the clock gate of ``ctl_clk``, so every register shifts on
``scan_clk``. In functional mode ``scan_en`` is held low.

Shift mode leaves the registers and the table contents undefined. Both resets
are applied, and the tables are loaded again, before functional traffic.

Hand-off
--------

The block is delivered in three revisions. The freeze revision
``insch_ecmp`` goes to chip integration, the ECO revision ``insch_ecmp_eco``
goes to tapeout, and the metal revision ``insch_ecmp_meco`` is a metal-only
change of function on the tapeout revision's base layers. The freeze and ECO
revisions have the same function, ports, pin order, outline, macros, clock
tree and placement of every frozen cell. The ECO revision meets hold with
10 ps of uncertainty (5 ps at freeze) and a data transition of at most 90 ps
(120 ps at freeze). It adds 178 cells and resizes 177 (1.06% of the frozen
standard cells), and routes 657 nets again, the nets of the added cells and
the signal nets whose frozen wires lay over them. Every clock wire and every
other signal wire is the freeze revision's. The worst setup slack is +26.5 ps
and the worst hold slack +5.0 ps, against +26.6 ps and +6.5 ps (at 5 ps of
uncertainty) in the freeze revision, and the metal revision has +26.5 ps and
+5.1 ps at the ECO revision's margins. These figures are those of the release
run of release 1.3, commit 5f61875 (``runs/release.rst``, section Release 1.3
run), which is the released block. Its ports, pin order, outline and macros
are those of release 1.2 (commit ae80a1b), whose views it replaces.

The macro clocks are gated inside the block. Each of the 22 macro ports has
its own clock gate, enabled by the port's registered enable and by
``scan_en`` as test enable, followed by a BUFx12f that drives the macro pin.
The gates belong to the block's clock tree, which clocks the macro pins ahead
of the registers (specification, section Clock tree), so the integrator sees
only ``clk`` and no generated clock.
While ``scan_en`` is high, every macro port is clocked on every edge, which the
shift mode needs. In functional mode ``scan_en`` is held low, as before. The
timing views and SDCs describe the gated tree.

The base holds 504 spare cells in 28 clusters, about 1.5% of the placed
cells, for changes of function in metal alone. Each cluster has a
``TIELOx1``, two ``INVx1``, ``NAND2x1`` and ``NOR2x1`` gates, one each of
``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1`` and ``XOR2x1``, a ``BUFx2``
and a ``BUFx4``, the delay cells ``HB1xp67`` and ``HB2xp67``, and one
``SDFHx1`` on a clock leaf and in a scan chain. The four clusters around the
result assembly registers, under the result ports at the north-east, hold
seven ``NAND2x1``, three ``NOR2x1`` and two ``OAI21x1`` each. The 24 others
are spread over the core by the density of the logic. The specification,
section Spare cells, gives the mix, and the layout picture of the metal
revision (``runs/meco.rst``) shows where they are.

The metal revision ``insch_ecmp_meco`` is built on the tapeout revision's
base layers. Its cells, their places, the clock tree, the pins and the outline
are those of ``insch_ecmp_eco``, and only the masks M1 to M4 and V1 to V3
differ. It adds drop reason 7, the discard route (interface
specification, section Headers and results). A lookup whose path entry has
next-hop index 0 is then dropped with reason 7 instead of being forwarded to
next-hop index 0, and it still sets its bucket's activity bit. Its ports,
latency and timing budgets are those of the ECO revision.

``make views`` writes the views of the freeze revision, ``make eco-views``
those of the ECO revision and ``make meco-views`` those of the metal revision
into ``build/flow/views``. NAME is ``insch_ecmp``, ``insch_ecmp_eco`` or
``insch_ecmp_meco``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``NAME.gds``
     - Layout of the block
   * - ``NAME.lef``
     - Abstract with pins, supply straps and obstructions
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - Timing model of the ports at SS, TT and FF, each written in a session
       with one corner loaded
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - Extracted parasitics of the routed block
   * - ``NAME.v``
     - Verilog netlist with scan chains and macros, without fill and taps
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Constraints of the functional and shift modes, written from a timing
       session with the typical parasitics, so that the port budgets stand as
       numbers

The Liberty views are written from the functional constraints without
``set_driving_cell``, since a timing model would otherwise count the clock
port's driving cell into every arc. The timing through the macro pins rests
on the macro's typical-only view, so those arcs are estimates (see the
specification, section Sizes and margins).

Pin order
~~~~~~~~~

Pins are counted along each edge from the west (north and south edges) or
from the south (west and east edges). The table is generated from the routed
DEF of the freeze revision, and the ECO revision has the same pins.

.. include:: pin_order.rst
