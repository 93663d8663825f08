Shrew-RCL specification
=======================

Shrew-RCL is the tunnel recirculation and reentry block of one ingress pipeline.
Frames whose tunnel has been terminated come back from the end of the pipeline, lose their outer headers and enter the parser again with their original ingress context, beside the line traffic of eight 50GbE ports.
The block shares the parser's slots fairly between line and looped traffic, and never lets a frame overtake an earlier frame of its own port.
It is built in ASAP7 for a 1.0 GHz ``core_clk`` as one top level, ``rcl_top``, and one hardened partition, ``rcl_port``, which is placed eight times as ``u_port0`` to ``u_port7``.

The pins, the metadata layouts and the register map are given in the Shrew-RCL interface, which this document does not repeat.
``STAGE_DEPTH`` (2) and the other sizes are constants of ``rcl_pkg``.
The partition is hardened once, so no size is ever set per instance.

Data flow
---------

Line traffic enters each partition on the MAC's 128-bit interface in the port's own ``rx_clk``.
It crosses into ``core_clk`` through the receive FIFO, and the gearbox packs four words into a 512-bit chunk with its byte count.

Looped frames enter the top on the return stream, are checked, and are stored whole in the loop buffer with one context entry each.
The reentry unit reads a stored frame one chunk per cycle onto the broadcast bus, which runs along all eight partitions.
The partition of the frame's source port takes the chunk, and its decap realigner drops the outer header bytes.

In each partition the merge writes line and looped frames, one whole frame after another, into the staging buffer.
The arbiter in the top grants one staged chunk per cycle toward the parser while it holds a parser credit, and the granted partitions' outputs are gathered into the parser output register.

Chunks of different ports interleave at the parser, and ``prs_meta`` names the port of each chunk, so only the frames of one port have to stay whole and in order.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Storage
   * - ``rcl_port``
     - ``rcl_rx_fifo``
     - MAC capture in ``rx_clk``, dual-clock FIFO with Gray pointers, full and reset rules
     - 128 words
   * - ``rcl_port``
     - ``rcl_gearbox``
     - 4:1 packing into chunks with start, end, byte count and error
     - 1 chunk
   * - ``rcl_port``
     - ``rcl_decap``
     - removes ``strip`` modulo 64 bytes from the first read chunk and realigns the rest of the frame to chunk boundaries
     - ``STAGE_DEPTH`` read slots and a carry
   * - ``rcl_port``
     - ``rcl_merge``
     - frame-atomic merge into the staging buffer, line first, and the output register toward the gather
     - ``STAGE_DEPTH`` chunks and an output register
   * - ``rcl_top``
     - ``rcl_ret_ingress``
     - return-stream capture with a skid buffer, drop checks and their counts, chunk writes
     - 3 chunks
   * - ``rcl_top``
     - ``rcl_loop_buffer``
     - four single-port banks of two ``fakeram7_256x256`` each, bank arbitration, read capture
     - 64 KB in 8 macros
   * - ``rcl_top``
     - ``rcl_ctx_table``
     - per-port context queues in one ``fakeregfile_128x64``
     - 128 entries of 64 bits
   * - ``rcl_top``
     - ``rcl_reentry``
     - context fetch, per-port read windows, bank reads, broadcast metadata
     - per-port pointers and window counts
   * - ``rcl_top``
     - ``rcl_arbiter``
     - staging mirrors, credit count, round-robin grant, gather and parser output register
     - per-port mirrors
   * - ``rcl_top``
     - ``rcl_tm_pipe``
     - traffic manager bus, exactly two ``core_clk`` stages
     - 2 x 513 flops
   * - ``rcl_top``
     - ``rcl_apb_regs``
     - APB slave in ``apb_clk``, request and acknowledge crossing, registers and counters in ``core_clk``
     -

Macros, clock gates, synchronizers and reset synchronizers are reached only through the wrappers ``rcl_sram_256x256``, ``rcl_regfile_128x64``, ``rcl_clock_gate``, ``rcl_sync`` and ``rcl_reset_sync``.
The kit has no usable simulation model of ``fakeregfile_128x64``, so the project keeps one with the macro's real pins in ``models/``.

Line traffic
------------

The receive FIFO is written in ``rx_clk`` and read in ``core_clk``.
Its pointers cross in Gray code through two-flop synchronizers.
It holds 128 words, and one of them is always kept free so that a frame cut by a full FIFO or by a receive reset can be closed with an error word.

