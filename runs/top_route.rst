Top clock tree and routing
==========================

The top is taken from a new placement through its scripted H-tree, the
subtrees of its own registers, timing repair, routing and the GDS. The lane
views used from the tree on are those of the routed lane (lane-11), written
one corner per session from its extracted parasitics.

top-6: timing-driven placement stopped
--------------------------------------

With ``scan_en`` left free in the flow constraints, the timing-driven global
placement stopped in its first virtual repair::

    [WARNING RSZ-2007] buffering pin wire3037/X: wire step options empty at round 0, falling back to last valid options
    [*** LOG ERROR #0001 ***] [logger] argument not found
    make[2]: *** [do-3_3_place_gp] Error 1

Two scratch runs from the same floorplan separated the causes. With
``scan_en`` held at 0 again, the timing-driven placement finished (529 s).
With ``scan_en`` free and ``GPL_TIMING_DRIVEN = 0``, placement finished too,
and ``repair_design`` then buffered the enable with every other net (584 s,
2,725 buffers in 1,940 nets). The top now places without the timing-driven
mode. Its slack at placement had been 0.63 ns at the slow corner (top-5), so
the loss of timing weights was judged acceptable.

Routing congestion at the west end
----------------------------------

A global route of the placed top with the first clock tree, from a scratch
run at the old floorplan, left about 6,000 gcells over capacity after five
iterations. Most sat at the west end of the north half, inside the outlines
of ``u_density0`` and the west half of ``u_lane0``, where a macro leaves no
track in one direction. The nets there were the cluster, density and
configuration wires of lane 0 and the APB wires of ``u_registers``. They ran
along the 65 um band between the north SRAM row and the lanes and down the
60 um strip beside ``u_density0``, which carries the APB bus from the north
edge. Nets such as ``net10724``, from a repair buffer in the band to
``u_lane0/cluster_word[6]``, crossed 58 blocked gcells.

The SRAM rows now keep 100 um from the lanes and 120 um from the core edge.
The gaps between the SRAMs of a row shrink from 332 um to 272 um, and still
hold the lane-centre columns of the H-tree legs. A global route of the new
placement (top-7, before its tree) with the same adjustments and ten
iterations left 71 gcells over capacity, against about 6,000::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            367260         92367           25.15%             3 /  0 / 25
    met2            324961        100371           30.89%             0 /  2 /  6
    met3            352206         88046           25.00%             1 /  0 / 36
    met4            234878         30492           12.98%             0 /  2 /  3
    met5             47378         10904           23.01%             1 /  0 /  1
    Total          1326683        322180           24.28%             5 /  4 / 71

The same scratch route also showed the cost of holding clock nets to met4
and met5 with ``set_routing_layers -clock``. Every clock net that drives no
register is held, which takes in the subtree roots and ``pclk`` as well as the
H-tree, and each of them was reported with a usage of about 200 in single
gcells (``htree_tap_south_east``: capacity 16, usage 200). Those entries made
up over 90,000 of the overflow. The H-tree is now routed on met4 and met5 in
a session of its own (``flow/classifier/htree_route.tcl``), and its guides
replace the flow's own route of those nets after global routing. With the
double-width rule on, that route stopped where the crossbar end meets its leg
buffers (``GRT-0228 Horizontal edge usage exceeds the maximum allowed``), so
the rule is taken off in that session alone and the guides stay one gcell
wide. Detailed routing keeps the rule.

top-7: placement
----------------

Scan stitching on the first placement ended chain 11 on
``u_bridge/u_broadcast_sync/stage1``, which the floorplan check failed.
Synthesis had named that synchronizer's second stage after its output
(``data_out$_DFF_P_``), so the stitch, which paired the stages by name, left
the first stage alone. The stitch now takes the register that the first
stage's output feeds as the second stage. top-7 placed with every floorplan
and scan check passing, at 46.3% by the flat measure, with 24.84 um between
the west and east lanes::

    utilization (%)                              46.3, target 46 +- 3
    u_density0/u_sram/u_macro R0, edge and channel (um) 120.0 106.7
    u_density2/u_sram/u_macro MX, edge and channel (um) 120.0 119.4
    chains, registers in own chains              12, 3114 of 3114
    FLOORPLAN CHECK PASSED

The placement stages of top-7 read the lane abstract of the placed lane.
Its clock tree and everything after it were run with ``make -o`` on the
placement, with the routed lane's views.
