r22_stage_depths: the bench at STAGE_DEPTH 3 and 4
===================================================

Sign-off builds the bench at the committed ``STAGE_DEPTH`` of 2 only, so depths 3 and 4, which the architects accept, had been run only in the pipeline model, and ``signoff/pending`` listed ``stage_depth_3_4``.
``make bench_depths`` now runs every bench test at both depths in the simulator, on copies of ``rcl_pkg`` and ``rcl_bench_pkg`` with the constant changed, with seed 1 and, for every run but ``apb``, seeds 2 and 3.
The RTL is unchanged.

First run
---------

On the bench as it stood, 62 of the 68 runs passed.
``fifo_positions`` failed at both depths with every seed:

.. code-block:: text

   FAIL depth 3 fifo_positions seed 1: 60000.000 ns ERROR watchdog: run fifo_positions still going after 60000 ns
   FAIL depth 4 fifo_positions seed 1: 60000.000 ns ERROR watchdog: run fifo_positions still going after 60000 ns
   bench_depths: 62 of 68 runs pass at STAGE_DEPTH 3 4 in 32 s

The fault is in the bench.
Each round returned ``STAGE_DEPTH`` credits per port but refilled the words of two chunks, so at depth 3 and 4 every FIFO lost one or two chunks a round and never stood full again.
Once the ports ran dry the block held 16 unused credits, the parser model returned no more, and the round waited for its allowance until the watchdog.
Cut to 40 rounds at depth 3, the run ends and reaches 1 of 128 places on every port.
The round now returns two credits per port at every depth, which the derivation of the run assumes, and every port still holds at least two staged chunks, so the round robin grants each exactly two.

Other expectations that held 2
------------------------------

Three more expectations depended on the depth without failing:

* ``credits`` measured its line backlog from the fourth chunk. At depth 4 the fifth and sixth chunks still came from staging, so 28 chunks took 141 cycles against 147 allowed, 6 cycles of slack where depth 2 has none. It now starts at chunk ``STAGE_DEPTH`` + 2 and is exactly at its bound at every depth.
* The reference model allowed 12 chunks of one port in flight. That covers the window and staging at depth 2 only, so it is now 2 x ``STAGE_DEPTH`` + 8 (14 and 16).
* ``looped`` only reported the rate of one port alone. It now fails above ``STAGE_DEPTH`` / 7 chunk per cycle plus the chunks in flight, which catches a window that reads past its depth.

Finding R4 of the design review asks for a bench run at each depth with the decap full behind a waiting merge.
``credits`` had no such case, although the specification's test plan lists it, so it now holds port 2's merge in a 1,280-byte line frame with withheld credits while a 28-chunk looped frame with skew 1 becomes ready, then returns single credits.
The bench cannot see the decap, so a probe outside the bench, which read ``u_port2.u_decap`` and was not committed, confirmed the fill once with seed 1: every read slot and the carry were full for 226, 220 and 214 cycles at depths 2, 3 and 4.
Depth 5, which the decap's and the merge's slot counters cannot hold, fails at once (``make bench_depths_bad``):

.. code-block:: text

   PASS depth 5 looped: port 1: chunk without start outside a frame (meta 0000000000002041)
   PASS depth 5 workload: port 7: chunk without start outside a frame (meta 0000000000002007)

Results
-------

.. code-block:: text

   bench_depths: 68 of 68 runs pass at STAGE_DEPTH 3 4 in 32 s
   INFO line backlog of port 0: 26 chunks after chunk 6 in 136 cycles, 6 of them frame starts
   INFO looped, port 4 alone window: 1000 cycles, parser slots used 53.5%, looped 53.5%, return stream offered 60.3% and took 90.7% of offers
   PASS  bench        24 of 24 items passed, 39 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing at depths 3 and 4
     - 62 of 68
     - 68 of 68
   * - ``fifo_positions`` at depths 3 and 4
     - watchdog at 60 us
     - 128 of 128 places on every port
   * - ``credits`` line backlog at depth 4
     - 28 chunks in 141 cycles, 147 allowed
     - 26 chunks in 136 cycles, 136 allowed
   * - ``looped`` one port alone at depth 2, 3 and 4
     - reported only
     - 28.0%, 41.6% and 53.5% at most, against 29.8%, 44.3% and 58.7%
   * - Top's sign-off bench group at depth 2
     - 24 of 24, 6.1 s of simulation
     - 24 of 24, 6.2 s of simulation
   * - ``make bench_depths`` wall time, four runs at a time
     - 32 s
     - 32 s

At depth 2 the target's 34 runs pass too, every run passes with seeds 4 and 5 in the simulator, the partition's sign-off bench group passes its 15 items, and ``make parser_check_bad`` and ``make fifo_positions_bad`` fail their cases as before.
Shrew-RCL verification gives the figures of every depth (section Staging depths).

With all ports looping, depth 4 fills fewer parser slots than depth 2 (68 to 71% against 80 to 81% in ``looped`` and ``jumbo``), because the return stream takes only 71 to 74% of the chunks offered.
A second probe counted, in the ``jumbo`` window with seed 1, 689 of 2,467 write attempts lost to a read at depth 4 and 389 of 2,452 at depth 2, with 1,776 and 2,047 reads.
The runs' bounds hold, so this is no fault, but the specification's estimate of about 80% does not hold at depth 4, and a deeper staging buffer does not raise the block's looped capacity. The cause of the extra conflicts was not traced.

Verilator, which sign-off uses, built the bench by hand on the same package copies, and each of the twelve runs passed once at depth 3 and at depth 4 with its default seed and ``+period_ns=1``.
That build is not part of the target.

Not checked: sign-off's coverage, mutants and netlist simulation were not run at depths 3 and 4.
The mutant draw was not repeated with the changed ``credits`` and ``looped`` at depth 2, and the partition's bench was run only through its design and bench groups.
