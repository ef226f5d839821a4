Window reads through rst_n and the SRAM clock pins: the second functional ECO
=============================================================================

Release 1.1.1 mends two faults of release 1.1 on its routed top. The lane is
release 1.0's and does not change.

- A density window read that ``rst_n`` meets could return the word of an
  earlier read with no error. The bridge decides in step 1 of the access,
  from the second reset stage, that it will answer without an error, and in
  step 4 it takes ``window_rdata`` as the read data. The density unit cleared
  ``window_read_taken`` with ``rst_n``. A clearing edge right after the bridge
  raised ``window_valid`` therefore left ``window_rdata`` unloaded, holding
  the previous read's word, and the bridge returned it.
- The clock report counted only flops in the skew across both levels and
  listed the SRAM clock pins apart. Over every ``clk`` sink, release 1.1's top
  reads 0.746 ns of skew at the slow corner against the 0.7 ns limit.

The patch
---------

``eco/window_read.patch`` is applied after release 1.1's patch. ``make
eco2-source`` builds the copy in ``build/eco2/src`` and its design file.

- ``rtl/density_unit.sv``: ``window_read_taken`` moves out of the reset block
  into its own register process, so a read that the bridge has accepted
  always loads ``window_rdata``. The read then returns the bin's word from
  before the clearing (``lookup_valid`` is sampled at the same edge as the
  SRAM read), or zero where the clearing came first.
- The bench gains ``test=reset_window_read``. It holds ``rst_n`` low for two
  ``clk`` edges at 31 offsets from six edges before to 24 edges after the
  ``pclk`` edge that samples the read's setup phase, in five bins of the
  ``clk`` phase. Each read has the earlier read's word in the read path and a
  new word in the bin, over all four lanes and 155 bins. Every response must
  be PSLVERR, the bin's word or zero, and exactly one of them where the reset
  ends a cycle before the access or begins after it. It checks at the top's
  ports only, so it also runs on the gate netlist.

We read the other paths that complete an accepted ``clk``-side access. The
model window's capture registers (``read_issued``, ``cut_data``) have no
reset. A ``DECISIONS`` read takes a counter that ``rst_n`` clears, which gives
the value from before or after the clearing, as the interface note allows.
Density writes leave the new word or a cleared bin. No other register of
that kind is cleared by ``rst_n``, so the patch changes only
``window_read_taken``. The new run covers density window reads alone.

The failing case
----------------

``make eco2-failing-case`` runs the new bench on release 1.1's RTL and passes
only when ``test=reset_window_read`` alone fails. Each phase bin prints one
letter per offset (w word, z zero, e PSLVERR, x wrong, capitals where one
answer alone is right):

.. code-block:: text

   ERROR at 13047.311 ns, edge 1046: window read of lane 1 bin 146, rst_n low from clk edge 3 after P (1.724 ns after clk): got a1920300 (PSLVERR 0), expected 51920300, zero or PSLVERR, earlier read a1920300
   P 0.0 to 2.5 ns after clk, offsets -6 to 24: ZZzzzzzeexwwwwwwwwwwwwwwwwWWWWW
   ...
   155 window reads against rst_n: 105 word, 35 zero, 10 PSLVERR, 5 wrong, 43 with one right answer
   eco2-failing-case: release 1.1's RTL fails the 1 runs of run/test=reset_window_read alone, as it should

On the patched RTL the same run gives 110 words, 35 zeros, 10 PSLVERR and no
wrong answer. Every wrong answer on release 1.1 is at offset 3 (``rst_n``
sampled low on the third and fourth ``clk`` edges after the setup phase's
``pclk`` edge), in each phase bin. In a simulation without delays each
synchronizer takes exactly two edges, so the ``pclk`` phase does not move the
failing offset. With real delays a synchronizer can take one edge more or
less, which moves that offset by one, still inside the 31 offsets.

SRAM clock pins
---------------

``scripts/clock_report.tcl`` now takes the skew across both levels over every
``clk`` sink, the SRAM clock pins included, and names the two sinks that set
it. Insertion stays a figure of the flops, which the limit names. The
negative test gains a second case: 200 kOhm in front of
``u_model/u_model_a/u_macro/clk0`` must fail the skew with that pin latest.

Each SRAM clock pin hangs on a chain of clkbuf_2 stages that the tree step
delays to the lanes' mean register arrival on the placement estimate. After
routing, two pins came later than every flop (4.561 to 5.184 ns at the slow
corner). Each loses the stage that drives it, and takes that stage's input
net:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin, slow
     - Release 1.1
     - Release 1.1.1
   * - ``u_density0/u_sram/u_macro/clk1``
     - 5.307
     - 5.068
   * - ``u_density3/u_sram/u_macro/clk0``
     - 5.217
     - 5.031
   * - the other ten pins
     - 4.794 to 5.104
     - 4.794 to 5.104

The pins' figures come from a session that reads the clock report's flat
view of each layout.

The layout
----------

``make eco2-layout`` runs release 1.1's ECO round
(``flow/classifier_eco/patch_eco.tcl``) on release 1.1's final top with the
edits of ``flow/classifier_eco2/edits.tcl``:

