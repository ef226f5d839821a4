Lane clock tree and routing
===========================

The lane is taken from its placed database (lane-8) through the clock tree,
timing repair and global routing. Detailed routing, fill and the GDS were not
reached in these runs. The clock is the stock tree from the ``clk`` pin at the middle of the spine-facing
edge. The top's H-tree is not built yet, so every clock figure here is from
the pin of the lane.

The flow's own repair after the tree is skipped. A hook sets
``::clock_tree_built``, reads the lane SDC again so that the port budgets count
from the mean arrival of the built tree, and then runs ``repair_timing`` and
``detailed_placement``. Repair is done at both corners with margins of 0.1 ns
for setup and 0.05 ns for hold. Antennas are repaired after global routing
with a ratio margin of 30%, and ``conb_1`` keeps its padding through every
legalization.

lane-9: hold stuck on the input ports
-------------------------------------

The tree has 993 sinks at the root: 195 clock gates and 798 free registers.
After repair, setup met within 1 ps at the slow corner, but hold did not::

    [INFO RSZ-0046] Found 202 endpoints with hold violations.
        final |  0 |  70 |  0 | +0.2% | -0.142 | -12.825 | u_pileup_correction/rho[15]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The failing endpoints were registers fed straight from input ports
(``density_rho``, ``cluster_word``, ``input_valid``). Their input delay is
0 ns after the mean arrival, and the capturing register sits late in the tree
with a 5% late derate on about 3 ns of insertion. With
``-allow_setup_violations`` in a scratch session the repair showed what it
wanted to do. It put a ``dlygate4sd3_1`` in front of the port buffer, which
took 1.17 ns at the slow corner and left setup at -0.41 ns. Without that
option it found no cell that fixed hold and kept setup, so it stopped.

The long delay cells (``dlygate4sd2_1``, ``dlygate4sd3_1``,
``dlymetal6s4s_1``, ``dlymetal6s6s_1``, ``clkdlybuf4s50``) are now kept out
of hold repair in the hook and in the global-route stage. The repair then
took ``clkdlybuf4s25_2`` (0.51 ns at the slow corner), and the same input
path kept 0.27 ns of setup slack.

Global routing on lane-9 did not converge. With the adjustments of 0.6, 0.45,
0.2 and 0.15 on met1 to met4, met1 lost 65% of its tracks. The overflow was
horizontal, one track over in each cell, in the lower half of the lane
between x = 700 and 900 um. It grew from 53 to 125 cells over 25 iterations
and was still there after a second round with one clock net's non-default
rule removed. The run was stopped there. met1 and met3 carry every horizontal
track in a lane that ends on met4, so met1 was set to 0.45 and the other
layers were left as they were.

lane-10: clock tree, repair and routing
---------------------------------------

lane-10 built the same tree. With the long delay cells kept out, hold repair
inserted 198 buffers and left one endpoint, ``u_lane_input/input_valid``, at
-0.033 ns at the fast corner with placement parasitics. Setup stayed at
-0.003 ns at the slow corner.

Global routing converged with met1 at 0.45::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1             73565         45885           62.37%             0 /  0 /  0
    met2             84868         53466           63.00%             0 /  0 /  0
    met3             92157         55121           59.81%             0 /  0 /  0
    met4             60762         25089           41.29%             0 /  0 /  0
    Total           311352        179561           57.67%             0 /  0 /  0

Repair after global routing was then switched off. ``repair_design``
reroutes each net that it changes in the maze router, and it had taken
4 minutes over the first 8,000 of 22,327 nets::

    #5  est::EstimateParasitics::updateParasitics()
    #6  rsz::RepairDesign::repairNet(...)
        8000 |     +0.0% |       5 |       1 |             4 |     14327

With the repair skipped, the stage reached its timing report in 5 min
(205 s of it in pin access), with a slack of -0.013 ns::

    [INFO FLW-0009] Clock clk slack -0.013

