Settings held against apb_presetn: the functional ECO of release 1.1
=====================================================================

Release 1.0 cleared ``BLEND_SHIFT`` and ``EDGE0`` to ``EDGE2`` on the
``pclk`` edge that samples ``apb_presetn`` low. Asserted in the cycle right
after the write that sets the run bit, that edge comes 40 ns after the write,
while the ``clk`` side copies the settings up to 62.7 ns after it, so the
shadows could take a mix of old and reset bits (design review, row E1). The
fix clears the settings one ``pclk`` edge later, through a register that
holds the last sample of ``apb_presetn``. It arrives after hand-off, so the
released RTL, bench and flow stay as they are, and the change is made as a
functional ECO on release 1.0's routed top.

The patch
---------

``eco/settings_copy.patch`` holds the RTL and bench change. ``make
eco-source`` applies it to a copy of the sources in ``build/eco/src``, where
the copy's generator writes its cases, and writes the design file that the
ECO's sign-off configuration (``signoff/classifier_eco.toml``) reads.

- ``rtl/apb_registers.sv``: the run bit keeps its own reset on
  ``apb_presetn``. A new register ``settings_reset`` takes ``~apb_presetn``
  on every edge, and the four settings are cleared while it is 1. A write to
  them also needs ``apb_presetn`` high. An assertion (``settings_held``)
  checks that the edge after the one that sets run leaves the settings as
  they were. Yosys drops it in synthesis, and Verilator runs it in the bench.
- ``rtl/apb_bridge.sv``: the comment above the shadows, which said only
  that software writes the settings before it sets run, now names the reset
  too.
- The bench gains ``test=presetn_start``, written from the interface note,
  its reference-model case, and a ``+cases`` plusarg so that it reads the
  copy's cases.

The new register is the only one added. It is a scan flop on the ``pclk``
chain (chain 11), stitched in just ahead of ``blend_shift[0]``.

The failing case
----------------

``test=presetn_start`` runs 22 iterations. Each one sets run with
``BLEND_SHIFT`` = 8 and the edges at 0, 12 and 40 while every lane takes a
cluster each cycle, and asserts ``apb_presetn`` for two ``pclk`` cycles, first
sampled on ``W``, ``W + 1``, ``W + 2`` or ``W + 3``, with ``W`` placed in each
fifth of the ``clk`` period. Two more iterations assert ``rst_n`` in the same
cycles. Every record and the density word of every bin that a run can write
are checked against the reference model.

A simulation without delays copies the settings on the third ``clk`` edge
after ``W``, at most 37.4 ns after it, so at 12.475 ns the released RTL's
clear at 40 ns always comes later and the case passes on both RTLs. The
second run, ``test=presetn_start`` at a 20.9 ns ``clk`` period, puts that
copy 41.8 to 62.7 ns after ``W``, where the slow corner's delays can put it.
On the released RTL it fails in every ``W + 1`` iteration, with the record's
pass bit flipped (reset edges) and the density word 16 times too large
(shift 4 for 8). ``make eco-failing-case`` runs the patched bench on the
released RTL and passes only when that run alone fails:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 19 s
   fail  run/test=presetn_start,period_ns=20.9,cases=cases: BENCH FAIL (10 errors in run presetn_start),
         after: ERROR at 123707.100 ns, edge 5919: lane 0: cluster sampled at edge 5908 near a start or stop,
         expected 682b3858, got 682b3859
   ERROR at 125567.311 ns, edge 6008: read of 130c: got 00000ac0, expected 000000ac (mask ffffffff)
   eco-failing-case: the released RTL fails the copy-time run alone, as it should

