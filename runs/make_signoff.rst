make signoff from a clean checkout
==================================

release-1: ``make signoff`` at 74f18b9
--------------------------------------

``make signoff NUM_CORES=8`` ran on a clean clone of 74f18b9 with an empty
build folder, from synthesis of both levels to their GDS, then ``signoff run``
at each level and the project's own checks (``scripts/signoff_all.sh``). It
took 188 min 33 s of wall time (814 min of CPU). The lane's flow and ECO
round ran at eight threads; the top's flow then ran at four threads beside
the lane's sign-off run, as the script gives each half of the cores.

Summary that the script printed::

    PASS lane-gds in 4480 s
    PASS lane-abstract in 95 s
    PASS lane-signoff in 878 s
    PASS classifier-gds in 4172 s
    FAIL classifier-signoff
    PASS scan-shift in 279 s
    PASS floorplan in 18 s
    FAIL flat-timing            setup -0.200 ns in the whole design
    PASS clock-report in 129 s
    FAIL tap-arrival            segmentation fault inside OpenROAD (exit 139)
    FAIL htree-layers           htree_leg_south_west_net 13.8 um and
                                htree_centre_east_net 10.1 um below met4
    PASS hold-area in 7 s
    PASS views in 106 s
    PASS four-state in 3 s
    4 steps failed

Lane
~~~~

The lane built again from its RTL came out with the figures of lane-18: the
lane's run ends ``SIGNOFF PASS lane: 28 passed``, its record check compares
every figure with runs/signoff.csv and passes (17 of 17), setup 0.052 ns
slow, hold 0.040 ns fast, cell area 327,888 um2, 12.25 mW, IR drop 0.009%.

Top
~~~

The top built again is not the layout of top-21: top-21 was routed at eight
threads from the tree of top-19, and this one at four threads from its own
tree. Its run::

    OPEN  antenna      2 nets: net59 on met5 at u_registers/bridge_wdata[11] (5,269.74, at most 4,869.08),
                       station_word[124] on met1 at u_station1/cluster_word[52] (695.69, at most 400.00)
    OPEN  electrical   slew/func/ss_100C_1v60: 736 pins over; worst u_lane0/density_cut[3] 3.761 ns (at most 0.75)
                       capacitance/func/ss_100C_1v60: 19 pins over; worst input53/X 460.1 fF (at most 353.4)
                       slew/func/tt_025C_1v80: 201 pins over; slew/func/ff_n40C_1v95: 66 pins over
                       capacitance at tt and ff: SRAM read-data pins, u_density2 dout0[29] 44.86 fF (at most 27.56)
    OPEN  slack        setup/func/ss_100C_1v60: -0.20082 ns, u_density0/select_memory to u_density0/result1_rho[18];
                       6 of 7580 endpoints miss
    OPEN  clocks       slew/func/tt_025C_1v80: 162.7 ps (at most 150), u_density3/stage9_half; 5 of 3114 pins
    PASS  lvs (12 of 12, 1,009 s), drc (3 of 3, 1,690 s), routing, grid, ir, power, macros, gatesim,
          mutants, levels, goals ...
    FAIL  record       setup_slack_ns: -0.20082, recorded as -0.90261 (within 0.249)
    SIGNOFF FAIL classifier (not signed off): 26 passed; failed: record; open: antenna, slack, clocks, electrical

Hold is 0.012 ns at the fast corner, cell area 250,256 um2, wire length
2,359 mm, power 133.14 mW. The record check failed only because the
recorded figures were top-21's; the top's run was then recorded again on
this layout with ``signoff run signoff/classifier.toml --record``, which
ends ``SIGNOFF OPEN classifier (not signed off): 26 passed; open: antenna,
slack, clocks, electrical`` with the figures above (IR drop 0.28%, 5.1 mV;
no router or deck violation). runs/signoff.csv now holds this layout's
figures, and top-21's are in its record.

Own checks
~~~~~~~~~~

* ``make check-floorplan``: FLOORPLAN CHECK PASSED at both levels, on the
  top placement of this build.
* ``make scan-shift``: PASS at both levels.
* ``make clock-report``: PASS; insertion 4.509 to 5.002 ns slow, 2.501 to
  2.779 typical, 1.678 to 1.863 fast; skew 0.493 / 0.278 / 0.185 ns; lane
  pin spread 0.054 / 0.029 / 0.021 ns.
* ``make flat-timing``: FAIL on the whole design's setup, -0.200 ns slow.
  Lane to spine: setup 8.341 ns slow, hold 0.112 ns fast; spine to lane:
  setup 4.711 ns slow, hold 0.124 ns fast; whole-design hold 0.009 ns fast.
