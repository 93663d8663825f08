Shrew-RCL integration
=====================

Shrew-RCL is handed to the chip as one hard block, ``rcl_top``, which contains its eight ``rcl_port`` partitions and nine SRAM macros.
The chip places it once for each ingress pipeline, supplies it through its M7 supply pins, drives its ten clock pins, and meets the budgets below at the signal pins.
Behaviour at the pins is given in the Shrew-RCL interface, and this document does not repeat it.

The committed layout is build ``r29`` of run ``r19_bus_chains``.
Its partition is that of builds ``r15`` and ``r21``, and its top differs from theirs in the power grid of the band, in the repeater chains of the three buses along the partition row, and in the traffic manager pins on the west and east edges, which now start at y = 202.000 between the moved M6 supply pairs; the other pins, the outline and the supply pins are unchanged.
The clock insertion, static drop, skew schedule and view figures below are from build ``r29``, and the other figures from the builds that are named, mostly ``r15``.
Release 1.0 is commit ``4554ad6`` with build ``r29``, whose release sign-off of both levels is run ``r21_release``: the partition is signed off.
The top fails only the placement check of the sign-off command, and its goals pass under the current limits (run ``r27_die_area_goal``).
The block is **not signed off**, and the items that are still open are listed at the end.
The SRAM macros have typical-only timing and power views, so every figure that rests on them is marked as an estimate.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Note
   * - Layout (GDS)
     - the routed top with the partitions' layouts merged in
     - The kit has no layout of the SRAM macros (``fakeram7_256x256``, ``fakeregfile_128x64``), so their cells are empty in the GDS and must be filled when the chip is merged.
   * - Abstract (LEF)
     - outline, signal and supply pins, obstructions on M1 to M7
     -
   * - Timing views (Liberty)
     - one for each corner and mode (``func``, ``shift``)
     - Arcs that touch an SRAM are estimates. Their accuracy is discussed in section Timing views.
   * - Netlists
     - the routed top and the routed partition, with the scan chains stitched
     -
   * - Parasitics (SPEF)
     - of the routed top and partition
     - extracted with nothing routed above M7
   * - Constraints (SDC)
     - one file for each mode
     - the budgets of section Port budgets
   * - Skew schedule
     - the scheduled clock offsets of the memories, with their paths and reasons
     -

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 809.136 x 360.990 um, 292,090 um², origin at the lower left corner
   * - Core
     - (0.432, 1.080) to (808.704, 359.910)
   * - Orientation
     - R0 only
   * - Origin in the chip
     - x a multiple of 0.576 um, y a multiple of 0.192 um
   * - Layers used
     - M1 to M7 over the whole outline, signals on M2 to M7
   * - Layers free for the chip over the block
     - M8 and M9

Every pin lies on a routing track of its layer, with the kit's track offsets counted from the origin of the block (M3 pitch 0.036 um, M4 and M5 0.048 um, M6 and M7 0.064 um).
When the chip's tracks start from its own origin in the same way, an origin on the grid above keeps every pin on a chip track, because 0.576 um is a whole number of M3, M5 and M7 pitches and 0.192 um of M4 and M6 pitches.
A mirrored block would put the pins off the tracks and the MAC ports on the wrong side of the data flow, so only R0 is supported.

The block uses every layer up to M7 for signals, clocks and supply, so its abstract closes M1 to M7 over the whole outline.
Chip wires on M8 and M9 can cross it, but the parasitics and timing of the block assume nothing above M7, and the coupling of such wires is not analysed.

Halo
~~~~

The rows, taps and supply straps of the block stop at its core, 0.432 um inside the west and east edges and 1.080 um inside the south and north edges, so its cells need no keep-out.
The halo is set by the pins instead.
Inside the block, detailed routing closed above the partitions' north edges, where 1,160 pins stand in 95 um (12 pins per um), once a strip of 8 um without rows was kept there, together with a taller belt and more routing capacity held back (Shrew-RCL floorplan, section Outline).
The edges of the block are less dense, with at most 7.2 pins per um on the west and east M6 buses, so the chip should keep its standard cells out of an 8 um strip along every span of pins listed below.
Chip supply straps on M7 and below should stop 0.5 um outside the outline, as the grid of the top does around each partition.

