r26_signoff_checks: the top's floorplan check and the router's checks in make signoff
=====================================================================================

The top's floorplan and scan check held the outline to a height/width of 1/2.5 within 10% (0.360 to 0.440).
That fitted the first outline, 323.19 um high, and not the frozen one, 809.136 x 360.99 um, so on the released top it reported ``outline height/width 0.446 is outside 0.360 to 0.440`` and exited 1.
Neither that check nor ``make top_checks`` ran in CI or in ``make signoff``, although the README, ``signoff/pending`` and the design review (R11, R18) named them as covers.
The check also tested neither the layers of the parser pins nor whether a pin lay over a memory, which R18 relies on.

Changes
-------

* The check takes outlines as width:height and holds the top to the specification's about 3:1 within 10% (2.70:1 to 3.30:1).
  It reads the ``aspect_ratio`` row of ``signoff/pending`` and reports the outline as a listed miss (``MISS:``) when that row gives the measured figure, and fails when it gives another figure or there is no row.
* It holds the parser pins to M5 and M7, and fails on any north pin within the span of a memory.
* The bad case has a pending list with another figure and a parser pin on M4 over a memory, and must fail on all three messages as well as the old ones.
* ``make check_floorplan_routed`` runs the same check on the final DEF of both levels, where the routing layers are read from the wires.
* ``make signoff`` runs every own check that a document names as a cover, each with its log and a PASS or FAIL line in ``build/signoff/checks/summary.txt``, and fails unless all pass.

Run
---

A fresh clone of commit ``5179081`` with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8`` from 10:49 to 13:41 (10,340 s).
The two checks added to the list after that commit (``check_floorplan_routed`` and ``targets_bad``) were then run by hand on the same build at commit ``d7bb31d``.
Both levels were built identical to build ``r29``: the flow's report gives +4.55 ps setup and +5.98 ps hold (FF) at the top, and the routed picture is byte for byte the committed one of build ``r29``.
The final DEF checksums (SHA-256) are ``85bc7feab9404af8061d6b9eb6aba702393256a44be3952f4f336510620388f4`` for the partition and ``99e1bef781ef2539199f41179701b26c112890708ee53bc081e255ecbcb0a7b8`` for the top.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rcl_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ERROR placement    3 of 4 items passed, 159 s
           error legal: check_placement gave no verdict ... [open: tool: ...]
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.9209e+05 (at most 2.9209e+05) [open: the outline is the one frozen at the RTL freeze ...]
   SIGNOFF FAIL rcl_top (not signed off): 28 passed; failed: placement, goals; not applicable: frozen, antenna, rebuilt, faults

The placement check stopped as before (``vector::_M_range_check``, 774 against 587).
The slacks and power are those of run ``r25_main_signoff``: partition +78.9 ps setup, +6.3 ps hold (FF), 6.9855 mW; top +2.4 ps setup, +4.1 ps hold (FF), 175.07 mW.

Own checks
----------

.. code-block:: text

   PASS targets              PASS top_checks_bad        PASS handoff_views
   PASS targets_port         PASS bench_depths          PASS handoff_list_bad
   PASS gatesim              PASS bench_depths_bad      PASS skew_export_bad
   PASS check_floorplan      PASS fifo_positions_bad    PASS gds_cells_bad
   PASS check_floorplan_bad  PASS regs_sim              PASS abstract_bad
   PASS top_checks           PASS model                 PASS timing_model_bad
                                                        PASS top_view_accuracy
                                                        PASS top_view_accuracy_bad

The floorplan check of the placed top, and the same lines on the routed top:

.. code-block:: text

   note: outline 809.136 x 360.990 um, 2.24:1
   note: standard-cell area 6401.0 um2 on 103697.0 um2 of rows, utilization 0.062
   note: 17 macros
   note: 513 pins on east
   note: 2 pins on north
   note: 579 pins on north-east
   note: 578 pins on north-west
   note: 1232 pins on south
   note: 605 pins on west
   note: chain 64: 2232 flops on core_clk
   note: chain 65: 2232 flops on core_clk
   note: chain 66: 2232 flops on core_clk
   note: chain 67: 53 flops on apb_clk
   MISS: outline 2.24:1 is outside 2.70:1 to 3.30:1, which the aspect_ratio row of the pending list gives
   rcl_top: 0 failed, 1 listed misses

Every other target of the top passed: utilization, the 1 um keep-out of every macro, pin sides and the parser pins' layers, no north pin over a memory, macro orientation and status, the partition row with its 12 um channels and its origins on the 0.144 and 4.32 um grids, the bank channels, routing layers M2 to M7 in the settings (and in the wires of the routed top), supply pins on M7, and the four chains, each on one clock and ending at its own port.
The partition passed every target, placed (utilization 0.601) and routed (0.656).
The router's checks of the routed top gave ``final check: pass``, and its bad case stopped on ``_28925_ (INVx2_ASAP7_75t_R) overlaps _28924_``.

The other checks gave the figures of run ``r25_main_signoff``: flat timing +4.9 ps setup (SS) and +5.8 ps hold (FF), hold buffers 3.30% of the block, SLVT 0%, the scan shift and four-state simulations pass, ``bench_depths`` 68 of 68 runs, both models pass (7,013,955 and 262,151 states), and the hand-off lists 24 of 24 views (930,121,442 bytes).

Not run or not checked
----------------------

* ``check_floorplan_routed`` and ``targets_bad`` ran by hand after the make, as said above, and are in the list from commit ``d7bb31d`` on.
* The global route of the top still reports overflow against the half of each layer that it may fill, so it does not confirm the cut table of R9; detailed routing closes with no violation.
* The outline miss (2.24:1) and the two failing sign-off items stay listed in ``signoff/pending``.