* ``make htree-layers``: FAIL on two drops below met4 (13.8 and 10.1 um, over
  the check's 10 um).
* ``make tap-arrival``: the same segmentation fault inside OpenROAD as on
  top-21.
* ``make hold-area``: PASS, 0.10% (the top's share 0.47%).
* ``make views``: PASS.
* ``make four-state``: PASS, no control output unknown after reset.

What this run shows
~~~~~~~~~~~~~~~~~~~

* ``make signoff`` runs end to end from a clean checkout in about 3 h 10 min
  at eight cores, and every step that fails says why.
* The lane is reproduced exactly.
* The top's result depends on the thread count that its flow gets, since
  the detailed router's result does; the script gives the top half of
  NUM_CORES. The thread count is not yet pinned for the top, which is a
  weakness of the script.

release-2: ``make signoff`` at 732ef59
--------------------------------------

``make signoff NUM_CORES=8`` ran on a clean clone of 732ef59 with an empty
build folder (a link to a folder of its own under /var/cache), from
synthesis of both levels to their GDS, the top's ECO round, ``signoff run``
at each level and the project's own checks. It took 108 min 36 s of wall
time (486 min of CPU). The flows ran at their fixed eight threads; for part
of the run the machine also ran top-30 beside it, so the times are longer
than alone.

Summary that the script printed (times in seconds)::

    PASS lane-gds in 2398
    PASS lane-abstract in 79
    PASS lane-signoff in 558
    PASS classifier-gds in 2812         synthesis to the ECO round's GDS
    PASS classifier-signoff in 790
    PASS scan-shift in 148
    PASS floorplan in 8
    PASS flat-timing in 133
    PASS clock-report in 57
    PASS tap-arrival in 29
    FAIL htree-layers            htree_trunk_1_net 82.8 um and htree_centre_east_net 10.1 um below met4
    FAIL hold-area               no hold repair report in the top flow logs (2 files)
    PASS views in 55
    PASS four-state in 2
    2 steps failed

Both levels came out with the figures of the layouts signed off in this
build: the lane's run ends ``SIGNOFF PASS lane: 27 passed`` with its record
check passing (17 of 17; setup 0.052 ns, hold 0.040 ns, cell area
3.2789e5 um2 as printed, 12.25 mW), and the top's ``SIGNOFF PASS classifier: 30 passed``
with its record check passing (18 of 18) on the figures of top-29: setup
0.23396 ns, hold 0.044636 ns, cell area 278,480 um2, wire length 2,422 mm.
The top's ECO round again resized one driver and routed two nets clean, and
the global route's hook reported the same counts as top-29 (13, then 3 slew
pins at the global route).

The two failures:

* ``htree-layers`` fails as on top-29 (the same layout); the miss stays in
  signoff/pending.
* ``hold-area`` failed because the check at 732ef59 read the top's hold
  repair reports only beside the final database, and the ECO variant's
  folder holds none. The check of 03d2d29 reads the flow's stage logs and
  the round's own log; run on this build's databases and logs it passes
  (0.15%, the top's share 0.69%).

The other own checks gave top-29's figures: whole-design setup 0.234 ns slow
and hold 0.038 ns fast, lane to spine hold 0.107 ns and spine to lane hold
0.120 ns at the fast corner; clock insertion 4.481 to 5.047 ns slow, skew
0.566 / 0.308 / 0.205 ns, lane pin spread 0.111 / 0.059 / 0.041 ns.

release-3: ``make signoff`` at 4a47e49
--------------------------------------

``make signoff NUM_CORES=8`` ran on a clean clone of 4a47e49 (release-2's
flow with the hold-area check fixed) with an empty build folder. It took
102 min 40 s of wall time (463 min of CPU). Summary (times in seconds)::

    PASS lane-gds in 2395
    PASS lane-abstract in 67
    PASS lane-signoff in 451
    PASS classifier-gds in 2410
    PASS classifier-signoff in 881
    PASS scan-shift in 133
    PASS floorplan in 8
    PASS flat-timing in 134
    PASS clock-report in 52
    PASS tap-arrival in 27
    FAIL htree-layers            htree_trunk_1_net 82.8 um and htree_centre_east_net 10.1 um below met4
    PASS hold-area in 4
    PASS views in 47
    PASS four-state in 1
    1 steps failed

The lane's run ends ``SIGNOFF PASS lane: 27 passed`` and the top's ``SIGNOFF
PASS classifier: 30 passed``, again with top-29's figures (setup 0.23396 ns,
hold 0.044636 ns, cell area 2.7848e5 um2 as printed). The one failure is the
listed htree-layers miss.

release-1.0: ``make signoff`` at 0939db2
----------------------------------------

Release 1.0 was built from a clean clone of 0939db2 with an empty build
folder. ``make signoff NUM_CORES=14`` ran synthesis of both levels to their
GDS, the ECO round of each level, ``signoff run`` at each level, every own
check and the views. It took 3 h 24 min of wall time (906 min of CPU, 6.1 GB
at most). The flows ran at their fixed eight threads. This machine is slower
than the one of release-3, and the top's flow now draws the H-tree and runs
the longer ECO round of top-31, so the top's build took 93 min (release-3:
40 min).

