Shrew-RCL interface
===================

Shrew-RCL is the tunnel recirculation and reentry block of one ingress pipeline.
It takes the line traffic of eight 50GbE ports from their MACs, takes looped frames back from the end of the pipeline, strips their outer headers, and passes both kinds of frame to the parser as 512-bit chunks.
This document gives what is seen at the pins of ``rcl_top`` and of the partition ``rcl_port``, and the register map.
Behaviour inside the block is described in the Shrew-RCL specification.

Bytes are numbered from 0 at the least significant end of every bus, so byte ``i`` of a 512-bit chunk is ``data[8*i+7:8*i]``.
A chunk carries 0 to 64 bytes, always packed from byte 0, and the bytes past its count are 0 on every bus that the block drives.
Chunk words of the MAC interface are placed in order, so word ``k`` of a chunk occupies bits ``[128*k+127:128*k]``.
An input is ignored while its ``mac<p>_valid``, ``ret_valid`` or ``apb_psel`` is 0, and so are the bytes past the count of a MAC end word or of a return chunk, and ``scan_in`` while ``scan_en`` is 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz core clock. Every interface below that is not named otherwise is synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to every clock.
   * - ``rx_clk_0`` to ``rx_clk_7``
     - in
     - 390.625 MHz receive clock of each port, asynchronous to ``core_clk`` and to each other.
   * - ``rx_rst_n_0`` to ``rx_rst_n_7``
     - in
     - Receive reset of each port, active low, asynchronous.
   * - ``apb_clk``
     - in
     - 100 MHz APB clock, asynchronous.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous.

Every reset input is synchronized into each clock domain that it resets, on both edges, through two flip-flops of that domain.
The synchronized reset is low from the second rising edge of the domain's clock after the input falls, so the domain's registers take their reset values on the third edge.
The domain's registers leave reset on the third rising edge after the input rises.
A domain is *in reset* from the third edge after the fall to the third edge after the rise.
Each reset must be held low for at least its minimum length, with every clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - 64 ns
     - All ``core_clk`` logic, the receive FIFOs of all ports (pointers and frame state on both sides), and the core side of the APB handshake.
   * - ``rx_rst_n_<p>``
     - 8 cycles of ``rx_clk_<p>`` (20.5 ns)
     - The receive frame state of port ``p`` in ``rx_clk_<p>``. The FIFO pointers and words are kept.
   * - ``apb_rst_n``
     - 8 cycles of ``apb_clk`` (80 ns)
     - The APB slave in ``apb_clk``. Registers in ``core_clk`` keep their values.

A reset of one domain alone leaves the others working, with these outcomes:

* ``core_rst_n`` alone: every stored line and looped frame is lost, every counter and register returns to its reset value, and the parser credit count becomes zero. ``prs_block_reset`` is 1 while the core domain is in reset. The MAC side of each port discards words over the window given below and then until the next start word. An APB transfer whose request the core domain takes in reset completes with ``apb_pslverr`` = 1, read data 0 and no effect. One during which the core domain enters or leaves reset may instead complete normally.
* ``rx_rst_n_<p>`` alone: port ``p`` discards MAC words over the window given below and then until the next start word. A line frame that was open in the FIFO is closed at the parser with an error chunk after the last word that was written before the reset. Frames of other ports, looped frames and words already in the FIFO are not affected.
* ``apb_rst_n`` alone: an APB transfer in progress is abandoned. Such a transfer can still end with ``apb_pready`` = 1, after ``apb_psel`` has fallen, until the APB slave is in reset. A register write that has already reached ``core_clk`` takes effect, one that has not is lost. ``apb_pready`` is 0 while the APB slave is in reset.

No interface accepts a transfer while the logic behind it is in reset: ``ret_ready`` and ``apb_pready`` are 0 and ``prs_credit`` is ignored.
The MAC receive interface and the traffic manager bus take their boundaries one cycle earlier:

* MAC words pass an input register first, so port ``p`` discards the words sampled from the second rising edge of ``rx_clk_<p>`` after ``rx_rst_n_<p>`` or ``core_rst_n`` falls to the first edge after it rises.
* The traffic manager bus repeats the input of the last cycle in reset (section Traffic manager bus).

