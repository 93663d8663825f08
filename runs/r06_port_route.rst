r06_port_route: the partition routed and signed off
===================================================

The placed partition was taken through the clock tree, global and detailed routing, filler insertion and the final report to a GDS (``make port_final``), and its views were written again from the routed database (``make port_routed_abstract``).
The stages continue in the placement's work folder, and each writes its own timing at SS and FF (``cts_*.rpt``, ``groute_*.rpt``, ``final_*.rpt``).
From the clock tree on, setup is repaired at the slow corner and hold at the fast one, with a hold margin of 5 ps, in both the functional and the shift mode.
Routing runs on M2 to M5 with eight threads.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - WNS FF (ps)
     - Hold FF (ps)
     - Hold buffers (share of cell area)
   * - clock tree
     - \+49.8
     - 0
     - \+16.1
     - \+190.9
     - \+7.1
     - 15,300 (7.6%)
   * - global route
     - \+32.4
     - 0
     - \+18.1
     - \+179.8
     - \+5.1
     - 16,328 (8.2%)
   * - final, extracted
     - \+39.4
     - 0
     - \+15.7
     - \+184.7
     - \+2.3
     - 16,328 (8.2%)

The clock tree is built from ``BUFx12f_ASAP7_75t_L`` with a skew bound of 50 ps.
The tree figures below are without derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (ps)
     - Skew (ps)
     - Largest slew at a register (ps)
   * - core_clk
     - 4,942
     - 221
     - 221 to 234
     - 13.1
     - 51.9
   * - rx_clk
     - 17,742
     - 2,069
     - 255 to 296
     - 40.8
     - 55.6

Global route left 3 gcell edges over the adjusted capacity, all with free tracks, and the tightest gcell at 104% of what detailed routing can fill.
Detailed routing ended with 0 violations after 9 s (477,201 um of wire, 677,385 vias).
The final layout holds 62,963 cells with 12,402 um² of cell area, 69.6% of the core.
No SLVT cell is used, since the partition's libraries are RVT and LVT only.

Cause and fix
-------------

The first layout used an RVT clock tree and repaired the functional mode alone.
Its whole sign-off failed hold in the shift mode at 8 endpoints (9 at FF).
The scan inputs and ``rx_rst_n`` are cut for hold in the functional constraints, but in the shift mode they count from the mean arrival of ``scan_clk``, and the first flops of the chains sit on the late end of the ``rx_clk`` tree.

.. code-block:: text

   fail hold/shift/SS: -0.078078 ns (at least 0), scan_in[5] to u_rx_fifo.g_word[34].word_q[51]$_DFF_P_/SI; 8 of 45485 endpoints miss
   fail hold/shift/FF: -0.050488 ns (at least 0), rx_rst_n to u_rx_reset.meta$_DFF_P_/D; 9 of 45485 endpoints miss

The shift constraints are now loaded as a second mode with its own slow and fast scenes after the tree and before global routing, so that every repair sees both modes.
The clock tree moved from RVT to LVT buffers, which cut the latency by 50 to 70 ps and, with it, the share of the clock paths that the 5% derates turn into hold pessimism.

Hold repair is dominated by the scan inputs, which keep their hold check in the functional mode.
With the default cap the repair stopped at 9,860 buffers with hold still failing, so the cap is raised to 45% and the delay cells ``HB1xp67`` to ``HB4xp67`` are freed for it, which the platform bars by default.
They are smaller than ``BUFx2`` for the same delay.

The second whole sign-off then passed slack in both modes at all corners, but failed the slew limit on the scan enable tree.

.. code-block:: text

   fail slew/func/SS: 22 pins over; worst u_rx_fifo.g_word[39].u_gate.u_icg/SE 0.3401 ns (at most 0.32)

