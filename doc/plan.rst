Plan of the cluster classifier
==============================

The classifier is the pileup-rejection stage of one endcap trigger sector. It
has four lanes, one for each phi slice of the 30-degree sector, and each lane
takes one 64-bit cluster word in each ``clk`` cycle. For each cluster the lane
subtracts the pileup energy expected from the rolling density of the cluster's
eta-phi bin, scores the cluster with the EM-like or the hadronic boosted-tree
ensemble (chosen by its EM fraction), and compares the score with a cut that
depends on class, eta bin and density bin. The 32-bit decision record leaves
the east side of the block twelve cycles after the cluster entered on the west
side.

The ports, formats, register map and the outcome of colliding requests are
fixed in the interface note (Interface of the cluster classifier). This plan
refers to its sections and does not repeat its tables.

Levels and clocks
-----------------

The block is built in sky130hd as two levels. The lane is hardened once and
placed four times, and the top contains everything that the lanes share.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Clocks
     - Size (estimate)
   * - ``classifier``
     - spine stations, reset stages, four density units with their SRAMs,
       model store with two SRAMs and the broadcast engine, APB register block
       and bridge, four instances of ``lane``
     - ``clk``, ``pclk``
     - 14,000 cells and 145,000 um2 of its own, six SRAMs
   * - ``lane``
     - cluster port register, node and parameter registers, 2 x T trees, score
       adder, pileup correction, decision register
     - ``clk``
     - 18,000 cells and 275,000 um2 at T = 8

T is the number of trees per ensemble (``classifier_pkg::TREES``). We plan for
8, and any value from 6 to 10 is accepted. The trial synthesis sets T to the
value whose lane comes nearest 18,000 cells. Throughput and latency do not
depend on T.

Figures marked as estimates in this plan are planning figures. The trial
synthesis replaces them, and its record in runs/ keeps the counts.

- ``clk`` runs at 80.16 MHz (12.475 ns), twice the bunch-crossing rate. It
  clocks the cluster pipelines, the SRAMs and the ``clk`` half of the bridge.
- ``pclk`` runs at 25 MHz (40 ns) and is asynchronous to ``clk``. It reaches
  only the APB register block and the ``pclk`` half of the bridge.
- The modes are ``func`` and ``shift``. In ``shift`` the scan enable is 1 and
  both clocks run at 50 ns.
- Setup and hold are timed at ss_100C_1v60 with maximum RC and at
  ff_n40C_1v95 with minimum RC. The typical corner is tt_025C_1v80. The SRAMs
  have a typical view only, which carries a 10% derate.

Units
-----

Lane
~~~~

``lane``
  Top module of the partition. It registers ``rst_n`` at the port, which gives
  the second reset stage for the lane's registers, and registers the broadcast
  bus (``config_*``) at the port. ``scan_out`` is tied low until the flow
  stitches the chains.

``lane_input``
  Registers the cluster at the port (edge 2). The valid is ANDed with the
  lane's ``rst_n`` port, and this register has no other reset. The unit
  unpacks the fields and the eight tree features, compares the EM fraction
  with ``EM_THRESHOLD`` for the class, and loads the density request register
  at edge 3, which drives the ``density_request_*`` ports.

``node_registers``
  Thresholds, feature indices and leaves of the 2 x T trees, 5,200 bits at
  T = 8. Only the broadcast writes them. Each model word sits behind a separate
  ``clock_gate``, enabled by the word's decoded write strobe, and keeps only
  the bits that its fields use. There is no reset, so the model survives both
  resets.

``lane_parameters``
  ``EM_THRESHOLD``, ``MIN_ENERGY`` and ``AREA_FACTOR`` (model words 320 to
  322), written and gated in the same way. The four lanes hold one shared set,
  because the copies of one hardened lane cannot be told apart on the
  broadcast bus.

``tree``
  One instance per tree, 2 x T in all. Each of the 15 nodes selects its
  feature by its 3-bit index and compares it with its threshold. All nodes
  work at once and the 15 compare bits are registered at edge 3. At edge 4 the
  compare bits on the path select one of the 16 leaves.

``score_adder``
  Sums each ensemble in two halves at edge 5 (the first ceil(T/2) trees and
  the rest). At edge 6 it selects the halves by class, adds them and
  saturates the sum to 12 bits. One adder tree over all T leaves missed the
  slow corner at placement, so the final add moved to edge 6.

``pileup_correction``
  Registers ``density_rho`` at the port (edge 8). At edge 9 it registers the
  two partial products of rho with the low and high nibbles of
  ``AREA_FACTOR``, and at edge 10 their sum shifted right by 14 (the pileup
  energy, 14 bits). The corrected energy and its comparison with
  ``MIN_ENERGY`` are formed from that register ahead of edge 11. A whole
  20 x 8 multiply in one cycle missed the slow corner at placement.

``decision``
  Registers ``density_cut`` at the port (edge 10). At edge 11 it loads the
  output register with the corrected energy, the pass bit and the rest of the
  record, which is zero while the valid is low.

Top
~~~

``classifier``
  Top module. It holds the lanes ``u_lane0`` to ``u_lane3``, the stations, the
  density units ``u_density0`` to ``u_density3`` (unit n serves lane n), the
  model store ``u_model``, the APB block and the reset stages, and ties
  ``scan_out`` low in the RTL.