Summary that the script printed (times in seconds)::

    PASS lane-gds in 3707
    PASS lane-abstract in 81
    PASS lane-signoff in 625
    PASS classifier-gds in 5603         synthesis to the ECO round's GDS
    PASS classifier-signoff in 1758
    PASS scan-shift in 223
    PASS floorplan in 14
    PASS flat-timing in 222
    PASS clock-report in 112
    PASS tap-arrival in 56
    PASS htree-layers in 2
    PASS hold-area in 9
    PASS views in 382
    PASS views-sdc-check in 73
    PASS four-state in 2
    0 steps failed

Both levels came out with the figures of the layouts signed off before, so
the release's layouts are lane-18 and top-31. The record check of each run
compares every figure in runs/signoff.csv and passed (lane 17 of 17, top 18
of 18). ``make pictures`` on this build gave both layout pictures byte for
byte as committed. The global route's functional figures equal top-31's
(``FUNCTIONAL slow setup wns -0.348 tns -0.59 hold wns 0.306``, fast hold
0.049 ns).

Sign-off runs
~~~~~~~~~~~~~

The runs inside ``make signoff``::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS classifier: 30 passed; not applicable: lock, frozen, rebuilt, faults

Then, with the pending list empty, the release runs on the same build::

    $ signoff run signoff/lane.toml --release -j 14
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    $ signoff run signoff/classifier.toml --release -j 14
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS classifier: 30 passed; not applicable: lock, frozen, rebuilt, faults

Each report.json of these runs marks the run as a release run with nothing
left out. The lane's run took 15 min and the top's 28 min. ``lock`` is not
applicable in the clean clone, which holds the project alone.

The goals were judged in each run (``goals`` in report.json): the lane's die
area, 595,966.6 um2 (at most 595,967), and the top's throughput 320.64
decisions per us (at least 320), latency 12 cycles (at most 16), latency
spread 0 (at most 0) and die area 5,990,745.6 um2 (at most 5,990,746).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup, slow (ns)
     - 0.052398
     - 0.081902
   * - hold, fast (ns)
     - 0.040268
     - 0.036136
   * - clock pin slew (ps)
     - 105.4
     - 125.4
   * - cell area (um2)
     - 327,888
     - 276,750
   * - wire length (um)
     - 1,203,439
     - 2,414,783
   * - power on the workload (mW)
     - 12.25 (6.18 clock)
     - 134.0 (106.27 macros)
   * - static IR drop, ``VDD``
     - 0.009% (0.162 mV)
     - 0.285% (5.134 mV)

Clock: tap arrivals, wires by layer, insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tap-arrival`` reads the final top with its extracted parasitics, one
corner per session::

    arrival slow     u_lane0    2.283 ns  driven by htree_lane0
    arrival slow     u_lane1    2.248 ns  driven by htree_lane1
    arrival slow     u_lane2    2.284 ns  driven by htree_lane2
    arrival slow     u_lane3    2.209 ns  driven by htree_lane3
    spread  slow       0.076 ns  (2.209 to 2.284, limit 0.150, extracted from build/classifier/spef/slow.spef)
    arrival typical  u_lane0    1.262 ns  driven by htree_lane0
    arrival typical  u_lane1    1.248 ns  driven by htree_lane1
    arrival typical  u_lane2    1.265 ns  driven by htree_lane2
    arrival typical  u_lane3    1.224 ns  driven by htree_lane3
    spread  typical    0.041 ns  (1.224 to 1.265, limit 0.150, extracted from build/classifier/spef/typical.spef)
    arrival fast     u_lane0    0.851 ns  driven by htree_lane0
    arrival fast     u_lane1    0.842 ns  driven by htree_lane1
    arrival fast     u_lane2    0.853 ns  driven by htree_lane2
    arrival fast     u_lane3    0.825 ns  driven by htree_lane3
    spread  fast       0.028 ns  (0.825 to 0.853, limit 0.150, extracted from build/classifier/spef/fast.spef)

``make htree-layers`` gives the wires of the eight H-tree nets by layer (um)::

    HTREE htree_root_net         met4 1.2, met5 595.2; longest piece below met4 0.0 um
    HTREE htree_trunk_1_net      met4 22.8, met5 596.6; longest piece below met4 0.0 um
    HTREE htree_centre_west_net  met4 7.9, met5 557.9; longest piece below met4 0.0 um
    HTREE htree_leg_north_west_net met4 663.1; longest piece below met4 0.0 um
    HTREE htree_leg_south_west_net met4 656.5; longest piece below met4 0.0 um
    HTREE htree_centre_east_net  met4 11.8, met5 544.6; longest piece below met4 0.0 um
    HTREE htree_leg_north_east_net met4 657.7; longest piece below met4 0.0 um
    HTREE htree_leg_south_east_net met4 656.0; longest piece below met4 0.0 um
    PASS every H-tree net runs on met4 and met5 but for its pin drops

