r21_release: release sign-off of build r29, view accuracy, and a trial at the gather's ends
==========================================================================================

Run ``r19_bus_chains`` left the committed top at build ``r29`` with every sign-off group passing except the placement check, which stops on this layout, the locked outline goal, and the record, which still held build ``r21``'s power and wire length and was written again from build ``r29`` afterwards.
This run makes the release sign-off of both levels on that layout, measures the partition's and the top's timing views against flat timing again, and tries a buffer at the ends of the gather.

Release sign-off
----------------

The clean clone of run ``r19_bus_chains`` (commit ``b257086``, build ``r29``) was moved to commit ``4554ad6``, which changes only the record, the documents and the pictures, and ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8``.
The partition's new views had the same content as before but new dates, so the top's stages ran again from the floorplan; they rebuilt build ``r29`` exactly (same checksums of the floorplan, placement, global routes and final DEF), and the whole run took 2 hours 15 minutes.
A make change that copies the views only when their content changes followed (``tools/flow.mk``).
The release bars fail every item that ``signoff/pending`` lists, and compare the figures with the record, which run ``r19_bus_chains`` had written from this layout.

.. code-block:: text

   SIGNOFF PASS rcl_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.078855 hold_slack_ns=0.006337 ... power_mw=6.9939

   PASS  slack        36 of 36 items passed, 575 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  lvs          7 of 7 items passed, 1218 s
   PASS  routing      6 of 6 items passed, 2368 s
   PASS  drc          3 of 3 items passed, 4351 s
   ERROR placement    3 of 4 items passed, 139 s
           error legal: check_placement gave no verdict; ... [open: tool: the command's placement check (version 1.6d) stops ...]
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.9209e+05 (at most 2.9209e+05) [open: the outline is the one frozen at the RTL freeze ...]
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=175.15 period_ns=1 setup_slack_ns=0.002397 hold_slack_ns=0.004102 ...
   SIGNOFF FAIL rcl_top (not signed off): 28 passed; failed: placement, goals; not applicable: frozen, antenna, rebuilt, faults

The partition passes the release.
The top fails it on its two pending rows alone: the placement check, which still stops on this layout (``vector::_M_range_check``, this time at index 774 against 587, in ``placement/legal.log``), and the outline goal, which the frozen outline misses by 0.005 um² through the lock's rounding.
Every other group passes, the record among them, with the figures of run ``r19_bus_chains``: setup +2.4 ps (gather out of partition 0), hold +4.1 ps at FF, static drop 1.372% on VDD and 1.246% on VSS.
The project's own checks ran in the same make and all passed:

.. code-block:: text

   flat_timing rcl_top func ss setup: WNS +4.9 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   flat_timing rcl_top func ff hold: WNS +5.8 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   flat_timing rcl_top shift ff hold: WNS +5.8 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   clock_targets rcl_top ss core_clk: insertion 571.2 ps ..., skew 95.1 ps over 46232 registers (10 scheduled left out) ...
   skew_schedule rcl_top ss core_clk: unlisted registers spread 95.1 ps (limit 100 ps): pass
   hold_buffer_share rcl_top block: 46803 cells named holdN, 3350.5 of 101654.4 um2 of standard cells, 3.30% (limit 10%): pass
   slvt_share rcl_top block: 0 of 467352 standard cells end in _SL, 0.00% (limit 32%): pass
   SCAN SHIFT PASS: 68 chains, 188221 flops
   RESET X PASS: 7 control outputs known after reset, 7 of them unknown before

``make handoff_views`` then wrote every hand-off view from the layouts of this clone:

.. code-block:: text

   handoff list: 24 of 24 views, 930,121,440 bytes, 0 faults: pass

Release 1.0 is therefore commit ``4554ad6`` with build ``r29``: the partition signed off, the top not signed off, with the placement check (a fault of the command) and the outline goal (the lock's rounding) as its only failures.
The commits after it add the run ``fifo_positions`` to the bench (run ``r20_fifo_positions``), the make change above and documents, and change no layout script; the bench, coverage, netlist simulation and mutant groups of the top were run again on commit ``b4af386`` with the layouts of this clone:

.. code-block:: text

   PASS  bench        24 of 24 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  gatesim      24 of 24 items passed, 361 s
   PASS  mutants      2 of 2 items passed, 701 s
           note: survivor 9 (all): rtl/rcl_arbiter.sv:75: u_core_reset.rst_n_out stuck at 1 ...
           note: survivor 14 (all): rtl/rcl_regfile_128x64.sv:12: 'read_enable & ~scan_en' stuck at 1 ...

The two survivors are those of run ``r20_fifo_positions``, analysed in Shrew-RCL verification (section Surviving mutants).
After the bench changes of run ``r22_stage_depths`` and with ``fifo_positions`` in the partition's bench too, the same groups ran again on commit ``c296706`` at both levels, with the same outcome:

.. code-block:: text

   rcl_top:  bench 24 of 24, coverage 99.68% lines and 99.56% branches, gatesim 24 of 24,
             mutants 28 of 30 caught and 20 of 20 in control logic (survivors 9 and 14)
   rcl_port: bench 16 of 16, coverage 100% and 100%, gatesim 24 of 24,
             mutants 30 of 30 caught and 19 of 20 in control logic (survivor 106)

View accuracy
-------------

The partition's views were compared with flat timing on build ``r29`` by ``make view_accuracy`` (integration notes, section Timing views).
On the ``core_clk`` pins between the top and the partitions they agree within 11.5 ps at every corner, and within 4 ps at SS, where the gather is thinnest.

.. code-block:: text

   view_accuracy rcl_top ss worst setup: views +4.55 ps (u_port0/out_data[256] to u_arbiter.prs_data[256]$_DFF_P_/D), flat +4.91 ps
   view_accuracy rcl_top ss out_*, ... setup: flat less views -2.0 to +3.8 ps at 4504 top pins (112 untimed, 24 without a top cell)
   view_accuracy rcl_top ff out_*, ... setup: flat less views -11.5 to +1.1 ps at 4504 top pins
   view_accuracy rcl_top ff worst hold: views +5.76 ps (ret_data[356] to u_ret_ingress.input_data[356]$_DFF_P_/D), flat +5.80 ps

The top's own views were measured again with the budgets counted from the reference register of their clock report (``make top_view_accuracy TOP_VIEW_LATENCY=reference``).
On build ``r29`` that register and its arrival are the ones that flat timing takes (``u_ret_ingress.write_data[509]``, 476.3 ps late and 412.6 ps early at SS), and the form is still optimistic, by up to 40.3 ps for setup at the inputs and 24.9 ps for hold at the outputs at SS (17.2 and 8.4 ps at FF), about as on build ``r21``.
The form that the integration notes recommend, with the insertion at the view's clock pin, is unchanged from run ``r19_bus_chains``.

Trial: buffers at the gather's ends
-----------------------------------

The gather out of partition 0 sets the top's setup margin (+2.4 ps in sign-off).
Its first wire, about 100 long to the first ``OR2x6`` over partition 1, is driven by the partition's own output driver, and the repairs put an ``HB1xp67`` and a ``BUFx2`` on it, which take 193 ps together:

.. code-block:: text

     1    6.4058    0.1540    0.4568    0.7908 ^ u_port0/out_data[274] (rcl_port)
     1    7.5262    0.1413    0.0975    0.8883 ^ load_slew10683/Y (HB1xp67_ASAP7_75t_L)
     1   24.9878    0.1666    0.0957    0.9841 ^ load_slew13013/Y (BUFx2_ASAP7_75t_L)
     1   26.5904    0.0694    0.0886    1.0727 ^ gather_chain_193_1/Y (OR2x6_ASAP7_75t_L)
   ...
                                        0.0024   slack (MET)

The trial added a ``BUFx6f`` over the pin of each bit of the end partitions, kept from the repairs and fixed in the chain band like the other chain cells, first at both ends (1,146 cells) and then at partition 0 alone (573 cells).
Both were built from the floorplan to the global routes.

.. list-table::
   :header-rows: 1

   * - Figure (ps, SS)
     - build ``r29``
     - both ends
     - partition 0 alone
   * - Placed, gather out of ``u_port0``
     - \+296.1
     - \+316.3
     - \+331.4
   * - Placed, broadcast into ``u_port0``
     - \+277.8
     - \+240.9
     - \+218.1
   * - After the clock tree, worst
     - \+45.1
     - \+48.6
     - \+36.5
   * - Global routes, worst
     - −16.7
     - −407.3
     - −270.7
   * - Global routes, gather out of ``u_port0``
     - −16.7
     - −105.2
     - −63.1
   * - Global routes, broadcast into ``u_port0``
     - \+54.7
     - −113.5
     - −230.0

The buffers gained 20 to 35 ps on the gather at placement, but the broadcast into partition 0 lost 37 to 60 ps there, because the band over partition 0 also holds that broadcast's last repeaters and the traffic manager bus's, and the repair cells behind them were pushed out of it.
On the global routes every bus lost 100 to 250 ps, unchanged nets as well (the traffic manager bus ran at 1.37 to 1.61 ns/mm against 0.95 in build ``r29``), and the repairs there took another course than in build ``r29``.
Why unchanged nets lost that much was not found, but the global routes of build ``r29`` itself show that their estimate of the buses is poor.
The router's guides for the 512 traffic manager wires over partition 3 hold on average 22.4 of M2 and 11.0 of M3 each, although the buses are held to M4 to M7, while the detailed routes of the same wires hold none (30.8 of M4, 9.9 of M5, 68.6 of M6 and 28.3 of M7 on average, read from the final DEF).
In the one wire read in full (``traffic_chain_200_4_out``) they lie at y = 200 to 206, in the pin escape strip and the band's lowest rows, where the chain cells' pins are reached.
The repairs on the global routes therefore time the buses slower than they are routed, and in the two trials they took the failing ends that this produced as real.
The first global route of build ``r29``'s clock-tree database, before any repair, already gives the same pieces (25.8 of M2 and 11.0 of M3 on average) and reads the gather out of partition 0 at −109.8 ps, against +2.4 ps in sign-off.
The router lets a net's ways into its pins leave its layer range, which allows such pieces.
Capacity on M2 and M3 cut by 90% over the chain band (from y = 204.02) left them at 24.9 and 9.9.
The variant at partition 0 alone was also taken through detailed routing, which stopped after two starts with 198,238 violations left; its repairs on the global routes had grown the bus nets held to M4 to M7 from 19,088 to 27,608, and the fill step then found one cell off its site.
Neither variant was kept, and the gather out of partition 0 stays the top's thinnest path, listed with its margin in the README and the integration notes.
A trial of the buffers with the buses' parasitics on the global routes taken from their placement, or with the pin escape strip closed to M2 and M3 routing, is the next step.

Not run or not checked
----------------------

* ``make handoff`` end to end; its view step ran on the layouts of the clone, which ``make signoff`` had built.
* The whole sign-off on the commits after ``4554ad6``; only the bench, coverage, netlist simulation and mutant groups ran there.
* A whole rebuild with the make change; the change moves no layout command, and CI ran the partition's flow through placement with it.
* Scan capture, as before.
* The cause of the trial's loss on unchanged nets at global routing.