It then stopped in the antenna hook. ``repair_antennas`` spent over
20 minutes in ``checkAntennaViolations`` on a single worker thread, before any
diode was placed. In a scratch session after the same global route,
``check_antennas -net`` took 26 s each on ``rst_n`` and ``clk``, and had not
ended after 7 minutes on ``scan_en``. That net has 4,922 terminals and no
buffer tree, because the SCE pins join it after global placement and the SDC
sets no fanout limit::

    [WARNING GRT-0281] Net scan_en has a large fanout of 4922 terminals.

The run was stopped after 25 minutes in the stage. It wrote no
``5_1_grt.odb``, so detailed routing, fill and the GDS were not reached.

The global-route figures below come from a scratch session on the same
``4_cts.odb`` with the same layer settings, without pin access. It also had no
overflow (57.4% of the tracks used), and its slack was 13 ps below the flow's
own report. The worst
setup endpoint is ``u_lane_input/input_valid`` (-0.03 ns), which also carries
the worst hold at the fast corner (0.02 ns). Its hold buffers take most of
its setup margin, because this input is held to 2.0 ns for setup and 0 ns for
hold, and its register is clocked late in the tree.

Clock tree
----------

The tree is the same in lane-9 and lane-10. With placement parasitics, the
register arrivals at the slow corner, taken midway between the early and late
derates, lie between 2.8 and 3.2 ns, with a mean of 3.00 ns (1.17 ns at the
fast corner). The free registers are the late ones. The table gives the
latencies as ``report_clock_latency`` shows them, with the derates on both
ends, which adds about 0.3 ns of skew at the slow corner. Its figures are
from lane-10 after global routing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Mean arrival (ns)
   * - slow
     - 2.632
     - 3.259
     - 0.627
     - 3.00
   * - fast
     - 1.028
     - 1.295
     - 0.268
     - 1.17

The insertion delay is within the 6.0 ns limit, but 1 ns over the 2 ns that
the plan gives the inside of a lane. We have not yet traced where the extra
nanosecond is spent.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-8 (placed)
     - lane-9 (tree)
     - lane-10 (tree)
     - lane-10 (global route)
   * - Setup WNS, slow (ns)
     - -0.111
     - -0.001
     - -0.003
     - -0.026
   * - Setup TNS, slow (ns)
     - -0.13
     - -0.00
     - -0.00
     - -0.03
   * - Setup WNS, fast (ns)
     - not judged
     - 0.747
     - 0.746
     - 0.765
   * - Worst hold, slow (ns)
     - not judged
     - -0.142
     - 0.112
     - 0.222
   * - Worst hold, fast (ns)
     - 0.052 (ideal clocks)
     - -0.125
     - -0.033
     - 0.019
   * - Hold buffers
     - none
     - 70
     - 198
     - 198
   * - Cell area (um2)
     - 289,388 (50.0%)
     - 312,671 (54%)
     - 313,952 (54%)
     - 313,952 (54%)
   * - Global-route overflow
     - not routed
     - 125 cells, stopped
     - not routed
     - 0
   * - Stage time
     - 4 min 1 s
     - 2 min 24 s
     - 2 min 28 s
     - 25 min, stopped in antenna repair

Not done
--------

* Detailed routing, fill, the final report and the GDS were not run, so
  there is no DRC count, no antenna count, no extracted timing and no
  ``6_final.odb`` or ``6_final.gds``. The ``route-lane`` and ``finish-lane``
  targets have not been exercised.
* Antenna repair did not finish, so the ratio margin of 30% is untested.
* The global-route timing is from a scratch session without pin access, and
  from the flow's own slack line. No repair was done at global route.
* ``u_lane_input/input_valid`` misses setup by 0.03 ns at the slow corner.
* Clock figures are from the lane pin only, not from the top's H-tree.
* The placement stamps cover all of ``flow/lane/config.mk``, so the new
  settings would have rerun the floorplan and placement. These runs were
  started with ``make -o build/lane/place.done`` (and ``-o
  build/lane/cts.done`` for the last global route) to keep lane-8's placement.