When a word of an open frame finds the FIFO full, the frame is closed there with the error bit, its remaining words are discarded, and ``RX_DROP<p>`` counts one.
Words are then discarded until a start word finds room.
A start word that finds the FIFO full is discarded with its frame and counted in the same way.

The gearbox packs four words into a chunk.
The end word sets the chunk's byte count from ``mac<p>_empty``, and its error bit becomes the chunk's ``error``.
A frame closed without an end word (by a full FIFO, a receive reset or an early start) ends with an error chunk, of zero bytes if no word is left to carry the flag.

Looped frames
-------------

Return ingress
~~~~~~~~~~~~~~

The ingress takes one chunk per cycle while ``ret_ready`` is 1.
The first chunk of a frame is checked against the drop causes in the order that the Shrew-RCL interface gives (section Return stream), and the first cause that matches is counted.
A frame that passes every check is written chunk by chunk into its port's region, from the region's write pointer.
Region space and a context entry are taken only when the last chunk arrives with the byte count that ``length`` gives.
A frame dropped for framing at its end therefore leaves both as they were, and its written chunks are overwritten by later frames.

After the core domain leaves reset, chunks are discarded until the next ``start``, because the ingress cannot tell a first chunk from a later one without it.

Regions and banks
~~~~~~~~~~~~~~~~~

The loop buffer holds 1,024 chunks in four banks.
Each bank is two 256 x 256 macros side by side, so one row of a bank is one 512-bit chunk.
Every port owns a circular region of 128 chunks (8 KB), and a frame takes ``ceil(length / 64)`` consecutive chunks of it.
Chunk address bits [1:0] select the bank, so consecutive chunks of a frame rotate over the four banks.

Reads and writes meet at the banks.
When a read and a write want one bank in the same cycle the read goes first, and the write waits one cycle in the ingress.
A write that has lost its bank owns that bank in the next cycle, and the reentry unit holds back any read of it.
A frame's region space and context entry are returned when its last chunk has been read.

Context queues
~~~~~~~~~~~~~~

Each port owns 16 entries of the context table, used as a queue in storage order.
An entry holds the frame's start address, its chunk count, the number of chunks at its start that hold header bytes alone, the skew (``strip`` modulo 64), the last chunk's byte count, the outgoing ``passes`` and ``offset``, and ``arrival``.
A frame becomes eligible for reentry when its context entry is written, in the cycle after its last chunk is written to the loop buffer.

Read windows
~~~~~~~~~~~~

Every port has a read window of ``STAGE_DEPTH`` chunks.
The window is the limit on looped chunks that a port admits ahead of its line traffic, and a looped frame that the merge has picked is still merged whole.
The reentry unit fetches the context entry of the port's oldest eligible frame and starts reading at chunk ``floor(strip / 64)``, so chunks that hold header bytes alone are never read.
It starts at most one read per cycle, in round-robin order over the ports whose window has room.
A read takes a window slot, and the slot returns when the partition raises ``win_free``.

The decap receives each broadcast chunk into a queue of ``STAGE_DEPTH`` read slots and moves it from there into its carry register.
``win_free`` is raised for one cycle when a chunk enters the carry, or when the last bytes of a frame's last read chunk leave from the head of the queue.
At most one chunk leaves the queue per cycle, so one ``win_free`` per cycle is enough.
Because the window counts every chunk between the read and that point, the queue can never overflow and the broadcast never has to stall.

Realignment
~~~~~~~~~~~

With a skew ``s`` greater than 0, output chunk ``k`` of a looped frame is made of bytes ``s`` to 63 of read chunk ``k`` (held in the carry) and bytes 0 to ``s - 1`` of read chunk ``k + 1`` (at the head of the queue).
When the last read chunk's bytes all fit behind the carry, that output chunk is the frame's last, and the last read chunk is freed without entering the carry.
With a skew of 0 every read chunk passes through the carry unchanged.
A carry that goes out alone is refilled from the queue in the same cycle.

The first output chunk carries ``start``, ``looped``, ``passes`` + 1, ``offset`` + ``strip`` and ``arrival`` in the ``prs_meta`` layout, and the frame carries ``length - strip`` bytes in all.

Merge and staging
~~~~~~~~~~~~~~~~~

