Model check of the density pipeline
===================================

The read-modify-write pipeline of one density unit is modelled cycle by cycle
in Murphi (``model/density_pipeline.m``) and checked with rumur. We wrote the
model from the plan (section Pipeline and latency) and the interface
specification (sections Density and Where requests meet) before the RTL of the
density unit, to check that the forwarding stated in the plan gives every
cluster the result of the clusters before it in its bin. ``make model`` runs
it outside CI.

Model
-----

Every rule of the model except the window write is one rising edge of
``clk``. In each cycle a request
arrives in one of the bins or none arrives, or ``rst_n`` is low. The model
holds these registers:

- the request register (edge 4), stage 5 and stage 6,
- the write register W (edge 7), which drives port 0, and the forwarding
  registers W2 and W3 behind it,
- the read-data register (edge 6),
- the SRAM words, the port 1 output and the valid vector.

At each edge the request is compared with stage 5, stage 6 and W. The three
match flags travel with it and select W, W2 or W3 at the blend, newest first.
Port 1 reads the bin only when no flag is set, and the bin's valid bit is
registered with the request. Stage 6 blends from the selected write register,
else from the read-data register when the valid bit was set at the read, else
from zero. The read-data register loads only when stage 5 issued a read. Port
0 takes the write from W at the same edge that sets the bin's valid bit.

The SRAM performs both ports at the falling edge after the edge that took
them. No other register changes at the falling edge, so the model folds it
into the step of the rising edge. A read of the word that port 0 writes at the
same edge returns an undefined value, and so does ``dout`` between reads.

A density window write stores any rho in any bin and sets its valid bit. It
can only happen while every stage is empty, which is what ``STATUS.busy``
ensures in the block.

Abstraction and sizes
---------------------

The blend arithmetic is replaced by a version count. Rho 0 stands for
rho = 0, and each blend moves the bin to the next of the values 1 to 4
(``rho % 4 + 1``). At most three writes of one bin are in flight, so a read
that misses any of them differs from the reference.

The reference processes each request when it is accepted, one at a time in
arrival order, and holds one rho per bin. Every request carries the
reference's rho from before it, which is the value its blend must use.
``rst_n`` sets the reference to zero in every bin, and a window write sets it
to the written value.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Bins per lane
     - 3
     - 256
   * - Rho values
     - 5
     - 2^20
   * - Forwarding registers
     - 3 (``FORWARD_DEPTH``)
     - 3
   * - Lanes
     - 1
     - 4, each with its own SRAM

Two bins already give every combination of the three match flags. We use
three because it lets two different bins sit between a pair of the same bin,
and the run still takes seconds. Four bins give 737,492 states in 34 s.

Properties
----------

- Every blend uses exactly the reference's rho for its bin (assertion
  ``blend differs from the in-order reference``).
- No blend uses undefined read data (assertion ``blend used undefined read
  data``). Rumur also stops on any other read of an undefined value, so no
  SRAM word left unwritten since the last reset is ever used.
- After each write the bin's stored value, which is the SRAM word when the
  valid bit is set and zero otherwise, equals the reference after that cluster
  (assertion ``stored word differs from the in-order reference``).
- Every bin with no cluster in the request register, stage 5, stage 6 or W
  holds the reference's rho (invariant ``idle bins hold the reference rho``).
  This also covers resets and window writes.
- No deadlock, by rumur's default stuttering check. Because there are no
  stalls, every state has a request rule that changes it, and this check
  cannot fail.

Decisions in the model
----------------------

- The match flags are computed once, in the request stage, because port 1
  needs them there. They are carried through stages 5 and 6 and not
  recomputed.
- The valid bit is looked up in the request stage. It is set at the edge at
  which port 0 takes the write from W, and a reset at that edge wins.
- ``rst_n`` clears every stage and the valid vector at the same edge. The
  interface specification gives every register the same clearing edges
  (section Resets).
- The SRAM keeps its words through ``rst_n``, but with every valid bit clear
  nothing may use them. The model makes them undefined at each reset and at
  the start, so any use would be reported.
- A window write is a single step that only meets an empty pipeline.

