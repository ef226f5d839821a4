Release 1.2 lane
================

The lane of release 1.2 keeps release 1.1's RTL, outline, pins and power
grid, and is built in ``build/lane_r12`` from ``flow/lane_r12/config.mk``
(``make r12-global-route-lane`` reaches the global route). The diagnosis
(runs/release_1_2_diagnosis.rst) found every one of the lane's worst paths
on a port, with the repairs stopping at 0.1 ns of setup margin.

lane-r12-1: setup margin
------------------------

The only change from the release is the setup margin of the repairs: 0.35
ns after the tree (``SETUP_SLACK_MARGIN``) and in the pre-route repair
(``flow/lane_r12/pre_route_repair.tcl``, which reads the same setting).
Synthesis, floorplan, placement and the tree are the release's settings.

The pre-route repair's own lines::

   [INFO FLW-0979] Setup before repair: 0.023 ns.
   [INFO FLW-0980] Setup after repair: 0.190 ns.

against release-1.1b's 0.100 and 0.111 ns. We judged the global route's
database in functional mode at the slow corner with placement parasitics
(``scan_en`` held low):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1b
     - lane-r12-1
   * - Worst setup (ns)
     - 0.092
     - 0.180
   * - Worst endpoint
     - ``scan_out[1]``
     - ``u_lane_input/input_valid`` (now ``sdfxtp_2``)
   * - ``scan_out[0]``, ``scan_out[1]`` (ns)
     - 0.12, 0.09
     - 0.21, 0.23
   * - Worst ``density_request`` output (ns)
     - 0.16
     - 0.28

The repair doubled the margin but stopped 0.16 ns short of its own target:
what is left on ``input_valid`` and the ``scan_out`` ports is the clock
(early capture of the input registers, late launch of chain 1's last node
register), which sizing cannot take. That is the tree's part of the work,
still to be written. lane-r12-1 was not routed.

lane-r12-2 and lane-r12-3: a clock stage for the input registers
-----------------------------------------------------------------

To take the early capture off the input paths, a step after the tree put
one ``clkbuf_4`` in front of each group of registers that capture an input
port with less than 0.35 ns of setup and whose clock arrives more than
0.05 ns ahead of the mean. Neither run was kept, and the step is not in the
flow.

* lane-r12-2 staged two registers, ``u_lane_input/input_valid`` and
  ``broadcast_valid``. ``input_valid`` is also the last register of scan
  chain 0, so its later clock (3.257 ns) moved the loss to
  ``scan_out[0]``, and the global route's database read 0.008 ns in the
  same judgement. The pre-route repair started and ended at -0.005 ns.
* lane-r12-3 left out registers that also launch to an output port. Only
  ``broadcast_valid`` was staged, the repair ended at 0.190 ns as in
  lane-r12-1, and the judgement read 0.150 ns (``scan_out[0]``;
  ``input_valid`` 0.23 ns), below lane-r12-1's 0.180 ns.

The input paths and the chain's last register share ``input_valid``, so a
clock stage cannot help one without costing the other. The next lane run
has to move chain 0's end off ``input_valid`` (the chain order is the
flow's own, ``flow/lib/scan_stitch.tcl``) before its clock can move.

lane-r12-4 to lane-r12-6: chain ends and a balanced tree
--------------------------------------------------------

The arrivals after the tree (lane-r12-1, placement parasitics, slow corner)
showed where the spread comes from. The tree builder clocks the 195 word
clock gates as macros, on a tree of their own, and reaches them 1.98 to
2.43 ns after the pin. Below each gate three ``clkbuf_16`` stages add about
0.92 ns with a spread of only 0.03 ns. The 84 free leaf groups sit below the
mean, and the free tree starts with two or three ``clkbuf_16`` delay buffers
that the tree builder puts in to match the gates' tree.

.. list-table::
   :header-rows: 1

   * - Point of the tree (lane-r12-1)
     - Mean (ns)
     - Std. dev. (ns)
     - Range (ns)
   * - Gate clock input
     - 2.202
     - 0.070
     - 1.980 to 2.432
   * - Gate output
     - 2.548
     - 0.075
     - 2.318 to 2.776
   * - Leaf buffer output
     - 3.126
     - 0.086
     - 2.871 to 3.359

Three steps were added, all in new files of ``flow/lane_r12``:

