r02_port_place: the partition through placement
================================================

The partition was taken from its synthesized netlist through floorplan, scan swap, power grid, global placement, scan stitching, detailed placement and timing repair (``make port_place``).

The outline is 95.472 by 191.700 um (1 to 2.008), derived from the netlist's cell area after the scan swap (10,397 um²) at 58% starting utilization.
The core is 1,752 sites by 702 rows.
Placed utilization is 60.2%.
Eight scan chains were stitched by location, six on ``rx_clk`` (2,957 flops each) and two on ``core_clk`` (2,471 each), and ``scan_en`` is buffered as a tree of 882 buffers.

.. image:: ../doc/images/rcl_port_place.png

Timing at the slow corner after repair, ideal clocks, scan flops, derates and uncertainty in:

.. code-block:: text

   worst slack max 80.1
   tns max 0.00
   Startpoint: u_rx_fifo.rd_select[38]$_DFF_P_
   Endpoint: u_rx_fifo.word_data[21]$_DFF_P_

The worst path is the FIFO's 128-to-1 read multiplexer, which has 80 ps to spare.
A trial global route had one overflowing gcell edge, at 111% near the north pins.
The early constraint check (``signoff run --early`` on the placed DEF) passed all five of its checks, the tap rule included for all 44,090 cells.
The sign-off groups ``crossings`` and ``structure`` passed on this DEF once the crossings and the reserved metadata bits were listed.

Not run: the clock tree, hold, routing and every check after them.
