Runs
====

Each run is named by its build folder and the commit of its RTL and scripts. Slack is at the SS corner with the flow's
SDC, in ps, unless marked as sign-off's (extracted parasitics, 5% OCV). Area is OpenROAD's design area, macros included (9,129 um2 of it). The runs in bold decided something and have a record below.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - **r1**
     - 2efce7a
     - clock tree
     - -241.6 placed, -12.3 after the tree
     - -127,690 placed, -227 after the tree
     - -29.6 after the tree
     - not routed
     - not routed
     - 20,488 placed
   * - **r2**
     - f7395d5
     - clock tree
     - -12.75 placed
     - -322.6 placed
     - not measured at placement
     - not routed
     - not routed
     - 20,437 placed

   * - **r3**
     - 669f2b5
     - global route; detailed route not finished
     - -0.91 after the tree
     - -0.91 after the tree
     - -32.2 after the tree
     - 0 at global route
     - not routed
     - 22,031 after the tree (58%)
   * - **r4**
     - dd2c53b
     - GDS and a whole sign-off run
     - -13.7 sign-off, every mode
     - -310 sign-off
     - -8.8 sign-off at FF
     - 0 at global route
     - 0 router; 4 M7.W.3 in the deck
     - 21,787 routed (57%)
   * - **r4e**
     - 43959fa (ECO on r4)
     - ECO, GDS and a whole sign-off run
     - -0.8 sign-off
     - -1.6 sign-off
     - met in sign-off
     - 0 at global route
     - 0 router; 2 M7.W.3 in the deck
     - 21,832 routed (57%)
   * - **r5**
     - fc2eca6
     - GDS and DRC; no ECO or whole sign-off run
     - -2.68 at global route
     - -31.6 at global route
     - +4.29 at global route
     - 0 at global route
     - 0 router; none in the deck
     - not measured
   * - **r6**
     - 7b60dc4
     - global route; stopped during repair
     - -370.7 at global route before repair, -163.1 when stopped
     - -148,482 at global route before repair
     - +3.11 after the tree
     - 0 at global route, after 38 extra iterations
     - not routed
     - 20,457 placed
   * - **r7**
     - ff23305
     - final database (finish stage); ECO and whole sign-off run stopped
     - -269.4 at global route before repair, -62.3 after
     - -128,599 at global route before repair
     - -101.0 at global route after repair (scan inputs)
     - 0 at global route, after 12 extra iterations
     - 0 router violations
     - 20,457 placed

   * - **r7e**
     - 6d6a22a (ECO on r7)
     - ECO, GDS and a whole sign-off run
     - -161.7 sign-off
     - -8,598 sign-off
     - +3.2 sign-off
     - not run again (incremental)
     - 0 router; none in the deck's judged rules (87 windows)
     - 12,576 cell area, sign-off
   * - **r8**
     - 32ac96a
     - routed database
     - -90.6 at global route before repair, -26.9 after
     - -103,014 at global route before repair, -168 after
     - +2.2 at global route after repair
     - 0 at global route, after 7 extra iterations
     - 0 router violations
     - 20,401 placed
   * - **r8e**
     - 4470cfc (ECO on r8)
     - ECO, GDS and a whole sign-off run
     - -8.7 sign-off
     - -29 sign-off
     - +1.2 sign-off
     - not run again (incremental)
     - 0 router; none in the deck's judged rules (87 windows)
     - 12,590 cell area, sign-off
   * - **r8e2**
     - 129dc8d (second ECO round on r8e)
     - ECO round; sign-off stopped before its verdict
     - -4.3 sign-off
     - -9.0 sign-off
     - -0.86 sign-off
     - not run again (incremental)
     - 0 router
     - not measured
   * - **r8e3**
     - ffcf6dd (third ECO round on r8e2; sign-off at 8788081)
     - ECO round, GDS and a whole sign-off run (FAIL: routing)
     - +5.7 sign-off
     - 0 sign-off
     - +5.0 sign-off
     - not run again (incremental)
     - 0 router; 14 M6 spacing markers in sign-off's routing check; none in the deck's judged rules (87 windows)
     - 12,604 cell area, sign-off
   * - **r9**
     - ca3ceae
     - finished database (before its ECO rounds)
     - -198.7 at global route before repair, -4.9 after; -32.0 routed (own extraction, SS, func)
     - -219 routed (own extraction, SS, func)
     - +5.2 at global route after repair
     - 0 at global route, after 7 extra iterations
     - 0 router violations
     - 20,386 placed
   * - **r9_scan**
     - a8ce90e (``SCAN_REORDER=1`` on r8's placement)
     - clock tree
     - -6.05 after the tree
     - -236.6 after the tree
     - +5.08 after the tree
     - not routed
     - not routed
     - 21,297 after the tree (56%)
   * - **r9tree**
     - 7461fec (tree trials on r8's placement)
     - clock tree and a global-route probe
     - -100.8 at global route before repair (tree J8)
     - -15,029 at global route before repair (tree J8)
     - -24.7 at global route before repair (tree J8)
     - 0 at global route
     - not routed
     - not measured
   * - **r9e**
     - 49f9a43 (first ECO round on r9)
     - ECO round; stopped in the second round
     - -55.5 own extraction, after the round's full reroute
     - not measured
     - +4.1 own extraction
     - not run again
     - 68 router; 121 trunk spacing markers in sign-off's routing check
     - not measured
   * - **r9f**
     - c7e37ba (ECO rounds on r9, trunk laid again)
     - first ECO round
     - +6.3 own extraction, SS, scan_mode and scan_en low (-61.8 with the flow SDC, from scan_mode)
     - not measured
     - +3.9 own extraction
     - not run again
     - 69 router; 0 in sign-off's routing check
     - not measured
   * - **r9f2**
     - c7e37ba (second ECO round on r9f; views at be20b56); sign-off at 17fe892
     - whole sign-off run: FAIL on one data-slew pin (0.3224 ns) and one clock pin at TT (65.9 ps)
     - +9.7 sign-off's, every mode and corner
     - not measured
     - +4.9 sign-off's
     - not run again
     - 0 router; 0 in sign-off's routing check; DRC passes on 87 windows
     - not measured
   * - **r9g2**
     - 3841c26 (both ECO rounds again on r9); sign-off at 097cc3d
     - whole sign-off run: SIGNOFF PASS; the own clock report fails on insertion delay
     - +9.2 sign-off's, every mode and corner
     - not measured
     - +4.9 sign-off's
     - not run again
     - 89 router after the first round, 0 after the second; 0 in sign-off's routing check; DRC passes on 87 windows
     - 11,975 in cells (sign-off, macros apart); 78,084 cells placed
   * - **r10tree**
     - c85e1fc (tree trials on r9's placement)
     - clock tree without repair
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - **rel1**
     - 8fd2dd0 (release run from an empty build folder)
     - whole sign-off run with the release bars: SIGNOFF PASS; the own clock report fails on insertion delay
     - +9.2 sign-off's, every mode and corner
     - not measured
     - +4.9 sign-off's
     - not run again
     - as r9g2, whose layout it repeats byte for byte
     - 11,975 in cells (sign-off, macros apart); 78,084 cells placed
   * - **r11tree**
     - c85e1fc with leaf-cluster bounds (tree trials on r9's placement)
     - clock tree without repair
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - **r11**
     - 4d15a14; ECO rounds at 4d15a14, f3d21ff and d405fd1 (r9's placement)
     - three ECO rounds; sign-off's timing, clocks and equivalence checks only
     - -0.9 sign-off's on the second round, -1.6 on the third
     - not measured
     - +2.8 sign-off's on the second round, -1.9 on the third
     - 0 at global route
     - 0 after the second round's routing
     - 76,102 cells after routing
   * - **r12**
     - 509ccec to route; first ECO round e1926b3; second round 74738d0 and 8eeb7c2 (stopped)
     - first ECO round, whole sign-off run begun; second round not routed
     - -2.6 sign-off's on the first round (tables read before the verdict); +7.2 on the flow SDC after its repair
     - not measured
     - -5.7 sign-off's at FF on the first round; +5.1 on the flow SDC after its repair
     - 0 at global route
     - 112 router violations after the first round
     - 76,260 cells after the first round
   * - **r13**
     - 512df41 to route; ECO rounds, views and sign-off e1d81b6
     - sign-off of the second ECO round (SIGNOFF FAIL: clocks, rebuilt, record)
     - +4.0 sign-off's (a macro path; +8.6 on register paths); -10.67 at global route
     - 0 sign-off's; -72.0 at global route
     - +4.1 sign-off's at FF
     - 0 at global route
     - 0 in sign-off's routing check; DRC deck clean on 87 windows
     - 11,697 cell area, 75,367 cells
   * - **r14**
     - r13's stages to route; ECO rounds 00d34f9; views and record 80c076a
     - sign-off of the second ECO round (SIGNOFF PASS at 80c076a)
     - +10.8 sign-off's (a macro path; +11.1 on register paths)
     - 0 sign-off's
     - +5.2 sign-off's at FF
     - 0 at global route (r13's route stage)
     - 0 in sign-off's routing check; DRC deck clean on 87 windows
     - 11,698 cell area, 75,388 cells
   * - **r15**
     - d931ba6
     - ``make signoff`` with the release bars from an empty build folder (SIGNOFF PASS); r14's layout again
     - +10.8 sign-off's, as r14
     - 0 sign-off's
     - +5.2 sign-off's at FF
     - 0 at global route
     - 0 in sign-off's routing check; DRC deck clean on 87 windows
     - 11,698 cell area, 75,388 cells
   * - **r16**
     - d931ba6 (r15's stages to route, ``ECO_ROUTE = incremental``)
     - both ECO rounds, not signed off (a routing trial)
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 after each round's detailed route
     - not measured
   * - r17
     - 368e5f1
     - tree repair, stopped there by the end of a session
     - -9.85 placed
     - -120 placed
     - not measured
     - not routed
     - not routed
     - not measured
   * - **r18**
     - 22c7dde to the second ECO round; views, sign-off and record d5cc658
     - ``make eco`` from an empty build folder, then ``make signoff`` with ``--record`` and again with ``--release`` (SIGNOFF PASS both times; floorplan utilization open)
     - +7.7 sign-off's (+12.4 on a macro path); -12.58 placed, -0.14 after the tree
     - 0 sign-off's; -1,534 placed
     - +4.8 sign-off's at FF
     - 0 at global route
     - 0 in sign-off's routing check; DRC deck clean on 87 windows
     - 12,024 cell area, 78,496 cells

   * - **r19**
     - 7f61a93 (RTL of 340bd55) to the second ECO round; views and sign-off 28eccbb
     - ``make eco`` from an empty build folder, then ``make signoff`` with ``--record`` (SIGNOFF FAIL: routing, lvs and parasitics on one unrouted net; record not committed)
     - +2.8 sign-off's; -11.09 placed, -0.63 after the tree
     - 0 sign-off's; -507 placed
     - +4.3 sign-off's at FF
     - 0 at global route
     - 1 open net (``net13867``, no wire) in sign-off's routing check; DRC deck clean on the sampled windows
     - 12,006 cell area, 78,442 cells
   * - **r20**
     - 340bd55 RTL; r19's stages to the first ECO round, second round f120a1e, closing swap, views and sign-off 6f52ccb
     - ``make eco`` on r19's build folder, then ``make signoff`` with ``--record`` (SIGNOFF PASS, 29 checks; record committed)
     - +6.1 sign-off's (-9.0 on the second round before the swap)
     - 0 sign-off's
     - +4.9 sign-off's at FF
     - 0 at global route
     - 0 open nets, 0 routing violations; DRC deck clean on the sampled windows
     - 12,006 cell area, 78,442 cells

Records
-------

.. toctree::

   r1
   r2
   r3
   r4
   r4e
   r5
   ir_study
   r6
   r7
   r8
   r9
   r9e
   r9f
   r9f2
   r9g
   r9_scan
   r9_tree
   r10_tree
   rel1
   r11_tree
   r11
   r12
   r13
   r14
   r15
   r16
   r18
   r19
   r20