* ``chain_ends.tcl`` (after global placement) ends each chain on the register
  nearest its ``scan_out`` pin that captures no input port and drives at most
  two loads, and starts each chain on the register nearest its ``scan_in``
  pin that is on no port path. Chain 0 used to end on ``input_valid``, 408 um
  from its pin; it now ends 31 um from it.
* ``clock_balance.tcl`` (after the tree, ahead of the released repair) sizes
  each gate and the free leaf buffers towards the mean register arrival, puts
  one clock buffer in front of a gate or an input group that is still more
  than 0.1 ns early, and makes the groups that launch to an output port or
  end a chain as early as their sizes allow. Clock pin slew is held under
  0.24 ns at the slow corner, for the 0.15 ns limit at typical.
* The port registers were found in both directions through the logic
  (``port_registers.tcl``): 130 capture an input port and 55 launch to an
  output port.

lane-r12-4 had the first balance step, which sized only leaf buffers because
it looked for the gate one level too high: the spread hardly moved, and the
repair ended at 0.128 ns on ``input_valid``, whose free leaf group arrived
0.27 ns before the mean. lane-r12-5 sized the gates, added the input groups'
stages and made output groups early, and read 0.206 ns at the global route,
the best so far. What was left was ``scan_out[1]`` (0.21 ns), ended by a
gated register whose gate was not upsized because the sizes tied, and the
scan input of ``input_word[0]`` (0.21 ns, a 0.557 ns library setup time on
``SCD`` and the early free tree). lane-r12-6 weighted output groups double and
moved the chain starts. Its placement came out differently, and the tree
builder put three delay buffers ahead of the free tree instead of two. The
free registers then arrived after the mean (``request_bin[4]`` at 3.188 ns)
and the ``density_request`` outputs read 0.104 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Register arrival, slow (ns)
     - 2% to 98% (ns)
     - Repair (ns)
     - Global route (ns)
     - Worst endpoint
   * - lane-r12-1
     - 2.879 to 3.381
     - not read
     - 0.023 to 0.190
     - 0.180
     - ``input_valid``
   * - lane-r12-4
     - 2.911 to 3.252
     - 2.941 to 3.189
     - 0.128 to 0.128
     - 0.128
     - ``input_valid``
   * - lane-r12-5
     - 2.911 to 3.261
     - 2.931 to 3.196
     - 0.086 to 0.211
     - 0.206
     - ``scan_out[1]``
   * - lane-r12-6
     - 2.972 to 3.352
     - 3.004 to 3.290
     - 0.040 to 0.195
     - 0.104
     - ``density_request_bin[4]``

Arrivals are the balance step's own figures (OpenSTA's late arrival
property, placement parasitics), which read about 0.15 ns below the arrival
in a full path report; they compare runs, not sign-off. The global route
column is the judgement of the earlier runs: functional mode, slow corner,
placement parasitics.

lane-r12-7 to lane-r12-9: the free tree and the mixed groups
-------------------------------------------------------------

Two more causes came out of lane-r12-6:

* The tree builder matches the free tree to the gates' tree with a chain of
  ``clkbuf_16`` delay buffers ahead of the register tree's root (2 or 3 of
  them, 0.23 ns each, as the placement falls). The balance now takes
  buffers out of that chain until the free registers' mean lies nearest
  0.1 ns ahead of the gated registers' mean. lane-r12-7 took out
  ``delaybuf_12_clk``, and the outputs came back to 0.30 ns and more.
* Some free leaf groups hold both input and output registers, and the step
  left them early for the outputs' sake. ``input_valid`` read 0.100 ns in
  lane-r12-7 for that reason. Since lane-r12-8 the input registers of such a
  group get a leaf buffer of their own (``clkbuf_2`` to ``clkbuf_8``) in
  front of their clock pins.

lane-r12-8 read 0.287 ns at the global route (``scan_out[1]``) with no
overflow, and its detailed route was started. The register arrivals after
the pre-route repair then showed that repair had taken some upsized gates
back to ``sdlclkp_1``, and ``g_tree[5].g_word[1]`` was again 0.1 ns late
(3.356 ns). The route was stopped. Holding the gates as dont_touch stopped
the slew repair at a gate's enable pin (RSZ-3006), so the pre-route repair
now notes the balance's sizes and puts them back after its repairs
(lane-r12-9).