The merge picks its next frame in a cycle of its own, at every frame boundary, and then moves one chunk per cycle into the staging buffer while there is room.
A line frame is picked whenever a line chunk is ready.
A looped frame is picked only when the decap can produce its first output chunk and no line word is on its way, that is, the receive FIFO holds no word visible in ``core_clk`` and the gearbox holds no part of a chunk.
Once picked, a frame is merged to its end, whatever arrives on the other side.

The staging buffer holds ``STAGE_DEPTH`` chunks.
Every chunk that enters it raises ``stg_push`` for one cycle.
A grant moves the oldest staged chunk into the output register, which is all zero in a cycle without a grant, so the top can OR the eight partitions together.

Arbiter and credits
~~~~~~~~~~~~~~~~~~~

The arbiter keeps a mirror of each staging buffer's occupancy.
A push reaches the mirror through the partition's ``stg_push`` register and the top's input register, and the mirror counts down when the port is granted, so it never exceeds the real occupancy.
In each cycle in which the block holds a credit, the arbiter grants one port with a non-zero mirror, in round-robin order.

The credit count starts at 0 when the core domain leaves reset.
A credit returned on ``prs_credit`` is registered and counts toward the grant in the next cycle, and each grant uses one.
While ``prs_block_reset`` is 1 the parser cancels the credits that it has returned and drops its open frames, and after it falls it returns one credit for each free place.
Credits returned while ``prs_block_reset`` is 1 are ignored.

Ordering
~~~~~~~~

Every path from a port's source to the parser is a single queue (read window, decap queue, carry, merge, staging buffer, output register, gather), so chunks keep their order.
The merge moves whole frames, so no chunk of another frame of the same port comes between the chunks of a frame.
Looped frames leave in storage order because the context queue, the region and the reads are all in that order.
Line frames leave in MAC order because the FIFO and the gearbox are in that order.
At a frame boundary the merge picks a waiting line frame first, where a line frame is waiting from the cycle in which its first word is visible on the ``core_clk`` side of the FIFO.

Removed merge token
~~~~~~~~~~~~~~~~~~~

Earlier plans let only the port that held a single merge token start a looped frame, so that a looped port was sure of a large parser share and its receive FIFO could stay at 64 words.
The token serialized looped frames across the block.
Under light line load two thirds of the parser stood idle while one port at a time merged, and one port's looped rate is limited to ``STAGE_DEPTH`` / 7 chunk per cycle by its read window.

The token has been removed, and every port may merge looped frames at the same time.
Line data is kept safe instead by the size of the receive FIFO, which is derived below from the round-robin share alone.
While the parser returns a credit in every cycle, the arbiter grants every port that keeps a chunk staged at least one slot in eight, whatever the other ports do, so the bound needs no rule about other ports' line data.

Pipeline latencies
------------------

The latencies below are those that the design must have.
Every path that crosses a unit or level boundary starts and ends at a flop, and no stall or bypass is used beyond those listed.
Cycle 0 is the cycle in which the decision is taken.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Latency
   * - Read decision to the chunk at the partition input register
     - read request, macro input, capture and broadcast, partition input
     - 4 cycles
   * - Partition input to the carry and ``win_free``
     - read slot, carry with ``win_free``
     - 2 cycles, more while the merge does not take the carry
   * - ``win_free`` to a new read in the freed slot
     - window count, read from the partition output flop without a top input flop
     - 1 cycle
   * - Window round trip, read to next read of the same slot
     -
     - 7 cycles at the least
   * - Staging push to a grant of that chunk
     - ``stg_push`` output, top input, mirror
     - 3 cycles
   * - Grant decision to ``prs_valid``
     - grant, partition grant, partition output, parser output
     - 4 cycles
   * - ``prs_credit`` to the grant decision
     - credit input, counted in the same cycle
     - 1 cycle
   * - Staging place round trip, push to next push into the same place
     -
     - 6 cycles at the least
   * - Merge frame boundary
     - source register
     - 1 cycle

The bypasses are these:

* The arbiter counts the credit input register toward the grant in the cycle in which it is loaded, so the credit loop has five flops.
* The window count takes ``win_free`` straight from the partition's output flop, which saves one cycle of the window loop.
* A carry that goes out alone is refilled from the read queue in the same cycle.

The staging mirror has no bypass, so a chunk is granted at the earliest three cycles after it enters the staging buffer.

Sizes and margins
-----------------

Parser slots
~~~~~~~~~~~~

