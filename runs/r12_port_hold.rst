r12_port_hold: where the partition's hold buffers and thin hold margins come from
===============================================================================

The layout of run ``r11_port_signoff`` carries 19,483 hold buffers, 9.73% of its standard-cell area against the limit of 10%, and its hold slack at FF in the shift mode is +3.4 ps.
This run measures that layout (``6_final.def`` and ``6_final.odb``) to find the cause of both.
No new layout was built, and the partition's figures in runs/signoff.csv stay those of ``r11_port_signoff``.

Hold buffers by path
--------------------

The hold-buffer check (``make hold_buffer_share_port``) now follows each hold buffer's output through the buffers behind it, and counts it on a scan link when they end only at scan inputs of registers or at a ``scan_out`` port.

.. code-block:: text

   hold_buffer_share rcl_port: 19483 cells named holdN, 1231.0 of 12655.7 um2 of standard cells, 9.73% (limit 10%): pass
   hold_buffer_split rcl_port: 17438 on scan links (1072.6 um2, 8.48%), 2043 on functional paths (158.3 um2, 1.25%),
     2 on both (0.1 um2, 0.00%), 0 driving nothing (0.0 um2, 0.00%)

Nearly nine tenths of the padding sits on scan links.
The 22,684 scan flops of the eight chains hang on 141 clock gates and 1,359 leaf clock buffers, and the chains are ordered by position in strips, so most links join two flops behind different gates.

.. list-table::
   :header-rows: 1

   * - Scan link
     - Links
     - Hold buffers
     - Buffers a link
   * - same leaf buffer
     - 2,901
     - 0
     - 0
   * - other leaf buffer, same gate
     - 384
     - 20
     - 0.05
   * - other gate
     - 19,379
     - 17,410
     - 0.90
   * - from a ``scan_in`` port
     - 8
     - 10
     - 1.25
   * - through an inverter pair of the repairs
     - 12
     - 0
     - 0

A link inside one leaf needs no padding, because the common clock path is removed up to that leaf buffer and only its own net is left.
Between two gated subtrees the capture clock can be 20 to 30 ps later than the launch clock, with the 5% derates on both branches, and the short QN to SI link then needs about one delay cell.
Ordering each chain by gate and leaf buffer after the clock tree would remove most of the 17,438 scan-link buffers.

Common path pessimism
---------------------

The Q-to-SI path ``u_rx_fifo.g_word[53].word_q[23]`` to ``u_rx_fifo.g_word[52].word_q[102]/SI`` was timed at FF in the shift mode by the router's timer and by sign-off's.
Both remove the common clock path up to ``clkbuf_1_0__f_rx_clk``, by the same amount.

.. list-table::
   :header-rows: 1

   * - Timer and parasitics
     - Clock reconvergence pessimism (ps)
     - Slack (ps)
   * - router, its own extraction
     - −6.48
     - \+4.26
   * - router, sign-off's SPEF
     - −6.47
     - \+4.16
   * - sign-off
     - −6.5
     - \+4.2

Cause of the thin shift-mode hold
---------------------------------

The sign-off groups ``slack`` alone on the layout of ``r11_port_signoff`` gave:

.. code-block:: text

   hold/shift/FF 0.0034 ns (at least 0), scan_in[0] to u_rx_fifo.g_word[38].word_q[54]$_DFF_P_/SI
   hold/func/FF 0.004151 ns (at least 0), u_rx_fifo.g_word[53].word_q[23]$_DFF_P_/QN to u_rx_fifo.g_word[52].word_q[102]$_DFF_P_/SI

Both thinnest paths were repaired with the 10 ps margin and lost it after the repair, for two different reasons.

The scan input path counts from the mean clock arrival, which the constraints take from one reference register chosen in each session.
Sign-off chose ``u_rx_fifo.g_word[97].word_q[92]`` at 135.4 ps, the router's session ``u_rx_fifo.g_word[94].word_q[21]`` at 139.0 ps, so the same path reads +3.4 ps at sign-off and +7.0 ps in the router.
The first flop of chain 0 sits on a gated FIFO word whose clock arrives at 168 ps, 33 ps after that mean, so the path depends on a few ps of the reference.
A chain that starts on an early, ungated leaf would give its scan input the hold slack from the tree itself.

The chain link between FIFO words 53 and 52 has no hold buffer.
The skew between the two gated subtrees was 17.3 ps on the global-route estimate, where the link read +11.4 ps, and is 23.1 ps extracted (+4.3 ps).
The estimate puts the two subtrees about 6 ps closer than extraction does, and every link between gates carries that error.
A link inside one leaf carries no such skew, so the reordering above would also remove this loss on all but the links between runs.

.. list-table::
   :header-rows: 1

   * - Path at FF, shift mode
     - Placement estimate (ps)
     - Global-route estimate (ps)
     - Extracted (ps)
   * - ``scan_in[0]`` to ``g_word[38].word_q[54]/SI``
     - \+10.8
     - \+10.5
     - \+7.0 (router), +3.4 (sign-off)
   * - ``g_word[53].word_q[23]`` to ``g_word[52].word_q[102]/SI``
     - \+10.6
     - \+11.4
     - \+4.3

Not done
--------

The reordering of the chains after the clock tree, the fix of the scan input margin, the views with hold and setup arcs on the scan inputs and the clock tree from the placement after its timing repair were not written, and no new layout was built or signed off.
The before-and-after comparison of hold buffers, slack and cells is therefore still open, and so are the flat-timing miss at the partitions' scan inputs and the pending row for it.