MAC receive interface
---------------------

One per port ``p``, all in ``rx_clk_<p>``. There is no back pressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``mac<p>_valid``
     - 1
     - A word is presented.
   * - ``mac<p>_start``
     - 1
     - First word of a frame.
   * - ``mac<p>_end``
     - 1
     - Last word of a frame. A one-word frame has start and end.
   * - ``mac<p>_empty``
     - 4
     - On the end word, the number of unused bytes at the top of the word (0 to 15). Ignored on other words.
   * - ``mac<p>_error``
     - 1
     - On the end word, the frame is bad. Ignored on other words.
   * - ``mac<p>_data``
     - 128
     - Frame bytes, byte 0 of the word in bits ``[7:0]``.

Every word but the end word carries 16 bytes.
Words of a frame are packed four to a chunk.
A word without start while no frame is open is discarded.
A start word while a frame is open closes the open frame with an error chunk and starts the new one.

The receive FIFO of each port holds 128 words, one of which is kept free for a closing word.
When a word of an open frame finds the FIFO full, the frame is closed at that point with the error bit set, the rest of the frame is discarded, the port's ``RX_DROP`` counter counts one, and words are then discarded until a start word that finds room.
A start word that finds the FIFO full is discarded, together with its frame, and counted the same way.
While the parser returns no credits, a port holds ``STAGE_DEPTH`` chunks in staging, one finished chunk in the gearbox and the first word of the chunk after it, beyond the 128 words of its FIFO.
A chunk takes four words of one frame, or fewer at the frame's end, so the frame that a full FIFO cuts follows from the lengths of the frames before it.

Return stream
-------------

From the end of the ingress pipeline, in ``core_clk``.
A chunk is transferred in a cycle in which ``ret_valid`` and ``ret_ready`` are both 1.
``ret_valid`` may fall before its chunk is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ret_valid``
     - 1
     - in
     - A chunk is offered.
   * - ``ret_ready``
     - 1
     - out
     - The block takes the chunk. Driven from a register.
   * - ``ret_data``
     - 512
     - in
     - Chunk bytes. Every chunk but the last of a frame carries 64 bytes.
   * - ``ret_meta``
     - 64
     - in
     - Chunk metadata, below.

.. list-table:: ``ret_meta`` fields
   :header-rows: 1

   * - Bits
     - Field
     - On
     - Description
   * - 0
     - ``start``
     - every chunk
     - First chunk of a frame.
   * - 1
     - ``end``
     - every chunk
     - Last chunk of a frame.
   * - 7:2
     - ``bytes_m1``
     - chunks without ``start``
     - Bytes in the chunk, less one. Checked on the last chunk only.
   * - 4:2
     - ``port``
     - the first chunk
     - Source port of the frame (0 to 7).
   * - 6:5
     - ``passes``
     - the first chunk
     - Passes through the pipeline already made by the frame's looped copies (0 to 3).
   * - 14:7
     - ``strip``
     - the first chunk
     - Outer header bytes to drop from the start of the frame (0 to 255).
   * - 24:15
     - ``offset``
     - the first chunk
     - Cumulative header offset before this pass, in bytes.
   * - 35:25
     - ``length``
     - the first chunk
     - Stored frame length in bytes.
   * - 59:36
     - ``arrival``
     - the first chunk
     - Arrival time of the original frame.
   * - 63:60
     - reserved
     - the first chunk
     - Ignored.

The byte count of the first chunk is the smaller of 64 and ``length``.
A frame has ``ceil(length / 64)`` chunks, and its last chunk carries ``length - 64 * (n - 1)`` bytes.

A frame is dropped whole, and the first matching cause below is counted, when:

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
     - Counter
   * - disabled
     - ``CTRL.LOOP_ENABLE`` is 0 when the first chunk arrives
     - ``DROP_DISABLED``
   * - passes
     - ``passes`` is 3 or more, so another pass would exceed three
     - ``DROP_PASSES``
   * - length
     - ``length`` is greater than 1,792
     - ``DROP_LENGTH``
   * - strip
     - ``strip`` is not less than ``length``
     - ``DROP_STRIP``
   * - region
     - the source port's 128-chunk region of the loop buffer has fewer free chunks than the frame needs
     - ``DROP_REGION``
   * - context
     - the source port's 16 context entries are all in use
     - ``DROP_CONTEXT``
   * - framing
     - ``end`` comes on another chunk than the length gives, the last chunk's byte count disagrees with ``length``, or a ``start`` comes inside a frame (the open frame is dropped, the new one is checked as usual)
     - ``DROP_FRAMING``