Results
-------

Both runs use one thread (``rumur --threads 1``) and ``cc -O2 -mcx16``.
``make model`` takes about 7 s including generation and compilation.

.. list-table::
   :header-rows: 1

   * - Target
     - ``FORWARD_DEPTH``
     - States
     - Rules fired
     - Verifier time
     - Result
   * - ``make model``
     - 3
     - 127,526
     - 638,470
     - 3 s
     - no error
   * - ``make model-broken``
     - 2
     - 7,956
     - 11,250
     - below 1 s
     - assertion failed after 7 edges

``make model-broken`` builds a copy of the model with ``FORWARD_DEPTH`` set to
2, so the blend searches W and W2 only. The target succeeds when rumur rejects
that copy with an assertion.

Counterexample
--------------

The broken variant fails on two clusters of one bin, three cycles apart,
straight after reset. The trace below is rumur's, reduced to the lines that
matter.

.. list-table::
   :header-rows: 1

   * - Edge
     - Rule
     - State after the edge
   * - 1
     - request bin 1
     - A in the request register, expects 0
   * - 2
     - no request
     - A in stage 5, read issued, valid bit clear
   * - 3
     - no request
     - A in stage 6
   * - 4
     - request bin 1
     - A in W with rho 1, B in the request register, expects 1
   * - 5
     - no request
     - port 0 has taken A's write and set the valid bit, B in stage 5 with a
       read of the same word and the valid bit clear
   * - 6
     - no request
     - B in stage 6 with no match flag, A in W3
   * - 7
     - no request
     - B blends from zero, ``blend differs from the in-order reference``

When the bin is already valid, the same distance shows the other symptom. With
both data assertions and the invariant removed from a copy of the broken
model, rumur stops at ``blend used undefined read data`` on the sequence A, A,
idle, idle, A in one bin. The third cluster reads the word that the second
writes at the same edge.

Both sequences must be directed cases of the testbench run ``test=same_bin``.
Because the valid bit is looked up with the read, the first fails in
simulation whatever the SRAM returns. The kit's behavioural model does not
drive X on this collision. It prints a warning, and the read returns the old
or the new word depending on event order, which can hide the second case.

One-line edits
--------------

We also ran a few one-line edits of the correct model to see which parts of
the plan carry the function. They are not kept in the model.

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - W3 searched before W (priority reversed)
     - fails, ``blend differs from the in-order reference``
   * - rst_n keeps the valid vector and the words
     - fails, invariant
   * - window write allowed while clusters are in flight
     - fails, ``blend differs from the in-order reference``
   * - port 1 read issued also on a match
     - passes, 127,526 states
   * - read-data register loaded in every cycle
     - passes, 127,526 states
   * - valid bit looked up at the blend instead of at the read
     - passes, 127,526 states

Suppressing the read on a match and qualifying the read-data register do not
change any rho, because a blend with a match never selects the read data.
Both keep undefined data out of the read-data register, which matters for
four-state simulation, and the suppression also keeps the kit model's
collision warning silent. The plan keeps both.

What the model leaves out
-------------------------

- The rho arithmetic (energy, ``BLEND_SHIFT``, 21-bit signed values), the rho
  output register, the density bin and the cut lookup.
- The lane, the other three density units, and the run bit.
- The window read, the APB handshake and the timing of ``STATUS.busy``, which
  appears only as the condition that the pipeline is empty.
- Registers that leave reset on different edges, and the minimum width of
  ``rst_n``.
- Timing. The model says nothing about closing the blend loop in 12.475 ns.
- The RTL itself. The model checks the pipeline of the plan, and the density
  unit's RTL is tested against the same cases by the testbench.

For the specification
---------------------

- Three forwarding registers are needed and are enough. At distance 3 the
  read and the write of one word are taken at the same edge, and at distance
  4 the write was performed at the falling edge before the read was taken.
- A window write must only meet an empty pipeline. The busy rule of the
  interface specification provides this.
- The valid vector and every stage of the density unit must clear on the same
  edge. A write-back taken at a clearing edge may change the SRAM word, but
  the bin then reads zero.
