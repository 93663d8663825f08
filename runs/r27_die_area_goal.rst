r27_die_area_goal: the top's goals under the corrected outline limit
=====================================================================

The locked goal ``die_area_um2`` of ``rcl_top`` was at most 292,090 um², a rounding down of the outline frozen at the RTL freeze (809.136 x 360.990 um, 292,090.0046 um²).
The frozen outline missed it by 0.005 um², so every whole sign-off of the top since run ``r15_closure`` failed its goals group, and ``signoff/pending`` carried the row ``rcl_top:goals:die_area_um2``.
The locked limits now give that goal as at most 292,090.01 um², and no other limit changed.

Changes
-------

* The sign-off limits were copied from the lock, and ``signoff lock`` passes (``0 of 2 locked files are missing or changed``).
* The row ``rcl_top:goals:die_area_um2`` was taken out of ``signoff/pending``.
  There is no RTL, constraint, flow or layout change.

Run
---

The build of run ``r26_signoff_checks`` was used, whose final DEFs have the SHA-256 values recorded there, so the layout is build ``r29`` (picture ``doc/images/rcl_top_route_r29.png``).
The goals group takes the die area from the placement group and the bench figures from the bench group, so the three groups were run together, ``signoff run signoff/rcl_top.toml --only bench,placement,goals`` (about 75 s).
The first run, at commit ``a30105c`` with the new limits copied in and the row still in the pending list, failed the goals group on the row itself:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           pass die_area_um2: 2.9209e+05 (at most 2.9209e+05)
           fail pending/die_area_um2: nothing fails under the pending row rcl_top:goals:die_area_um2: remove the row

The second, at commit ``41bdb16`` with the row removed:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 37 s
           error legal: check_placement gave no verdict ... [open: tool: ...]
   PASS  bench        24 of 24 items passed, 72 s
   PASS  goals        3 of 3 items passed, 0 s
           pass bench_parser_slot_pct: 100 (at least 95)
           pass bench_credit_to_chunk_cycles: 5 (at most 6)
           pass die_area_um2: 2.9209e+05 (at most 2.9209e+05)
   SIGNOFF PARTIAL rcl_top (not signed off): 2 passed; open: placement; not run: ...

The die area figure is 292,090.00464 um².
The placement check still stops with version 1.6d, as in run ``r26_signoff_checks`` (``vector::_M_range_check: __n (which is 774) >= this->size() (which is 587)`` in ``placement/legal.log``).

.. list-table::
   :header-rows: 1

   * - Item of the top
     - Run ``r26_signoff_checks``
     - This run
   * - goals
     - FAIL, 2 of 3 (die area over 292,090)
     - PASS, 3 of 3
   * - placement
     - no verdict (tool fault), listed
     - no verdict (tool fault), listed
   * - Rows of ``signoff/pending`` for the top
     - placement, goals, ``aspect_ratio``
     - placement, ``aspect_ratio``

Not run or not checked
----------------------

* No whole sign-off of the top was run with the new limits.
  In run ``r26_signoff_checks`` the 28 other groups that apply passed on the same layout, and no limit that they read changed, so the placement check is the top's one failing item.
  A whole run without the release bars should therefore give SIGNOFF OPEN, and a run with them SIGNOFF FAIL, because they allow nothing open.
  Neither was run.
* The 2.24:1 outline stays listed under ``aspect_ratio``.
