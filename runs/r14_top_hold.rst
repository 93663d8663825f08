r14_top_hold: the top's hold padding, scan hold arcs in the views, and the supply grid
=======================================================================================

Run ``r13_top_gather`` left the top's own hold buffers at 10.74% of its cell area, 9,900 of them on functional paths, and flat timing missed hold in the shift mode at the partitions' scan inputs (−206 ps at SS, −154 ps at FF).
Sign-off's IR check had not yet measured that layout.
This run takes the three apart. Its trials were built from the same netlists as ``r13_top_gather`` in a build of their own, and the IR trials were run on the routed top of ``r13_top_gather``.

Where the top's hold buffers stand
----------------------------------

The hold buffers of the routed top were traced from each buffer to the endpoint that it pads.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Hold buffers
     - Median hold slack at FF (ps)
   * - ``mac*`` inputs into the partitions' timing views
     - about 5,100
     - 27
   * - ``ret_data`` into ``u_ret_ingress.input_data``
     - 1,841
     - 52.7
   * - ``tm_in_data`` into ``u_tm_pipe.west_data``
     - 1,458
     - 59.4
   * - ``tm_out_data`` outputs
     - 503
     - 46.7
   * - top scan chains and scan outputs
     - 444
     - 20 to 30

The ``mac*`` padding is set by the partitions' views.
The top has no register on ``rx_clk_<p>``, so sign-off's port budget counts the MAC inputs from the clock's source, while the partition's hold arc holds its own clock latency to the capture register (101.5 ps at FF).
About 110 ps of padding for each MAC input is therefore needed by the top alone, and flat timing, which takes the mean over the partition's registers, needs none of it.

The return and bus inputs were padded to 50 to 65 ps of slack at FF, and to about 165 ps at SS, where no limit binds them.
The repair's log on the global routes shows why:

.. code-block:: text

          10 |     108 |    2463 |    0 |    +0.1% | -161.504 | -152492.692 | u_port4/mac_data[41]
          11 |     108 |    6884 |    0 |    +0.4% |   5.960 |   0.000 | u_port7/mac_data[21]
          12 |     199 |    6884 |    0 |    +0.4% |   6.556 |   0.000 | u_tm_pipe.west_data\[493\]$_DFF_P_/SI
       ...
       final |    2094 |    9197 |    0 |    +0.4% |   6.554 |   0.000 | u_tm_pipe.west_data\[493\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 9197 hold buffers.

Every endpoint met the 5 ps margin after iteration 11, with 6,884 buffers, and the repair went on to add 2,313 more to keep slack in hand at ends that already met it.
The repair now pads only the ends that miss the margin.
The top's hold repair before the clock tree's taps were balanced on the global routes was also removed, so that the top's hold is repaired once, on the global routes, with the clock as it is routed.
That alone took the top from 10,359 to 9,239 hold buffers (10.20%), and the first change took it to 6,407 (7.56%) in run ``r15_closure``.

Scan hold arcs and the shift budget
-----------------------------------

The partition's views were written from its functional constraints, which cut the scan inputs for hold, so the views had no hold arc at ``scan_in``.
The views now keep those arcs, and the top's repair sees them in the shift mode.
With them flat timing in the shift mode still missed by 94.2 ps at FF, on 1,111 endpoints, and by 87.2 ps at SS:

.. code-block:: text

   flat_timing rcl_top shift ff hold: WNS -94.2 ps, TNS -52925.6 ps, 1111 failing endpoints, worst scan_in[23] to u_port2/u_rx_fifo.rd_select[92]$_DFF_P_/SI: FAIL
   flat_timing rcl_top shift ss hold: WNS -87.2 ps, TNS -8868.1 ps, 712 failing endpoints, worst core_rst_n to u_port3/u_core_reset.meta$_DFF_P_/D: FAIL

The input budgets count from the mean arrival of the scan clock.
At the top alone that mean is taken over the top's registers (about 270 ps at FF); flat, it is taken over every register, and the partitions' receive registers, about 140,000 of them behind short trees, bring it to 161 ps.
The same constraints therefore launch the inputs about 110 ps earlier in flat timing than in the top's own sign-off, and a window that opens at the clock edge would need that much padding on every input for one of the two.
The shift-mode budget is now the tester's window: inputs change 1 ns to 4 ns after the scan clock edge (Shrew-RCL interface, section Top level), at both levels and in sign-off's port entries.

Static IR drop
--------------

Sign-off's IR check on the routed top of ``r13_top_gather`` (``signoff run signoff/rcl_top.toml --only ir``, 19 minutes) found the register file fixed by its M7 pair, and the worst drop elsewhere:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1128 s
           fail drop/VDD: 2.5429 % (at most 2), 17.8 mV at rebuffer22405 (495.099, 357.21)
           fail drop/VSS: 2.5183 % (at most 2), 17.6 mV at rebuffer22405 (495.099, 356.94)

The drop was 14 to 17.8 mV over the top of the middle block, the bank channels and the lower edge of the belt, so the grid as a whole, not one connection, was short.
The router's own analysis, given sign-off's layer resistances, instance powers and M7 sources, reproduced 17.8 mV (2.54%) on that layout, and variants of the grid script were analysed on it:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - as built: M6 0.288 um every 21.6 um, M7 pairs every 43.2 um, a pair over the register file
     - 2.54%
   * - M7 pairs every 21.6 um
     - 1.94%
   * - M6 straps every 10.8 um
     - 2.20%
   * - both
     - 1.78%
   * - M7 pairs every 21.6 um, M6 straps 0.544 um wide
     - 1.72%
   * - the same without the pair over the register file
     - 2.73%

The last but one is built: the M6 straps at the widest width that M6's width table allows, M7 pairs every 21.6 um, and the register file's own pair.
It costs about 2.4% of M6's tracks and 3.5% of M7's.

What was not run
----------------

The ``mac*`` padding is left as it is.
Clocking the partition's MAC capture registers early would move the same padding into the partition, between the capture registers and the FIFO words, so no change was made.
