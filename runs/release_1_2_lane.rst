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