Chunks without ``start`` outside a frame are discarded without a count.
After the core domain leaves reset, chunks are discarded until the next ``start``.
A frame that is not dropped is *stored*, and ``LOOP_IN`` counts one.

``ret_ready`` may fall for a cycle when a chunk write meets a loop buffer read of the same bank.
With reads in every cycle the block still accepts at least one chunk in every two cycles, with one exception.
A start inside a stored frame takes one more cycle, so ``ret_ready`` can then stay 0 for two cycles in a row.

Parser interface
----------------

In ``core_clk``.
Every output of this interface is driven from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``prs_valid``
     - 1
     - out
     - A chunk is at the parser pins in this cycle.
   * - ``prs_data``
     - 512
     - out
     - Chunk bytes. Zero when ``prs_valid`` is 0, except in the first two cycles in which ``prs_block_reset`` is 1, where it may still hold the bytes of a chunk that the reset cut off.
   * - ``prs_meta``
     - 64
     - out
     - Chunk metadata, below. Zero when ``prs_valid`` is 0.
   * - ``prs_credit``
     - 1
     - in
     - One credit, that is one free chunk place in the parser, is returned in each cycle in which it is 1. It is ignored in a cycle in which ``prs_block_reset`` is 1.
   * - ``prs_block_reset``
     - 1
     - out
     - 1 while the core domain is in reset.

