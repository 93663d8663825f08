r11_port_signoff: the partition signed off
=========================================

The partition of run ``r10_top_repairs``, with a tie cell for each constant output, was given the whole sign-off again (``signoff run signoff/rcl_port.toml -j 6 --record``, 30 minutes).

.. code-block:: text

   SIGNOFF PASS rcl_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r07_port_scan_enable``
     - ``r11_port_signoff``
   * - Setup slack, worst mode and corner (ps)
     - \+80.7
     - \+79.4
   * - Hold slack, worst mode and corner (ps)
     - \+2.8
     - \+3.4
   * - Cells, utilization
     - 66,169, 71.0%
     - 66,185, 71.0%
   * - Power on the workload, TT (mW)
     - 6.97
     - 6.97
   * - Static IR drop
     - 0.34%
     - 0.34%
   * - Clock latency, skew (ps)
     - 261, 77
     - 261, 78
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

This is the partition's sign-off.
Its hold margin of 3.4 ps at FF in the shift mode is thin against the 4 to 6 ps that flat timing can lose, and flat timing across the hierarchy fails at the partitions' scan inputs (see ``signoff/pending``).
