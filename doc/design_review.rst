Insch-ECMP design review
========================

The design was checked before implementation by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case and is fixed in the
specification. Rows R1 to R4 come from a second check of the same kind, and
rows P1 to P5 from a check of the plan for release 1.2 (gated macro clocks,
register gating, hold margin and leakage), and rows M1 to M5 from a check of
the plan for release 1.3 (spare cells and a metal-only change of function).
The last column names the bench run (by its ``+test`` plusarg), model, proof
task or run record that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - In a one-label stack over IPv4 and TCP, a sequence number of
       0x00007000 puts label 7 in position 7. It was taken as an ELI and the
       acknowledgment number as the entropy label, so the packet hashed
       apart from its flow.
     - serious
     - An ELI counts only where no bottom-of-stack bit is set at or before
       it.
     - ``+test=headers``
   * - DR2
     - With one LSP at full rate, a rewrite of its label or group entry
       meets a lookup of the same word at one edge. The macro returns X, and
       the X reaches the group, path, bucket and result.
     - serious
     - The write goes to the macro at once, and a lookup that reads the word
       at that edge takes the write data.
     - ``+test=table_race``, ``make xcheck``
   * - DR3
     - Every lookup reads the group macro, so an AXI read of it never found
       a free cycle, and one flow at full rate did the same to its bucket
       macro. AXI4-Lite has no time-out.
     - serious
     - A read takes the lookup's data when both read one word, and otherwise
       the first free cycle. After 64 core cycles without a slot the access
       ends with SLVERR and no effect. Disabled and dropped lookups read no
       macro.
     - ``+test=table_race``
   * - DR4
     - A bucket write waits for a slot, ``axi_aresetn`` is pulsed, and a
       label read follows. The read took the write's acknowledge and
       returned wrong data with OKAY.
     - serious
     - After ``axi_aresetn`` the slave accepts nothing until the outstanding
       request has completed in the core, and that request gets no response.
     - ``+test=reset_axi``
   * - DR5
     - ``rst_n`` alone reset the control registers, so an accepted read never
       raised RVALID and a held VALID fell without a handshake. With the
       divider's gate forced open, the control registers ran at the core
       rate.
     - serious
     - The AXI channel state resets with ``axi_aresetn`` only. A transfer
       caught by ``rst_n`` completes with SLVERR, and ready is low during
       ``rst_n``. ``ctl_clk`` follows ``ctl_clken`` in functional mode.
     - ``+test=reset_core``
   * - DR6
     - ``ctl_clk`` was divided from the release of ``rst_n``. Released on an
       odd core edge, it ran half a control period off the AXI master and
       left 83 ps of the 916 ps that the SDC timed. Leaving shift mode did
       the same.
     - serious
     - The chip's clock controller sets the phase through ``ctl_clken``.
     - ``+test=clock_phase``
   * - DR7
     - The sweep saw a bucket active, then ``rst_n`` restarted the walk at
       word 0, and the bucket moved a few cycles after its flow's last
       packet.
     - serious
     - After every start of the sweep the first visit of each word only
       clears activity. The interval counts from the issue of the previous
       step, and the first-pass flag travels with each step.
     - ``model/murphi/bucket_pipeline.m``, proof task ``order`` and its
       fault task ``fault_first``, ``+test=sweep``
   * - DR8
     - The multiply, eight compares, the pick and the path address add in
       one cycle came to about 1,090 ps against about 670 ps at SS.
     - serious
     - The point is registered in cycle 7, compare and pick move to cycle 8,
       and path base + i is formed in cycle 6. Latency is 16.
     - Trial netlist through placement, section Timing at placement (WNS
       +66.6 ps at SS with scan, the clock gate and OCV)
   * - DR9
     - A macro clock lead of 40 ps at SS is 21 ps at FF. With the macro's
       55 ps hold, 32 ps of flop clock-to-output and the hold uncertainty,
       about 1,600 macro inputs had -7 ps at freeze and -12 ps after the
       ECO, more than the ECO's cell budget could repair.
     - serious
     - The lead is at least 40 ps at FF.
     - First full pass, section Clock tree (lead 47.6 ps or more at FF; hold
       at FF on the macro pins passes sign-off)
   * - DR10
     - The cycle budget left out the flop's 67 ps clock-to-output and up to
       24 ps of setup. The real budget is about 670 ps, and cycle 3 came to
       about 700 ps.
     - serious
     - The budget is about 670 ps, and cycles 2, 3 and 14 are checked
       against it. The inner-header checks are formed in cycle 2 for every
       candidate offset.
     - Trial netlist through placement, section Timing at placement (WNS
       +66.6 ps at SS with scan, the clock gate and OCV)
   * - DR11
     - Free-running macro clocks draw about 6.5 mW per macro, more than the
       3 mW that the IR target assumes.
     - serious
     - Sign-off adds the 3 mW to the macro view's own clock power, so the
       figure is conservative, and the grid is sized for it. The macro
       clocks may be gated by their port enables.
     - First full pass, section Sign-off (static drop 0.99% with 3 mW added
       to each macro)
   * - DR12
     - A valid group with every weight 0 has total and point 0, no prefix
       sum exceeds the point, and a plain encoder picked an absent member.
     - minor
     - A total of 0 drops with reason 5.
     - ``+test=weights``
   * - DR13
     - A header in flight at ``rst_n`` gives no result, which contradicted
       one result for every header.
     - minor
     - The integration notes state which headers give no result.
     - ``+test=reset_core``
   * - DR14
     - Sixteen 20-bit labels fill the 320-bit key and leave no room for the
       key type.
     - minor
     - The stack key leaves out the top label (15 labels, 300 bits) and
       adds a 4-bit key type.
     - ``+test=headers``
   * - DR15
     - The first outline of 21,220 um2 gave 43% utilization, not 48%.
     - minor
     - The flow sizes the outline from the synthesized cell area at 48%
       utilization.
     - Trial netlist through placement, section Sizing (outline from
       synthesis)
   * - R1
     - With ``ctl_clken`` high between core edges 0 and 1, the master clocks
       at edge 1. A registered enable opened the gate at edge 2, so the
       block clocked on the opposite edges and each transfer had 833 ps, of
       which 58 ps remained inside the block, while the SDC timed 1,666 ps.
     - serious
     - The clock gate's enable is ``ctl_clken`` straight from the port,
       sampled by the gate's own latch.
     - ``+test=clock_phase``
   * - R2
     - The pending member straddled two bytes, so software setting a pending
       member wrote back a stale activity 0 after a packet had set it, and
       the next visit moved a live bucket. A write could also undo a member
       that the sweep had just moved.
     - serious
     - Pending member and pending valid share the high byte of each bucket,
       member and activity the low byte. While lookups are enabled, AXI
       writes change only the high bytes.
     - ``+test=registers``, ``+test=sweep``
   * - R3
     - No reset was assigned to ``CTRL``, ``LABEL_BASE`` and
       ``SWEEP_INTERVAL``. After ``axi_aresetn`` alone forwarding either
       stopped or went on, and the enable had no defined power-up value.
     - serious
     - ``axi_aresetn`` resets every control register, so lookups are
       disabled and the sweep is off until software sets ``CTRL``.
       ``rst_n`` alone keeps them.
     - ``+test=reset_axi``, ``+test=reset_core``
   * - R4
     - With ``ctl_clk`` at core edges 0, 2 and 4 and ``rst_n`` falling after
       edge 0, ``table_access`` was in reset from edge 1 while the
       registered ready outputs stayed high until edge 2, where a waiting
       transfer was accepted. Gating ready with ``rst_n`` directly leaves
       -242 ps.
     - serious
     - The ready outputs are registered low at the first ``ctl_clk`` edge
       that sees the core reset, and ``table_access`` enters reset one core
       edge later. Every transfer not yet answered at that edge completes
       with SLVERR.
       The minimum length of ``rst_n`` covers this delay.
     - ``+test=reset_core``
   * - P1
     - Gating each macro clock pin with the wrapper's ICGx1 puts about 268 ps
       of transition at SS on the 25 fF pin, against 60 ps, and adds about
       45 ps in front of a branch that must lead the registers by 40 ps at
       FF. The tree step also stopped on a macro clock pin that was not on
       ``clk``.
     - serious
     - Each of the 22 pins gets its gate followed by a BUFx12f, hung on the
       macro trunks by the tree step, with the trunks moved earlier by the
       gate's delay and the macro branch in SLVT.
     - tree step's lead and clock slew at SS before routing
       (``runs/power.rst``, section Release 1.2 tree step), and the release
       run's sign-off of both revisions (``runs/release.rst``, section
       Release 1.2 run)
   * - P2
     - Every lookup enables one label bank, the group macro, one path macro
       and one bucket macro, and only bucket macros are written in traffic,
       so about 3.3 of 22 clock pins are enabled per cycle and a goal of
       100 mW would pass with no saving at all.
     - moderate
     - The goal is 80 mW, and the duty of each enable is measured first.
     - ``power_mw`` goal of both sign-off configurations (69.89 and 69.91 mW
       in the release run), ``runs/power.rst``
   * - P3
     - The worst setup path ends at a sweep counter whose enable is high in
       about 15 of 16 cycles, the configuration and AXI staging registers
       are on ``ctl_clk`` behind the divider's gate, and gated branches raise
       skew and hold buffers.
     - moderate
     - Register gating is left out of release 1.2.
     - duty table of ``runs/power.rst``
   * - P4
     - The no-reorder proof reads the macro wrapper, which would then hold a
       gate cell with no formal model.
     - moderate
     - The proof reads a model of the gate in its own file. The
       specification states that the proof covers the enables and the
       testbench covers the gate.
     - ``make formal`` with its fault tasks
   * - P5
     - A goal of 4% hold buffers was set before any record of their cause.
       A lower freeze margin moves repair into the ECO and its 3% budget,
       and the nets routed again change with the base.
     - moderate
     - The freeze margin and the freeze revision's hold-buffer goal are
       derived in the specification from the record before the run that
       tests them. The tapeout revision may not exceed the 5.98% of
       release 1.1, and the count of nets routed again is taken afresh.
     - tree step's hold-buffer count, and the release run of both revisions
       (1,633 hold cells at freeze against 1,700; 3.18% at tapeout; 208 nets
       routed again against the rule's 213)
   * - M1
     - The first change planned for the metal revision, SCTP in key types 3
       and 5, repeats the protocol test at each of the 16 bottom-of-stack
       offsets in cycle 2 of the key builder, and IPv4 also needs IHL and
       the fragment bits there. That is about 300 to 600 gates against
       about 160 spare NAND, NOR, AOI and OAI gates at 1.5% of the cells.
     - serious
     - The change is the discard route (next-hop index 0 gives drop reason
       7), decided in result assembly from registered fields. The patch is
       tried on the release 1.2 netlist first, and the spare mix covers it
       twice near its place.
     - trial patch, 26 gates and a buffer (``runs/meco.rst``, section Trial
       patch), and the metal revision's sign-off
   * - M2
     - A metal revision can add, move or resize no cell, so a tapped net
       pushed over 90 ps by a spare's pin and wire, or a slow chain of small
       spares, has no remedy, with +27.3 ps of setup and +5.1 ps of hold
       left in release 1.2.
     - serious
     - The patch sits in cycle 15, whose inputs are registered fields with
       few loads. Clusters carry two buffers of different drive and two
       delay cells, and the patch is timed on the tapeout database's routed
       parasitics before the base is built.
     - trial timing (``runs/meco.rst``, section Trial timing: 95.3 ps on
       ``not_send`` without a buffer, 52.6 ps with one), and sign-off's slack
       and slew on the metal revision (patch paths +444.7 ps setup and
       +27.4 ps hold in the release run of release 1.3)
   * - M3
     - The route in place could not reach spare pins under held wires,
       since other nets' M1 and M2 wires and clock wires can cover them, and
       the metal revision moves no cell and routes no clock net again.
     - serious
     - The patch uses only spares whose box no clock wire on M1 or M2
       covers, and signal nets whose M1 or M2 wires or V1 or V2 vias cover a
       used spare's pins are released by the ECO revision's rule and counted
       in the goal on ``nets_rerouted``.
     - the rule's count before the route (68 nets, 88 spares under clock
       wires left out), and sign-off's routing check on the metal revision
       in the release run of release 1.3
   * - M4
     - Sign-off's DRC check draws 36 of the 162 windows a run, weighted
       towards wired windows, and its seed is hashed with the top cell's
       name, which every revision shares. Five draws of release 1.2 covered
       87 windows and never drew column 0.
     - moderate
     - On the metal revision, recorded draws cover every window with a
       routed-again net or a marker of the merged check, and the windows that
       no draw checked are listed for each revision.
     - the window files of each draw (``runs/release.rst``, section Release
       1.3 run: five draws, 95 windows, all 25 that hold a routed net or a
       marker)
   * - M5
     - Equivalence against a new synthesis with scan inserted again would
       fail, because its chains differ from the tapeout database's, and a
       plain synthesis with ``stage = "synthesis"`` lacks the scan ports.
     - moderate
     - The reference is the plain synthesis of the patched RTL, with
       ``[[inserted]]`` at stage layout, ``scan_en`` held at 0 and the scan
       ports listed.
     - sign-off's equiv and rtl checks on the metal revision, both passed
       in the release run of release 1.3