Pins
----

Positions are pin centres along the edge, counted from the origin of the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Pins
     - Ports
   * - South
     - M3
     - under partition *p*, from 5.040 + 100.512 *p* to 100.512 + 100.512 *p*
     - 1,232
     - ``mac<p>_*``, ``rx_clk_<p>``, ``rx_rst_n_<p>``, ``scan_in[8p+7:8p]`` at the west end, ``scan_out[8p+7:8p]`` at the east end
   * - North
     - M5
     - 261.756 to 396.540
     - 578
     - ``ret_valid``, ``ret_ready``, ``ret_meta``, ``ret_data``
   * - North
     - M5
     - 398.604 and 402.540
     - 2
     - ``core_rst_n``, ``core_clk``
   * - North
     - M5 and M7 in turn
     - 404.604 to 450.348
     - 579
     - ``prs_credit``, ``prs_block_reset``, ``prs_valid``, ``prs_meta``, ``prs_data``
   * - West
     - M6
     - 202.000 to 274.960
     - 513
     - ``tm_in_valid``, ``tm_in_data``
   * - West
     - M4
     - 277.020 to 358.956
     - 92
     - ``apb_clk``, ``apb_rst_n``, the other ``apb_*`` ports, ``scan_en``, ``scan_in[67:64]``, ``scan_out[67:64]``
   * - East
     - M6
     - 202.000 to 274.960
     - 513
     - ``tm_out_valid``, ``tm_out_data``

Every bus is in ascending bit order from west to east, or from south to north on the west and east edges.

Power
-----

Supply pins
~~~~~~~~~~~

VDD and VSS are brought out as M7 straps 0.544 um wide that run the full height of the core (y = 1.071 to 359.919).
They stand in pairs every 21.6 um, VSS west of VDD with centres 0.96 um apart, from x = 10.512 (VSS) and 11.472 (VDD) to 788.112 and 789.072.
One more pair stands over the register file, at x = 454.992 and 455.952.
That makes 38 pins of each supply.
M8 straps of the chip cross them and connect by vias wherever they meet.
The block has one supply domain at 0.7 V and no supply switches.

The block draws 169.8 mW at TT in the bench workload (build ``r18``), about 243 mA, of which the eight partitions take 56 mW.
The figure is an estimate, because each memory is counted at its typical-only Liberty power plus a locked planning figure, 6.9 mW for each SRAM and 7.0 mW for the register file in all, against the 4 mW and 1.5 mW that the specification plans.

Static drop
~~~~~~~~~~~

The specification holds the block to 3% of static drop on each rail, measured from its M7 pins with ideal supplies, and shares it as 1% inside a partition and 2% in the top.
The drop in the chip up to the M7 pins comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Partition, from its M5 pins
     - 1%
     - 0.35% on VDD, 0.33% on VSS
     - ``r15_closure``
   * - Top, from the M7 pins, worst spot
     - 2%
     - 1.37% on VDD at the traffic manager bus repeaters over partition 0 (x = 25, y = 205), 1.25% on VSS at the register file
     - ``r19_bus_chains`` (build ``r29``)
   * - Top, from the M7 pins, at the partitions' supply nodes
     - 2%
     - 0.72% on VDD at the nodes of ``u_port2`` and ``u_port5``, 0.99% on VSS at that of ``u_port5``
     - ``r19_bus_chains`` (build ``r29``)

