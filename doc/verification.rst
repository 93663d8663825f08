Shrew-RCL verification
======================

The block is verified at the pins of ``rcl_top`` by one self-checking testbench, ``rcl_tb``, which tests each ``rcl_port`` partition where it stands.
The bench and its reference model are written from the Shrew-RCL interface and the Shrew-RCL specification, not from the RTL.
It drives every input, models the parser, predicts every chunk that the parser must receive, and reads every counter over APB at the end of each run.
It is written to run unchanged on the netlists, which start from a random state.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - File
     - Function
   * - ``rcl_tb``
     - ``tb/rcl_tb.sv``
     - Clocks, resets, the design as ``dut``, the monitors, traffic sources and the runs.
   * - ``rcl_bench_pkg``
     - ``tb/rcl_bench_pkg.sv``
     - Sizes, the register map, the expected frame and the return-stream frame classes, error reporting.
   * - ``rcl_ref_model``
     - ``tb/rcl_ref_model.sv``
     - Reference model. Builds the expected frames of each port from the words and chunks seen at the MAC and return-stream pins, applies the drop causes and keeps the counters.
   * - ``rcl_scoreboard``
     - ``tb/rcl_scoreboard.sv``
     - Checks every chunk at the parser pins against the reference model.
   * - ``rcl_mac_driver``
     - ``tb/rcl_mac_driver.sv``
     - One per port. Sends frames at line rate (16 bytes per ``rx_clk`` cycle with a 20-byte gap) or back to back.
   * - ``rcl_ret_driver``
     - ``tb/rcl_ret_driver.sv``
     - Return-stream chunks with valid and ready.
   * - ``rcl_parser_model``
     - ``tb/rcl_parser_model.sv``
     - The parser's buffer of 16 chunk places, its credits and its reset rule.
   * - ``rcl_parser_checker``
     - ``tb/rcl_parser_checker.sv``
     - The parser interface's own rules at the pins, written from the Shrew-RCL interface alone (section Parser interface), without the reference model.
   * - ``rcl_apb_master``
     - ``tb/rcl_apb_master.sv``
     - APB3 transfers, and the check that ``apb_pready`` stays 0 in reset.
   * - ``rcl_tm_checker``
     - ``tb/rcl_tm_checker.sv``
     - Traffic manager bus stimulus and the two-cycle delay check.

``rcl_bench_pkg``, ``rcl_ref_model`` and ``rcl_scoreboard`` are packages, and they must be compiled in that order before the modules.
The bench uses no DPI, writes no file, overrides no parameter and makes no reference into ``dut``.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns`` (1.0 ns), ``apb_clk`` runs at 10 ns, and each ``rx_clk_<p>`` at 2.56 ns.
The receive clocks form two groups, even and odd ports, at +40 ppm and -40 ppm with different phases.
Eight independent phases cost about a third more run time for little gain, since each port's crossing into ``core_clk`` is already exercised at every phase by the 2.56 ns to 1.0 ns ratio.
Receive clock edges fall on odd picoseconds and resets change on even ones, a quarter cycle after a ``core_clk`` edge, so no reset edge meets a clock edge.
The APB master changes its outputs 1 ns after a rising edge of ``apb_clk``.
Set at the edge itself from its transfer task, they were seen at that edge by some flops of the slave's netlist and not by others, and every access of the top's netlist hung at ``STAGE_DEPTH`` 3 (run ``r24_depth_groups``).

Every run starts with all resets low for 100 ns.
Checks start only then, so that no output is judged before the reset has acted.

A reset input passes two flip-flops, and a register with a synchronous reset acts one edge later.
The bench therefore leaves one edge open at each boundary.
A MAC word is accepted for certain when the reset inputs of its port were high at the two previous ``rx_clk`` edges, discarded for certain when they were low at both, and may go either way otherwise.
A frame that meets the open edge may arrive whole, cut with the error bit, or not at all, and the scoreboard checks that a cut frame keeps every word written before the reset.
At the release of a receive reset the open edge is narrower, because the port discards words until the next start word after the reset.
A start word that meets the release is taken or discarded together with its whole frame, so that frame may be lost but never cut.
``prs_block_reset``, ``ret_ready``, ``apb_pready`` and ``tm_out_valid`` are checked against the reset window and the boundary rules of the Shrew-RCL interface (sections Clocks and resets, and Traffic manager bus).

