r01_synthesis: first synthesis of both levels
=============================================

Both levels were synthesized from the full RTL at the slow corner with RVT and LVT cells, the SRAM and register-file views read last, and the functional constraints of each level (``make synth``).
The partition is synthesized alone and the top with the partition as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um²)
     - Worst path (synthesis estimate)
   * - rcl_port
     - 39,628
     - 22,684
     - 139
     - 8,684
     - ``u_decap.in_meta[0]`` to ``u_decap.g_slot[0].slot_q[548]``, +17 ps
   * - rcl_top
     - 23,416 (17 macros)
     - 6,749
     - 0
     - 3,479 of cells
     - 32-bit APB counter increment, +1 ps

The estimate is built to just meet the clock, so its slack is small by design.
OpenSTA on the same netlists with ideal clocks and no wires gave +200 ps on ``core_clk`` in the partition and +74.5 ps in the top.

The partition is larger than the plan's estimate of 25,000 cells because the receive FIFO holds 128 words of 136 bits (17,408 flops and a 13,000-cell read multiplexer) instead of 64.
The depth follows from the round-robin share that a port is guaranteed while it merges a 1,792-byte looped frame (Shrew-RCL specification, section Sizes and margins).
``STAGE_DEPTH`` stays at 2, the smallest allowed value, since every larger value moves the partition further from the estimate.
Both levels lie under their cell ceilings (50,000 and 36,000).

Both netlists were proved equal to the RTL by the equivalence checker (exit 0, about a minute each).
