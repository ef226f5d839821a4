Runs
====

Every run that decided something, in order. Timing is at placement with ideal
clocks and placement parasitics (slow corner ss_100C_1v60 for setup, fast
corner ff_n40C_1v95 for hold), from ``flow/lib/report_timing.tcl``. The lane
runs from lane-9 on are timed by ``flow/lib/stage_summary.tcl`` with
propagated clocks at the last stage reached, and their overflow is that of
global routing. Area is the placed standard-cell area with taps, and for the
top its own cells only.

What the timing columns hold changed twice. Runs that reached sign-off give
sign-off's worst setup (slow) and hold (fast), as marked. Until top-30 the
flow's own figures in the other rows time the free ``scan_en`` against half
a period, so they carry paths that no sign-off mode times (about -1.8 ns at
the top and -0.5 ns in the lane). From top-31 on the top's flow reports those
paths in a path group of their own (``scan_en``) and prints its functional
figures with the enable held low (``FUNCTIONAL`` lines of
``flow/lib/functional_summary.tcl``), and the rows give the functional
figure at global routing, then sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, trees
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-1
     - lane, 8
     - detailed placement
     - -0.892
     - -8.06
     - 0.067
     - not routed
     - not routed
     - 359,636 (48.4%)
     - Lane placement
   * - lane-2
     - lane, 8
     - global placement
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 368,233 (49.7%)
     - Lane placement
   * - lane-3
     - lane, 8
     - detailed placement
     - -1.061
     - -7.60
     - 0.020
     - not routed
     - not routed
     - not recorded
     - Lane placement
   * - lane-4
     - lane, 8
     - detailed placement
     - -0.797
     - -4.42
     - 0.024
     - not routed
     - not routed
     - 367,389 (49.6%)
     - Lane placement
   * - lane-5
     - lane, 6
     - global placement, stopped
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not recorded
     - Lane placement
   * - lane-6
     - lane, 6
     - detailed placement
     - -0.022
     - -0.03
     - 0.023
     - not routed
     - not routed
     - 288,870 (51.1%)
     - Lane placement
   * - lane-7
     - lane, 6
     - detailed placement
     - -0.795
     - -0.90
     - 0.017
     - not routed
     - not routed
     - 289,388 (50.0%)
     - Lane placement
   * - lane-8
     - lane, 6
     - detailed placement
     - -0.111
     - -0.13
     - 0.052
     - not routed
     - not routed
     - 289,388 (50.0%)
     - Lane placement
   * - lane-9
     - lane, 6
     - global route, stopped
     - -0.001 (tree)
     - -0.00 (tree)
     - -0.142 (tree)
     - 125 cells, not converging
     - not routed
     - 312,671 (54%)
     - Lane clock tree and routing
   * - lane-10
     - lane, 6
     - global route, stopped in antenna repair
     - -0.026 (global route)
     - -0.03 (global route)
     - 0.019 (global route)
     - 0
     - not routed
     - 313,952 (54%)
     - Lane clock tree and routing
   * - lane-11
     - lane, 6
     - GDS, whole sign-off run (OPEN)
     - -0.293 (sign-off, slow)
     - -0.30 (sign-off, slow)
     - 0.041 (sign-off, fast)
     - 0
     - 0 (router and deck)
     - 322,029 (56%)
     - Lane clock tree and routing
   * - top-1
     - top, 8
     - detailed placement
     - -5.083
     - -156.20
     - 0.055
     - not routed
     - not routed
     - 215,567 (45.9% flat)
     - Top placement
   * - top-2
     - top, 8
     - detailed placement
     - -4.567
     - -141.25
     - 0.058
     - not routed
     - not routed
     - 216,274 (46.4% flat)
     - Top placement
   * - top-3
     - top, 6
     - detailed placement
     - -2.799
     - -38.73
     - 0.067
     - not routed
     - not routed
     - 219,454 (47.2% flat)
     - Top placement
   * - top-4
     - top, 6
     - detailed placement
     - -1.837
     - -37.97
     - 0.061
     - not routed
     - not routed
     - 222,292 (46.1% flat)
     - Top placement
   * - top-5
     - top, 6
     - detailed placement
     - 0.632
     - 0.00
     - 0.064
     - not routed
     - not routed
     - 222,084 (46.0% flat)
     - Top placement
   * - top-6
     - top, 6
     - global placement, stopped (tool error)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not reached
     - Top clock tree and routing
   * - top-7
     - top, 6
     - detailed placement
     - not judged (flow slack on flow-only scan_en paths)
     - not judged
     - not judged
     - 71 (global route of the placement, 10 iterations)
     - not routed
     - 46.3% flat
     - Top clock tree and routing
   * - top-8
     - top, 6
     - H-tree, subtrees and repair
     - 0.673 (sign-off constraints, placement parasitics, slow)
     - 0.00
     - 0.052 (flow, fast)
     - not routed
     - not routed
     - not recorded
     - Top clock tree and routing
   * - top-9
     - top, 6
     - global route, stopped (GRT-0116, then GRT-0232)
     - not judged
     - not judged
     - not judged
     - 64
     - not routed
     - not recorded
     - Top clock tree and routing
   * - top-10
     - top, 6
     - GDS, whole sign-off run (FAIL)
     - 0.092 (sign-off, slow)
     - 0.00
     - -0.011 (sign-off, fast)
     - 234
     - 3 (router, one met5 short); deck passes
     - 217,090 (sign-off's cell area)
     - Top clock tree and routing
   * - lane-12
     - lane, 6
     - ECO on lane-11, detailed route stopped at a floor
     - not judged
     - not judged
     - not judged
     - not judged
     - 216 (router, after two passes)
     - not recorded
     - Lane clock tree and routing
   * - top-11
     - top, 6
     - ECO on top-10, changed nets only, stopped
     - not judged
     - not judged
     - not judged
     - not judged
     - 740 (router, after two passes)
     - not recorded
     - Top clock tree and routing
   * - top-12
     - top, 6
     - ECO on top-10, full route; sign-off stopped after its first checks
     - -3.366 (sign-off, slow)
     - not recorded
     - -0.012 (sign-off, fast)
     - not judged
     - 2 (router, one met5 short)
     - not recorded
     - Top clock tree and routing
   * - top-13
     - top, 6
     - top-10's route, final report and GDS again with the hooks; whole sign-off run (FAIL)
     - 0.092 (sign-off, slow)
     - 0.00
     - -0.011 (sign-off, fast)
     - 234
     - 3 (router, one met5 short)
     - 217,090 (sign-off's cell area)
     - Top clock tree and routing
   * - lane-14
     - lane, 6
     - GDS, whole sign-off run (FAIL)
     - -0.115 (sign-off, slow)
     - -0.12
     - 0.054 (sign-off, fast)
     - 0
     - 0 (router); deck passes
     - 319,206 (sign-off's cell area)
     - Lane clock tree and routing
   * - lane-15
     - lane, 6
     - ECO on lane-14, detailed route stopped at a floor
     - not judged
     - not judged
     - not judged
     - not judged
     - 22 (router, after two passes)
     - not recorded
     - Lane clock tree and routing
   * - top-14
     - top, 6
     - global route with region adjustments, stopped (capacity underflow)
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not recorded
     - Top clock tree and routing
   * - top-15
     - top, 6
     - global route, then the flow's repair on its parasitics, stopped (slow)
     - not judged
     - not judged
     - not judged
     - 2
     - not routed
     - not recorded
     - Top clock tree and routing
   * - top-16
     - top, 6
     - repair before the global route with 50% and 20% margins, crashed
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - not recorded
     - Top clock tree and routing
   * - top-17
     - top, 6
     - global route after a repair with delay cells, stopped
     - -20.8 (flow, slow)
     - not judged
     - not judged
     - 126
     - not routed
     - not recorded
     - Top clock tree and routing
   * - top-18
     - top, 6
     - global route after a repair with buffers only, stopped
     - -1.69 (sign-off constraints, placement parasitics)
     - not judged
     - not judged
     - 31
     - not routed
     - not recorded
     - Top clock tree and routing
   * - lane-16
     - lane, 6
     - GDS, whole sign-off run (OPEN, electrical only)
     - 0.055 (sign-off, slow)
     - 0.00
     - 0.055 (sign-off, fast)
     - 0
     - 0 (router); deck passes
     - 327,160 (sign-off's cell area)
     - Lane clock tree and routing
   * - top-19
     - top, 6
     - GDS, whole sign-off run (OPEN)
     - -0.137 (sign-off, slow; -1.451 on one output)
     - -1.69 (3 endpoints and one output)
     - 0.041 (sign-off)
     - 14
     - 0 (router); deck passes
     - 260,879 (sign-off's cell area)
     - Top clock tree and routing
   * - top-20
     - top, 8
     - global route with the APB block and stations held at the plan's places, stopped
     - 0.066 (flow, before the global route)
     - not judged
     - not judged
     - 8,690
     - not routed
     - not recorded
     - Top clock tree and routing
   * - lane-17
     - lane, 6
     - GDS from lane-14's tree, scan enable free in the repair; electrical and slack only
     - 0.054 (sign-off, slow)
     - 0.00
     - 0.041 (sign-off, fast)
     - 0
     - 0 (router)
     - not recorded
     - Lane clock tree and routing
   * - lane-18
     - lane, 6
     - ECO round on lane-17, whole sign-off run (SIGNOFF PASS)
     - 0.052 (sign-off, slow)
     - 0.00
     - 0.040 (sign-off, fast)
     - 0 (lane-17)
     - 0 (router); deck passes
     - 327,890 (sign-off's cell area)
     - Lane clock tree and routing
   * - top-21
     - top, 8
     - GDS from top-19's tree, whole sign-off run (OPEN)
     - -0.903 (sign-off, slow)
     - -2.41 (6 endpoints)
     - 0.042 (sign-off)
     - 0
     - 0 (router); deck passes
     - 251,509 (sign-off's cell area)
     - Top clock tree and routing
   * - top-22
     - top, 6
     - ECO round on top-21; detailed route of the changed nets stopped at 78 violations, no final database
     - not judged
     - not judged
     - not judged
     - not judged
     - 78 (router)
     - not recorded
     - Top clock tree and routing
   * - release-1
     - both, 8 (top 4)
     - ``make signoff`` from a clean checkout of 74f18b9: lane SIGNOFF PASS, top SIGNOFF OPEN after a new record
     - lane 0.052, top -0.201 (sign-off, slow)
     - top -0.58 (6 endpoints)
     - lane 0.040, top 0.012 (sign-off, fast)
     - 0
     - 0 (router); deck passes at both levels
     - lane 327,888, top 250,256 (sign-off's cell area)
     - make signoff from a clean checkout
   * - top-23
     - top, 6
     - GDS (lane rebuilt with lane-18's figures); sign-off checks antenna, electrical, slack and clocks only
     - 0.287 (sign-off, slow)
     - not recorded
     - -0.263 (sign-off, slow; 4 endpoints at an SRAM address)
     - 0
     - 0 (router)
     - not recorded
     - Top clock tree and routing
   * - top-24
     - top, 6
     - GDS from top-23's tree, whole sign-off run (OPEN on electrical only)
     - 0.107 (sign-off, slow)
     - 0
     - 0.004 (sign-off, fast)
     - 0
     - 0 (router); deck passes
     - 262,731 (sign-off's cell area)
     - Top clock tree and routing
   * - top-25
     - top, 6
     - ECO round on top-24; its route stopped at 3 violations on 3 nets, no final database
     - not judged
     - not judged
     - not judged
     - not judged
     - 3 (router)
     - not recorded
     - Top clock tree and routing
   * - top-26
     - top, 6
     - GDS from top-23's tree with the slow corner's wire resistance doubled in the repairs; sign-off checks antenna, electrical, slack and clocks only; not kept
     - 0.080 (sign-off, slow)
     - not recorded
     - 0.041 (sign-off)
     - 0
     - 0 (router)
     - not recorded
     - Top clock tree and routing
   * - top-27
     - top, 6
     - GDS from top-23's tree with wires split at 700 um in the repairs, whole sign-off run (OPEN on electrical only)
     - 0.148 (sign-off, slow)
     - 0
     - 0.006 (sign-off, fast)
     - 0
     - 0 (router); deck passes
     - 277,320 (sign-off's cell area)
     - Top clock tree and routing
   * - top-28
     - top, 6
     - GDS from top-27's tree with the die margins beyond the lanes closed to routing; sign-off checks antenna, electrical, slack and clocks only (1 slew pin open, the pclk root repeater's wire); not kept
     - 0.093 (sign-off, slow)
     - not recorded
     - 0.060 (sign-off, fast)
     - 0
     - 0 (router)
     - not recorded
     - Top clock tree and routing
   * - top-29
     - top, 6
     - GDS from top-27's tree with the pclk root wires on the H-tree's own route, then an ECO round that resized one driver; whole sign-off run on the ECO layout (SIGNOFF PASS)
     - 0.234 (sign-off, slow)
     - 0
     - 0.045 (sign-off, fast)
     - 0
     - 0 (router); deck passes
     - 278,480 (sign-off's cell area)
     - Top clock tree and routing
   * - top-30
     - top, 6
     - GDS and ECO round as top-29 with other nets' global routes kept off the H-tree's met4 and met5 tracks; sign-off checks antenna, electrical, slack and clocks only; not kept
     - 0.107 (sign-off, slow)
     - not recorded
     - 0.046 (sign-off, fast)
     - 0
     - 0 (router)
     - not recorded
     - Top clock tree and routing
   * - release-2
     - both, 6
     - ``make signoff`` from a clean checkout of 732ef59: lane and top SIGNOFF PASS, 12 of 14 steps (htree-layers, and hold-area as written at that commit)
     - lane 0.052, top 0.234 (sign-off, slow)
     - 0
     - lane 0.040, top 0.045 (sign-off, fast)
     - 0
     - 0 (router); deck passes at both levels
     - lane 3.2789e5, top 2.7848e5 (sign-off's cell area)
     - make signoff from a clean checkout
   * - release-3
     - both, 6
     - ``make signoff`` from a clean checkout of 4a47e49: lane and top SIGNOFF PASS, 13 of 14 steps (htree-layers fails)
     - lane 0.052, top 0.234 (sign-off, slow)
     - 0
     - lane 0.040, top 0.045 (sign-off, fast)
     - 0
     - 0 (router); deck passes at both levels
     - lane 3.2789e5, top 2.7848e5 (sign-off's cell area)
     - make signoff from a clean checkout
   * - top-31
     - top, 6
     - GDS with the H-tree drawn by its own script and held as special wiring through both routes, then an ECO round with the cell list, antenna diodes, a split buf_16 net and a 0.15 ns setup margin; whole sign-off run on the ECO layout (SIGNOFF PASS)
     - flow -0.348 (functional, global route); sign-off 0.082 (slow)
     - flow -0.59 (functional, global route); sign-off 0
     - flow 0.049 (fast, global route); sign-off 0.036 (fast)
     - 1 gcell (met1)
     - 0 (router); deck passes
     - 276,750 (sign-off's cell area)
     - Top clock tree and routing
   * - top-32
     - top, 6
     - top-31's flow with timing-driven global placement and ``scan_en`` held low in it; sign-off checks slack, clocks and electrical only on the ECO layout; not kept
     - flow -0.478 (functional, global route); sign-off -0.020 (slow)
     - flow -0.48 (functional, global route)
     - flow 0.033 (fast, global route)
     - not recorded
     - 2 router markers left by the ECO round
     - not recorded
     - Top clock tree and routing
   * - release-1.0
     - both, 6
     - ``make signoff`` from a clean checkout of 0939db2, 15 of 15 steps passing, then ``signoff run --release`` at both levels: lane and top SIGNOFF PASS with the layouts and figures of lane-18 and top-31
     - flow -0.348 (functional, global route); sign-off lane 0.052, top 0.082 (slow)
     - flow -0.59 (functional, global route); sign-off 0
     - sign-off lane 0.040, top 0.036 (fast)
     - 1 gcell (met1), as top-31
     - 0 (router); deck passes at both levels
     - lane 327,888, top 276,750 (sign-off's cell area)
     - make signoff from a clean checkout
   * - release-1.0b
     - both, 6
     - ``make signoff`` of 2466b04 on a new machine with an empty build folder, 15 of 15 steps passing in 2 h 0 min: both levels SIGNOFF PASS with release-1.0's figures
     - sign-off lane 0.052398, top 0.081902 (slow), as release-1.0
     - sign-off 0
     - sign-off lane 0.040268, top 0.036136 (fast), as release-1.0
     - as release-1.0
     - 0 (router); deck passes at both levels
     - top 276,750 (sign-off's cell area)
     - make signoff from a clean checkout
   * - eco-1
     - top, 6
     - functional ECO of release 1.1 on release-1.0b's top: 135 cells and one register added, 122 removed, 231 nets routed again among kept wires; stopped
     - no setup miss in the round's timing repair
     - not judged
     - no hold miss in the round's timing repair
     - not judged
     - 347 router markers after 10 iterations, 586 after three passes
     - not judged
     - Settings ECO
   * - eco-2
     - top, 6
     - eco-1 with each new cell started beside the registers that it feeds, 40 iterations in one pass; stopped at iteration 20
     - as eco-1
     - not judged
     - as eco-1
     - 682 gcells over capacity in a global route of its nets alone
     - 174 router markers at iteration 20
     - not judged
     - Settings ECO
   * - eco-3
     - top, 6
     - eco-2 with the 518 signal nets within 5 um of the new cells routed again; stopped in its second antenna round
     - as eco-1
     - not judged
     - as eco-1
     - not judged
     - 5 router markers after the first round, 79 after the second (antenna) round
     - not judged
     - Settings ECO
   * - eco-4
     - top, 6
     - ``make eco-layout`` at ffaa5e5: eco-3 with the window taken round each new cell (448 nets, 546 routed in the first pass) and every antenna round routing the nets round its new diodes again; stopped after more than 50 minutes in iteration 35
     - as eco-1
     - not judged
     - as eco-1
     - not judged
     - 4,853, 1,203 ... 50, 43, 30, 30, 90 ... 69, 102 router markers at iteration 34 of 40
     - not judged
     - Settings ECO
   * - eco-5
     - top, 6
     - eco-3 with one window box round all new cells (587 nets), six threads; stopped in its antenna round (2,974 nets)
     - as eco-1
     - not judged
     - as eco-1
     - not judged
     - 71 router markers after the first route
     - not judged
     - Settings ECO
   * - eco-6a, eco-6b
     - top, 6
     - rectification (82 cells, no cell removed), window from pins at the new cells' first places (5 um: 480 nets; touching cells: 335 nets), four threads; both stopped
     - no setup miss in the round's timing repair
     - not judged
     - no hold miss in the round's timing repair
     - not judged
     - 36 and 57 router markers at iteration 14
     - not judged
     - Settings ECO
   * - eco-7, eco-7b, eco-8
     - top, 6
     - window after legalization, pins within 5 um (2 um in eco-7b) and kept signal wiring within 1 um; eco-8 in passes of 10 iterations; all stopped
     - as eco-6a
     - not judged
     - as eco-6a
     - not judged
     - eco-7: 2 markers after 40 iterations, 3 in its antenna round; eco-7b: 12 at iteration 14; eco-8: 11 in each of three passes, on clock leaf wires over new cells
     - not judged
     - Settings ECO
   * - eco-9
     - top, 6
     - eco-7 with clock leaf wiring over new cells in the window (69 nets); three rounds and the route of every net
     - as eco-6a
     - not judged
     - as eco-6a
     - not judged
     - round 1 clean at iteration 13; 1 after the first antenna round, 2 after the second and after the route of every net (one met2 short)
     - not judged
     - Settings ECO
   * - eco-10
     - top, 6
     - ``make eco-layout`` at dd9dedb: eco-9 with a pass of the named nets, then the fix stage run by hand on its filled layout; sign-off of a copy with hand-renamed nets
     - sign-off 0.069072 (slow)
     - sign-off 0
     - sign-off 0.036194 (fast)
     - not judged
     - eco-9's short mended by the fix stage; sign-off drc and lvs pass; electrical failed on three detoured register outputs (before the fix stage's detour half)
     - 277,621 (sign-off's cell area)
     - Settings ECO
   * - release-1.1
     - both, 6
     - ``make signoff`` at ecf68dc on a build begun empty at ffaa5e5 in a clean clone: release 1.0's layouts with release 1.0's figures, then the ECO (``make eco-layout``, the fix stage); 29 of 30 steps (``eco-floorplan`` fails: the check counted filler cells and stopped its chain trace at delay cells); ECO'd top SIGNOFF PASS with 31 checks; the ECO's --release run never finished (machine replaced)
     - sign-off lane 0.052398, top 0.081902, ECO'd top 0.070939 (slow)
     - sign-off 0
     - sign-off lane 0.040268, top 0.036136, ECO'd top 0.036374 (fast)
     - not judged
     - 0 (router, ECO'd top after the fix stage); deck passes at both levels
     - ECO'd top 277,621 (sign-off's cell area)
     - make signoff from a clean checkout; Settings ECO
   * - release-1.1b
     - both, 6
     - ``make signoff`` on a clean checkout of 9f5f940 with an empty build folder (2 h 53 min): release 1.0's layouts with release 1.0's figures, then the ECO with release-1.1's figures; 30 of 31 steps (the floorplan check's new negative test stopped before the check, mended in ea3d754 and passed on the same build); lane, top and ECO'd top SIGNOFF PASS with 29, 31 and 32 checks; ``eco-check-floorplan`` passes
     - sign-off lane 0.052398, top 0.081902, ECO'd top 0.070939 (slow)
     - sign-off 0
     - sign-off lane 0.040268, top 0.036136, ECO'd top 0.036374 (fast)
     - not judged
     - 0 (router, ECO'd top after the fix stage); deck passes at both levels
     - ECO'd top 277,621 (sign-off's cell area)
     - make signoff from a clean checkout; Settings ECO
   * - diagnosis-1.2
     - both, 6
     - reports on release-1.1b's lane and ECO'd top, no new layout (``make diagnosis``, ``make diagnosis-repeaters``): every one of the lane's 20 worst paths crosses a port; the top's 20 worst are ``u_density0`` to ``u_density3`` loops whose launch and capture hang from different taps; 137 repair repeaters moved 50 to 189 um, all by the pre-route repair's legalization
     - lane 0.053, top and flat 0.073 (slow, extracted)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - Release 1.2 diagnosis
   * - lane-cts-trials
     - lane, 6
     - clock tree in scratch sessions on release-1.1b's placed lane, five tree builder settings and a balance step, none kept: register arrival 2.871 to 3.358 ns as released, 2.274 to 2.810 ns with the tree on ``clk`` alone (word clock slew up to 0.57 ns), and a wider spread after the balance step
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - Release 1.2 diagnosis
   * - lane-r12-1
     - lane, 6
     - global route, release 1.2 (setup margin 0.35 ns in the repairs, all else as released); judged in functional mode with placement parasitics, not routed
     - 0.180 (slow, functional; release-1.1b's database 0.092 the same way)
     - 0.00
     - 0.050 (fast, the flow's figure with ``scan_en`` free)
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-2
     - lane, 6
     - global route; lane-r12-1 with a ``clkbuf_4`` in front of the early input registers (``input_valid``, ``broadcast_valid``); not kept
     - 0.008 (slow, functional, placement parasitics; ``scan_out[0]``, launched by ``input_valid``)
     - 0.00
     - not read
     - not read
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-3
     - lane, 6
     - global route; as lane-r12-2 without registers that launch to an output port (``broadcast_valid`` only); not kept
     - 0.150 (slow, functional, placement parasitics; ``scan_out[0]``)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-4
     - lane, 6
     - global route; chain ends beside their pins and the first clock balance (leaf buffers only); not kept
     - 0.128 (slow, functional, placement parasitics; ``input_valid``)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-5
     - lane, 6
     - global route; gates sized, stages for early gates and input groups, output groups early; not kept
     - 0.206 (``scan_out[1]``)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-6
     - lane, 6
     - global route; output groups weighted double, chain starts moved; a new placement put three delay buffers ahead of the free tree; not kept
     - 0.104 (``density_request_bin[4]``)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-7
     - lane, 6
     - global route; delay buffers taken out of the free tree until it leads the gated mean by about 0.1 ns; not kept
     - 0.100 (``input_valid``, a mixed input and output group)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-8
     - lane, 6
     - global route; input registers of mixed groups get a leaf buffer of their own; route started and stopped
     - 0.287 (``scan_out[1]``)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-9
     - lane, 6
     - global route; pre-route repair puts the balance's clock cell sizes back (none had changed); not kept
     - 0.282 (pre-route repair's own figure)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 lane
   * - lane-r12-10
     - lane, 6
     - ECO round and sign-off (SIGNOFF FAIL: clock pin slew 174 ps at typical, setup goal 0.25 ns); each size timed after a new parasitic estimate; global route 0.280 ns (``scan_out[1]``)
     - 0.237 (sign-off, slow, functional)
     - 0.00
     - 0.017 (sign-off, fast)
     - 0
     - 0
     - 327,268 (58.3%)
     - Release 1.2 lane
   * - repeaters-r12-4
     - top, 6
     - global route on a copy of release-1.1b's tree database; release 1.2 pre-route repair with planned repeaters beside the SRAMs and lanes (769), no legalization move over 50 um (released 189.3 um); not kept
     - 0.115 (slow, functional, placement parasitics; released 0.395 the same way)
     - 0.00
     - not read
     - 0
     - not routed
     - not judged
     - Release 1.2 top repeaters
   * - repeaters-r12-7, -8
     - top, 6
     - global route; paths round the SRAMs through the channels, nets that may run over a macro held against buffering, repeaters on free slots (-8); not kept
     - -2.367, -2.116 (slow, functional, placement parasitics)
     - -18.85, -16.97
     - not read
     - 60, 58
     - not routed
     - not judged
     - Release 1.2 top repeaters
   * - repeaters-r12-9
     - top, 6
     - global route; L-shaped paths, free slots, held nets (``make r12-repeaters``, ``make r12-repeaters-global-route``): 897 planned repeaters, largest moves 22.0, 29.4 and 5.5 um, none over 50 um in any legalization of either stage
     - 0.314 (slow, functional, placement parasitics)
     - 0.00
     - 0.053 (fast, the stage's own figure)
     - 5
     - not routed
     - not judged
     - Release 1.2 top repeaters
   * - repeaters-r12-10
     - top, 6
     - global route; as repeaters-r12-9 without the repeater at the far edge when the loads lie within 100 um beyond it; not kept
     - 0.054 (slow, functional, placement parasitics)
     - 0.00
     - 0.050 (fast, the stage's own figure)
     - 8
     - not routed
     - not judged
     - Release 1.2 top repeaters
   * - top-r12-1
     - top, 6
     - global route, release 1.2 tap plan (a unit per tap, stations whole, leaf stages ahead of tree buffers); release-1.1b's lane views
     - 0.271 (slow, functional, placement parasitics; ``u_density0`` ``select_memory`` to ``stage7_half``)
     - not read
     - -0.218 (slow, placement parasitics)
     - 0
     - not routed
     - not judged
     - Release 1.2 top: the tap plan
   * - top-r12-2
     - top, 6
     - global route; stations split into input and output units, ``clkbuf_4`` leaf stages
     - 0.515 (as top-r12-1; ``u_density3`` ``select_result3`` to ``cut_word[0]``)
     - not read
     - -0.217 (as top-r12-1)
     - 0
     - not routed
     - not judged
     - Release 1.2 top: the tap plan
   * - top-r12-3
     - top, 6
     - global route; leaf stages between tree buffer and registers
     - 0.309 (as top-r12-1; ``u_density3`` ``select_result2`` to ``cut_word[0]``)
     - not read
     - 0.119 (as top-r12-1)
     - 0
     - not routed
     - not judged
     - Release 1.2 top: the tap plan
   * - top-r12-4
     - top, 6
     - global route; top-r12-3 with clock twins in the hook before the balance; not kept
     - -1.976 (as top-r12-1; ``u_density0`` ``select_memory`` to ``stage7_half`` after the route's hold repair)
     - not read
     - 0.178 (as top-r12-1)
     - 0
     - not routed
     - not judged
     - Release 1.2 top: the tap plan
   * - top-r12-5
     - top, 6
     - global route; top-r12-3 with centred leaf stages taken out past the limit
     - 0.167 (as top-r12-1; ``u_density0`` ``select_memory`` to ``stage7_half``, 0.584 ns in top-r12-3 with the same clocks)
     - not read
     - 0.204 (as top-r12-1)
     - 0
     - not routed
     - not judged
     - Release 1.2 top: the tap plan
   * - top-r12-6
     - top, 6
     - global route stopped by the move monitor (FLW-1130: a clock twin of the released hook after the global route moved 143.9 um); tap plan, planned repeaters and lane-r12-10's views; pre-route repair moves 26.4, 33.3 and 0.9 um, setup 0.298 ns after it
     - 0.298 (pre-route repair's own figure)
     - not read
     - not read
     - 11
     - not routed
     - not judged
     - Release 1.2 top: the tap plan
   * - eco2-1
     - top, 6
     - release 1.1.1's ECO stage as a dry run on release 1.0's final top: stopped at ODB-0362 on a ``dont_touch`` SRAM clock stage, then clean once the edits lift it; not kept
     - not read
     - not read
     - not read
     - not judged
     - 0 markers (second try)
     - not judged
     - Window read ECO
   * - eco2-2
     - top, 6
     - ``make eco2-layout`` on release 1.1's top: round clean, fix stage stopped (FLW-1120, no final router report after a round with no markers)
     - not read
     - not read
     - not read
     - not judged
     - 0 markers
     - not judged
     - Window read ECO
   * - eco2-3
     - top, 6
     - ``make eco2-layout`` with the fix stage on the round's last report; sign-off of release 1.1.1
     - sign-off 0.070855 (slow)
     - sign-off 0
     - sign-off 0.036369 (fast)
     - not judged
     - sign-off drc and lvs pass
     - 277,611 (sign-off's cell area)
     - Window read ECO
   * - release-1.1.1
     - both, 6
     - ``make signoff`` on a clean checkout of 935c666 with an empty build folder (3 h 13 min): release 1.0's layouts, release 1.1's ECO and release 1.1.1's ECO with eco2-3's figures; 53 of 55 steps (the clock reports of releases 1.0 and 1.1 with the SRAM clock pins counted, 0.747 and 0.746 ns); lane, top, release 1.1's and release 1.1.1's top SIGNOFF PASS with 28, 30, 31 and 31 checks, the lane's and release 1.1.1's with ``--release``
     - sign-off lane 0.052398, release 1.0 top 0.081902, release 1.1 top 0.070939, release 1.1.1 top 0.070855 (slow)
     - sign-off 0
     - sign-off lane 0.040268, release 1.0 top 0.036136, release 1.1 top 0.036374, release 1.1.1 top 0.036369 (fast)
     - not judged
     - deck passes at both levels and on both ECO'd tops
     - release 1.1.1 top 277,611 (sign-off's cell area)
     - make signoff from a clean checkout; Window read ECO
