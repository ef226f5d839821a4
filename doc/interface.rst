Interface of the cluster classifier
===================================

The classifier takes one 64-bit cluster word per ``clk`` cycle on each of four
lanes and returns one 32-bit decision record per accepted cluster on the same
lane, a fixed 12 cycles later. Streams are valid-only. There is no
backpressure, so every lane accepts a cluster in every cycle while the block
runs. Software configures the block over APB on ``pclk``, which is
asynchronous to ``clk``.

This note gives what can be seen at the ports and registers. The stage-by-stage
pipeline, the floorplan and the derivation of the sizes are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``
     - 80.16 MHz (12.475 ns). Every cluster, decision and SRAM access.
   * - ``pclk``
     - 25 MHz (40 ns), asynchronous to ``clk``. Only the APB side of the
       register block.
   * - ``rst_n``
     - Synchronous, active low, sampled by ``clk``. Minimum width two ``clk``
       cycles.
   * - ``apb_presetn``
     - Synchronous, active low, sampled by ``pclk``. Minimum width two
       ``pclk`` cycles.

In scan shift mode (``scan_en`` = 1) both clocks run at 20 MHz. Shifting
leaves every register, the run bit and the settings among them, with the
chains' data, and the memories with undefined words. Before functional use,
both resets are asserted for their minimum widths with ``scan_en`` = 0. The
model memory is then written again and broadcast before the run bit is set.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - cluster clock
   * - ``rst_n``
     - in
     - 1
     - west
     - ``clk`` domain reset
   * - ``cluster0_valid`` .. ``cluster3_valid``
     - in
     - 1
     - west
     - a cluster word is presented in this cycle
   * - ``cluster0_word`` .. ``cluster3_word``
     - in
     - 64
     - west
     - cluster word, format below
   * - ``decision0_valid`` .. ``decision3_valid``
     - out
     - 1
     - east
     - a decision record is presented in this cycle
   * - ``decision0_record`` .. ``decision3_record``
     - out
     - 32
     - east
     - decision record, all zeros while the valid is low
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock
   * - ``apb_presetn``
     - in
     - 1
     - north
     - APB reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - north
     - byte address, bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data, all zeros except in the last cycle of a read
   * - ``apb_pready``
     - out
     - 1
     - north
     - high in the last cycle of a transfer only
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - error response, valid with ``apb_pready``, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 12
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - south
     - chain outputs, low in the RTL until the chains are stitched

Lane ``n`` is the n-th cluster and decision port pair. Lane 0 is the north-west
lane partition (``u_lane0``), lane 1 the north-east (``u_lane1``), lane 2 the
south-west (``u_lane2``) and lane 3 the south-east (``u_lane3``).

Scan chains 0 to 7 run through the lanes (chain ``2n`` and ``2n+1`` through
lane ``n``), chains 8 to 10 through the top's ``clk`` registers and chain 11
through its ``pclk`` registers. No chain mixes the two clocks.

Cluster word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - tag, returned in the record
   * - 57:46
     - energy, unsigned, in energy units
   * - 45:41
     - eta bin, 0 to 31
   * - 40:38
     - phi bin inside the lane's slice, 0 to 7
   * - 37:30
     - EM fraction, unsigned 0 to 255
   * - 29:24
     - shape feature 4
   * - 23:18
     - shape feature 3
   * - 17:12
     - shape feature 2
   * - 11:6
     - shape feature 1
   * - 5:0
     - shape feature 0

Decision record
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - tag
   * - 25:14
     - corrected energy, unsigned
   * - 13:2
     - score, two's complement, saturated to -2048 .. 2047
   * - 1
     - class, 1 for EM-like
   * - 0
     - pass

Processing of one cluster
-------------------------

All arithmetic is on unsigned integers unless a field is marked signed. ``>>``
is a logical shift and ``>>>`` an arithmetic shift, both rounding towards minus
infinity.

Class
  ``class = (em_fraction >= EM_THRESHOLD)``. Class 1 is EM-like.

Tree features
  Every node compares one of eight 8-bit features with its 8-bit threshold.
  The 6-bit fields are zero-extended, so their values run from 0 to 63 and a
  threshold above 63 always sends them to the left child.

  .. list-table::
     :header-rows: 1

     * - Index
       - Feature
       - Source bits
       - Mapping to 8 bits
     * - 0
       - EM fraction
       - 37:30
       - as is
     * - 1
       - shape feature 0
       - 5:0
       - zero-extended
     * - 2
       - shape feature 1
       - 11:6
       - zero-extended
     * - 3
       - shape feature 2
       - 17:12
       - zero-extended
     * - 4
       - shape feature 3
       - 23:18
       - zero-extended
     * - 5
       - shape feature 4
       - 29:24
       - zero-extended
     * - 6
       - energy
       - 57:50
       - energy divided by 16 (bits 11:4 of the energy)
     * - 7
       - eta bin
       - 45:41
       - zero-extended

