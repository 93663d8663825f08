r07_port_scan_enable: the partition's scan enable repaired on the routes
=======================================================================

Run ``r06_port_route`` left the partition open on one sign-off item, the slew at 13 clock-gate SE pins on the ``scan_en`` tree (worst 332 ps against 320 ps).
The repair with the case lifted ran only on the placement estimate, which read these nets about half too fast, so it sized nothing on them.

Fix.
A step after global routing (``flow/rcl_port/post_groute.tcl``) lifts the case on ``scan_en`` in both modes, repairs the design rules on the global routes with a 20% slew margin, and sets the case again.
It found 17 slew violations there and repaired them.
The hold margin of the repairs rose from 5 to 10 ps, to leave room for the 4 to 6 ps that hold inside a partition loses in flat timing.

Result.
The whole sign-off (``signoff run signoff/rcl_port.toml --record``, 25 minutes on six cores) passed every check that applies.
Its verdict was FAIL on one line only, because the pending row for the old slew miss no longer matched a failure:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 493 s
           fail pending/*: nothing fails under the pending row rcl_port:electrical: remove the row
   SIGNOFF FAIL rcl_port (not signed off): 25 passed; failed: electrical

The row is removed, so the next whole run of this layout is expected to pass, but that run has not been made yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r06_port_route``
     - ``r07_port_scan_enable``
   * - Setup slack, worst mode and corner (ps)
     - \+73.7
     - \+80.7
   * - Hold slack, worst mode and corner (ps)
     - \+1.5
     - \+2.8 (shift, FF)
   * - Slew over the limit
     - 13 pins
     - 0
   * - Hold buffers, share of cell area
     - 8.2%
     - 9.73%
   * - Cell area (um²), utilization
     - 12,402, 69.6%
     - 12,655, 71.0%
   * - Power on the workload, TT (mW)
     - 6.91
     - 6.97
   * - Static IR drop
     - 0.36%
     - 0.34%
   * - Clock latency, skew (ps)
     - 261, 78
     - 261, 77

Open.
Hold at the fast corner in the shift mode is only 2.8 ps, although the repair asked for 10, because hold moved by about 7 ps from the repair after the tree to the extracted layout.
The hold-buffer share of 9.73% is close to the 10% target, and most of it pads the scan chain links and the scan inputs.