Sign-off draws each partition's 7.0 mW at one node of its supply pins.
A cell inside partition 5 can therefore see up to 0.72% + 0.35% = 1.07% on VDD and 0.99% + 0.33% = 1.32% on VSS, if the worst spots of the two levels coincide, which is within the planned 3%.
Build ``r21`` read 3.54% and 3.68% in the top, before its M5 straps reached the macros' edges (run ``r17_release``).
The figures of the top are estimates, since they rest on the power of the memories.

Clocks
------

Every clock enters at one pin and is built inside the block down to its registers.
Insertion delay is the arrival of the clock at the register clock pins after the clock pin of the block, on the routed layout with propagated clocks and with the pin driven by the driving cell of the constraints (``BUFx2``).
The mean is taken over all registers of the block on that clock, of the midpoint between early and late arrival, and it is the reference from which the port budgets count.
The memories' clock pins are left out of the three columns, since they are scheduled early on purpose.

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``core_clk``
     - north edge, M5, x = 402.540
     - SS
     - 412.1
     - 480.4
     - 571.2
   * -
     -
     - TT
     - 317.2
     - 364.0
     - 435.4
   * -
     -
     - FF
     - 263.3
     - 298.7
     - 359.0
   * - ``rx_clk_<p>``
     - south edge, M3, x = 51.525 + 100.512 *p*
     - SS
     - 230.0
     - 273.3
     - 322.2
   * -
     -
     - TT
     - 171.4
     - 202.1
     - 238.1
   * -
     -
     - FF
     - 136.2
     - 162.5
     - 191.6
   * - ``apb_clk``
     - west edge, M4, y = 277.020
     - SS
     - 129.8
     - 141.3
     - 153.6
   * -
     -
     - TT
     - 97.5
     - 106.4
     - 116.4
   * -
     -
     - FF
     - 78.9
     - 86.8
     - 95.1

The eight receive clocks agree with each other within 0.1 ps, since every partition is the same layout.
The SS and FF figures are from the flat sessions of build ``r29`` (run ``r19_bus_chains``, ``make clock_targets``), and the TT figures from the same flat session at the typical corner.
The ``apb_clk`` registers stand farther from their clock pin than in build ``r21``, whose ``apb_clk`` insertion was 63.7 ps at SS, and ``core_clk`` and ``rx_clk`` moved by less than 7 ps.

The ten memory clock pins are scheduled 60 ps before the band's registers and arrive at 358.3 to 459.7 ps at SS, 275.0 to 352.3 ps at TT and 228.0 to 290.7 ps at FF (build ``r29``).
The skew schedule lists each of them with its path and reason, and its measured offsets on build ``r29`` are 37 to 86 ps early at SS and 22 to 52 ps early at FF.
These arrivals are estimates, because the memories' clock pin loads come from their typical-only views.

To meet the port budgets, the chip tree must clock the registers on the other side of each interface at the mean arrival of that clock in the block, which is the arrival at the clock pin of the block plus the Mean column.
The ``core_clk`` port registers of the top stand within 21.6 ps of their own mean at SS, and those of ``apb_clk`` within 0.7 ps (run ``r15_closure``, clock group of the sign-off, against its limit of 50 ps).

In the shift mode the tester drives one 100 MHz scan clock on ``core_clk``, every ``rx_clk_<p>`` and ``apb_clk``, and it reaches the registers through the same trees, so each pin has the insertion delay above.
The shift timing assumes that the scan clock reaches all ten clock pins at the same time.
Its mean arrival over all 188,221 registers, from which the shift budgets count, is 323.5 ps at SS, 241.3 ps at TT and 195.5 ps at FF.

Port budgets
------------