``reset_stages``
  Two registers on the ``rst_n`` pin. The first drives the lanes' ``rst_n``
  ports and the second is the synchronous reset of the top's registers.

``spine_station``
  One per lane. The input station (edge 1) registers the cluster word and a
  valid that is qualified by the ``rst_n`` pin and by the ``clk`` copy of the
  run bit. The valid has no other reset. The output station (edge 12)
  registers the lane's decision and drives the east pins.

``decision_counters``
  The four ``DECISIONS`` counters. Each counts the valids of its output
  station and is cleared by ``rst_n``.

``density_unit``
  One per lane, with its 256x32 SRAM (``u_sram``) and a 256-bit valid vector.
  It runs the read, forwarding, blend and write-back pipeline of the bin
  density, forms the cut address, selects the cut half from the model store's
  capture register, and serves the density window. The pipeline is described
  under Density pipeline below.

``model_store``
  The two copies of the model memory (``u_model_a``, ``u_model_b``), the
  sharing of their ports, one capture register per read port, and the
  broadcast engine.

``broadcast_engine``
  Started by a ``BROADCAST`` write. It reads copy A through port 0, one word a
  cycle, and drives ``config_valid``, ``config_address`` and ``config_data``
  to the four lanes from registers. It owns ``model_loaded``.

``apb_registers``
  The ``pclk`` registers (``CONTROL``, ``STATUS``, ``BLEND_SHIFT``, ``EDGE0``
  to ``EDGE2`` and ``ID``), answered without wait states, with their error
  rules. Accesses from 0x0100 up are handed to the bridge. The unit also holds
  the bit that ``STATUS.model_loaded`` reads.

``apb_bridge``
  Carries ``clk``-domain accesses across with a request and acknowledge
  handshake. It holds the synchronizers between the domains, the ``clk`` copy
  of the run bit, the shadow settings and the busy status. Its ``clk`` half
  decodes ``BROADCAST``, the counters and both windows, and gives the error
  responses of the interface note, section APB.

Wrappers
~~~~~~~~

``sram_256x32``, ``sram_512x32``
  Wrap sky130_sram_1kbyte_1rw1r_32x256_8 and sky130_sram_2kbyte_1rw1r_32x512_8.
  The selects are active high and the wrapper inverts them to ``csb`` and
  ``web``. ``wmask0`` is tied to all ones. There is no other logic.

``clock_gate``
  Instantiates sky130_fd_sc_hd__sdlclkp_1 with its test enable on
  ``scan_en``, so the gates are open during shift.

``synchronizer``
  Two flops without reset for one level signal. Nothing else carries a level
  between ``clk`` and ``pclk``.

Pipeline
--------

Edges are counted from the top's input station, which samples the west pins at
edge 1. The four lanes have the same stages, so the latency is the same in
each of them by construction.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane
     - Top
   * - 1
     -
     - input station with the cluster word and the qualified valid
   * - 2
     - cluster port register, valid gated with the lane's ``rst_n`` port
     -
   * - 3
     - class, node compare bits, density request register
     -
   * - 4
     - leaf of each tree
     - density request register
   * - 5
     - half sums of each ensemble
     - stage 5 with match flags, valid bit and read flag. Port 1 of the
       density SRAM takes the bin read.
   * - 6
     - score, halves selected by class, added and saturated
     - stage 6. Read data registered, only after a read.
   * - 7
     -
     - write register W, rho register, cut address
   * - 8
     - ``density_rho`` at the port
     - port 0 takes the write-back of W and the bin's valid bit is set. W moves
       to W2. The model SRAM takes the cut read.
   * - 9
     - partial products of rho with the two nibbles of ``AREA_FACTOR``
     - cut word captured beside the model SRAM. W2 moves to W3.
   * - 10
     - ``density_cut`` at the port, pileup energy ``product >> 14``
     -
   * - 11
     - corrected energy, pass bit and record in the output register
     -
   * - 12
     -
     - output station, driven to the east pins

The logic between the edges is:

- cycle 2 to 3: feature select and node compares, class compare
- cycle 4 to 5: match flags, port 1 select, valid bit lookup
- cycle 6 to 7: forwarding select, blend, density bin and cut index
- cycle 4 to 5: half sums of the leaves
- cycle 5 to 6: select, final add and saturation of the score
- cycle 8 to 9: two 20 x 4 partial products
- cycle 9 to 10: their sum and the shift by 14
- cycle 10 to 11: subtraction with clamp at zero, minimum energy compare,
  signed compare of score and cut

Six groups of paths cross between the levels, each from a register in one
level to a register in the other within one cycle: cluster (1 to 2), density
request (3 to 4), rho (7 to 8), cut (9 to 10, through the half select in the
density unit), decision (11 to 12) and the broadcast bus.

The latency is 12 cycles against the limit of 16. The four spare cycles are
kept for stations that a boundary path may need. A station added inside the
density round trip changes the forwarding distances below, so the depth of the
forwarding must then be derived again.

Density pipeline
----------------

The SRAM takes a cluster's write-back at edge 8, which is no earlier than the
bin reads of the three clusters behind it. The unit therefore forwards its
recent results. Let cluster A be accepted at edge a. Its write-back is taken
at edge a + 7, and a cluster B in the same bin d cycles later has its read
taken at edge a + d + 4.

