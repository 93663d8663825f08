r17_release: the top's hold margin, a study of the static drop, and the release sign-off
=========================================================================================

Run ``r15_closure`` left the top with three misses: hold by 0.85 ps at FF on three return-stream inputs, a static drop of 3.5 to 3.7% against the top's 2% share, and the locked outline goal.
This run closes the hold miss at its cause, analyses the static drop on every candidate grid before building, and takes the committed state to the release sign-off from a clean clone.

Hold at the return-stream inputs
--------------------------------

The top's hold repair on the extracted routes padded every end to 5 ps.
The flow extracts the routed top with the router's own extraction engine, while sign-off extracts it with OpenRCX and its own via resistances, and at FF the two read ``ret_data[318]`` to ``u_ret_ingress.input_data[318]`` and two neighbours about 6 ps apart.
An end that the flow had padded to its 5 ps margin therefore stood at −0.85 ps in sign-off.
The repair now pads hold to 10 ps (``flow/rcl_top/post_route.tcl``), which covers the measured gap with 4 ps to spare, the same margin that the partition already uses.

Build ``r21`` is the committed state after this change.
Its databases are identical to those of build ``r15`` up to the global routes (same checksums from the floorplan to ``5_1_grt``), so the difference lies only in the repair on the extracted routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r15``
     - ``r21``
   * - Setup SS, flow's extracted report
     - \+1.0 ps
     - \+1.6 ps
   * - Hold FF, flow's extracted report
     - \+3.9 ps
     - \+8.7 ps
   * - Setup, sign-off's slack group
     - \+2.6 ps
     - \+2.8 ps
   * - Hold, sign-off's slack group
     - −0.85 ps
     - \+2.8 ps
   * - Top hold buffers
     - 6,411 (7.56%)
     - 6,582 (7.68%)

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 278 s
           fail pending/*: nothing fails under the pending row rcl_top:slack: remove the row
   PASS  clocks       13 of 13 items passed, 1403 s
   figures: period_ns=1 setup_slack_ns=0.00276 hold_slack_ns=0.002757

The one failing item asked for the pending row ``rcl_top:slack`` to be removed, which was done.
The setup margin of 2.8 ps is still within what an unrelated change of the grid moved it by in build ``r18`` (−57.3 ps), so the broadcast into partition 0 stays the top's most fragile path.

Static drop
-----------

Each candidate grid was drawn on the routed top of build ``r18`` with the router's grid generator and analysed with sign-off's layer and via resistances and its instance powers from the whole sign-off of ``r18``, in which every partition draws its own sign-off's 7.0 mW.
The analysis reproduces sign-off's figures for the grid of ``r18`` exactly (3.34% and 3.39%).
In the whole sign-off of build ``r21`` the partitions draw their current, and the drop at their nodes (3.34% and 3.39%) equals that of ``r18``. Why they drew none in the analyses of ``r13`` and ``r15``, which were sign-off runs limited to a few groups, was not found.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst spot
   * - committed (``r15``, ``r21``)
     - 3.52%
     - 3.73%
     - top row of bank 2's channel (494, 359)
   * - with the north M6 pair (``r18``)
     - 3.34%
     - 3.39%
     - the partitions' supply nodes
   * - M6 pairs over the partitions halfway between the top's, no north pair
     - 3.52%
     - 3.73%
     - top row of bank 2's channel
   * - both of the above
     - 2.08%
     - 2.25%
     - partition 1's node, and the row under bank 1's macros (242, 275)
   * - both, with M6 pairs every 5.4 um over the partitions
     - 1.96%
     - 2.25%
     - a clock buffer in the belt (489, 213), and the row under bank 1's macros
   * - both, with M7 pairs every 10.8 um
     - 1.84%
     - 2.20%
     - partition 2's node, and the row under bank 1's macros
   * - as above, with one M6 pair just under the macro row
     - 1.84%
     - 1.99%
     - partition 2's node, and the top row of bank 3's channel (579, 360)
   * - as above, with M5 pairs every 5.4 um
     - 1.84%
     - 1.95%
     - the same spots

The drop has three separate causes, and each takes its own pair of straps: the partitions' current enters the grid at one node each and needs M6 straps over the partitions, the top rows of the bank channels need the north pair, and the rows under the macros need a pair along the macros' lower edge.
The last of these cannot be drawn across the whole width, because it falls among the traffic manager bus's M6 pins at both edges, which use every free track between 204 and 275 um.
No grid brings both rails under 2% with a margin that a new placement would keep, and each variant that does come near takes M6 or M7 tracks that the bus over the banks needed in build ``r20``.
The static drop therefore stays open at its committed figure, after the builds ``r15``, ``r18`` and ``r20`` and the analyses above.

The placement check
-------------------

The sign-off command's placement check was run again on build ``r21`` (version 1.6d) and still stops without a verdict:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 43 s
           error legal: check_placement gave no verdict

Release sign-off
----------------

A fresh clone of commit ``39c106c`` beside the lock rebuilt both levels with ``make signoff`` (21 minutes to the end of the project's own checks).
The command refuses ``--release`` together with ``--record``, since a release compares its figures with the record, so the sign-off ran in three steps from that build: the partition with ``--release``, the top with ``--record``, then the top with ``--release``.
The rebuilt top has the figures of build ``r21`` above.

.. code-block:: text

   SIGNOFF PASS rcl_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.078855 hold_slack_ns=0.006337 ... power_mw=6.9939

   PASS  drc          3 of 3 items passed, 4931 s
   OPEN  ir           0 of 2 items passed, 1414 s
           fail drop/VDD: 3.5407 % (at most 2), 24.8 mV at clkbuf_leaf_0_clock_registers4_out (494.586, 359.37)
           fail drop/VSS: 3.684 % (at most 2), 25.8 mV at clkbuf_leaf_0_clock_registers4_out (494.586, 359.64)
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.9209e+05 (at most 2.9209e+05)
   figures: ... power_mw=169.03 period_ns=1 setup_slack_ns=0.00276 hold_slack_ns=0.002757 ...
   SIGNOFF OPEN rcl_top (not signed off): 26 passed; open: placement, ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

The release run of the top applies the release bars, under which an item listed in ``signoff/pending`` fails, and compares the figures with the record just written:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8234 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rcl_top (not signed off): 27 passed; failed: placement, ir, goals; not applicable: frozen, antenna, rebuilt, faults

The three failures are the pending rows: the command's placement check, the static drop and the outline goal.

The project's own checks ran on the same build and all passed:

.. code-block:: text

   flat_timing rcl_top func ss setup: WNS +1.6 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   flat_timing rcl_top func ff hold: WNS +5.8 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   flat_timing rcl_top shift ff hold: WNS +5.8 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   clock_targets rcl_top ss core_clk: insertion 564.6 ps ..., skew 94.3 ps over 46232 registers ... pass
   hold_buffer_share rcl_top block: 46422 cells named holdN, 3323.7 of 101776.2 um2 of standard cells, 3.27% (limit 10%): pass
   SCAN SHIFT PASS: 68 chains, 188221 flops
   RESET X PASS: 7 control outputs known after reset, 7 of them unknown before

The record in ``runs/signoff.csv`` now holds this run's figures.
``.ci/run`` passed 8 of 8 steps on another fresh clone of the same commit with an empty environment, in 22 minutes.

.. image:: ../doc/images/rcl_top_ir_r21.png
   :width: 640

The map is sign-off's VDD drop of build ``r21`` drawn by ``make ir_map`` (blue none, red the top's 2% share, white over it).

``make handoff_views`` then wrote every hand-off view from the layouts of this clone in 2 minutes 12 seconds:

.. code-block:: text

   handoff list: 24 of 24 views, 849,495,642 bytes, 0 faults: pass

Not run or not checked: ``make handoff`` end to end (its view step ran on the clone's layouts, which ``make signoff`` had built), scan capture, and the top's timing views against flat timing.