Budgets count from the mean arrival of the named clock at the registers of the block (section Clocks).
An input budget is the latest time after the clock edge at which the chip signal reaches the pin (max), and the earliest time at which it may change (min).
An output budget is the time that the chip path from the pin needs before the next edge (max), and the hold that the chip capture needs after the edge (min).

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Inputs
     - Input max and min (ps)
     - Outputs
     - Output max and min (ps)
   * - MAC receive, port *p*
     - ``rx_clk_<p>``
     - ``mac<p>_*``
     - 1,150 and 0
     -
     -
   * - Return stream
     - ``core_clk``
     - ``ret_valid``, ``ret_data``, ``ret_meta``
     - 550 and 0
     - ``ret_ready``
     - 450 and 0
   * - Parser
     - ``core_clk``
     - ``prs_credit``
     - 450 and 0
     - ``prs_valid``, ``prs_data``, ``prs_meta``, ``prs_block_reset``
     - 400 and 0
   * - Traffic manager bus
     - ``core_clk``
     - ``tm_in_valid``, ``tm_in_data``
     - 500 and 0
     - ``tm_out_valid``, ``tm_out_data``
     - 500 and 0
   * - APB
     - ``apb_clk``
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - 5,000 and 0
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 5,000 and 0

The reset inputs are asynchronous and have no budget against any clock.
Inside the block each is timed from its pin to every synchronizer within 1,000 ps, with at most 650 ps up to the partition pins, and takes no hold check.
``scan_en`` is 0 in this mode, and ``scan_in`` and ``scan_out`` are static and bounded to 1,000 ps.

Shift mode
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max and min (ps)
     - Output max and min (ps)
   * - ``scan_en``, ``scan_in``, and every functional input, resets included
     - ``scan_clk``
     - 4,000 and 1,000
     -
   * - ``scan_out`` and every functional output
     - ``scan_clk``
     -
     - 4,000 and 0

The tester holds the functional inputs steady while it shifts, and they get the scan budget so that no pin goes untimed.

Resets
------

The three resets are active low and asynchronous.
Each is synchronized into every domain that it resets through two flip-flops of that domain, on assertion and on release, so the chip needs no synchronizer of its own and no release order.
Any of them may be low at the same time as any other, and each domain enters and leaves reset on its own edges.
Every clock must run while a reset is low, the eight receive clocks included.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - 64 ns
     - every ``core_clk`` register, both sides of every receive FIFO, and the core side of the APB crossing
   * - ``rx_rst_n_<p>``
     - 8 cycles of ``rx_clk_<p>`` (20.5 ns)
     - the receive frame state of port *p*
   * - ``apb_rst_n``
     - 8 cycles of ``apb_clk`` (80 ns)
     - the APB slave in ``apb_clk``

``core_rst_n`` clears the receive side of each FIFO through that port's own ``rx_clk``, so a receive clock that stops with its link must be replaced by a running clock before ``core_rst_n`` or that port's ``rx_rst_n`` is applied.
A domain leaves reset on the third rising edge of its clock after the input rises, and no interface accepts a transfer before then, except the MAC receive interface and the traffic manager bus, which take their boundaries one cycle earlier (Shrew-RCL interface, section Clocks and resets).
While the core domain is in reset ``prs_block_reset`` is 1, ``ret_ready`` is 0 and ``prs_credit`` is ignored.
``tm_out_valid`` is 0 while ``prs_block_reset`` is 1 and in the first cycle after it, and the first input that it repeats is that of the last cycle in which ``prs_block_reset`` is 1.
The parser credit count starts at 0, so the parser must return its credits after ``prs_block_reset`` falls.

The four-state simulation of the routed netlists (build ``r18``) finds all seven control outputs and the data outputs known after reset.
24 of the 68 ``scan_out`` bits stay unknown after reset, so the chip must not read ``scan_out`` in the functional mode.

Scan
----

The block has 68 chains of muxed flip-flops, with one pair of top-level ports each.
A chain never mixes clock trees, so it needs no lockup latch, and the chains are not joined inside the block.
Partition *p* (``u_port<p>``, the *p*-th from the west) owns ``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]``, and the flip-flops of the top form the four chains on bits 67 to 64.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock pin in shift
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - ``8p`` to ``8p+5``
     - partition *p*
     - ``rx_clk_<p>``
     - 2,957
     - inverted
   * - ``8p+6``, ``8p+7``
     - partition *p*
     - ``core_clk``
     - 2,471
     - inverted
   * - 64 to 66
     - top
     - ``core_clk``
     - 2,232
     - same polarity
   * - 67
     - top
     - ``apb_clk``
     - 53
     - inverted

