Shrew-RCL floorplan
===================

The block is laid out as one top level, ``rcl_top``, with eight copies of the hardened partition ``rcl_port`` in a row along its south edge.
The nine SRAM macros and the common logic sit in a band above the partitions.
Every number below is in micrometres unless a unit is given, and every coordinate is counted from the lower left corner of the level's die.

Partition
---------

Outline
~~~~~~~

The partition outline is derived from its first synthesis at the slow corner (RVT and LVT cells).
That netlist has 39,961 cells, 22,684 of them flip-flops, in 8,743.6 um² of cell area.
Every flip-flop is later swapped for a scan flip-flop, which adds 0.0729 um² per flop (SDFHx1 against DFFHQNx1), so the cell area at the start of placement is 10,397 um².
At the specified starting utilization of 58% the core needs 17,926 um².

The core is 1,752 sites wide and 702 rows tall, which is 94.608 by 189.540 and 17,932 um², for a starting utilization of 57.98%.
The die adds 0.432 on the west and east sides and 1.080 on the south and north sides, so the pins at the die edge stay clear of the rows and supply straps, which end at the core edge.
The 0.432 margin is three steps of 0.144, so the core stays on the grid where the M3 and M5 tracks meet.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 95.472 by 191.700 (width to height 1 to 2.008)
   * - Core
     - (0.432, 1.080) to (95.040, 190.620)
   * - Routing layers
     - M2 to M5 for signals, M4 and M5 for clocks
   * - Supply pins
     - M5 straps

Pins
~~~~

Each bus is placed in ascending bit order from west to east.
The broadcast and staging buses are split in halves around the clock and control pins, so that bit *i* of ``bc_data`` and of ``out_data`` share one byte lane across the partition and ``core_clk`` enters at the middle of the north edge.
Pins are spread evenly along the edge with 1.0 kept free at each corner, on tracks at least two tracks apart.
On M5 the tracks under the partition's own supply straps are skipped.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, west to east
   * - North
     - M3
     - 580
     - ``bc_meta[31:0]``, ``bc_data[255:0]``, ``core_rst_n``, ``core_clk``, ``bc_valid``, ``grant``, ``bc_data[511:256]``, ``bc_meta[63:32]``
   * - North
     - M5
     - 580
     - ``out_meta[31:0]``, ``out_data[255:0]``, ``win_free``, ``stg_push``, ``rx_drop``, ``rx_in_reset``, ``out_data[511:256]``, ``out_meta[63:32]``
   * - South
     - M3
     - 155
     - ``scan_in``, ``mac_data[63:0]``, ``mac_valid``, ``mac_start``, ``rx_rst_n``, ``rx_clk``, ``mac_end``, ``mac_empty``, ``mac_error``, ``mac_data[127:64]``, ``scan_en``, ``scan_out``

The north edge offers 93.472 of pin length.
With two tracks per pin, M3 (pitch 0.036) has room for 1,298 pins and M5 (pitch 0.048) for about 900 once the strap tracks are taken out, so the 580 pins of each layer use 45% and 64% of the places.
The pins come out about 0.16 apart on both layers.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
     - Offset
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.540
     - rows
   * - M5
     - straps and supply pins, VDD and VSS 0.168 apart
     - 0.120
     - 10.800
     - 5.184

The strap pitch and offset are multiples of 0.144, so the straps stay on the M5 tracks wherever the partition is placed.
The partition's share of the drop limit is 1%, which is 7 mV at 0.7 V.
For the estimate the cell current is taken as 1.5 uA/um² (about 1 W/mm²).
A VDD rail serves a band of 0.54 and carries 0.81 uA/um, and M1 and M2 in parallel give 27.8 ohm/um, so the rail drops 0.3 mV between straps 10.8 apart.
An M5 strap (3.9 ohm/um at 0.12) collects 16 uA/um and is fed by the top's M6 straps every 21.6, so it drops 3.6 mV.
The sum of about 4 mV is 0.6% of the supply.
This is an estimate until the static drop is analysed on the routed block.

Taps stand 40 apart in each row, and neighbouring rows are staggered by 20, so along each well there is a tap every 20 and no cell lies more than 20 from one, against the 30 that the kit allows.

Scan
~~~~

The flip-flops are swapped for SDFH after the floorplan and stitched after a first global placement.
DFFHQN and SDFH both drive QN as the complement of the captured data, so they swap pin for pin, and a DFFHQ would get an inverter on QN.
Chains never mix clock trees, and none ends on the first stage of a synchronizer.
Each clock tree gets one chain, and the rest go to the tree whose chains would otherwise be longest.
Within a tree the flops are split into vertical strips, one per chain, and each chain runs up the west half of its strip and back down the east half, so that it starts and ends near the south edge where its pins are.
The design-rule repair after placement buffers ``scan_en`` as a tree, of 882 buffers in 15 levels over 22,823 loads in the partition and 371 buffers over 6,777 loads in the top.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[5:0]`` to ``scan_out[5:0]``
     - ``rx_clk``
     - 2,957
   * - ``scan_in[7:6]`` to ``scan_out[7:6]``
     - ``core_clk``
     - 2,471

