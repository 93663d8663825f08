r10_top_repairs: fixes for the top's first sign-off
==================================================

Run ``r09_top_signoff`` left four causes that the flow can fix (commit ``09ced25``).

Constant partition outputs.
Four of each partition's outputs (``out_meta`` bits 0, 1, 2 and 50) are constant 0, and after the repairs removed their port buffers they shared one tie net inside the partition.
The top's four nets to them were then joined through the partition, which LVS counted as eight shorts.
The step after the partition's global routing now gives each such output after the first a tie cell and a net of its own (16 in all), beside its pin.

Supply of the memories.
The band's M5 straps stand 10.8 apart, so a single pair crossed the register file, and the static drop there reached 11.9%.
Each memory now has M5 straps of its own at a fifth of that pitch, joined to its M4 supply pins and to the M6 straps above.

Repair on the extracted top.
After detailed routing the top runs two rounds of repair on extracted parasitics, each of which re-routes and extracts again.
The same step puts an input buffer on ``apb_pwdata[0]``, the one port that the repairs had left without one.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -215.534, total -50209.752, hold slack 6.262, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack -176.689, total -49470.240, hold slack 6.262, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack -145.028, total -44218.193, hold slack 6.262, pins at or over limits 0.

Results
-------

The whole flow was run again from the floorplan for both levels.
The top's setup before the repair rounds (−215.5 ps) is 82 ps worse than in run ``r08_top_route`` (−133.8 ps), although its clock came out better balanced (column 6 at 558 ps against 621 ps on the global routes).
The cause was not isolated.
The gather into the parser register is again the worst path, and the raw core reset to partition 0 misses its one-cycle bound by 145 ps on the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r08_top_route``
     - ``r10_top_repairs``
   * - Partition setup, hold at SS and FF (flow's final report, ps)
     - \+47.6, +5.2
     - \+48.1, +4.0
   * - Top WNS SS, extracted (ps)
     - −133.9
     - −145.2
   * - Top TNS SS (ns)
     - −17.3
     - −41.8
   * - Top hold SS, FF (ps)
     - \+28.3, +7.7
     - \+23.2, +6.4
   * - Top cells, hold buffers
     - 62,092, 10.07%
     - 62,700, 10.28%
   * - Router violations
     - 0
     - 0

Sign-off checks of this layout
------------------------------

The whole sign-off was not repeated on this layout, because the top's takes about 90 minutes.
The checks that the fixes address were run alone (``signoff run signoff/rcl_top.toml --only ir,lvs,electrical,slack,clocks,placement``):

.. code-block:: text

   PASS  lvs          (pending row only; no short)
   PASS  electrical   (pending row only; no slew, capacitance or port buffer miss)
   PASS  clocks       (pending row only; port registers within the limit)
   OPEN  slack        setup/func/SS: -0.13073 ns, u_port0/out_data[183] to u_arbiter.prs_data[183]$_DFF_P_/D;
                      590 of 21384 endpoints miss, by 37.97 ns in all
   OPEN  placement    legal: check_placement gave no verdict
   OPEN  ir           run: macro.report: there is no file build/signoff/rcl_port/report.json

The lines marked "pending row only" failed only on the stale pending rows, which are now removed.
The better balanced tree also brought the port registers within the 50 ps of the clocks check, where run ``r09_top_signoff`` had 99 ps, and the project's clock targets now pass (``core_clk`` 577 ps and 89 ps at SS).
IR drop could not run there, because the partition's whole sign-off, which was emptying its folder at the time, holds the report that it reads.
It was run again alone once that sign-off had passed (run ``r11_port_signoff``):

.. code-block:: text

   OPEN  ir  drop/VDD: 5.7319 % (at most 2), 40.1 mV at u_ctx_table.u_regfile.u_macro (455.54, 343.248)
             drop/VSS: 5.7776 % (at most 2), 40.4 mV at u_ctx_table.u_regfile.u_macro (455.54, 342.864)

The memories' own straps halved the drop at the register file, from 11.9%, but it is still almost three times the top's share.
What was not run on this layout: DRC, routing, equivalence, the netlist simulations of the bench, power, mutants and coverage.
The project's own checks were run on it: the scan shift and four-state reset simulations pass, the placement and supply checks pass, and flat timing fails as listed in ``signoff/pending``.
