r24_depth_groups: sign-off's bench groups at STAGE_DEPTH 3 and 4, and a race in the bench's APB master
=========================================================================================================

Run ``r22_stage_depths`` ran the bench at ``STAGE_DEPTH`` 3 and 4 on the RTL alone, and left coverage, mutants and the netlist simulations at those depths unrun.
This run takes sign-off's groups ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` through both levels at each depth.

Setup
-----

For each depth a clone of commit ``25106aa`` had the constant changed in ``rtl/rcl_pkg.sv`` and in ``tb/rcl_bench_pkg.sv`` (neither change is committed), ran ``make synth`` and then ``signoff run --only lock,design,bench,coverage,mutants,gatesim -j 4`` at each level, each with its own output folder.
There is no layout at these depths, so sign-off's netlist simulation of the final netlist cannot run and fails its build item at each level and depth.
The synthesized netlists are simulated.
The top's netlist simulation reads the partition's routed views for the partition's pins, and these were copied from the depth-2 build, since the partition's ports do not depend on the depth.

A first attempt set the constant in ``rcl_pkg`` alone, and ``looped`` and ``fifo_positions`` failed at both depths because the bench kept its own depth of 2 (``port 4 alone: 41.1% of cycles, more than the window allows (29.8%)``).
Both constants must be set together, as ``make bench_depths`` does.

Race in the APB master
----------------------

With both constants set, every run of the top's netlist simulation at depth 3 failed, from every start state, while the RTL passed:

.. code-block:: text

   FAIL  gatesim      0 of 13 items passed, 245 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 26 errors, ...
           ERROR apb: no pready within 64 cycles at address 010

The equivalence check of that netlist against the RTL passed (partitions as boxes).
A probe of the netlist's APB registers in the simulation showed the cause.
At 216 ns the first transfer started in the same time step as a rising edge of ``apb_clk``, because the transfer task sets its outputs right after that edge.
The slave's state register took the new ``apb_psel`` and moved to the request state, while its request register, whose data input comes through different gates, took the old value and stayed 0.
The request then never reached ``core_clk``, and every later access waited for it.
In the RTL both registers sit in one process and see the same value, and in the language's own scheduling neither should see the new value at that edge.
The same runs passed at depths 2 and 4, and the failure shows that their pass rested on the order in which the simulator evaluated the gates.

The APB master now changes its outputs 1 ns after the rising edge (``DRIVE_DELAY`` in ``tb/rcl_apb_master.sv``).
The transfer's cycles are unchanged, since every output is still sampled at the next rising edge.
The bench's other drivers set their outputs from clocked processes, not from tasks, and were not changed.
The register bench, which uses the same master, passes with it and its bad cases still fail (``make ci-regs``).
``make bench_depths`` passes with it too (68 of 68 runs at depths 3 and 4 in 25 s).

Results
-------

With the new master, at depth 2 on the layouts of build ``r29`` (clone of run ``r23_main_signoff`` at commit ``0090e06``) and at depths 3 and 4 on the synthesized netlists:

.. list-table::
   :header-rows: 1

   * - Depth
     - Level
     - Bench
     - Coverage, lines and branches
     - Netlist simulation
     - Mutants, all and control
   * - 2
     - rcl_port
     - 16 of 16
     - 100% and 100%
     - 24 of 24
     - 30 of 30 (mutant 4 equivalent), 19 of 20
   * - 2
     - rcl_top
     - 24 of 24
     - 99.68% and 99.56%
     - 24 of 24
     - 28 of 30, 20 of 20
   * - 3
     - rcl_port
     - 16 of 16
     - 100% and 100%
     - 12 of 12 synthesized, final not run
     - 30 of 30 (mutant 4 equivalent), 19 of 20
   * - 3
     - rcl_top
     - 24 of 24
     - 99.68% and 99.56%
     - 12 of 12 synthesized, final not run
     - 28 of 30, 20 of 20
   * - 4
     - rcl_port
     - 16 of 16
     - 100% and 100%
     - 12 of 12 synthesized, final not run
     - 29 of 30, 19 of 20
   * - 4
     - rcl_top
     - 24 of 24
     - 99.68% and 99.56%
     - 12 of 12 synthesized, final not run
     - 28 of 30, 20 of 20

The survivors are those that Shrew-RCL verification analyses (section Surviving mutants): the top's 9 and 14 at every depth, and the partition's ``fifo_idle`` mutant (106 at depth 2, 107 at 3 and 4, the same change).
At depth 4 the partition's mutant 4 (``word_close`` stuck at 0 in the gearbox) survived where sign-off proves it equivalent at depths 2 and 3, since the proof did not settle it; its analysis holds at every depth, because the merge clears every word outside the chunk's mask.

.. code-block:: text

   depth 3, rcl_top:  PASS  bench 24 of 24 ... PASS  coverage ... PASS  mutants ...
                      ERROR gatesim 12 of 13 items passed
                            error final/build: files.def: there is no file .../6_final.def
   depth 4, rcl_port: note: survivor 4 (all): rtl/rcl_gearbox.sv:44: u_rx_fifo.word_close stuck at 0 ...
                      note: survivor 107 (control): rtl/rcl_rx_fifo.sv:264: 'wr_ptr_core == rd_ptr' stuck at 1 ...

Not run
-------

* Layout, timing and the layout netlist's simulation at depths 3 and 4.
* Equivalence at depth 4, and at depth 3 beyond the top's synthesized netlist.
