Design review
=============

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Rows 1 to 9 are the faults that review
found, and N1 to N4 are its smaller notes that led to a change. S1 to S4 are
cases from a second review of the plan. Every row held for the plan as it then
stood, and the plan and the interface note now carry the fix. E1 is the hazard
that release 1.1 mends by a functional ECO, and E2 to E8 are the faults that a
review of that change found in the specification, given only the interface
note, the plan and the proposed change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Cluster A in bin 0x2A and cluster D in the same bin three cycles later.
       D's read and A's write-back of the same word are taken at one edge, so
       D reads undefined data. Neither write register still holds A's result,
       and the bin loses its history.
     - high
     - Forward the three latest results (distances 1 to 3) with match flags
       computed one stage early. A matching request skips its port 1 read.
       The valid bit is set from the write register, and read data is
       registered only after a read.
     - ``test=same_bin``, ``make model``
   * - 2
     - Energy 200, rho 3.0 and area factor 1.0. The planned scaling subtracts
       768 instead of 3 and gives a corrected energy of 0 instead of 197.
     - high
     - Area factor in unsigned 2.6, a 28-bit product with 14 fractional bits,
       and corrected = max(0, energy - (product >> 14)).
     - ``test=extremes``
   * - 3
     - Full traffic, then the run bit is cleared and a model window write or a
       broadcast follows at once. Clusters already accepted still use port 0
       of the density and model SRAMs for several cycles, so a cut, a
       write-back or the APB access is lost.
     - high
     - A ``clk``-side busy status (run bit, any cluster in the pipeline, a
       broadcast running). Window accesses and ``BROADCAST`` get PSLVERR while
       it is set.
     - ``test=stop_drain``
   * - 4
     - ``rst_n`` in the middle of a broadcast leaves a mixed model marked as
       loaded. ``rst_n`` just after the ``clk`` half of the bridge has written
       a model word loses the acknowledge, so the access fails although the
       word has changed.
     - medium
     - The ``clk`` half of the bridge and ``model_loaded`` are reset only by
       the synchronized ``apb_presetn``. The ``clk`` half answers PSLVERR
       while ``rst_n`` is low. ``model_loaded`` is cleared at the start of a
       broadcast, and the run bit is refused until it is set.
     - ``test=clk_reset``
   * - 5
     - At T = 8 the 5,200 node and leaf bits take 137,000 um2 of scan flops,
       68% of the planned 200,000 um2 lane. The 900 x 450 um outline would
       start above 60%.
     - medium
     - Lane estimate raised to 275,000 um2 (1,050 x 525 um) and the top core
       to 2,370 um. The outlines follow the trial synthesis.
     - trial synthesis record in runs/, scripts/check_floorplan
   * - 6
     - The full rate is 320.64 decisions per microsecond against a goal of
       320. Dividing 4,000 decisions by the 1,012 cycles from first input to
       last output gives 316.9 and fails a correct design.
     - medium
     - Count in a window of at least 1,000 cycles after the first decision,
       with every lane's input valid high throughout.
     - ``test=workload`` (``FIGURE decisions_per_us``), classifier sign-off
       run (goals)
   * - 7
     - Different EM fraction thresholds for lanes 0 and 1 on the shared
       broadcast bus. The four copies of the lane decode the same addresses,
       and all keep the last value.
     - medium
     - One set of lane parameters, shared by the four lanes.
     - ``test=broadcast``
   * - 8
     - The sign-off command counts each lane at its outline and reports about
       63% for a top that is 46% by the plan's flat measure.
     - medium
     - Utilization is defined as the cells of both levels plus the SRAMs over
       the top core, measured by the project's script. The README gives both
       figures.
     - scripts/check_floorplan
   * - 9
     - The SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to a
       0.04 ns transition. A buf_8 at the slow corner gives about 44 ps into
       the pin alone, so about 100 pins fail the electrical check.
     - high
     - The SDC sets a transition the flow can meet on those nets, and the
       pins are listed under ``[[timing.macro_pin]]`` with the reason.
     - classifier sign-off run (electrical, sdc)
   * - N1
     - About 15,000 um2 of hold buffers is under 2% of both levels' cells but
       about 11% of the top's cells, so the 8% limit depended on the base.
     - low
     - The limit is counted over the whole design, and the top's share is
       reported beside it.
     - classifier sign-off run (hold buffer area script)
   * - N2
     - The plan gave the outer density SRAMs no distance to the core edge,
       and the larger core moves the lane centre columns against the row gaps.
     - low
     - The rows keep 60 um to the core edge. With the 2,370 um core the row
       gaps still contain the lane centre columns.
     - scripts/check_floorplan
   * - N3
     - A one-cycle ``rst_n`` pulse could let a lane send a density request
       into a top that is already out of reset.
     - medium
     - ``rst_n`` reaches both levels through two register stages, and its
       minimum width is two ``clk`` cycles.
     - ``test=clk_reset``
   * - N4
     - The H-tree trunk and the west arm of the crossbar run on the same
       spine centre line.
     - low
     - They take two separate met5 tracks.
     - classifier sign-off run (routing, clocks)
   * - S1
     - After ``rst_n``, software writes rho = 20.0 to bin 5 without error and
       sets the run bit. The bin's valid bit is still clear, so the first
       cluster uses rho = 0. A read of the bin returns the old SRAM word while
       clusters use 0.
     - medium
     - A density window write sets the bin's valid bit. A read returns zero
       while the bit is clear.
     - ``test=apb_access``, ``test=clk_reset``
   * - S2
     - A valid cluster on the first edge that samples ``rst_n`` high meets an
       input station still held by the delayed reset, and is dropped without
       any sign to the sender.
     - medium
     - The input station gates the valid with the ``rst_n`` pin and the lane
       input with the first reset stage. Neither register has another reset,
       so the valid travels beside the reset stages.
     - ``test=clk_reset``
   * - S3
     - ``rst_n`` clears a lane's bus register as it takes the last broadcast
       word, yet ``model_loaded`` is set. ``apb_presetn`` during a broadcast
       clears ``model_loaded``, but the engine sets it again at the end.
     - medium
     - ``model_loaded`` is set four cycles after the last word is read, and
       only if the engine saw no reset since the broadcast began. The
       synchronized ``apb_presetn`` stops the engine.
     - ``test=clk_reset``, ``test=apb_reset``
   * - S4
     - The eight tree features and their alignment were not defined. A cut
       trained at 40 on a 6-bit feature needs 40 with zero extension but 160
       with left alignment, so an external model could be scored wrongly.
     - high
     - The interface note, section Processing of one cluster, lists each
       feature index with its source bits and 8-bit mapping. A feature equal
       to the threshold goes to the right child.
     - ``test=broadcast``
   * - E1
     - Run is set with ``BLEND_SHIFT`` = 8 and the edges away from their reset
       values, and ``apb_presetn`` is sampled low on the first ``pclk`` edge
       after that write, 40 ns later. It clears the settings on that edge,
       while the ``clk`` side may copy them up to 62.7 ns after the write, so
       the shadows can take a mix of old and reset bits. Every cluster of the
       short run is blended with that mix and writes its density back.
     - high
     - A register holds the last sample of ``apb_presetn``, and the settings
       are cleared on the edge after one that sampled it low, so they cannot
       change before the copy. An assertion in the register block checks
       that the edge after a start leaves them alone.
     - ``test=presetn_start``, at 12.475 ns and at a 20.9 ns ``clk`` period;
       ``make eco-failing-case``
   * - E2
     - The first synchronizer stage resolves late on the first ``clk`` edge
       after the run bit changes, so the copy falls on the fifth edge. A
       cluster sampled on the fourth edge is ignored, where the acceptance
       rule said it is accepted, and the same holds for the fall.
     - medium
     - The acceptance rule gives five edges for certainty, and four unless the
       first stage resolves late. The plan's fall of the run bit allows the
       fourth edge.
     - none: a simulation without delays has no metastability
   * - E3
     - With ``apb_presetn`` first sampled low on ``W + 1``, the ``clk`` side
       sees the run bit for three or four cycles, not two to four, since its
       rise and fall take the same path.
     - low
     - The interface note says three or four.
     - ``test=presetn_start`` (accepted clusters counted for each lane)
   * - E4
     - The text on ``apb_presetn`` alone said that every ``pclk`` register is
       cleared on an edge that samples it low, then that the settings are
       cleared one edge later.
     - low
     - The settings are named as the exception.
     - none (text)
   * - E5
     - ``apb_presetn`` sampled low on ``W`` itself: the settings are cleared
       on ``W + 1``, which the rule "``W + 2`` or later" did not allow for,
       and a run whose settings were not written since the last reset takes
       the reset values, not "the written settings".
     - low
     - The rule holds once the write has completed. The run takes the
       settings that stood at ``W``.
     - ``test=presetn_start`` (offset ``W``: no response, no cluster
       accepted, settings read back at their reset values)
   * - E6
     - ``rst_n`` in the same cycles: clusters accepted on the nine edges
       before ``rst_n`` is first sampled low are lost with their density
       write-backs, not decided as usual.
     - low
     - The note refers to the ``rst_n`` rules.
     - ``test=presetn_start`` (two iterations with ``rst_n``)
   * - E7
     - A settings write after the copy, followed by ``apb_presetn``, never
       takes effect, while the register map said that it takes effect at the
       next start.
     - low
     - The register map says "unless ``apb_presetn`` clears it first".
     - none: no bench case makes this write
   * - E8
     - Whether ``apb_pready`` can be high on an edge that samples
       ``apb_presetn`` low was not stated per edge.
     - low
     - The note says that no transfer completes on such an edge and that
       ``apb_pready`` is 0 there.
     - ``test=presetn_start`` (offset ``W``: no ``apb_pready``)
