Release 1.2 top repeaters
=========================

The top's pre-route repair of release 1.2 (``flow/classifier_r12/pre_route_repair.tcl``)
places its own repeaters on every net that must cross an SRAM or a lane,
before the design repair runs. Until the release 1.2 top is built, the repair
is judged on a copy of release-1.1b's tree database (``4_1_cts.odb``):
``make r12-repeaters`` runs it there with the move monitor
(``flow/lib/repeater_moves.tcl``) round every legalization and a limit of
50 um, and ``make r12-repeaters-global-route`` runs the released global
route stage on its result at ``NUM_CORES`` threads, with the monitor round
the legalizations of that stage's own repairs as well.

Planned repeaters
-----------------

The SRAM and lane abstracts block met1 to met4 over their whole area (the
SRAMs' met4 obstruction covers them from side to side, inside their supply
rings), so a wire can cross a macro only on met5, from east to west. The
repair therefore plans each crossing as follows:

* A load is beyond a macro when both L-shaped paths from the driver to it
  lie over a macro. Macro pins count at the macro edge nearest to them.
* Loads beyond a macro within 300 um of each other share one chain, along
  the L-shaped path to their centre with the least wire over macros.
* A ``buf_16`` stands 5 um before and after each macro on the path, one
  serves two macros less than 300 um apart, and more are put in any free
  stretch longer than the spacing. Each repeater takes the free slot (one
  ``buf_16`` wide, one row high, outside macros and placed cells) nearest to
  its site, so that the repeaters of a bus do not stack on one point.
* Nets that the design repair will buffer (over 0.4 ns or the capacitance
  limit) and that have a load whose other L-shaped path crosses a macro get
  a repeater beside the driver and a chain along the free path.
* Nets that may run over a macro and are within the limits are held against
  buffering through the design and setup repairs. Their drivers can still be
  sized.

The spacing is the wire that a ``buf_16`` drives within the 0.4 ns slew
target at the slow corner on the flow's placement estimate (met1 resistance
and capacitance). A scratch session measured the slew at a ``buf_16`` input
at the end of a wire from another ``buf_16``:

.. list-table::
   :header-rows: 1

   * - Wire (um)
     - 600
     - 800
     - 1,000
     - 1,200
     - 1,400
   * - Slew (ns)
     - 0.207
     - 0.268
     - 0.333
     - 0.405
     - 0.480

We use 1,000 um, which leaves room for loads along the wire. The longest
span over macros is 1,093 um (``net2472``, over lane 2 from the south-west
corner), which the repair warns of (FLW-1132) and which the estimate puts
at 0.370 ns.

``flow/classifier_r12/repeater_rows.tcl`` is the placement hook that keeps
the repeater strips free: hard placement blockages of 6.2 um beside the
north and south edges and 10 um beside the east and west edges of every SRAM
and lane, clipped to the core. There are 36 strips of 160,055 um2 in all
(2.7% of the core); in release-1.1b's tree database 1,209 cells (18,629 um2)
stand on them. The repair removes the strips' blockages before it places its
repeaters (FLW-1133). On a copy of the tree database with the strips added,
it removed all 36 and gave the same plan. The hook is not yet sourced by
any placement.

Runs
----

Every run starts from release-1.1b's ``4_1_cts.odb``. Setup is the repair's
own figure (slow corner, functional mode, placement parasitics); slew and
capacitance count pins over the repair's 0.4 ns target and over the
constraints' 0.75 ns. The released repair's figures come from the
diagnosis's rerun (``make diagnosis-repeaters``).

* repeaters-r12-1: the first plan. Each pass looked at the nets inside the
  chains again, found their spans over the macros and buffered them once
  more: 1,986 repeaters in four passes, setup -0.447 ns before the setup
  repair, 241 moves over 50 um (largest 175.5 um). Not kept.
* repeaters-r12-2: the nets inside a chain are final. 763 repeaters on 374
  chains and 28 moves over 50 um, all by the design repair, on nets where one
  L-shaped path was free but its Steiner tree crossed the macro
  (``scan_out[10]`` over lane 2, ``u_station0`` nets over ``u_density0``).
* repeaters-r12-3: nets over the limits with such a load get a repeater
  beside their driver. One move over 50 um was left (81.6 um), on a net of
  ``u_registers`` whose driver is a ``clkbuf_4`` data buffer, which the plan
  had taken for a clock net.
* repeaters-r12-4: clock nets are told by their type. No move over 50 um.
  The global route had no overflow, but the judged setup fell from 0.395 to
  0.115 ns: ``u_density0/select_memory`` reaches the blend across the
  density SRAM from south to north, the two planned repeaters stood at the
  SRAM's south and north edges, and the global route's repair split the
  wire round the SRAM (over 700 um) with two more buffers, 0.64 ns more than
  the released path.
* repeaters-r12-5: paths round the SRAMs through the channels beside them,
  with repeaters at the corners, since a north-south wire cannot cross an
  SRAM. The setup repair then put a buffer of a ``u_station0`` net over
  ``u_density0``, and the monitor stopped the run on its 60.4 um move
  (FLW-1130), as it should.
* repeaters-r12-6: nets that may run over a macro held against buffering
  through both repairs. No move over 50 um, but the 1,057 held nets
  included nets over the limits, and 28 pins were left over 0.75 ns. Not
  kept.
* repeaters-r12-7: nets over the limits are not held (1,045 held). Its
  global route had an overflow of 60, in the centre channel beside the
  south-east corner of ``u_density0`` where the paths round the SRAM met,
  and the global route stage's repair split the detoured wire of
  ``u_density0/select_memory`` with eight ``buf_16``. Judged setup -2.367 ns.
  Not kept.