``make clock-report`` times both levels flat and counts the registers of
both levels (ns). Its lane pin arrivals lie within 2 ps of tap-arrival's,
since it reads the lanes through their own parasitics rather than their
timing views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, pin to register (limit 6.0)
     - Skew (limit 0.7)
     - Lane pin spread (limit 0.15)
   * - slow
     - 4.560 to 5.183
     - 0.623
     - 0.076
   * - typical
     - 2.529 to 2.855
     - 0.326
     - 0.041
   * - fast
     - 1.694 to 1.892
     - 0.198
     - 0.028

Other own checks
~~~~~~~~~~~~~~~~

* ``make flat-timing``: PASS. Whole design setup 0.085 ns slow, hold 0.025
  ns fast (``func``); lane to spine setup 8.095 ns slow, hold 0.121 ns fast;
  spine to lane setup 5.997 ns slow, hold 0.127 ns fast; ``shift`` whole
  design setup 4.204 ns slow, hold 0.025 ns fast.
* ``make hold-area``: PASS, 0.16% of the whole design's cell area (the top's
  own share 0.78%).
* ``make scan-shift``: PASS at both levels, 12 chains flushed.
* ``make check-floorplan``: FLOORPLAN CHECK PASSED at both levels.
* ``make views``: PASS, and ``make views-sdc-check``: 16 of 16 within 5 ps
  of sign-off, largest difference 3.3 ps (top, ``func`` setup at slow).
* ``make four-state``: PASS, no control output unknown after reset.

Negative tests
~~~~~~~~~~~~~~

``make signoff`` does not run the own checks' negative tests, so they were
run afterwards on this build. Six of them failed as they should (tap-arrival,
htree-layers, hold-area, scan-shift, four-state and check-floorplan).
``make flat-timing-negative`` and ``make clock-report-negative`` could not
run: both stopped in ``scripts/spef_pin_resistance.tcl``, the editor that
raises the resistance at ``u_lane1:clk`` in a copy of the top's SPEF, with
``SPEF EDIT FAIL: no resistor touches u_lane1:clk``. Since the H-tree is
drawn, the leg-end buffer reaches the lane pin by one resistor, and OpenRCX
writes that line with a trailing space, which the editor's pattern did not
allow. With the pattern fixed (committed with this record), both ran
on this build and failed as they should::

    edited copy: 1 resistors at u_lane1:clk set to 50 kOhm
    FAIL hold spine_to_lane -1.833 ns
    flat-timing-negative: the check failed on hold into u_lane1, as it should
    edited copy: 1 resistors at u_lane1:clk set to 10 kOhm
    FAIL skew across both levels 0.843 ns, limit 0.7 ns
    FAIL lane clock pin spread 0.429 ns, limit 0.15 ns
    clock-report-negative: the check failed on the spread with u_lane1 latest, as it should

``make views-negative`` and ``make views-sdc-check-negative`` ran after the
lane's release run and failed as they should (a view SPEF with one net
missing, and a lane view SDC with one input delay raised by 0.5 ns).

Not run in this build: ``make model``, and the view SDC check at the typical
corner (the target compares slow and fast only).

release-1.1: ``make signoff`` at ecf68dc, on a build begun empty at ffaa5e5
---------------------------------------------------------------------------

