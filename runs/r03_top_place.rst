r03_top_place: the top through placement
========================================

The top was placed with the partition as a hard macro, from the partition's abstract and its slow-corner timing view written from the placed partition (``make top_place``).
Timing at the top is an estimate, because the SRAM views are typical only and the partition's view comes from a placed, not routed, partition.

The outline is 809.136 by 323.190 um (2.50 to 1).
The partitions stand along the south edge at x = 5.04 + 100.512 p, y = 4.32, with 5.04 um channels.
The band is about 110 um tall, and each bank is an MY and an R0 macro facing an 18 um logic channel.

.. image:: ../doc/images/rcl_top_place.png

The first placement missed by 115 to 417 ps on the traffic manager bus, which crosses about 770 um between its two stages.
The repair had buffered the bus in short pieces; a hook that strips the bus buffers and buffers each net again in one pass brought it to:

.. code-block:: text

   worst slack max -50.7
   tns max -533
   Startpoint: u_tm_pipe.west_data[314]
   Endpoint: u_tm_pipe.tm_out_data[314]

24 of the 25 failing endpoints are on that bus, and the placement estimate prices it on the average of all layers rather than on M6, where the plan routes it.
The last one was ``u_arbiter.loop_out_event`` at −32 ps, which the RTL now counts from the parser register a cycle later.
The loop buffer's read path (macro, bank select, capture flop) has +118 ps in one cycle.

A trial global route overflowed by about 134,000 tracks, 80,000 of them on M6, with the worst spot at 143% at the mouth of bank 2's logic channel.
The top is therefore not routable as placed, and the cut table of the floorplan is not confirmed.
Buffers are about 27,000 of the top's 50,213 cells, mostly on the broadcast, the gather and the traffic manager bus.