On the patched RTL all eleven runs pass (``signoff run
signoff/classifier_eco.toml --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 238 s
   SIGNOFF PARTIAL classifier_eco (not signed off): 5 passed

The mutant draw caught 30 of 30 and 20 of 20, and ``settings_reset`` stuck
at 0 was among them (caught by ``test=apb_reset``).

The review
----------

Before any RTL, a reviewer who had no part in the change was given the
interface note, the plan and the proposed change, and worked each offset of
``apb_presetn`` against the copy, ``rst_n`` in the same cycles, a start in
the first access after ``apb_presetn`` rises and scan shift through it, with
a sweep of every ``clk`` phase in 1 ps steps. It found no fault in the
change: the settings first move at ``W + 2`` (79.9 ns) and the copy is done
by 50.3 ns (62.7 ns by the conservative bound). It found seven faults in the
specification's text, now rows E2 to E8 of the design review, and the text
was corrected before the RTL was written.

The ECO on the routed top
-------------------------

``make eco-layout`` runs the top's ECO round (``flow/lib/eco.tcl``) on
release 1.0's final top with the patch as its edits
(``flow/classifier_eco/patch_edits.tcl``):

- ``flow/classifier_eco/cones.py`` reads the patched synthesis and the
  released one and traces the data pin of each changed register
  (``settings_reset``, ``blend_shift``, ``edge0`` to ``edge2``) back to
  register outputs and inputs of the register block. The 41 cones hold 135
  cells and reach 73 cut points.
- The edits create those cells in the database, join the cut points to the
  nets that the released cells reading them have, connect the registers'
  data pins, add ``settings_reset`` as an ``sdfxtp_1`` on the ``pclk`` chain,
  and remove the 122 cells of the old cones that nothing reads any longer.
- Each new cell starts at the mean place of the registers that it feeds, and
  only the new cells are legalized (136 cells, 789 um of displacement in all,
  14.6 um at most). Timing repair found no setup or hold miss.

The first two rounds (eco-1, eco-2) legalized the cells, then routed the 231
changed nets among the kept wires. Neither converged, and both were stopped:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers by iteration
     - Result
   * - eco-1
     - cells at the mean place of the kept cells on their nets; 10
       iterations and 3 passes
     - 4,297, 894, 830 ... 347; passes 2 and 3 ended at 399 and 586
     - stopped; shorts with the north-west SRAM and the met5 straps, most on
       one new net whose cells lay 275 um apart along the SRAM's east side
   * - eco-2
     - cells at the mean place of the registers that they feed; 40
       iterations in one pass
     - 4,088, 1,162 ... 268, 197, 197, 194, 192, 179, 140, 429, 186, 174
     - stopped at iteration 20
   * - eco-3
     - eco-2, and every signal net with a pin on a cell within 5 um of the
       new cells routed again (518 nets, 531 with the changed ones)
     - 5,092, 1,112 ... 80, 77, 76 ... 15, 5, 6, 5 at iteration 40
     - see below

A global route of eco-2's nets alone, read before any detailed route, showed
the cause. The incremental global route ended with 682 gcells over capacity
round the register block and gave eight of the changed nets guides inside the
north-west SRAM on met1 to met4, 20 um and more from its edges, which the
flow's own global route never did (no guide of the released top lies there).
Closing the macros to the global route by region adjustments did not change
that (nine nets), since the route is allowed to overflow. A detailed route on
the flow's old guides with the window of the new cells added on met1 to met4,
tried in place of the incremental global route, ran out of memory (44 GB)
before its first iteration. Routing the kept nets of the window again gives
the detailed router the room that the guides lack, and eco-3 brought the
markers from 5,092 to 5 in 40 iterations.

eco-3 took the window as one box round all new cells at their first places,
and its antenna rounds routed only the nets that they changed. Its second
round, with the diodes that the first round's long nets needed, ended at 79
markers. ``flow/classifier_eco/patch_eco.tcl`` is therefore the top's ECO
round with one change, made for eco-4: each antenna round also routes again
the nets round the diodes that it adds. eco-4 takes the window round each new
cell (448 nets, 546 routed in its first pass). Its first route did not follow
eco-3's: at 30 markers after 24 iterations it rose again, and it stood at 102
at iteration 34 of 40 when this record was written. The detailed router's
result depends on its thread count as well as on its input, and eco-3 ran at
six threads where ``make eco-layout`` runs at eight.

What was not run
----------------

Release 1.1 has no routed layout yet, so none of these has run on it: the
whole ``signoff run signoff/classifier_eco.toml`` (equivalence with the
patched netlist, frozen, slack, electrical, routing, drc, lvs, power, ir,
goals and the rest), the project's checks on the ECO'd top (``make
eco-scan-shift``, ``eco-check-floorplan``, ``eco-check-flat-timing``,
``eco-check-clock-report``, ``eco-check-tap-arrival``,
``eco-check-htree-layers``, ``eco-check-hold-area``, ``eco-check-views`` and
``eco-check-views-sdc-check``), the bench on the ECO netlist (gatesim), the
views and integration notes of the ECO'd top, and release 1.1's ``make
signoff`` and ``signoff run --release`` from a clean checkout. The [frozen]
table's ``except`` list is empty, since the names that the check prints for
the removed cells and the new register have not been seen. The ``pclk``
crossing bound of 62.7 ns and its 17.2 ns margin are release 1.0's figures
and were not measured again on an ECO'd top. Of the four-state check, only
the RTL run on the patched copy has run (``make eco-four-state``: FOUR-STATE
PASS).

``settings_held`` passes in every bench run on the patched RTL. ``make
eco-assertion-negative`` clears the settings on the edge that samples
``apb_presetn`` low in a copy of the patched RTL, as release 1.0 does, and
the assertion then fails both ``test=presetn_start`` runs, at 12.475 ns too,
where the records alone cannot show the hazard:

.. code-block:: text

   fail run/test=presetn_start,cases=cases: %Error: apb_registers.sv:180: Assertion failed in
        classifier_tb.dut.u_registers.settings_held: 'assert' failed.
   fail run/test=presetn_start,period_ns=20.9,cases=cases: %Error: apb_registers.sv:180: Assertion failed in
        classifier_tb.dut.u_registers.settings_held: 'assert' failed.
   eco-assertion-negative: the assertion fired on the early clear, as it should
