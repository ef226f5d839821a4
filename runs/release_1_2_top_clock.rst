Release 1.2 top: the tap plan
=============================

The top of release 1.2 is release 1.1's design (the patched RTL and its
synthesis from ``make eco-synth``) with the released floorplan, placement
settings and H-tree. It is built in ``build/classifier_r12`` from
``flow/classifier_r12/config.mk`` up to the global route
(``make r12-global-route-classifier``). Only what hangs below the six taps
is new: ``flow/classifier_r12/tap_plan.tcl`` runs after the released
``htree.tcl``, and ``flow/classifier_r12/clock_subtrees.tcl`` replaces the
released subtree step. The pre-route repair is still the released one
(``R12_TOP_PRE_ROUTE_REPAIR``), and so is the hook after the global route.

Every run read release-1.1b's lane abstract and register arrival
(``LANE_CLOCK slow 2.4986 2.2939 2.7329``), because the lane of release 1.2
has no abstract yet. The registers of that lane spread over 0.44 ns, so the
skew across both levels cannot go below 0.447 ns whatever the top does.
All runs share one placement (synthesis reused, floorplan and placement in
35 minutes at four threads); each run is the tree and the global route
again, about 26 minutes.

Figures come from ``make r12-clock-groups-classifier``
(``scripts/clock_groups.tcl``) at the slow corner in functional mode on
placement parasitics. The session estimates the H-tree's special nets like
any other net (without that, the lane pins of the global route's database
read 1.25 ns instead of 2.25 ns), and picks the port reference register
after the estimate. A lane's registers are taken as its pin's arrival plus
the lane's own minimum, mean and maximum.

Cause
-----

The diagnosis found the top's worst paths inside the density units, with
launch and capture on different taps. The released tap step sends each
clock pin to its nearest tap. Every density unit spreads from its SRAM to
the centre channel (its ``local_edge*`` copies sit by the bridge, its
``stage*_class``, ``stage7_half`` and ``cut_word`` registers by the model
store), so each unit was split over two to four taps.

Tap plan
--------

Each unit hangs from one tap through a root buffer of its own
(``clock_<unit>``), and the tree builder balances each unit on its own:

.. list-table::
   :header-rows: 1

   * - Tap
     - Units
   * - ``west``
     - ``density0``, ``density2``, bridge and reset stages (``control``), ``counters``
   * - ``east``
     - ``density1``, ``density3``, ``model``
   * - each leg end
     - the input and the output station of that leg's lane

A density unit's own tree is 1.7 to 2.5 ns deep. From a leg end (2.2 ns)
that put ``density1`` and ``density3`` at 4.8 to 5.2 ns, later than the
lanes' mean register arrival (4.77 ns). The crossbar end on the unit's side
is 0.5 ns earlier, and from there every unit comes in under the target. The
register block is on ``pclk`` and keeps its own tree.

After the tree, each unit root is delayed until its latest register is
within 0.1 ns after the target. Stages of about 0.5 ns (``clkdlybuf4s25_1``)
are used while more than one and a half of them are missing, then
``clkbuf_2``. SRAM clock pins are delayed the same way. A leaf group more
than 0.1 ns early gets a ``clkbuf_8`` between its tree buffer and its
registers, as long as the latest register stays within 0.1 ns after the
target, and a group that launches a path with less than 0.8 ns of setup
keeps its arrival.

.. list-table::
   :header-rows: 1

   * - Delay stages
     - release-1.1b
     - top-r12-3
   * - Ahead of the taps
     - 31 (4 to 7 per tap)
     - 0
   * - Ahead of unit roots
     - none
     - 57 (1 to 6 per unit)
   * - Ahead of leaf groups
     - 218
     - 52 (49 in top-r12-5)
   * - Ahead of SRAM clock pins
     - 82
     - 46

Runs
----