Reference model
~~~~~~~~~~~~~~~

Line frames carry their sequence number and port in bytes 0 to 2, and looped frames carry a unique ``arrival``, so the scoreboard can name each frame that starts at the parser.
For each port the model keeps a list of line frames in MAC order and a list of looped frames in the order in which they were stored.
The drivers put random bytes past the end of a frame in its last MAC word and its last return-stream chunk, and random ``mac<p>_empty`` and ``mac<p>_error`` on MAC words other than the end word, where the interface says that they are ignored.
A looped frame's expected bytes are its stored bytes from ``strip`` on, with ``passes`` + 1, ``offset`` + ``strip`` and ``arrival``.

Some outcomes depend on state that the pins do not show, and the model keeps them open:

* The region and context room of a port. The model bounds the room from the frames still to reach the parser and allows up to 2 x ``STAGE_DEPTH`` + 8 chunks per port between the loop buffer and the parser pins (12 at depth 2): the read window, the carry, staging, the output and parser registers, and 5 of margin. A frame inside the bounds may be stored or dropped, and its fate is settled by whether it reaches the parser. The counters must then match exactly.
* A full receive FIFO (overflow run only). Every line frame may arrive whole, cut at a word boundary with the error bit, or not at all, and ``RX_DROP<p>`` must equal the number cut or lost.
* A core reset. Frames not yet received are lost, frames that start while ``core_rst_n`` is low may be lost, and the parser drops the frames that it holds open.
* A clearing write. An event that falls between the start and the end of the transfer may or may not count.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Bytes, ``bytes``, ``port``, ``start``, ``end``, ``error`` and ``looped`` of every chunk
     - scoreboard
   * - ``passes``, ``offset`` and ``arrival`` on the first chunk of a looped frame, 0 elsewhere, reserved bits 0
     - scoreboard
   * - Chunks of one frame contiguous per port, every chunk but the last carrying 64 bytes, an empty chunk only as a closing error chunk
     - scoreboard
   * - Bytes past the chunk's ``bytes`` count are 0 on every chunk, line and looped, the closing error chunk included
     - scoreboard
   * - Frames of one port in order, no frame lost that must arrive, no frame arriving that cannot
     - scoreboard
   * - ``prs_meta`` is 0 while ``prs_valid`` is 0
     - monitor, parser checker
   * - ``prs_data`` is 0 while ``prs_valid`` is 0, outside the first two cycles of ``prs_block_reset``
     - parser checker
   * - No chunk earlier than 5 cycles after an unused credit, no credit counted while ``prs_block_reset`` is 1, at most 511 credits outstanding
     - parser checker
   * - ``prs_block_reset`` exactly while the core domain is in reset, and no chunk then
     - parser checker
   * - Field rules of every chunk: reserved bits, byte count, padding, context fields only on a looped first chunk, ``error`` only on the last chunk, 64 bytes on every chunk but the last, frames of one port whole and of one kind
     - parser checker
   * - No chunk without a credit, no more chunks than parser places
     - parser model
   * - ``ret_ready`` is 0 in reset, and never 0 in two cycles in a row while a chunk is offered, which is stricter than the interface (section Not covered)
     - monitor
   * - ``apb_pready`` is 0 in reset, and outside reset 1 only in the last cycle of an access phase
     - APB master
   * - One port's line backlog leaves at one chunk in 5 cycles, with one more cycle at each frame start
     - bench (``credits``)
   * - One port's looped chunks take at most ``STAGE_DEPTH`` / 7 of the parser slots, with the chunks of one port in flight as margin
     - bench (``looped``)
   * - ``prs_block_reset`` follows the core reset
     - monitor
   * - ``tm_out_valid`` and ``tm_out_data`` repeat the input two cycles later
     - traffic manager checker
   * - Every counter, ``ID``, ``CTRL``, ``STATUS`` and ``CREDITS`` at the end of each run
     - bench

Runs
----

