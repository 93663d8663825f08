r08_top_route: the top through the clock tree and routing to GDS
================================================================

The top was taken from placement through its own clock tree, global and detailed routing, fill and the final report to a GDS (``make top_final``), against the views of the routed partition of run ``r07_port_scan_enable``.
Timing below is at SS with 5% derates, from extracted parasitics for the final layout and from the global routes before it.

.. image:: ../doc/images/rcl_top_route.png

Clock tree
----------

The first tree came from the tree builder alone.
At placement it balanced the top's registers against the partitions' clock pins with their internal latency, but on the global routes the top's registers arrived 140 to 170 ps later than estimated while the short branches to the partition pins hardly moved.
The broadcast then lost about 250 ps to skew, and hold repair on the global routes added 13,657 buffers.

The tree is now the plan's trunk (``flow/rcl_top/cts.tcl``): an H-tree of seven ``BUFx16f`` stages along the belt with a tap over each partition's clock pin, and one column tree of the top's registers behind each tap.
Two findings set its details:

* With the trunk just above the partitions and a rule of twice the width and spacing, the global router took 200 um of the trunk down to M2, and each stage of 100 um took 90 ps. In the middle of the belt, with twice the spacing only, the trunk stays on M6 and the partition pins are reached at 274 ps instead of 384 ps.
* The column trees still load up differently once routed, so the balancing is done twice: after the tree on the placement estimate, and again on the global routes, where the taps are first evened out against the latest one.

.. code-block:: text

   [INFO FLW-0179] tap 0: 295.0 ps against 302.1 ps, 0 delay buffers
   [INFO FLW-0178] column 0: registers 533.2 ps against partition 526.2 ps, 1 delay buffers
   [INFO FLW-0178] column 6: registers 620.9 ps against partition 621.9 ps, 1 delay buffers

The memories were first taken off the tree and hung back on by a script, which clocked them 50 to 300 ps late.
The tree builder now builds them 60 ps early from a latency set on their pins (``-latency_as_skew``), and they came out 66 to 73 ps early after the tree.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route overflow (tracks)
     - Violations after detailed routing
   * - belt 52.86, a quarter of each layer kept back
     - 9,813
     - 299,381 (stopped, ``DRT-9910``)
   * - belt 79.88, rows removed 8 above the partitions
     - 2,931
     - 255,430 (stopped)
   * - the same, placement density 0.30 and padding 3
     - not recorded
     - 240,411 (stopped)
   * - belt 79.88, rows removed 20 above the partitions
     - not recorded
     - 254,759 (stopped)
   * - the same, placement density 0.30 and padding 3
     - not recorded
     - 219,234 (stopped)
   * - belt 79.88, rows removed 8, half of each layer kept back
     - 138,168 against the halved capacity
     - 0

The violations of the stopped runs lay in the 25 um of belt above the partitions, 115,000 of them shorts on M6:

.. code-block:: text

   [WARNING DRT-9910] 299381 violations are left after 2 rounds; this layout does not close.
   [INFO DRT-9984] Why: 72849 nets met in far more places than rounds can part.
     265 at ( 159.93 197.30 ) - ( 174.85 198.75 ): more nets than tracks

Global routing with a quarter of each layer kept back put the buses, the gather links and the partitions' pin escapes into the same few rows.
With half kept back it spreads them over the belt and the partition row, and detailed routing closed in 12 minutes with no violation.

A plan of fixed repeaters for the broadcast and the traffic manager bus was also tried on the placement (8,930 ``BUFx6f``, one above each partition pin and one every 120 um).
It cleared the broadcast at global route before repair, but after the repairs on the global routes the top was worse than without it (TNS −151 ns against −64 ns), so it was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - WNS FF (ps)
     - Hold FF (ps)
     - Cells
     - Hold buffers (share of the top's cell area)
   * - placement
     - \+53.7
     - 0
     - not timed
     - not timed
     - not timed
     - see ``placed_timing.rpt``
     - 0
   * - clock tree
     - \+0.9
     - 0
     - \+29.5
     - \+245.0
     - \+6.2
     - 57,288
     - 7,416 (9.53%)
   * - global route
     - −126.7
     - −28.0
     - \+28.3
     - \+206.6
     - \+8.2
     - 62,092
     - 9,943 (10.07%)
   * - final, extracted
     - −133.9
     - −17.3
     - \+28.3
     - \+234.7
     - \+7.7
     - 62,092
     - 9,943 (10.07%)

The worst paths of the final layout are the gather into the parser register:

.. code-block:: text

   u_arbiter.prs_data[147]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1491.14 1625.03 -133.89 (VIOLATED)
   u_arbiter.prs_data[260]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1501.13 1626.61 -125.47 (VIOLATED)

Open
----

* Setup misses by 134 ps at SS on the gather, and flat timing adds the raw core reset to partition 0 (−167 ps against its 1 ns bound).
* Column 6's register tree is about 90 ps slower than the others, so partition 6 was delayed to match it. That puts the deepest ``core_clk`` insertion at 666 ps and the spread of all ``core_clk`` registers at 177 ps at SS, against 600 and 100 ps.
* Flat timing finds hold misses of up to 297 ps in the shift mode at the partitions' scan inputs (1,111 endpoints). The partition's views are written from the functional constraints, which cut those inputs' hold, so the top's repairs never saw them.
* The whole sign-off of this layout is recorded in ``r09_top_signoff``.