* top-r12-1 hung each station whole from its lane's leg and put leaf
  stages ahead of the tree buffers. At the tree the top flops spread from
  4.582 to 5.064 ns. The hook after the global route gives a clock buffer a
  twin on its input net wherever a register clock pin is over 0.20 ns (33
  twins, nearly all in the small, spread-out station, control and model
  store trees). Where that input was one of our ``clkbuf_2`` stages, the
  stage drove both buffers, and station registers reached 6.44 ns::

     1.232    4.943 ^ leaf_delay_clkbuf_3_3_0_clock_station1_1/X (sky130_fd_sc_hd__clkbuf_2)
     0.681    5.624 ^ flow_clock_twin_20/X (sky130_fd_sc_hd__clkbuf_16)

* top-r12-2 split the stations into input and output units and used
  ``clkbuf_4`` for the stage next to a tree buffer. At the tree every top
  flop was within 4.608 to 4.939 ns, so the skew across both levels was the
  lane's own 0.447 ns. The twins (48) loaded the ``clkbuf_4`` stages in the
  same way (1.0 ns), and stations reached 6.05 ns at the global route.
* top-r12-3 moved the leaf stages between the tree buffer and its
  registers, where a twin only resizes them. The 45 twins still moved whole
  station and model store groups after the balance, up to 5.36 ns.
* top-r12-4 made the twins in the hook before the balance (the released
  ``clock_twins.tcl`` at 0.15 ns on placement parasitics), put each
  register-side stage at the centre of its registers and took a stage out
  again when it passed the limit. The hook made 54 twins, the route's hook
  35 more, and the stations spread from 4.456 to 5.187 ns. The route's
  hold repair then took ``u_density0/select_memory`` to ``stage7_half`` to
  -1.976 ns (a seven-stage ``buf_16`` chain and the ``maj3_1`` carry, 13.5
  ns of data path), which the hook's own setup line before the hold repair
  did not show (0.118 ns). The early twins are not kept.
* top-r12-5 is top-r12-3 with the centred stages and their removal.

Figures
-------

"Tree" is the database after the pre-route repair (``4_cts.odb``), "route"
the global route's (``5_1_grt.odb``). release-1.1b is the released top's
own layout (``base``), read by the same script.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1b
     - top-r12-1
     - top-r12-2
     - top-r12-3
     - top-r12-4
     - top-r12-5
   * - Worst setup, tree (ns)
     - 0.218
     - 0.548
     - 0.525
     - 0.508
     - 0.478
     - 0.476
   * - Worst setup, route (ns)
     - 0.222
     - 0.271
     - 0.515
     - 0.309
     - -1.976
     - 0.167
   * - Worst hold, route (ns)
     - 0.372
     - -0.218
     - -0.217
     - 0.119
     - 0.178
     - 0.204
   * - Top flops, tree (ns)
     - 4.707 to 5.087
     - 4.582 to 5.064
     - 4.608 to 4.939
     - 4.591 to 4.969
     - 4.489 to 4.997
     - 4.591 to 4.939
   * - Top flops, route (ns)
     - 4.719 to 5.094
     - 4.560 to 6.438
     - 4.585 to 6.048
     - 4.591 to 5.363
     - 4.456 to 5.187
     - 4.589 to 5.325
   * - Skew across both levels, tree (ns)
     - 0.547
     - 0.504
     - 0.447
     - 0.447
     - 0.518
     - 0.447
   * - Skew across both levels, route (ns)
     - 0.554
     - 1.878
     - 1.488
     - 0.803
     - 0.731
     - 0.764
   * - Insertion, route (ns)
     - 5.094
     - 6.438
     - 6.048
     - 5.363
     - 5.187
     - 5.325
   * - Clock twins after the route
     - 2
     - 33
     - 48
     - 45
     - 35
     - 48
   * - Routing overflow
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The lane pins are at 2.267 to 2.274 ns in every run (0.008 ns apart), as
the H-tree is the released one, and the lanes' mean register arrival is
4.769 ns. Release-1.1b's worst path at the route parts 0.54 ns between
launch and capture (4.864 and 4.323 ns). The density loops of the r12 runs
still part 0.39 to 0.54 ns inside one unit's tree: the loop's capture
registers (``cut_word``, ``stage7_half``) stand by the model store, up to
1 mm from the select registers, so the two branches part near the unit's
root and the 5% derate on about 2.5 ns of tree takes most of it. The gain at
the tree (0.218 to about 0.5 ns) is as much the data path of the new
placement as the clock.