The chains hold 188,221 flops in all, and the longest takes 2,957 shift cycles, or 29.6 us at 100 MHz.
Lengths are from the flow of build ``r15``, and polarities from the scan shift simulation, which shifted every chain of the routed netlists of build ``r18`` without a mismatch.
The partitions are the same layout in both builds, and the chains of the top have the same lengths.

``scan_en`` is 1 throughout shift and reaches every scan flop through buffer trees, and every clock gate takes it on its test enable.
The SRAM macros are not on any chain, and their chip enables are held off while ``scan_en`` is 1.
Capture has not been simulated.

Timing views
------------

The top is timed and signed off with each partition as its Liberty view, and the chip is expected to time the block with the views of the top.
A view folds the clock insertion delay behind its clock pin into its arcs.
That is exact for a path that is timed with propagated clocks at both ends.
It moves every check that ignores clock latency (the reset and static scan bounds), and every budget that counts from the mean arrival of registers that the view hides, by about the insertion delay.

The partition's views were compared with flat timing at every pin of the eight partitions on the routed top by ``make view_accuracy``, on the netlists and parasitics of build ``r29`` (run ``r21_release``).
It times the top in the router's timer at SS, TT and FF, with the functional constraints and propagated clocks, once with the partitions as their views and once flat, and writes the range of each class of pins below at each corner, with the worst slack of the whole top in both forms.
Each figure is the slack of flat timing less that of the views, at the top cell that drives or receives the partition pin, so a negative figure means that the view is optimistic.
The clock pins are not compared, ``scan_en``, ``bc_meta[63:50]`` and ``out_meta[63:50]`` carry no timed path in the functional mode, and ``out_meta[2:0]`` reach no top cell, so these pins have no figure.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``bc_*``, ``grant`` (into the partition, ``core_clk``)
     - setup and hold
     - −0.1 to +0.1
     - −0.1 to +0.1
     - −0.1 to +0.1
   * - ``out_*``, ``win_free``, ``stg_push``, ``rx_drop``, ``rx_in_reset`` (out of the partition, ``core_clk``)
     - setup
     - −2.0 to +3.8
     - −10.5 to +2.0
     - −11.5 to +1.1
   * -
     - hold
     - −1.9 to +5.8
     - −1.4 to +5.7
     - −0.8 to +7.0
   * - ``mac_*`` (``rx_clk``)
     - setup
     - −299.4
     - −219.4
     - −176.2
   * -
     - hold
     - +247.6
     - +185.1
     - +149.0
   * - ``core_rst_n``, ``rx_rst_n``
     - maximum delay
     - +128.6 to +164.8
     - +181.2 to +209.2
     - +210.6 to +234.7
   * - ``scan_in`` (functional mode)
     - maximum delay
     - −252.1 to −215.6
     - −186.7 to −157.6
     - −151.1 to −126.6
   * - ``scan_out`` (functional mode)
     - maximum delay
     - +232.5 to +274.0
     - +172.0 to +203.7
     - +138.8 to +164.7

On the ``core_clk`` paths between the top and the partitions, the views agree with flat timing within 11.5 ps everywhere and within 4 ps at SS, where the gather's setup is thinnest.
The MAC inputs shift by the receive clock insertion of the partition, because the top has no ``rx_clk`` register and the views count the MAC budget from the clock pin instead of the registers' mean arrival.
The views are then optimistic for setup by 176 to 299 ps, against a flat setup slack of at least 654 ps at SS, and pessimistic for hold.
The bounds on the resets and on ``scan_out`` are pessimistic in the views, and the bound on ``scan_in`` is optimistic in the views, by about the insertion delay of the partition.
All three are static in the functional mode.

