Runs
====

Every run that decided something, with the stage reached. Slacks are in ps
at SS for setup and at FF for hold, in ``func``. Area is standard-cell area
without fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - scan enable under case analysis in repair
     - before ca0bff7
     - placement
     - +80.5
     - 0
     - -13.3 (ideal clocks)
     - not run
     - not run
     - not recorded
     - Trial netlist through placement
   * - trial placement
     - ca0bff7
     - placement
     - +66.6
     - 0
     - -12.0 (ideal clocks)
     - 0 (global route estimate)
     - not run
     - 4,988
     - Trial netlist through placement
   * - first full pass
     - 5103be4
     - routed, GDS, whole sign-off
     - +39.8
     - 0
     - -2.2 func FF, -38.1 shift SS
     - 0
     - 0 router markers, 0 DRC
     - 5,465
     - First full pass
   * - closure on the routed database
     - 5103be4 with flow/closure.tcl
     - stopped in incremental detailed route (DRT-1231)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - First full pass
   * - clean-clone make signoff
     - d2b4764
     - routed, closure (no cell changed), GDS, views, whole sign-off
     - +37.5 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 5,497.9
     - Closure in the chain to final
   * - incremental detailed route of closure edits
     - d2b4764 before its closure stage
     - stopped with DRT-1231 in three attempts
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - Closure in the chain to final
   * - closure on the routed SPEF
     - cd16bce
     - routed, closure, GDS, whole sign-off
     - +35.6 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 5,500.0
     - Closure in the chain to final
   * - clean-clone make signoff
     - 2abbcc0
     - routed, closure, GDS, views, whole sign-off
     - +35.6 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 5,500.0
     - Closure in the chain to final
   * - ECO, full route of the edits
     - ECO scripts without their SLVT and buffer steps, on 2abbcc0
     - routed, whole sign-off
     - +36.4 (sign-off)
     - 0
     - +1.2 (sign-off, ECO margins)
     - 0
     - 0 router markers; 15 pins over 90 ps
     - 5,529.1
     - ECO revision
   * - ECO revision
     - 237866b (ECO on the frozen database of 2abbcc0)
     - routed, GDS, views, whole sign-off
     - +36.3 (sign-off)
     - 0
     - +0.46 (sign-off, ECO margins)
     - 0
     - 0 router markers, 0 DRC
     - 5,529.3
     - ECO revision
   * - ECO edits routed in place, attempts 1 to 3
     - eco/route_nets.sh of 69823a7 and its drafts, by hand, on the frozen database of 2abbcc0
     - detailed route of the changed nets only
     - not timed
     - not timed
     - not timed
     - not run (attempt 1), edit guides (2, 3)
     - 91, 97 and 2 router markers
     - not recorded
     - Routing changed nets on the routed database
   * - ECO routed in place with marker passes and hold step
     - da174a2 (ECO on the frozen database of 2abbcc0)
     - routed, GDS, whole ECO sign-off
     - +32.0 (sign-off)
     - 0
     - +1.6 (sign-off, ECO margins)
     - 0
     - 0 router markers; sign-off: 117 M2.S.6 and 220 M3.S.6, 8 pins over 90 ps
     - 5,537.8
     - Routing changed nets on the routed database
   * - release 1.0, clean-clone make signoff
     - bdab656
     - both revisions to GDS, views, whole sign-off of each
     - +35.6 and +36.3 (sign-off)
     - 0
     - +5.7 and +0.46 (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 5,500.0 and 5,529.3
     - Release 1.0 run
   * - ECO in place, marker passes, variants A to D (development runs)
     - eco/route_nets.sh of da7bc09 and its drafts, six threads, on the edits of da174a2
     - route of the changed nets with a merged check after each pass
     - not timed
     - not timed
     - not timed
     - edit guides
     - 382, 177, 121 (B); 382, 189 (C); 212 (D) markers on routed nets
     - not recorded
     - Routing changed nets on the routed database
   * - ECO in place, variant D through make
     - 0983930 (make eco ECO_IN_PLACE=1 in a clean clone)
     - route of the changed nets, stopped in pass 4
     - not timed
     - not timed
     - not timed
     - edit guides
     - 212, 125, 102 markers on routed nets
     - not recorded
     - Routing changed nets on the routed database
   * - default ECO chain rebuilt in a clean clone, ECO sign-off
     - b4ec78b
     - ECO to GDS and views, ECO sign-off
     - +36.3 (sign-off)
     - 0
     - +0.46 (sign-off)
     - 0
     - 0 router markers, 0 DRC; eco.def byte-identical to the release
     - 5,529.3
     - ECO revision
   * - ECO edits with SLVT twins first, route with held nets as special wiring and releases over changed cells
     - e261237 before its last change (build folder)
     - route in place, stopped in pass 4
     - +19.7 (edits)
     - 0
     - +5.0 (edits)
     - not recorded
     - 69, 39, 45 markers on routed nets
     - not recorded
     - Routing changed nets on the routed database
   * - the same nets with held nets as FIXED wiring, scan-pin wire ends released
     - e261237 before its last change (build folder, by hand)
     - route in place, one session
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 router markers, 4 markers on one routed net only
     - not recorded
     - Routing changed nets on the routed database
   * - ECO with the route in place through make, ECO sign-off
     - e261237 (build folder)
     - ECO to GDS, ECO sign-off
     - +35.7 (sign-off)
     - 0
     - +4.55 (sign-off)
     - 0
     - 0 router markers, 0 DRC; 348 nets routed again
     - 5,506.1
     - Routing changed nets on the routed database
   * - release 1.1, make signoff from a clean clone
     - e261237
     - both revisions to GDS and views, both sign-offs, own checks
     - +35.6 (freeze), +35.7 (ECO), sign-off
     - 0
     - +5.7 (freeze), +4.55 (ECO), sign-off
     - 0
     - 0 router markers, 0 DRC, both SIGNOFF PASS; 348 nets routed again
     - 5,500.0 (freeze), 5,506.1 (ECO)
     - Release runs
   * - tree step of the gated netlist, LVT macro branch, to CTS_STOP
     - dc8c17d before its last change (build folder)
     - tree, before hold repair
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - Power record
   * - tree step of the gated netlist, SLVT macro branch, chains by leaf, BUFx2 hold repair at 6 ps
     - dc8c17d before its last change (build folder)
     - tree and hold repair, shift step
     - +11.6 (estimate)
     - 0
     - +6.1 (estimate), 4,150 and 168 hold buffers
     - not run
     - not run
     - 5,478.7
     - Power record
   * - the same at 10 ps (first build-folder run of dc8c17d, stopped after the tree)
     - dc8c17d
     - tree and hold repair
     - +8.5 (estimate)
     - 0
     - +9.8 (estimate), 4,644 hold buffers
     - not run
     - not run
     - 5,514.7
     - Power record
   * - the same at 10 ps with the HB4xp67 delay cell
     - 32139aa
     - tree and hold repair, shift step
     - +11.6 (estimate)
     - 0
     - +8.0 (estimate), 1,546 and 82 hold cells
     - not run
     - not run
     - 5,333.7
     - Power record
   * - release 1.2 code, make signoff in the build folder
     - 32139aa (build folder), sign-off with the ECO goal of 39e0579
     - both revisions to GDS and views, both sign-offs, own checks
     - +27.3 (freeze), +27.3 (ECO), sign-off
     - 0
     - +6.3 (freeze), +5.1 (ECO), sign-off
     - 0
     - 0 router markers, 0 DRC, both SIGNOFF PASS, MAKE SIGNOFF PASS; 208 nets routed again
     - 5,361.3 (freeze), 5,366.4 (ECO)
     - Power record
   * - release 1.2 release run, make signoff from a clean clone
     - 39e0579
     - frozen stages to GDS and views; ECO route stopped (DRT-1231)
     - +25.6 (freeze, sign-off)
     - 0
     - +6.3 (freeze, sign-off)
     - 0
     - freeze: 0 router markers, 0 DRC, 27 checks passed, record failed (compared with release 1.1's figures)
     - 5,361.1 (freeze)
     - Release runs
   * - tree step of a4cb4ba, twice, on the clone's placement
     - a4cb4ba
     - tree and hold repair
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - Release runs
   * - ECO of a4cb4ba on the frozen database of the clone run of 39e0579, ECO sign-off
     - a4cb4ba (eco/) on the clone's final.odb
     - ECO to GDS, ECO sign-off
     - +25.5 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router markers, SIGNOFF PASS; DRT-1231 on one held net, released and routed; 176 nets routed again
     - 5,365.6
     - Release runs
   * - release 1.2 release run, make signoff from a clean clone, then --release on both levels
     - ae80a1b
     - both revisions to GDS and views, both sign-offs, own checks, release runs
     - +27.3 (freeze), +27.3 (ECO), sign-off
     - 0
     - +6.3 (freeze), +5.1 (ECO), sign-off
     - 0
     - 0 router markers, 0 DRC on five draws of the ECO revision, both SIGNOFF PASS, MAKE SIGNOFF PASS; 208 nets routed again (goal 213)
     - 5,361.3 (freeze), 5,366.4 (ECO)
     - Release runs
   * - trial of the discard route on the release 1.2 tapeout database (``make meco-trial``)
     - 190a5dd
     - patch mapped and timed with new cells at its places, no route
     - +492.5 (patch)
     - 0
     - +9.6 (patch)
     - not run
     - not run
     - 26 gates and a BUFx4 added
     - Metal revision
   * - release 1.3 base with spares and metal revision, build folder
     - b9c33b8 (flow), 5f61875 (configurations)
     - three revisions to GDS, sign-off of each
     - +26.6 (freeze), +26.5 (ECO), +21.1 (metal, flow's report), sign-off
     - 0
     - +6.5 (freeze), +5.0 (ECO), +5.1 (metal, flow's report), sign-off
     - 0
     - freeze SIGNOFF PASS, ECO all but record (eco_cells_pct 1.06 against the recorded 0.58), metal all run checks but frozen M1 against the first held-mask list; 68 nets routed again (goal 68)
     - 5,396.2 (freeze), 5,414.5 (ECO)
     - Metal revision
   * - release 1.3 release run, make signoff from a clean clone, then --release on the three levels
     - 5f61875
     - three revisions to GDS and views, three sign-offs, own checks, release runs
     - +26.6 (freeze), +26.5 (ECO), +26.5 (metal), sign-off
     - 0
     - +6.5 (freeze), +5.0 (ECO), +5.1 (metal), sign-off
     - 0
     - 0 router markers, 0 DRC on five draws of the metal revision, three SIGNOFF PASS, MAKE SIGNOFF FAIL on the own clock-slew and ECO-gap checks (pins on no net, mended in d9b4012, then passed); 657 (goal 671) and 68 (goal 68) nets routed again
     - 5,396.2 (freeze), 5,414.5 (ECO and metal)
     - Release runs
   * - release 1.3 frozen revision built again from a clean clone, for the macro lead at SS
     - 5f61875
     - frozen revision to ``final.def`` (MD5 equal to the release run's)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - Metal revision, section Spares in the base (lead 85.1 ps at SS, 40.7 ps at FF)