lane-11: scan enable buffered, routed to GDS
---------------------------------------------

The flow constraints now leave ``scan_en`` free (``SCAN_EN_FREE``), so the
placer's ``repair_design`` gives the enable a buffer tree with every other
net. The lane was rebuilt from synthesis with this setting. The flow times
the enable against half a period. Those paths do not exist at sign-off,
where functional mode holds the enable at 0, and they dominate the flow's
own slack lines: after the tree the flow reported -0.123 ns at the slow
corner, all of it on ``scan_en`` to ``SCE`` paths, while the sign-off
constraints on the same database showed no failing path.

Global routing converged with no overflow after 13 extra iterations, and
the antenna repair, which had stalled on the unbuffered enable, ran five
rounds in 7 minutes (481, 201, 93, 45 and 30 violations against the 30%
margin, 2,691 diodes in all)::

    met1             73830         46389           62.83%             0 /  0 /  0
    met2             84868         54504           64.22%             0 /  0 /  0
    met3             92157         56187           60.97%             0 /  0 /  0
    met4             60762         26434           43.50%             0 /  0 /  0
    Total           311617        183514           58.89%             0 /  0 /  0

Detailed routing ended with no violation. The first pass took 55 minutes
(19,179 violations after its first iteration, 0 after its eighth). It left
36 antenna violations at the real limit, and the flow's repair after
detailed routing took four more rounds, each a full detailed route, to reach
none (36, 15, 5, 1), 2 h 9 min for the stage in all. Fill, the final report
and the GDS followed.

With the per-corner OpenRCX parasitics of the routed lane, its registers'
clock arrival from the ``clk`` pin is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - slow
     - 2.298
     - 2.509
     - 2.794
   * - typical
     - 1.293
     - 1.402
     - 1.556
   * - fast
     - 0.861
     - 0.938
     - 1.035

These are late arrivals at the rising edge, from ``scripts/lane_clock_arrival.tcl``.
The window is 0.50 ns at the slow corner, against the 0.63 ns that
``report_clock_skew`` gave with both derates in lane-10.

Sign-off of lane-11
~~~~~~~~~~~~~~~~~~~

The first whole ``signoff run signoff/lane.toml`` on lane-11 failed three
checks and passed 25::

    FAIL  electrical   2 of 13 items passed
        fail slew/func/ss_100C_1v60: 2309 pins over; worst g_tree[4].u_tree/_1440_/A3 4.509 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 49 pins over; worst u_lane_input/input_word[18]$_DFF_P_/Q 450.9 fF (at most 341.5)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
    FAIL  slack        25 of 30 items passed
        fail setup/func/ss_100C_1v60: -0.2931 ns (at least 0), scan_in[0] to u_pileup_correction/rho[5]$_DFF_P_/SCD
        fail hold/func/ff_n40C_1v95: -0.038923 ns (at least 0), density_rho[1] to u_pileup_correction/rho[1]$_DFF_P_/D; 86 of 9647 endpoints miss
    SIGNOFF FAIL lane (not signed off): 25 passed; failed: slack, electrical, record

* The slew misses sit on 13 tie-low nets of ``u_lane_input``. Each drives
  the constant inputs of the feature multiplexers of every tree, 181 pins on
  ``net10`` alone, over the whole lane. The floorplan's tie repair had split
  the synthesized ties, but these nets still reached every tree.
* The chains join the ``scan_in`` ports after placement, so the ports got no
  buffer, and the first register of chain 0 sat far from its pin.
* The hold misses are inputs fed straight into registers that sit late in
  the tree. With an input hold budget of 0 ns, a hold buffer there costs
  most of the 2.0 ns setup budget at the slow corner. The plan gives the top
  side 0.5 ns of hold delay per boundary bit, so the lane's inputs now hold
  for 0.5 ns in both modes, in the SDC and in the configuration.
* ``record`` failed because ``runs/signoff.csv`` did not exist yet.