Each run is selected with ``+test=NAME``, and ``+seed=N`` changes the random choices.
The last line of a passing run is ``BENCH PASS``.
A failing run prints ``BENCH FAIL`` with an ``$error``, and a watchdog ends a run at 60 us of simulated time.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - What it checks
   * - ``workload``
     - 256-byte line frames at line rate on all ports, with 2% MAC errors. Looped frames of 256 to 1,024 bytes for all ports whenever the loop buffer has room. Traffic manager bus active.
     - Prints ``parser_slot_pct`` over a 3 us window after 1 us of warm-up. Then every credit is withheld for 40 cycles and 32 credits come back one at a time, which gives ``credit_to_chunk_cycles`` and checks the round-robin (no port twice in eight chunks).
   * - ``worst257``
     - 257-byte line frames at line rate on all ports, 1,792-byte looped frames for every port.
     - No line frame is cut, ``RX_DROP`` stays 0, every frame is correct.
   * - ``jumbo``
     - 9,216-byte line frames on ports 0 and 1, looped frames of 1,024 to 1,792 bytes for ports 2 to 7.
     - Looped chunks take at least 40% of the parser slots, and the return stream takes at least half of the chunks offered.
   * - ``strip``
     - Looped frames with ``strip`` 0, 63, 64, 70, 128 and 255, each from ``strip`` + 1 bytes to 1,792 bytes, beside line traffic. Frames with ``strip`` equal to or above ``length``, and a 1-byte frame.
     - Realignment, and the strip drops.
   * - ``credits``
     - Line traffic at about half rate with looped frames.
     - Three rounds of withheld credits returned one at a time, ``CREDITS`` while withheld credits run out, a parser draining at 30%, and a case in which a line frame and a looped frame wait on one port at a frame boundary, where the line frame must go first. Then port 2's merge is held in a 1,280-byte line frame by withheld credits while a looped frame of 28 chunks with skew 1 fills its window, read slots and carry, and single credits must bring both frames whole and in order, the line frame first. Last, eight 256-byte frames wait in the receive FIFO of port 0 after a frame of port 1 has used up the block's credits, and once credits return, the chunks after chunk ``STAGE_DEPTH`` + 2 (the 28 after the fourth at depth 2) must take at most 5 cycles each and 6 at a frame start (Shrew-RCL specification, section Receive FIFO depth).
   * - ``resets_rx``
     - Line and looped traffic on all ports.
     - Each ``rx_rst_n_<p>`` alone at 20.5 ns, at random points, once cutting a frame, once with a start word in the first cycle after it ends, and once with the start word at the first ``rx_clk`` edge that sees the reset input high, where the close must fall after the last word written before the reset and not after the new start word. Receive resets of ports 6 and 7 with a backlog in their FIFOs. ``STATUS`` during a long receive reset. A receive reset swept over eight ``core_clk`` cycles after the tenth word of a frame. Last, a frame on every port cut by its receive reset with no frame after it, so that only the reset can close it. Other ports, looped frames and words already in the FIFO are not disturbed.
   * - ``resets_core``
     - Line, looped and traffic manager traffic.
     - ``core_rst_n`` alone at 64 ns, at a random point and inside a return-stream frame, with a MAC start word and a return-stream chunk in the first cycle after it. An APB read and write that the core domain takes in reset. A core reset with about 9 chunks in the parser and 7 credits outstanding. ``apb_rst_n`` alone at 80 ns in the access phase of a read, then a read in the first cycle after it. ``apb_rst_n`` swept in 10 ns steps over a ``CTRL`` write, which must either take effect or be lost. All resets together, each at its minimum length.
   * - ``drops``
     - Looped frames for each drop cause, line traffic beside them.
     - Disabled, passes, length, strip, framing (end early, end on the first chunk, end late, wrong last count, start inside a frame, a one-chunk frame without end, a chunk outside a frame), region and context with every credit withheld. Frames with a framing fault that are already dropped for an earlier cause count that cause alone. A MAC frame closed by an early start and a frame without a start word. Every counter.
   * - ``apb``
     - Short bursts of looped frames.
     - Reset values, ``CTRL`` read and write, writes to read-only registers, ignored address bits 1 and 0, eight unmapped addresses, back-to-back transfers with ``apb_psel`` held, a clear of every counter, clears and reads that meet a stream of drop events.
   * - ``overflow``
     - 65-byte line frames at line rate on all ports, parser draining at 80% for 2 us, then returning one credit at a time for 3 us.
     - Only whole frames or frames ending with the error bit reach the parser, ``RX_DROP<p>`` counts them on every port, and a write clears it. With single credits every FIFO stays full, closing word included, while its core side stands still for tens of cycles between grants, so the words that it holds must survive the discarded words that keep arriving.
   * - ``looped``
     - No line traffic. Looped frames for all ports, then for port 4 alone.
     - Looped chunks take at least 40% of the parser slots and the return stream at least half of the offers. The rate of one port alone is reported and may not exceed what its read window allows (Shrew-RCL specification, section Looped rate of one port).
   * - ``fifo_positions``
     - Line frames of 16 to 48 bytes on all ports with every credit withheld, then 130 rounds that each return two credits per port and refill every FIFO with a whole frame and a frame that it cuts.
     - Every FIFO stands full, closing word included, with its core side stopped and a whole frame at its oldest word, at each of its 128 word places (section Full FIFO at every word place). Only whole frames and frames cut with the error bit reach the parser, and ``RX_DROP<p>`` counts the cut ones.

