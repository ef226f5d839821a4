Integration notes for the cluster classifier
============================================

The classifier is a hard block in sky130hd with a die of 2,447.20 x
2,448.00 um. It holds four copies of one hardened lane partition (``lane``,
1,084.68 x 549.44 um) in a 2x2 grid around a spine with six SRAMs, and it runs
on ``clk`` (12.475 ns) and ``pclk`` (40 ns, asynchronous to ``clk``). Its
ports, formats and registers are given in the interface note (Interface of the
cluster classifier) and its structure in the plan (Plan of the cluster
classifier). This note gives what the chip needs to place, time, feed and test
the block.

Every figure names the run that made it. Release 1.1 hands off the lane of
release 1.0 (lane-18's layout) and the ECO'd top: release 1.0's top (top-31
with its ECO round) with the settings held against ``apb_presetn``, made as a
functional ECO (runs/settings_eco.rst). Both levels end SIGNOFF PASS in
release-1.1b's build (and in release-1.1's, which gave the same figures). The sections below give release 1.0's figures where
they were not measured again; the next sections give what releases 1.1 and
1.1.1 change.

Release 1.1
-----------

``make eco-check-views`` writes the ECO'd top's views into
``build/eco/views`` by the same scripts as ``make views`` (the lane's views
are release 1.0's and are copied unchanged), from the ECO's final database
(``build/classifier/results/sky130hd/classifier/patch/6_final.odb``) and the
parasitics extracted from it. Ports, pins, pin order, outline and the placement
of every release 1.0 cell are unchanged (sign-off's frozen check). What
changes for the chip, from run release-1.1b:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (ECO'd top)
     - Release 1.0
   * - setup, slow, sign-off
     - 0.071 ns
     - 0.082 ns
   * - hold, fast, sign-off
     - 0.036 ns
     - 0.036 ns
   * - view SDC check (``make eco-check-views-sdc-check``)
     - 24 of 24 within 5 ps, largest difference 2.1 ps (top, ``func``
       setup at slow)
     - 24 of 24 within 5 ps (release-1.0b)
   * - boundary hold, lane to spine and spine to lane, fast
     - 0.121 and 0.127 ns (``make eco-check-flat-timing``)
     - the same
   * - hold buffers (``make eco-check-hold-area``)
     - 0.16% of the design, the top's share 0.78%
     - the same
   * - clock insertion, slow; skew, slow
     - 4.561 to 5.184 ns; 0.623 ns
     - 4.560 to 5.183 ns; 0.623 ns
   * - power on the workload, typical; IR drop, VDD
     - 134.01 mW; 0.285% (5.13 mV)
     - 134.00 mW; 0.285% (5.13 mV)
   * - scan chain 11 (``pclk``)
     - 136 registers, ``settings_reset`` just ahead of ``blend_shift[0]``
     - 135 registers
   * - ``apb_presetn`` and the settings
     - ``BLEND_SHIFT`` and ``EDGE0`` to ``EDGE2`` clear one ``pclk`` edge
       after ``apb_presetn`` is sampled low (interface note, section
       Resets)
     - cleared on the edge that samples it low

The top's cell count grows by 99 instances (82 cells of the patch, seven
repair buffers, ten antenna diodes), and its cell area by 871 um2 to
277,621 um2.

Release 1.1.1
-------------

Release 1.1.1 is a second functional ECO on release 1.1's top
(runs/window_read_eco.rst). ``make eco2-check-views`` writes its views into
``build/eco2/views`` from
``build/classifier/results/sky130hd/classifier/patch2/6_final.odb``. Ports,
pins, pin order, outline and the placement of every release 1.1 cell are
unchanged, apart from two SRAM clock delay stages that are removed. Its
configuration ends SIGNOFF PASS with ``--release`` in one ``make signoff``
from a clean checkout (run release-1.1.1), and release 1.1.1 is signed off.
What changes for the chip, from run eco2-3 (run release-1.1.1 gave the same
figures):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1.1
     - Release 1.1
   * - density window read that ``rst_n`` meets
     - PSLVERR, the bin's word or zero (interface note, section Resets)
     - could return the word of the unit's earlier read, with no error
   * - skew over every ``clk`` sink, slow, typical, fast
     - 0.623, 0.326, 0.198 ns
     - 0.746, 0.378, 0.230 ns
   * - SRAM clock pins, slow
     - 4.794 to 5.104 ns
     - 4.794 to 5.307 ns
   * - setup, slow; hold, fast; power (sign-off)
     - 0.071 ns; 0.036 ns; 134.01 mW
     - the same

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views``,
from the final database of each level and the parasitics that ``make spef``
extracts from it. Every input is a make variable, so the same target runs on
other databases. The target fails when a file is missing or empty.

.. list-table::
   :header-rows: 1

   * - File (per level)
     - Content
     - Made from
   * - ``LEVEL.gds``
     - layout
     - the final layout's GDS (ECO layouts of top-31 and lane-18, as
       release-1.0 built them)
   * - ``LEVEL.lef``
     - abstract, with the occupied layers blocked
     - ``make abstract-lane`` for the lane, ``scripts/timing_view.tcl`` in
       its typical session for the top
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model per corner
     - one session per corner on the final database and that corner's SPEF,
       by ``flow/lib/abstract.tcl`` for the lane and by
       ``scripts/timing_view.tcl`` for the top, which reads the lane's
       Liberty and the SRAMs' typical view
   * - ``LEVEL.v``
     - netlist with the antenna diodes, without taps, fill and decaps
     - ``scripts/extract_spef.tcl`` on the final database, the netlist that
       matches the SPEF
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics
     - OpenRCX with the kit's maximum, nominal and minimum rules
   * - ``LEVEL_MODE_CORNER.sdc``, for ``func`` and ``shift`` at each corner
     - stand-alone constraints with fixed port delays
     - ``scripts/view_sdc.tcl``, which reads the committed SDC as sign-off
       does on the final database and that corner's SPEF

The committed SDCs count every port budget from the mean clock arrival at the
registers through a helper of the sign-off command. The view SDCs replace
each of those delays by a fixed figure from the clock edge at the port, and
their comments name the register that the figure was taken against with its
early and late arrival. They hold for the layout and corner that wrote them,
with propagated clocks and on-chip variation. ``make views-sdc-check`` reads
each of them in a plain ``sta`` with the view netlist, SPEF and Liberty and
compares the worst slacks with sign-off's.

.. list-table::
   :header-rows: 1

   * - Check of the view SDCs
     - Result
     - Run
   * - worst setup and hold, func and shift, slow and fast, both levels
     - 16 of 16 within 5 ps of sign-off, largest difference 3.3 ps
       (top, func setup at slow)
     - ``make views-sdc-check``, release-1.0
   * - the same at typical
     - not checked in release-1.0, since the target checks slow and fast
       only (the typical SDCs were written)
     - release-1.0

The run record (Stand-alone view constraints) gives every figure and the
cause of the remaining difference, which is the views' own extraction.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - Uncertainty (setup, hold)
   * - ``func``
     - 12.475 ns
     - 40.0 ns
     - held at 0
     - 0.35 ns, 0.05 ns
   * - ``shift``
     - 50.0 ns
     - 50.0 ns
     - held at 1
     - 0.35 ns, 0.05 ns

Both levels are timed with derates of 5% early and late on cells and nets,
and 10% on the SRAMs, which have a typical view only. ``clk`` and ``pclk``
are asynchronous. Every path between them is bounded by ``set_max_delay
12.475 -ignore_clock_latency`` and has no hold check, and ``apb_presetn`` is
bounded into ``clk`` by its port budget plus one ``clk`` period (28.475 ns in
``func``, 32.475 ns in ``shift``).

Port budgets count from the mean clock arrival at the registers of the level,
which sign-off measured as below. The view SDCs take their fixed delays
against the register nearest this mean, measured again on the views' own
parasitics.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the registers (ns)
     - slow
     - typical
     - fast
     - Run
   * - lane, ``clk``
     - 2.943
     - 1.628
     - 1.077
     - release-1.0 sign-off
   * - top, ``clk``
     - 4.671
     - 2.586
     - 1.724
     - release-1.0 sign-off
   * - top, ``pclk``
     - 1.981
     - 1.127
     - 0.754
     - release-1.0 sign-off

Lane partition ports
--------------------

Every lane input is registered at the port and every lane output comes
straight from a register. The lane's SDC gives it 2.0 ns from an input pin to
its register and 1.5 ns from its register to an output pin, and the top keeps
the rest of the period. Inputs must hold for 0.5 ns after the mean arrival,
which the top provides. Every port has a sky130_fd_sc_hd__buf_2 driver and a
15 fF load in the lane's own timing.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Clock
     - Lane's share, ``func`` (max)
     - Hold credit (min)
     - Left to the top, ``func``
     - Lane's share and left to the top, ``shift``
   * - ``clk``
     - in
     - clock
     - 
     - 
     - 
     - 
   * - ``rst_n``
     - in
     - ``clk``
     - 2.0 ns
     - 0.5 ns
     - 10.475 ns
     - 30.0 ns, 20.0 ns
   * - ``cluster_*``
     - in
     - ``clk``
     - 2.0 ns
     - 0.5 ns
     - 10.475 ns
     - 30.0 ns, 20.0 ns
   * - ``decision_*``
     - out
     - ``clk``
     - 1.5 ns
     - 0.0 ns
     - 10.975 ns
     - 30.0 ns, 20.0 ns
   * - ``density_request_*``
     - out
     - ``clk``
     - 1.5 ns
     - 0.0 ns
     - 10.975 ns
     - 30.0 ns, 20.0 ns
   * - ``density_rho``, ``density_cut``
     - in
     - ``clk``
     - 2.0 ns
     - 0.5 ns
     - 10.475 ns
     - 30.0 ns, 20.0 ns
   * - ``config_*``
     - in
     - ``clk``
     - 2.0 ns
     - 0.5 ns
     - 10.475 ns
     - 30.0 ns, 20.0 ns
   * - ``scan_en``
     - in
     - ``clk``
     - held constant in both modes, no timed path
     - 
     - 
     - 
   * - ``scan_in``
     - in
     - ``clk``
     - 2.0 ns
     - 0.5 ns
     - 10.475 ns
     - 30.0 ns, 20.0 ns
   * - ``scan_out``
     - out
     - ``clk``
     - 1.5 ns
     - 0.0 ns
     - 10.975 ns
     - 30.0 ns, 20.0 ns

The lane's share includes the 0.35 ns setup uncertainty, which the lane pays in
its own check. The hold credit in ``shift`` is the same as in ``func``.

The lane side of each group was measured by the lane's sign-off, whose timing
reports give the slack of every path from or to a port. The worst per group
are below (release-1.0 sign-off, the same as lane-18's, slack in ns).

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``rst_n``
     - ``func``
     - 0.052
     - 1.144
     - 0.859
     - 0.569
   * - ``cluster_*``
     - ``func``
     - 0.522
     - 1.297
     - 0.607
     - 0.471
   * - ``decision_*``
     - ``func``
     - 0.231
     - 0.853
     - 0.623
     - 0.173
   * - ``density_request_*``
     - ``func``
     - 0.213
     - 0.844
     - 0.675
     - 0.199
   * - ``density_rho``, ``density_cut``
     - ``func``
     - 0.460
     - 1.278
     - 0.605
     - 0.468
   * - ``config_*``
     - ``func``
     - 0.203
     - 1.195
     - 0.599
     - 0.475
   * - ``scan_in``
     - ``func``
     - 0.197
     - 1.163
     - 0.916
     - 0.594
   * - ``scan_out``
     - ``func``
     - 0.056
     - 0.797
     - 0.758
     - 0.234
   * - ``rst_n``
     - ``shift``
     - 28.052
     - 29.144
     - 0.859
     - 0.569
   * - ``cluster_*``
     - ``shift``
     - 28.522
     - 29.297
     - 0.607
     - 0.471
   * - ``decision_*``
     - ``shift``
     - 28.731
     - 29.353
     - 0.623
     - 0.173
   * - ``density_request_*``
     - ``shift``
     - 28.713
     - 29.344
     - 0.675
     - 0.199
   * - ``density_rho``, ``density_cut``
     - ``shift``
     - 28.460
     - 29.278
     - 0.605
     - 0.468
   * - ``config_*``
     - ``shift``
     - 28.203
     - 29.195
     - 0.599
     - 0.475
   * - ``scan_in``
     - ``shift``
     - 28.197
     - 29.163
     - 0.916
     - 0.594
   * - ``scan_out``
     - ``shift``
     - 28.556
     - 29.297
     - 0.758
     - 0.234

``make flat-timing`` times both levels flat, each lane with its own
parasitics on its instance, and reports the worst path in each direction
across the boundary, not each group. Its log names the endpoint of each
worst path, which gives the group that sets it: ``decision_*`` for setup and
``density_request_*`` for hold from lane to spine, ``density_cut`` for setup
and ``density_rho`` for hold from spine to lane. The top's side of the other
groups is not reported on its own. Figures are from release-1.0, in ns.

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - lane to spine
     - ``func``
     - 8.095
     - 10.706
     - 0.547
     - 0.121
   * - spine to lane
     - ``func``
     - 5.997
     - 10.115
     - 0.686
     - 0.127
   * - whole design
     - ``func``
     - 0.085
     - 4.701
     - 0.189
     - 0.025
   * - lane to spine
     - ``shift``
     - 45.620
     - 48.231
     - 0.547
     - 0.121
   * - spine to lane
     - ``shift``
     - 43.522
     - 47.640
     - 0.686
     - 0.127
   * - whole design
     - ``shift``
     - 4.204
     - 7.871
     - 0.189
     - 0.025

Top-level ports
---------------

The top's budgets are the specification's, counted from the mean arrival of
its own registers. The reset and the ``clk`` scan ports take the budgets of
the cluster and decision ports in ``func``, and ``scan_in[11]`` and
``scan_out[11]``, which shift the ``pclk`` chain, take the APB budget. Every
port has a sky130_fd_sc_hd__buf_2 driver and a 15 fF load, and every hold
credit is 0.0 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Clock
     - Budget, ``func``
     - Left to the block, ``func``
     - Budget and left, ``shift``
   * - ``cluster*``, ``rst_n``, ``scan_in[10:0]``
     - in
     - ``clk``
     - 5.0 ns
     - 7.475 ns
     - 20.0 ns, 30.0 ns
   * - ``decision*``, ``scan_out[10:0]``
     - out
     - ``clk``
     - 5.6 ns
     - 6.875 ns
     - 20.0 ns, 30.0 ns
   * - APB inputs, ``scan_in[11]``
     - in
     - ``pclk``
     - 16.0 ns
     - 24.0 ns
     - 20.0 ns, 30.0 ns
   * - APB outputs, ``scan_out[11]``
     - out
     - ``pclk``
     - 16.0 ns
     - 24.0 ns
     - 20.0 ns, 30.0 ns
   * - ``scan_en``
     - in
     - ``clk``
     - held constant in both modes
     - 
     - 

The 0.35 ns setup uncertainty is taken from the block's share. The worst slack
per group, from the sign-off timing reports of release-1.0, is below in ns.
The worst setup paths of the APB inputs and of the APB outputs both start at
``apb_presetn``. ``make flat-timing`` gives no figure per port group at the
top. Its worst hold in the whole design is at the register of a cluster input
(``u_station0/cluster_word[53]``, 0.025 ns fast), where sign-off reads
0.036 ns from ``cluster0_word[53]``. The flat view counts the port budgets
from the mean arrival over the registers of both levels, not of the top
alone.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``cluster*``
     - ``func``
     - 1.955
     - 5.273
     - 0.260
     - 0.036
   * - ``rst_n``
     - ``func``
     - 4.955
     - 6.408
     - 0.452
     - 0.098
   * - ``scan_in[10:0]``
     - ``func``
     - 1.598
     - 5.149
     - 0.476
     - 0.105
   * - ``decision*``
     - ``func``
     - 2.402
     - 4.985
     - 0.672
     - 0.194
   * - ``scan_out[10:0]``
     - ``func``
     - 2.890
     - 5.217
     - 1.278
     - 0.430
   * - APB inputs
     - ``func``
     - 8.500
     - 11.038
     - 1.267
     - 0.377
   * - APB outputs
     - ``func``
     - 2.204
     - 5.871
     - 1.911
     - 0.632
   * - ``scan_in[11]``
     - ``func``
     - 21.151
     - 22.765
     - 1.583
     - 0.537
   * - ``scan_out[11]``
     - ``func``
     - 21.334
     - 22.842
     - 1.913
     - 0.675
   * - ``cluster*``
     - ``shift``
     - 24.480
     - 27.798
     - 0.260
     - 0.036
   * - ``rst_n``
     - ``shift``
     - 27.480
     - 28.933
     - 0.452
     - 0.098
   * - ``scan_in[10:0]``
     - ``shift``
     - 24.123
     - 27.674
     - 0.476
     - 0.105
   * - ``decision*``
     - ``shift``
     - 25.527
     - 28.110
     - 0.672
     - 0.194
   * - ``scan_out[10:0]``
     - ``shift``
     - 26.015
     - 28.342
     - 1.278
     - 0.430
   * - APB inputs
     - ``shift``
     - 8.500
     - 11.038
     - 1.267
     - 0.377
   * - APB outputs
     - ``shift``
     - 4.204
     - 7.871
     - 1.911
     - 0.632
   * - ``scan_in[11]``
     - ``shift``
     - 27.151
     - 28.765
     - 1.583
     - 0.537
   * - ``scan_out[11]``
     - ``shift``
     - 27.334
     - 28.842
     - 1.913
     - 0.675

Clock
-----

``clk`` enters on the west edge on the spine centre line, and ``pclk`` on the
north edge. The SDCs give both pins a sky130_fd_sc_hd__buf_2 driver and set no
input transition. The ``clk`` pin loads only the root buffer of the H-tree.

.. list-table::
   :header-rows: 1

   * - At the ``clk`` pin
     - slow
     - typical
     - fast
     - Run
   * - pin load
     - 9.03 fF
     - 8.97 fF
     - 8.98 fF
     - release-1.0 sign-off
   * - transition with the buf_2 driver
     - 0.0885 ns
     - 0.0536 ns
     - 0.0393 ns
     - release-1.0 sign-off

The chip's clock must reach the pin no slower than this. The lane's own
sign-off drives its ``clk`` pin from the same buf_2, which gives 0.489 ns of
transition into 63.5 fF at slow (release-1.0, as in lane-18), while in the
top each lane pin is driven by a clkbuf_16 of the H-tree.

The H-tree carries ``clk`` from the pin to the four lane clock pins.
``flow/classifier/htree.tcl`` places its buffers, all
sky130_fd_sc_hd__clkbuf_16, with their inputs clear of the met4 straps, finds
the six taps for the top's own registers and gives the trunk, crossbar and
legs a rule of twice the default width and spacing on met4 and met5 (0.6 um
on met4, 3.2 um on met5). The tree builder makes the top's own subtrees below
the taps, and ``flow/classifier/clock_subtrees.tcl`` delays each of them, and
each SRAM clock pin, to the lanes' mean register arrival. Release 1.1.1 takes
out the stage that drives ``u_density0``'s ``clk1`` and ``u_density3``'s
``clk0``, which came later than every register after routing.

The wires of the trunk, the crossbar and the legs are drawn by
``flow/classifier/htree_wires.tcl`` before the global route, not left to the
routers. Each horizontal arm (trunk and crossbar) takes one met5 track near
the spine centre line and each leg one met4 track on its lane's clock pin
column, chosen clear of the straps, the SRAMs, the lanes and the other arms.
Every buffer pin is reached by a via stack of its own. The wires are held as
special wiring through the global route, the detailed route and the ECO round,
so no router can move them or take their tracks, and they become routed wiring
of the same shapes before fill and extraction. During the global route alone,
their met4 and met5 shapes, widened by the tree's spacing, are also routing
obstructions.

``flow/classifier/htree_route.tcl`` draws the same wires in a session of its
own, where they stand as obstacles, and routes only the two ``pclk`` root
wires (from ``pclk_root`` to its repeater and on to the ``pclk`` tree) on met4
and met5, and their guides replace the main global route's.

.. list-table::
   :header-rows: 1

   * - Buffers
     - Place
     - Drives
   * - ``htree_root``
     - at the ``clk`` pin
     - the trunk on met5
   * - ``htree_trunk_1``
     - on the trunk, so that no buffer drives more than 700 um of it
     - the rest of the trunk to the die centre
   * - ``htree_centre_west``, ``htree_centre_east``
     - die centre
     - one crossbar arm each, on met5 along the spine centre line
   * - ``htree_leg_north_west`` and the three others
     - crossbar ends, on the lane centre columns
     - one leg each, on met4 through the gaps between the SRAMs
   * - ``htree_lane0`` to ``htree_lane3``
     - beside each lane clock pin
     - the lane's ``clk`` pin
   * - ``htree_tap_west`` and the five others
     - crossbar ends and leg ends
     - the top's own subtrees

The top of release-1.0 holds these 18 buffers and 333 delay buffers
(``htree_delay_*``, 329 clkbuf_2 and 4 clkbuf_4) in the subtrees, as counted
in its view netlist. ``make htree-layers`` passes on release-1.0. Each of the
eight nets of the trunk, the crossbar and the legs runs on met4 and met5, and
its longest piece below met4 is 0.0 um, against the 1 um allowed for a drop
to a buffer pin. Its wires
by layer are below, in um.

.. list-table::
   :header-rows: 1

   * - Net
     - met4
     - met5
   * - ``htree_root_net``
     - 1.2
     - 595.2
   * - ``htree_trunk_1_net``
     - 22.8
     - 596.6
   * - ``htree_centre_west_net``
     - 7.9
     - 557.9
   * - ``htree_centre_east_net``
     - 11.8
     - 544.6
   * - ``htree_leg_north_west_net``
     - 663.1
     - 
   * - ``htree_leg_south_west_net``
     - 656.5
     - 
   * - ``htree_leg_north_east_net``
     - 657.7
     - 
   * - ``htree_leg_south_east_net``
     - 656.0
     - 
   * - total
     - 2,677.0
     - 2,294.3

The met4 of the trunk and crossbar nets is the short runs between their met5
track and the via stacks at the buffer pins. The clock targets below pass.

The arrival at each lane clock pin, from ``make tap-arrival`` on the
extracted parasitics of release-1.0, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Spread (limit 0.15)
   * - slow
     - 2.283
     - 2.248
     - 2.284
     - 2.209
     - 0.076
   * - typical
     - 1.262
     - 1.248
     - 1.265
     - 1.224
     - 0.041
   * - fast
     - 0.851
     - 0.842
     - 0.853
     - 0.825
     - 0.028

``make clock-report`` times both levels flat and measures every clock pin on
``clk``. Insertion counts the registers of both levels, and the skew across
both levels every ``clk`` sink, the SRAM clock pins included (release 1.1.1,
run eco2-3, in ns).

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane registers
     - Top registers
     - SRAM clock pins
     - Skew, every ``clk`` sink (limit 0.7)
   * - slow
     - 4.561 to 5.076
     - 4.629 to 5.184
     - 4.794 to 5.104
     - 0.623
   * - typical
     - 2.529 to 2.819
     - 2.564 to 2.855
     - 2.626 to 2.794
     - 0.326
   * - fast
     - 1.695 to 1.887
     - 1.709 to 1.893
     - 1.754 to 1.850
     - 0.198

The insertion limit is 6.0 ns from the pin to any register. Every figure
above holds only while the following stay as they are:

* the drive at the ``clk`` and ``pclk`` pins, no slower than the buf_2 that
  the SDCs assume;
* the block's routing, since its LEF blocks li1 to met5 over the whole block
  and no chip wiring may cross it;
* in any ECO on the block's database, the H-tree's buffers and nets, which
  are marked ``dont_touch``, and their met4 and met5 tracks;
* timing with propagated clocks, on which the fixed delays of the view SDCs
  rest.

Boundary hold
-------------

Hold on lane-to-spine and spine-to-lane paths is repaired on the top's side,
in the spine, because the four lanes share one layout but see different clock
arrivals. The lane asks the top to hold its inputs 0.5 ns after the mean
arrival and gives its outputs no hold credit. The table gives the measured
boundary hold and the hold buffer area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - hold, lane to spine, fast, ``func`` and ``shift``
     - 0.121 ns
     - ``make flat-timing``, release-1.0
   * - hold, spine to lane, fast, ``func`` and ``shift``
     - 0.127 ns
     - ``make flat-timing``, release-1.0
   * - hold buffers of the whole design (limit 8%)
     - 249 cells, 2,492 um2, 0.16% of 1,561,670 um2
     - ``make hold-area``, release-1.0
   * - the top's own share
     - 209 cells, 2,092 um2, 0.78% of 268,175 um2
     - ``make hold-area``, release-1.0
   * - each lane
     - 10 cells, 100 um2
     - ``make hold-area``, release-1.0

Power
-----

The supply nets are ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and ``vssd1``
and the lanes' supply pins are tied to them inside the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - grid
     - met1 rails, met4 stripes of 1.6 um at a 27.14 um pitch
     - met1 rails, met4 stripes of 1.6 um at 27.14 um and met5 straps of
       1.6 um at 27.2 um, which leave the H-tree's tracks free and reach the
       lane stripes and SRAM rings with met5 vias
   * - supply pins
     - the met4 stripes (117 ``VDD`` and 120 ``VSS`` pin shapes)
     - the ends of the met5 straps on the west and east edges, to be fed from
       the chip's core ring (176 points of each net)
   * - static IR limit, of 3% in all
     - 1%
     - 2%
   * - measured drop, ``VDD``
     - 0.009% (0.162 mV), release-1.0 sign-off
     - 0.285% (5.13 mV), release-1.0 sign-off
   * - measured drop, ``VSS``
     - 0.0069% (0.124 mV), release-1.0 sign-off
     - 0.269% (4.84 mV), release-1.0 sign-off
   * - power on the workload, typical
     - 12.25 mW, 6.18 mW of it clock, release-1.0 sign-off
     - 134 mW, release-1.0 sign-off

The top's drop is worst at ``u_model/u_model_a`` and the lane's at a clock
buffer. Both analyses are static with ideal supplies at the pins, and the
top's assumes 6 mW for each SRAM, as the locked limits set. The top's power
report of release-1.0 gives 106.27 mW to its macros, the four lanes and the
six SRAMs together. With the lanes at 12.25 mW each, the SRAMs would take
about 57 mW, or about 9.5 mW each, which is more than the IR analysis
assumes. The SRAMs'
own share was not read apart. The activity comes from the workload run
without cell delays, so glitch power is left out.

Scan
----

Both levels have full scan. In ``shift`` ``scan_en`` is 1 and both clocks run
at 50 ns. ``scan_en`` is also the test enable of every clock gate
(sky130_fd_sc_hd__sdlclkp_1), so every gate is open during shift. No chain
mixes the clocks. The chains, from ``make scan-shift`` in release-1.0, all
pass.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` index)
     - Clock
     - Registers
   * - 0 to 7, two through each lane (lane ``n`` carries 2n and 2n + 1)
     - ``clk``
     - 2,363 each
   * - 8
     - ``clk``
     - 993
   * - 9
     - ``clk``
     - 994
   * - 10
     - ``clk``
     - 992
   * - 11
     - ``pclk``
     - 135

The lane's own pins are ``scan_in[1:0]`` and ``scan_out[1:0]``, with 2,363
registers on each chain (4,726 in all). The top's scan pins sit on the south
edge above the west margin.

Resets and the clock crossing
-----------------------------

``rst_n`` is synchronous to ``clk`` and reaches every register of both levels
through exactly two register stages. ``apb_presetn`` is synchronous to
``pclk`` and reaches the ``clk`` side through a synchronizer of its own.
What each reset does at the ports is given in the interface note (Interface
of the cluster classifier), sections Clocks and resets and Resets. The
signals that cross between ``clk`` and ``pclk`` and their schemes are listed
in the plan (Plan of the cluster classifier), section Clock domains and
crossings. The block needs no phase relation between the two clocks.

What the views leave out or estimate
------------------------------------

* The Liberty views come from OpenSTA's timing-model writer, which drops the
  SDC's derates. The lane's view leaves them out as well, since its slow
  Liberty of lane-18 came out the same with and without the derate lines (run
  record Stand-alone view constraints). The top's sign-off times the lanes
  through these views, so the boundary paths with the 5% derates inside the
  lanes are checked only by ``make flat-timing``.
* The SRAMs have a typical view only. Their timing at the slow and fast
  corners is the typical figure with a 10% derate, an estimate.
* The top's Liberty view and the top's sign-off rest on the lane's Liberty
  view, an abstract of the lane that release-1.0 built (the layout of
  lane-18).
* The view SDCs are exact only for the layout and corner that wrote them.
  They come from the views' own extraction and agree with sign-off within
  3.3 ps in release-1.0 (run record Stand-alone view constraints).
* The top's IR analysis assumes 6 mW for each SRAM, and the power is that of
  a run without cell delays.