.. list-table::
   :header-rows: 1

   * - Distance d
     - B's read taken at
     - SRAM word seen by B
     - Source of B's rho
   * - 1
     - a + 5
     - old
     - W
   * - 2
     - a + 6
     - old
     - W2
   * - 3
     - a + 7
     - undefined, read and write of one word at one edge
     - W3
   * - 4 or more
     - a + 8 or later
     - A's result
     - SRAM

Three results are therefore needed. When B blends, in cycle a + d + 5 to
a + d + 6, the clusters at distances 1, 2 and 3 hold their results in W, W2 and
W3.

- The match flags are computed in cycle 4 to 5 by comparing the request with
  stage 5, stage 6 and W, the three clusters just ahead of it. They are
  registered with the request, so the select in the blend cycle comes from
  registers.
- A request with any match does not read (port 1 select low). This removes the
  collision at distance 3.
- The bin's valid bit is looked up in cycle 4 to 5 and registered. W sets it at
  edge 8, which a cluster four or more cycles behind sees.
- The port 1 read-data register loads only at the edge after a read, because
  the macro drives X on ``dout`` between reads.
- The blend takes rho from the newest match (W, then W2, then W3), else from
  the read data if the bin's valid bit was set, else 0.
- The loop from W through the select, the subtraction, the shift and the
  addition back into W has one cycle. This is the path that lets the next
  cluster in the same bin see an update on the next cycle.
- The rho register (edge 7) carries the value before the cluster's own update
  to the lane, and the cut index is formed from the same value.

Window accesses come only while ``STATUS.busy`` is 0, so the pipeline is then
empty and W, W2 and W3 hold nothing valid. A window write goes through port 0
and sets the bin's valid bit. A window read goes through port 0 too. Its data
is registered at the next edge and returned as zero when the bin's valid bit
was clear at the read.

``make model`` runs a Murphi model of this pipeline, cycle by cycle, with the
SRAM port timing, the three result registers and the valid bits. The model
check note gives its sizes, results and what it leaves out.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (read and write)
     - Port 1 (read)
   * - ``u_density0/u_sram`` .. ``u_density3/u_sram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - write-back from W, density window
     - bin read of each request without a match
   * - ``u_model/u_model_a``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - cut read of lane 0, model window read and write, broadcast read
     - cut read of lane 1
   * - ``u_model/u_model_b``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - cut read of lane 2, model window write
     - cut read of lane 3

The macros register address, data and selects at the rising edge and access
the array at the falling edge. The typical view gives read data 0.34 to 0.48 ns
after the falling edge, and the simulation model 3 ns after it. Read data is
registered at the next rising edge before any logic uses it. A read and a
write of one word at the same edge give undefined read data.

- A density word is addressed by the bin ``{eta, phi}``. The blend writes rho
  in bits 19:0 and zeros above. A window write may store any 32 bits, and
  clusters use bits 19:0. The contents survive both resets, and the valid
  vector decides whether a word is used.
- The model memory map is given in the interface note, section Model memory
  map. Both copies hold the same words because a window write goes to
  both. Copy B serves only cut reads.
- The cut of lane n is read at word 384 + ``index[7:1]`` at edge 8 and
  captured at edge 9. The density unit selects bits 11:0 or 27:16 by
  ``index[0]``, delayed to edge 9.
- Port 0 of each SRAM is shared between cluster traffic and APB or broadcast
  accesses. They do not meet, because window accesses and ``BROADCAST`` are
  refused while busy and the run bit cannot be set while a broadcast runs.

Data widths and fixed point
---------------------------

The arithmetic is defined in the interface note, section Processing of one
cluster. The widths below follow from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
     - Range
   * - energy
     - unsigned integer
     - 12
     - 0 to 4,095
   * - rho
     - unsigned 12.8
     - 20
     - 0 to 4,095.996
   * - ``energy << 8``
     - unsigned 12.8
     - 20
     - 0 to 1,048,320
   * - blend operands and result
     - signed
     - 21
     - -1,048,575 to 1,048,575
   * - ``AREA_FACTOR``
     - unsigned 2.6
     - 8
     - 0 to 3.984 (1.0 is 64)
   * - product ``rho x AREA_FACTOR``
     - unsigned 14.14
     - 28
     - 0 to 267,386,625
   * - pileup energy ``product >> 14``
     - unsigned integer
     - 14
     - 0 to 16,319
   * - corrected energy
     - unsigned integer
     - 12
     - 0 to 4,095
   * - leaf
     - signed
     - 10
     - -512 to 511
   * - ensemble sum
     - signed
     - 14
     - -5,120 to 5,110 at T = 10
   * - score, cut
     - signed
     - 12
     - -2,048 to 2,047
   * - density bin
     - unsigned
     - 2
     - 0 to 3

The blend is done on 21-bit signed values because the difference
``(energy << 8) - rho`` lies between -(2^20 - 1) and 2^20 - 1. The result
still fits 20 bits unsigned. For a shift k of at least 1, an arithmetic shift
of a positive difference gives a value from 0 up to the difference, and of a
negative difference a value from the difference up to -1, since it rounds
towards minus infinity. ``rho_next`` therefore lies between ``rho`` and
``energy << 8``, both of which fit 20 bits. A shift of 0 would drop the
history, which is why ``BLEND_SHIFT`` is at least 1.