A second whole run, with the 0.5 ns input hold budget, passed hold at every
corner (0.041 ns worst, fast) and recorded ``runs/signoff.csv``. Slack then
failed on the two ``scan_in[0]`` setup endpoints alone, and electrical as
before. With those items in ``signoff/pending``, a third whole run ended::

    OPEN  slack        29 of 30 items passed
    OPEN  electrical   2 of 13 items passed
    SIGNOFF OPEN lane (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults

The lane-11 layout itself was placed and routed with the earlier 0 ns input
hold budget. An ECO on the routed database (``flow/lib/eco.tcl``, variant
``eco``) was written to clear the open items, and is recorded below.

Lane ECO (not converged)
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/lib/eco.tcl`` reads the routed lane with its own OpenRCX parasitics at
the slow and fast corners and the sign-off constraints, removes the fill,
and then:

* splits each tie net with more than 13 pins by module and by position into
  groups of at most 12 pins, each with a tie cell at its centre,
* buffers the ``scan_in`` ports,
* runs ``repair_design`` and ``repair_timing`` (margins 0.1 ns and 0.05 ns),
* legalizes only new, resized and moved cells, destroys the wires of every
  net whose pins changed, and routes again (incremental global route, then
  detailed route and fill).

The first version gave every tie pin a cell of its own: 3,037 tie cells, and
the detailed route had 34,225 violations after its first iteration. With
groups of 12 it added 363 tie cells. The repairs then found 52 slew and 11
capacitance violations and 30 setup endpoints and worked on them, and added
one hold buffer. None of that was timed again after routing::

    [INFO FLW-0950] ECO: 363 tie cells added.
    [INFO RSZ-0034] Found 52 slew violations.
    [INFO RSZ-0094] Found 30 endpoints with setup violations.
    [INFO FLW-0952] ECO: 568 nets to route again.

Its detailed route did not converge in the time left: after 33 minutes the
first iteration stood at 60% with 49,877 violations, so it was stopped.

Why the first ECO rerouted the whole lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's log of that ECO showed guides on every layer for the whole lane
(80,000 on met1, 47,000 on met2) and a track assignment of 214,000 wires, so
it was routing all 22,000 nets and not the 568 changed ones: the database
keeps the guides of the flow's global route, and the detailed router routes
every net that has a guide. Probes on the routed lane-11, each with 14 nets'
wires removed and four threads:

* guides cleared on every other signal net: 1,170 violations after the first
  iteration, and 1,163 after the second, all metal spacing on met1, met2 and
  li1 between the kept wires of clock nets (``clknet_0_...word_clock``) and
  their neighbours;
* the same with the fill removed first: the same count;
* guides cleared and the non-default rules of the kept nets lifted: 3
  violations after the first iteration. The global route had dropped those
  clock nets' rule (``GRT-0273 Disabled NDR (to reduce congestion)``), so
  their wires were routed at the default spacing, and the router then held
  them to the rule.

``flow/lib/eco.tcl`` now keeps guides only on the nets that it routes and
lifts every non-default rule for the route, putting rules and guides back
after it. The ECO also sets the flow's routing layers and adjustments, which
the first version left at the tool's defaults.

lane-12: the ECO routes only its own nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With guides on the changed nets alone, the ECO's detailed route ran in passes
of at most ten iterations (``flow/lib/eco.tcl``). Two starts with the tie
groups of the first version were stopped early: their groups were taken
along x alone, each spanned the lane's height, and the route had 25% more
wire than the lane (1,604,202 um against 1,283,012) and 2,503 violations
after its second iteration. With groups by module and 25 um tiles the ECO
put in 2,924 tie cells, and the route converged to a floor::

    [INFO FLW-0950] ECO: 2924 tie cells added.
    [INFO FLW-0952] ECO round 1: 3129 nets to route again.
    [INFO DRT-0199]   Number of violations = 4290.     (pass 1, iteration 0)
    [INFO DRT-0199]   Number of violations = 214.      (pass 1, iteration 10)
    [INFO FLW-0971] ECO round 1 pass 1: 214 violations on 210 signal nets.
    [INFO DRT-0199]   Number of violations = 216.      (pass 2, iteration 6)

The 216 are 152 shorts and 64 spacing violations on met1 and met2, each
0.1 to 0.3 um across, most between a new tie net and the net on a
neighbouring pin of the same cell (``nodes[1483]`` against
``eco_tie_net_1575`` and ``eco_tie_net_2688`` at x = 941 to 943 um,
y = 243.6 um). The second pass, which freed both nets of every marker, did
not move them, so the cause lies in the pin access of those cells, not in
the kept wires; it was not found in this session. The run was stopped before
its antenna rounds, and the lane's final layout stays lane-11.

lane-13: tie cells and scan_in buffers in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The large tie nets of lane-11 come from the flow itself: its tie repair at the
floorplan found tie nets of few pins (it put in 15 tie cells), and global
placement then removed the 2,189 synthesis buffers behind them, so that 13
tie cells of ``u_lane_input`` came to drive 180 mux inputs each. The lane's
hook after global placement (``flow/lane/post_global_place.tcl``) now gives
every load of a tie net a tie cell of its own (``flow/lib/tie_split.tcl``),
stitches the chains, and buffers the ``scan_in`` ports
(``flow/lib/scan_in_buffers.tcl``); the ECO uses the same procedures. A
placement from the lane-11 synthesis in a scratch folder, through detailed
placement, passed the CI checks of the placed lane and the floorplan check::

    [INFO FLW-0949] Global placement: 2327 tie cells added.
    [INFO FLW-0951] Buffer placed_scan_in_0_buffer on scan_in[0].
    [INFO FLW-0951] Buffer placed_scan_in_1_buffer on scan_in[1].
    utilization (%)                              51.8, target 50 +- 3
    FLOORPLAN CHECK PASSED

The tie cells add 1.5 points of utilization. This placement was not taken
further; the lane's layout stays lane-11 until the lane is rebuilt.

lane-14: rebuilt with a tie cell for each load and buffered scan_in ports
-------------------------------------------------------------------------

The lane was rebuilt from synthesis (the input hold budget of 0.5 ns had
changed the constraints that synthesis reads) with the hook of lane-13 after
global placement. The stages at six threads::

    [INFO FLW-0949] Global placement: 2327 tie cells added.
    [INFO FLW-0951] Buffer placed_scan_in_0_buffer on scan_in[0].
    STAGE slow setup wns -0.274 tns -22.84 hold wns 0.368     (after the tree, flow constraints)
    [INFO GRT-0015] Inserted 1362 diodes.                     (global route, five rounds to 11)
    [INFO DRT-0199]   Number of violations = 0.               (detailed route, 1 h 20 min)
    [INFO ANT-0002] Found 0 net violations.

The flow's slack after the tree is again that of the ``scan_en`` paths,
which only the flow times. The sign-off constraints on the same database gave
+0.11 ns at the slow corner, with ``scan_in[0]`` at +0.12 ns.

The whole ``signoff run signoff/lane.toml --record`` on lane-14 (with the
lane's pending rows of lane-11 taken out) ended SIGNOFF FAIL with 25 checks
passing, drc, lvs, antenna, gatesim and mutants among them::

    FAIL  electrical   5 of 13 items passed
          slew/func/ss_100C_1v60: 286 pins over; worst u_node_registers/_538_/Y 2.796 ns (at most 1.473)
          capacitance/func/ss_100C_1v60: 46 pins over; worst u_lane_input/input_word[18]$_DFF_P_/Q 391.6 fF (at most 341.5)
    FAIL  slack        29 of 30 items passed
          setup/func/ss_100C_1v60: -0.11515 ns, scan_in[0] to u_pileup_correction/rho[5]$_DFF_P_/SCD
    PASS  drc          3 of 3 items passed, 872 s
    SIGNOFF FAIL lane (not signed off): 25 passed; failed: slack, electrical

The tie nets no longer appear. The ``scan_in[0]`` buffer drives 23 pins and
185 fF: the chain's first register is far from the port, and the antenna
repair put 22 diodes on the long net. The slew misses sit on a few nets that
the flow's repair before routing had judged on placement parasitics (90 of
the pins are diodes), and the capacitance misses on the ``input_word``
registers, which drive every tree. No stage after the tree repairs the lane
(``SKIP_INCREMENTAL_REPAIR``), so the ECO on the routed database takes them.

lane-15: ECO on lane-14 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-lane`` on lane-14 found no tie net to split and both ``scan_in``
ports buffered, so its edits did nothing, and its repairs on the extracted
parasitics worked on few cells::

    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 49 nets.
    [WARNING RSZ-0075] makeBufferedNet failed for driver input146/X
    [INFO FLW-0952] ECO round 1: 128 nets to route again.
    [INFO FLW-0971] ECO round 1 pass 1: 22 violations on 13 signal nets.
    [INFO FLW-0971] ECO round 1 pass 2: 22 violations on 13 signal nets.

The 22 markers are met1 shorts and spacing between new or resized cells in
``u_node_registers`` and their neighbours' wires or obstructions (for
example ``net2942`` against ``u_node_registers/_221_``). A pass that freed
every named net left them as they were, as on lane-12, so the run was
stopped during its third pass. The repair moved into the flow instead
(lane-16).

