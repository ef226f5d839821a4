Stand-alone view constraints
============================

The hand-off views used to carry copies of the committed SDCs, which source
the sign-off command's helper to count every port budget from the mean clock
arrival at the registers. ``make views`` now writes one SDC per level, mode and
corner (``lane_func_slow.sdc`` and so on, twelve in all) with every port delay
a fixed figure, and ``make views-sdc-check`` reads them in a plain ``sta``
without the sign-off command and compares their worst slacks with sign-off's.

How the SDCs are written
------------------------

``scripts/view_sdc.tcl`` reads the final database with that corner's Liberty
and SPEF, sets ``::clock_tree_built``, sources the committed SDC, propagates
the clocks, sets on-chip variation and reads the SPEF again, as sign-off does.
``write_sdc`` then gives the clocks, uncertainties, case analysis, derates,
slew limit, drivers, loads and exceptions with resolved figures. Its port
delays still name a reference pin, so the script replaces each of them with
the budget shifted by the clock arrival at that pin and states the pin and its
early and late arrival in the file's comments. The SRAM derates are written
against ``*/cell`` rather than the library name, and the file sets
``set_operating_conditions -analysis_type on_chip_variation``.

``scripts/view_sdc_check.tcl`` refuses a view SDC that names the helper, a
reference pin or any Tcl beyond SDC commands, or that reads with a warning. It
reads the SDC with the view netlist,
the view SPEF and the kit's Liberty (the lane's view Liberty and the kit's
typical SRAM views at the top), enables recovery, removal and clock gating
checks, requires parasitics on every driver with loads, and compares the worst
setup and hold slack with ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` in sign-off's ``report.json``. It fails when a
figure differs by more than 5 ps or cannot be read.

The run
-------

Both targets ran on copies of the signed-off layouts and their files: the
top's ECO layout of top-29, the lane's ECO layout of lane-18, the SPEFs and
netlists of ``make spef`` on those layouts, the lane abstract, and sign-off's
reports of lane-18 and top-29 (``build/signoff``). The views' variables were
set on the command line. ``make -j2 views`` wrote all 30 files in 2 min 4 s,
and after the last change to the writer it wrote the twelve SDCs again in
1 min 23 s::

    VIEW SDC DONE .../lane/lane_func_slow.sdc: 400 port delays fixed against 1 reference pins
    VIEW SDC DONE .../classifier/classifier_func_slow.sdc: 1008 port delays fixed against 2 reference pins
    views: 30 files in .../out

``make views-sdc-check`` took 44 s and printed::

    view SDCs against sign-off in .../signoff, tolerance 5 ps
    VIEW-SDC lane       func  slow    setup view   0.053469  sign-off   0.052398 ns  difference     1.1 ps  PASS
    VIEW-SDC lane       func  slow    hold  view   0.328175  sign-off   0.327942 ns  difference     0.2 ps  PASS
    VIEW-SDC lane       func  fast    setup view   0.796762  sign-off   0.797027 ns  difference    -0.3 ps  PASS
    VIEW-SDC lane       func  fast    hold  view   0.041297  sign-off   0.040268 ns  difference     1.0 ps  PASS
    VIEW-SDC lane       shift slow    setup view  28.053466  sign-off  28.052394 ns  difference     1.1 ps  PASS
    VIEW-SDC lane       shift slow    hold  view   0.328175  sign-off   0.327942 ns  difference     0.2 ps  PASS
    VIEW-SDC lane       shift fast    setup view  29.144075  sign-off  29.143674 ns  difference     0.4 ps  PASS
    VIEW-SDC lane       shift fast    hold  view   0.041297  sign-off   0.040268 ns  difference     1.0 ps  PASS
    VIEW-SDC classifier func  slow    setup view   0.233776  sign-off   0.233959 ns  difference    -0.2 ps  PASS
    VIEW-SDC classifier func  slow    hold  view   0.270796  sign-off   0.270920 ns  difference    -0.1 ps  PASS
    VIEW-SDC classifier func  fast    setup view   4.729543  sign-off   4.729429 ns  difference     0.1 ps  PASS
    VIEW-SDC classifier func  fast    hold  view   0.046205  sign-off   0.044636 ns  difference     1.6 ps  PASS
    VIEW-SDC classifier shift slow    setup view   4.299677  sign-off   4.299789 ns  difference    -0.1 ps  PASS
    VIEW-SDC classifier shift slow    hold  view   0.270796  sign-off   0.270920 ns  difference    -0.1 ps  PASS
    VIEW-SDC classifier shift fast    setup view   7.899670  sign-off   7.899661 ns  difference     0.0 ps  PASS
    VIEW-SDC classifier shift fast    hold  view   0.046205  sign-off   0.044636 ns  difference     1.6 ps  PASS
    VIEWS-SDC-CHECK PASS

Lane figures are against lane-18's sign-off, top figures against top-29's.
Every figure agrees within 1.6 ps. The same check at the typical corner
(``VIEWS_CHECK_CORNERS=typical``) also passed, within 1.4 ps (top, func
setup 4.075730 against 4.074343 ns).

The differences come from the parasitics. Sign-off extracts its own SPEF,
while the views carry those of ``make spef``, and the two files differ (the
top's slow one is 32,598,946 bytes at sign-off and 32,631,086 in the views).
With them the register nearest the mean arrival also differs, for example
``g_tree[0].g_word[15]...leaf[4]`` in the lane's slow view against
sign-off's ``g_tree[4].g_word[12]...leaf[1]``. Written and checked on
sign-off's own SPEF instead, the lane at func slow and the top at func fast
gave sign-off's figures to the last digit (0.0 ps) and sign-off's reference
pin.

The negative target raised the ``-max`` input delay of ``rst_n`` in the
lane's func slow view by 0.5 ns and failed, as it should::

    changed: set_input_delay 14.063134 -clock [get_clocks {clk}] -max -add_delay [get_ports {rst_n}]
    VIEW-SDC lane       func  slow    setup view  -0.446531  sign-off   0.052398 ns  difference  -498.9 ps  FAIL
    VIEW-SDC lane       func  slow    hold  view   0.328175  sign-off   0.327942 ns  difference     0.2 ps  PASS
    VIEW SDC CHECK FAIL: lane func slow: 1 figures differ from sign-off by more than 5 ps
    views-sdc-check-negative: the check failed on the changed port delay, as it should

The check also stopped, with exit status 1, on the committed ``lane.sdc``
(``holds /opt/signoff``), on a missing ``report.json`` (``cannot be read``)
and on a view SDC with one more line that names a port the lane does not have
(``does not read cleanly: Warning 366 ... port 'no_such_port' not found``).
``make`` of one view SDC on an empty SPEF failed and left no file behind.

The Liberty views leave out the SDC's derates, which is known for the top's.
The lane's abstract at slow was written again from lane-18 with
``flow/lib/abstract.tcl``, once with ``constraints/lane.sdc`` and once with
its four ``set_timing_derate`` lines taken out. Both files were the same byte
for byte, and the same as the lane's view, so the lane's Liberty leaves them
out too.

Two faults found on the way
---------------------------

The view netlist and the view SPEF did not match. The views copied the flow's
``6_final.v``, which leaves out the antenna diodes that the SPEF names, and a
timer that reads the two together drops every net that holds a diode::

    VIEW SDC CHECK FAIL: lane func slow: 2083 drivers with loads have no parasitics in .../views/lane/lane_slow.spef

The views now carry the netlist that ``scripts/extract_spef.tcl`` writes from
the same database beside the SPEF. It keeps the diodes and drops only cells
without a signal pin.

The first writer took the output delays against the opposite side of the
reference pin's arrival (early for ``-max``), as for a capture clock. OpenSTA
takes the reference pin's arrival on the side of the check for both
directions, and the lane's ``scan_out[1]`` path came out 290.5 ps short::

    VIEW-SDC lane       func  slow    setup view  -0.238093  sign-off   0.052398 ns  difference  -290.5 ps  FAIL

With the same side for both directions, every port path of the lane at func
slow (114 output and 266 input endpoints, by start and end point) lay within
1.7 ps of sign-off's own figure for the same path.

.. list-table::
   :header-rows: 1

   * - Lane, func, slow
     - Setup (ns)
     - Hold (ns)
   * - sign-off of lane-18
     - 0.052398
     - 0.327942
   * - flow's ``6_final.v`` with the view SPEF
     - not timed, 2,083 drivers without parasitics
     - not timed
   * - output delays against the early arrival
     - -0.238093
     - 0.328175
   * - view SDC as written now
     - 0.053469
     - 0.328175

What was not run or checked
---------------------------

* ``make views`` and the check ran on copies with the variables set on the
  command line, not in ``build/views``. ``make views-negative`` was not run
  again. ``scripts/signoff_all.sh`` still runs ``make views`` alone, not the
  new check.
* The view SDCs hold for the layout and corner that wrote them. A new layout
  needs ``make views`` again, and so does a new sign-off run for the check.
* The typical corner is written and was checked once by hand, but the target
  checks slow and fast only, which are the corners that sign-off's slack
  limits bind.
* The top's view Liberty was written again by the same run and not compared
  with the one in ``build/views``.
* The top's SDC that this run read differs from the one that top-29's
  sign-off read only by a ``group_path`` in its ``SCAN_EN_FREE`` branch,
  which neither session takes.

release-1.0
-----------

In release-1.0, ``make signoff`` on a clean checkout of 0939db2 ran ``make
views`` and then ``make views-sdc-check`` in its own build folder, on the ECO
layouts that it had just built (top-31 and lane-18) and against its own
sign-off reports. ``make views`` wrote all 30 files in 382 s, and the check
took 73 s. From its log::

    view SDCs against sign-off in build/signoff, tolerance 5 ps
    VIEW-SDC classifier func  slow    setup view   0.085215  sign-off   0.081902 ns  difference     3.3 ps  PASS
    VIEWS-SDC-CHECK PASS

Every figure of the check is below.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off (ns)
     - View (ns)
     - Difference (ps)
   * - lane
     - ``func``
     - slow
     - setup
     - 0.052398
     - 0.053469
     - 1.1
   * - lane
     - ``func``
     - slow
     - hold
     - 0.327942
     - 0.328175
     - 0.2
   * - lane
     - ``func``
     - fast
     - setup
     - 0.797027
     - 0.796762
     - -0.3
   * - lane
     - ``func``
     - fast
     - hold
     - 0.040268
     - 0.041297
     - 1.0
   * - lane
     - ``shift``
     - slow
     - setup
     - 28.052394
     - 28.053466
     - 1.1
   * - lane
     - ``shift``
     - slow
     - hold
     - 0.327942
     - 0.328175
     - 0.2
   * - lane
     - ``shift``
     - fast
     - setup
     - 29.143674
     - 29.144075
     - 0.4
   * - lane
     - ``shift``
     - fast
     - hold
     - 0.040268
     - 0.041297
     - 1.0
   * - top
     - ``func``
     - slow
     - setup
     - 0.081902
     - 0.085215
     - 3.3
   * - top
     - ``func``
     - slow
     - hold
     - 0.260039
     - 0.260782
     - 0.7
   * - top
     - ``func``
     - fast
     - setup
     - 4.701508
     - 4.701495
     - -0.0
   * - top
     - ``func``
     - fast
     - hold
     - 0.036136
     - 0.036506
     - 0.4
   * - top
     - ``shift``
     - slow
     - setup
     - 4.203740
     - 4.204191
     - 0.5
   * - top
     - ``shift``
     - slow
     - hold
     - 0.260039
     - 0.260782
     - 0.7
   * - top
     - ``shift``
     - fast
     - setup
     - 7.870689
     - 7.870899
     - 0.2
   * - top
     - ``shift``
     - fast
     - hold
     - 0.036136
     - 0.036506
     - 0.4

The lane's figures are lane-18's to the last digit, and its func slow view SDC
again takes ``g_tree[0].g_word[15]...leaf[4]`` as its reference register,
against sign-off's ``g_tree[4].g_word[12]...leaf[1]``. At the top the view
SDCs and sign-off take the same registers (``u_density2/result2_rho[15]`` for
``clk`` and ``u_registers/bridge_address[5]`` for ``pclk`` at slow), which
leaves the two extractions as the cause of the difference, as on top-29. The
top's slow SPEF is 32,392,907 bytes at sign-off and 32,423,314 in the views.
The largest difference, 3.3 ps on the top's func setup at slow, is larger than
top-29's 1.6 ps and stays within the 5 ps tolerance.

``make signoff`` does not run ``make views-sdc-check-negative`` and ``make
views-negative``. Both were run on the same build after the lane's release
run and failed as they should::

    VIEW SDC CHECK FAIL: lane func slow: 1 figures differ from sign-off by more than 5 ps
    views-sdc-check-negative: the check failed on the changed port delay, as it should
    FAIL 1 drivers with loads have no parasitics in build/views/negative/typical.spef
    views-negative: the view failed on the missing net, as it should

Not run in release-1.0: the check at the typical corner, since the target
checks slow and fast only (the typical view SDCs were written).

release-1.0b: the typical corner
--------------------------------

The check now compares the view SDCs at the typical corner too, against the
typical figures of sign-off's report (``setup_slack_MODE_tt_025C_1v80_ns`` and
``hold_slack_MODE_tt_025C_1v80_ns``). On the release-1.0b build (``make
signoff`` of 2466b04) all 24 comparisons pass, and the typical ones differ by
at most 0.9 ps:

.. code-block:: text

   VIEW-SDC lane       func  typical setup view   0.602765  sign-off   0.602971 ns  difference    -0.2 ps  PASS
   VIEW-SDC lane       func  typical hold  view   0.118099  sign-off   0.117215 ns  difference     0.9 ps  PASS
   VIEW-SDC lane       shift typical setup view  28.853145  sign-off  28.852803 ns  difference     0.3 ps  PASS
   VIEW-SDC lane       shift typical hold  view   0.118099  sign-off   0.117215 ns  difference     0.9 ps  PASS
   VIEW-SDC classifier func  typical setup view   4.104758  sign-off   4.103972 ns  difference     0.8 ps  PASS
   VIEW-SDC classifier func  typical hold  view   0.097828  sign-off   0.097413 ns  difference     0.4 ps  PASS
   VIEW-SDC classifier shift typical setup view   6.818025  sign-off   6.817723 ns  difference     0.3 ps  PASS
   VIEW-SDC classifier shift typical hold  view   0.097828  sign-off   0.097413 ns  difference     0.4 ps  PASS
   VIEWS-SDC-CHECK PASS

At slow and fast the largest difference is 3.3 ps, as in release-1.0. The
negative test was not run again on this build.