The product of the 20-bit rho and the 8-bit area factor has 28 bits, with
8 + 6 = 14 fractional bits. Its largest value is (2^20 - 1)(2^8 - 1) =
267,386,625, so the pileup energy after ``>> 14`` is at most 16,319 and needs
14 bits. The product is not negative, so the shift rounds down to whole
energy units. The subtraction is made only when the pileup energy is below the
energy, and the corrected energy is 0 otherwise, so it fits 12 bits. For
example, energy 200 with rho 3.0 (768) and area factor 1.0 (64) gives a product
of 49,152, a pileup energy of 3 and a corrected energy of 197.

Each ensemble sum of T leaves needs 14 bits at T = 10. The score is the
selected sum saturated to 12 bits, and the comparison with the cut is signed.

Resets
------

Both resets are synchronous and active low. Each clears only state of its
domain, and the interface note, section Resets, states the outcome at the
ports.

``rst_n``
~~~~~~~~~

``rst_n`` passes two register stages before it clears anything. In the top
these are the two registers of ``reset_stages``. The first drives the ``rst_n``
port of each lane, and the lane registers it once more at its port. A
register with a reset therefore sees the pin two edges late in either level.
Valids, control state, counters, the density valid vectors and the output
records have a reset. Other data registers, the node and parameter registers,
the memories, the shadow settings and the ``clk`` copy of the run bit have
none.

The cluster valid travels beside the reset stages instead of through a reset.
The input station ANDs it with the ``rst_n`` pin and the lane input ANDs it
with the first stage. Neither register has another reset.

Let edges m0 to m be those that sample the pin low. The effects are:

- The first stage is low after edges m0 to m and the second stages after
  m0 + 1 to m + 1. Registers with a reset are cleared at edges m0 + 2 to
  m + 2, and the reset wins over any other load at those edges.
- No cluster is accepted at edges m0 to m.
- A cluster accepted at edge a before m0 has its stages load at edges a + 1 to
  a + 11. Only the first of these, the lane input, has no reset. The cluster is
  lost when a + 11 >= m0 + 2, that is a >= m0 - 9. In each lane the nine
  clusters accepted at m0 - 9 to m0 - 1 are lost. The one accepted at m0 - 10
  leaves the output station at m0 + 1 and reaches the east pins.
- A cluster presented at m + 1 is accepted. Its lane input loads at m + 2
  from a first stage that is already high, and the clearing at m + 2 does not
  touch that register. Its next stage loads at m + 3, after the last clearing
  edge. It is scored with the kept model, and it and later clusters start
  every bin from rho = 0.
- A write-back whose W was loaded at m0 + 1 still reaches the SRAM at m0 + 2,
  but the valid bit set at that edge loses to the reset, so the word is not
  used.

The interface note asks for ``rst_n`` to stay low for at least two ``clk``
cycles (m >= m0 + 1). A single low sample already clears all registers with a
reset on one edge, so the logic does not depend on the width, and the minimum
is margin for the sender.

The ``clk`` half of the bridge is not reset by ``rst_n``. It answers each
access with PSLVERR and changes nothing while the top's second stage is low,
so a handshake is never cut in half. ``STATUS`` bit 4 shows that stage through
a synchronizer.

A broadcast cut by ``rst_n`` leaves ``model_loaded`` clear. Let r be the edge
at which copy A takes the read of word 322. The capture register that drives
``config_data`` loads at r + 1 with ``config_valid`` and ``config_address``.
The lanes register the bus at r + 2 and store the word at r + 3, and the
engine sets ``model_loaded`` at r + 4 if it has not been cleared since the
start. A reset that keeps any lane from storing any word clears that lane's
bus register on or before r + 2. The engine sees the same reset through the
same two stages, so it is cleared on the same edge and does not set the bit. A
reset that clears the engine at r + 3 or r + 4 only cancels a broadcast that
had in fact completed, which is safe. At T = 6 the engine reads
2 x 96 + 3 = 195 words and sets ``model_loaded`` 199 cycles after the start.

``apb_presetn``
~~~~~~~~~~~~~~~

``apb_presetn`` clears the ``pclk`` registers. The run bit falls and the bit
behind ``STATUS.model_loaded`` is cleared on each edge that samples the pin
low. The settings return to their reset values one ``pclk`` cycle later, on
each edge after one that sampled it low, through a register that holds the
pin's last sample. A synchronizer brings the pin into ``clk``, where it resets the
``clk`` half of the bridge, clears ``model_loaded`` and stops the broadcast
engine. A new broadcast is then needed before the run bit can be set.

The memories, node and parameter registers, density valid bits, counters and
shadow settings are kept. Clusters already accepted are decided normally.
The ``clk`` copy of the run bit falls two or three ``clk`` edges after the
``pclk`` edge that cleared it (four when the first synchronizer stage resolves
late), and the input station ignores clusters from the
edge after that. ``apb_pready`` stays low while the pin is low.

``apb_presetn`` must stay low for at least two ``pclk`` cycles (80 ns). The
``clk`` synchronizer then samples it low on at least five edges, so the
``clk`` side sees any reset that the ``pclk`` side saw.

Clock domains and crossings
---------------------------