Release 1.1 was built in a clean clone of the repository with an empty build
folder. ``make signoff NUM_CORES=8`` started at ffaa5e5 and built release
1.0's layouts from the frozen RTL (the lane's GDS in 2,429 s, the top's in
2,994 s), signed both levels off and ran every own check on them. Its ECO
steps then ran the copied-cone ECO of that commit, which was stopped. The
clone was brought forward to each later commit and ``make signoff`` started
again, which rebuilt nothing of release 1.0 (its stages are redone only when
their inputs' content changes) but ran its sign-off and checks again. The
run recorded here is ``make signoff NUM_CORES=10`` at ecf68dc, the last start.
During it the clone was brought forward once more, to 6c114c3, before the
ECO's sign-off step; that commit added the configuration's row of
``runs/signoff.csv``, the pictures target and records, and changed no input
of a stage. Summary that the script printed (times in seconds)::

   PASS lane-gds in 3 s
   PASS lane-abstract in 4 s
   PASS lane-signoff in 509 s
   PASS classifier-gds in 7 s
   PASS classifier-signoff in 962 s
   PASS scan-shift in 165 s
   PASS floorplan in 9 s
   PASS flat-timing in 120 s
   PASS clock-report in 50 s
   PASS tap-arrival in 31 s
   PASS htree-layers in 2 s
   PASS hold-area in 4 s
   PASS views in 0 s
   PASS views-sdc-check in 73 s
   PASS four-state in 1 s
   PASS eco-source in 0 s
   PASS eco-failing-case in 15 s
   PASS eco-rectify-negative in 3 s
   PASS eco-layout in 2576 s
   PASS eco-signoff in 887 s
   PASS eco-scan-shift in 156 s
   FAIL eco-floorplan, see build/signoff_all/eco-floorplan.log
   PASS eco-flat-timing in 149 s
   PASS eco-clock-report in 60 s
   PASS eco-tap-arrival in 31 s
   PASS eco-htree-layers in 2 s
   PASS eco-hold-area in 4 s
   PASS eco-views in 246 s
   PASS eco-views-sdc-check in 77 s
   PASS eco-four-state in 2 s
   1 steps failed

Release 1.0's levels came out with release 1.0's figures: lane ``SIGNOFF
PASS lane: 28 passed`` (setup 0.052398 ns, hold 0.040268 ns), top ``SIGNOFF
PASS classifier`` (setup 0.081902 ns, hold 0.036136 ns), and every own
check as in release-1.0b.

The ECO's round gave the markers of eco-9 and eco-10 at every iteration
(round 1 clean at iteration 13, 1 after the first antenna round, 2 after
the second, the named pass and the route of every net). The fix stage
routed the two named nets and the five detours alone (119 markers at its
first iteration, 0 at its fourteenth). The ECO's sign-off::

   SIGNOFF PASS classifier_eco: 31 passed; not applicable: lock, rebuilt, faults

with setup 0.070939 ns (slow), hold 0.036374 ns (fast), power 134.013 mW,
IR drop 0.285% (5.13 mV), 89 cells added (the patch's 82 and seven
repair buffers; the ten antenna diodes of the two antenna rounds are not in
sign-off's figure), none removed or resized, 697 nets routed again, no
router or deck violation. The lock check is not applicable in a clone that
has no lock beside it; it passes in the working repository.

The failing ``eco-floorplan`` step: ``scripts/check_floorplan.tcl`` is a
placement check, and on the ECO'd top's final layout it reads the final
utilization (78.9%) against the starting target of 46%, and its trace of
the ``clk`` chains 8 to 10 ends at an open after 333, 666 and 502 registers
(1,478 scan registers found in no chain). ``make eco-scan-shift`` flushes
all 12 chains of the same layout. Release 1.0 runs the check on the placed
database, where it passes (``floorplan`` above). The cause was read in the
next build (section release-1.1b): the check counted the filler cells of a
final layout as utilization, and its chain trace followed buffers but not the
delay cells that hold repair puts on some scan paths.

After ``make signoff``, ``signoff run signoff/lane.toml --release`` ran on
this build and ended::

   SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

``signoff run signoff/classifier_eco.toml --release -j 5`` was still running
(drc, levels, goals and the record check not yet done) when the machine that
held the build was replaced; its verdict was never seen, and the build was
lost with the machine. Release 1.1 was therefore built again (release-1.1b).

release-1.1b: ``make signoff`` on a clean checkout of 9f5f940
-------------------------------------------------------------

Release 1.1 was built again from a clean clone of 9f5f940 with an empty
build folder, on a new machine (15 cores), with the lock beside the clone so
that sign-off's lock check applies. 9f5f940 changed the floorplan check from
release-1.1: filler cells no longer count as utilization, the chain trace
follows the delay cells of hold repair, a final layout's starting
utilization is read from the placed database that it starts from with the
cells that an edit after routing added, and ``make signoff`` runs the
check's new negative test on the ECO'd top. No stage's input changed. The
clone was not brought forward during the run. ``make signoff NUM_CORES=12``
ran from 05:46 to 08:39 (2 h 53 min); the flows ran at their fixed eight
threads and the ECO at its four. Summary that the script printed (times in
seconds)::

   PASS lane-gds in 2644 s
   PASS lane-abstract in 66 s
   PASS lane-signoff in 470 s
   PASS classifier-gds in 3376 s
   PASS classifier-signoff in 1034 s
   PASS scan-shift in 166 s
   PASS floorplan in 12 s
   PASS flat-timing in 197 s
   PASS clock-report in 69 s
   PASS tap-arrival in 32 s
   PASS htree-layers in 1 s
   PASS hold-area in 4 s
   PASS views in 251 s
   PASS views-sdc-check in 81 s
   PASS four-state in 2 s
   PASS eco-source in 9 s
   PASS eco-failing-case in 25 s
   PASS eco-rectify-negative in 3 s
   PASS eco-layout in 2652 s
   PASS eco-signoff in 947 s
   PASS eco-scan-shift in 162 s
   PASS eco-floorplan in 10 s
   FAIL eco-floorplan-negative, see build/signoff_all/eco-floorplan-negative.log
   PASS eco-flat-timing in 123 s
   PASS eco-clock-report in 54 s
   PASS eco-tap-arrival in 28 s
   PASS eco-htree-layers in 2 s
   PASS eco-hold-area in 5 s
   PASS eco-views in 237 s
   PASS eco-views-sdc-check in 68 s
   PASS eco-four-state in 1 s
   1 steps failed

Sign-off at each level::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS classifier: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS classifier_eco: 32 passed; not applicable: rebuilt, faults

Release 1.0's levels came out with release 1.0's figures again: lane setup
0.052398 ns and hold 0.040268 ns, top setup 0.081902 ns and hold 0.036136
ns, 134 mW. The ECO's round and fix stage gave release-1.1's markers at
every iteration (round 3's two markers left after the named pass and the
route of every net; the fix stage routed the two named nets and five
detours alone, 119 markers at its first iteration, 0 at its fourteenth),
and the ECO'd top's figures are release-1.1's to the last printed digit:
setup 0.070939 ns (slow), hold 0.036374 ns (fast), power 134.013 mW, IR
drop 0.285% (5.13 mV), cell area 277,621 um2, wire 2,419,240 um, 89 cells
added, 0 removed, 0 resized, 697 nets routed again.

The floorplan check on the ECO'd top (``eco-floorplan``) passes:

.. code-block:: text

   Starting utilization from build/classifier/results/sky130hd/classifier/base/3_place.odb
     placed standard cells (um2)                  229992
     cells added after routing, area (um2)        99, 871
     top standard cells (um2)                     230863
     utilization (%)                              46.9, target 46 +- 3
     chain 8                                      993 registers on clk, to scan_out[8]
     chain 9                                      994 registers on clk, to scan_out[9]
     chain 10                                     992 registers on clk, to scan_out[10]
     chain 11                                     136 registers on pclk, to scan_out[11]
     chains, registers in own chains              12, 3115 of 3115
   FLOORPLAN CHECK PASSED

Release-1.1's check (6c114c3) on this build's lane final layout shows the
two causes: utilization 100.0% with the filler cells counted, and both lane
chains open (after 215 and 368 registers) where a hold repair's delay cell
sits on the scan path. 9f5f940's check passes the same layout (51.8% from
the placed lane, 2 chains of 2,363 registers).

The failing step is the new negative test, which did not reach the check:
its first version looked for a delay cell that feeds a scan input directly,
and the ECO'd top has none (every scan input is fed by a flop or a
buffer)::

   ERROR no register's scan input is fed by a delay cell

