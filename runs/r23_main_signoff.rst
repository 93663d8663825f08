r23_main_signoff: release sign-off and hand-off of main from a clean clone
===========================================================================

Release 1.0 (commit ``4554ad6``) was signed off in run ``r21_release``, and main then took the bench runs of runs ``r20_fifo_positions`` and ``r22_stage_depths``, the make change that copies the partition's views only when their content changes, and documents.
Only the bench, coverage, netlist simulation and mutant groups had run on those commits, and ``make handoff`` had never run end to end.
This run repeats the whole release sign-off on main and then builds the hand-off views in the same clone.

Run
---

A fresh clone of commit ``c0a197b`` with an empty build folder ran, in sequence:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8      18:34 to 20:26
   make handoff                                               20:26 to 20:29
   make handoff_list                                          20:29 to 20:30

The flow ran at its pinned four threads.
Both levels were built from synthesis to GDS and came out identical to build ``r29`` (same checksums of the final DEF of each level), so the make change and the bench commits changed no layout.
``make handoff`` found both levels routed and up to date and ran its view step alone.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rcl_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... power_mw=6.9939 period_ns=1 setup_slack_ns=0.078855 hold_slack_ns=0.006337 ...

   PASS  bench        24 of 24 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1135 s
   PASS  routing      6 of 6 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 3816 s
   ERROR placement    3 of 4 items passed, 113 s
           error legal: check_placement gave no verdict; ... [open: tool: the command's placement check (version 1.6d) stops ...]
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.9209e+05 (at most 2.9209e+05) [open: the outline is the one frozen at the RTL freeze ...]
   figures: ... power_mw=175.15 period_ns=1 setup_slack_ns=0.002397 hold_slack_ns=0.004102 ...
   SIGNOFF FAIL rcl_top (not signed off): 28 passed; failed: placement, goals; not applicable: frozen, antenna, rebuilt, faults

The verdicts and figures are those of run ``r21_release``.
The partition passes the release bars, and the top fails them on its two pending rows alone.
The placement check stopped again with ``vector::_M_range_check`` at index 774 against 587, and a run of that group alone on build ``r29`` before this one stopped at the same index.
The top's coverage is 99.68% of lines and 99.56% of branches, and its mutants are 28 of 30 caught and 20 of 20 in control logic with the survivors 9 and 14.
The partition's are 30 of 30 and 19 of 20 with survivor 106, and its mutant 4 was proved equivalent.
These are the survivors that Shrew-RCL verification analyses (section Surviving mutants).

The project's own checks in the same make all passed:

.. code-block:: text

   flat_timing rcl_top func ss setup: WNS +4.9 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   flat_timing rcl_top shift ff hold: WNS +5.8 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   clock_targets rcl_top ss core_clk: insertion 571.2 ps ..., skew 95.1 ps over 46232 registers (10 scheduled left out) ...
   skew_schedule rcl_top: pass
   hold_buffer_share rcl_top block: 46803 cells named holdN, 3350.5 of 101654.4 um2 of standard cells, 3.30% (limit 10%): pass
   slvt_share rcl_top block: 0 of 467352 standard cells end in _SL, 0.00% (limit 32%): pass
   SCAN SHIFT PASS: 8 chains, 22684 flops
   SCAN SHIFT PASS: 68 chains, 188221 flops
   RESET X PASS: 5 control outputs known after reset, 5 of them unknown before
   RESET X PASS: 7 control outputs known after reset, 7 of them unknown before

Hand-off
--------

.. code-block:: text

   handoff list: 24 of 24 views, 930,121,440 bytes, 0 faults: pass

The listing has the same size in bytes as that of run ``r21_release``.

Not run or not checked
----------------------

* Scan capture, as before.
* Coverage, mutants and the netlist simulations at ``STAGE_DEPTH`` 3 and 4.
* The trial of run ``r21_release`` at the gather's ends was not repeated, and the gather out of partition 0 stays the top's thinnest path at +2.4 ps.
