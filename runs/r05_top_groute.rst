r05_top_groute: the top made routable at global route
=====================================================

Run ``r03_top_place`` left a top that placed at −50.7 ps but overflowed by about 134,000 tracks at a trial global route, 80,000 of them on M6, with 10.5% of the die over capacity.
A global-route stage of its own (``make top_groute``) now saves the routed database, the overflow per layer and a congestion picture, and each idea below was judged there.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Overflow (M2 / M4 / M6 / M7)
     - Placed WNS (ps)
     - WNS after global route (ps)
     - Buffers
   * - 0
     - as in ``r03_top_place``
     - 133,855 (24,884 / 21,803 / 79,975 / 6,748)
     - −50.7
     - −472
     - 27,023
   * - 1
     - crosstalk buffering off, buses on M6 and M7
     - 127,893
     - +52.1
     - −730
     - 15,294
   * - 2
     - gather rebuilt as a chain, rows under the macros 10.8 um taller
     - 11,027 (534 / 809 / 8,372 / 1,312)
     - +42.3
     - −805
     - 15,033
   * - 3
     - buses on M4 to M7
     - 7,579 (273 / 809 / 5,724 / 768)
     - +10.5
     - −561
     - 13,572

Cause.
Restricting the buses' layers alone changed little, because the overflow came from the gather.
Synthesis had built each of its 576 bits as an OR4 of ports 0 to 3 feeding an OR5, so every bit crossed the cuts under the banks twice, about 1,100 wires a cut on top of the bank traffic.
Crosstalk buffering, which no limit asks for, added about 12,000 buffers in the same rows.

Fix.
A floorplan hook rebuilds 573 of the 576 gather bits as seven OR2 gates in port order toward the east end (three metadata bits stay as synthesized), the three buses are held to M4 to M7, crosstalk buffering is off, and the die grows from 323.19 to 333.99 um so that the logic rows under the macros grow from 42.06 to 52.86 um.
Every cut then carries about 2,740 wires against 5,456 derated tracks.
The placed top was proved equal to the RTL by the equivalence checker after the rebuild.

.. image:: ../doc/images/rcl_top_congestion.png

The remaining overflow is on M6 over the two abutting macros of each bank pair, where the write bus and the read chain need about 1,030 of 1,253 tracks; the router's own check reports that the design will route.
A derating of 0.15 on M6 and M7 reported 57 tracks of overflow, but it judged 3% of the die over what detailed routing can fill, so the standard 0.25 stays.

Open.
After global route the buses carry about twice the capacitance that placement estimated, and WNS falls to −561 ps (TNS −410 ns) on the broadcast, the gather and the traffic manager bus.
A trial repair on the routed database brought WNS to −84 ps, but added 5,116 buffers and 14,399 tracks of overflow, so it is not part of the flow.
The top's scan chain 66 ends at the east end while its ``scan_out`` pin is on the west edge, which cost 210 ps on ``scan_out[65]`` after global route.
Detailed routing of the top was not tried.