ea3d754 reads each scan path back through buffers and cuts it at the input
of the first delay cell that it passes. On this build's ECO'd layout it cut
``hold6695/A`` (``clkdlybuf4s25_2``, on the scan path to
``u_bridge/model_wdata[3]``), and the check failed as it should::

   FAIL chain 9 ends at open after 666 registers
   FAIL 328 scan registers are in no chain
   FLOORPLAN CHECK FAILED: 2 misses

Every own check on the ECO'd top gave release-1.1's figures: scan shift of
12 chains (``pclk`` chain 136 registers), flat timing (whole design setup
0.073 ns slow, hold 0.025 ns fast; lane to spine hold 0.121 ns, spine to
lane 0.127 ns), clock insertion 4.561 to 5.184 ns and skew 0.623 ns at the
slow corner (0.326 ns typical, 0.198 ns fast), lane pin spread 0.076, 0.041
and 0.028 ns, H-tree on met4 and met5 only, hold area 0.16% (the top's
share 0.78%), views, and the view SDC check 24 of 24 within 5 ps (largest
difference 2.1 ps, top ``func`` setup at slow).

After ``make signoff``, the release runs on the same build, at 9f5f940 with
the lock beside the clone::

   signoff run signoff/classifier_eco.toml --release -j 8 --out build/signoff/classifier_eco_release
   SIGNOFF PASS classifier_eco: 32 passed; not applicable: rebuilt, faults

   signoff run signoff/lane.toml --release -j 6 --out build/signoff/lane_release
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Then the clone was brought forward to ea3d754 (the negative test's change
only) and, on the same build, ``make eco-check-floorplan-negative`` passed
(the check failed on the cut copy, as above) and ``make eco-pictures`` drew
``doc/images/classifier_eco_routed.png`` and
``doc/images/classifier_eco_registers.png`` byte for byte as release-1.1's
build had drawn them.

The own checks' other negative tests then ran on the ECO'd top on the same
build (``make eco-check-NAME-negative`` at ea3d754, four threads, outputs
under ``build/eco``), and each failed its check as it should:

.. code-block:: text

   flat-timing-negative: the check failed on hold into u_lane1, as it should
   clock-report-negative: the check failed on the spread with u_lane1 latest, as it should
   tap-arrival-negative: the report failed on the lengthened leg, as it should
   htree-layers-negative: the check failed on the lowered leg, as it should
   hold-area-negative: the check failed on the limit, as it should
   views-negative: the view failed on the missing net, as it should
   views-sdc-check-negative: the check failed on the changed port delay, as it should

``make eco-four-state-negative`` (3aa529c, the patched RTL with ``rst_n``
never asserted) ended ``four-state-negative: the check failed on an unknown
control output, as it should`` (``apb_pslverr`` unknown in 1 of 12 ``pclk``
cycles).

Not run in this build: ``make model``; ``make scan-shift-negative``, which
breaks a lane chain and ran on release 1.0's layouts only; ``signoff run
signoff/classifier.toml --release`` for release 1.0's top, which release 1.1
does not hand off.