Only the APB register block and the ``pclk`` half of the bridge run on
``pclk``. The signals between the domains are listed below. The flow bounds
each crossing path by a maximum delay of one ``clk`` period, ignoring clock
latency, with no hold check, and the sign-off configuration lists each crossing
with its scheme.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``CONTROL.run``
     - ``pclk`` to ``clk``
     - synchronizer
   * - ``BLEND_SHIFT``, ``EDGE0`` to ``EDGE2``
     - ``pclk`` to ``clk``
     - held data, copied on the rise of the synchronized run bit
   * - ``apb_presetn``
     - pin to ``clk``
     - synchronizer
   * - bridge request
     - ``pclk`` to ``clk``
     - synchronizer on a toggling level
   * - address, write flag, write data
     - ``pclk`` to ``clk``
     - held data, taken after the synchronized request
   * - bridge acknowledge
     - ``clk`` to ``pclk``
     - synchronizer on a toggling level
   * - error flag, read data
     - ``clk`` to ``pclk``
     - held data, taken after the synchronized acknowledge
   * - busy, ``model_loaded``, broadcast running, ``clk`` reset
     - ``clk`` to ``pclk``
     - synchronizer, one for each

The settings are copied at the first ``clk`` edge at which the synchronized run
bit is 1 and its delayed copy is 0, which is also the first edge at which the
input station can accept a cluster. The crossing bound of one ``clk`` period
makes the first synchronizer stage certain to see the new run bit at the
second ``clk`` edge after the ``pclk`` edge that set it. The copy therefore
falls on the third or fourth edge, at most 50 ns after the ``pclk`` edge, or
on the fifth (62.4 ns) if the first stage resolves too late for the second.
Every APB transfer takes at least two ``pclk`` cycles, and the registers add no
wait states, so the settings were last written at least 80 ns before that
``pclk`` edge and cannot change until 80 ns after it, even when software writes
them in the very next access or asserts ``apb_presetn`` in the next cycle,
whose clearing of the settings waits one more edge. Release 1.0 cleared them on
the edge that sampled the pin low, 40 ns after the ``pclk`` edge, which could
come before the copy and give the shadows a mix of old and reset bits. They are stable at the copy, and the first
cluster uses them at its blend six edges later. The shadows are reloaded only
by a rise of the synchronized run bit, so a setting written while the block
runs takes effect at the next start, and ``rst_n`` neither clears nor reloads
them.

At the slow corner of top-29 the settings' ``pclk`` pins lead the run bit's by
at most 0.058 ns, the shadows' ``clk`` pins trail the first synchronizer stage
by at most 0.045 ns, and the largest hold time in the Liberty table of the
shadow flip-flop (sedfxbp_2) is 0.317 ns. That leaves 17.2 ns with the fifth
edge and the full crossing bound, and 28.4 ns with the run bit's own path of
1.31 ns. The bench run ``test=apb_access`` writes ``BLEND_SHIFT`` in the
access right after the one that sets the run bit, and the run's records and
density words must still follow the old shift while the next start takes the
new one.

For an access at 0x0100 and above, the ``pclk`` half holds the address, write
flag and data from the setup phase until the transfer ends, and flips its
request level. The ``clk`` half sees the flip through a synchronizer, takes the
fields, performs the access, holds the error flag and read data, and then
flips its acknowledge level. That level reaches the ``pclk`` half through a
synchronizer and completes the transfer. A transfer takes about eight ``pclk``
cycles.

The four status bits are independent levels, so each has a separate
synchronizer. ``STATUS.model_loaded`` reads a ``pclk`` bit that a completed
``BROADCAST`` write and ``apb_presetn`` clear and that only a rise of the
synchronized ``model_loaded`` sets. After a ``BROADCAST`` write, software
therefore does not see the loaded state of the previous model, whatever the
synchronizer delays.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

- At T = 8 the 5,200 node and leaf bits are scan flops of about 26.3 um2 each,
  137,000 um2 in all. The feature selects add about 60,000 um2 and the rest of
  the lane about 78,000 um2, so the lane has about 275,000 um2 of cells
  (estimate).
- At 50% starting utilization the core is 550,000 um2. With the long side on
  the spine at 2:1 that is 1,050 x 525 um (estimate).
- All pins are on the spine-facing edge, 201 pins on 1,050 um or about 5 um
  each. ``clk`` is at the middle, the cluster and decision pins are near it,
  the 54 ``density_*`` pins are on one half, and ``config_*``, ``rst_n`` and
  the scan pins are on the other.
- The lane is routed on met1 to met4. Its supply pins are its met4 stripes.

The trial synthesis replaced these estimates. At T = 6 the lane has
247,808 um2 of cells and 4,735 registers, which gives a core of
1,073.64 x 538.56 um in a die of 1,084.68 x 549.44 um. The placed lane came to
50.0% with scan flops, clock gates and taps (run lane-8). The derivation is in
the trial synthesis record in runs/.

Top core
~~~~~~~~

Utilization of the top means the standard cells of both levels plus the SRAMs
over the top's core, on the placed netlist with scan flops and clock gates,
before the clock tree and repair. scripts/check_floorplan measures it.

- The four lanes' cells (1,100,000 um2), the top's own cells (145,000 um2) and
  the SRAMs (4 x 479.78 x 397.5 plus 2 x 683.1 x 416.54, 1,332,000 um2) come
  to 2,577,000 um2 (estimate).
- At 46% the core is 5.60 mm2, a square of 2,370 um (estimate). The die size
  is fixed from the frozen netlist at RTL freeze.
- The sign-off command's figure counts each lane at its outline, which gives
  about 66% for the same core. The README gives both figures.