The route's database of top-r12-5 by group (late arrival, ns)::

   CLOCK group                      pins      min     mean      max   spread  taps
   CLOCK SRAM model store              4    4.698    4.794    4.890    0.193  east
   CLOCK SRAM u_density0               2    4.840    4.847    4.854    0.014  west
   CLOCK bridge                      146    4.589    4.707    4.993    0.404  west
   CLOCK counters                    128    4.850    4.857    4.864    0.014  west
   CLOCK model store                 143    4.743    4.897    5.175    0.432  east
   CLOCK stations                    392    4.689    4.937    5.325    0.636  north_east,north_west,south_east,south_west
   CLOCK u_density0                  542    4.733    4.844    4.954    0.221  west
   CLOCK u_density1                  542    4.742    4.809    4.906    0.165  east
   CLOCK u_density2                  542    4.648    4.731    4.885    0.238  west
   CLOCK u_density3                  542    4.686    4.795    4.886    0.201  east

The density units keep their balance through the route (4.648 to
4.954 ns). The stations, the bridge and the model store do not: those are
the trees that the route's hook twins.

The worst path of top-r12-3 and top-r12-5 is the same, with the same clocks
(launch 4.829 and 4.827 ns, capture 4.304 and 4.310 ns), and its setup went
from 0.584 to 0.167 ns. The difference is in the data path that the
route's hook repaired again (its own setup line read 0.106 and 0.076 ns on
global-route parasitics), so the route's figure moves by 0.4 ns between runs
that the tree leaves alike. top-r12-2 read 0.515 ns on the same kind of
path.

What is left
------------

* The hook after the global route twins 35 to 48 clock buffers of the
  station, bridge and model store trees, after the balance. Their register
  pins are at 0.20 to 0.6 ns of slew on the global route, because the tree
  builder takes those small, spread-out units with long leaf wires. Making
  the twins earlier in the hook did not help (top-r12-4). What is needed is
  either a tree for those units whose pins stay under 0.20 ns on the global
  route, or a balance after the twins in a release 1.2 hook after the route.
* The density loops part 0.4 to 0.5 ns inside their unit's tree. Bringing
  their capture registers next to the select registers (placement), or a
  later clock for ``cut_word`` and ``stage7_half`` where their own paths
  allow it, would take more of it; neither was tried.
* Setup at the route moves by 0.4 ns with the route's repairs. The
  release 1.2 repeater planning (``flow/classifier_r12/pre_route_repair.tcl``,
  written apart) plugs in through ``R12_TOP_PRE_ROUTE_REPAIR`` and has not
  run with the tap plan.
* Every figure rests on release-1.1b's lane. The lane of release 1.2 needs
  its abstract and ``clock_arrival.txt`` before the skew across both levels
  can be judged against 0.45 ns.
* Only the slow corner was read. How the ``clkdlybuf4s25_1`` stages follow
  the lane at the typical and fast corners, hold on extracted parasitics,
  the detailed route and sign-off have not run.

top-r12-6: the tap plan with the planned repeaters and the new lane
--------------------------------------------------------------------

top-r12-6 is the first run of the whole release 1.2 top flow in the main
build: the tap plan, the pre-route repair with planned repeaters
(``flow/classifier_r12/pre_route_repair.tcl``, now the default of
``R12_TOP_PRE_ROUTE_REPAIR``), the move monitor on every legalization with
a 50 um limit, and the views and register arrival of lane-r12-10. The
pre-route repair stayed inside the limit and the global route stage did
not::

   LARGEST MOVE {pre-route repair: planned repeaters} 26.4 clkbuf_leaf_3_clock_density1_regs
   LARGEST MOVE {pre-route repair: design} 33.3 u_registers/max_cap6430
   [INFO FLW-0979] Setup before repair: 0.225 ns.
   LARGEST MOVE {pre-route repair: setup} 0.9 u_density0/_1568_
   [INFO FLW-0980] Setup after repair: 0.298 ns.
   LARGEST MOVE {global route repairs} 143.9 flow_clock_twin_3
   [ERROR FLW-1130] Legalization moved flow_clock_twin_3 by 143.9 um, over the limit of 50 um.