The timer drops the slews of a net under case analysis, so the flow never saw them.
Repair after the tree had rebuffered part of the ``scan_en`` tree with one ``BUFx2`` driving 23 enable pins across the FIFO.
With the case lifted, the flow's own timer read up to 363 ps there.
The post-tree step now repairs the design rules with ``scan_en`` free and a 30% slew margin, and sets the case again.
On the placement estimate it found one slew violation and resized one cell, but not the driver of those 23 pins, so the limit is still broken (see Open).
The final layout above differs from the second one in the table below by that resize alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - clock buffers
     - RVT
     - LVT
   * - modes repaired
     - func
     - func and shift
   * - tree latency, core / rx (ps)
     - 270 - 288 / 331 - 363
     - 221 - 234 / 255 - 296
   * - hold buffers (share of cell area)
     - 19,745 (9.97%)
     - 16,328 (8.19%)
   * - cell area (um²), utilization
     - 12,726, 71.4%
     - 12,402, 69.6%
   * - global-route overflow
     - 2 gcell edges
     - 3 gcell edges
   * - router violations
     - 0
     - 0
   * - setup slack, sign-off (ps)
     - \+77.5
     - \+73.8
   * - hold slack func SS / FF, sign-off (ps)
     - \+20.0 / +3.4
     - \+15.0 / +2.2
   * - hold slack shift SS / FF, sign-off (ps)
     - −78.1 / −50.5
     - \+15.0 / +1.6
   * - clock latency / skew / port skew (ps)
     - 328 / 99 / 64
     - 261 / 79 / 43
   * - clock slew at TT (ps)
     - 41.0
     - 37.9
   * - power (mW), IR drop
     - 6.87, 0.32%
     - 6.91, 0.36%

Sign-off
--------

The second whole run reported:

.. code-block:: text

   figures: ... cell_area_um2=12402 wire_length_um=4.772e+05 power_mw=6.907 period_ns=1 setup_slack_ns=0.07383 hold_slack_ns=0.001621 ...
   SIGNOFF FAIL rcl_port (not signed off): 7 passed; failed: coverage, gatesim, equiv, rtl, frozen, placement, macros, grid,
   routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, rebuilt;
   open: electrical, record; not applicable: levels, goals, faults

Apart from the scan enable slew, every failed group fails on one item only, its pending row, which no longer fails and has to be removed.
The record is open because the run was not made with ``--record``.
The DRC deck ran on 40 of the die's 200 windows and left 13,787 markers in 10 rules that stock blocks break too.

Open
----

The final layout was checked by the groups ``slack``, ``electrical`` and ``clocks`` alone, not by a whole run.
Slack passed in both modes at every corner, with hold at FF at +3.3 ps (func) and +1.5 ps (shift), and the slew limit still fails on the scan enable tree.

.. code-block:: text

   fail slew/func/SS: 13 pins over; worst u_rx_fifo.g_word[39].u_gate.u_icg/SE 0.3323 ns (at most 0.32)

The pins hang on ``rebuffer1988`` (``BUFx2_ASAP7_75t_R``), which drives 23 enable pins from word 7 to word 77 of the FIFO.
The placement estimate reads its slew under the limit, so the repair leaves it, and the driver has to be sized up or split after the tree.
Hold at FF has 1.5 to 3.3 ps to spare at sign-off, which is under the 4 to 6 ps that a block can lose in flat timing at the top.
The clock group of that check had not finished when this record was written, so the clock figures above are those of the second whole run.
The flow's clock tree starts from the placement before its timing repair, as the stock stage does, so the changes of ``port_place``'s repair do not reach the routed layout, and the repair after the tree stands in for them.
Density fill is not run, and the GDS merge warned that the DEF's units differ from the layout's database units.
The top still reads the placed views, and the routed ones in ``views_routed`` have not been checked against it.

Whole sign-off of the final layout
----------------------------------

A whole run of the sign-off command on the final layout, with ``--record`` (figures in runs/signoff.csv), gave:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 300 s
   PASS  clocks       13 of 13 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  gatesim      22 of 22 items passed, 943 s
   OPEN  electrical   11 of 13 items passed, 298 s
         fail slew/func/SS: 13 pins over; worst u_rx_fifo.g_word[39].u_gate.u_icg/SE 0.3323 ns (at most 0.32)
   SIGNOFF OPEN rcl_port (not signed off): 25 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of modes and corners
     - +73.7 ps (func, SS)
   * - Hold slack, worst of modes and corners
     - +1.5 ps (shift, FF); +1.7 ps (func, FF)
   * - Clock latency, largest mean
     - 261 ps (rx_clk, SS)
   * - Clock skew at registers
     - 78 ps
   * - Port register skew
     - 42 ps
   * - Clock-pin slew at TT
     - 36.3 ps
   * - Static IR drop
     - 0.36% (2.53 mV), against 1%
   * - Power of the workload
     - 6.91 mW
   * - Utilization
     - 69.6%

The one open check is the slew on the ``scan_en`` tree, which the repair after the clock tree leaves to one BUFx2 driving 23 clock-gate SE pins.
The functional constraints hold ``scan_en`` by case analysis, so the flow's timer does not see that net's slew; the fix is to size or split that driver after the tree, with the case analysis lifted for the repair.
The hold margin of 1.5 ps at FF is less than the 4 to 6 ps that a block can lose in flat timing at the top, and no density fill was inserted.
