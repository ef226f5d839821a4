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
