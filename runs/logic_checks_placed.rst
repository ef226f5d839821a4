Logic checks on the placed databases
====================================

Before any routing we ran the sign-off command's logic checks on the placed
databases, with a scratch copy of each level's configuration whose ``odb``
pointed at ``3_place.odb`` (runs lane-8 and top-5). The results say where the
configurations stand. They are not a sign-off run.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - First result
     - Cause and change
     - Second result
   * - lane
     - size
     - PASS, 21,413 synthesized cells
     -
     -
   * - lane
     - gatesim
     - PASS, 16 of 16 (synthesized and placed netlists, random and all-ones starts)
     -
     -
   * - lane
     - crossings
     - PASS
     -
     -
   * - lane
     - structure
     - FAIL, 9 unread inputs (``config_data[12]`` to ``[15]``, ``[27]`` to ``[31]``)
     - No model word uses those bits. Listed under ``[[allow]]`` with that reason.
     - not rerun
   * - top
     - size
     - PASS, 11,335 synthesized cells of its own
     -
     -
   * - top
     - structure
     - FAIL, ``apb_paddr[0]`` and ``[1]`` unread
     - Byte address, word registers. Listed under ``[[allow]]``.
     - PASS
   * - top
     - crossings
     - FAIL, 129 crossings unlisted
     - Listed: six two-flop synchronizers, ``apb_presetn`` and the ``clk``
       reset state as reset crossings, and three qualified groups (request
       fields, response data, shadow settings).
     - PASS, 8 of 8

The command's own lines::

    fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": config_data[12], ...
    fail unlisted/func: 129 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to u_bridge.u_presetn_sync.stage1 (clk), ...
    PASS  crossings    8 of 8 items passed, 18 s
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

Not run: equivalence, the RTL check and gatesim at the top, which need the
final netlists, and the shift mode of the crossings check, which the command
does not search for a mode that only shifts chains.