eco2-3b: ``make signoff`` at 60dce9a, on eco2-3's build
-------------------------------------------------------

The build of run eco2-3 was begun empty this session from a clean checkout
of 5d76b1d, and its layouts were made by make targets in steps: release
1.0's lane and top, release 1.1's ECO and then release 1.1.1's
(runs/window_read_eco.rst). ``make signoff NUM_CORES=12`` at 60dce9a then
found every layout current and ran every sign-off and own check, with the
new grouping (the top's sign-off beside release 1.0's checks, release 1.1's
and release 1.1.1's sign-off and checks side by side), in 63 minutes. This is
not a clean-checkout run of ``make signoff``: its flows ran before it, by
their own targets. Summary that the script printed (times in seconds)::

   PASS lane-gds in 4 s
   PASS lane-abstract in 4 s
   PASS lane-signoff in 606 s
   PASS classifier-gds in 7 s
   PASS classifier-signoff in 1019 s
   PASS scan-shift in 160 s
   PASS floorplan in 11 s
   PASS flat-timing in 134 s
   FAIL clock-report, see build/signoff_all/clock-report.log
   PASS tap-arrival in 36 s
   PASS htree-layers in 1 s
   PASS hold-area in 4 s
   PASS views in 265 s
   PASS views-sdc-check in 88 s
   PASS four-state in 2 s
   PASS eco-source in 0 s
   PASS eco-failing-case in 29 s
   PASS eco-rectify-negative in 3 s
   PASS eco-layout in 8 s
   PASS eco-signoff in 1112 s
   PASS eco-scan-shift in 155 s
   PASS eco-floorplan in 11 s
   PASS eco-floorplan-negative in 21 s
   PASS eco-flat-timing in 136 s
   FAIL eco-clock-report, see build/signoff_all/eco-clock-report.log
   PASS eco-tap-arrival in 38 s
   PASS eco-htree-layers in 2 s
   PASS eco-hold-area in 6 s
   PASS eco-views in 293 s
   PASS eco-views-sdc-check in 95 s
   PASS eco-four-state in 1 s
   PASS eco2-source in 0 s
   PASS eco2-synth in 1 s
   PASS eco2-failing-case in 23 s
   PASS eco2-layout in 8 s
   PASS eco2-signoff in 1108 s
   PASS eco2-scan-shift in 156 s
   PASS eco2-floorplan in 11 s
   PASS eco2-floorplan-negative in 19 s
   PASS eco2-flat-timing in 142 s
   PASS eco2-flat-timing-negative in 68 s
   PASS eco2-clock-report in 59 s
   PASS eco2-clock-report-negative in 133 s
   PASS eco2-tap-arrival in 36 s
   PASS eco2-tap-arrival-negative in 11 s
   PASS eco2-htree-layers in 2 s
   PASS eco2-htree-layers-negative in 6 s
   PASS eco2-hold-area in 5 s
   PASS eco2-hold-area-negative in 6 s
   PASS eco2-views in 0 s
   PASS eco2-views-sdc-check in 84 s
   PASS eco2-views-sdc-check-negative in 8 s
   PASS eco2-four-state in 2 s
   PASS eco2-four-state-negative in 2 s
   2 steps failed

Sign-off at each level::

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS classifier: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS classifier_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS classifier_eco2: 32 passed; not applicable: rebuilt, faults

The two failing steps are the clock report on the tops of releases 1.0 and
1.1, which now counts the SRAM clock pins in the skew and reads 0.747 and
0.746 ns at the slow corner against 0.7 ns. That is the fault that release
1.1.1 mends, and its own clock report passes at 0.623 ns. Release 1.0's
levels came out with their figures again (lane setup 0.052398 ns and hold
0.040268 ns, top setup 0.081902 ns and hold 0.036136 ns). Release 1.1's top
read setup 0.070939 ns and hold 0.036374 ns (runs/signoff.csv: 0.071084 and
0.036374 ns), and release 1.1.1's 0.070855 and 0.036369 ns. Every negative
test of release 1.1.1 failed as it should. Outside the script,
``signoff run signoff/classifier_eco2.toml --release`` (run eco2-3) and
``signoff run signoff/lane.toml --release`` on this build end SIGNOFF PASS
(32 and 29 checks).

release-1.1.1: ``make signoff`` at 935c666 from a clean checkout
----------------------------------------------------------------

``make signoff NUM_CORES=12`` ran on a clean clone of 935c666 with an empty
build folder, on a machine whose earlier build folders were gone, and took
3 h 13 min (11,589 s). It built release 1.0's lane and top from the
committed files, then release 1.1's ECO on the released top and release
1.1.1's ECO on that, and ran every sign-off and own check of the three
releases, the lane's and release 1.1.1's sign-off with ``--release``.
Summary that the script printed (times in seconds)::

   PASS lane-gds in 2328 s
   PASS lane-abstract in 62 s
   PASS lane-signoff in 397 s
   PASS classifier-gds in 3421 s
   PASS classifier-signoff in 1160 s
   PASS scan-shift in 217 s
   PASS floorplan in 14 s
   PASS flat-timing in 200 s
   FAIL clock-report, see build/signoff_all/clock-report.log
   PASS tap-arrival in 43 s
   PASS htree-layers in 1 s
   PASS hold-area in 4 s
   PASS views in 333 s
   PASS views-sdc-check in 77 s
   PASS four-state in 1 s
   PASS eco-source in 7 s
   PASS eco-failing-case in 27 s
   PASS eco-rectify-negative in 3 s
   PASS eco-layout in 2884 s
   PASS eco-signoff in 1033 s
   PASS eco-scan-shift in 209 s
   PASS eco-floorplan in 14 s
   PASS eco-floorplan-negative in 25 s
   PASS eco-flat-timing in 205 s
   FAIL eco-clock-report, see build/signoff_all/eco-clock-report.log
   PASS eco-tap-arrival in 36 s
   PASS eco-htree-layers in 1 s
   PASS eco-hold-area in 4 s
   PASS eco-views in 280 s
   PASS eco-views-sdc-check in 86 s
   PASS eco-four-state in 2 s
   PASS eco2-source in 8 s
   PASS eco2-synth in 37 s
   PASS eco2-failing-case in 34 s
   PASS eco2-layout in 542 s
   PASS eco2-signoff in 1151 s
   PASS eco2-scan-shift in 176 s
   PASS eco2-scan-shift-negative in 98 s
   PASS eco2-floorplan in 13 s
   PASS eco2-floorplan-negative in 19 s
   PASS eco2-flat-timing in 159 s
   PASS eco2-flat-timing-negative in 75 s
   PASS eco2-clock-report in 68 s
   PASS eco2-clock-report-negative in 110 s
   PASS eco2-tap-arrival in 31 s
   PASS eco2-tap-arrival-negative in 10 s
   PASS eco2-htree-layers in 1 s
   PASS eco2-htree-layers-negative in 4 s
   PASS eco2-hold-area in 5 s
   PASS eco2-hold-area-negative in 6 s
   PASS eco2-views in 248 s
   PASS eco2-views-sdc-check in 78 s
   PASS eco2-views-sdc-check-negative in 8 s
   PASS eco2-four-state in 1 s
   PASS eco2-four-state-negative in 2 s
   2 steps failed

Sign-off at each level::

   SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS classifier: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS classifier_eco: 31 passed; not applicable: lock, rebuilt, faults
   SIGNOFF PASS classifier_eco2: 31 passed; not applicable: lock, rebuilt, faults

The report.json of the lane's run and of release 1.1.1's marks each as a
release run with nothing left out (``release`` true, ``not_run`` empty).
``lock`` is not applicable in the clean clone, which holds the project
alone; in the working checkout at the same commit ``signoff run
signoff/lane.toml --only lock`` and ``signoff run
signoff/classifier_eco2.toml --only lock`` pass (3 of 3 and 2 of 2 items).
Release 1.1.1's run also passed ``size`` (2 of 2), ``goals`` (7 of 7) and
``record`` (18 of 18), and the lane's ``goals`` (1 of 1) and ``record`` (17
of 17).