For the whole block the same comparison gives the figures below, next to the figures of the sign-off, which times the views with a timer of its own.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Views, router's timer
     - Flat, same timer
     - Sign-off, views
   * - Setup SS
     - +4.6
     - +4.9
     - +2.4
   * - Setup TT
     - +199.3
     - +187.6
     - +200.2
   * - Setup FF
     - +258.4
     - +250.4
     - +257.9
   * - Hold SS
     - +29.7
     - +29.7
     - +27.9
   * - Hold TT
     - +18.0
     - +17.0
     - +16.7
   * - Hold FF
     - +5.8
     - +5.8
     - +4.1

The worst setup paths at TT and FF start at ``ret_meta[34]``, and the worst hold path of the views at FF starts at ``ret_data[356]``.
Both move because the views take the ``core_clk`` budgets from the mean of the registers of the top alone, which lies earlier than the mean over the whole block, by 11.7 ps at TT and 8.0 ps at FF on the setup of ``ret_meta[34]``.
The sign-off timer reads the ``ret_data`` inputs about 6 ps tighter for hold than the router does (run ``r15_closure``), so the top pads hold to 10 ps on the extracted routes, and the sign-off of build ``r29`` reads +4.1 ps at FF (run ``r21_release``).
Paths through the SRAMs are estimates in every column, since their views are typical only.

