r13_top_gather: the gather in two chains that meet at a centred parser register
=================================================================================

Run ``r10_top_repairs`` missed setup by 130.7 ps on the gather into the parser register, which sat at the east end of the band, about 645 um and seven OR2 gates from partition 0's output pins.
This run moves the arbiter and the parser register just east of the centre, rebuilds each gather bit as two chains that meet there (partitions 0 to 3 eastward, 7 to 4 westward, one join gate), and puts the parser pins over the arbiter (Shrew-RCL floorplan, section Buses along the partition row).
The change was reviewed before it was built, and its findings are R18 to R23 in the design review.
The partition is the layout of run ``r11_port_signoff``, built again from the same inputs in this run and found identical to it (the same ``6_final.def`` and ``6_final.v``, byte for byte).

Trial with the pins on M5 alone
-------------------------------

The first trial kept the parser pins on M5, from the centre to 8 um over bank 2, and the top's constraints as before, apart from a share of 650 ps of the reset bound up to the partition pins.
On the global routes the gather's worst endpoint came to −78.7 ps (``u_arbiter.prs_data[348]``), against about −200 ps on the global routes of run ``r10_top_repairs``, and the parser register stood where the plan puts it (median x = 437 um, y = 227 um).

.. code-block:: text

   -307.00 u_port7/core_rst_n
   -306.18 u_port0/core_rst_n
   -80.05  u_port0/bc_data[6]
   -78.71  u_arbiter.prs_data[348]$_DFF_P_/D

Two other causes showed up.
The raw resets took their input delay from the mean clock arrival at the registers (568 ps), and the bound ignores only clock latency, so the new share left the top 82 ps of wire.
The resets now launch at their clock's source, which is what the bound was written for.
The broadcast's worst path started at the read capture, which the placer had put under bank 2 (median x = 498 um), about 450 um from partition 0's pins.
The capture is now fenced just west of the centre.
The review also found the parser pins too dense on M5 and partly over macros (R18), so they now alternate between M5 and M7 and end west of the context table.

Trials with the read capture fenced
-----------------------------------

The second trial added those fixes, an M7 supply pair over the register file, and started the clock tree from the placement after its timing repair, so that the top would be one chain of databases.
On the global routes it missed setup by 959 ps.
Each bad path ran from a partition pin through a string of about 30 slew buffers (``load_slew*``, most with a load of 1 to 3 fF) before its first gather gate.

.. code-block:: text

   u_port3/out_data[364] (rcl_port)        872.4
   ... 30 BUFx2 and BUFx3 in series ...
   gather_chain_293_3/B (OR2x2)           2267.8
   u_arbiter.prs_data[364]$_DFF_P_/D      2373.5   slack -959.3

The repaired placement was taken for the cause at first, and the third trial started the tree from the unrepaired placement again, but it missed by 876 ps on the same kind of path.
The cause was the fence of the read capture, which covered the whole height of the belt from x = 329.6 to 399.6.
A fence keeps every other cell out, so the buffers of the wires from partition 3's output pins (x = 327 to 400) to their gather gates (x = 400, just east of the fence) were legalized outside it, around its edge, and the repairs then added more.
The fence is removed again, and the read capture is left to the placer as in the first trial.
Whether the repaired placement can start the tree was not tested again, so the chain of databases stays open at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r10_top_repairs``
     - trial on M5
     - fenced, repaired placement
     - fenced, unrepaired placement
   * - WNS SS on the global routes (ps)
     - about −200 (gather)
     - −307.0 (reset share), −78.7 (gather), −80.1 (broadcast)
     - −959.3 (gather)
     - −876.4 (gather)
   * - Hold buffers of the top
     - 10.28% (final)
     - 11.59%
     - 9.81%
     - 10.14%
   * - Global-route congestion (tracks)
     - 140,471
     - 117,086
     - 135,468
     - 139,456

Final trial
-----------

