r15_closure: hold shares, shift timing, the grid, and a sign-off from a clean clone
==================================================================================

Run ``r14_top_hold`` found the causes of the top's hold padding, of the shift-mode miss in flat timing and of the static drop.
This run builds the fixes at both levels, tries three further changes, and takes the results to sign-off.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
   * - Each scan chain ordered by clock leaf after the clock tree (``flow/common/scan_reorder.tcl``): same flops, ports, lengths and last flop, the flops of one leaf clock net together, later leaves first
     - partition
   * - Timing views keep the scan inputs' hold arcs
     - partition
   * - Shift-mode inputs change 1 ns to 4 ns after the scan clock edge
     - both
   * - Hold repaired once, on the global routes, and only at ends that miss the margin
     - top
   * - M7 pairs every 21.6 um, M6 straps 0.544 um wide, the register file's own M7 pair
     - top

Builds
------

Each build ran from synthesis at the pinned thread counts, and each routed with no router violation.
Build ``r15`` is the committed state; it was built twice (the second time after the trials below) with the same figures.

.. list-table::
   :header-rows: 1

   * - Build
     - Difference
     - Partition hold buffers
     - Top hold buffers
     - Top setup SS, flow's extracted report (ps)
     - Top hold FF (ps)
   * - ``r15``
     - the changes above
     - 4,980 (2.90%)
     - 6,411 (7.56%)
     - \+1.0
     - \+3.9
   * - ``r16``
     - each level's clock tree started from its repaired placement
     - 4,405 (2.58%)
     - 8,075 (9.76%) on the global routes
     - −136.7 on the global routes, stopped there
     - n/a
   * - ``r17``
     - only the partition's tree started from its repaired placement
     - 4,405 (2.58%)
     - 6,387 (7.58%)
     - −13.2
     - −1.0
   * - ``r18``
     - ``r15`` with an M6 supply pair along the north edge
     - 4,980 (2.90%)
     - 6,818 (7.85%)
     - −88.7
     - \+5.6
   * - ``r19``
     - ``r15`` with the read capture clocked 80 ps early
     - 4,980 (2.90%)
     - n/a
     - −179.4 on the global routes, stopped there
     - n/a
   * - ``r20``
     - ``r18`` with M6 pairs every 10.8 um
     - 4,980 (2.90%)
     - n/a
     - −414.7 on the global routes, stopped there
     - n/a

At the top, the placement's timing repair pads hold against ideal clocks (1,226 buffers in ``r16``), and a tree started from it carries them on, so the top's tree still starts from the placement before that repair.
For the partition the repaired placement was better on every figure (``r17``), but the top built on it missed by 13.2 ps, so it was not taken. Both chains of databases stay open.

The top's setup margin is within what an unrelated change moves it by.
``r18`` differs from ``r15`` only by a supply pair along the north edge, far from its failing paths, and missed by 88.7 ps in the flow's report (57.3 ps in sign-off) on the broadcast into partition 0, where a bit crosses about 330 um in three repeated segments of 110 to 160 um.
The read into the capture had 163 ps to spare, so ``r19`` clocked the capture 80 ps early and kept it out of the column means that the clock balancing evens out. Two columns then held no other register and were no longer balanced, and the traffic manager bus missed by 179 ps.
``r20`` doubled the M6 straps, which the static drop asks for (below), and took the east-west tracks over the banks: the write data into bank 0 missed by 415 ps on the global routes.

Static drop
-----------

The router's analysis, given sign-off's layer resistances, its instance powers and the M7 pins as sources, reproduces sign-off's figure on each layout, and grid variants were analysed with it before building.

.. list-table::
   :header-rows: 1

   * - Layout and grid
     - VDD drop, router's analysis
     - Sign-off
   * - ``r13_top_gather`` as built
     - 2.54%
     - 2.54%, the partitions drawing no current
   * - ``r15``, powers of ``r13_top_gather``
     - 3.07%, top row of bank 2's channel
     - not run
   * - ``r15`` with the north M6 pair
     - 1.41%
     - not run
   * - ``r18`` as built, its own powers
     - 3.34%, the partitions' supply nodes
     - 3.34% VDD, 3.39% VSS
   * - ``r18`` with M6 0.544 um every 10.8 um
     - 1.46%
     - not built
   * - ``r18`` with M6 0.288 um every 10.8 um
     - 1.64%
     - not built (``r20``)
   * - ``r18`` with the grid of ``r15``
     - 3.52%, top row of bank 2's channel
     - 3.54% VDD, 3.68% VSS at the same spot, the partitions drawing no current

In the sign-off of ``r13_top_gather`` and of ``r15`` every partition stood at exactly 0.700 V, so its 7 mW was not in those analyses, while in ``r18`` it was. Why the same partition draws in one layout's analysis and not in the other's was not found.
On the denser grid each partition draws its 7.0 mW (its own sign-off's power) at one node, and the current runs along its 0.12 um M5 supply pins to the nearest M6 pair, 21.6 um apart.
Outside the partitions ``r18`` reached 1.96% on VDD and 2.25% on VSS.
M6 pairs every 10.8 um bring the whole top under 2% in the analysis but take the tracks that the bus over the banks needs (``r20``).
M6 straps added over the partitions alone, in the partitions' macro grid, are the next change to try; they leave the band's tracks as they are.

.. image:: ../doc/images/rcl_top_ir_r18.png
   :width: 640

The map above is the sign-off's VDD drop of ``r18`` drawn by ``flow/rcl_top/ir_map.py`` (blue none, red the top's 2% share, white over it). The partitions are drawn empty, since the analysis has one node for each. The map of ``r13_top_gather`` is ``doc/images/rcl_top_ir_r13.png``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8`` ran in a fresh clone of commit ``3b379d9``, which is build ``r18``.
The lock check is not applicable there, since the clone has no lock beside it.