lane-16: repair before the global route, rebuilt from the tree
--------------------------------------------------------------

The lane was taken again from lane-14's tree. Before the global route, a
session of one corner (``flow/lane/pre_route_repair.tcl``) reads the tree's
database with the functional constraints, makes the ``scan_in`` buffers
buf_16, repairs slew to 0.75 ns (half the limit) with a 30% capacitance
margin, keeps delay and clock cells out of that repair, and runs a setup
repair after it::

    [INFO FLW-0976] Before repair: 13 slew and 7 capacitance pins over.
    [INFO RSZ-0038] Inserted 317 buffers in 614 nets.
    [INFO FLW-0979] Setup before repair: 0.099 ns.
    [INFO FLW-0980] Setup after repair: 0.111 ns.

Its own count after the repair (2,118 pins over 0.75 ns) is of the scan
enable's pins, which the functional constraints hold constant and the
repair leaves alone; against the lane's own limits none were over. A first
start of this run, without the setup repair, was stopped in its global route
once the top had shown what the slew repair alone does to long nets.

The global route left no gcell over capacity (8 min 48 s), the antenna
repair put in 1,770 diodes in five rounds, and the detailed route with two
antenna rounds ended with no violation and no antenna net (1 h 18 min at six
threads)::

    met1-met4 total      311591        171412           55.01%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The whole ``signoff run signoff/lane.toml --record`` on lane-16 ended
