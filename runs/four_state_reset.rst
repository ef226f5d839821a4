Four-state reset simulation
===========================

The requirement is a short four-state simulation in which no control output
is unknown after reset. ``make four-state`` runs ``scripts/four_state_reset.sh``,
which builds the whole RTL in the order of ``design.json`` with Icarus Verilog
13.0 (``iverilog -g2012``) and runs ``tests/four_state/classifier_reset_tb.sv``
from Icarus's default start, with every register unknown. The clock gate uses
the kit's functional model of ``sky130_fd_sc_hd__sdlclkp_1`` and the SRAMs use
the kit's models. Icarus rejects the SRAM models as shipped because they use
``mem`` before declaring it, so the script writes copies under
``build/four_state/`` with the declaration moved up. No kit file is committed.
The run is outside CI.

Stimulus and checks
-------------------

* ``clk`` runs at 12.475 ns and ``pclk`` at 40 ns. The first ``pclk`` edge is at
  7.013 ns, so the two clocks never share an edge.
* ``rst_n`` is sampled low on four ``clk`` edges and ``apb_presetn`` on three
  ``pclk`` edges. Every other input is 0 (``scan_en`` included) while they are
  low, and each reset is released on a falling edge of its own clock.
* Once both resets have acted, the bench makes one APB read of the density
  window at 0x1000. The run ends 50 ``clk`` cycles after ``rst_n`` is released.
* Each output is sampled on the falling edge of its own clock, from the third
  edge of that clock after its reset is released.

.. list-table::
   :header-rows: 1

   * - Output
     - Rule
     - Cycles checked
   * - ``decision0_valid`` .. ``decision3_valid``
     - never X or Z
     - 48 ``clk``
   * - ``decision0_record`` .. ``decision3_record``
     - zero while the valid is not 1
     - 48 ``clk``
   * - ``apb_pready``, ``apb_pslverr``
     - never X or Z
     - 12 ``pclk``
   * - ``apb_prdata``
     - zero while ``apb_pready`` is not 1
     - 12 ``pclk``

The read must also complete. The script prints one ``FIGURE`` line per output
and ends with ``FOUR-STATE PASS`` or ``FOUR-STATE FAIL``. A build that fails, a
simulation that crashes or runs past 60 s, or a log without a verdict gives
``FOUR-STATE FAIL`` and a non-zero exit.

Why the bench makes an APB read
-------------------------------

The first version of the bench kept every input at 0 to the end. It passed
the correct run, but it also passed with ``rst_n`` held high from time 0, so
it could not see a missing ``clk`` reset. There are two reasons:

* The decision output registers in ``decision`` and ``spine_station`` assign
  constants in both branches of an ``if``. In RTL simulation an unknown
  condition takes the ``else`` branch, so these valids are 0 from the second
  ``clk`` edge whether or not a reset came.
* With no traffic, the ``clk`` state that only ``rst_n`` clears (the drain
  counter behind ``STATUS.busy``, the density valid bits and the
  ``DECISIONS`` counters) never reaches a control output.

A window access is refused while busy, so its response reads the drain
counter. Without ``rst_n`` the counter stays unknown, and so do ``busy``, the
refusal and ``apb_pslverr`` in the last cycle of the read. The read was added to
both runs. In the correct run it ends with ``apb_pslverr`` 0 and
``apb_prdata`` 0, because the valid bit of bin 0 is clear after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``make four-state``
     - ``rst_n`` never asserted
   * - inputs at 0 to the end
     - PASS
     - PASS, so the check was blind
   * - with the window read
     - PASS
     - FAIL, ``apb_pslverr`` unknown in 1 of 12 ``pclk`` cycles

Results
-------

Both targets were run on the RTL of this checkout. ``make four-state``::

    rst_n sampled low on 4 clk edges, apb_presetn on 3 pclk edges
    FIGURE decision0_valid unknown in 0 of 48 clk cycles
    FIGURE decision0_record not zero while valid low in 0 of 48 clk cycles
    ...
    FIGURE apb_pready unknown in 0 of 12 pclk cycles
    FIGURE apb_pslverr unknown in 0 of 12 pclk cycles
    FIGURE apb_prdata not zero while pready low in 0 of 12 pclk cycles
    density window read: pslverr 0, prdata 00000000
    build 1.3 s, simulation 0.7 s
    FOUR-STATE PASS

``make four-state-negative`` runs the same bench with ``+rst_n_never_low`` and
passes only when the check exits non-zero on an unknown control output::

    rst_n held high from time 0
    FIGURE apb_pslverr unknown in 1 of 12 pclk cycles
    first failure: apb_pslverr unknown at 467.013 ns
    FOUR-STATE FAIL
    four-state-negative: the check failed on an unknown control output, as it should

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Build (s)
     - Simulation (s)
     - Wall time (s)
   * - ``four-state``
     - PASS, no unknown control output
     - 1.3
     - 0.7
     - 2.6
   * - ``four-state-negative``
     - PASS, check failed on ``apb_pslverr``
     - 1.4
     - 0.7
     - 2.8

No control output is unknown after reset in the RTL, so there is nothing to
fix in the design.

What this does not cover
------------------------

* Because of the ``if`` behaviour above, the decision valids cannot be unknown
  in RTL simulation after the second ``clk`` edge, whatever the resets do. Their
  check here guards only against a later change of coding style. A netlist
  simulation from an unknown start would test them properly and is not part
  of this script.
* The negative target covers a missing ``rst_n`` only. In a scratch run with
  ``apb_presetn`` never asserted the window read did not complete, and the
  check failed on that rather than on an unknown output.
* Icarus reports that the ``always_comb`` blocks of ``apb_registers`` with
  constant part selects are sensitive to the whole vectors. This changes no
  result in a zero-delay run.
