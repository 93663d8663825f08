r09_top_signoff: the top's first whole sign-off
==============================================

The routed top of run ``r08_top_route`` (commit ``9d4e813``) was given the whole sign-off, ``signoff run signoff/rcl_top.toml -j 8 --record``, which took 87 minutes, 76 of them in DRC.
It timed the partitions by the views of run ``r07_port_scan_enable``.

.. code-block:: text

   SIGNOFF FAIL rcl_top (not signed off): 12 passed; failed: gatesim, equiv, rtl, macros, grid,
     routing, power, drc, corners, parasitics; open: placement, ir, lvs, slack, clocks, electrical,
     levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check in the failed list passed on the design and failed only on its pending row, which still described the unrouted top and is now removed.
Among them are the router's DRC on 600 of the die's 2,997 windows (no judged violation), the equivalence of the routed netlist with the RTL, the netlist simulation of every bench run, routing with no open net, and power (170.4 mW with the eight partitions and the memories).
Coverage reached 99.7% of lines and 99.6% of branches, and the mutants 86.7% (26 of 30) and 95% (19 of 20).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - slack
     - ``setup/func/SS: -0.12782 ns, u_port0/out_data[260] to u_arbiter.prs_data[260]; 406 of 21384 endpoints miss``
     - the gather chain into the parser register. Hold passes at every corner and mode (+7.5 ps at FF).
   * - clocks
     - ``port_skew/func/SS/core_clk: 0.099405 ns (at most 0.05), u_arbiter.prs_data[93] at 0.5867, mean 0.4873``
     - the port registers sit in different column trees, and the parser register in the east column runs 100 ps late
   * - ir
     - ``drop/VDD: 11.907 % (at most 2), 83.3 mV at u_ctx_table.u_regfile.u_macro``
     - one band strap fed most of the register file's M4 supply pins
   * - lvs
     - ``shorts: 8 shorts: _10231_ to _10232_ to _10233_ to _10281_, ...``
     - four constant outputs of each partition share one tie net inside it, which joins the four top nets that they feed
   * - electrical
     - ``slew/func/SS: 1 pins over; worst rebuffer28847/A 0.3286 ns``; ``port_buffers: apb_pwdata[0]``
     - one repeater input, and one input port that the repairs left without a buffer
   * - placement
     - ``legal: check_placement gave no verdict``
     - the check stops with ``vector::_M_range_check: __n (which is 1013) >= this->size() (which is 587)`` on this layout. The router's own placement and supply checks pass on it (``make top_checks``), and fail on a copy with two overlapping cells (``make top_checks_bad``).
   * - levels
     - ``rcl_port: build/signoff/rcl_port/report.json says FAIL``
     - the partition's last whole run failed only on its stale pending row (run ``r07_port_scan_enable``)

Fixes that followed
-------------------

The last four causes are fixed in the flow and recorded in run ``r10_top_repairs``: a tie cell for each constant partition output, M5 straps five times as dense over the memories, two rounds of repair on the extracted top, and an input buffer on ``apb_pwdata[0]``.
The placement check is listed as a fault of the sign-off command.
Setup and the port skew remain.