.. list-table:: ``prs_meta`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``port``
     - Ingress port of the frame (for a looped frame, its source port), on every chunk.
   * - 3
     - ``start``
     - First chunk of a frame. A frame of one chunk has ``start`` and ``end`` on it.
   * - 4
     - ``end``
     - Last chunk of a frame.
   * - 5
     - ``error``
     - On the last chunk: the frame is bad (MAC error, cut by a full FIFO, closed by a reset or by an early start). 0 on every other chunk.
   * - 6
     - ``looped``
     - The frame came from the return stream. Set on every chunk of a looped frame.
   * - 13:7
     - ``bytes``
     - Bytes in the chunk, 0 to 64. Every chunk but the last of a frame carries 64. Only a closing error chunk carries 0, and it never has ``start``.
   * - 15:14
     - ``passes``
     - Looped frames, on the first chunk: ``passes`` of the return stream plus one (1 to 3).
   * - 25:16
     - ``offset``
     - Looped frames, on the first chunk: ``offset`` of the return stream plus ``strip``, modulo 1,024.
   * - 49:26
     - ``arrival``
     - Looped frames, on the first chunk: ``arrival`` of the return stream.
   * - 63:50
     - reserved
     - 0.

Fields 15:14 to 49:26 are 0 on line frames and on chunks without ``start``.
A looped frame reaches the parser as its stored bytes from byte ``strip`` on, so it carries ``length - strip`` bytes, packed from byte 0 of its first chunk.
A line frame that is closed early, by a full receive FIFO, by a receive reset or by a start word inside it, ends with a chunk that has ``end`` and ``error`` set and holds the words of the frame that had not yet filled a chunk (0 to 48 bytes).
That chunk carries 0 bytes when the frame was cut at a chunk boundary.

Credits
~~~~~~~

The block counts one credit in each cycle in which ``prs_credit`` is 1 and ``prs_block_reset`` is 0, and every chunk that it sends uses one.
A credit is registered and counts toward the grant in the next cycle, so the chunk that it pays for reaches the pins 5 cycles after the cycle in which ``prs_credit`` was 1, at the earliest.
The count is 0 when the core domain leaves reset, and the first cycle in which ``prs_block_reset`` is 0 already counts a credit.
The parser must never have more than 511 credits outstanding.
The count is 9 bits wide, and a credit that would raise it to 512 sets it to 0, so the credits held are lost.

While ``prs_block_reset`` is 1, ``prs_valid`` is 0, and the parser drops its open frames and cancels the credits that it has returned.
After it falls, the parser returns one credit for each free chunk place.
Chunks can still be sent in the cycles between the fall of ``core_rst_n`` and the rise of ``prs_block_reset``, and the frame that they belong to is dropped by the parser.

A credit returned while the block holds no other credit and has a chunk staged brings that chunk to the parser pins 5 cycles later when the chunk entered staging two or more cycles before the credit, and 6 cycles later when it entered in the cycle before.
Cycles are counted from the cycle in which ``prs_credit`` is 1 to the cycle in which ``prs_valid`` is 1.

Order
~~~~~

* The chunks of one frame reach the parser in order, with no chunk of another frame of the same port between them. A frame that has started is sent to its end, whatever arrives for the port in the meantime.
* Frames of one port leave in the order in which they became ready: line frames in MAC order, looped frames in the order in which they were stored.
* At a frame boundary a port sends a waiting line frame before a waiting looped frame. A line frame is waiting from the cycle in which its first word is visible on the ``core_clk`` side of the receive FIFO. A looped frame is sent only when no line word is on its way, which means that the FIFO holds no word visible in ``core_clk`` and the gearbox holds no part of a chunk. The order between a looped frame and a line frame whose first word is still crossing into ``core_clk`` is therefore free.
* Chunks of different ports interleave freely. The arbiter grants one port a cycle while it holds a credit, round-robin among the ports with staged chunks. It takes the lowest such port above the port granted last, else the lowest such port, and after a reset it takes the lowest such port. A chunk can be granted 3 cycles after it enters staging, at the earliest. While a credit is returned in every cycle, every port that keeps a chunk staged gets at least one slot in eight.

Traffic manager bus
-------------------

In ``core_clk``.
``tm_out_valid`` and ``tm_out_data`` repeat ``tm_in_valid`` and ``tm_in_data`` exactly two cycles later.
``tm_out_valid`` is 0 while ``prs_block_reset`` is 1 and in the first cycle after it, and the first input that it repeats is that of the last cycle in which ``prs_block_reset`` is 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``tm_in_valid``
     - 1
     - in
   * - ``tm_in_data``
     - 512
     - in
   * - ``tm_out_valid``
     - 1
     - out
   * - ``tm_out_data``
     - 512
     - out

APB interface
-------------

An APB3 slave in ``apb_clk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, and ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out.
Every register is 32 bits wide at a word address, and ``apb_paddr[1:0]`` is ignored.
Each transfer crosses into ``core_clk`` and back, so ``apb_pready`` comes after several wait states.
``apb_pready`` is 1 only in the last cycle of an access phase, and 0 in the setup phase, between transfers and in reset, except at the end of a transfer that ``apb_rst_n`` abandons (section Clocks and resets).
An address not in the map reads 0, ignores a write and completes with ``apb_pslverr`` = 1.
A write to ``ID``, ``STATUS`` or ``CREDITS`` has no effect and completes without ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52434C01
     - Block identifier and version.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - Bit 0 ``LOOP_ENABLE``: return-stream frames are stored. Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bits 7:0: port ``p``'s receive logic is in reset, as seen in ``core_clk``.
   * - 0x00C
     - ``CREDITS``
     - RO
     - 0
     - Bits 8:0: parser credits now held.
   * - 0x010
     - ``DROP_DISABLED``
     - RC
     - 0
     - Frames dropped for this cause.
   * - 0x014
     - ``DROP_PASSES``
     - RC
     - 0
     - Frames dropped for this cause.
   * - 0x018
     - ``DROP_LENGTH``
     - RC
     - 0
     - Frames dropped for this cause.
   * - 0x01C
     - ``DROP_STRIP``
     - RC
     - 0
     - Frames dropped for this cause.
   * - 0x020
     - ``DROP_REGION``
     - RC
     - 0
     - Frames dropped for this cause.
   * - 0x024
     - ``DROP_CONTEXT``
     - RC
     - 0
     - Frames dropped for this cause.
   * - 0x028
     - ``DROP_FRAMING``
     - RC
     - 0
     - Frames dropped for this cause.
   * - 0x040 + 4p
     - ``RX_DROP<p>``
     - RC
     - 0
     - Line frames of port ``p`` cut or discarded by a full receive FIFO.
   * - 0x060
     - ``LOOP_IN``
     - RC
     - 0
     - Looped frames stored.
   * - 0x064
     - ``LOOP_OUT``
     - RC
     - 0
     - Looped frames whose last chunk reached the parser.

RC counters count up to 0xFFFFFFFF and stay there.
Any write to an RC counter clears it.
When a clearing write and an event meet in one ``core_clk`` cycle, the clear wins and the event is lost.
A read returns the value before any event of the same cycle.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. 0 in functional mode.
   * - ``scan_in``
     - 68
     - in
     - Chain inputs. Bits ``8p+7`` to ``8p`` feed the chains of partition ``p``, bits 67 to 64 the top's own chains.
   * - ``scan_out``
     - 68
     - out
     - Chain outputs, numbered as ``scan_in``.

In shift mode ``scan_en`` is 1 and the tester drives the same 100 MHz scan clock on every clock port.
The tester changes ``scan_in`` and every other input 1 ns to 4 ns after the scan clock edge, and ``scan_out`` is valid 4 ns after the edge and held until the next edge.
Both times count from the mean arrival of the scan clock at the registers.
The SRAMs are not on chains, and their chip enables are held off while ``scan_en`` is 1.

Partition ``rcl_port``
----------------------

Each partition serves one port.
Every partition output is driven from a register, and every partition input is registered first inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Description
   * - ``rx_clk``, ``rx_rst_n``
     - 1
     - in
     - south
     - Receive clock and reset of the port.
   * - ``mac_valid``, ``mac_start``, ``mac_end``, ``mac_empty``, ``mac_error``, ``mac_data``
     - 1, 1, 1, 4, 1, 128
     - in
     - south
     - MAC receive interface, as above.
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - south
     - The partition's eight scan chains.
   * - ``scan_en``
     - 1
     - in
     - south
     - Shift enable.
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     - north
     - Core clock and the raw core reset.
   * - ``bc_valid``
     - 1
     - in
     - north
     - A broadcast chunk for this port.
   * - ``bc_data``
     - 512
     - in
     - north
     - Broadcast chunk bytes, shared by all partitions.
   * - ``bc_meta``
     - 64
     - in
     - north
     - Broadcast metadata, shared by all partitions, below.
   * - ``win_free``
     - 1
     - out
     - north
     - The decap has taken one chunk of the port's read window.
   * - ``stg_push``
     - 1
     - out
     - north
     - A chunk has entered the staging buffer.
   * - ``grant``
     - 1
     - in
     - north
     - Send the oldest staged chunk.
   * - ``out_data``
     - 512
     - out
     - north
     - The granted chunk, all zero in a cycle with no grant.
   * - ``out_meta``
     - 64
     - out
     - north
     - The granted chunk's metadata in the ``prs_meta`` layout with ``port`` 0, all zero with no grant.
   * - ``rx_drop``
     - 1
     - out
     - north
     - One pulse in ``core_clk`` for each line frame cut or discarded by a full FIFO.
   * - ``rx_in_reset``
     - 1
     - out
     - north
     - The port's receive logic is in reset, as seen in ``core_clk``.

.. list-table:: ``bc_meta`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``first``
     - First chunk read of a looped frame.
   * - 1
     - ``last``
     - Last chunk of the frame.
   * - 7:2
     - ``bytes_m1``
     - On the last chunk: its stored bytes less one.
   * - 13:8
     - ``skew``
     - On the first chunk: ``strip`` modulo 64, the header bytes still to drop from this chunk.
   * - 15:14
     - ``passes``
     - On the first chunk: the outgoing ``passes``.
   * - 25:16
     - ``offset``
     - On the first chunk: the outgoing ``offset``.
   * - 49:26
     - ``arrival``
     - On the first chunk: ``arrival``.
   * - 63:50
     - reserved
     - 0.

The top reads the chunks of a looped frame from chunk ``floor(strip / 64)`` on, so chunks that hold header bytes alone are never broadcast.
The top sends a port at most ``STAGE_DEPTH`` chunks (2 in this design) that the partition has not yet freed with ``win_free``.
The partition raises ``stg_push`` once for each chunk that enters staging, and the top grants a port no more chunks than it has seen pushed.
