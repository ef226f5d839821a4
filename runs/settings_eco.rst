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

Before any RTL, the interface note, the plan and the proposed change were
worked through apart from their writing: each offset of ``apb_presetn``
against the copy, ``rst_n`` in the same cycles, a start in the first access
after ``apb_presetn`` rises and scan shift through it, with a sweep of every
``clk`` phase in 1 ps steps. That review found no fault in the change: the settings first move at ``W + 2`` (79.9 ns) and the copy is done
by 50.3 ns (62.7 ns by the conservative bound). It found seven faults in the
specification's text, now rows E2 to E8 of the design review, and the text
was corrected before the RTL was written.

The ECO on the routed top
-------------------------

``make eco-layout`` runs the top's ECO round on release 1.0's final top with
the patch as its edits. Two ways of making the patch were tried.

Copied cones (eco-1 to eco-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first way copied the changed registers' fan-in cones from the patched
synthesis into the layout and swept the old cones:

- A script (``cones.py``, since removed) traced the data pin of each changed
  register (``settings_reset``, ``blend_shift``, ``edge0`` to ``edge2``) in
  the patched synthesis back to register outputs and inputs of the register
  block. The 41 cones held 135 cells and reached 73 cut points.
- The edits created those cells, joined the cut points to the layout's nets,
  added ``settings_reset`` as an ``sdfxtp_1`` on the ``pclk`` chain, and
  removed the 122 cells of the old cones that nothing read any longer.
- Timing repair found no setup or hold miss.

None of these rounds routed clean:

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
       new cells' first places routed again (518 nets, 531 with the changed
       ones), six threads
     - 5,092, 1,112 ... 80, 77, 76 ... 15, 5, 6, 5 at iteration 40
     - its antenna round, which routed its 25 changed nets among kept wires,
       ended at 79 markers
   * - eco-4
     - eco-3 with the window taken round each new cell (448 nets) and each
       antenna round routing the nets round its diodes; eight threads
     - 30 at iteration 24, then rising; 102 at iteration 34
     - stopped after more than 50 minutes in iteration 35
   * - eco-5
     - one window box round all new cells (587 nets), six threads
     - 71 at the end of the first route
     - its antenna round took 2,974 nets; stopped

A global route of eco-2's nets alone, read before any detailed route, showed
why. The incremental global route ended with 682 gcells over capacity round
the register block and gave eight of the changed nets guides inside the
north-west SRAM on met1 to met4. Closing the macros to the global route by
region adjustments did not change that, since the route is allowed to
overflow. A detailed route on the flow's old guides, tried in place of the
incremental global route, ran out of memory (44 GB). The changed nets of the
copied cones reach far: the cut points include ``bridge_address[6]`` to
``[15]``, ``bridge_wdata[4]`` to ``[11]``, ``ready`` and ``error``, whose
registers sit about 500 um north of the register block, across the
north-west SRAM. 23 of the 208 nets on new cells spanned more than 500 um
(half-perimeter), and each had to be routed again in full, since its pins
had changed.

Rectification (eco-6 on)
~~~~~~~~~~~~~~~~~~~~~~~~

The patch changes only when the settings are cleared, so each changed
register's new next state can be written with its released one.
``flow/classifier_eco/rectify.py`` proves, from the two synthesized netlists
of the register block, that for each of the 40 settings registers the patched
data input equals

.. code-block:: text

   settings_reset ? R : (apb_presetn ? D : Q)

where ``D`` is the released data input, ``Q`` the register's output and ``R``
its reset value (0 for 36 registers, 1 for ``blend_shift[2]``,
``edge0[4]``, ``edge1[5]`` and ``edge2[6]``), and that ``settings_reset``
takes ``~apb_presetn``. Each proof simulates both cones over every
assignment of their joint support (up to 23 variables, 8,388,608
assignments), with the cell functions taken from the kit's Liberty; a wider
support is not decided and stops the make. The proof also names the released
cell whose output is ``~apb_presetn`` (``_448_``, a ``clkinv`` in the
layout). ``make eco-rectify-negative`` swaps the data inputs of ``edge0[3]``
and ``edge0[4]`` in a copy of the patched netlist, and the proof must reject
it at ``edge0[3]``; it does:

.. code-block:: text

   rectify: register edge0[3]: the patched data input is not settings_reset ? R : (apb_presetn ? D : Q) for one reset value R
   eco-rectify-negative: the proof rejected the swapped data inputs, as it should

The edits (``flow/classifier_eco/patch_edits.tcl``) then keep every released
cell and net of the block and add 82 cells:

- ``settings_reset``, an ``sdfxtp_1`` clocked and scan-enabled as
  ``blend_shift[0]`` and stitched into the ``pclk`` chain just ahead of it,
  its data from the net of ``_448_``;
- ``eco_settings_load``, a ``nor2_1`` giving ``apb_presetn &
  ~settings_reset``;
- for each register, a ``mux2_1`` (``eco_hold_*``) that keeps ``Q`` unless
  the load condition holds, and an ``and2b_1`` or ``or2_1``
  (``eco_clear_*``) that clears to ``R`` while ``settings_reset`` is 1.

Only short nets change: the 40 released data nets (the longest 18.7 um
half-perimeter), the 40 register outputs (up to 116 um, to the shadows and
the read mux), the net of ``_448_`` (53 um) and the new nets. The proof covers the rewritten registers one at a time; the
whole layout's equivalence is sign-off's equiv check, which compares the
ECO's final netlist with the patched synthesis (files.synth), register by
register.

The first rounds of this patch showed where its router markers came from.
The new cells start on their registers and are legalized into free sites
(89 cells with the repair buffers, 1,262 um of displacement in all, 31.5 um
at most), and those sites lie under kept met1 wires of nets that have no pin
near them. With the window taken from pins alone, at the cells' first places
(before legalization), the first route stalled (eco-6: 36 markers after 12
iterations with a 5 um window, 67 with the cells' neighbours alone; both
stopped). ``patch_window_nets`` therefore now runs after each legalization
and also routes again every kept signal net whose li1 to met2 wiring comes
within 1 um of a new cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Window of kept nets routed again
     - Router markers by iteration
     - Result
   * - eco-6a
     - pins within 5 um of the new cells at their first places (480 nets,
       570 routed)
     - 1,963, 579, 424, 210, 63, 46 ... 36, 30 at iteration 14
     - stopped
   * - eco-6b
     - pins on cells touching the new cells at their first places (335 nets,
       425 routed)
     - 1,523, 417 ... 67, 57 at iteration 14; the report after iteration 1
       (a run stopped there) held 417 markers, 317 of them on met1 in the
       register block, between new nets and kept wires over the new cells
     - stopped
   * - eco-7
     - after legalization: pins within 5 um (612 nets) and kept signal
       wiring within 1 um (50 nets); 745 routed
     - 2,798, 683, 451, 200, 92, 30 ... 5 ... 2 at iteration 40; its antenna
       round (8 diodes) fell to 3
     - stopped in its second antenna round
   * - eco-7b
     - as eco-7 with a 2 um pin window (513 and 63 nets)
     - 2,529, 659 ... 13, 12 at iteration 14
     - stopped
   * - eco-8
     - as eco-7, with 10 iterations and up to 4 passes, each pass routing
       the nets that the last report named
     - 11 at iteration 10; passes 2 and 3 both ran 136, 26, 19, 11 and
       ended at the same 11 markers, all but one shorts or spacing between
       new nets and kept met1 wires of clock leaf nets
     - stopped
   * - eco-9
     - as eco-7, with the clock leaf nets' wiring over new cells counted too
       (69 nets)
     - round 1: 2,890, 564, 453, 55, 3, 1 ... 0 at iteration 13; antenna
       round 2 (8 diodes): 1 marker at iteration 40; round 3 (2 diodes): 2;
       the route of every net on its guides: 2
     - one met2 short between ``eco_hold_edge2_9`` and a kept slew buffer's
       net (``net5594``) through every round; routing those two nets alone on
       eco-9's layout (a trial session) left no marker
   * - eco-10
     - ``make eco-layout`` at dd9dedb: eco-9's round with a last pass of
       the nets that the last report names
     - as eco-9 to the end of round 3 (the same figures, iteration by
       iteration); the named pass: 31, 23, 11, 3 ... 2; the route of every
       net: 2
     - the same short; the fix stage (below) mended it on the filled layout
       (2 markers to 0 in 7 iterations)