Top
---

Outline
~~~~~~~

The width is set by the partition row: eight partitions of 95.472, seven channels of 5.04 and 5.04 at each end, which is 809.136.
The height is set by the band.
The SRAMs keep their pins on M4 along one 84 edge only in R0 or MY, so each bank is 84 tall.
Above the 4.32 south margin and the partitions (191.70) there is a 17.28 belt for the broadcast and gather logic, and the band of about 110 holds the banks with 26 of logic rows below them.
The die is 809.136 by 323.190, or 2.50 to 1.
The core is inset by 0.432 and 1.080 as in the partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 809.136 by 323.190
   * - Core
     - (0.432, 1.080) to (808.704, 322.110)
   * - Routing layers
     - M2 to M7 for signals
   * - Supply pins
     - M7 straps

Partition origins
~~~~~~~~~~~~~~~~~

Origins lie on the 0.144 grid in x, where the M3 and M5 tracks of both levels meet, and on the 4.32 grid in y, which is a whole number of rows (0.27) and of M4 (0.048) and M6 (0.064) tracks.
The partition width (663 steps of 0.144) and the channel (35 steps) keep every origin on the grid.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin
     - Orientation
   * - ``u_port0``
     - (5.040, 4.320)
     - R0
   * - ``u_port1``
     - (105.552, 4.320)
     - R0
   * - ``u_port2``
     - (206.064, 4.320)
     - R0
   * - ``u_port3``
     - (306.576, 4.320)
     - R0
   * - ``u_port4``
     - (407.088, 4.320)
     - R0
   * - ``u_port5``
     - (507.600, 4.320)
     - R0
   * - ``u_port6``
     - (608.112, 4.320)
     - R0
   * - ``u_port7``
     - (708.624, 4.320)
     - R0

Band
~~~~

The macros are placed flush with the top of the core at y = 238.08, a multiple of the M4 pitch, so that their M4 pins lie on the top's M4 tracks.
Each bank is a mirrored (MY) low macro west of an R0 high macro, with the pin edges of both facing an 18.0 logic channel.
The two banks of a pair abut on their edges without pins.
The context table abuts bank 2 with its pin edge facing west into the middle logic.

.. list-table::
   :header-rows: 1

   * - Region or macro
     - x
     - Contents
   * - West end
     - 0.432 to 89.72
     - APB registers, and the first traffic manager stage in a fence 20 wide along the west edge from y = 197 to 275
   * - Bank 0
     - 90.72 (MY), 141.97 (R0)
     - ``u_loop_buffer.g_bank[0]``
   * - Bank 1
     - 175.22 (MY), 226.47 (R0)
     - ``u_loop_buffer.g_bank[1]``
   * - Middle
     - 259.72 to 459.72
     - return ingress, read capture, reentry, and the context table at 451.36 (R0, y = 288.48)
   * - Bank 2
     - 459.72 (MY), 510.97 (R0)
     - ``u_loop_buffer.g_bank[2]``
   * - Bank 3
     - 544.22 (MY), 595.47 (R0)
     - ``u_loop_buffer.g_bank[3]``
   * - East end
     - 629.72 to 808.70
     - arbiter, parser register, and the second traffic manager stage in a fence 20 wide along the east edge from y = 197 to 275

The two traffic manager stages are fenced because the placer otherwise moves each stage toward the other, and the 500 ps budget at the pins is then spent on wire.
The fences and the bus pins sit low in the band, so that the bus between the stages runs along the belt and over the partition row rather than over the banks.
A fence also keeps other cells out, so no second fence is placed beside it, and the rows next to each strip stay open for the buffers between the pins and the flops.
The bus between the stages is about 770 long and is buffered again in one pass after the timing repair, because successive repairs leave it with clusters of small buffers.

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Use
   * - Between partitions
     - 5.04
     - routing only. Row pieces under 14 get no tap, so they are removed.
   * - Bank logic channel
     - 18.0
     - 16 of rows after the 1.0 halo on each side
   * - Between the banks of a pair, and between the context table and bank 2
     - 0
     - none

Pins
~~~~

Every pin that feeds a partition is placed straight under that partition's pin, on the same layer and at the same x.
The return stream sits over the west part of the middle, so that it is in the west half of the north edge, and the parser interface sits over the east end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - South
     - M3
     - 1,232
     - ``mac<p>_*``, ``rx_clk_<p>``, ``rx_rst_n_<p>``, ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``, under partition *p*
   * - North, 261.72 to 400.57
     - M5
     - 578
     - ``ret_valid``, ``ret_ready``, ``ret_meta``, ``ret_data``
   * - North, centre
     - M5
     - 2
     - ``core_rst_n``, ``core_clk``
   * - North, 630.72 to 807.14
     - M5
     - 579
     - ``prs_credit``, ``prs_block_reset``, ``prs_valid``, ``prs_meta``, ``prs_data``
   * - West, 197.0 to 275.0
     - M6
     - 513
     - ``tm_in_valid``, ``tm_in_data``
   * - West, 277.0 to 321.19
     - M4
     - 92
     - ``apb_clk``, ``apb_rst_n``, the other ``apb_*`` ports, ``scan_en``, ``scan_in[67:64]``, ``scan_out[67:64]``
   * - East, 197.0 to 275.0
     - M6
     - 513
     - ``tm_out_valid``, ``tm_out_data``