A 256-byte frame with its 20-byte preamble and gap takes 44.16 ns at 50 Gb/s and fills 4 chunks.
Eight ports at line rate therefore need 32 chunks every 44.16 cycles, which is 72.5% of the parser's slots, and looped frames can use the remaining 27.5%.
With 257-byte frames a frame needs 5 chunks every 44.32 ns, and the eight ports need 90.3% of the slots.
That is 0.113 chunk per cycle for each port, less than the one-in-eight share of the round robin, so no port's line traffic falls behind however the others load the parser.
With 65-byte frames the ports ask for 118% of the slots, which is the load that the ``overflow`` run uses to fill the receive FIFOs.

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The FIFO must absorb the line data that arrives while its port merges one looped frame, because the merge does not stop a looped frame for line data.
The longest stored frame is 1,792 bytes, and its longest output is 28 chunks.
With the staging buffer kept full and a credit returned in every cycle, the port is granted at least once in every 8 cycles, so the frame leaves in at most 28 x 8 = 224 cycles.
In 224 ns at 50 Gb/s, 1,400 bytes arrive, which is 88 words.

.. list-table::
   :header-rows: 1

   * - Words in the FIFO
     - Count
   * - Arriving while the looped frame is merged
     - 88
   * - In the pointer crossing when the looped frame is picked (2 ``core_clk`` synchronizer cycles and one write cycle)
     - 3
   * - Arriving while the first looped chunk reaches the mirror and while the waiting line frame is picked after the last (about 8 cycles)
     - 4
   * - Total
     - 95
   * - Usable (128 less the word kept for a closing word)
     - 127

The margin is 32 words, or about 80 ns of line rate.
After the looped frame the port is granted at least 0.125 chunk per cycle, more than the 0.113 that 257-byte frames need, so the backlog falls.

The core side of the FIFO can move the backlog faster than that share.
It reads one word per cycle into the gearbox, which stops for one cycle while a finished chunk waits for the merge, and the merge spends one more cycle at each frame start.
A port whose backlog has the parser to itself therefore sends one chunk in 5 cycles, and one in 6 where a frame starts (21 cycles for a 256-byte frame).
The bound is to be confirmed by the bench run ``worst257``, in which ``RX_DROP`` must stay 0.

Looped rate of one port
~~~~~~~~~~~~~~~~~~~~~~~

The read window allows ``STAGE_DEPTH`` reads per window round trip of 7 cycles, which is 0.29 chunk per cycle at ``STAGE_DEPTH`` 2.
The staging place round trip of 6 cycles would allow 0.33, so the window is the limit.
One port alone can therefore take slightly more than the 27.5% that line traffic leaves at the design point, and 8 ports together take all of it.
Each looped frame also spends the merge's frame boundary and the decap's wait for its first two read chunks, so the rate of real frames is lower.
The rate is to be confirmed by the bench run ``looped``, which reports the rate of port 4 alone and fails where it exceeds what the window allows.

At ``STAGE_DEPTH`` 3 and 4 the window allows 0.43 and 0.57 chunk per cycle.

Credit loop
~~~~~~~~~~~

A credit passes five flops on its way to the parser pins: the credit input register, the grant register, the partition's grant register, the partition's output register and the parser output register.
A credit returned while the block holds no other credit, and while a chunk has been in a staging buffer for at least two cycles, therefore brings a chunk to the pins 5 cycles later.
If the chunk entered the staging buffer in the cycle before the credit returned, its ``stg_push`` has not yet reached the mirror, and the chunk arrives 6 cycles after the credit.
Both meet the limit of 6 cycles.
The 5-cycle figure is to be confirmed by the bench run ``workload``, and the 6-cycle case by the run ``credits``.

Return stream rate
~~~~~~~~~~~~~~~~~~

A write loses its bank to a read in at most one cycle of two, because a write that has lost its bank owns it in the next cycle.
The ingress therefore writes at least one chunk in every two cycles while reads go on in every cycle, and ``ret_ready`` does not stay 0 for two cycles in a row while a chunk is offered, with one exception.
A start inside a stored frame takes one more cycle, so ``ret_ready`` can then stay 0 for two cycles in a row.
No write is pending after such a cut, so ``ret_ready`` never stays 0 for three cycles in a row.
With reads in every cycle to a bank independent of the write's, a write loses one time in four, so about 80% of the offered chunks are taken.
At ``STAGE_DEPTH`` 4 the reads are not independent of the writes, and the bench measured about 73% with all ports looping (Shrew-RCL verification, section Staging depths).
The half-rate bound is to be confirmed by the bench runs ``jumbo`` and ``looped``.