At T = 6 the same measure on the trial synthesis gives a core of
2,426.96 x 2,426.24 um in a die of 2,447.20 x 2,448.00 um, which placed at
46.0% (run top-5), with a 24.84 um channel (54 sites) between the west and
east lanes. The figures below are the plan's derivation at the estimated
size. The flow places the lanes and SRAMs by script from the core it is
given, with the same margins.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 890cdaf, with six trees per ensemble. On its
netlist the flat measure gives 46.3% on a core of 2,426.96 x 2,426.24 um
(run top-7), so the top's outline is fixed at a die of 2,447.20 um wide and
2,448.00 um high, with the core 10.12 um (22 sites) from the west and east
die edges and 10.88 um (4 rows) from the north and south edges. The lane's
outline stays at 1,084.68 x 549.44 um (50.3% on the same netlist, run
lane-11).

The lanes sit in a 2x2 grid. The lane rows touch the north and south core
edges, and the west and east lanes are 25 um apart. This leaves west and east
margins of (2,370 - 2 x 1,050 - 25) / 2 = 122.5 um, and a spine of
2,370 - 2 x 525 = 1,320 um between the rows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_lane0``
     - north-west
     - R0
   * - ``u_lane1``
     - north-east
     - MY
   * - ``u_lane2``
     - south-west
     - MX
   * - ``u_lane3``
     - south-east
     - R180

In these orientations each lane's pin edge faces the spine, and the
density pins face the west or east end of the die, above or below the lane's
density SRAM. The lane centre columns lie at x = 647.5 um and 1,722.5 um
from the core's west edge.

The spine holds two rows of SRAMs. The north row is density 0, model A,
density 1 in R0, and the south row is density 2, model B, density 3 in MX, so
port 1 faces the lanes and port 0 faces the centre of the spine.

- Along a row, the density SRAMs keep 60 um from the core edges (x = 60 to 540
  um and 1,830 to 2,310 um) and the model SRAM is centred (843 to 1,527 um).
  The gaps of 304 um between them contain the lane centre columns, about
  108 um from the nearer SRAM.
- Each SRAM keeps a 60 um channel on all sides, covered by a soft placement
  blockage so that the placer does not fill it and the channel mouths do not
  overflow.
- Port 1 read data must be registered within 100 um of the ``dout1`` pins,
  which face the lane. The channel between each row and its lanes is therefore
  90 um, the 60 um blockage plus a 30 um band for those registers, the density
  request registers and the port 1 address drivers.
- The centre channel between the rows is then 1,320 - 2 x (90 + 416.5) = 307
  um, of which 187 um lies outside the blockages. The top's cells need
  about a third of that band.

The routed floorplan widens two of these margins. At 60 um, the global route
of the first top with a clock tree left about 6,000 gcells over capacity at
the west end of the north half, where lane 0's pins, the APB bus from the
north edge and the cluster wires of lanes 0 and 1 share the band above
density 0 and the strip beside it (run record on the top's clock tree and
routing). The flow therefore keeps each SRAM row 100 um from its lanes and
each outer SRAM 120 um from the core edge. The gaps between the SRAMs of a
row are then 272 um and still hold the lane centre columns, and the centre
channel is 287 um. A global route of that placement left 71 gcells over
capacity.

The centre channel holds the input stations and the APB block at its west end,
the output stations at its east end, each density unit beside its SRAM's port
0, and the broadcast engine and the model store's port 0 capture registers in
the middle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n`` and the four cluster inputs, 262 pins on the spine
   * - east
     - the four decision outputs, 132 pins on the spine
   * - north
     - the 87 APB pins, above the west margin
   * - south
     - the 25 scan pins, above the west margin

The APB and scan pins sit above the west margin so that their wires reach the
west end of the centre channel without crossing a lane. At the met2 pitch the
87 APB pins need about 40 um of the 122.5 um.

Clock
-----

A scripted H-tree on met4 and met5 carries ``clk`` from its pin to the four lane
clock pins.

- The trunk runs on met5 from the pin, on the spine centre line at the west
  edge, to the die centre, 1,185 um.
- The crossbar runs on met5 along the same line to the two lane centre
  columns, 537.5 um each way. Its west arm shares the line with the trunk, so
  it takes a separate met5 track.
- The legs run on met4 from the crossbar ends through the row gaps to the
  lane pins, 660 um north and south.
- Each path from the pin to a lane pin is about 2,380 um long. Buffers are
  placed by the script at the centre, the crossbar ends and fixed points along
  trunk and legs, and the wires have double width and spacing.
- The wires of the trunk, the crossbar arms and the legs are drawn by script
  (``flow/classifier/htree_wires.tcl``), not left to the routers. Each arm
  takes one track, chosen against the met4 and met5 straps, the SRAMs and the
  lanes, and each buffer pin is reached by a via stack of its own. The wires
  are special wiring through both routes, so neither router can move them,
  and become routed wiring of the same shapes before fill and extraction.
  The buffers are placed with their inputs clear of the met4 straps, and the
  legs' loads with their inputs on the leg's column.
- ``make tap-arrival`` reports the arrival at each lane pin at each corner,
  ``make clock-report`` the insertion of both levels and the skew over every
  ``clk`` sink, the SRAM clock pins included, and ``make htree-layers`` the
  tree's wires by layer. Release 1.1.1 (run eco2-3) has a lane pin spread of
  0.076 ns and a skew of 0.623 ns at the slow corner, and no H-tree wire
  below met4. Release 1.0 had 0.747 ns of skew with the SRAM clock pins.

