r18_chain_grid: one chain of databases, and the static drop's cause in the M5 straps
=====================================================================================

Run ``r17_release`` left two items of the closure open besides the three pending rows: each level's placement judged in CI was not the one that is routed, and the top's static drop stood at 3.54% and 3.68% against its 2% share.
This run closes the first and finds the cause of the second in the M5 straps.
A grid that removes that cause was built five times with different repairs (builds ``r22`` to ``r26``), and none of the rebuilt tops met every target, so the committed top is still build ``r21`` and its grid is unchanged.

One chain of databases
----------------------

The flow's clock tree starts from ``3_place.odb``, the detailed placement.
The timing repair after placement wrote ``3_6_place_repair_timing.odb`` beside it, and CI judged that database (floorplan check, early sign-off, equivalence, crossings and structure), so the placement judged was never the one routed.
Two hooks of that side stage never reached a routed layout either: the partition's slew repair and the top's rebuffering of the traffic manager bus, which the floorplan document described as part of the top.

The side stage is no longer run, and every check of the placed levels now reads ``3_place``.
Nothing downstream changed: the partition rebuilt with this change (build ``r22``) is identical to that of build ``r21`` from ``3_place.odb`` through ``6_final.def``, its netlist and its three timing views, and the top rebuilt from the committed files (build ``r28``) is identical to build ``r21`` from the floorplan through ``6_final.odb``, its DEF, netlist and SPEF (same checksums), so the sign-off figures of run ``r17_release`` stand.
``.ci/run`` passed 8 of 8 steps on a fresh clone of commit ``b611f8e`` with an empty environment, in about 20 minutes, and again on commit ``78f7c20``.
``make signoff SIGNOFF_THREADS=8`` on a fresh clone of commit ``b6b0047`` beside the lock rebuilt both levels from synthesis and gave the verdicts of run ``r17_release``, with the record within its 2%:

.. code-block:: text

   SIGNOFF PASS rcl_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rcl_top (not signed off): 27 passed; open: placement, ir, goals; not applicable: frozen, antenna, rebuilt, faults

The project's own checks of the same run passed as before: flat timing in both modes (top setup +1.6 ps at SS, hold +5.8 ps at FF), the clock targets, the skew schedule, the hold-buffer share (3.27% of the block), the SLVT share, the scan shift of 8 and 68 chains and the four-state reset simulations.