Protocol models
---------------

The ordering, window and staging protocol between the reentry unit, the broadcast, each partition's decap and merge, the staging buffer and the arbiter is checked with two Murphi models in ``model/``.
Both run with ``make model`` (the Debian package rumur, its C output compiled with ``-O2 -mcx16``), at the smallest size at which requests collide.
Each has two ports, ``STAGE_DEPTH`` 2, a parser with two places and two looped frames and one line frame per port.
Port 0's looped frames are a skewed frame of two read chunks that fold into one output chunk, then a skewed frame of three read chunks, which is longer than the window.
Port 1's are one-chunk frames in the message model, and a three-chunk frame without skew and a one-chunk frame in the pipeline model.
Port 0's line frame has two chunks and port 1's one.

The message model treats reads with their broadcast chunks, ``win_free``, ``stg_push``, grants, parser chunks and credits as messages with any delay.
None of these signals has back pressure, so a message that its receiver cannot take is an error.
The pipeline model steps the registers of the Pipeline latencies section one ``core_clk`` cycle at a time, with the bypasses listed there and no others, and with free choices each cycle for line words, parser credits and the parser's draining.

Both models check the following:

* Ownership. A read slot, a staging place and a parser place are never written while full, and a grant never finds an empty staging buffer. The window count equals the chunks between the read and ``win_free``, and the mirror equals the staging occupancy less the pushes and grants in flight (exact equality in the pipeline model).
* Data. Every output chunk is built from the right read chunks, and each chunk reaches the parser exactly once, with its start and end flags on the right chunks.
* Order. Chunks of a frame are contiguous and in order per port, looped frames leave in storage order, and a line frame that was waiting when a looped frame was picked leaves first.
* Deadlock. From every reachable state, a state in which every frame has reached the parser is reachable, and no state is stuck.

The pipeline model also checks that a credit returned while the block holds none and has an ungranted staged chunk brings a chunk to the pins within 6 cycles.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (4 threads)
     - Result
   * - ``rcl_messages.m``
     - 7,013,955
     - about 2.5 minutes
     - no fault
   * - ``rcl_pipeline.m``
     - 262,151
     - about 1 minute
     - no fault

The pipeline model also passes at ``STAGE_DEPTH`` 3 and 4 when the constant is changed by hand.

Decisions
~~~~~~~~~

The models fixed these points, which the earlier plan had left open:

* ``win_free`` is raised when a chunk enters the carry or when the last read chunk folds into its output, never when the chunk arrives. With freeing on arrival the pipeline model found a broadcast chunk that met a full read queue while the merge was busy with a line frame (195 states).
* A looped frame waits while any line word is on its way, not only while a whole line chunk is ready. With the whole-chunk rule the pipeline model found a line frame whose start word had reached the ``core_clk`` side one cycle before a looped frame of the same port was picked, and the looped frame went first (18,874 states).
* The staging mirror has no bypass. With it the credit loop would be exactly 5 cycles, and without it the pipeline model found the 6-cycle case of the Credit loop section: the first credit after reset returned in the cycle after the first chunk entered the staging buffer (2,222 states with a bound of 5). The limit of 6 holds, so the mirror keeps its register.
* The read request and the broadcast of one port form one ordered path, and chunks of one port are never reordered between the loop buffer and the decap.

The first three cases are directed tests in the test plan below.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The first message model tried every combination of four frame shapes on both ports and had a separate channel for read requests, and it did not finish in five minutes.
It was cut down to the fixed frames given above, and a version with a three-chunk frame on port 1 also ran past five minutes.
Neither model has the return ingress, the region and context space, the bank conflicts with writes (which can hold a read back by one cycle), the context fetch, the receive FIFO and gearbox (line words arrive as half chunks at any time), byte contents, errors and drops, resets, the APB registers or more than two ports.
The message model joins the read request and the broadcast into one ordered channel, and the decap's carry takes a chunk as soon as it is empty.
Frames are eligible from the first cycle, and no frame has more than three read chunks.
These are covered by the bench runs of the test plan instead.

Resets
------

