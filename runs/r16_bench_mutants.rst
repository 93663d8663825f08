r16_bench_mutants: the survivors of build r18 answered
=======================================================

Sign-off's mutant check of build ``r18`` left five survivors in the top and two in the partition, and one mutant of the partition's gearbox that its proof found equivalent.
Each was read against the RTL to see what it changes, and a test was written from the documents where the change reaches the pins:

* a merge that drops its source after each chunk slows one port's line backlog from one chunk in 5 cycles to one in 6. The specification now states that rate (section Receive FIFO depth), and ``credits`` measures it on port 0.
* an ``apb_pready`` held for one more cycle. The interface now allows ``apb_pready`` only in the last cycle of an access phase, and the APB master checks it in every run.
* a FIFO word written while the allocation pointer rests on it. It shows only when the FIFO holds all 128 words and its core side has stopped, so ``overflow`` now returns credits one at a time for 3 us after its first 2 us.

The other survivors change nothing that the pins show under the documented conditions, and their reasons stand in Shrew-RCL verification, section Surviving mutants.
The mutant check was then run again on the same draw (``signoff run signoff/rcl_top.toml --only mutants -j 2 --out build/signoff/mutants_top``, 1,170 s, and the same for ``rcl_port``, 642 s).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1170 s
           note: survivor 9 (all): rtl/rcl_arbiter.sv:75: u_core_reset.rst_n_out stuck at 1 as the condition of 'push <= '0;', in the logic of u_arbiter.push
           note: survivor 14 (all): rtl/rcl_regfile_128x64.sv:12: 'read_enable & ~scan_en' stuck at 1 at pin ren_in of u_ctx_table.u_regfile.u_macro
           note: survivor 108 (control): rtl/rcl_rx_fifo.sv:158: u_port7.u_rx_fifo.wr_en_q stuck at 1 in 'wr_en_q & (wr_addr_q == FIFO_ADDR_BITS'(w))', in the logic of u_port7.u_rx_fifo.g_word[93].u_gate.enable
   PASS  mutants      2 of 2 items passed, 642 s
           note: survivor 106 (control): rtl/rcl_rx_fifo.sv:264: 'wr_ptr_core == rd_ptr' stuck at 1 in '(wr_ptr_core == rd_ptr) & ~word_valid', in the logic of u_rx_fifo.fifo_idle

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Build ``r18``
     - ``r16_bench_mutants``
   * - ``rcl_top``, all
     - 26 of 30
     - 28 of 30 (merge source caught by ``credits``, ``apb_pready`` by ``strip``)
   * - ``rcl_top``, control
     - 19 of 20 (one proved equivalent)
     - 19 of 20 (one proved equivalent)
   * - ``rcl_port``, all
     - 30 of 30 (one proved equivalent)
     - 30 of 30 (one proved equivalent)
   * - ``rcl_port``, control
     - 18 of 20
     - 19 of 20 (FIFO word caught by ``overflow``)

The bench passes sign-off's design and bench groups at both levels with these changes (``--only design,bench``, 23 items at the top).
The top's FIFO word (survivor 108) is the same fault as the partition's caught one, in word 93 of port 7 only.
Single credits stop a full FIFO at some word positions of each port, not at all 128, and that one was not among them in seeds 1 to 9 of ``overflow``.
It stays in ``signoff/pending`` as ``fifo_full_positions``.
Frames of 17 to 100 bytes in that phase (seeds 1 to 6), and 8 us of single credits with 65-byte frames or with frames of 17 to 100 bytes (seeds 1 to 3), did not reach it either, so the phase was left at 3 us.