The top's registers and the SRAM clock pins hang on clock-tree subtrees
that start at the crossbar ends and the legs. Their latency is matched to the
lanes' mean register arrival. A boundary path then shares trunk and crossbar
between launch and capture, and only the local branches differ.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Plan
   * - insertion delay, pin to any flop
     - 6.0 ns
     - about 2.5 ns to the lane pins and 2.0 ns inside a lane, 4.5 ns in all
   * - skew across both levels
     - 0.7 ns
     - 0.15 ns between lane pins, 0.55 ns left for the lanes and the top's
       subtrees
   * - spread of the four lane pin arrivals
     - 0.15 ns
     - equal wire lengths and buffer positions

Inside a lane the tree starts at the pin in the middle of the spine-facing edge,
so the farthest flop is about 1,050 um away.

Power grid
----------

- The lane has met1 rails and met4 stripes. The stripes are its supply pins.
- The top has a met4 and met5 mesh that ties to the lane stripes, and to the
  SRAM supply (``vccd1``, ``vssd1``) from met5. The supply enters at pins on
  the ends of the met5 straps on the west and east edges.
- The mesh leaves the H-tree tracks free, met5 along the spine centre line and
  met4 in the leg columns.

A lane cell sees the drop of the top's grid at the lane's stripes plus the drop
inside the lane. The 3% static limit is therefore split into 2% for the top
(36 mV at 1.8 V) and 1% for the lane (18 mV), and each level is checked against
its share. Both analyses assume 6 mW for each SRAM.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Each port has
a sky130_fd_sc_hd__buf_2 driver and a 15 fF load.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left for the block
   * - cluster pins to the input station
     - input delay 5.0 ns
     - 7.1 ns
   * - output station to the decision pins
     - output delay 5.6 ns
     - 6.5 ns
   * - APB pins, in and out
     - 16 ns on ``pclk``
     - 23.6 ns
   * - scan pins in ``shift``
     - 20 ns
     - 29.6 ns
   * - lane input port to its register
     - 2.0 ns (lane input delay 10.475 ns)
     -
   * - lane register to its output port
     - 1.5 ns (lane output delay 10.975 ns)
     -
   * - spine part of a boundary path
     - 12.475 - 2.0 - 1.5 - 0.35 = 8.6 ns
     - about 8.5 ns after OCV

The longest spine path runs from the input station at the west end of the
centre channel to an east lane's pins at its centre column, about 1.45 mm along
the spine and 0.66 mm across it. Its 2.1 mm of buffered wire fit the 8.5 ns.

Hold on boundary paths is fixed on the top side, in the spine. The four lanes
share one layout but see different clock arrivals, so a fix inside the lane
would have to suit all four.

- We budget 0.5 ns of delay per boundary bit at the fast corner.
- A lane has 195 boundary bits (65 cluster, 33 decision, 22 density request,
  20 rho, 12 cut, 42 broadcast and ``rst_n``), about 800 for four lanes.
- The hold buffers come to about 15,000 um2 (estimate). That is 1.2% of the
  whole design's 1,245,000 um2 of cells, against the 8% limit, and about 10%
  of the top's own cells.
- The 8% limit is counted over both levels and all four lanes. The top's
  share is reported beside it.

SRAM read data is valid about 6.8 ns into the cycle, the falling edge at 6.24 ns
plus 0.48 ns with the 10% derate (an estimate from the typical-only view). The
capture register has the rest of the cycle. ``dout`` may drive only 27.6 fF, so
each capture register is placed within 100 um of its pins.

The SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to a 0.04 ns
transition, which no sky130hd cell meets at the slow corner. A buf_8 into the
6.9 fF pin alone gives about 44 ps. The SDC sets a transition on those nets
that the flow can meet, and the 124 pins are listed under
``[[timing.macro_pin]]`` in the top's sign-off configuration with that reason.
SRAM address and control pins are driven from registers, through at most one
2:1 multiplexer.

Scan
----

Both levels have full scan. The clock gates are open while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
   * - 0 to 7
     - lane n carries chains 2n and 2n + 1
     - ``clk``
   * - 8 to 10
     - the top's ``clk`` registers
     - ``clk``
   * - 11
     - the top's ``pclk`` registers
     - ``pclk``

- Shift runs at 20 MHz on both clocks. No chain mixes the clocks, so no lockup
  latches are needed.
- No chain ends on the first stage of a synchronizer, because the crossing
  check requires that stage to feed only the second.
- The chains are stitched by location after placement, and shift paths are
  repaired for hold in the ``shift`` mode.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Static IR limit
     - Routing
   * - ``lane``
     - signoff/lane.toml, with the locked lane limits and the lane's port
       budgets
     - 1%
     - met1 to met4
   * - ``classifier``
     - signoff/classifier.toml, with the locked classifier limits
     - 2%
     - met1 to met5

- Both levels are timed in ``func`` and ``shift`` with the clocks ``clk`` and
  ``pclk``. These names are fixed by the locked limits.
- The lane is run whole before the top, and the top's levels check needs that
  run on the same GDS and RTL. The lane is tested where it stands, by the top's
  testbench, and by a testbench of the lane alone for bus words that the top
  never sends. Its power comes from the top's workload run.