The global route ended with 11 gcells of overflow (3 horizontal, 1
vertical), and the released hook after it then made its clock twins
(``flow/classifier/clock_twins.tcl``), one of which legalization moved
143.9 um, so the monitor stopped the stage as it must. The same twins are
what spread the station, bridge and model store trees in top-r12-1 to
top-r12-5. The repeater planning's own figures on this database (685 and
128 planned repeaters in two passes, 1,217 nets held against buffering over
a macro, one net with 1,095 um over macros between two sites) are in
``build/classifier_r12/pre_route_repair.log``. The release 1.2 top needs its
own hook after the global route, which gives a clock twin a site within
50 um of its buffer and balances the tree again after the twins, and a
placement that leaves the channels some room (overflow). top-r12-6 was not
timed beyond the repair's own figures.

top-r12-7 and top-r12-8: clock twins on rows, clock nets on met3 to met5
---------------------------------------------------------------------------

The hook after the global route now starts with
``flow/classifier_r12/clock_twins.tcl``: a slow register clock pin's buffer
is resized or gets a twin, as in the released step, but the twin stands on
the site of the load cell nearest the centre of the loads that it takes
over, and the mend runs in up to three passes against 0.18 ns at the slow
corner, each legalized and globally routed again. The released step that
follows then finds little left. Arrival by unit is printed before and
after (FLW-1161, FLW-1162).

top-r12-7 (lane-r12-10's views, the tree and pre-route repair of top-r12-6)
stopped again, this time in the hold repair. Its twins moved at most
23.3 um, but the hold repair's legalization moved ``u_density0/load_slew6299``
by 57.3 um (FLW-1130), in a crowd of delay cells round ``u_density0``. On the
global route's parasitics ``u_density0``'s registers arrived at 4.72 to
6.94 ns, against 4.76 to 4.92 ns on the placement estimate after the tree
(``make r12-clock-groups-classifier`` on the tree and on the repaired
database gave the same 4.757 to 4.921 ns). A trace of the latest clock
paths on the global route (scratch run of the stage with a debug hook)
showed where the time went::

   clock_density0 (clkbuf_16)          out 2.396 ns   net clock_density0              881 um box
   clkbuf_0_clock_density0_regs        out 3.429 ns   net clknet_0_clock_density0_regs 661 um box
   clkbuf_2_3__f_clock_density0_regs   out 4.349 ns   net clknet_2_3__leaf_...         875 um box
   clkbuf_leaf_35_clock_density0_regs  out 5.925 ns   (registers of window_rdata, cut_word)

Stages that drive 600 to 900 um of clock net gained 0.9 to 1.6 ns each. The
placement estimate takes clock wires as met3 (the platform's
``set_wire_rc -clock``), and the released hook before the global route let
clock nets use met1 and met2, whose resistance per micron is 5.7 times
met3's (the platform's layer RC). The hold repair then mended hold against
those late captures.

``flow/classifier_r12/pre_global_route.tcl`` now routes clock nets on met3 to
met5. In a scratch global route of the same database (top-r12-8, first
trial) ``u_density0``'s registers came to 4.40 to 5.42 ns, and the
stations to 3.59 to 4.96 ns. Overflow rose from 11 to 87 gcells (67 on
met3). The trial then stopped on three overlaps (DPL-0033): the twin step
had resized three tree stages that stand FIRM, which legalization does not
move. A resized stage is now set PLACED first. The second trial passed
every legalization, with largest moves of 23.3 um (twins), 21.6 um (route
repair) and 33.6 um (hold repair).

