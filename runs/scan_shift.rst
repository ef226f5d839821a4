Scan shift simulation
=====================

``make scan-shift`` flushes a pattern through every scan chain of the lane and
of the top, on netlists written from their databases. The database of each
level is a make variable (``SCAN_SHIFT_LANE_DB`` and ``SCAN_SHIFT_TOP_DB``).
No level is routed yet, so this record is for the placed databases
(``3_place.odb``). The same targets will run on the final databases once they
exist.

How the check works
-------------------

* ``scripts/scan_shift.tcl`` reads the database in OpenROAD and follows each
  chain from its ``scan_in`` port. It passes through buffers and inverters to
  the next SCD pin, continues from that register's Q and stops at a
  ``scan_out`` port, which must carry the same index. Where a chain enters a
  lane, the lane's own chain of that bit is counted from the table of the lane
  run. The trace fails on a fork, an open end, a loop, the wrong ``scan_out``,
  a chain on two clocks, or a scan register outside every chain.
* The script then writes the netlist without power pins and without taps,
  fill and decaps, which have no model.
* Cell models come from the kit's slow-corner Liberty through Yosys
  ``read_liberty``. It leaves out the scan clock gate (``sdlclkp``), which is
  modelled by hand as a latch that is open while ``CLK`` is low. The SRAMs are
  stubs that drive zeros, because they are on no chain.
* At the top, the lane netlist provides module ``lane``, so chains 0 to 7 are
  flushed through all four lane instances.
* The Verilator testbench holds ``scan_en`` at 1, both resets inactive and
  every functional input low, and starts from a random state (seed 1).
  ``clk`` runs alone at 50 ns for chains 0 to 10, then ``pclk`` alone for
  chain 11, so a register on the wrong clock holds still and breaks its chain.
* Each chain of length L gets a walking one and a walking zero (32 bits each),
  then a PRBS31 sequence seeded per chain, L + 100 bits in all, followed by L
  more bits to flush them out. The testbench finds the smallest delay at which
  ``scan_out`` repeats ``scan_in`` for the rest of the run (at least 100 bits
  compared). A chain passes when that delay equals its length in the
  database, and all L + 100 pattern bits are then checked.

Results on the placed databases
-------------------------------

Both levels pass. Every scan register of each level is on a chain (4,726 in
the lane and 3,114 of the top's own).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Registers per chain
     - Measured delay
     - Bits checked per chain
     - Result
   * - lane
     - 0, 1
     - ``clk``
     - 2,363
     - 2,363
     - 2,463
     - pass
   * - classifier
     - 0 to 7, through ``u_lane0`` to ``u_lane3``
     - ``clk``
     - 2,363
     - 2,363
     - 2,463
     - pass
   * - classifier
     - 8 to 10
     - ``clk``
     - 993
     - 993
     - 1,093
     - pass
   * - classifier
     - 11
     - ``pclk``
     - 135
     - 135
     - 235
     - pass

From the top's trace and run::

    chain  6  clk    2363 registers, through u_lane3 bit 0
    chain 11  pclk    135 registers
    scan registers of this level in chains: 3114, outside: 0
    chain 6  clk  length 2363  delay 2363  bits checked 2463  pass
    chain 11  pclk  length 135  delay 135  bits checked 235  pass
    SCAN-SHIFT PASS

The lane model holds 20,956 cells. The top model holds 15,153 cells of its
own, six SRAM stubs and four lane copies, 98,977 cells in all. The lane also
passed from seeds 2 and 3, and the top from seed 5.

Broken chains
-------------

``make scan-shift-negative`` writes two damaged copies of the lane netlist
under ``build/scan_shift/negative``. The chain table still comes from the
intact database. The target passes only when the damaged chain fails and the
other chain of the same lane passes.

.. list-table::
   :header-rows: 1

   * - Copy
     - Damage
     - Damaged chain
     - Other chain
   * - tie
     - SCD of register 1000 of chain 1 tied low
     - no delay matches, 1,249 of 2,463 bits differ, FAIL
     - pass
   * - swap
     - SCD nets of registers 600 and 1700 of chain 0 exchanged
     - delay 1,263 against a length of 2,363, FAIL
     - pass

The swap leaves a shorter chain that still carries the pattern, so only the
comparison with the database length catches it::

    broken copy: SCD nets of registers 600 and 1700 of chain 0 swapped
    chain 0  clk  length 2363  delay 1263  bits checked 3563  FAIL (delay is not the length)
    chain 1  clk  length 2363  delay 2363  bits checked 2463  pass
    SCAN-SHIFT FAIL

Run times
---------

Times are wall clock on 4 cores of a shared machine, from the last two runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Top with four lanes
   * - Trace and netlist (OpenROAD)
     - 4 s
     - 2 s
   * - Verilator build
     - 61 to 65 s
     - 164 to 178 s
   * - Shift run
     - 1.3 to 1.4 s
     - 5.2 to 9.2 s

``make scan-shift`` took 4 min 2 s and 4 min 16 s, and
``make scan-shift-negative`` 2 min 9 s and 2 min 5 s.

Most of the build is Verilator's own conversion. We compile the generated C++
at ``-O0``. In one comparison on the lane, the default ``-Os`` took 132 s to
build against 54 s, and the run took 0.3 s against 1.1 s.

Not covered
-----------

* The databases are placed only. There is no clock tree, no hold buffering
  and no routing yet. The check must be repeated on the final databases, for
  example ``make scan-shift SCAN_SHIFT_LANE_DB=.../6_final.odb
  SCAN_SHIFT_TOP_DB=.../6_final.odb``.
* The simulation has no delays and two states. Shift timing belongs to static
  timing in the ``shift`` mode, and unknown values are not seen.
* Only shift is simulated, with no capture cycle.
* Inside the top, the lane's chains are counted from the lane database,
  because the top's database holds the lane as an abstract. The lane database
  given must be the one whose abstract the top was placed with.
* The broken copies are of the lane only.
* Neither target is part of CI or of ``scripts/run_tests.sh``.

Routed lane
-----------

On the routed lane (lane-11) inside the placed top of the new floorplan
(top-7), ``make scan-shift SCAN_SHIFT_LANE_DB=build/lane/results/sky130hd/lane/base/6_final.odb``
flushed all 12 chains again::

    chain 0  clk  length 2363  delay 2363  bits checked 2463  pass
    chain 8  clk  length 993  delay 993  bits checked 1093  pass
    chain 11  pclk  length 135  delay 135  bits checked 235  pass
    SCAN-SHIFT PASS at both levels

The routed top was not reached, so its chains have run on the placed top
only.
