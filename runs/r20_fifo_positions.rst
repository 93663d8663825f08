r20_fifo_positions: every receive FIFO held full at each word place
===================================================================

The top's mutant 108 (``wr_en_q`` stuck at 1 in the clock-gate enable of word 93 of ``u_port7``'s receive FIFO) survived run ``r16_bench_mutants``.
It shows only when the FIFO holds all 128 words, the last a closing word, while its core side reads nothing, and only when the oldest unread word sits in word 93.
The single credits of ``overflow`` reach that state at some word places of each port only, and a fill and drain for each place was estimated at about 64 us of simulated time, past the bench's 60 us watchdog.

The new run ``fifo_positions`` steps the full point instead of refilling the FIFO for each place.
With every credit withheld, each port holds three chunks in staging and the gearbox, the first word of the next chunk, and 128 words in its FIFO, which the Shrew-RCL interface now states (section MAC receive interface).
The run fills that space with 3-word and 2-word frames and a last frame that the full FIFO cuts.
Each round then returns two credits per port and refills the words taken with a whole frame and a frame cut after its first word, so the full point moves by 4 or 5 words and by 129 words, one place more than the FIFO, over 26 rounds.
130 rounds reach every place, and the bench finds the place of each cut from the words that reached the parser.
The parser model gained a credit allowance for the rounds, which leaves the other runs as they were.
Shrew-RCL verification gives the derivation (section Full FIFO at every word place).

The run passes on the RTL with seeds 1 to 5 and with seed 1 in the four-state simulator, the other eleven runs pass with seeds 1 to 5, and ``make fifo_positions_bad`` (64 rounds) fails as it must.
A copy of the FIFO with word 93 written while the allocation pointer rests on it, in every port, fails the run on every ``RX_DROP`` counter and passes ``overflow``.

.. code-block:: text

   INFO fifo_positions: port 7 held full at 128 of 128 places with a whole frame at the oldest word, 131 cuts
   INFO frames: line 1488, looped 0, cut 1048, lost 0; chunks 2536 (looped 0); tm transfers 0
   PASS  bench        24 of 24 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 653 s
   108,control,caught,test=fifo_positions,"rtl/rcl_rx_fifo.sv:158: u_port7.u_rx_fifo.wr_en_q stuck at 1 ..."
   ERROR RX_DROP7 reads 131 (pslverr 0), expected 132 to 132

The mutant check drew the same 50 mutants as before.
Survivors 9 (the arbiter's push register without reset) and 14 (the context table's read enable) remain, with the reasons given in Shrew-RCL verification, section Surviving mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``rcl_top`` mutants, all
     - 28 of 30
     - 28 of 30
   * - ``rcl_top`` mutants, control
     - 19 of 20 (one proved equivalent)
     - 20 of 20 (one proved equivalent)
   * - Bench group, ``--only design,bench -j 3``
     - 36 s (twice)
     - 45 s and 41 s
   * - Mutant group, ``--only mutants -j 3``
     - 908 s
     - 653 s
   * - ``fifo_positions`` alone
     -
     - 12 us simulated, 0.75 s to 1.05 s

The wall times were taken on a shared machine whose load average was 5 to 9, so they move by more than the run adds.
Most of the bench group is the build, and the new run adds about 1 s of simulation to it.
The mutant check runs ``fifo_positions`` only for the mutants that the first eleven runs leave, three in this draw, so it adds a few seconds; the 255 s between the two figures does not come from the run and was not traced further.
The 41 s bench figure and its 36 s pair were taken one after the other.

Not checked: sign-off's netlist simulation (gatesim) and coverage were not run with the new run, and the partition's sign-off keeps its eleven runs, so its mutant draw is not tested against ``fifo_positions``.
The waits of each round (30 cycles after the last credit, 15 ns after the refill) rest on the core side's read rate in the specification and were not varied.
