Runs
====

Each row is one run of the flow or of sign-off on the full-size design. Times
are of the day of the run; setup and hold are the worst slack at the slow
corner (hold at the worse of SS and FF) in the flow's own report, or in
sign-off's where the stage says so. Overflow is the number of global-route
cells over capacity. The record column names the run record that discusses
the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 05:38 synthesis, EQ_TAPS 5
     - lane
     - synthesis
     - -97 (estimate)
     - -25,427 (estimate)
     -
     -
     -
     - 4,746
     - 001
   * - 06:13 synthesis, EQ_TAPS 3
     - lane
     - synthesis
     - -94 (estimate)
     -
     -
     -
     -
     - 3,918
     - 001
   * - 06:24 first outline
     - lane
     - final, GDS, abstract
     - +4.0
     - 0
     - +8.0
     - not recorded
     - 0 (router)
     - 4,640 (48%)
     - 002
   * - 06:45 placeholder lane
     - top
     - final, GDS
     - +82.4
     - 0
     - +6.5
     - not recorded
     - 0 (router)
     - 34,353 cells placed
     - 003
   * - 06:55 sign-off 1
     - lane
     - sign-off, FAIL
     - +16.0
     - 0
     - +7.8
     -
     - 0
     - 4,665
     - 004
   * - 07:14 derived outline, last rerun
     - lane
     - final, GDS, abstract
     - +7.4
     - 0
     - +7.8
     - 680
     - 0 (router)
     - 4,665 (58.6%)
     - 002
   * - 08:41 sign-off 2
     - lane
     - sign-off, PASS
     - +16.0
     - 0
     - +7.8
     -
     - 0
     - 4,665
     - 005
   * - 09:21 real lane views
     - top
     - final, GDS
     - +88.4
     - 0
     - +8.2
     - 18
     - 0 (router)
     - 85,733 (49%, lanes and SRAMs included)
     - 006
   * - 09:48 sign-off 1
     - top
     - sign-off, FAIL (slack, gatesim, ir); DRC unfinished at landing
     - +44.5 (func)
     - 0 (func)
     - -142.1 (shift, FF)
     -
     - LVS clean
     - 85,733
     - 006

   * - 11:31 sign-off 3 (empty build folder)
     - lane
     - sign-off, PASS
     - +16.0
     - 0
     - +7.8
     -
     - 0
     - 4,665
     - 007
   * - 11:40 shift-mode stages
     - top
     - final, GDS
     - -68.7
     -
     - +9.8
     -
     - 0 (router)
     -
     - 007
   * - 12:06 views with wires, shift bias
     - top
     - final, GDS
     - +63.8
     - 0
     - +10.0
     -
     - 0 (router)
     -
     - 007
   * - 12:11 sign-off 2
     - top
     - sign-off, stopped in DRC; FAIL (crossings, slack)
     - -464 (func, SS)
     -
     - -70.8 (shift, FF)
     -
     - LVS clean
     -
     - 007
   * - 12:44 chain sandwich
     - top
     - final, GDS
     - -126.5
     -
     - +10.2
     -
     - 0 (router)
     -
     - 007
   * - 12:54 false path on chain inputs
     - top
     - final, GDS
     - +91.3
     - 0
     - +10.2
     -
     - 0 (router)
     -
     - 007
   * - 13:16 bound with latency on chain inputs
     - top
     - final, GDS
     - +44.4
     - 0
     - +10.0
     -
     - 0 (router)
     - 86,148 (49%, lanes and SRAMs included)
     - 007
   * - 13:23 sign-off 3
     - top
     - sign-off, FAIL (slack, drc, levels)
     - -37.0 (func, SS)
     -
     - -78.7 (shift, FF)
     -
     - LVS clean; 2,425 DRC markers (M6.W.2)
     -
     - 007

   * - 15:22 stack cap (trial, taken back)
     - top
     - final, GDS; sign-off slack and ir only
     - -42.2 (flow); -110.7 (sign-off, func, SS)
     -
     - -70.7 (shift, FF)
     -
     - DRC clean (365 windows)
     -
     - 007

   * - 17:13 chain inputs on ring_clk, D-pin cut, stack cap, lead 40 ps
     - top
     - final, GDS; sign-off slack only
     - +84.1 (flow); +91.5 (sign-off, func, SS)
     - 0
     - -59.5 (sign-off, shift, FF); -1.9 (func, FF)
     -
     - 0 (router)
     - 85,977 (49%)
     - 010

   * - 17:26 ring floor 110 ps, lane inputs 35 ps
     - top
     - final, GDS; sign-off slack only
     - +92.2 (flow); +97.0 (sign-off)
     - 0
     - -20.7 (sign-off, shift, FF)
     -
     - 0 (router)
     -
     - 010

   * - 17:36 ring floor 150 ps, repair to the limits alone
     - top
     - final, GDS; sign-off slack only
     - +145.2 (flow); +152.1 (sign-off)
     - 0
     - +10.5 (sign-off)
     -
     - 0 (router)
     - 84,711 (48%)
     - 009, 010

   * - 18:09 ring nodes with constant byte writes
     - lane, top
     - final, GDS; lane sign-off; top sign-off slack only
     - lane +19.2, top +75.5 (sign-off)
     - 0
     - lane +8.8, top +3.8 (sign-off)
     -
     - lane clean
     - lane 4,676
     - 008

   * - 18:30 sign-off trial, stopped at 19:31
     - top
     - sign-off up to drc
     - passed
     -
     - passed
     -
     - 1 M6 spacing at a trunk split; constrained failed (port hold)
     -
     - 010

   * - 19:10 mirrored trunk splits (six threads)
     - top
     - final, GDS; sign-off routing and slack only
     - +83.3 (flow)
     - 0
     - +10.6 (flow)
     -
     - routing clean
     -
     - 010

   * - 20:13 release: make signoff, clean checkout of 30094a1
     - lane, top
     - sign-off of both levels, views, checks
     - lane +19.2; top +85.7 (sign-off), +81.8 (flow)
     - 0
     - lane +8.8; top +10.0 (sign-off)
     -
     - lane and top clean (sign-off); SIGNOFF PASS at both levels
     - lane 4,676; top 84,679 (48%)
     - 010

   * - 23:09 release bars on the release layout, checkout of 15754ae
     - top
     - sign-off with the release bars
     - +85.7 (sign-off)
     - 0
     - +10.0 (sign-off)
     -
     - clean; 29 checks passed, ``record`` failed on the checkout's earlier
       figures
     - 84,679
     - 011

   * - 00:50 (next day) release bars on the release layout, checkout of
       17753d0
     - top
     - sign-off with the release bars
     - +85.7 (sign-off)
     - 0
     - +10.0 (sign-off)
     -
     - clean; SIGNOFF PASS, 30 checks
     - 84,679
     - 011

   * - 2026-12-21 06:39 lane ECO, first whole pass (bound 1.5)
     - lane
     - ECO routed and filled, flow extraction
     - +12.4 (flow)
     - 0
     - +8.9 (flow)
     -
     - router 0; 262 cells added, 131 removed
     - 4,689
     - 012

   * - 2026-12-21 12:16 make signoff for release 1.1, clean checkout of
       846b3c8, empty build folder
     - lane, top
     - 1.0's layouts, the ECO, sign-off of both ECO'd levels, views, checks
     - +19.9 (lane), +85.7 (top), sign-off
     - 0
     - +8.8 (lane), +10.0 (top), sign-off
     -
     - clean; SIGNOFF PASS bmrx_lane_eco, 28 checks, and heron_bmrx_eco, 30 checks
     - 4,689; top 84,679 (48%)
     - 012

   * - 14:49 release 1.0's configurations on the same build
     - lane, top
     - sign-off of 1.0's lane and top, views, checks
     - +19.2 (lane), +85.7 (top), sign-off
     - 0
     - +8.8 (lane), +10.0 (top), sign-off
     -
     - clean; SIGNOFF PASS bmrx_lane, 27 checks, and heron_bmrx, 29 checks
     - 4,676; top 84,679 (48%)
     - 012

   * - 18:38 release 1.1's sources from RTL, before any gate (reference)
     - lane, top
     - GDS, flow only
     - +8.1 (lane), +142.2 (top)
     - 0
     - +7.0 (lane), +9.9 (top)
     -
     -
     - lane 4,694 (59%); top 84,699 (48%)
     - 015
   * - 18:59 release 2.0, gated lane
     - lane
     - GDS, then sign-off 19:11 to 19:39
     - +14.4, sign-off
     - 0
     - +7.6, sign-off
     -
     - clean; SIGNOFF PASS bmrx_lane, 27 checks, 12.42 mW
     - 4,599 (57.8%)
     - 015
   * - 19:09 release 2.0, gated top, routed hold margin 3 ps
     - top
     - GDS, then sign-off from 19:40, stopped after slack
     - +59.3, flow
     - 0
     - +9.9, flow; -2.0 at FF, sign-off
     -
     - slack failed on one path
     - 84,758 (48%)
     - 015
   * - 20:08 release 2.0, gated top, routed hold margin 15 ps
     - top
     - GDS, then sign-off 20:11 to 22:33
     - +32.5, sign-off
     - 0
     - +6.2, sign-off
     -
     - clean; SIGNOFF PASS heron_bmrx, 29 checks, 124.58 mW
     - 85,181 (49%)
     - 015
   * - 20:14 make signoff for release 2.0, clean checkout of ae4e5de, empty
       build folder, stopped at 22:03 in the top's sign-off
     - lane, top
     - both layouts, lane sign-off; final.def of both levels equal to the
       builds above
     - +14.4 (lane), sign-off
     - 0
     - +7.6 (lane), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks
     - as above
     - 015
   * - 2026-12-22 01:15 make signoff for release 2.0, clean checkout of
       5c3f4d6, empty build folder, to 02:45
     - lane, top
     - both layouts, both sign-offs, views, checks; final.def of both levels
       equal to the builds above
     - +14.4 (lane), +32.5 (top), sign-off
     - 0
     - +7.6 (lane), +6.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row
     - as above
     - 017
   * - 2026-12-22 03:36 make signoff for release 2.0, clean checkout of
       52d11f4, empty build folder, to 05:02
     - lane, top
     - as the run above, with the same DEFs, figures and check results
     - +14.4 (lane), +32.5 (top), sign-off
     - 0
     - +7.6 (lane), +6.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row
     - as above
     - 017
   * - 2026-12-22 20:36 make signoff for release 2.1, clean checkout of
       3a66bbc, empty build folder, to 22:00
     - lane, top
     - both layouts, both sign-offs, views, checks
     - +13.6 (lane), +53.7 (top), sign-off
     - 0
     - +5.2 (lane), +12.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row and flat timing's shift-mode
       hold
     - as above
     - 018
   * - 2026-12-22 23:27 make signoff for release 2.1 with the corrected
       flat timing check, clean checkout of 3402081, empty build folder, to
       00:54 on 2026-12-23
     - lane, top
     - both layouts (DEF for DEF those of 3a66bbc), both sign-offs, views,
       checks
     - +13.6 (lane), +53.7 (top), sign-off
     - 0
     - +5.2 (lane), +12.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row
     - as above
     - 019
   * - 2026-12-23 03:50 make signoff for release 2.2, clean checkout of
       f69e810, empty build folder, to 05:25
     - lane, top
     - both layouts, both sign-offs, views, checks
     - +18.1 (lane), +77.6 (top), sign-off
     - 0
     - +7.6 (lane), +13.9 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF FAIL heron_bmrx,
       ``electrical`` (33 test enable pins over the slew limit); checks pass
       but the ``tool:`` row
     - lane 8,410.3, top 176,079.7
     - 020
   * - 2026-12-23 05:12 make signoff for release 2.2, clean checkout of
       74c318c, empty build folder, to 06:45
     - lane, top
     - both layouts (the lane DEF for DEF that of f69e810), both sign-offs,
       views, checks
     - +18.1 (lane), +78.0 (top), sign-off
     - 0
     - +7.6 (lane), +11.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row
     - lane 8,410.3, top 176,079.7
     - 020
   * - 2026-12-23 07:34 both layouts of the mended lane in a scratch build
       folder, the flow's own reports
     - lane, top
     - final, GDS, abstract
     - +4.9 (lane), +102.5 (top)
     - 0
     - +9.1 (lane), +16.2 (top)
     - 2,024 (lane), 31 (top), cleared by detailed routing
     - 0 (router)
     - lane 4,787 (60%), top 85,228
     - 021
   * - 2026-12-23 07:40 sign-off of the lane alone on that layout
     - lane
     - sign-off, 28 checks
     - +15.0, sign-off
     - 0
     - +8.3, sign-off
     -
     - SIGNOFF FAIL bmrx_lane on ``record`` alone (wire length 3.1% under
       2.2's record); a mutant of the new register survives
     - lane 8,410.3
     - 021
   * - 2026-12-23 07:58 sign-off's ``slack`` and ``electrical`` on the top
       of that layout
     - top
     - sign-off, 2 checks
     - +99.4, sign-off
     - 0
     - +5.2, sign-off
     -
     - both pass (SIGNOFF PARTIAL, not a sign-off)
     - top 176,079.7
     - 021
   * - 2026-12-23 08:05 make signoff for release 2.3, clean checkout of
       982b6bc, empty build folder, to 09:35
     - lane, top
     - both layouts (DEF for DEF those of the scratch build), both
       sign-offs, views, checks
     - +15.0 (lane), +99.4 (top), sign-off
     - 0
     - +8.3 (lane), +5.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row; a top mutant of the repeat
       comparison survives
     - lane 8,410.3, top 176,079.7
     - 021
   * - 2026-12-23 09:36 make signoff for release 2.3, clean checkout of
       9dcea93, empty build folder, to 11:05
     - lane, top
     - both layouts (DEF for DEF those of 982b6bc), both sign-offs, views,
       checks
     - +15.0 (lane), +99.4 (top), sign-off
     - 0
     - +8.3 (lane), +5.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row
     - lane 8,410.3, top 176,079.7
     - 021
   * - 2026-12-24 02:47 both layouts of 2.3's sources (commit c488853) on a
       new machine, the flow's own reports
     - lane, top
     - final, GDS, abstract
     - +4.9 (lane), +102.5 (top)
     - 0
     - +9.1 (lane), +16.2 (top)
     - 2,531 (lane), 32 (top) tracks at the shift-mode repair, cleared by
       detailed routing
     - 0 (router)
     - lane 4,787 (60%)
     - 022
   * - 2026-12-24 03:12 make signoff for release 2.3.1, clean checkout of
       ec4096d, empty build folder, to 05:02
     - lane, top
     - both layouts (DEF for DEF those of the 02:47 build), both sign-offs,
       views, checks
     - +15.0 (lane), +99.4 (top), sign-off
     - 0
     - +8.3 (lane), +5.2 (top), sign-off
     -
     - SIGNOFF PASS bmrx_lane, 27 checks; SIGNOFF PASS heron_bmrx, 29
       checks; checks pass but the ``tool:`` row
     - lane 8,410.3, top 176,079.7
     - 022

Global-route overflow in the lane (680 cells, each one track over) was cleared
by detailed routing, which ended with no violation. Figures marked
"estimate" are synthesis's own, with ideal clocks and fan-out wires.