lane-r12-9 put nothing back: the pre-route repair had not resized a gate.
The gate of ``g_tree[5].g_word[1]`` had never been upsized. Every master
swap drops the estimated parasitics of the nets at the cell, so those nets
then read as bare pins, and the balance judged later sizes on ever earlier
arrivals. For that gate's registers the arrival read 3.354 ns after a full
estimate, 3.082 ns by the time the gate loop reached it, and 3.249 ns right
after one swap to ``sdlclkp_4``, against 3.315 ns after a new estimate. From
lane-r12-10 on, each size is timed after a new estimate, and only groups
more than 0.04 ns off the target are sized, since an estimate takes about a
second and a half.

lane-r12-10: routed and signed off against release 1.2's goals
----------------------------------------------------------------

lane-r12-10 read 0.280 ns at the global route (``scan_out[1]``, no
overflow) and was routed, finished and put through the ECO round
(``make r12-abstract-lane``, which also writes its parasitics, views and
register arrival). The round repairs setup to a 0.3 ns margin and found
three endpoints under it on its own extraction (0.236 ns: ``scan_out[1]``,
``input_valid`` behind ``input146``, ``scan_out[0]``), which it could not
buffer (RSZ-0075). It renamed the ten nets that the balance had named after
their stages (``flow/lane_r12/eco_edits.tcl``), since the SPEF reader took
their internal nodes for pins of those cells (STA-1652).

``signoff run signoff/lane_r12.toml`` (run lane-r12-10, sources of the commit
that adds this section) ended::

   FAIL  clocks       8 of 10 items passed, 301 s
           fail slew/func/tt_025C_1v80: 174.12 ps (at most 150), g_tree[6].u_tree/goes_right[13]$_DFF_P_/CLK; 57 of 4726 pins over
   FAIL  goals        3 of 4 items passed, 0 s
           fail setup_slack_func_ss_100C_1v60_ns: 0.23737 (at least 0.25)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lane_r12 (not signed off): 27 passed; failed: clocks, goals, record

Every other check passed (slack, electrical, drc, lvs, antenna, frozen, ir,
bench, equiv, gatesim, mutants among them). The record check fails because
no run was recorded with ``--record``; a failing run is not recorded.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release-1.1b
     - lane-r12-10
     - Release 1.2 target
   * - Setup, functional, slow (ns)
     - 0.052
     - 0.237
     - at least 0.25
   * - Setup, shift, slow (ns)
     - 28.052
     - 28.313
     - at least 0.25
   * - Hold, fast (ns)
     - 0.040
     - 0.017
     - not negative
   * - Power on the workload (mW)
     - 12.25
     - 11.65
     - at most 12.5
   * - Clock power (mW)
     - 6.18
     - 5.57
     -
   * - Clock latency (ns)
     - 2.943
     - 2.930
     -
   * - Clock skew (ns)
     - 0.419
     - 0.548
     -
   * - Port skew (ns)
     - 0.162
     - 0.236
     - within 0.3 of the mean
   * - Clock pin slew, typical (ps)
     - 105
     - 174 (57 pins over 150)
     - at most 150
   * - Cell area (um2)
     - 327,888
     - 327,268
     -

The register arrival on the slow extraction (``build/lane_r12/clock_arrival.txt``)
is 2.241 to 2.817 ns with a mean of 2.490 ns, against release-1.1b's 2.294
to 2.733 ns and 2.499 ns. Between the 5% and 95% points the spread fell to
0.24 ns, but both ends moved out:

