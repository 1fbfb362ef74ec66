==========================================
Trial synthesis and the wait-pool depth
==========================================

The first synthesis of the full RTL, with the wait pool at 64 entries, was run through the flow's synthesis step with LVT cells only (``make synth``, ``ASAP7_USE_VT = LVT SLVT``, SLVT left to repair). The flow's cell count reported:

.. code-block:: text

   cells                       82264
   buffers                     11110
   flops                       10292
   clock_gates                    64
   cells, no buffers or ties    71152
   cell area um2             10745.4

The plan estimated 48,000 cells. Counts by unit from a hierarchical Yosys run with ASAP7 LVT cells show where the difference lies:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Wait pool with 64 entries (entries, age matrix, select and payload mux)
     - about 41,800
     - 20,000
   * - Scoreboard with slot state, valid bits and owner flags
     - about 18,500
     - 13,000
   * - Retire and release
     - 5,323
     - 3,000
   * - Ingress
     - 2,944
     - 4,000
   * - Dispatch merge and output
     - 1,433
     - 2,500

The age matrix alone (2,016 pair flops with their select terms) and the 64:1 payload multiplexers of the four dispatch lanes take most of the pool. The 1,024 valid bits and 256 owner flags, each with its own set and clear decode, take most of the scoreboard.

The specification allows 48 to 96 entries and asks for the value nearest 48,000 cells, which is the smallest, 48. With 48 entries the flow counted 67,700 cells (58,024 without buffers) and 8,758 um2 of cells. The count is still 41% above the plan's estimate and below the locked ceiling of 96,000. The outline is derived from this synthesis, so the die is larger than the plan's 150 by 100 um (see the placement records).