Every reset input is synchronized into each domain that it resets through two flops of that domain, on assertion and on release, and no flop of the design has an asynchronous reset.
The edges on which a domain enters and leaves reset, and what each interface accepts at those edges, are given in the Shrew-RCL interface (section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains reset
     - Alone
   * - ``core_rst_n``
     - every ``core_clk`` flop, both sides of every receive FIFO (the ``rx_clk`` side through its own synchronizer), the ``core_clk`` side of the APB crossing
     - All stored frames, counters and registers are lost. ``prs_block_reset`` is 1, the credit count returns to 0 and the return stream is discarded up to the next ``start``. Each MAC side discards words up to the first start word after its discard window. An APB transfer that the core domain takes in reset ends with ``apb_pslverr``.
   * - ``rx_rst_n_<p>``
     - the receive frame state of port ``p`` in ``rx_clk_<p>``
     - Writes stop, the FIFO's pointers and words are kept, and the ``core_clk`` side closes the open frame with an error chunk after the last word written before the reset. Other ports and looped frames go on.
   * - ``apb_rst_n``
     - the APB slave in ``apb_clk``
     - A transfer in progress is abandoned. A write that has reached ``core_clk`` takes effect. Registers keep their values.

The receive reset status reaches ``core_clk`` through a synchronizer, delayed two ``rx_clk`` cycles past the last pointer update, so the core side knows the last word of the cut frame before it closes it.

When several resets are low together, each domain enters and leaves reset on its own edges and the order of release is free.
The FIFO pointers are cleared by the core reset alone, and the APB crossing recovers through its handshake, so no release order can leave a pointer pair or a request out of step.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay low long enough for each of its synchronizers to see it and for every crossing that it clears to settle before the first domain leaves reset.
An input that falls just after an edge is seen at the second edge after that, so a synchronizer needs up to three cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Longest chain that it must clear
     - Needed
     - Minimum length
   * - ``core_rst_n``
     - ``rx_clk`` side of a FIFO (3 cycles of 2.56 ns) and then the cleared write pointer through the ``core_clk`` synchronizer (2 ns) before the core side leaves reset
     - 9.7 ns
     - 64 ns
   * - ``rx_rst_n_<p>``
     - synchronizer and one edge in reset, so that the frame state clears and the reset status is held for more than one ``core_clk`` cycle
     - 3 cycles, 7.7 ns
     - 8 cycles of ``rx_clk_<p>``, 20.5 ns
   * - ``apb_rst_n``
     - request cleared (3 cycles of 10 ns), seen in ``core_clk`` (3 ns), acknowledge cleared (1 ns), acknowledge seen in ``apb_clk`` (20 ns)
     - 54 ns
     - 8 cycles of ``apb_clk``, 80 ns

The margins also cover a receive clock 100 ppm below nominal.
The bench runs ``resets_rx`` and ``resets_core`` apply each reset at its minimum length, alone and together.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup and hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 1.000 ns
     - 30 and 10 ps
     - ``func``
   * - ``rx_clk_0`` to ``rx_clk_7`` (partition: ``rx_clk``)
     - same
     - 2.560 ns
     - 75 and 10 ps
     - ``func``
   * - ``apb_clk``
     - ``apb_clk``
     - 10.0 ns
     - 300 and 10 ps
     - ``func``
   * - ``scan_clk``
     - every clock port
     - 10.0 ns
     - 10 ps hold
     - ``shift``

Each receive clock is asynchronous to ``core_clk`` and to the others.
The crossings are the FIFO pointers, the receive reset status and the drop count from ``rx_clk`` to ``core_clk``, and the APB request and acknowledge with their held fields between ``apb_clk`` and ``core_clk``.
Every crossing goes through ``rcl_sync``, and the held fields are timed with a maximum delay of one period of the receiving clock.

In ``func`` the functional clocks run and ``scan_en`` is 0.
In ``shift`` the tester drives the same 100 MHz scan clock on every clock port, ``scan_en`` is 1, and only the shift paths are timed.

Scan
~~~~

Scan uses muxed flops, swapped in after the floorplan and stitched by placement.
A chain never mixes clock trees, so no lockup latches are needed.
Each partition has eight chains and the top four of its own, each with its own pair of top-level ports.
Clock gates take ``scan_en`` on their test enable.
The macros are not on chains, and their chip enables are held off while ``scan_en`` is 1.

Registers
---------

The APB register map, the access types and the clearing rule of the counters are given in the Shrew-RCL interface (section APB interface).
Every register and counter is held in ``core_clk``.
A transfer crosses into ``core_clk`` with a four-phase request and acknowledge, with the address and data held on the APB side until the acknowledge returns.

Floorplan
---------

Coordinates, pin orders, the grid's widths and pitches and the per-layer track counts are given in Shrew-RCL floorplan.
This section states the decisions that they follow from.

Partition
~~~~~~~~~

The partition is 95.472 x 191.7 um (1:2), with a core of 94.608 x 189.54 um that holds about 10,400 um² of cells, scan flops included, at 58% starting utilization.
It routes on M1 to M5.
Its grid is M1 and M2 rails with M5 straps, which are also its supply pins.

The MAC interface, ``rx_clk``, ``rx_rst_n`` and the scan pins are on the south edge.
The broadcast, staging, grant and status pins, ``core_clk`` and ``core_rst_n`` are on the north edge, on M3 and M5.

Top
~~~

The top is 809.136 x 360.99 um (2.24:1) and routes on M1 to M7.
The eight partitions stand in port order along the south edge, with channels of 5.04 um between them.
Their origins lie on a 0.144 um grid in x, where the M3 and M5 tracks of both levels meet, and on a 4.32 um grid in y, where the rows and the M4 and M6 tracks meet.
A belt 79.88 um tall between the partition row and the macros holds the broadcast and gather logic. Its lowest 8 um have no rows, to leave room for the wires that leave the partitions' north pins.

The band along the north edge holds, from west to east, the APB registers and the first traffic manager stage, banks 0 and 1, the return ingress, read capture, context table, reentry unit, arbiter and parser output register, banks 2 and 3, and the second traffic manager stage.
Each bank is an MY macro and an R0 macro whose pin edges face one common logic channel of 18 um.
The macros keep R0 or MY because their pins are on M4 along one 84 um edge, and that sets the band's height. With the belt that detailed routing needs below it, the top comes out at 2.24:1 rather than 3:1.

Top pins are placed as follows: ``mac*``, ``rx_clk_*``, ``rx_rst_n_*`` and each partition's scan ports on the south edge under their partition, ``ret_*`` on the north edge over the west half of the middle, ``prs_*`` on the north edge just east of the centre, ``core_clk`` and ``core_rst_n`` at the middle of the north edge, ``apb_*``, ``scan_en``, the top's scan ports and ``tm_in_*`` on the west edge, and ``tm_out_*`` on the east edge.

East-west tracks
~~~~~~~~~~~~~~~~

Over a macro only M6 runs east-west, and over a partition only M6 is free, so east-west wiring is the top's scarce resource.
The write bus leaves the middle toward both bank pairs, and the bank select is chained from the outer bank toward the capture flop in the middle, so the bank traffic stays in the band.
The traffic manager bus, the broadcast and the gather are held to M4 to M7 along the partition row. The gather is two chains of OR2 gates in port order that meet at the parser register just east of the centre, so each cut between partitions carries it once.
The worst cut runs through bank 1, between banks 0 and 1 and the middle.

Shrew-RCL floorplan counts the cut (section East-west tracks).
The bank traffic of 1,112 wires stays above the partition row, where 2,705 tracks remain after the global router's derating, and the whole cut carries 2,781 wires against 4,995 derated tracks.

The figures are estimates. Detailed routing of the lower belt needed more room than they give, and global routing keeps half of every layer back (Shrew-RCL floorplan, section Global routing).

Power
~~~~~

The top adds M5 straps in the band, the belt and the channels, which also reach the macros' M4 supply pins, M6 straps over everything and M7 straps as the block's supply pins.
The static drop limit of 3% per rail is split into 1% inside a partition and 2% in the top, since the drops add.
The top's analysis takes 4 mW for each 256 x 256 macro and 1.5 mW for the context table, and each partition's power from its own sign-off run at its strap pins.

Clock plan
----------

``core_clk`` enters at the middle of the north edge and feeds a trunk, an H-tree along the middle of the belt, with one tap over each partition's ``core_clk`` pin. Each tap also feeds the tree of the top's own registers that stand over that partition, and that tree is balanced against the partition's internal clock latency.
Each ``rx_clk_<p>`` enters under its own partition on the south edge and is built inside the partition only.
``apb_clk`` feeds a small tree at the west end of the band.

Insertion delay is at most 600 ps for ``core_clk`` and for every ``rx_clk``.
Skew is at most 100 ps for ``core_clk`` outside the scheduled offsets, and at most 80 ps for each ``rx_clk``.
Port budgets count from the mean clock arrival at the port registers, so insertion delay does not reduce them, but each interface's registers must stay within 30 ps of that mean.

The macros' clock pins are early against the band's flops.
The macros need 50 ps of hold on their inputs at every corner, and the read from the macro clock through the bank select to the capture flop must complete in one cycle, so an early macro clock helps both.
It costs the same time on the paths into the macros, which start at flops placed in the bank channels.

.. list-table:: Skew schedule
   :header-rows: 1

   * - Clock pins
     - Offset
     - Path
     - Reason
   * - ``clk`` of the eight ``fakeram7_256x256``
     - 60 ps early
     - macro output, bank select, capture flop
     - read in one cycle, and 50 ps of hold on the macro inputs
   * - ``rclk`` and ``wclk`` of the ``fakeregfile_128x64``
     - 60 ps early
     - read port to the reentry unit's context registers
     - read in one cycle, and hold on the macro inputs
   * - Every other ``core_clk`` sink
     - none
     -
     -

No offset may exceed 120 ps.

RTL freeze
----------

The RTL is frozen at commit ``d5ea524`` (the last change under ``rtl/``).
Any later change to it needs a reason from a report, a review or a failing test, and is recorded with that reason.

.. list-table:: Outlines at the freeze
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um²)
     - Basis
   * - ``rcl_port``
     - 95.472 x 191.700
     - 18,302
     - 58% starting utilization of the first scan netlist's cell area (Shrew-RCL floorplan, section Partition)
   * - ``rcl_top``
     - 809.136 x 360.990
     - 292,090
     - the partition row, the belt and the band (Shrew-RCL floorplan, section Top)