The top's own views, with which the chip times the block, were compared with flat timing of the routed top by ``make top_view_accuracy``, on build ``r29`` and its views (run ``r19_bus_chains``).
At every port with a functional budget, the flat form times the routed top with the partitions flat, the functional constraints and propagated clocks, and the view form times the same budgets and derates against the view of that corner alone, as the one instance of a netlist.
In the view form the ``core_clk`` and ``apb_clk`` budgets are launched and captured by a clock whose late and early latency is the insertion that the view gives at its clock pin, and the ``rx_clk`` budgets count from the clock pin, as the view's clock report says.
Each figure is the range over an interface of flat slack less view slack, so a negative figure means that the view is optimistic.
Every budgeted port has a figure in both forms except 38 that reach no register in either (``apb_penable``, ``apb_paddr[1:0]``, ``apb_pwdata[31:1]`` and ``ret_meta[63:60]``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``mac*`` (in, ``rx_clk``)
     - setup
     - −299.4 to −299.3
     - −219.4 to −219.3
     - −176.2 to −176.1
   * -
     - hold
     - +247.6 to +247.7
     - +185.1 to +185.2
     - +149.0 to +149.1
   * - ``ret_valid``, ``ret_data``, ``ret_meta`` (in)
     - setup
     - +28.3 to +29.3
     - +24.4 to +25.6
     - +22.1 to +23.4
   * -
     - hold
     - +66.4 to +67.5
     - +47.0 to +47.9
     - +36.4 to +37.5
   * - ``ret_ready`` (out)
     - setup
     - +94.0
     - +68.2
     - +46.2
   * -
     - hold
     - +55.5
     - +44.9
     - +31.0
   * - ``prs_credit`` (in)
     - setup
     - +28.3
     - +24.4
     - +22.1
   * -
     - hold
     - +67.5
     - +47.9
     - +37.5
   * - ``prs_*`` (out)
     - setup
     - +81.9 to +94.7
     - +58.5 to +68.6
     - +46.1 to +58.4
   * -
     - hold
     - +43.6 to +55.5
     - +35.4 to +45.0
     - +30.9 to +43.1
   * - ``tm_in_*`` (in)
     - setup
     - +28.2 to +31.0
     - +24.4 to +27.5
     - +22.1 to +25.1
   * -
     - hold
     - +64.9 to +67.6
     - +45.4 to +47.9
     - +35.0 to +37.4
   * - ``tm_out_*`` (out)
     - setup
     - +82.8 to +83.3
     - +59.0 to +59.3
     - +54.0 to +54.2
   * -
     - hold
     - +43.7 to +44.1
     - +35.4 to +35.7
     - +38.7 to +38.9
   * - ``apb_*`` (in, ``apb_clk``)
     - setup
     - −5.2 to −3.7
     - −3.1 to −1.1
     - −2.1 to −0.1
   * -
     - hold
     - −7.3 to −5.7
     - −5.7 to −3.9
     - −4.2 to −2.4
   * - ``apb_*`` (out, ``apb_clk``)
     - setup
     - +7.0 to +16.3
     - +5.2 to +11.8
     - +5.1 to +10.4
   * -
     - hold
     - +7.8 to +16.5
     - +6.1 to +12.5
     - +5.1 to +10.3

On the ``core_clk`` interfaces the view is pessimistic by 22.1 to 94.7 ps.
It spreads the launch and capture of the chip registers over the late and early insertion at its clock pin (544.8 and 376.8 ps at SS), while flat timing counts from one register near the mean arrival of the whole block (476.3 and 412.6 ps at SS) and credits the clock path that this register shares with the port registers.
The view therefore shows hold misses that flat timing does not have, and its worst hold is −5.3, −18.1 and −25.2 ps at SS, TT and FF against +29.7, +17.0 and +5.8 ps flat, with misses on ``ret_data``, ``tm_in_data``, ``prs_meta`` and ``tm_out_data``.
The clock report also names the register from which the budgets count and its arrival, and on build ``r29`` that is the register and arrival of flat timing (476.3 ps late and 412.6 ps early at SS).
Budgets counted from it (``TOP_VIEW_LATENCY=reference``) made the view optimistic by up to 40.3 ps for setup at the inputs and 24.9 ps for hold at the outputs at SS, and 17.2 and 8.4 ps at FF (run ``r21_release``), so that form must not be used without those margins.
On ``apb_clk``, whose tree lies in the top alone, the view agrees with flat timing within 17 ps.
The view's clock-to-output arcs carry no on-chip variation, and on build ``r21`` they read about 32 to 39 ps faster at SS when the derates of the constraints were left off.
The MAC inputs shift by the receive clock insertion, for the reason given above for the partition views, and paths through the SRAMs are estimates in both forms, since the memories have a typical view only.

An integrator should derate the view's arcs like the chip's own cells and take the late and early insertion of its clock pins as the latency of the chip registers on ``core_clk`` and ``apb_clk``.
A hold miss of the view that is smaller than the table's figure for its interface and corner should be settled by flat timing of the block.
The MAC budgets must be counted from the receive insertion, because the view counts them from the clock pin and is otherwise optimistic for their setup by the figures of the table.

Open items
----------

These items stand in ``signoff/pending`` or in runs ``r15_closure``, ``r17_release``, ``r18_chain_grid``, ``r19_bus_chains`` and ``r21_release`` and affect the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Setup margin of the top
     - +2.4 ps in sign-off, on the gather out of partition 0; the broadcast into partition 0, which earlier builds missed by up to 93 ps, has 45.6 ps
     - ``r19_bus_chains``, ``r21_release``
   * - The placement check of the sign-off stops on the routed top (a fault of the command)
     - no verdict, while the placement and supply checks of the router pass
     - ``r15_closure``, ``r21_release``
   * - Aspect of the outline
     - 2.24:1 against about 3:1
     - ``r08_top_route``
   * - Scan capture
     - not simulated, and not a timed mode. The next state that it loads is proved equal to the synthesized netlist's with ``scan_en`` at 0
     - ``r23_main_signoff``
   * - Views of the top for the chip against flat timing
     - 22.1 to 94.7 ps pessimistic on the ``core_clk`` interfaces, with view hold misses down to −25.2 ps at FF that flat timing does not have, and 176 to 299 ps optimistic for setup at the MAC inputs unless they are given the receive insertion
     - ``r19_bus_chains``
   * - Chip wires on M8 and M9 over the block
     - coupling not analysed
     -
