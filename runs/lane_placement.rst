Lane placement
==============

The lane is placed in the outline of its tree count (see the trial synthesis
record). Scan flops replace every register after the floorplan, and two chains
are stitched by location after global placement. Runs lane-1 to lane-4 are at
eight trees and lane-5 to lane-8 at six, after the package changed.

lane-1: first placement
-----------------------

The first run placed cleanly at 48.4% and showed where the cycle is short::

    Endpoint: u_score_adder/hadronic_sum[11]$_DFF_P_
    ...  12.53   data arrival time
    -0.89   slack (VIOLATED)
    scan_out[1] (output)                    1.15    1.87   -0.72 (VIOLATED)

The score adder summed eight leaves through a carry-save tree of ``fa_1``
cells and a ripple carry, about 1.1 ns per full adder at the slow corner. The
scan outputs came second. The chain ended on whichever register closed the
serpentine, far from the pin, and the port buffer was a ``clkdlybuf4s15_1``
delay cell.

lane-2 and lane-3: runtime
--------------------------

On the updated RTL the run through global placement took 12 min 41 s on a
loaded machine, 9 min of it in global placement::

    Took 503 seconds: global_placement -density 0.6 ... -routability_driven -timing_driven

We first suspected the routability passes (1,457 of 1,884 iterations) and
turned them off in lane-3. Global placement then took 563 s, so they were not
the cause. A scratch run without the 6,061 scan-enable connections took 121 s, because
the timing-driven passes had rebuffered the 6,300-pin ``scan_en`` net each
time.
The SCE pins now join ``scan_en`` when the chains are stitched, and
routability-driven placement is back on.

lane-4: scan and port fixes
---------------------------

* SCE pins are connected after global placement, behind the port buffer.
* The chain starts at the register nearest ``scan_in`` and ends at the
  register nearest ``scan_out`` that drives at most two loads.
* ``buffer_ports`` takes ``sky130_fd_sc_hd__buf_4``.

The port misses dropped from 57 endpoints to 2, and the worst paths were left
in the RTL: the score adder (-0.797 ns) and the pileup product (-0.660 ns).

lane-6: six trees and carry-lookahead adders
--------------------------------------------

The RTL then split both long paths over two stages and set six trees. Before
placement the new pileup product still missed by 2.2 ns with the kit's adder
map, which builds every adder from full-adder ripple chains. Left to Yosys's
own carry-lookahead mapping (an empty ``ADDER_MAP_FILE``), the same netlist
met timing before placement with 3.6% more cells and 1.2% more area:

.. list-table::
   :header-rows: 1

   * - Six trees, before placement
     - Cells
     - Cell area (um2)
     - WNS, slow (ns)
   * - kit adder map
     - 20,671
     - 244,917
     - -2.242
   * - carry-lookahead
     - 21,413
     - 247,808
     - 0.377

lane-5 was stopped at global placement to take this change.

lane-7 and lane-8: outline and chain ends
-----------------------------------------

lane-7 took the outline recalibrated on lane-6 and came to 50.0%, but one
output port fell back::

    decision_record[30] (output)            1.15    1.94   -0.79 (VIOLATED)
    Q ... 0.071 pF ... u_decision/decision_record[30]$_SDFF_PN0_

The register nearest ``scan_in[0]`` had been moved to the head of chain 0.
It was an output register, and its Q now also drove a 377 um hop to the old
head of the chain. The chains now keep their serpentine order, the ports'
distance lies on the port nets (behind the port buffer on ``scan_in``), and
only the last place goes to a light register among the last 64. lane-8 reran
from global placement with that change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-1
     - lane-4
     - lane-6
     - lane-8
   * - Trees
     - 8
     - 8
     - 6
     - 6
   * - Global placement (s)
     - 341
     - 222
     - 131
     - 167
   * - Through global placement, with checks
     - 12 min 41 s (lane-2)
     - 7 min 40 s
     - 4 min 30 s
     - 7 min 39 s, clean copy
   * - Through detailed placement
     - 11 min 46 s
     - 8 min 35 s
     - 5 min 13 s
     - 4 min 1 s from global placement, 4 threads
   * - Setup WNS, slow (ns)
     - -0.892
     - -0.797
     - -0.022
     - -0.111
   * - Setup TNS, slow (ns)
     - -8.06
     - -4.42
     - -0.03
     - -0.13
   * - Failing endpoints
     - 65
     - 11
     - 2
     - 3
   * - Worst hold, fast (ns)
     - 0.067
     - 0.024
     - 0.023
     - 0.052
   * - Utilization
     - 48.4%
     - 49.6%
     - 51.1%
     - 50.0%

lane-8 misses by 111 ps at ``scan_out[0]``, 14 ps at
``density_request_class`` and 4 ps at ``decision_record[1]``. All three are
output ports, whose paths get 1.5 ns, and the timing repair after the clock
tree is expected to cover them. Its chains hold 2,363 registers each, with 31.2 mm between
registers in each chain.

Not done
--------

* Timing repair, the clock tree and routing are not run yet. Hold is with
  ideal clocks.
* No global route was tried, so the congestion estimate of global placement
  is the only word on routability.
* Runtimes were measured on a shared machine with 8 threads, except where
  the table says otherwise. ``make ci-flow`` from a clean copy of the
  repository took 7 min 39 s, with 2 min 17 s in synthesis and 4 min 23 s in
  global placement.