eco-9 and eco-10 ran the same round at the same four threads and gave the
same markers at every iteration, so the round repeats exactly at a fixed
thread count. ``make eco-layout`` pins it (``ECO_THREADS``).

The fix stage
~~~~~~~~~~~~~

``flow/classifier_eco/patch_fix.tcl`` runs on the filled layout after the
round, as a stage of its own. It routes alone, among the kept wires, the
nets that the round's last report names, and every net with a pin on a
patch cell whose wire is longer than three times its pins' half-perimeter
plus 20 um, on guides round its pins grown by 5 um (li1 to met3).

A first sign-off run of eco-10's layout with the stage's first half only
(the named nets), made with the nets renamed by hand in a copy since that
layout gave three nets their cells' names (``eco_hold_*``,
``eco_settings_load``), which stopped the netlist reading, passed 30 checks:
equiv, frozen (no ``except`` entry was needed, since no start cell moved
or went; the clock tree, which gains the new register, is not in the keep
list),
drc, lvs, antenna, routing, slack (setup 0.069 ns, hold 0.036 ns), power
(134.01 mW), ir (0.285%), gatesim, mutants, goals (89 cells added, none
removed or resized, 697 nets routed again) and the rest. It failed
electrical: three register outputs (``edge1[6]``, ``edge1[7]``,
``edge2[2]``) had 440 to 600 um of wire for about 65 um of half-perimeter,
since the round's incremental global route had sent them round the crowded
block, and broke the slow-corner slew (1.92 ns at most, limit 0.75) and
capacitance (131.6 fF, limit 102.5) limits. It also failed record, since
the configuration had no row in ``runs/signoff.csv`` yet. The patch's nets
now take names of their own (``eco_load``, ``eco_held_*``), and the
stage's second half reroutes such detours: on eco-10's layout the three
outputs came back to 76 to 96 um (and two buffered fan-out nets from 1,062
and 757 um to 275 and 196 um), with no router marker.

eco-10b is that layout: eco-10 with both halves of the fix stage, run by
hand in the stage's committed form (ecf68dc), the flow's final report and
GDS, and the nets renamed by hand as above. Its whole ``signoff run
signoff/classifier_eco.toml --record`` ended **SIGNOFF PASS** with 31 checks
passing (electrical 19 of 19; setup 0.071084 ns, hold 0.036374 ns, power
134.013 mW, 2,419,180 um of wire), and wrote the configuration's row of
``runs/signoff.csv``, against which the release build's run is compared.


Release 1.1
-----------

Release 1.1's build is run release-1.1b (runs/make_signoff.rst, section
release-1.1b): ``make signoff`` on a clean checkout of 9f5f940 with an empty
build folder, which rebuilt release 1.0's layouts and built the ECO on them
with ``make eco-layout``. Run release-1.1 (same section file, section
release-1.1) had built the same ECO from a checkout brought forward during
its run, with the same figures, before its machine was replaced. In both the
round repeated eco-9's and eco-10's markers at every iteration, and the fix
stage left no marker. Before and after, the same in both builds:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 top (release-1.0b, release-1.1, release-1.1b)
     - ECO'd top (release-1.1, release-1.1b)
   * - setup, slow
     - 0.081902 ns
     - 0.070939 ns
   * - hold, fast
     - 0.036136 ns
     - 0.036374 ns
   * - power on the workload
     - 134.002 mW
     - 134.013 mW
   * - IR drop, VDD
     - 0.285% (5.13 mV)
     - 0.285% (5.13 mV)
   * - cell area
     - 276,750 um2
     - 277,621 um2
   * - wire length
     - 2,414,783 um
     - 2,419,240 um
   * - cells added, removed, resized
     - 
     - 89 (goal at most 130), 0 (at most 0), 0
   * - nets routed again
     - 
     - 697 (at most 1,000)

