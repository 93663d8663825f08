r04_signoff_groups: the sign-off groups that run before routing
===============================================================

The sign-off command was run on the groups that need no routed layout, each with its own output folder.
This is what CI runs at every landing, with the partition taken through placement first.

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Result
     - Input
   * - rcl_port
     - lock, design, bench, mutants
     - PASS (mutants 362 s at 4 cores)
     - RTL, bench through ``rcl_tb.dut.u_port0`` to ``u_port7``
   * - rcl_top
     - lock, design, bench, mutants
     - PASS (mutants 808 s at 4 cores)
     - RTL and bench
   * - rcl_port
     - early (lock, placement, sdc, constrained, exceptions)
     - PARTIAL, every check passed
     - placed DEF of ``r02_port_place``
   * - rcl_top
     - early (lock, sdc, constrained, exceptions)
     - PARTIAL, every check passed
     - synthesized netlist
   * - rcl_port
     - crossings, structure
     - PASS, after the crossings and the reserved metadata bits were listed
     - placed DEF of ``r02_port_place``
   * - rcl_top
     - crossings, structure
     - crossings PASS; structure PASS once the reserved bits were listed
     - placed DEF of ``r05_top_groute``

Lines from the reports:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 362 s
   figures: bench_parser_slot_pct=100 bench_credit_to_chunk_cycles=5
   PASS  structure    7 of 7 items passed, 19 s
   PASS  crossings    7 of 7 items passed, 75 s

The first crossings run on the partition listed five unlisted groups: the Gray pointers and drop count, the receive reset status, the FIFO words read on the core side, and the two raw resets.
Each is now listed with its scheme and reason.
The raw resets reach only two-flop synchronizers, which is the structure that the fix for asynchronous reset assertion (design review R15) requires.

The mutants at the partition left five survivors of 50 within the bars, in the end-byte masks of the decap and the receive FIFO, the FIFO's idle term, the status edge and one word's clock-gate enable.
At the top the five survivors were the merge's source select at reset, one bit of the APB slave's state, the arbiter's push mirror under reset, the register file's read enable during scan, and one FIFO word's clock-gate enable.
Each of them needs a directed test, which is not written yet.

At the top, the first crossings run loaded the partition's timing views at every corner, which were then written only at SS; the flow now writes one view a corner.
The next run stopped in netlist reading, because a buffer that the layout scripts inserted on the gather chain has the same name as a net.
Once the nets were renamed, the top's crossings passed (12 of 12 items, with the raw resets to the partitions, the scan inputs and the partitions' constant metadata bits listed as taken on their reasons), and structure passed but for four reserved bits of the return-stream metadata, which are now listed.

The flow's own check of the placed partition (legality with ``check_placement``, supply connection with ``check_power_grid`` on VDD and VSS, and ``check_setup`` for unconstrained endpoints and unclocked registers) passes, and failed as it should when run with constraints that lacked ``rx_clk`` (17,742 unclocked register pins, 35,608 unconstrained endpoints).

Two bench checks were then added for the survivors: zero bytes past every chunk's count at the parser pins, and a start word that meets the release of a receive reset.
They catch the decap's and the FIFO's end-byte masks and the receive-reset status edge, each seen failing on a copy of the RTL with that mutant.
The partition's mutants rose to 30 of 30 and 18 of 20 in control logic (300 s); the top's stayed at 26 of 30 and 19 of 20 (818 s).
The survivors left are listed in the Shrew-RCL verification document, section Surviving mutants, with the reason that each shows no difference at the pins that the documents define.
