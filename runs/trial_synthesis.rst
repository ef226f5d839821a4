Trial synthesis
===============

The trial synthesis sets the number of trees per ensemble (``TREES``) and
gives the areas from which both outlines are derived. ``make trial`` runs the
lane's own synthesis settings at ``TREES`` = 6 to 10, each in a flow variant of
its own with the value given to the lane as a top parameter, and the top with
the lanes as black boxes. It reports every cell, the cells without buffers and
ties, the cell area and the registers before scan insertion.

Results
-------

Final recipe (stock ABC script, Yosys carry-lookahead adders), on the RTL that
splits the score and pileup sums over two stages.

.. list-table::
   :header-rows: 1

   * - Level
     - ``TREES``
     - Cells
     - Without buffers and ties
     - Cell area (um2)
     - Registers
   * - lane
     - 6
     - 21,413
     - 19,222
     - 247,808
     - 4,735
   * - lane
     - 7
     - 22,144
     - 19,784
     - 282,523
     - 5,435
   * - lane
     - 8
     - 25,803
     - 23,071
     - 323,245
     - 6,135
   * - lane
     - 9
     - 26,787
     - 23,925
     - 351,824
     - 6,837
   * - lane
     - 10
     - 31,401
     - 27,970
     - 384,670
     - 7,539
   * - top, lanes as black boxes
     - 6
     - 11,268
     - 10,406
     - 121,320
     - 2,914

Six trees give the lane count nearest 18,000, with buffers and ties and
without them. The same holds with the kit's adder map on the previous RTL
(20,485 and 18,371 cells at six trees, 21,252 and 18,954 at seven), and the
package now holds ``TREES`` = 6.

Synthesis recipe
----------------

We compared three recipes. Cell counts below are at eight trees on the
first RTL, slack at six trees on the current RTL before placement.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Lane cells (8 trees)
     - Lane WNS before placement (ns)
     - Top WNS before placement (ns)
   * - ABC area script, ``-noabc``, no adder map
     - 52,592
     - not run
     - not run
   * - stock ABC script, kit adder map
     - 24,006
     - -2.242
     - -5.814
   * - stock ABC script, no adder map
     - not run
     - 0.377
     - 0.173

The delay-oriented recipe maps the tree compares into two-input gates and
doubles the cells, close to the 54,000 that the size check allows for the
lane. The kit's adder map builds every adder from ripple chains of ``fa`` and
``ha`` cells (about 1.1 ns and 0.45 ns a stage at the slow corner), which set
the worst paths of both levels. Without it Yosys maps the adders to
carry-lookahead logic for 3.6% more cells and 1.2% more area in the lane
(3.7% and 2.5% in the top). Both levels use that recipe.

Outlines
--------

The lane outline is 2:1 with the long side on the spine and 50% utilization
measured after placement, with scan flops, clock gates and taps. A placed lane
at six trees calibrates the estimate:

* scan flops add 6.256 um2 each (``sdfxtp_1`` against ``dfxtp_1``),
* the placed cells came to 1.0072 times the synthesized area plus scan,
* taps take 1.68% of the core.

So the core area is ``1.0072 (A + 6.256 R) / (0.5 - 0.0168)`` for a cell area
``A`` and ``R`` registers, split 2:1 and rounded to whole rows (2.72 um) and
sites (0.46 um). The core keeps 12 sites and 2 rows from the die edges.

The top core holds four lanes, the top's own cells and the six SRAMs
(1,331,924 um2) at 46% by the flat measure. The placed top at six trees had
185,830 um2 of its own cells, a third more than synthesis with scan, since
repair buffers the spine wires, and its taps filled 1.62% of the rows outside
the macros. The core is square unless that leaves less than 100 um of west
margin for the 87 APB pins, and is then widened. The core keeps 22 sites and
4 rows from the die edges.

.. list-table::
   :header-rows: 1

   * - ``TREES``
     - Lane die (um)
     - Top core (um)
     - Top aspect
     - West margin (um)
     - Spine (um)
   * - 6
     - 1084.68 x 549.44
     - 2426.96 x 2426.24
     - 1.00
     - 116.4
     - 1327.4
   * - 7
     - 1160.58 x 584.80
     - 2546.10 x 2453.44
     - 1.04
     - 100.0
     - 1283.8
   * - 8
     - 1237.40 x 625.60
     - 2699.74 x 2464.32
     - 1.10
     - 100.0
     - 1213.1
   * - 9
     - 1292.60 x 652.80
     - 2810.14 x 2475.20
     - 1.14
     - 100.0
     - 1169.6
   * - 10
     - 1351.02 x 682.72
     - 2926.98 x 2491.52
     - 1.17
     - 100.0
     - 1126.1

Both configurations read ``TREES`` from the package and take their row of this
table, so the flow follows the package without an edit.

Not done
--------

* The rows other than six trees rest on the trial areas and the six-tree
  calibration, and have not been placed.
* The delay-oriented recipe was not tried on the current RTL.
