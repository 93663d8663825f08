r25_main_signoff: release sign-off of main after the APB master change
=======================================================================

Commit ``0090e06`` changed the bench's APB master to drive its outputs 1 ns after the clock edge (run ``r24_depth_groups``).
Only the bench, coverage, mutant and netlist simulation groups had run with it, on build ``r29``.
This run repeats the whole release sign-off and the hand-off on main with that bench.

Run
---

A fresh clone of commit ``846a77c`` with an empty build folder ran, in sequence:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8      22:48 to 00:40
   make handoff                                               00:40 to 00:45
   make handoff_list                                          00:45 to 00:48

Both levels were rebuilt from synthesis to GDS identical to build ``r29`` (same checksums of the final DEF of each level).
A run of the placement group alone on build ``r29`` before it (own output folder, 36 s) stopped as before.

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 774) >= this->size() (which is 587)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rcl_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... power_mw=6.9855 period_ns=1 setup_slack_ns=0.078855 hold_slack_ns=0.006337 ...

   PASS  bench        24 of 24 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 922 s
   PASS  drc          3 of 3 items passed, 3844 s
   ERROR placement    3 of 4 items passed, 121 s
           error legal: check_placement gave no verdict; ... [open: tool: ...]
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.9209e+05 (at most 2.9209e+05) [open: the outline is the one frozen at the RTL freeze ...]
   figures: ... power_mw=175.07 period_ns=1 setup_slack_ns=0.002397 hold_slack_ns=0.004102 ...
   SIGNOFF FAIL rcl_top (not signed off): 28 passed; failed: placement, goals; not applicable: frozen, antenna, rebuilt, faults

The verdicts, slacks, coverage and mutant counts are those of run ``r23_main_signoff``.
The top's coverage is 626 of 628 lines and 225 of 226 branches, and its mutants are 28 of 30 caught and 20 of 20 in control logic.
The partition's are every line and branch, 30 of 30 mutants and 19 of 20 in control logic, with one mutant proved equivalent.
The power figures moved by 0.1% at each level (6.9939 to 6.9855 mW and 175.15 to 175.07 mW), since the bench's workload gives the activity and the APB transfers now start 1 ns later.
The release bar on the recorded figures passed at both levels.

The project's own checks in the same make all passed:

.. code-block:: text

   flat_timing rcl_top func ss setup: WNS +4.9 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   flat_timing rcl_top shift ff hold: WNS +5.8 ps, TNS 0.0 ps, 0 failing endpoints ... pass
   clock_targets rcl_top: pass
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

Not run or not checked
----------------------

* Scan capture is not simulated. Sign-off's equivalence check proves, with ``scan_en`` at 0, the next state of all 22,684 registers of the partition's layout netlist and of the top's own 6,749 equal to the synthesized netlist's.
* Layout and timing at ``STAGE_DEPTH`` 3 and 4.
* The gather out of partition 0 stays the top's thinnest path at +2.4 ps.