The placed figures change because they are now read before any timing repair (the repaired placement's figures are those that the floorplan document gave until this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Repaired placement (not routed)
     - ``3_place`` (routed)
   * - Partition WNS, SS, ideal clocks
     - \+80.1 ps
     - \+117.7 ps
   * - Partition cells, taps aside
     - 44,090
     - 44,355
   * - Top WNS, SS, ideal clocks
     - \+10.5 ps
     - −235.1 ps (grant loop, closed after the clock tree)
   * - Top cells, taps aside
     - 48,957
     - 49,033

Static drop: where the current climbs
-------------------------------------

Seven further grids were analysed on the routed top of build ``r18`` as in run ``r17_release`` (the router's grid generator, sign-off's layer and via resistances, the instance powers of that build's whole sign-off with each partition at 7.0 mW).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst spot
   * - committed (builds ``r15`` to ``r21``)
     - 3.52%
     - 3.73%
     - top row of bank 2's channel (494, 359)
   * - M6 pairs moved up by 9.072 (S1)
     - 1.64%
     - 1.99%
     - a clock buffer in the belt (500, 221); top row of bank 3's channel (579, 360)
   * - S1 with M6 pairs of the partitions' own grid over them
     - 3.46%
     - 3.51%
     - the partitions' nodes
   * - S1 with M7 pairs every 10.8
     - 1.51%
     - 1.95%
     - the same two spots
   * - S1 with M5 pairs every 5.4
     - 0.93%
     - 1.82%
     - the belt (429, 239); the row under bank 1's macros (243, 275)
   * - S1 with no halo around the memories' grid
     - 1.64%
     - 1.99%
     - as S1
   * - S1 with M5 pairs every 5.4 and no halo (S8)
     - 0.93%
     - 1.00%
     - the belt (429, 239); partition 5's node
   * - committed M6 with M5 pairs every 5.4 and no halo
     - 3.34%
     - 3.39%
     - the partitions' nodes

Moving the M6 pairs up by 9.072 puts one pair 2.5 under the macros' lower edge and another along the core's north edge, the two places where rows were up to 10 from the nearest pair, and uses no more tracks.
It also puts a pair across the middle of each partition, where sign-off draws the partition's current, and without that move the partitions' nodes stay at 3.34% and 3.39% whatever the M5 straps do.
That part of the gain therefore rests on how sign-off models a partition (its whole current at one node) rather than on the partitions' real current, which enters along their M5 pins.

The remaining drop is in the M5 straps.
The memories' grid keeps the top's grid 1.0 away from each macro, and the generator then ends the top's M5 straps below the macros' halo.
In the committed layout the first strap in bank 3's channel (x = 578.0) ends at y = 274.3, so the channel's cells above it reach M5 only through 9.6 of M2 rail to the next strap, and the rows just under a macro have no strap above them for the macro's width.
With no halo and M5 pairs every 5.4, both spots reach M5 within a few microns, and analysis gives 0.93% and 1.00%.
Tracks: the M5 straps go from one pair in 10.8 to one in 5.4 in the belt and the band (from 4% to 8% of M5), M6 and M7 are unchanged.
Over the partitions the top has no M5 of its own.

Builds with the new grid
------------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Grid and repair
     - Global routes, SS
     - Extracted, SS (flow)
     - Hold, FF (flow)
     - Top hold buffers
   * - ``r21`` (committed)
     - committed
     - −56.6 ps
     - \+1.6 ps
     - \+8.7 ps
     - 7.68%
   * - ``r22``
     - S1
     - −112.0 ps
     - −92.6 ps (broadcast to partition 0)
     - \+5.7 ps
     - 8.15%
   * - ``r23``
     - S1, M5 every 5.4, no halo
     - −118.7 ps
     - \+0.8 ps
     - \+7.5 ps
     - 8.91%
   * - ``r24``
     - as ``r23``, broadcast launch 60 ps early, parser registers 40 ps late
     - −29.8 ps
     - −42.3 ps (gather)
     - −2.3 ps (scan input of the read capture)
     - n/a
   * - ``r25``
     - as ``r23``, setup repaired to a 10 ps margin on the extracted routes (two rounds; four rounds gave −33.5 ps)
     - −118.7 ps
     - −45.7 ps
     - \+10.1 ps
     - n/a
   * - ``r26``
     - as ``r23``, setup repaired to a 5 ps margin in three rounds
     - −118.7 ps
     - \+3.4 ps
     - \+7.5 ps
     - 8.90%

Sign-off's ``slack``, ``ir`` and ``clocks`` groups on build ``r23`` (``--only ir,slack,clocks``):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 311 s
           fail setup/func/SS: -0.005241 ns (at least 0), ret_data[106] to u_ret_ingress.input_data[106]$_DFF_P_/D; 13 of 21384 endpoints miss, by 0.04471 ns in all
   FAIL  ir           2 of 3 items passed, 1251 s
           fail pending/*: nothing fails under the pending row rcl_top:ir: remove the row
   FAIL  clocks       10 of 13 items passed, 1511 s
           fail port_skew/func/SS/core_clk: 0.10154 ns (at most 0.05), u_ret_ingress.input_meta[2]$_DFF_P_/CLK at 0.6003, mean 0.4988; 180 of 2179 port registers over

The drop there was 1.22% on VDD and 1.25% on VSS, both at the register file.
The partitions drew no current in that run or in a second one with the power group (their nodes read no drop, and the power came to 113.2 mW against 169.0 mW in a whole run), as in the group runs of ``r13`` and ``r15``, so those figures are not the whole top's.
The setup miss is on return-stream inputs that carry four hold buffers each (about 390 ps at SS).
Their registers were clocked up to 101.5 ps after the mean of the port registers, which failed sign-off's port skew limit of 50 ps and forced the hold buffers; the same late clock column is described under build ``r26`` below.

Build ``r26`` passed sign-off's slack group (setup +0.2 ps, hold +9.5 ps), and was given the project's own target checks, which it failed:

.. code-block:: text

   flat_timing rcl_top func ss setup: WNS -27.9 ps, TNS -1418.2 ps, 142 failing endpoints, worst ret_data[94] to u_ret_ingress.input_data[94]$_DFF_P_/D: FAIL
   clock_targets rcl_top ss core_clk: insertion 696.7 ps at u_port2/u_rx_fifo.rd_select[57]$_DFF_P_/CLK, skew 192.8 ps over 46232 registers
   skew_schedule rcl_top ss loop_buffer_bank_1 u_loop_buffer.g_bank[1].u_high.u_macro/clk: offset +43.0 ps against 6696 reference registers (planned -60 ps), -56.0 ps listed, tolerance 15 ps: FAIL

The clock tree of the top's registers over partition 2 came out at 645.5 ps against about 520 ps in the other columns, and the balancing then delayed partition 2's clock pin with 16 buffers to match it, which took that partition's registers to 696.7 ps against the 600 ps target.
The same column holds the clock pin of bank 1's upper macro, which arrived 43 ps after the registers instead of 60 ps before them.
Why that one column's tree is slow was not found.
It is not the grid alone: the same column came out at 509 ps in build ``r22`` and at 515 ps in build ``r24``, which has the grid of ``r23`` and differs only in the offsets given to the tree builder.
The whole sign-off of ``r26`` was stopped after its partition groups once these checks had failed.

The committed top has little slack at both ends of the partition row.
Measured on build ``r21`` with the flow's extraction at SS, the worst path into and out of each partition is:

.. list-table::
   :header-rows: 1

   * - Partition
     - Broadcast in (ps)
     - Gather out (ps)
   * - ``u_port0``
     - \+1.6
     - \+4.0
   * - ``u_port1``
     - \+90.0
     - \+55.9
   * - ``u_port2`` to ``u_port5``
     - \+203.3 to +470.2
     - \+222.2 to +430.3
   * - ``u_port6``
     - \+166.2
     - \+122.3
   * - ``u_port7``
     - \+96.9
     - \+2.0

Each build moved the placement of the whole band, and the broadcast into partition 0, the gather from partitions 0 and 7, the return-stream inputs and in the end the clock tree each took the miss in turn.
The grid is therefore not committed.
The static drop stays open on build ``r21`` at 3.54% and 3.68%, now with its cause located, and the grid of build ``r23`` stands in its pending row as the next step, together with the clock column that it disturbed.

The top's own views
-------------------

The top's Liberty views, with which the chip times the block, were compared with flat timing of the routed top for the first time (``make top_view_accuracy``, on the release clone's build ``r21`` and its hand-off views).
The views are 18.8 to 135.0 ps pessimistic on every ``core_clk`` interface, because they spread launch and capture over the late and early insertion at the clock pin while flat timing counts from one register near the block's mean, and they show hold misses that flat timing does not have:

.. code-block:: text

   worst hold, view against flat:  SS -9.4 / +29.8 ps,  TT -15.1 / +17.0 ps,  FF -21.5 / +5.8 ps
   tm_in_data[127] at FF:          view -21.5 ps, flat +11.2 ps

The ``apb_clk`` interfaces agree within 11 ps, and the MAC inputs are off by the receive insertion, as for the partition's views.
The integration notes give the table by interface and corner and what an integrator should allow for.
The bad case takes the arcs of ``ret_valid`` off the SS view and must fail on that port, and a report cut short must stop the comparison; it needs the hand-off views and is not part of ``make targets_bad`` or CI.
Shift-mode views were not compared.

Not checked
-----------

The IR figures of build ``r23`` come from group runs in which the partitions drew no current; no whole sign-off of a top with the new grid was completed.
The clock targets, flat timing and skew schedule of builds ``r22`` to ``r25`` were not run.
