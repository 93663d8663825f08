Shrew-RCL design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Findings R1 to R11 came from that review, and R12 to R17 from a second review of the plan as fixed.
Findings R18 to R23 came from a review of the reworked gather (Shrew-RCL floorplan, section Buses along the partition row), with the requirements and the changed plan section alone, before it was built.
Each finding has the case that failed, its severity, the fix now in the design or the reason for none, and the bench run, model or layout run that covers it.
The bench runs are those of Shrew-RCL verification, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 6 30 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One port's looped frames were throttled by its read window
     - The window of ``STAGE_DEPTH`` chunks also had to hold the decap's carry, and with every boundary registered it passed one chunk in 6 to 7 cycles. A 2,048-byte looped frame then took about 200 cycles, and 70 to 88 words reached its port's 64-word FIFO.
     - high
     - A window slot is freed when the decap takes the chunk into its carry. The decap holds ``STAGE_DEPTH`` read slots besides the carry, and reads start at chunk ``floor(strip / 64)``.
     - ``looped``, pipeline model
   * - R2
     - The receive FIFO bound used the average parser share and 256-byte frames
     - With 257-byte frames the other seven ports take 90.3% of the slots. With two looped frames merging at once, or other ports draining a backlog, the looped port got 0.125 to 0.16 chunk per cycle, and its FIFO needed 72 to 98 words.
     - high
     - Stored looped frames are limited to 1,792 bytes. The merge token first chosen as the fix has since been removed (R17), and the FIFO is sized for the round-robin share instead (R12).
     - ``worst257``
   * - R3
     - Looped frames waited behind long line frames
     - Two looped frames in progress on ports that carried 9,216-byte line frames held the block's looped capacity for up to 1.47 us while 80% of the parser was idle.
     - high
     - Every port has its own read window, filled in turn, and a port starts a looped frame only when its own merge can take it.
     - ``jumbo``
   * - R4
     - The decap could overflow at ``STAGE_DEPTH`` 3 or 4
     - The broadcast cannot stall, and four window chunks could reach a decap that held two or three.
     - medium
     - The decap holds ``STAGE_DEPTH`` read slots and a carry, and a slot is freed only when its chunk is consumed.
     - ``credits`` with its decap case at depths 2, 3 and 4 (``make bench_depths`` for 3 and 4), pipeline model at depths 2, 3 and 4
   * - R5
     - A strip of 64 bytes or more deadlocked, and a strip past the length had no rule
     - With strip 70 and depth 2, chunks 0 and 1 filled the window, chunk 0 held header bytes alone, and chunk 2 was never read.
     - high
     - Reads start at chunk ``floor(strip / 64)``. A strip not less than the stored length is a drop cause, counted in ``DROP_STRIP``.
     - ``strip``
   * - R6
     - A receive reset alone corrupted the receive FIFO
     - Clearing the Gray write pointer while the core side read changed four bits at once, and left a pointer difference of 83 in a 64-word FIFO, so good frames were lost or stale words read without an error.
     - high
     - The pointers and words are cleared only by the core reset, which reaches the ``rx_clk`` side through its own synchronizer. A receive reset stops writes, and the core side closes the open frame with an error chunk after the last synchronized write.
     - ``resets_rx``
   * - R7
     - Return-stream framing rested on the first chunk's length field
     - A core reset alone after 10 of 32 chunks made the ingress take chunk 11 as a first chunk, and every later boundary was wrong.
     - medium
     - Every chunk carries start and end flags. After a core reset the ingress discards chunks up to the next start, and a frame whose end disagrees with its length is dropped.
     - ``resets_core``, ``drops``
   * - R8
     - The credit figure measured gaps in the traffic
     - With line traffic alone the staging buffers run empty between frames, so a credit could wait 10 cycles in a design whose loop is 5.
     - medium
     - The figure counts only credits sampled while the block holds no other credit and has a chunk staged.
     - ``workload``, ``credits``
   * - R9
     - Too few east-west tracks over the banks
     - The traffic manager bus, the write bus, a chained read bus and the context writes needed about 1,640 wires across a bank, against about 1,270 tracks after the global router's derating.
     - high
     - The traffic manager bus runs on M6 over the partition row. The write bus and the bank select leave the middle of the band in both directions, and the band is about 110 um tall. Shrew-RCL floorplan keeps a cut table.
     - Cut table in Shrew-RCL floorplan, detailed routing of the top with no violation (sign-off's routing and DRC checks in ``make signoff``). The global route reports overflow against the half of each layer that it may fill (Shrew-RCL floorplan, section Global routing), so it does not confirm the cut.
   * - R10
     - Port budgets and clock insertion
     - With port budgets counted from the ``core_clk`` pin, the traffic manager outputs and the partition outputs missed by 50 to 100 ps.
     - medium
     - No change. Sign-off counts port budgets from the mean clock arrival at the port registers, and the clock tree must keep each interface's registers within 30 ps of that mean.
     - Sign-off timing and clock checks at both levels, flat timing script
   * - R11
     - Partition origins off the M3 track grid
     - Origins at 6 + 84k um lay 12 or 24 nm off the top's M3 tracks for five of the eight partitions.
     - medium
     - Origins lie on a 0.144 um grid in x and on the 4.32 um grid of rows and M4 and M6 tracks in y.
     - The top's floorplan check (``make check_floorplan_top``, in ``make signoff``), which holds every partition origin to both grids, and sign-off's routing check of the top in ``make signoff``
   * - R12
     - A 64-word receive FIFO overflowed during one long looped frame
     - Under the guaranteed round-robin share, a 28-chunk looped frame takes up to 28 x 8 = 224 cycles, and 88 line words arrive meanwhile.
     - high
     - The FIFO holds 128 words. The specification derives 95 words in the worst case against 127 usable.
     - ``worst257``
   * - R13
     - Parser credits were undefined after a core reset
     - After a core reset alone, the block's credit count and the parser's free places no longer matched, so credits were either lost for good or the parser could be overrun.
     - high
     - The block drives ``prs_block_reset`` while the core domain is in reset, and its credit count restarts at 0. The parser cancels the credits that it has returned and, after release, returns one for each free place.
     - ``resets_core``
   * - R14
     - No rule for a full receive FIFO
     - A frame that met a full FIFO lost words with no error, and the parser received a short frame that looked good.
     - medium
     - One word is kept free for a closing word. The open frame is closed with end and error, the rest is discarded up to the next start that finds room, and ``RX_DROP<p>`` counts one.
     - ``overflow``
   * - R15
     - Asynchronous assertion of the receive reset could corrupt the FIFO write pointer
     - A reset edge close to an ``rx_clk`` edge could clear some flops of a pointer update and not others, and the core side then saw a pointer that was never written.
     - high
     - Every reset is synchronized on assertion and on release through two flops of its domain, and no flop has an asynchronous reset.
     - Sign-off's crossings check on the placed partition (each raw reset reaches only its two-flop synchronizers), ``resets_rx``, ``resets_core``
   * - R16
     - The top's drop analysis had no power figure for the partitions
     - The partitions draw their current through the top's grid, but the top's static IR-drop analysis had no figure for it.
     - medium
     - Each partition's power comes from its own sign-off run, applied at its strap pins.
     - The top's sign-off drop check, which ``make signoff`` runs after the partition's sign-off (run ``r17_release``)
   * - R17
     - The single merge token left the parser idle under light line load
     - With one token, one port at a time merged a looped frame at about ``STAGE_DEPTH`` / 6 chunk per cycle, a third at depth 2, so about two thirds of the parser slots stood idle with little line traffic.
     - high
     - The token is removed and every port may merge looped frames at once. Line data is kept safe by the FIFO size of R12.
     - ``looped``, ``jumbo``, ``worst257``
   * - R18
     - The parser pins did not fit on M5 beside the centre
     - 579 pins at two M5 tracks each, between the centre and 8 um over bank 2, left too few free tracks once the M5 straps were taken out, and about 170 pins lay over the context table and bank 2, where only M5 and above can reach them.
     - medium
     - The parser pins alternate between M5 and M7 and end 1 um west of the context table, so none lies over a macro.
     - The top's floorplan check (``make check_floorplan_top``, in ``make signoff``), which holds the parser pins to M5 and M7 in the east half of the north edge and every north pin clear of the memories, and the global route of run ``r13_top_gather``
   * - R19
     - Skew on the parser register costs hold buffers
     - A late clock of about 120 ps at SS on the parser register leaves the short branches from partitions 3 and 4 about 50 ps short of hold at FF on all 577 bits, about 4,600 delay cells, which would break the top's 10% share.
     - medium
     - No offset is scheduled on the parser register. Its setup is closed by the shorter gather and by sizing, and any offset that is later needed is listed in the skew schedule with the hold buffers that it costs.
     - Hold-buffer share in ``make targets``, run ``r13_top_gather``
   * - R20
     - Two granted partitions would corrupt the parser word without notice
     - A hold miss on a grant wire at FF would let a partition drive its output one cycle early while another still drives, and the OR of two chunks would reach the parser as valid.
     - medium
     - No change in the design. Hold on the grant wires is signed off at FF in both modes, and the bench checks every parser chunk against the reference model, which catches a merged chunk.
     - Sign-off hold at FF, every bench run
   * - R21
     - The gather crosses the cuts near the centre twice
     - The joins and the parser register lie up to 46 um east of the centre, so partition 7's bits run west to the join and back east, and about 1,900 wires cross x = 430 in the belt.
     - low
     - The join gates are placed by the placer next to the register, and global routing confirms the cut.
     - Global route of run ``r13_top_gather``
   * - R22
     - Three metadata bits are not a plain OR of the partitions
     - Their synthesized cone is not the eight-way OR, so the rebuild leaves them as trees and their wiring is not planned.
     - low
     - The three bits are the port number that the partitions tie to 0 and the top sets from the grant. They are timed by name in every setup report.
     - Sign-off setup at SS
   * - R23
     - The failing endpoints of the old gather were not all parser register bits
     - The routed top failed 590 endpoints against 577 parser register bits.
     - low
     - The other endpoints were broadcast and reset pins of the partitions. Each run record names the worst endpoints.
     - Run records ``r10_top_repairs`` and ``r13_top_gather``