Long clock nets remain. On the tree database, 40 clock nets below the unit
roots span 750 to 2,056 um (``clknet_3_6__leaf_clock_input_station3``
2,056 um over 8 pins, ``clknet_2_3_0_clock_density1_regs`` 1,598 um). The
stations, the model store and the density units lie apart from their taps.
Adding ``-distance_between_buffers 250`` to the tree builder's arguments
changed none of them (scratch tree run). No change here shortens those
nets.

top-r12-8: routed on lane-r12-11's views
----------------------------------------

top-r12-8 is the whole release 1.2 top flow in the main build (``make
r12-eco-classifier``): the tap plan and clock subtrees on lane-r12-11's
register arrival (lane pins at 2.278 ns and lane registers at 4.925 ns on
average at the slow corner), the pre-route repair with planned repeaters, clock nets on met3 to met5, the
clock twins on rows and the released hook after the global route. Its
figures::

   tree:     every unit's registers within 4.705 to 5.098 ns on the placement estimate
   pre-route repair: setup 0.195 ns before, 0.386 ns after; largest moves 26.4, 33.3 and 2.7 um
   global route: overflow 87 gcells (4 horizontal, 3 vertical)
   hook, global route parasitics: top registers 3.734 to 5.756 ns before the twins, 3.896 to 5.554 ns after
             (153 twins and 6 sizes in three passes, 30 clock buffers still over 0.18 ns)
   hook: setup -1.389 ns before its repair, 0.103 ns after; largest moves 23.3, 21.6, 48.1 and 23.9 um

The detailed route ended with one violation and 75 antenna violations. The
flow's antenna repair after it then crashed (signal 11 in
``RepairAntennas::setDiodeLoc``) and lost the route, so the route was run
again with that repair off (``SKIP_ANTENNA_REPAIR_POST_DRT``, now in
``flow/classifier_r12/config.mk``), leaving antennas to the ECO round. The
ECO round stopped while placing its diodes: no free site for a diode near
``u_lane3/density_cut[1]`` (FLW-0909). top-r12-8 has no ECO'd layout and
was not signed off.

Timing of the routed layout before the ECO, at the slow corner on its own
extraction (``build/classifier_r12/eco_input/slow.spef``), functional mode,
read in a scratch STA session:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup (ns)
     - Endpoint
   * - clk
     - -1.33
     - ``u_density0/stage7_half`` from ``u_density0/select_memory``
   * - pclk
     - -0.46
     - ``apb_prdata[12]``
   * - Total negative slack
     - -5.55
     -

The worst path launches at 5.533 ns and captures at 5.008 ns (0.525 ns
apart inside one unit, as in release-1.1b's worst path), and its data path
takes 12.86 ns: from ``select_memory`` out through six planned repeaters
(``buf_16``) and their wires and back, then a chain of seven ``buf_2``
wire repeaters inside ``u_density0``. The cells of that path on the routed database:
``select_memory`` at (370, 1368) um, just below ``u_density0``'s SRAM (130
to 610 um by 1,384 to 1,781 um); ``planned_repeater_547`` beside it,
``planned_repeater_548`` at (342, 1793) and ``planned_repeater_311`` at
(486, 1787) in the band above the SRAM, ``planned_repeater_312`` at (466,
1374) below it again, the logic from ``_2138_`` at (535, 1273) on, and
``stage7_half`` at (659, 1338). The data goes up over the SRAM to the band
below lane 0 and back down. Release-1.1b's worst paths of the same loops
took 10.5 to 11.3 ns of data delay (runs/release_1_2_diagnosis.rst).
Release-1.1b's top read 0.071 ns at sign-off. The release 1.2 top flow as it stands is worse than the released
one on the top's own worst path, and is not a candidate for release.

What this leaves, for the next top run:

* The density loop: its launch and capture registers sit on different
  branches of the unit's tree, far apart, and the planned repeaters put the
  data path across macros. The loop's registers need to stand together
  (placement), or the planned repeaters must not take these nets.
* The long clock nets below the unit roots (above) make the global route's
  and the extraction's clock arrivals differ from the placement estimate on
  which the subtrees are balanced.
* The ECO round needs a diode site beside the lane inputs, or the flow's
  antenna repair after routing must not crash.