Full FIFO at every word place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault in one word of a receive FIFO can show only when the FIFO holds all 128 words, the last a closing word, while its core side reads nothing.
The oldest unread word then sits at the place where the next word would go, so ``fifo_positions`` brings every FIFO into that state once at each of its 128 places.
The core reset clears the FIFO's pointers, so the n-th word written after it takes place n mod 128, and a full FIFO holds its closing word and the 127 words before it.

The run first uses up the credits returned after reset with one-word frames, so every port starts empty with no credit held.
With every credit withheld, it then sends each port three 2-word frames, which fill staging and the gearbox, and 129 words, which the FIFO and the first word of the next chunk hold (Shrew-RCL interface, section MAC receive interface).
These are 25 pairs of a 3-word and a 2-word frame, then a 2-word frame and a frame that the full FIFO cuts after its first word.

Each round returns two credits per port at every staging depth.
Every port holds ``STAGE_DEPTH`` staged chunks, at least two, so the round robin grants each port exactly two chunks, and its core side takes the words of the next two chunks from the FIFO.
The bench refills those words with a whole frame and a frame that the full FIFO cuts after its first word.
The chunks keep their sizes, and the full point moves on by 5 words, or by 4 at the pair of 2-word frames.
One pass over the 26 pairs moves it by 129 words, one place more than the FIFO holds, so five passes, 130 rounds, reach every place with a whole frame at the oldest word.
Each round sends its refill 30 cycles after its last credit, when the core side has stopped and the read pointer has crossed into ``rx_clk``, and leaves the full FIFO standing for 15 ns before the next credits.

After the drain, the bench counts the words of every frame that reached the parser, one more for a cut frame's closing word, and finds the place of the oldest word at each cut.
The run fails unless every port reached all 128 places with a whole frame there.
A fault that overwrites that word cuts or loses a whole frame without an ``RX_DROP`` count, which the counter check at the end of the run finds.
``make fifo_positions_bad`` runs the test with 64 rounds, which must fail for the places that it misses.

Staging depths
~~~~~~~~~~~~~~