Test plan
---------

The bench runs are described in Shrew-RCL verification, section Runs.
The table gives the run that covers each rule of this specification.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run
   * - Line frames at line rate, parser slot share, round robin
     - ``workload``
   * - Credit loop of 5 cycles with staging full
     - ``workload``
   * - Receive FIFO bound at 257-byte frames, no line loss
     - ``worst257``
   * - Looped rate beside long line frames, return stream at half rate or more
     - ``jumbo``
   * - One port's looped rate, return stream with reads in every cycle
     - ``looped``
   * - Reads from chunk ``floor(strip / 64)``, realignment, a last read chunk that folds into the previous output, the strip drop
     - ``strip``
   * - Staging held full by withheld credits, credits one at a time, line first at a frame boundary, one port's line backlog at one chunk in 5 cycles
     - ``credits``
   * - Receive reset alone, cut frame closed with an error chunk, other ports undisturbed
     - ``resets_rx``
   * - Core reset, credits restart at 0, ``prs_block_reset``, all resets together at their minimum lengths, APB reset
     - ``resets_core``
   * - Every drop cause and its counter, return-stream framing after a core reset
     - ``drops``
   * - Register map and clearing rule
     - ``apb``
   * - Full receive FIFO, also with its core side stopped between single credits, ``RX_DROP``
     - ``overflow``
   * - Full receive FIFO with its core side stopped, at each of its 128 word places
     - ``fifo_positions``