The 89 cells are the patch's 82 and seven buffers of the round's
``repair_design`` on the two fan-out nets ``eco_load`` and
``settings_reset``, which also sized ``settings_reset`` to ``sdfxtp_2`` and
``eco_settings_load`` to ``nor2_4``; the ten ``diode_2`` cells of the two
antenna rounds are in the layout (99 new instances in all) but not in
sign-off's figure. The ECO's whole sign-off ended ``SIGNOFF PASS
classifier_eco: 32 passed`` in release-1.1b's ``make signoff`` (31 in
release-1.1, where no lock stood beside the clone), and its gatesim ran the
bench on the ECO netlist from four start states, with ``test=presetn_start``
at 12.475 ns and at 20.9 ns passing. On the released RTL the same bench
fails the 20.9 ns run (``make eco-failing-case``, passed in the same build).

Own checks on the ECO'd top, the same in both builds: ``eco-scan-shift`` (12 chains,
the ``pclk`` chain 136 registers, 236 bits checked), ``eco-check-flat-timing``
(whole design setup 0.073 ns slow, hold 0.025 ns fast; lane to spine hold
0.121 ns, spine to lane 0.127 ns), ``eco-check-clock-report`` (insertion
4.561 to 5.184 ns slow, skew 0.623 ns slow), ``eco-check-tap-arrival`` (lane
pin spread 0.076 ns slow), ``eco-check-htree-layers``, ``eco-check-hold-area``
(0.16%, the top's share 0.78%), ``eco-check-views`` and
``eco-check-views-sdc-check`` (24 of 24 within 5 ps of sign-off at the slow,
typical and fast corners, largest difference 2.1 ps: top, ``func`` setup at
slow) pass; ``eco-four-state`` passes on the patched RTL. ``make
eco-check-floorplan`` passes in release-1.1b: starting utilization 46.9%
(release 1.0's placed top and the 871 um2 of the 99 instances that the ECO
added), 12 chains holding all 3,115 scan registers, and pins, layers and
macros as placed. In release-1.1 it had failed: the check then counted the
final layout's filler cells and lost the three ``clk`` chains at the delay
cells of hold repair (runs/make_signoff.rst, sections release-1.1 and
release-1.1b). Its negative test (``make eco-check-floorplan-negative``)
fails the check on a copy with one scan path cut at a delay cell, on
release-1.1b's layout with the test of ea3d754.

Pictures of the ECO'd top, drawn from release-1.1's build and again, byte for
byte, from release-1.1b's: ``doc/images/classifier_eco_routed.png``
(the whole top) and ``doc/images/classifier_eco_registers.png`` (the register
block below the north-west SRAM, 430 to 680 um by 1,240 to 1,400 um), drawn
by ``make eco-pictures``.

What was not run
----------------

- The ``pclk`` crossing bound of 62.7 ns and its 17.2 ns margin are release
  1.0's figures and were not measured again on the ECO'd top; its
  ``crossings`` check passes with the rewritten reason.
- Design review rows E2 and E7 have no bench case.
- The own checks' negative tests ran on the ECO'd top after release-1.1b's
  ``make signoff``, on its build (runs/make_signoff.rst, section
  release-1.1b), and not inside ``make signoff`` itself, except the
  floorplan check's, whose first version stopped there before the check.
  The scan shift check's negative test breaks a lane chain and ran on
  release 1.0's layouts only. ``make eco-rectify-negative`` and ``make
  eco-failing-case`` ran in both release builds, and ``make
  eco-assertion-negative`` runs in CI.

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