Tree walk
  A tree has 15 nodes (0 to 14) and 16 leaves (0 to 15). The walk starts at
  node 0. At node ``i`` it goes to node ``2i+1`` when the feature is less than
  the threshold, and to node ``2i+2`` when the feature is greater than or equal
  to the threshold. After four decisions it reaches index ``15 + leaf``. The
  hardware evaluates every node of every tree in parallel, which gives the same
  leaf.

Score
  Each ensemble sums the signed 10-bit leaves of its T trees. Class 1 takes the
  sum of model set 0 (EM-like ensemble), class 0 that of model set 1 (hadronic
  ensemble). The selected sum is saturated to -2048 .. 2047.

Density
  The density bin of a cluster is ``bin = {eta, phi}`` (eight bits), one of
  256 per lane. Each lane has its own density memory. A density word holds
  ``rho`` in bits 19:0, unsigned 12.8 fixed point. The word of a bin whose
  valid bit is clear reads as ``rho = 0``.

  Each accepted cluster reads ``rho`` of its bin as left by every earlier
  cluster of the same lane (the newest value, whatever the distance) and
  writes back::

      rho_next = rho + (((energy << 8) - rho) >>> BLEND_SHIFT)

  computed on 21-bit signed values. ``rho_next`` always lies between ``rho``
  and ``energy << 8``, so it fits 20 bits. The word written back is
  ``{12'b0, rho_next}`` and the bin's valid bit is set. The cluster itself is
  corrected and cut with ``rho``, the value before its own update.

Pileup correction
  ``product = rho * AREA_FACTOR`` is the exact 28-bit product of ``rho``
  (20 bits, 12.8) and the area factor (8 bits, unsigned 2.6), so it has 14
  fractional bits. ``corrected = max(0, energy - (product >> 14))``. The shift
  truncates to whole energy units. ``product >> 14`` can reach 16,319, more than
  any energy.

Density bin for the cut
  ``ipart = rho[19:8]`` is compared with the three 12-bit edges.
  ``dbin = (ipart >= EDGE0) + (ipart >= EDGE1) + (ipart >= EDGE2)``, 0 to 3.

Cut
  ``index = {class, eta, dbin}`` (eight bits). The cut is entry ``index`` of
  the cut table, a signed 12-bit value.

Pass
  ``pass = (score >= cut) && (corrected >= MIN_ENERGY)``, with the score and
  the cut compared as signed numbers.

Latency and throughput
----------------------

A cluster that the west pins present before ``clk`` edge ``n`` is sampled at
edge ``n``. Its record is driven on the east pins after edge ``n + 11``, so a
receiver samples it at edge ``n + 12``. The latency is 12 cycles in every lane
and for every cluster. Each lane accepts one cluster in every cycle, so the
block decides up to 320.64 clusters per microsecond.

A lane's records leave in the order of its clusters. Records of different
lanes are independent. Two clusters of one lane in the same bin are always
processed in arrival order, at any distance, including back-to-back.

Acceptance
  A cluster is accepted when its valid is high, ``rst_n`` is sampled high on
  the same edge, and the run bit, as seen by the ``clk`` side, is set. Other
  cluster words are ignored and produce nothing.

  The run bit reaches the ``clk`` side through a two-stage synchronizer. A
  cluster sampled five or more ``clk`` edges after the ``pclk`` edge that
  ends the ``CONTROL`` write is accepted (run set) or ignored (run cleared).
  Closer to that edge either can happen. Four edges are enough unless the
  first stage resolves late on the first edge after the change. The same
  holds for the fall of the run bit after ``apb_presetn`` is sampled low.

APB
---

APB3 with wait states. Every register is 32 bits wide at a word address.
Bits that a register does not name read 0 and are ignored on write.
``apb_paddr[1:0]`` is ignored. Registers in the ``pclk`` domain answer with no
wait state. Accesses to the ``clk`` domain (addresses 0x0100 and above) pass
through a request and acknowledge handshake and take about eight ``pclk``
cycles. ``apb_pslverr`` is given for:

* an address that is not in the map, or a write to a read-only register;
* a ``BLEND_SHIFT`` write outside 1 to 8;
* setting ``CONTROL.run`` while ``STATUS.model_loaded`` is 0 or a broadcast
  runs;
* a window access or a ``BROADCAST`` write while ``STATUS.busy`` is 1;
* any ``clk``-domain access while the ``clk`` domain is in reset.

An access that gets ``apb_pslverr`` changes nothing, and a read then returns
zero.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 run
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 run, bit 1 busy, bit 2 model_loaded, bit 3 broadcast running,
       bit 4 ``clk`` domain in reset
   * - 0x0008
     - ``BLEND_SHIFT``
     - RW
     - 4
     - bits 3:0, blend shift ``k``, 1 to 8
   * - 0x000C
     - ``EDGE0``
     - RW
     - 0x010
     - bits 11:0, first density edge (whole energy units of ``rho``)
   * - 0x0010
     - ``EDGE1``
     - RW
     - 0x020
     - bits 11:0, second density edge
   * - 0x0014
     - ``EDGE2``
     - RW
     - 0x040
     - bits 11:0, third density edge
   * - 0x0018
     - ``ID``
     - RO
     - see text
     - bits 7:0 trees per ensemble (T), bits 15:8 number of lanes (4)
   * - 0x0100
     - ``BROADCAST``
     - WO
     - 
     - any write starts a broadcast. Reads return 0.
   * - 0x0110 .. 0x011C
     - ``DECISIONS0`` .. ``DECISIONS3``
     - RO
     - 0
     - records issued by lane 0 to 3, modulo 2^32, cleared by ``rst_n`` (a
       record driven on the edge before the first clearing edge is not counted)
   * - 0x1000 + 0x400 l + 4 b
     - density window
     - RW
     - 
     - density word of bin ``b`` of lane ``l``
   * - 0x2000 + 4 w
     - model window
     - RW
     - 
     - word ``w`` (0 to 511) of the model memory

``STATUS`` bits 1 to 4 come from the ``clk`` domain through synchronizers and
lag it by up to three ``pclk`` cycles. An ``rst_n`` pulse shorter than one
``pclk`` cycle may not show in bit 4. Bit 2 also reads 0 from the end of a
``BROADCAST`` write or of ``apb_presetn`` until the synchronized
``model_loaded`` has been seen low, so after a completed ``BROADCAST`` write it
reads 1 only once that broadcast has finished.

The range check of a ``BLEND_SHIFT`` write looks at bits 3:0 only.

``BLEND_SHIFT`` and ``EDGE0`` to ``EDGE2`` are copied into the ``clk`` domain
when the run bit rises there. A write to them while the block runs takes effect
at the next start, even one in the access right after the write that sets the
run bit, unless ``apb_presetn`` clears it first. ``apb_presetn`` cannot
change them before the copy (see "Where requests meet").

Density window
  A write stores the 32-bit word in the bin and sets the bin's valid bit, so
  the next cluster in that bin blends from the written ``rho`` (bits 19:0). A
  read returns the stored word while the bin's valid bit is set and zero while
  it is clear, which is what a cluster would use.

Model window
  A write stores the word in both copies of the model memory. A read returns
  copy A.

Busy
  ``STATUS.busy`` is 1 while the run bit is set on the ``clk`` side, for
  twelve cycles after the last accepted cluster (while any pipeline stage
  holds one), and while a broadcast runs. Window accesses and ``BROADCAST``
  writes are refused while busy, so they never meet a cluster that was
  accepted before a stop. To reach the memories, software clears
  ``CONTROL.run`` and waits for ``STATUS.busy`` to read 0.

Model memory map
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 .. 159
     - model set 0 (EM-like ensemble), 16 words per tree, tree ``t`` at
       ``16 t``, up to ten trees
   * - 160 .. 319
     - model set 1 (hadronic ensemble), tree ``t`` at ``160 + 16 t``
   * - 320
     - ``EM_THRESHOLD``, bits 7:0
   * - 321
     - ``MIN_ENERGY``, bits 11:0
   * - 322
     - ``AREA_FACTOR``, bits 7:0, unsigned 2.6
   * - 323 .. 383
     - not used
   * - 384 .. 511
     - cut table, entry ``i`` in word ``384 + i/2``, bits 11:0 for even
       ``i`` and bits 27:16 for odd ``i``

Word ``w`` of a tree holds entry ``2w`` in bits 15:0 and entry ``2w+1`` in
bits 31:16. Entries 0 to 14 are the nodes: threshold in bits 7:0 and feature
index in bits 10:8. Entries 15 to 30 are leaves 0 to 15: a signed 10-bit value
in bits 9:0. Entry 31 is not used. Bits that these fields do not name are
ignored.

Broadcast
~~~~~~~~~

A ``BROADCAST`` write clears ``model_loaded`` and starts the broadcast engine.
It reads copy A and sends, one word per cycle, words 0 to 16T-1, 160 to
160+16T-1 and 320 to 322 to all four lanes, which store them in their node and
parameter registers. Words of trees T and above are not sent. ``model_loaded``
is set four cycles after the last word, once every lane has stored it, and
only if neither reset acted since the broadcast began. A broadcast of T = 6
takes 199 ``clk`` cycles. A ``STATUS`` read whose setup phase starts ``32 T + 4``
``clk`` cycles or more after the end of a completed ``BROADCAST`` write reads
``model_loaded`` as 1 (196 cycles at T = 6), unless a reset acted meanwhile.

The lanes' node and parameter registers change only in a broadcast. Clusters
are scored with whatever the last broadcast stored.

Resets
------

``rst_n`` alone
  Clears the cluster pipelines of the lanes and the top, the density valid
  bits (every bin then reads ``rho = 0``), the broadcast engine and the
  ``DECISIONS`` counters. Records of clusters still in the pipeline are lost.
  The run bit, the configuration registers, the memories, the node and
  parameter registers and ``model_loaded`` are kept. A cluster sampled on the
  first edge that samples ``rst_n`` high is accepted (when the run bit is set)
  and processed with the kept model. A broadcast cut short by ``rst_n`` leaves
  ``model_loaded`` clear.

  ``rst_n`` reaches every register of both levels through exactly two
  register stages. Let edges ``m0`` to ``m`` be those that sample ``rst_n``
  low. Every register behind the second stage is cleared on edges ``m0 + 2``
  to ``m + 2``, and the reset wins over any other update on those edges. A
  cluster accepted on edge ``a < m0`` is lost exactly when its output station
  would load on or after the first clearing edge, that is when
  ``a + 11 >= m0 + 2``. The cluster valid is carried through the first two
  stages beside the reset stages, so a cluster sampled on edge ``m + 1`` is
  kept.

  While the ``clk`` domain is in reset (``STATUS`` bit 4), every access to the
  ``clk`` domain ends with ``apb_pslverr`` and changes nothing. An access that
  ``rst_n`` meets under way either gets ``apb_pslverr`` and changes nothing,
  or completes on one side of the clearing, so a read returns the value from
  before or after it. Accesses to ``pclk`` registers work as usual. An access
  whose setup phase starts one ``clk`` cycle or more after ``rst_n`` is sampled
  high completes normally.

``apb_presetn`` alone
  Clears the ``pclk`` registers, so the run bit falls and clusters are ignored
  once the ``clk`` side sees it. The run bit and the other ``pclk`` registers,
  except ``BLEND_SHIFT`` and ``EDGE0`` to ``EDGE2``, are cleared on each edge
  that samples ``apb_presetn`` low. No transfer completes on such an edge,
  and ``apb_pready`` is 0 there. The four settings are cleared one ``pclk``
  cycle later, on each edge that follows one that sampled ``apb_presetn``
  low, so they hold still while the ``clk`` side copies them after a start
  (see "Where requests meet"). At the minimum width of two cycles, they hold
  their reset values from the second edge that samples ``apb_presetn`` low,
  before any access can start. A pulse of one cycle, which is out of
  specification, still clears them, one edge later.

  ``apb_presetn`` also resets, through a synchronizer, the
  ``clk`` half of the APB bridge and ``model_loaded`` and stops a running
  broadcast. A new broadcast is therefore needed before the run bit can be set
  again. The memories, the node and parameter registers, the density valid
  bits and the counters are kept. Clusters already accepted are decided
  normally. ``apb_pready`` stays low while ``apb_presetn`` is low. The first
  ``pclk`` edge that samples ``apb_presetn`` high may sample the setup phase
  of an access. A ``clk`` domain access that is under way when
  ``apb_presetn`` is asserted may or may not take effect, and it gets no
  response.

Where requests meet
-------------------

Same bin, one to four cycles apart
  Every cluster blends from the result of the newest earlier cluster of its
  bin, at distance 1, 2, 3, 4 or more, with idle cycles or other bins between.
  The outcome is that of processing the clusters one at a time in order.

APB against a draining pipeline
  A window access or ``BROADCAST`` write that arrives while ``STATUS.busy`` is
  1 gets ``apb_pslverr`` and changes nothing. Every cluster accepted before
  the stop is decided as if no access had been made.

APB or broadcast during ``rst_n``
  A ``clk``-domain access while the ``clk`` domain is in reset gets
  ``apb_pslverr``. A broadcast cut by ``rst_n`` stops, and ``model_loaded``
  stays clear.

Run bit against broadcast
  Setting ``CONTROL.run`` gets ``apb_pslverr`` while a broadcast runs or
  ``model_loaded`` is 0. After a ``BROADCAST`` write has completed, the run
  bit can be set once ``STATUS.model_loaded`` reads 1.

``apb_presetn`` against a start
  Let ``W`` be the ``pclk`` edge that completes the ``CONTROL`` write that
  sets the run bit, and ``W + n`` the ``n``-th ``pclk`` edge after it. The
  ``clk`` side copies ``BLEND_SHIFT`` and ``EDGE0`` to ``EDGE2`` on the rise
  of the synchronized run bit, no later than 62.7 ns after ``W`` at the slow
  corner (a conservative bound). Once the write has completed, the settings
  change only on a completed write to them, which comes no sooner than
  ``W + 2``, and on the edge after one that samples ``apb_presetn`` low,
  which is then also ``W + 2`` or later. The shadows, the run synchronizer
  and its edge detect have no reset. So every run uses the settings that
  stood at ``W``, whatever the resets do:

  * ``apb_presetn`` sampled low on ``W``: the write does not take effect and
    gets no response. The run bit stays 0, the ``clk`` side makes no copy,
    and no cluster is accepted. The settings are cleared from ``W + 1``.
  * ``apb_presetn`` first sampled low on ``W + 1``: the run bit is 1 for one
    ``pclk`` cycle (40 ns), which the ``clk`` side sees for three or four
    ``clk`` cycles, since its rise and fall take the same path. The copy
    takes the settings that stood at ``W``. The clusters accepted while the
    ``clk`` side sees the run bit are decided with those settings, and their
    densities are written back as usual. The settings are cleared from
    ``W + 2`` on, and a later start copies what stands then.
  * ``apb_presetn`` first sampled low on ``W + 2`` or later: the copy has
    been made, and the run goes on with the settings that stood at ``W``
    until the ``clk`` side sees the run bit fall.

  ``rst_n`` in the same cycles, alone or with ``apb_presetn``, changes
  neither the settings nor the ``clk``-side copies, and otherwise acts as
  under "``rst_n`` alone": clusters on edges that sample it low are ignored,
  those accepted on the nine edges before the first such edge are lost with
  their density write-backs, and a cluster accepted after it, while the
  ``clk`` side still sees the run bit, uses the copied settings. A start in
  the first access after ``apb_presetn`` rises gets ``apb_pslverr``, since
  ``apb_presetn`` clears ``model_loaded`` (see "Run bit against broadcast").

Two resets together
  Each reset does what is listed above for it. Their order does not matter.

Lane partition ports
--------------------

The lane partition (``lane``) has all its pins on the edge that faces the
spine. Every functional input is registered at the port and every output
comes straight from a register. ``scan_en`` drives the clock gates' test
enables directly. Edge numbers count from the top's input station (edge 1 in
the plan).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Registered in the lane at
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - clock, at the middle of the spine-facing edge
   * - ``rst_n``
     - in
     - 1
     - every edge
     - first reset stage from the top
   * - ``cluster_valid``, ``cluster_word``
     - in
     - 1, 64
     - edge 2
     - from the top's input station
   * - ``density_request_valid``
     - out
     - 1
     - edge 3
     - density request
   * - ``density_request_bin``
     - out
     - 8
     - edge 3
     - ``{eta, phi}``
   * - ``density_request_energy``
     - out
     - 12
     - edge 3
     - energy
   * - ``density_request_class``
     - out
     - 1
     - edge 3
     - class
   * - ``density_rho``
     - in
     - 20
     - edge 8
     - ``rho`` that this cluster uses
   * - ``density_cut``
     - in
     - 12
     - edge 10
     - cut of this cluster
   * - ``decision_valid``, ``decision_record``
     - out
     - 1, 32
     - edge 11
     - to the top's output station, record zero while the valid is low
   * - ``config_valid``
     - in
     - 1
     - broadcast
     - a broadcast word is on the bus
   * - ``config_address``
     - in
     - 9
     - broadcast
     - model memory word address
   * - ``config_data``
     - in
     - 32
     - broadcast
     - model memory word
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - 
     - lane chains

A ``config_*`` word that the lane registers at edge ``x`` is stored at edge
``x + 1`` and used by every cluster that the lane registers at ``x + 1`` or
later. Clusters registered earlier may see either the old or the new word.
Words at addresses that a broadcast does not send are ignored. Words on the
bus while ``rst_n`` is low may or may not be stored.