Directed cases from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below comes from a counterexample of the models and belongs to the run named.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
     - Run
   * - Credit just after a push
     - With every credit withheld and all staging buffers empty, send a one-word line frame on one port. Return a single credit at an offset of 0 to 24 ``core_clk`` cycles after the word's ``rx_clk`` edge, one offset per seed.
     - The chunk reaches the parser pins no later than 6 cycles after the credit at every offset, and 5 cycles after it at offsets of 20 or more. Some offset gives 6.
     - ``credits``
   * - Line word on its way
     - On one port, let a looped frame become ready while a line frame's first word, but not its whole first chunk, has reached the ``core_clk`` side (hold ``mac<p>_valid`` low for a few cycles after the start word).
     - The line frame reaches the parser before the looped frame.
     - ``credits``
   * - Decap full while the merge waits
     - While one port's merge is held in a long line frame by withheld credits, let a looped frame of 28 chunks with skew 1 become ready for the same port, then return credits one at a time.
     - Every chunk of both frames arrives once, intact and in order, the line frame first. A read slot overwritten while full would show as wrong bytes.
     - ``credits``

Not covered
~~~~~~~~~~~

Sign-off runs the bench at the committed ``STAGE_DEPTH`` alone, since the bench cannot override package constants.
Depths 3 and 4 are checked in the pipeline model and by every bench run on package copies outside sign-off and CI (``make bench_depths``, Shrew-RCL verification, section Staging depths).
The cut figures wait for the first global route of the top, and the partitions' power figures for the top's drop analysis wait for their sign-off runs, so both are planned.