- each density unit's ``window_read_taken`` is fed by one and3b (``A_N`` the
  write flag, ``B`` the second reset stage, ``C`` that lane's
  ``window_valid``). Its ``B`` input moves to the ``window_valid`` net, which
  drops the reset term with no new cell. The script checks each input's
  source through buffers before it edits;
- the two SRAM clock stages are removed (their ``dont_touch`` is lifted
  first), so no cell is added and no kept cell moves.

.. code-block:: text

   [INFO FLW-1209] ECO 2: 4 gates reconnected, 2 SRAM clock stages removed.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0952] ECO round 1: 10 nets to route again.
   [INFO FLW-0971] ECO round 1 pass 1: 0 violations on 0 signal nets.
   [INFO FLW-1121] ECO fix: .../patch2/eco_route_drc_1_1.rpt holds no marker; the layout is left as it is.

Runs
----

eco2-1
  The stage on release 1.0's final top of this build, as a dry run, stopped
  at ODB-0362: the SRAM clock stages are ``dont_touch``. The edits now lift
  it. Run again, the round ended clean.

eco2-2
  ``make eco2-layout`` on release 1.1's top: the round ended with no marker,
  and the fix stage stopped (FLW-1120) because the round writes its final
  router report only when markers are left. The rule now hands the fix
  stage the last report that the round wrote.

eco2-3
  ``make eco2-layout`` again, complete. Its sign-off and checks follow.

Sign-off and checks of eco2-3
-----------------------------

The build was started empty from a clean checkout of 5d76b1d. ``make
eco-classifier`` and ``make eco-layout`` rebuilt release 1.0's lane and top
and release 1.1's ECO (lane sign-off: setup 0.052 ns, hold 0.040 ns, SIGNOFF
PASS, as released; release 1.1's top read 0.070939 ns of setup in eco2-3b,
against the recorded 0.071084 ns). The sources of release 1.1.1 are
those of 5f2792a.

``signoff run signoff/classifier_eco2.toml`` first ended SIGNOFF FAIL on the
record check alone, since ``runs/signoff.csv`` had no row for the new
configuration. Run again with ``--record``, it ended SIGNOFF PASS (31
checks), and with ``--release`` SIGNOFF PASS (32 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1 (eco2-3)
   * - setup, slow; hold, fast (sign-off)
     - 0.071 ns; 0.036 ns
     - 0.071 ns (0.070855); 0.036 ns (0.036369)
   * - power; IR drop, VDD
     - 134.01 mW; 0.285%
     - 134.01 mW; 0.285% (5.13 mV)
   * - cells added, removed; nets routed again
     - 89, 0; 697 (against release 1.0)
     - 0, 2; 12 (against release 1.1)
   * - skew over every ``clk`` sink, slow, typical, fast
     - 0.746, 0.378, 0.230 ns (check fails at slow)
     - 0.623, 0.326, 0.198 ns
   * - insertion, registers of both levels, slow
     - 4.561 to 5.184 ns
     - 4.561 to 5.184 ns
   * - lane clock pin spread, slow, typical, fast
     - 0.076, 0.041, 0.028 ns
     - 0.076, 0.041, 0.028 ns
   * - flat timing: boundary hold, fast; whole design setup, slow, and hold, fast
     - 0.121 and 0.127 ns; 0.073 ns; 0.025 ns (release-1.1b)
     - 0.121 and 0.127 ns; 0.073 ns; 0.025 ns
   * - hold buffer area, the top's share
     - 0.16%, 0.78% (release-1.1b)
     - 0.16%, 0.78%
   * - gatesim, ``test=reset_window_read``
     - fails (RTL, ``make eco2-failing-case``)
     - passes on the synthesized and the final netlist, four start states

Every own check passed on eco2-3: ``make eco2-scan-shift`` (12 of 12
chains), ``eco2-check-floorplan`` (starting utilization 46.9%, channels
24.84 um), ``eco2-check-flat-timing``, ``eco2-check-clock-report``,
``eco2-check-tap-arrival``, ``eco2-check-htree-layers``,
``eco2-check-hold-area``, ``eco2-four-state``, ``eco2-check-views`` and
``eco2-check-views-sdc-check`` (24 of 24 within 5 ps, largest difference
2.1 ps, top ``func`` setup at slow). Each negative test failed as it should: floorplan (a
scan path cut after a delay cell), flat timing (hold into ``u_lane1``),
clock report (the spread with ``u_lane1`` late, then the skew with
``u_model/u_model_a/u_macro/clk0`` late, 1.378 ns at typical), tap arrival,
H-tree layers, hold area, four-state and the view SDC check (a changed port delay).

``make signoff`` at 60dce9a then ran on the same build with every layout
current (run eco2-3b, runs/make_signoff.rst): every sign-off of the three
releases passed, and of the 55 steps only the clock reports of releases 1.0
and 1.1 failed, on the SRAM clock pins. After it, ``make
eco2-scan-shift-negative`` (two broken chains of the lane model that
``eco2-scan-shift`` builds) failed on both, as it should. ``make
signoff`` then ran from a clean checkout of 935c666 with an empty build
folder (run release-1.1.1, runs/make_signoff.rst), flows and ECO stages
inside it, in 3 h 13 min: 53 of 55 steps passed, the same two clock reports
failed, release 1.1.1's ``--release`` sign-off ended SIGNOFF PASS, and every
figure came out as in eco2-3.