SIGNOFF FAIL on electrical alone, with 26 checks passing. With the two
misses in ``signoff/pending`` it was run again and recorded::

    PASS  slack        30 of 30 items passed      (setup 0.055 ns slow, hold 0.055 ns fast)
    OPEN  electrical   9 of 13 items passed
          slew/func/ss_100C_1v60: 55 pins over; worst u_lane_parameters/u_min_energy_gate/u_cell/SCE 1.658 ns (at most 1.5)
          capacitance/func/ss_100C_1v60: 1 pins over; worst g_tree[9].u_tree/_1775_/X 113.2 fF (at most 105.3)
    PASS  drc, lvs, antenna, routing, gatesim, mutants (30 of 30, 20 of 20), ir (0.009%), power (12.26 mW)
    SIGNOFF OPEN lane (not signed off): 26 passed; open: electrical

The slew misses are all on the scan enable's net and its diodes. The repair
before the route read the constraints with the enable held at 0, so that
net was left alone; the script now repairs slew with the enable free and
holds it at 0 only for the setup repair (commit 1621495). The lane was not
routed again with that change.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-11
     - lane-14
     - lane-16
   * - Setup, slow (ns, sign-off)
     - -0.293
     - -0.115
     - 0.055
   * - Hold, fast (ns, sign-off)
     - 0.041
     - 0.054
     - 0.055
   * - Slew misses, slow
     - 2,309
     - 286
     - 55
   * - Capacitance misses, slow
     - 49
     - 46
     - 1
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cell area (um2, sign-off)
     - not recorded here
     - 319,206
     - 327,160