* repeaters-r12-8: repeaters on free slots (largest moves 21.6, 29.4 and
  5.5 um). Overflow 58, judged setup -2.116 ns. Not kept.
* repeaters-r12-9: L-shaped paths only, with the slots and the held nets.
  This is the flow as committed.
* repeaters-r12-10: no repeater at the far edge when the loads lie within
  100 um beyond it (556 repeaters). Overflow 8, judged setup 0.054 ns
  (``select_memory`` again, its one repeater driving the wire round the SRAM).
  Not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - released
     - repeaters-r12-4
     - repeaters-r12-8
     - repeaters-r12-9
   * - Planned repeaters, chains
     - none
     - 769, 482
     - 888, 483
     - 897, 482
   * - Largest move: planned, design, setup (um)
     - none, 189.3, 18.0
     - 31.0, 39.5, 23.4
     - 21.6, 29.4, 5.5
     - 22.0, 29.4, 5.5
   * - Moves over 50 um
     - 137
     - 0
     - 0
     - 0
   * - Setup before, after the setup repair (ns)
     - 0.099, 0.218 (0.1 ns margin)
     - 0.091, 0.373
     - -0.022, 0.352
     - 0.087, 0.336
   * - Pins over 0.4 ns, over 0.75 ns, capacitance
     - 319, 0, 0
     - 339, 0, 0
     - 322, 0, 0
     - 344, 0, 0

The released repair reads the 0.1 ns setup margin, and ours 0.35 ns
(``SETUP_SLACK_MARGIN``). With the held nets the setup repair stops short
of its margin (0.336 ns in repeaters-r12-9). In repeaters-r12-9 every
planned chain is within 0.4 ns but two, ``u_density3/port0_address[1]`` and
``[3]`` (0.562 and 0.496 ns at the SRAM address pins, each one repeater
beside the driver), and the median is 0.223 ns.
``runs/release_1_2_planned_repeaters.txt`` lists its 482 chains with their
repeaters and slew.

Global route
------------

``make r12-repeaters-global-route`` copies the repaired database into
``build/classifier_r12_repeaters/route`` and runs ``do-5_1_grt`` with the
released settings (``flow/classifier/config.mk``, its
``pre_global_route.tcl``), with the released ``post_global_route.tcl``
behind the monitor. The stage took 20 to 23 min at 4 threads. We judged the
stage's database in functional mode at the slow corner with placement
parasitics (``scripts/repeater_judge.tcl``). ``FUNCTIONAL`` is the stage's
own line on global route parasitics::

   repeaters-r12-9
   Total          1381281        357611           25.89%             2 /  1 /  5
   [INFO FLW-0981] Setup before repair: -0.547 ns.
   [INFO FLW-0982] Setup after repair: 0.077 ns.
   [INFO FLW-0984] After the second repair: 0 slew and 0 capacitance pins over (at 0.75 ns).
   FUNCTIONAL slow setup wns 0.046 tns 0.00 hold wns 0.382
   JUDGE setup 0.314 ns, tns 0.00 ns, 0 slew and 0 capacitance pins over, 50811 instances

.. list-table::
   :header-rows: 1

   * - Figure
     - released
     - repeaters-r12-4
     - repeaters-r12-7
     - repeaters-r12-8
     - repeaters-r12-9
     - repeaters-r12-10
   * - Overflow
     - 1
     - 0
     - 60
     - 58
     - 5
     - 8
   * - Wire length (um)
     - 2,787,855
     - 2,920,052
     - 3,034,758
     - 2,992,081
     - 2,901,001
     - 2,903,216
   * - Largest move in the stage's repairs (um)
     - 19.7
     - 37.5
     - 32.8
     - 21.8
     - 21.8
     - 25.6
   * - Pins over 0.75 ns after the stage
     - 2
     - 9
     - 15
     - 2
     - 0
     - 3
   * - Stage's functional setup, global route parasitics (ns)
     - -0.348
     - -0.207
     - -2.840
     - -2.353
     - 0.046
     - -0.511
   * - Judged setup (ns)
     - 0.395
     - 0.115
     - -2.367
     - -2.116
     - 0.314
     - 0.054

All the judged worst paths are the ``u_density0`` read-modify-write loop
from ``select_memory``, whose net crosses the density SRAM from south to
north. In repeaters-r12-9 it has the two planned repeaters at the SRAM
edges, and the global route stage adds one more on the wire that the router
takes round the SRAM. The released path has one buffer there and ends
0.081 ns better in the judgement. The stage's hold repair leaves 0.053 ns
at the fast corner (released 0.049 ns).

What is left
------------

* repeaters-r12-9 keeps every legalization under 50 um and ends the global
  route stage with no pin over 0.75 ns, but its overflow is 5 against the
  released 1, and the ``select_memory`` net is 0.081 ns slower. A north-south
  span over an SRAM gets two repeaters that the router then takes round the
  SRAM. Planning those spans round the SRAMs crowded the centre channel
  (repeaters-r12-7, -8), and dropping the far repeater made the path slower
  (repeaters-r12-10). A plan that spreads such detours over both sides of
  the SRAM and over the free rows was not tried.
* The hook for the repeater strips is wired into no placement stage yet, so
  no run has placed the top with the strips kept free. The planned
  repeaters' largest move (22.0 um) is that of strips where other cells
  stand.
* Only the slow corner was judged, in functional mode. Hold was read from
  the stage's own line only. No run was routed in detail.
