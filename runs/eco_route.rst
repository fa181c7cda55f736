Routing changed nets on the routed database
===========================================

Every incremental detailed route of the routed database has stopped with
DRT-1231 on the scan pin of a flop that no edit had touched. The closure stage
and the ECO therefore routed the whole block again. This record gives the
cause, a method that routes a few nets in one attempt, the attempts to
route all of the ECO's edits in place, why the router missed corner-to-corner
spacing there, the marker passes that followed, and the route with the other
nets held as fixed wiring, which passed sign-off. Eight threads throughout, on the frozen database of the flow of
commit 2abbcc0 (which later clean builds reproduce byte for byte), unless
stated.

DRT-1231
--------

The tool's lines, from the closure stage and the ECO's buffer step::

    [ERROR DRT-1231] Pin header_data\[150\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_bucket_stage.lane\[0\].history1_address\[2\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_bucket_stage.lane\[0\].word_data\[29\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin header_data\[646\]$_DFF_P_/SE does not have access point

Pin access is the same in the session that routed and in a fresh one. For
twenty SDFH flops, among them all four above, the preferred access points
stored in ``final.odb`` and those of a new ``pin_access`` on the same database
agree, and both sessions find 403 unique instances and no pin without access::

    stored header_data\[646\]$_DFF_P_ SDFHx1_ASAP7_75t_L MX 99522 85050 paidx 3
    stored  PIN SE net net8335 pref {1215 81/M1}
    fresh  header_data\[646\]$_DFF_P_ SDFHx1_ASAP7_75t_L MX 99522 85050 paidx 3
    fresh   PIN SE net net8335 pref {1215 81/M1}

The cause lies in the frozen wiring over the pin. The SE and SI pins of SDFH
have an M2 bar 1.02 um long (x 0.211 to 1.229 in the cell) besides their M1
ends, and the router may finish a net on that bar away from the access points.
``net8335``, which no edit changed, reaches ``header_data[646]/SE`` so::

    NEW M2 ( 99549 85275 ) ( 99750 * 0 )
    NEW M2 ( 99750 85275 ) ( 99765 * 0 )

The wire ends on the bar (x 99.733 to 100.751 um) and is cut at x 99.750 um,
the edge of a routing window (seven global-route cells of 0.57 um). The
access point of this placement is at the east end of the bar, x 100.737 um.
A detailed route on a routed database rebuilds every routed net inside each
window from the wire ends that touch its pins, and the window west of 99.750
holds the wire's end on the pin but none of the pin's access points, so the
router stops. The pin's cell and net were not edited. Any detailed route of
the database can meet such a pin, however few nets it is asked to route.

The method is ``eco/route_nets.sh``. In a session of its own, built from the DEF
of the edited database, every routed net that is to stay becomes a special net
with the same shapes (``eco/def_wires.py hold``), so the router treats it as
fixed and never rebuilds it. The nets without wires are routed on the guides
of the edit session, whose global route saw the frozen wires, and their wires
are written back into the edited database with the database's wire encoder.
The same DEF written again from the result differs from the edited database's
only in the routed nets, and those entries equal the ones that the router
wrote. Signal nets whose M1 or M2 wires or lowest vias lie over a changed cell
are routed again with them, since they cover the cell's pins. Clock nets are
never among them.

On the two buffers of the ECO's buffer step (the database of the SLVT step of
commit 237866b, run by hand) the method routed in one attempt::

    route_nets: 4 nets to route
    def_wires: 4 nets without wires, 6 nets with wires over 2 changed cells released, 37871 nets held as special wiring
    violations 43, 13, 7, 4, 4, ..., 2, 0 in 4.5 minutes
    route_nets: wires of 10 nets copied, 6 of them replace frozen wires

The closure stage is part of the frozen flow, whose scripts stay as they are,
so it keeps its route of the whole block. The cause above also explains why
the buffer step's retry, which clears the nets of the failing cell, succeeds:
the wire that ends on the pin's bar is then gone.

All edits in place
------------------

The ECO's edit sessions add 433 cells and resize 19, and leave 775 nets
without wires. Three attempts routed only those nets (and, in the third, the
nets over the changed cells), with every other wire held.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - Router's violations by iteration
     - End
   * - 1: the 775 nets, global route in the routing session
     - 3,951, 884, 684, 209, 137, 115, 113, 112, 103, 91, 91
     - stopped in the stubborn-tiles iteration at 43 GB
   * - 2: the 775 nets on the edit session's guides
     - 2,364, 652, 470, ..., 115, ..., 97
     - stopped, 97 left after ten iterations
   * - 3: the 775 nets and the 1,007 signal nets over changed cells
     - 6,008, 2,084, 1,826, 301, 86, 23, 17, 16, 12, 12, 12, then 1 to 6
       for 47 iterations
     - 2 left after 58 iterations and 35.9 minutes

In attempt 1 the global route did not see the held wires (M2 usage 2.73%, no
overflow), so its guides led through occupied tracks. In attempt 2 a run of
three iterations reported what remains::

    104 violation type: Short
     30 violation type: Lef58EolKeepOut
     12 violation type: Metal Spacing
      3 violation type: Lef58SpacingEndOfLine
    violation type: Short
        srcs: net:_13768_ net:net13479
        bbox = (37.7500, 72.3960) - (37.7870, 72.4140) on Layer M2

The shorts are on M2 between a new net and a frozen one. Of the 452 changed
cells, 419 lie under frozen M2 wires or V2 vias (1,369 wire pieces and 738
vias), so their pins can be reached only through tracks that frozen nets
hold.

A first run of attempt 3 released 3,864 nets because the release step read a
wire extension as a coordinate, and it was stopped at 34 violations in the
stubborn-tiles iteration. With that fault mended the step releases 1,007
nets, and the route ended with two markers::

    route_nets: wires of 1782 nets copied, 1007 of them replace frozen wires
    violation type: Metal Spacing
        srcs: net:VDD net:net4117
        bbox = (116.0970, 82.3330) - (116.1000, 82.3670) on Layer M3

Both are 3 nm short of the M3 spacing between ``net4117`` and a VDD shape.
Routing that one net again in a further pass, with every other wire held,
ended clean on six threads (violations 3, 3, ..., 0; ``nets_routed 1``,
``drc_violations 0``).

Sign-off of the routed edits in place
-------------------------------------

``eco/route_nets.sh`` was then given marker passes (the signal nets of any
marker are routed again, up to three times, each pass stopped after 20
iterations), and the buffer step was given a hold repair on the routed
parasitics, since the routes of the released nets had taken the hold margin
of two flop-to-flop paths to -3.0 ps at FF. The whole ECO of commit da174a2
ran in the build folder on the frozen database::

    eco_3_route: violations 6008, 2084, 1826, 301, 86, 23, 17, 16, 12, 12, 12, 1, ... 1 (20 iterations)
    route_nets: wires of 1782 nets copied, 1007 of them replace frozen wires
    route_nets: wires of 1 nets in markers removed, pass 2 violations 19, 8, 3, 3, 0
    eco_fix: 46 cells added (7 slew, 39 hold), 91 nets to route, 101 released, violations 566, 182, 127, 8, 2, 2, 0
    func ff setup_wns 185.4 hold_wns 5.0
    shift ff setup_wns 5774.1 hold_wns 5.0

The router reported no marker, but sign-off failed the database::

    FAIL  routing      rules/Corner_Spacing/M2: 255, M3: 447, M4: 10
    FAIL  drc          rule/M2.S.6: 117, rule/M3.S.6: 220 'Min. corner-to-corner spacing ... 20nm'
    FAIL  electrical   slew/func/SS: 8 pins over; worst place4964/A 0.1058 ns (at most 0.09)
    FAIL  goals        nets_rerouted: 1912 (at most 1850)
    PASS  frozen, equiv, lvs, slack (setup +32.0 ps, hold +1.6 ps), power, ir
    SIGNOFF FAIL insch_ecmp_eco (not signed off): 25 passed; failed: routing, drc, electrical, goals, record

Of the 712 corner-spacing findings of the routing check, 692 lie between a
routed and a held net (for example ``_00484_`` and ``net4926`` on M2) and 20
between two routed nets, so the router's own check in that session missed
the rule; the next section gives the cause. The eight slew misses were not
traced. Neither was mended in the time left, so the release keeps the ECO of commit 237866b: the
edits, one detailed route of every signal and clock net
(``eco/eco_route.tcl``), the SLVT step, and the buffer step's incremental
route with its retry after DRT-1231 (``eco/eco_fix.sh``). The in-place route
(``eco/route_nets.sh``, ``eco/def_wires.py``) stays in the repository, run
by hand as above, and the goal on ``nets_rerouted`` stays open in
``signoff/pending``.

Corner spacing against special wiring
-------------------------------------

The router's design rule check does not report corner-to-corner spacing
between a regular net and a special net. ``drt::check_drc`` was run on the
in-place database of the sign-off above and on the DEF of its routing session,
in which the same shapes are held as special wiring, over the same area of
80 x 25 um (x 20 to 100 um, y 60 to 85 um), four threads::

    merged database (every signal net regular)   MARKERS 611, 451 of them Corner Spacing
    routing session (held nets special)          MARKERS 0

In a box of 3 x 3 um (x 22 to 25 um, y 71 to 74 um) the merged database has
two corner-spacing markers::

    violation type: Corner Spacing
        srcs: net:_01846_ net:_01847_
        bbox = (23.3240, 72.4500) - (23.3320, 72.4680) on Layer M2
    violation type: Corner Spacing
        srcs: net:_01054_ net:net3633

Written again with only ``_01846_`` (a held net) as special wiring, and then
with only ``_01847_`` (a routed net) as special wiring, the same box has one
marker each time, ``_01054_`` and ``net3633``: the pair that has a special net
is not reported, whichever of the two is special. The router in the session
with held nets therefore cannot see the rule against them, which is why the
in-place database passed the router and failed sign-off, and why 20 findings
lay between two routed nets (nets routed in the first pass were held as
special wiring in the marker pass and in the buffer step). The check of the
merged database sees every such pair.

The check works in windows of global-route cells and reports false line ends
and corners where a window cuts a wire. On the frozen database, which passes
sign-off, the same 80 x 25 um area gave 153 markers (16 of them corner
spacing) on the flow's 0.57 um cells and 20 (3 of them corner spacing) on
2 um cells, so the check of the merged database uses 2 um cells and acts only
on markers that involve a routed net.

Holding the other nets as regular wiring without route guides does not serve
either: such a session (the 775 nets with guides, every other net regular
without guides) stopped in its first iteration with::

    [ERROR DRT-1231] Pin header_data\[464\]$_DFF_P_/SE does not have access point

since the router rebuilds regular nets in each window as before.

Marker passes
-------------

``eco/route_nets.sh`` was rebuilt around that check. Each pass routes the
nets without wires in the session with held nets, copies the wires back, and
runs ``drt::check_drc`` on the merged database on 2 um cells. Markers between
held nets are left alone. The routed nets of every other marker lose their
wires for the next pass, and the other net of the marker is dealt with as the
variant below says. Every pass stops after the router's ninth iteration: the
stubborn-tiles iteration that follows took 32 to 34 GB on six threads, while
a flow run shared the machine, and the kernel stopped it twice. The
development runs below used six threads in a folder of their own, on the
edits of the in-place sign-off above (433 cells added, 19 resized, 775 nets
without wires).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Variant
     - Markers on routed nets, merged check, by pass
     - Router's markers at the end of each pass
   * - A: keep-out shape on the held net for each marker, the added cell of
       a short moved a row by the placer
     - 382
     - 94; the placer put all 49 cells back on their own free sites
   * - B: as A, cells moved to the nearest free sites one or two rows away
     - 382, 177, 121
     - 94, 104, 123
   * - C: held signal nets released instead of keep-out shapes, except for
       corner spacing on M3 and above
     - 382, 189
     - 94, 32
   * - D: as C, with the routing session's M2 and M3 spacing tightened
     - 212
     - 283

In pass 1 the merged check found 287 corner-spacing markers, 88 shorts (80 of
them at an added cell of the routed net) and 44 line-end markers. In variant
B, 82 of the router's 103 markers in pass 4 lay within 40 nm of a keep-out
shape: a keep-out box on M2 between two corners stands where the routed net
reaches its pin, and leaves shorts and line-end markers that the router
cannot mend.

Variant D makes the router see the rule. In the routing session only, the
minimum spacing of M2 and M3 becomes a table of 29 nm where two shapes have
no parallel run, and 18 nm where they do; 29 nm exceeds the diagonal of a
20 x 20 nm corner gap, so any pair that breaks the corner rule breaks that
spacing, and the router checks spacing against special wiring. Shapes on
neighbouring tracks whose ends are 20 to 22 nm apart diagonally are kept
apart further than the deck asks. Its first pass left 283 markers in the
router's view (120 of them the tighter spacing, 111 shorts at blocked pins,
43 line-end), but the merged check found 47 corner-spacing markers on
routed nets where the first pass without the table had 287.

Variant D then ran through make (``make eco ECO_IN_PLACE=1``, commit 0983930,
in the folder of a clean clone whose frozen database is byte-identical to the
release's, eight threads). Its edits added 433 cells (424 in shift mode, 9 in
func mode) and resized 19, and left 775 nets without wires, as in the
development runs::

    pass 1 routed 775, router 283 markers, 212 markers on routed nets; 85 added cells moved a row, 28 held nets released
    pass 2 routed 231, router 156 markers, 125 markers on routed nets; 22 added cells moved a row, 15 held nets released
    pass 3 routed 104, router 112 markers, 102 markers on routed nets; 13 added cells moved a row, 5 held nets released

The first pass took about 15 minutes and the next ones 5 to 10. The markers on
routed nets fall by less than half a pass, and the router leaves about one
marker for each net it routes: against the tighter spacing near pins, line
ends under the keep-out rule of M2 (39 in pass 2, which the router reports
itself and cannot mend) and shorts at pins that held wires cover. At that rate
six passes end with markers left, and the script stops with an error then.
The run was stopped in pass 4, since no revision could be built from it in
the time left.

Fewer edits
-----------

The route in place is easier the fewer nets the edits leave without wires.
Most of the 433 added cells of the earlier edits were slew buffers on nets at
90 to 120 ps at SS. The edit sessions now first give the driver of every such
net its SLVT twin, which keeps the footprint, the pins and every wire, and
only the nets that the twins leave go to ``repair_design``. On the frozen
database of the release run, in shift mode and then functional mode (commit
after d5c0c33, build folder, eight threads)::

    eco_shift: round 1, 180 nets over 88.2 ps, 177 drivers to SLVT
    eco_shift: round 2, 15 nets over 88.2 ps, 0 drivers to SLVT
    eco: 32 cells added, 4 resized, 0 moved in shift mode, besides 177 SLVT twins
    eco: 43 cells added, 0 resized, 0 moved in func mode, besides 0 SLVT twins

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Edits
     - SLVT twins
     - Cells added
     - Nets without wires
   * - release 1.0 (repair only, limit less 5%)
     - 0
     - 433
     - 775
   * - twins first, limit less 5% (probe)
     - 266
     - 97
     - 203
   * - twins first, limit less 2%
     - 177
     - 75
     - 164

Of the 75 added cells, 61 are hold buffers. The twins of 125 SDFH flops, whose
output nets were slow, speed up their clock-to-output paths and took the hold
slack at FF in functional mode from +5.0 to +2.1 ps before hold repair, so the
hold repair to 5 ps adds those buffers. The guard on the limit is 2% because
the frozen nets keep their wires, and the flow's extraction and sign-off give
the same transition on them: 85.477 ps at ``place4957/A`` of the release 1.0
ECO revision in the flow's session against 0.08548 ns in sign-off.

Releases over changed cells
---------------------------

With held nets still as special wiring and the tightened spacing of variant D,
the first pass released every signal net with M1 or M2 wiring or a lowest via
over a changed cell (179 nets over 79 cells), and added cells under clock
wires moved clear of them first (12 cells), so that no held wire covers a pin
of a changed cell::

    nets_to_route 343 (164 nets without wires, 179 nets with wires over 79 changed cells released)
    pass 1 routed 343, router 115 markers, 69 markers on routed nets
    pass 2 routed 32, router 70 markers, 39 markers on routed nets
    pass 3 routed 20, router 59 markers, 45 markers on routed nets

The router's violations in pass 1 were 1,538, 675, 556, 243, 154, 148, 136,
127 and 115. Of the 44 marker boxes of pass 3, 34 were also markers of pass 2
and 23 of pass 1, at the same place, and the router reported them itself as
spacing markers under the tightened table that it could not clear. None of
them is a marker of the frozen database, whose check on 2 um cells has 66
markers over the whole die, all between frozen nets. The sequence did not
converge and was stopped in pass 4.

Fixed wiring
------------

The held nets then kept their wires as regular wiring with the status FIXED
in the routing session. The router does not rip such wires up and checks every
rule against them, corner spacing included. It still rebuilds their
connections to pins, and the first such session stopped as before::

    [ERROR DRT-1231] Pin header_data\[464\]$_DFF_P_/SE does not have access point

A scan of the edit database found the nets that end so
(``eco/def_wires.py``, ``scan_pin_ends``): an M2 wire of the net ends on the M2
bar of an SDFH SE or SI pin at the edge of a routing window (a multiple of
seven global-route cells, 3.99 um), and no V1 via of the net lies on an access
point of that pin. Of 14,096 scan pins, two meet the rule, on ``net8049`` (the
pin above) and ``_04068_``. Without the window edge, the rule would have met
4,415 pins on 3,517 nets, whose wires reach the bar and no access point. With
the two nets released as well, the same 345 nets routed without a stop::

    violations 1600, 106, 55, 8, 5, 5, 0 (iteration 6)
    merged check: 4 markers on routed nets, 66 between held nets left alone; 1 routed net to route again
    held nets changed 0

The four markers lie on one routed net, ``net3230``, between shapes of that
net only, at a V2 via pair 36 nm apart. The held nets' DEF entries after the
route equal those before it, character for character.

Route in place through make
---------------------------

The fixed-wiring route became ``eco/route_nets.sh`` and the default of
``make eco`` (commit e261237). ``make eco`` ran in the build folder on the
frozen database of the release run, eight threads, in 35 minutes
(``eco_3_route`` 937 s, ``eco_5_route`` 686 s)::

    route_nets: 12 added cells under clock wires moved
    nets_to_route 345 (164 nets without wires, 179 nets with wires over 79 changed cells and
        2 nets with wire ends on scan pins released, 37260 nets held as fixed wiring)
    violations 1600, 106, 55, 8, 5, 5, 0
    route_nets: wires of 345 nets copied, 181 of them replace frozen wires
    pass 1 routed 345, router 0 markers, 0 markers on routed nets, 4 on one routed net only
    eco_vt: round 1, 5 nets over 88.2 ps, 4 drivers to SLVT
    eco_fix: 1 cells added, wires of 1 nets removed (no hold violation)
    nets_to_route 6 (2 nets without wires, 4 nets with wires over 1 changed cells)
    pass 1 routed 6, router 0 markers, 0 markers on routed nets
    func ss setup_wns 19.8  hold_wns 5.5
    func ff setup_wns 187.1 hold_wns 5.0
    shift ff setup_wns 5776.8 hold_wns 5.0

The four markers on one routed net are those of ``net3230`` above. A second
pass that routed that net again left the same four, so the merged check leaves
markers between shapes of one net alone to sign-off. The buffer step's route
needed one attempt and no retry. Sign-off of that database
(``signoff run signoff/insch_ecmp_eco.toml``, not recorded) passed every check
but ``record``, whose figures were still those of release 1.0::

    PASS  frozen       7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        5 of 5 items passed
    FAIL  record       17 of 18 items passed
            fail eco_cells_pct: 0.72524, recorded as 1.2748 (within 0.0255)
    figures: setup_slack_ns=0.035662 hold_slack_ns=0.00455 cells_added=76 cells_resized=184 nets_rerouted=348

The nets routed again, by class of the rule:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Edit sessions
     - Buffer step
   * - Nets of added, moved or resized cells, without wires after the edit
     - 164
     - 2
   * - Signal nets with frozen wires over a changed cell
     - 179
     - 4
   * - Signal nets with a frozen wire end on a scan pin (DRT-1231)
     - 2
     - 0
   * - Clock nets
     - 0
     - 0

Sign-off counts 348 nets routed again, against 351 in the rule's classes. A
comparison of the DEF entries of the frozen and the ECO database (those that
sign-off wrote) finds 349 nets that differ, 76 of them new, every one of them
in the rule's classes, and two routed nets (``net9325`` and
``u_key_builder.aligned_next[476]``) whose new wiring equals the frozen one.
Of the 345 nets of the first route, 181 had frozen wires.

Status
------

The route in place is the default ECO chain. It routes 345 nets and then 6,
keeps every clock wire and every other frozen wire, and its sign-off passes
the goal on ``nets_rerouted``. The route of every signal and clock net stays
behind ``make eco ECO_IN_PLACE=0`` as the chain of release 1.0. Markers
between shapes of one routed net are left to sign-off. Its routing check of
the run above found no violation over the whole die, and its DRC check ran the
deck on 36 of the die's 162 windows.