* Early: the free groups made early for the output ports (down to 2.83 ns
  in the flow's own measure), which is what lifted the outputs.
* Late: ``g_tree[5].g_word[1]`` (3.40 ns) and ``u_lane_parameters``'
  ``threshold_clock`` (3.36 ns), whose gates are late at their clock input;
  a ``sdlclkp_4`` does not take that back.
* Slew: the balance picked ``clkbuf_2`` to ``clkbuf_8`` for free leaf groups
  against a 0.24 ns limit on placement parasitics at the slow corner, which
  let 57 register clock pins pass 150 ps at typical after routing.

The next lane run has to keep free leaf buffers at ``clkbuf_8`` and more
with a slew limit read on routed-like parasitics, bound how early an output
group may go, and move the late gates to an earlier branch of the gates'
tree. lane-r12-10 is not a release: its clock pin slew fails a locked limit.

lane-r12-11: large free leaves, bounded output lead, late gates moved up
--------------------------------------------------------------------------

Changes to ``flow/lane_r12/clock_balance.tcl`` (commit "Lane clock balance:
free leaf buffers stay clkbuf_8 or clkbuf_16 ..."):

* Free leaf buffers take ``clkbuf_8`` or ``clkbuf_16`` only, under a slew
  bound of 0.16 ns at the slow corner on placement parasitics. On
  lane-r12-10's tree database its ``clkbuf_4`` leaves read 0.216 to
  0.238 ns there and became the 57 pins over 150 ps at typical after
  routing; its ``clkbuf_16`` leaves read at most 0.132 ns.
* A free group that is still early gets a clock buffer in front of its leaf
  buffer (42 of 45 early groups kept one).
* An output group gains by being early only down to 0.15 ns ahead of the
  target, and costs more beyond it.
* A gate still more than 0.1 ns late at its largest size takes the net one
  or two levels up the gates' tree. Four moved, among them
  ``g_tree[5].g_word[1]`` (cost 0.374 to 0.089 ns) and ``threshold_clock``.

The balance's own log on placement parasitics at the slow corner::

   Clock balance, after the tree: 4726 registers, 2.839 to 3.351 ns, mean 3.140 ns, 2% to 98% 2.972 to 3.289 ns.
   Clock balance, 108 gates sized: 4726 registers, 2.839 to 3.312 ns, mean 3.094 ns, 2% to 98% 2.926 to 3.200 ns.
   Clock balance, 4 late gates moved up the gates' tree: 4726 registers, 2.839 to 3.212 ns, mean 3.092 ns, 2% to 98% 2.926 to 3.185 ns.
   Clock balance, legalized: 4726 registers, 2.842 to 3.231 ns, mean 3.110 ns, 2% to 98% 2.987 to 3.198 ns.

Setup was 0.304 ns after the pre-route repair, and the global route had no
overflow. ``signoff run signoff/lane_r12.toml`` on its ECO round (run
lane-r12-11) ended::

   FAIL  clocks       9 of 10 items passed, 185 s
           fail port_skew/func/ss_100C_1v60/clk: 0.41192 ns (at most 0.3), u_decision/decision_record[31]$_SDFF_PN0_/CLK at 2.736, mean 3.148; 33 of 190 port registers over
   SIGNOFF FAIL lane_r12 (not signed off): 27 passed; failed: clocks, goals, record

The goal that failed is functional setup at the slow corner: 0.119 ns, from
``rst_n`` to ``u_lane_input/input_valid``. The ECO round could not buffer
``input146`` (RSZ-0075). Clock pin slew now passes: 108.9 ps at typical,
with no pin over 150 ps. The record check fails because a failing run is not
recorded.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-r12-10
     - lane-r12-11
   * - Setup, functional, slow (ns)
     - 0.237
     - 0.119
   * - Hold, fast (ns)
     - 0.017
     - 0.002
   * - Power on the workload (mW)
     - 11.65
     - 12.05
   * - Clock power (mW)
     - 5.57
     - 5.98
   * - Clock latency (ns)
     - 2.930
     - 3.148
   * - Clock skew (ns)
     - 0.548
     - 0.598
   * - Port skew, slow (ns)
     - 0.236
     - 0.412 (limit 0.3)
   * - Clock pin slew, typical (ps)
     - 174
     - 109
   * - Cell area (um2)
     - 327,268
     - 327,605

The routed arrivals at the slow corner (a probe of the ECO
round's database on ``build/lane_r12/spef/slow.spef``, by kind of leaf group)
show why. The placement estimate put gated and free registers together;
after routing, the gated registers come 0.20 to 0.26 ns later::

   TYPE clkbuf_16, free                      36 groups mean 3.077 min 2.872 max 3.220
   TYPE clkbuf_8, free                       49 groups mean 3.145 min 3.022 max 3.271
   TYPE clkbuf_16 below sdlclkp_4            68 groups mean 3.355 min 3.212 max 3.443
   TYPE clkbuf_16 below sdlclkp_1           292 groups mean 3.335 min 3.231 max 3.493
   TYPE clkbuf_16 below sdlclkp_2            30 groups mean 3.362 min 3.317 max 3.472

The free groups, the port registers among them, are therefore early against
the lane's mean. The output registers fail the port skew limit, and the input
registers capture ``rst_n`` too early, which costs setup. The register
arrival file gives 2.217 to 2.840 ns (mean 2.646 ns), a spread of 0.623 ns.
lane-r12-11 is not a release: its port skew fails a locked limit.

lane-r12-12 aims the free groups 0.22 ns after the gated ones, which is the
lag measured here (commit "Lane clock balance: free groups are aimed 0.22 ns
after the gated ones ...").

lane-r12-12: free groups aimed after the gated ones
----------------------------------------------------

Change: the free groups are aimed 0.22 ns after the gated ones (commit
"Lane clock balance: free groups are aimed 0.22 ns after the gated ones
..."), so the free tree keeps its delay buffers and 51 of 55 early free
groups got a buffer in front of their leaf. On placement parasitics the
balance ended at 2.972 to 3.405 ns (2% to 98%: 3.030 to 3.379 ns), the free
groups standing later on purpose. Setup after the pre-route repair read
0.179 ns (lane-r12-11: 0.304 ns), and the global route had no overflow.
The ECO round again could not buffer ``input146`` (RSZ-0075).

``signoff run signoff/lane_r12.toml`` (run lane-r12-12, at the commit that
adds this section) ended::

   FAIL  goals        3 of 4 items passed, 0 s
           fail setup_slack_func_ss_100C_1v60_ns: 0.16995 (at least 0.25)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lane_r12 (not signed off): 28 passed; failed: goals, record

With the setup goal on the pending list (below), ``signoff run
signoff/lane_r12.toml --record`` on the same build ended::

   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN lane_r12 (not signed off): 28 passed; open: goals; not applicable: macros, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. Every locked check passes, clocks among them (port skew 0.234 ns, clock pin
slew 110.3 ps at typical with no pin over 150 ps). The one goal that fails
is functional setup, on one path: ``rst_n`` through ``input146`` to
``u_lane_input/input_valid`` (0.170 ns). Every other functional endpoint has
at least 0.25 ns; the worst output is ``scan_out[1]`` at 0.255 ns.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release-1.1b
     - lane-r12-10
     - lane-r12-11
     - lane-r12-12
     - Release 1.2 target
   * - Setup, functional, slow (ns)
     - 0.052
     - 0.237
     - 0.119
     - 0.170
     - at least 0.25
   * - Setup, shift, slow (ns)
     - 28.052
     - 28.313
     - 28.119
     - 28.170
     - at least 0.25
   * - Hold, fast (ns)
     - 0.040
     - 0.017
     - 0.002
     - 0.070
     - not negative
   * - Power on the workload (mW)
     - 12.25
     - 11.65
     - 12.05
     - 12.19
     - at most 12.5
   * - Clock skew (ns)
     - 0.419
     - 0.548
     - 0.598
     - 0.407
     -
   * - Port skew, slow (ns)
     - 0.162
     - 0.236
     - 0.412
     - 0.234
     - at most 0.3
   * - Clock pin slew, typical (ps)
     - 105
     - 174
     - 109
     - 110
     - at most 150
   * - Register arrival, slow (ns)
     - 2.294 to 2.733
     - 2.241 to 2.817
     - 2.217 to 2.840
     - 2.440 to 2.866
     - spread within the 0.45 ns across both levels
   * - Cell area (um2)
     - 327,888
     - 327,268
     - 327,605
     - 330,324
     -

The register arrival spread (``build/lane_r12/clock_arrival.txt``) is
0.426 ns, under release-1.1b's 0.439 ns and the first lane run of release
1.2 to narrow it; on its own it leaves only 0.024 ns of the 0.45 ns across
both levels for the top. lane-r12-12 is the lane of release 1.2 so far: its
views and register arrival are the ones the next top run takes. The picture
``doc/images/lane_r12_routed.png`` is drawn from it.

Three different attempts at the lane's setup goal have now missed it
(lane-r12-10: 0.237 ns, output ports; lane-r12-11: 0.119 ns and
lane-r12-12: 0.170 ns, the ``rst_n`` input path). Its best figure and what
limits it stand in README, "Open items", and the goal is a row of
``signoff/pending``: the ``rst_n`` path into
``input_valid``, which the ECO round cannot buffer, and the output ports
``scan_out[0]`` and ``scan_out[1]``, which lane-r12-12 meets by 0.005 ns.