East-west tracks
~~~~~~~~~~~~~~~~

Over a macro only M6 runs east-west, and over a partition only M6 is free, since the partition uses M1 to M5.
The worst cut is the one through bank 1, between banks 0 and 1 and the middle.
The table counts the tracks of a vertical line through the bank after the supply straps, and derates them as global routing does (0.5 on M2 in the rows, where pins and rails crowd it, and 0.8 on M4 and M6).

.. list-table::
   :header-rows: 1

   * - Span
     - y
     - Layers
     - Tracks
     - Derated
   * - Partition row
     - 4.32 to 196.02
     - M6
     - 2,860
     - 2,290
   * - Belt and rows under the banks
     - 196.02 to 238.08
     - M2, M4, M6
     - 1,010, 876, 627
     - 1,705
   * - Macros
     - 238.08 to 322.08
     - M6
     - 1,252
     - 1,000
   * - Total
     -
     -
     -
     - 4,995

.. list-table::
   :header-rows: 1

   * - Wires across the cut
     - Count
     - Span
   * - Write data, address and enables of banks 0 and 1
     - 530
     - band
   * - Read data of banks 0 and 1, chained toward the capture
     - 512
     - band
   * - Broadcast toward partitions 0 to 3
     - 580
     - belt and partition row
   * - Gather from partitions 0 to 3
     - 576
     - belt and partition row
   * - Traffic manager bus
     - 513
     - partition row (M6)
   * - APB and status
     - 70
     - band
   * - Total
     - 2,781
     -

The bank traffic (1,112 wires) must stay in the band, which has 2,705 derated tracks.
The cut uses 56% of the derated tracks in all.
A trial global route of the placed top (ideal clocks, the platform's 0.25 adjustment on every layer) does not confirm the table yet.
It overflows on 10.5% of the die, most on M6 (about 80,000 of the 134,000 overflowing tracks), and is tightest at 143% near (490, 240), the mouth of bank 2's logic channel.
The same trial on the placed partition overflows on one gcell edge, at 111% near its north pins.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Gap between VDD and VSS
     - Pitch
     - Offset
   * - M1, M2
     - rails on the rows
     - 0.018
     -
     - 0.540
     - rows
   * - M5
     - straps in the band, the belt and the channels, crossing the SRAMs' M4 supply pins
     - 0.120
     - 0.168
     - 10.8
     - 5.184
   * - M6
     - straps over everything, joined to the partitions' M5 pins
     - 0.288
     - 0.256
     - 21.6
     - 3.024
   * - M7
     - straps and supply pins
     - 0.544
     - 0.416
     - 43.2
     - 10.08

The M5 straps stop at each partition, which owns M5 below its outline.
The vias between M6 and M7 use a cut pitch of 0.08, because the default arrays set the cuts 34 nm apart against the 45 nm spacing rule.
The top's share of the drop limit is 2%.

Scan
~~~~

The top's own flip-flops form four chains on ``scan_in[67:64]`` and ``scan_out[67:64]``.
The partitions' chains pass straight through to their own ports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[66:64]`` to ``scan_out[66:64]``
     - ``core_clk``
     - 2,236 to 2,237
   * - ``scan_in[67]`` to ``scan_out[67]``
     - ``apb_clk``
     - 53

Placement results
-----------------

Timing is read at the slow corner (SS, 0.63 V, 100 C) after placement and timing repair, with estimated wires, the scan flops in place, 5% derates, the specified setup uncertainty and ideal clocks.
The top is timed against a view of the placed partition, so its figures are estimates until the routed partition's views replace it.
The SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (taps aside)
     - Cell area (um²)
     - Utilization of the rows
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - ``rcl_port``
     - 44,090
     - 10,792
     - 60.2%
     - +80.1
     - 0
     - ``u_rx_fifo.rd_select[38]`` to ``u_rx_fifo.word_data[21]``
   * - ``rcl_top``
     - 50,213
     - 6,843
     - 8.7%
     - -50.7
     - -533
     - ``u_tm_pipe.west_data[314]`` to ``u_tm_pipe.tm_out_data[314]``, the traffic manager bus between its stages

Of the top's 25 failing endpoints, 24 are on the traffic manager bus, whose 770 of wire are timed here with the average wire of all layers rather than the M6 that the plan gives it.
The other is ``u_arbiter.loop_out_event`` at -32 ps.
The top still breaks the slew limit on three inverters of the bus, by up to 6 ps.
Repair added buffers to the top's 23,022 synthesized cells until buffers are half of its cells, mostly on the broadcast, the gather and the bus.