Sign-off builds the bench at the committed ``STAGE_DEPTH`` of 2 only, because a bench may not override the design's parameters.
``make bench_depths`` runs it at depths 3 and 4 in the simulator, on copies of ``rcl_pkg`` and ``rcl_bench_pkg`` in ``build/depths/`` with the constant changed and on the committed files otherwise.
Every run takes seed 1, and every run but ``apb`` also takes seeds 2 and 3 (``+seed=N`` and the simulator's own seed), so each depth has 34 runs.
A run passes when it ends with ``BENCH PASS`` and the bench has printed the depth that the run was built for.
The target takes about 33 s with four runs at a time and is not part of CI, which is near its 20 minutes.
``make bench_depths_bad`` runs ``looped`` and ``workload`` at depth 5, which the slot counters of the decap and the merge cannot hold, and requires both runs to fail in the bench.

Every expectation of the bench that depends on the depth is taken from its own ``STAGE_DEPTH``:

.. list-table::
   :header-rows: 1

   * - Run
     - Expectation
     - Depth 2, 3 and 4
   * - every run
     - chunks of one port in flight in the reference model, 2 x ``STAGE_DEPTH`` + 8
     - 12, 14 and 16
   * - ``credits``
     - the line backlog is measured from chunk ``STAGE_DEPTH`` + 2
     - 28, 27 and 26 chunks measured
   * - ``looped``
     - one port alone at most ``STAGE_DEPTH`` / 7 chunk per cycle, plus the chunks in flight, over 1,000 cycles
     - 29.8%, 44.3% and 58.7%
   * - ``fifo_positions``
     - ``STAGE_DEPTH`` + 1 frames fill staging and the gearbox, and each round returns two credits per port
     - 3, 4 and 5 frames

All 34 runs pass at each depth, and the same runs pass at depth 2 (run ``r22_stage_depths``).
Sign-off's bench, coverage, mutant and netlist simulation groups were also run at depths 3 and 4 on clones with both constants changed (run ``r24_depth_groups``).
Both levels give the same bench verdicts, coverage and survivors as at depth 2, except that the partition's ``word_close`` mutant, which sign-off proves equivalent at depths 2 and 3, was left unsettled at depth 4.
The synthesized netlists pass every run.
There is no layout at those depths, so the final netlist is simulated at depth 2 alone.
The figures below are the range over seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 2
     - Depth 3
     - Depth 4
   * - ``workload``: parser slots used, looped share
     - 100.0%, 26.9 to 27.5%
     - 100.0%, 26.9 to 27.6%
     - 100.0%, 26.8 to 27.5%
   * - ``credit_to_chunk_cycles`` (``workload`` and ``credits``)
     - 5
     - 5
     - 5
   * - ``credits``: line backlog against its bound
     - 147 of 147 cycles
     - 141 of 141 cycles
     - 136 of 136 cycles
   * - ``looped``: all ports, return stream taken
     - 79.5 to 81.2%, 83.9 to 85.5%
     - 77.1 to 79.0%, 80.9 to 82.9%
     - 68.3 to 70.5%, 71.4 to 73.7%
   * - ``looped``: port 4 alone
     - 27.4 to 28.0%
     - 40.8 to 41.6%
     - 53.2 to 53.5%
   * - ``jumbo``: looped share, return stream taken
     - 80.4 to 80.5%, 84.9 to 85.8%
     - 78.7 to 80.5%, 83.4 to 85.6%
     - 70.0 to 70.9%, 73.5 to 74.2%
   * - ``fifo_positions``: word places reached by every port
     - 128 of 128
     - 128 of 128
     - 128 of 128

One port alone gains with the depth as its window allows, at 93 to 98% of ``STAGE_DEPTH`` / 7.
With all ports looping, depth 4 fills fewer parser slots than depth 2, because the return stream then takes only about 73% of the chunks offered, and the looped rate of all ports is set by the return stream rather than by the windows.
The writes lose their bank to a read in 28% of their attempts at depth 4 against 16% at depth 2 (``jumbo``, seed 1), although there are fewer reads.
The cause was not traced further. A port's reads of four consecutive chunks walk the banks in the same order as the writes, which the specification's estimate of about 80% (reads to banks independent of the write's) does not allow for.
Both runs stay above their bounds of 40% of the slots and half of the offers.

Running
-------

The bench builds with Verilator from the repository root, the kit's sequential cell models providing the clock-gate cell:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --top-module rcl_tb -Mdir build/bench/obj \
     rtl/rcl_pkg.sv $(ls rtl/*.sv | grep -v rcl_pkg) models/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/rcl_bench_pkg.sv tb/rcl_ref_model.sv tb/rcl_scoreboard.sv \
     tb/rcl_apb_master.sv tb/rcl_mac_driver.sv tb/rcl_parser_model.sv \
     tb/rcl_parser_checker.sv tb/rcl_ret_driver.sv tb/rcl_tm_checker.sv tb/rcl_tb.sv
   build/bench/obj/Vrcl_tb +test=workload +period_ns=1

``+trace`` prints every MAC word, every parser chunk and the core reset cycles.
``+prs_corrupt=KIND`` with ``+prs_corrupt_cycle=N`` breaks the parser checker's view of one transfer or credit at or after cycle ``N`` (``pad``, ``reserved``, ``start`` or ``credit``).
``make parser_check_bad`` runs the cases of ``tests/cases/parser_stream_bad`` and requires each run to fail in the parser checker.
The four-state simulator takes the same file list and plusargs.

Register bench
--------------

Two rules of the counters cannot be reached at the pins in a short run: saturation at 0xFFFFFFFF, and the outcome of a clearing write or a read that meets an event in one ``core_clk`` cycle, whose cycle the APB crossing hides.
``rcl_apb_regs_tb`` (``tb/regs/``) tests them on ``rcl_apb_regs`` alone, with the bench's APB master.
It drives a random event into every counter in about half of the cycles, and keeps its own count of each, which it compares with the counter in every cycle.
It takes the cycle of each clear and read from the register block's own access signal, which is the only place where that cycle can be seen.

* Every counter is deposited 7 to 15 below 0xFFFFFFFF, must reach it within 100 cycles, stay there and read it back.
* Each counter is cleared four times and read after each clear. A clear that meets an event leaves 0, and a read returns the value before the event of its cycle (Shrew-RCL interface, section APB interface).
* The run fails if fewer than ten clears or ten reads met an event.

``make regs_bench`` runs it in Verilator and ``make regs_sim`` in the simulator.
``make regs_bench_bad`` applies each patch in ``tests/cases/regs_bad`` to a copy of the register block, one in which the event wins over the clear and one in which a counter wraps, and fails unless the bench fails on both.
Seed 1 gives 31 clears and 40 reads that met an event in Verilator, and 32 and 52 in the simulator.

Results
-------

Figures of the ``workload`` run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``parser_slot_pct``
     - at least 95
     - 100.0 (28.1 of it looped)
   * - ``credit_to_chunk_cycles``
     - at most 6
     - 5

Other rates measured: ``jumbo`` gives looped frames 80.0% of the slots, ``looped`` gives 82.1% with all ports and 27.9% with port 4 alone, and the return stream took 84 to 98% of the chunks offered.
Port 4 alone stays below the bound of 0.29 chunk per cycle that the Shrew-RCL specification derives in section Looped rate of one port.
Every credit measured arrived after 5 cycles, so the 6-cycle case of section Credit loop did not occur.

All twelve runs pass on the RTL with seeds 1 to 5, and with seed 1 in the four-state simulator.
The partition's sign-off runs all twelve too (run ``r21_release``).
They take 6.1 s of simulation in the top's sign-off build and 8.0 s in the partition's (0.25 s to 1.0 s each), and ``fifo_positions`` adds 12 us of simulated time and 0.75 s to 1.05 s (run ``r20_fifo_positions``).
The line backlog of ``credits`` takes 147 cycles, exactly its bound, with every seed.
In the sign-off checks the runs reach 99.7% of the top's lines and 99.6% of its branches (runs ``r09_top_signoff`` and ``r21_release``, the latter with ``fifo_positions``), and every line and branch of the partition (runs ``r11_port_signoff`` and ``r21_release``), and CI holds both levels to 90%.
Sign-off's netlist simulation passes every run on the synthesized netlists of both levels from three random start states and from all ones, ``fifo_positions`` included (run ``r21_release``).
They catch 30 of the 30 drawn mutants of ``rcl_port`` and 19 of its 20 in control logic, and 28 of 30 drawn mutants of ``rcl_top`` and 20 of its 20 in control logic (run ``r20_fifo_positions``, against 30, 18, 26 and 19 in build ``r18`` and 19 of 20 in the top's control logic in run ``r16_bench_mutants``).

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutant check of build ``r18`` left the survivors below, and runs ``r16_bench_mutants`` and ``r20_fifo_positions`` repeated the same draw with this bench.
A mutant is caught where a run is named.
The others change nothing that the pins can show under the documented conditions.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Effect
     - Verdict
   * - ``rcl_port`` 4
     - ``rcl_gearbox``, ``u_rx_fifo.word_close`` stuck at 0 in the logic of ``extend``
     - A closing word of an open frame also counts as a stored word, so it is written into the chunk's word register at the current count. The chunk's word mask does not include that position (a closing word carries no bytes), and the merge clears every word outside the mask on its way to the output register, so ``out_data`` and every other output stay as they were.
     - Not visible at the pins. Sign-off's proof found it equivalent in both runs.
   * - ``rcl_port`` 106
     - ``rcl_rx_fifo``, ``fifo_idle`` with the pointer comparison stuck at 1
     - The FIFO counts as idle in the one cycle in which a new word is visible in ``core_clk`` but not yet in the word register, so a looped frame picked in exactly that cycle goes ahead of the line frame.
     - Not visible at the pins. The specification places the line-first boundary at the cycle in which the word becomes visible, and the pins fix that cycle only to within the one-cycle uncertainty of the pointer synchronizer.
   * - ``rcl_port`` 109, ``rcl_top`` 108
     - ``rcl_rx_fifo``, ``wr_en_q`` stuck at 1 in the clock-gate enable of one word (word 21 in every partition, word 93 of ``u_port7``)
     - The word is also written in every cycle in which the allocation pointer rests on it without a write. That word is free unless the FIFO holds all 128 words, the last a closing word, and its core side has read nothing for longer than the pointer crossing. Then the oldest unread word becomes a closing word, and its frame is lost or cut without an ``RX_DROP`` count.
     - Visible. ``overflow`` catches the partition's draw since it holds every FIFO full between single credits, but reaches that state at some word places of each port only, and at word 93 of port 7 in none of seeds 1 to 9. ``fifo_positions`` catches the top's draw, since it holds every FIFO full at each of its 128 places (run ``r20_fifo_positions``).
   * - ``rcl_top`` 1
     - ``rcl_merge``, bit 0 of the next source stuck at 0 (port 0)
     - The merge drops a line frame after each chunk and picks it again, so a backlog of one port leaves at one chunk in 6 cycles instead of 5.
     - Caught by ``credits`` (168 cycles for the 28 measured chunks, 147 allowed).
   * - ``rcl_top`` 7
     - ``rcl_apb_regs``, ``apb_state[1]`` inverted in the ``apb_pready`` logic
     - ``apb_pready`` stays 1 for one more ``apb_clk`` cycle, in the setup phase of the next transfer or in an idle cycle.
     - Caught by ``strip``, and it would be by any run, since each reads the registers and the interface now allows ``apb_pready`` only in the last cycle of an access phase.
   * - ``rcl_top`` 9
     - ``rcl_arbiter``, the reset of the push register removed
     - The register keeps the last ``stg_push`` for the first cycle of a core reset. The top and every partition synchronize ``core_rst_n`` through two flops of the same clock, so from the second edge in reset ``stg_push`` is 0 and the register follows it, while the mirror that it feeds is held at 0 until the reset ends.
     - Not visible with a core reset of the minimum length (64 ns). Only a reset of one cycle, which sign-off's proof allows, shows it.
   * - ``rcl_top`` 14
     - ``rcl_regfile_128x64``, read enable stuck at 1
     - The context table reads while idle. Its read data is used only in the cycle after an enabled read.
     - Not visible at the pins, only in the macro's power. Sign-off sets such a mutant aside for a kit RAM, but its analysis does not finish on the top.

Netlist simulations
-------------------

Two simulations of the layout netlists stand beside the bench (``make scan_shift_sim four_state_reset_sim``).
Both run without cell timing, on the kit's typical functional models.

The scan shift simulation traces every chain from its ``scan_out`` port back to its ``scan_in`` port in the netlist, through the partition where a chain passes one.
With ``scan_en`` at 1 and the scan clock on every clock port, it measures each chain's length from the first known bit that leaves it, then shifts 200 random bits through and requires them to come out intact with one polarity.
The chain lengths must add up to the number of scan flops, no flop may sit on two chains, and every clock gate's SE pin must be driven by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Scan flops
   * - ``rcl_port``
     - 8
     - 2,957 (six chains) and 2,471 (two)
     - 22,684
   * - ``rcl_top``
     - 68, every one on its own port pair
     - the partitions' chains, 2,232 (three) and 53 for the top's own
     - 188,221

The four-state reset simulation starts the netlist from unknown values with the clocks running, applies every reset for exactly its minimum length (core 64 ns, receive 20.5 ns, APB 80 ns), holds the inputs idle with ``scan_en`` at 0, and samples the outputs at every falling edge of ``core_clk`` for 200 ns from 40 ns after the last release.
Every control output must be 0 or 1 in every sample: ``win_free``, ``stg_push``, ``rx_drop``, ``rx_in_reset`` and the start, end, error and looped bits of ``out_meta`` at the partition, and ``ret_ready``, ``prs_valid``, ``prs_block_reset``, ``tm_out_valid``, ``apb_pready``, ``apb_pslverr`` and the same bits of ``prs_meta`` at the top.
The run fails if no control output was unknown before the reset, so a netlist that starts from known values cannot pass it.
The data outputs are reported and were known too, except ``scan_out``, which is not driven by a chain in the functional mode.

Each check has a bad case that must fail for its reason (``scan_shift_sim_bad``, ``four_state_reset_sim_bad``): a copy of the partition netlist with one chain link cut, and one with the data input of ``u_merge.stg_push`` left open.

Shift-mode timing exceptions
----------------------------

The shift constraints of both levels cut the hold check of a few paths inside the one scan clock: the receive FIFO's synchronizer inputs and its word registers into the output register in the partition, and the APB synchronizer inputs, the response and the request fields in the top.
Each keeps its functional bound as a maximum delay.
These paths end at the D pins of muxed scan flops.
In the shift mode ``scan_en`` is 1, every register is an ``SDFH`` flop whose SE pin is on the ``scan_en`` tree, and such a flop loads SI and ignores D, so nothing that these paths carry is captured while the chains shift.
The scan shift simulation confirms both premises on the layout netlists: it finds no register that is not a scan flop on a chain, and every chain shifts intact with ``scan_en`` at 1.
The exceptions therefore remove no check that the shift mode needs.

Not covered
-----------

* Layout, timing and the final netlist's simulation at ``STAGE_DEPTH`` 3 and 4. Sign-off's bench, coverage, mutant and synthesized-netlist groups ran at both depths by hand on changed clones (run ``r24_depth_groups``), and ``make bench_depths`` runs the bench at both depths outside CI.
* The fill of a decap's read slots, which the pins do not show. The decap case of ``credits`` is built so that the window fills the read slots and the carry behind the waiting merge, and an overwritten slot shows at the pins as wrong bytes, but the bench cannot confirm the fill itself.
* Counter saturation at 0xFFFFFFFF, and a clearing write or a read that meets an event in exactly one ``core_clk`` cycle, in the bench at the pins, which checks only the bounds. The register bench covers both.
* The line-first rule outside the directed case, and the round-robin order outside the credit phase of ``workload``, because the pins show neither which ports hold a staged chunk nor the cycle in which a merge picks its frame. A check in random traffic would need bounds on both that the documents do not give, and without them it could only pass or raise false errors.
* The exact cycle in which region and context room is freed, which the interface leaves open.
* A ``ret_ready`` of 0 in two cycles in a row after a start inside a stored frame. A start inside a stored frame takes one more cycle, so ``ret_ready`` can then stay 0 for two cycles in a row (Shrew-RCL interface, section Return stream). The monitor counts every such pair as an error, and no run has produced one, so the case is not exercised.
* Scan shift in the bench, which keeps ``scan_en`` at 0 throughout. The chains are shifted in the scan shift simulation above.
* Scan capture. No simulation shifts a state in, pulses a functional clock with ``scan_en`` at 0 and shifts the result out.
  With ``scan_en`` at 0, sign-off's equivalence check proves the next state of every register of the layout netlist equal to that of the synthesized netlist (22,684 registers in the partition, and 6,749 of the top's own with the partitions as boxes, run ``r23_main_signoff``), so the value that a capture loads is the functional one.
  The change of ``scan_en`` around a capture pulse is neither simulated nor timed, since the specification times only the functional and shift modes.
