Runs
====

Each row is one run of the flow or of a sign-off group that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the setup uncertainty, with ideal clocks before the clock tree.
Areas are standard-cell area without taps and fill.
The record of each run is in the file of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Cells
   * - ``r01_synthesis``
     - rcl_port
     - synthesis
     - \+17 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 8,684
     - 39,628
   * - ``r01_synthesis``
     - rcl_top
     - synthesis
     - \+1 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 3,479 own, 25,769 with macros
     - 23,416
   * - ``r02_port_place``
     - rcl_port
     - timing repair after placement
     - \+80.1
     - 0
     - not timed
     - 1 gcell edge at a trial global route
     - not routed
     - 10,800 (60.2% of the core)
     - 44,090
   * - ``r03_top_place``
     - rcl_top
     - timing repair after placement
     - −50.7
     - −533
     - not timed
     - 134,000 tracks at a trial global route
     - not routed
     - see record
     - 50,213
   * - ``r04_signoff_groups``
     - both
     - sign-off groups before routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r05_top_groute``
     - rcl_top
     - global route after placement
     - \+10.5 placed, −561 after global route
     - 0 placed, −410,000 after global route
     - not timed
     - 7,579 tracks
     - not routed
     - see record
     - 48,957
   * - ``r06_port_route``
     - rcl_port
     - GDS and whole sign-off (OPEN on electrical)
     - \+73.7
     - 0
     - \+1.5
     - 3 gcell edges at global route
     - 0
     - 12,402 (69.6%)
     - 62,963
   * - ``r07_port_scan_enable``
     - rcl_port
     - GDS and whole sign-off (every check passes; FAIL on a stale pending row)
     - \+80.7
     - 0
     - \+2.8
     - 5 gcell edges at global route
     - 0
     - 12,655 (71.0%)
     - 66,169
   * - ``r08_top_route``
     - rcl_top
     - GDS, no router violation (first whole sign-off in its record)
     - −133.9
     - −17,321
     - \+7.7 (FF)
     - 138,168 tracks against half of each layer
     - 0
     - 7,929 own
     - 62,092
   * - ``r09_top_signoff``
     - rcl_top
     - whole sign-off of ``r08_top_route``: FAIL (setup, port skew, IR, LVS, electrical; placement check stops)
     - −127.8
     - −14,680
     - \+7.5 (FF)
     - n/a
     - 0 judged
     - 7,932 own
     - 62,157
   * - ``r10_top_repairs``
     - rcl_top
     - GDS after the fixes, sign-off checks run alone: LVS, electrical and clocks pass
     - −130.7
     - −37,970
     - \+5.9 (FF)
     - 140,471 tracks against half of each layer
     - 0 at routing
     - 7,988 own
     - 62,765
   * - ``r11_port_signoff``
     - rcl_port
     - whole sign-off: SIGNOFF PASS
     - \+79.4
     - 0
     - \+3.4
     - n/a
     - 0
     - 12,656 (71.0%)
     - 66,185
   * - ``r12_port_hold``
     - rcl_port
     - measurement of the layout of ``r11_port_signoff``: hold buffers by path, sign-off group slack alone
     - \+79.4
     - 0
     - \+3.4
     - n/a
     - n/a
     - 12,656 (71.0%)
     - 66,185
   * - ``r13_top_gather``
     - rcl_top
     - GDS with the gather in two chains, no router violation; three trials before it on the global routes (see record)
     - \+3.1
     - 0
     - \+8.4 (FF)
     - 153,514 tracks against half of each layer
     - 0 at routing
     - 7,578 own
     - 60,643
   * - ``r14_top_hold``
     - rcl_top
     - GDS, hold repaired once on the global routes (trial); IR variants analysed on ``r13_top_gather``
     - −1.1
     - −1.1
     - \+5.6 (FF)
     - see record
     - 0 at routing
     - 7,547 own
     - not counted
   * - ``r15_closure``
     - rcl_port
     - whole sign-off from a clean clone: SIGNOFF PASS
     - \+78.9
     - 0
     - \+6.3 (FF)
     - n/a
     - 0
     - 11,757 (65.6%)
     - 51,909
   * - ``r15_closure``
     - rcl_top
     - GDS (build ``r15``), sign-off's layout groups; whole sign-off of build ``r18``: FAIL on ir, slack, goals
     - \+1.0 in the flow's report, met in sign-off (``r18``: −57.3)
     - 0
     - −0.85 (FF, sign-off)
     - 148,711 tracks against half of each layer (``r18``)
     - 0 at routing, DRC clean (``r18``)
     - 7,707 own
     - 59,163
   * - ``r16_bench_mutants``
     - both
     - sign-off's mutants on the RTL: top 28 of 30 and 19 of 20, partition 30 of 30 and 19 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r17_release``
     - rcl_port
     - release sign-off from a clean clone: SIGNOFF PASS
     - \+78.9
     - 0
     - \+6.3 (FF)
     - n/a
     - 0
     - 11,757 (65.6%)
     - 51,909
   * - ``r17_release``
     - rcl_top
     - GDS (build ``r21``), whole sign-off from a clean clone: SIGNOFF OPEN (placement, ir, goals); release run: SIGNOFF FAIL on the same three
     - \+2.8 (sign-off), +1.6 (flow's report)
     - 0
     - \+2.8 (FF, sign-off)
     - n/a
     - 0 (DRC and LVS pass)
     - 7,717 own
     - 59,334
   * - ``r18_chain_grid``
     - rcl_port
     - placement that is routed (``3_place``), rebuilt identical to build ``r21`` through GDS
     - \+117.7
     - 0
     - not timed
     - n/a
     - n/a
     - 10,780
     - 44,355
   * - ``r18_chain_grid``
     - rcl_top
     - GDS with a new grid (builds ``r22`` to ``r26``); best ``r26``: sign-off's slack group passes, own clock and flat timing targets fail; not committed
     - \+0.2 (``r26``, sign-off), −92.6 to +3.4 (flow's reports)
     - 0 (``r26``)
     - \+9.5 (``r26``, FF, sign-off)
     - n/a
     - not run
     - 7,754 own (``r26``)
     - 61,317
   * - ``r19_bus_chains``
     - rcl_top
     - trials 1 to 6 at placement and global routing (chains placed free, then fixed in rows of 6 to 66 height)
     - −221.8 to +87.5 placed; −433.7 to −78.2 on the global routes
     - see record
     - not timed
     - see record
     - not routed
     - see record
     - see record
   * - ``r19_bus_chains``
     - rcl_top
     - GDS (build ``r29``), whole sign-off from a clean clone: SIGNOFF FAIL on the record (build ``r21``'s power and wire length), open placement and goals; ir passes (1.37% and 1.25%)
     - \+2.4 (sign-off), +4.5 (flow's report), +80.4 placed
     - 0
     - \+4.1 (FF, sign-off)
     - 237,072 gcell overflow at global routing
     - 0 (DRC and LVS pass)
     - 7,596 own
     - 52,080
   * - ``r20_fifo_positions``
     - rcl_top
     - sign-off's mutants on the RTL with the new run ``fifo_positions``: top 28 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r21_release``
     - rcl_port
     - release sign-off from a clean clone: SIGNOFF PASS
     - \+78.9
     - 0
     - \+6.3 (FF)
     - n/a
     - 0
     - 11,757 (65.6%)
     - 51,909
   * - ``r21_release``
     - rcl_top
     - GDS (build ``r29``, rebuilt identical), release sign-off from a clean clone: SIGNOFF FAIL on the two pending rows alone (placement, goals); record passes
     - \+2.4 (sign-off)
     - 0
     - \+4.1 (FF, sign-off)
     - n/a
     - 0 (DRC and LVS pass)
     - 7,596 own
     - 52,080
   * - ``r21_release``
     - rcl_top
     - trial: a buffer at the gather's ends, at both ends (global routing) and at partition 0 alone (detailed routing, which did not close); not kept
     - \+57.2 and +71.3 placed; −407.3 and −270.7 on the global routes
     - −30,604 and −128,252 on the global routes
     - not timed
     - see record
     - 198,238 router violations (partition 0 alone)
     - see record
     - see record
   * - ``r22_stage_depths``
     - rcl_top
     - the bench on the RTL at ``STAGE_DEPTH`` 3 and 4 (``make bench_depths``): 62 of 68 runs, then 68 of 68 after the bench's ``fifo_positions`` round was fixed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r23_main_signoff``
     - rcl_port
     - release sign-off of main (``c0a197b``) from a clean clone, rebuilt identical to build ``r29``: SIGNOFF PASS
     - \+78.9
     - 0
     - \+6.3 (FF)
     - n/a
     - 0
     - 11,757 (65.6%)
     - 51,909
   * - ``r23_main_signoff``
     - rcl_top
     - GDS (rebuilt identical to build ``r29``), release sign-off of main from a clean clone: SIGNOFF FAIL on the two pending rows alone (placement, goals); ``make handoff`` 24 of 24 views
     - \+2.4 (sign-off)
     - 0
     - \+4.1 (FF, sign-off)
     - n/a
     - 0 (DRC and LVS pass)
     - 7,596 own
     - 52,080
   * - ``r24_depth_groups``
     - both
     - sign-off's bench, coverage, mutant and netlist simulation groups at ``STAGE_DEPTH`` 2, 3 and 4; at depth 3 every netlist run of the top hung on APB until the bench's APB master drove its outputs 1 ns after the edge; then all pass (final netlists only at depth 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r25_main_signoff``
     - rcl_port
     - release sign-off of main (``846a77c``, new APB master) from a clean clone, rebuilt identical to build ``r29``: SIGNOFF PASS
     - \+78.9
     - 0
     - \+6.3 (FF)
     - n/a
     - 0
     - 11,757 (65.6%)
     - 51,909
   * - ``r25_main_signoff``
     - rcl_top
     - GDS (rebuilt identical to build ``r29``), release sign-off of main from a clean clone: SIGNOFF FAIL on the two pending rows alone (placement, goals); ``make handoff`` 24 of 24 views
     - \+2.4 (sign-off)
     - 0
     - \+4.1 (FF, sign-off)
     - n/a
     - 0 (DRC and LVS pass)
     - 7,596 own
     - 52,080
   * - ``r26_signoff_checks``
     - rcl_port
     - release sign-off of commit ``5179081`` from a clean clone, rebuilt identical to build ``r29``: SIGNOFF PASS; floorplan check placed and routed: 0 failed
     - \+78.9
     - 0
     - \+6.3 (FF)
     - n/a
     - 0
     - 11,757 (65.6%)
     - 51,909
   * - ``r26_signoff_checks``
     - rcl_top
     - GDS (identical to build ``r29``), release sign-off: SIGNOFF FAIL on the two pending rows alone; ``make signoff`` now runs 20 own checks, all pass; the top's floorplan check gives 0 failed and the listed 2.24:1 outline
     - \+2.4 (sign-off)
     - 0
     - \+4.1 (FF, sign-off)
     - n/a
     - 0 (DRC and LVS pass)
     - 7,596 own
     - 52,080
   * - ``r27_die_area_goal``
     - rcl_top
     - sign-off groups bench, placement and goals on build ``r29`` under the corrected outline limit: goals PASS (292,090.0046 um² against at most 292,090.01), placement stops as before (tool fault, listed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,596 own
     - 52,080