- The size check holds each synthesized netlist to 1.5 times the cell count in
  its locked limits (36,000 for the lane, 28,000 for the top).

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured by
   * - ``bench_decisions_per_us``
     - at least 320
     - ``FIGURE decisions_per_us`` of ``test=workload``
   * - ``bench_latency_cycles``
     - at most 16
     - ``FIGURE latency_cycles``
   * - ``bench_latency_spread_cycles``
     - 0
     - ``FIGURE latency_spread_cycles``
   * - ``die_area_um2`` (top)
     - at most 5,990,746 um2
     - the die of 2,447.20 x 2,448.00 um at the frozen outline
   * - ``die_area_um2`` (lane)
     - at most 595,967 um2
     - the die of 1,084.68 x 549.44 um at the frozen outline

The full rate is 4 / 12.475 ns = 320.64 decisions per microsecond, only 0.2%
above the goal. The workload run therefore counts decisions in a window of at
least 1,000 cycles that starts after the first decision and in which every
lane's input valid is high, and divides by the window at the testbench's clock
period. The pipeline fill stays outside the window.

The testbench checks each record and each APB response against the reference
model. Its runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``test=workload``
     - all lanes valid in each cycle, throughput and latency figures,
       activity for power
   * - ``test=same_bin``
     - clusters in one bin 1, 2, 3 and 4 cycles apart with idle cycles and
       other bins between, long runs in one bin, all lanes at once
   * - ``test=clk_reset``
     - ``rst_n`` alone in mid-traffic with the lost clusters checked, a
       cluster and an access in the first cycle after it, ``rst_n`` during a
       broadcast and during a window write, a density read after ``rst_n``
   * - ``test=apb_reset``
     - ``apb_presetn`` alone in mid-traffic and during a broadcast, an access
       in the first ``pclk`` cycle after it, the run bit refused until a new
       broadcast
   * - ``test=stop_drain``
     - run bit cleared under full traffic, then at once a model window write
       and a ``BROADCAST`` write
   * - ``test=apb_access``
     - register map and error responses, density preload after ``rst_n``,
       window read-back, counters
   * - ``test=broadcast``
     - broadcast at the built T, ``model_loaded`` timing, run refused during a
       broadcast, every feature index, feature equal to threshold, and every
       node threshold of both ensembles met at threshold - 1, threshold and
       threshold + 1 under three threshold sets
   * - ``test=extremes``
     - pileup correction at the extremes of energy, rho and area factor, score
       saturation, cut equality, blend shifts 1 and 8
   * - ``test=broadcast_end``
     - a model window read set up 12 cycles before the end of a broadcast
       (32T + 7 cycles after the setup of its ``BROADCAST`` write) is refused,
       a window read and a ``BROADCAST`` write set up 9 cycles after the end
       are taken, and words 323 to 383 are written but never used

The top's testbench leaves three mutants of the lane's draw alive, because
each changes only what a lane does with a configuration word that the
broadcast engine never sends, and no input at the top's ports shows them:

- bit 4 of the row stuck at 0 in the compare of set-0 tree 3. The tree then
  also takes row 19 (words 304 to 319), which the broadcast never sends.
- the bus valid stuck at 1 in two set-1 tree compares. The bus address holds
  a set-1 row with the valid low only after a broadcast that a reset cut
  short, and the run bit is then refused until a complete broadcast ends on
  word 322.

The top's testbench cannot force such words onto ``u_lane0``'s broadcast
port, because the sign-off command fails a bench that reaches inside the
design. The lane's sign-off therefore also runs a testbench of the lane alone
(``tb/lane_tb.sv``, two runs). It loads a model over the lane's own
``config_*`` port, checks 240 clusters against expectations computed from
this specification, then sends every address with the valid low and every
address outside the broadcast (96 to 159, 256 to 319 and 323 to 511) with the
valid high, carrying zero thresholds and a leaf of 400, and checks after a
reset that the same clusters give the same records. The second run uses the
full leaf range, so the score saturates. With it the lane's draw is caught in
full (30 of 30 and 20 of 20).

At the top one mutant of the draw is never caught by a run: bit 4 of the
broadcast engine's read address inverted once the last parameter word is
reached, so that the address rests at 338 with the bus valid low, which the
lanes ignore. The sign-off command sets it aside by its rule for idle RAM pins
when its analysis finishes in time, and otherwise lists it as a survivor, so
the top's figure is 20 or 19 of 20 control mutants from run to run. This
specification does not define the bus address while its valid is low, so no
test can hold it.

The lane testbench relies on the rules for ``config_*`` words given in the
interface note, section Lane partition ports. It does not check the density
request fields while their valid is low, nor ``scan_out``.

The project's own scripts cover what the sign-off command does not measure:

- flat timing of both levels with extracted parasitics, in both modes at the
  slow and fast corners
- clock insertion delay and skew across both levels, and the lane pin
  arrivals, at each corner
- hold buffer area over the whole design, with the top's share
- flat utilization of the top, utilization of the lane and the channel widths
- a scan shift simulation through every chain of both final netlists
- a short four-state simulation in which no control output is unknown after
  reset

CI runs ``signoff run --only lock,design,bench`` at both levels, with mutants
once the testbench passes and coverage from RTL freeze on, the lane flow
through global placement, ``signoff run --early`` at both levels and
scripts/check_floorplan. ``make signoff`` rebuilds both levels from a clean
checkout and runs the command and the scripts above, outside CI.