lane-17: the scan enable free in the repair before the global route
-------------------------------------------------------------------

The lane was taken again from lane-14's tree with the repair before the
global route of commit 1621495: slew is repaired with the scan enable free,
setup with it held at 0::

    [INFO FLW-0976] Before repair: 13 slew and 7 capacitance pins over.
    [INFO RSZ-0034] Found 657 slew violations.
    [INFO RSZ-0038] Inserted 344 buffers in 632 nets.
    [INFO FLW-0980] Setup after repair: 0.111 ns.
    [INFO FLW-0977] After repair: 149 slew and 0 capacitance pins over (against 0.75 ns).

The global route left no gcell over capacity (7 min 57 s, 1,761 diodes in
its antenna rounds), and the detailed route ended with no violation and no
antenna net after two antenna repairs (39 and 4 diodes), 1 h 30 min at six
threads. For about ten minutes of that route a second detailed route of
the same stage ran beside it, started by a make of the top whose clock
stamp depends on the lane's final layout; it was stopped, and its log had
taken the route's log file, so the stage's log was written again from the
run's own output before the rest of the stage was run.

A sign-off run of electrical and slack alone on lane-17::

    PASS  slack        30 of 30 items passed   (setup 0.054 ns slow, hold 0.041 ns fast)
    OPEN  electrical   slew/func/ss_100C_1v60: 8 pins over; worst g_tree[1].u_tree/_1179_/B 1.641 ns (at most 1.5)
                       capacitance/func/ss_100C_1v60: 2 pins over; worst g_tree[1].u_tree/goes_right[11]$_DFF_P_/Q 112.3 fF (at most 102.5)

The scan enable's misses are gone. What is left sits on two nets: the
output of ``g_tree[1].u_tree/goes_right[11]``, which also feeds a scan
input in another tree, and ``g_tree[9].u_tree/_1775_`` with its diodes.

lane-18: ECO round on lane-17, SIGNOFF PASS
-------------------------------------------

``make eco-lane`` ran ``flow/lib/eco.tcl`` on lane-17 with OpenRCX
parasitics of the slow and fast corners, no edits of its own and no slack
margins, since setup and hold passed::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0970] ECO round 1 pass 1: 18 nets to route.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The whole ``signoff run signoff/lane.toml --record`` on lane-18 (the
variant ``eco``), with the lane's pending rows removed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed    (setup 0.052 ns slow, hold 0.040 ns fast)
    PASS  drc, lvs, antenna, routing, grid, gatesim, clocks, sdc, equiv, rtl, coverage
    PASS  mutants      30 of 30 and 20 of 20 caught
    PASS  ir           VDD 0.009% (0.162 mV), VSS 0.0069%
    PASS  power        12.25 mW on test=workload (6.18 mW clock)
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Cell area 327,890 um2 and wire length 1,203 mm (sign-off's figures). The
lane's views, the top's lane GDS and ``make signoff`` take this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-16
     - lane-17
     - lane-18
   * - Setup, slow (ns, sign-off)
     - 0.055
     - 0.054
     - 0.052
   * - Hold, fast (ns, sign-off)
     - 0.055
     - 0.041
     - 0.040
   * - Slew misses, slow
     - 55
     - 8
     - 0
   * - Capacitance misses, slow
     - 1
     - 2
     - 0
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - Verdict
     - OPEN (electrical)
     - electrical and slack only
     - SIGNOFF PASS