The fourth trial, without the fence, came to −50.0 ps on the global routes (TNS −1.1 ns), now on the traffic manager bus (``u_tm_pipe.tm_out_data[14]``), with the gather at −34.7 ps (``u_arbiter.prs_meta[42]``) and −31.9 ps (``u_arbiter.prs_data[378]``).
The raw resets no longer appear among the misses.
Hold buffers were 10.75% of the top's cell area.
Global routing reported 153,514 tracks of congestion against half of every layer, most of it in the belt over partition 4, where the gather's joins and the parser register now sit, and on M6 over bank 1.
The picture below was drawn by ``flow/rcl_top/congestion_map.py`` from that global route (red horizontal, blue vertical layers).

.. image:: ../doc/images/rcl_top_congestion_gather.png
   :width: 640

Routed result
-------------

The fourth trial was routed to GDS with no router violation.
On the extracted routes the top missed by 58.2 ps before the repair rounds, and the two rounds closed it.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -58.203, total -1516.044, hold slack 8.398, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack -8.081, total -56.081, hold slack 8.398, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 3.323, total 0.000, hold slack 8.398, pins at or over limits 0.

The flow's final report, extracted, at SS and FF:

.. code-block:: text

   u_arbiter.prs_data[446]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1385.81 1382.73    3.08 (MET)
   worst slack min 8.39   (FF)
   hold buffers 10359, 813.8 um2 (10.74% of cell area)

The hold-buffer check splits the top's padding into 444 cells on scan links (0.45%) and 9,900 on functional paths (10.27%), so at the top it is the functional paths, not the chains, that carry it.
Over the block the share is 9.80% and passes.
The placed top holds 60,643 standard cells: 10,359 hold buffers, 29,382 repeaters, 469 clock tree cells, 483 scan enable tree cells and 19,950 others.

.. image:: ../doc/images/rcl_top_route.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r10_top_repairs``
     - ``r13_top_gather``
   * - Setup SS, extracted, after the repair rounds (ps)
     - −145.2 (gather)
     - \+3.1 (gather)
   * - TNS SS (ns)
     - −41.8
     - 0
   * - Hold FF (ps)
     - \+6.4
     - \+8.4
   * - Top cells, hold buffers of the top
     - 62,700, 10.28%
     - 60,643, 10.74%
   * - Router violations
     - 0
     - 0

What was not run
----------------

Sign-off's slack group alone (``signoff run signoff/rcl_top.toml --only slack``) passed every item on this layout but the stale pending row for the old miss, which is now removed.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 299 s
           fail pending/*: nothing fails under the pending row rcl_top:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.003458 hold_slack_ns=0.008822

Flat timing (``make flat_timing``) passes in the functional mode and still fails in the shift mode at the partitions' scan inputs.

.. code-block:: text

   flat_timing rcl_top func ss setup: WNS +3.5 ps, TNS 0.0 ps, 0 failing endpoints, worst u_port0/u_merge.out_data[446]$_SDFF_PP0_/QN to u_arbiter.prs_data[446]$_DFF_P_/D: pass
   flat_timing rcl_top func ff hold: WNS +4.0 ps, TNS 0.0 ps, 0 failing endpoints, worst u_port0/u_rx_fifo.g_word[53].word_q[3]$_DFF_P_/QN to u_port0/u_rx_fifo.g_word[51].word_q[101]$_DFF_P_/SI: pass
   flat_timing rcl_top shift ss hold: WNS -206.0 ps, TNS -39660.7 ps, 1107 failing endpoints, worst scan_in[31] to u_port3/u_rx_fifo.rd_select[92]$_DFF_P_/SI: FAIL
   flat_timing rcl_top shift ff hold: WNS -154.4 ps, TNS -75222.4 ps, 1110 failing endpoints, worst scan_in[31] to u_port3/u_rx_fifo.rd_select[92]$_DFF_P_/SI: FAIL

The router's placement and supply checks (``make top_checks``) pass.
No whole sign-off was run on this layout.
The clock targets, the skew schedule and the netlist simulations were not run on it, and the static drop with the new M7 pair over the register file was not measured.
No clock offset was scheduled on the parser register or the grant paths, since setup closed without one.
