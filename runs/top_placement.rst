Top placement
=============

The top is synthesized with the lane as a black box and placed with an
abstract of the placed lane: its LEF and one Liberty file per corner, each
written in a session of its own from the lane SDC without port drivers. The
abstract is taken before the clock tree, so its arcs carry ideal clocks and
every top figure that rests on it is an estimate.

Floorplan
---------

* The lanes stand in a 2x2 grid, each row flush with its core edge, with a
  24.84 um channel (54 sites) between west and east: ``u_lane0`` R0,
  ``u_lane1`` MY, ``u_lane2`` MX, ``u_lane3`` R180.
* The SRAM rows sit in the spine: density 0, model A, density 1 (R0) to the
  north and density 2, model B, density 3 (MX) to the south. Each SRAM keeps
  60 um from the core edge and from every other macro. Their top edges stand
  0.8 um above a multiple of 6.9 um.
* The gaps between each row's SRAMs hold the lane-centre columns and carry
  soft placement blockages.
* Cluster inputs, ``rst_n`` and ``clk`` sit on the west edge, with ``clk`` on
  the spine centre line. Decision outputs sit on the east edge. APB pins sit on
  the north edge and scan pins on the south edge, both above the west margin.
* The grid is a met4 and met5 mesh with pins at the met5 strap ends on the
  west and east edges. The met5 straps cross the lanes and the SRAMs and drop
  vias onto the lanes' met4 stripes and the SRAM rings (780 on VDD and 800 on
  VSS of ``u_lane0``, 30 and 32 on model A).
* Chains 8 to 10 run through the top's ``clk`` registers, chain 11 through
  its ``pclk`` registers. Chains 0 to 7 pass through the lanes, scan_in bit
  ``2n + j`` to lane ``n`` bit ``j`` and back to the scan_out port of the same
  index.

top-1: first pass
-----------------

A scratch run on the lane-1 abstract found the floorplan repair stuck on one
reset path::

    -3.896 ... u_bridge/u_presetn_sync/stage1$_DFF_P_/D

``apb_presetn`` enters the ``clk`` domain through its own synchronizer. Its
16 ns APB budget counted into the 12.475 ns bound of the clock crossing, so we
gave that port a bound of its own, the budget plus one ``clk`` period. The
placed run then missed by 5.08 ns in the density blend.

top-2 to top-5
--------------

top-2 placed the top on the lane-4 abstract (eight trees) with the kit's adder
map. Every floorplan check passed at 46.4% by the flat measure. The density
blend missed by 4.57 ns and the 32-bit decision counters by 1.14 ns, both on
ripple chains. top-3 took six trees and the carry-lookahead adders, which
cleared the counters. The rest of the density blend ran from
``u_bridge/blend_shift`` through the shift and add to ``result1_rho`` (14.4 ns
in ``u_density0``), and its first 3 ns carried ``blend_shift`` from the bridge
at the west end to the unit. top-4 took the recalibrated outlines and the
chain ends of lane-8. The RTL then kept a local copy of the blend settings in
each density unit, and top-5 placed that RTL on the lane-8 abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-2
     - top-3
     - top-4
     - top-5
   * - Trees
     - 8
     - 6
     - 6
     - 6
   * - Top core (um)
     - 2676.74 x 2428.96
     - 2395.68 x 2396.32
     - 2426.96 x 2426.24
     - 2426.96 x 2426.24
   * - Flat utilization
     - 46.4%
     - 47.2%
     - 46.1%
     - 46.0%
   * - Top's own cells with taps (um2)
     - 216,274
     - 219,454
     - 222,292
     - 222,084
   * - Setup WNS, slow (ns)
     - -4.567
     - -2.799
     - -1.837
     - 0.632
   * - Setup TNS, slow (ns)
     - -141.25
     - -38.73
     - -37.97
     - 0.00
   * - Worst hold, fast (ns)
     - 0.058
     - 0.067
     - 0.061
     - 0.064
   * - Global placement (s)
     - 634
     - not recorded
     - 473
     - 528

The worst path of top-5 ends at ``u_density1/result1_rho[18]`` with 0.63 ns
to spare. The worst hold is 64 ps at the input stations, with ideal clocks.
top-5 holds 3,114 scan registers of its own, 993 in each ``clk`` chain and
135 in the ``pclk`` chain.

Early sign-off
--------------

``signoff run --early`` on the top-2 and top-5 databases passed ``constrained`` and
``exceptions`` and failed ``sdc`` on ports that the limits do not budget::

    fail input_delay/func: rst_n, scan_in[0], scan_in[10] and 9 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[1] and 8 more: no [[timing.port]] gives output_ns

The SDC gives ``rst_n`` and the ``clk`` scan ports 5.0 ns in and 5.6 ns out,
and ``scan_in[11]`` and ``scan_out[11]`` 16 ns on ``pclk``. The top's sign-off
configuration needs matching ``[[timing.port]]`` entries for the functional
mode. The lane passed all four early checks on the lane-4 and lane-8 databases.

Not done
--------

* The grid does not yet keep the clock trunk's met5 track on the spine centre
  line and the legs' met4 columns free.
* The SRAM LEFs are used as the kit gives them, without antenna figures.
* No clock tree, timing repair or routing. Hold is with ideal clocks.