The two failing steps are the clock report on the tops of releases 1.0 and
1.1, which counts the SRAM clock pins in the skew across both levels and
reads 0.747 and 0.746 ns at the slow corner against 0.7 ns (0.379 and 0.378
ns typical, 0.231 and 0.230 ns fast). That is the fault that release 1.1.1
mends. Every own check of release 1.1.1 passed on this build and every
negative test of it failed as it should, the scan shift check's among them
(``eco2-scan-shift-negative``, two broken chains of the lane model).

Every figure came out as in runs eco2-3 and eco2-3b:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Release 1.0 top
     - Release 1.1 top
     - Release 1.1.1 top
   * - setup, slow (ns)
     - 0.052398
     - 0.081902
     - 0.070939
     - 0.070855
   * - hold, fast (ns)
     - 0.040268
     - 0.036136
     - 0.036374
     - 0.036369
   * - power on the workload (mW)
     - 12.25
     - 134.00
     - 134.01
     - 134.01
   * - static IR drop (%)
     - 0.009
     - 0.285
     - 0.285
     - 0.285
   * - cell area (um2)
     - 327,888
     - 276,750
     - 277,621
     - 277,611
   * - skew across both levels, slow / typical / fast (ns)
     - counted in each top's figure
     - 0.747 / 0.379 / 0.231
     - 0.746 / 0.378 / 0.230
     - 0.623 / 0.326 / 0.198

Release 1.1.1's clock insertion is 4.561 to 5.184 ns slow, 2.529 to 2.855 ns
typical and 1.695 to 1.893 ns fast, and its lane pin spread 0.076 ns slow.
After the run, ``make pictures eco2-pictures`` on the same build drew
``lane_routed.png``, ``classifier_routed.png`` and
``classifier_eco2_routed.png`` again byte for byte.