.. code-block:: text

   SIGNOFF PASS rcl_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rcl_top (not signed off): 24 passed; failed: ir, slack, goals; open: placement; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail setup/func/SS: -0.05732 ns (at least 0), u_loop_buffer.read_data[156]$_DFF_P_/QN to u_port0/bc_data[156]; 31 of 21384 endpoints miss, by 0.3221 ns in all
           fail drop/VDD: 3.3384 % (at most 2), 23.4 mV at u_port5 (556.704, 100.17)
           fail drop/VSS: 3.3924 % (at most 2), 23.7 mV at u_port5 (556.416, 100.17)
           fail die_area_um2: 2.9209e+05 (at most 2.9209e+05)

The partition passed in 20 minutes at setup +78.9 ps, hold +6.3 ps, a drop of 0.35% and 51,909 placed cells.
The top passed DRC, LVS, routing, clocks, electrical, power (169.8 mW with the partitions and memories), equivalence, the netlist simulations, coverage and mutants, and levels.
The frozen outline, 809.136 x 360.990 um, is 292,090.0046 um², and the locked goal rounds it down to 292,090.

Build ``r15``, the committed state, was given sign-off's groups that the layout decides (``--only slack,clocks,electrical,ir,goals,routing,lvs``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 629 s
   OPEN  slack        35 of 36 items passed, 630 s
           fail hold/func/FF: -0.000846 ns (at least 0), ret_data[318] to u_ret_ingress.input_data[318]$_DFF_P_/D; 3 of 21296 endpoints miss, by 0.001235 ns in all
   PASS  lvs          7 of 7 items passed, 815 s
   PASS  routing      6 of 6 items passed, 1562 s
   PASS  clocks       13 of 13 items passed, 1855 s
   OPEN  ir           0 of 2 items passed, 1162 s
           fail drop/VDD: 3.5407 % (at most 2), 24.8 mV at clkbuf_leaf_0_clock_registers4_out (494.586, 359.37)
           fail drop/VSS: 3.684 % (at most 2), 25.8 mV at clkbuf_leaf_0_clock_registers4_out (494.586, 359.64)
   figures: setup_slack_ns=0.002635 hold_slack_ns=-0.000846

The goals group of this partial run failed only because the figures that it compares come from groups that were not run. The IR check ran in a run of its own, after the partition's report had been put beside the layout.

Setup passes at every corner and mode, by 2.6 ps at SS.
Hold misses by 0.85 ps at FF on three return-stream inputs: the repair now pads only to the 5 ps margin of the flow's timer, and sign-off's timer reads those inputs about 6 ps tighter.

Targets of ``r15``
------------------

.. code-block:: text

   flat_timing rcl_top func ss setup: WNS +1.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing rcl_top func ff hold: WNS +5.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing rcl_top shift ss hold: WNS +22.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing rcl_top shift ff hold: WNS +5.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing rcl_top: pass
   clock_targets rcl_top ss core_clk: insertion 565.0 ps, skew 94.7 ps over 46232 registers (10 scheduled left out), limits 600 and 100 ps: pass
   clock_targets rcl_top: pass
   skew_schedule rcl_top: pass
   hold_buffer_share rcl_port: 4980 cells named holdN, 341.4 of 11757.4 um2 of standard cells, 2.90% (limit 10%): pass
   hold_buffer_share rcl_top: 6411 cells named holdN, 582.6 of 7707.4 um2 of standard cells, 7.56% (limit 10%): reported
   hold_buffer_share rcl_top block: 46251 cells named holdN, 3313.8 of 101766.4 um2 of standard cells, 3.26% (limit 10%): pass

The skew schedule's measured figures were those of ``r10_top_repairs`` and missed this layout by up to 22 ps; they are now this layout's, with bank 0 and bank 1 in entries of their own, since their macros' offsets spread over 31 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - before (``r11_port_signoff``, ``r13_top_gather``)
     - ``r15``
   * - Hold buffers, partition
     - 19,483 (9.73%): 17,438 on scan links, 2,043 functional
     - 4,980 (2.90%): 2,854 on scan links, 2,126 functional
   * - Hold buffers, top
     - 10,359 (10.74%): 444 on scan links, 9,900 functional
     - 6,411 (7.56%): 255 on scan links, 6,155 functional
   * - Hold buffers, block
     - 9.80%
     - 3.26%
   * - Flat timing, shift mode, hold FF
     - −154.4 ps on 1,110 endpoints
     - \+5.1 ps
   * - Placed cells, partition and top
     - 66,185 and 60,643
     - 51,909 and 59,163
   * - Top setup in sign-off
     - \+3.5 ps
     - \+2.6 ps
   * - Top hold in sign-off, FF
     - \+8.8 ps
     - −0.85 ps on 3 endpoints
   * - Static drop in sign-off
     - 2.54% (partitions not drawing)
     - 3.54% VDD, 3.68% VSS at the top row of bank 2's channel (partitions not drawing); 3.34% and 3.39% at the partitions in ``r18``

What was not run
----------------

No whole sign-off of the committed top (``r15``) was run; its DRC was not run, and that of ``r18``, whose grid differs only by the north pair, passes.
The scan shift and four-state simulations ran in the clean clone on ``r18`` only.
