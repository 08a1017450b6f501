=======================================
Vector Switch Slice Integration Notes
=======================================

The slice is delivered as one hard block, ``sxm_slice``, with four placed
instances of the hardened partition ``sxm_lane_group`` inside it. You place it
in the functional-slice column, where it exchanges streams with its neighbours
in one cycle. The pattern table has the default depth of 64 entries, and the
slice contains 23 macros. The partition passes the whole sign-off and the
slice is routed. Section Status gives the figures.


Hand-off Views
==============

The views are built by make, level by level, after the kit and the level's
synthesis (``make kit`` and ``make synth``). ``LEVEL`` selects the level and
defaults to ``sxm_lane_group``. The partition is built first, because the
slice's floorplan reads its LEF and Liberty and the slice's GDS takes in its
GDS.

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 42

   * - View
     - Level
     - Make target
     - Content
   * - GDS
     - ``sxm_lane_group``
     - ``gds``
     - Routed layout, staging banks left as empty cells
   * - LEF
     - ``sxm_lane_group``
     - ``views``
     - Abstract with pins, blockages and supply pins
   * - Liberty
     - ``sxm_lane_group``
     - ``views``
     - Timing model per corner: slow, typical and fast
   * - Netlist
     - ``sxm_lane_group``
     - ``final``
     - Verilog after scan stitching, clock tree and hold repair, without
       fill and taps
   * - GDS
     - ``sxm_slice``
     - ``gds LEVEL=sxm_slice``
     - Routed layout with the partition's GDS merged in, pattern macros left
       as empty cells
   * - DEF
     - ``sxm_slice``
     - ``final LEVEL=sxm_slice``
     - Routed design
   * - Netlist
     - ``sxm_slice``
     - ``final LEVEL=sxm_slice``
     - Verilog after scan stitching, clock tree and hold repair, still with
       its fill and tap cells
   * - SDC
     - ``sxm_slice``
     - none, in the sources
     - Constraints per mode, ``func`` and ``shift``

The kit holds no layout of the macros, so both GDS views leave them as empty
cells, and you must merge the macros' layout before tape-out. The slice's
netlist as now written holds its fill and tap cells (6,812 taps), which the
partition's does not, so you must remove them before simulating it. The slice has no LEF or Liberty view yet,
and no level has a SPEF view. The flow extracts parasitics for its own
checks only, and no make target delivers them.

The block contains these macros from the ASAP7 kit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Count
     - Use
   * - ``fakeram7_64x256``
     - 7 (14 at depth 128)
     - Pattern table in the top
   * - ``fakeregfile_64x64``
     - 16
     - Transpose staging, four per partition

The macros' Liberty holds one typical view, which is used at every corner.
Every timing figure of a path through a macro, in the partition's Liberty as
well, is therefore an estimate.


Clocks and Resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Signal
     - Supply
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - Enters on the west edge at the band's centre line. Insertion is at
       most 595 ps to any flop or macro, skew within 100 ps.
   * - ``regclk``
     - 10 ns (100 MHz)
     - Asynchronous to ``clk``. Enters on the south edge.
   * - ``rst_n``
     - synchronous to ``clk``
     - Active low. ``clk`` must run while it is low.
   * - ``reg_rst_n``
     - synchronous to ``regclk``
     - Active low. ``regclk`` must run while it is low.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is 1.

Each reset is registered at the slice's pin and is timed as an ordinary input
of its clock. At power-up you must assert both resets together and hold each
for at least three ``regclk`` cycles (30 ns). Until both domains have been
reset once, the handshake flops of one domain are unknown to the other, and a
power-up value of the forwarded request could otherwise perform an access
from the unreset hold registers. After that, either reset can be applied
alone while the other domain runs, and the outcome is given in the
Interface, section Resets. After ``rst_n`` you must rewrite MODE, which returns to 0.
The pattern table, the write buffer and SELECT keep their contents. SELECT
has no reset and is unknown at power-up, so you must write it before the
first command. A command repeated after a core reset then acts on the same
entry. STATUS.CORE_RESET shows that ``rst_n`` was asserted, and the
Interface, section Commands, gives the sequence that repeats a command
discarded by it.


Port Budgets
============

Your logic outside the slice must fit within these budgets. They apply to the
named prefixes, and the clock ports are outside them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Clock
     - Budget outside the slice
   * - ``stream_in_*``
     - ``clk``
     - 530 ps input delay
   * - ``stream_out_*``
     - ``clk``
     - 530 ps output delay
   * - ``instr_*``
     - ``clk``
     - 640 ps input delay
   * - ``reg_*``
     - ``regclk``
     - 4 ns input delay and 4 ns output delay

The instruction port carries the op three cycles ahead of the first vector it
covers. Stream inputs enter on the west edge and outputs leave on the east
edge, in lane order with lane 0 at the south. They are on M4 at 0.192 um, and
each lane group stands level with its partition. ``stream_in_valid`` enters
beside ``clk`` at the band's centre line, and ``stream_out_valid`` leaves just
below lane 0. The instruction, register and scan ports are on the south edge,
on M5 at 0.48 um and the scan pins on M3. Inside the slice every switching
port meets only a buffer or an inverter, as a rule a ``BUFx4f_ASAP7_75t_R``
beside its pin, and ``scan_en`` drives a ``BUFx12f_ASAP7_75t_R``.


Scan
====

The slice has nine scan chains. They are stitched by location after the first
global placement. Each partition has eight chains of 341 or 342 flops, each
ending in a ``DLLx1_ASAP7_75t_R`` lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
   * - k = 0 to 7
     - ``clk``
     - ``scan_in[k]``, chain k of ``u_group3``, chain k of ``u_group2``,
       chain k of ``u_group1``, chain k of ``u_group0``, then a stripe of the
       top's ``clk`` flops that climbs the band's west half and comes back
       down its east half, ``scan_out[k]``
   * - 8
     - ``regclk``
     - ``scan_in[8]``, the 82 ``regclk`` flops alone, ``scan_out[8]``

A hop launched by a lockup latch has half a cycle, and in this order every
such hop is short. The pins of chains 0 to 7 stand on the south edge below
``u_group0``, and the top's stripe ends near them. No chain mixes the two clocks and no chain ends
on the first stage of a synchronizer. ``scan_en`` is also the test enable of
every clock gate, so the gated select registers shift with the rest. A
``clk`` chain holds 1,907 to 1,912 flops and four lockup latches, and chain 8
holds 82 flops. At 100 MHz one load takes about 19 us.


Power
=====

The partitions put their supply pins on M6. The top's grid runs on M7, M8 and
M9, and the slice's supply pins are on M9. The top routes signals on M2 to M7.
The drop figures assume bump pads of 16 um in the rows and columns given in
the Specification, section Top Grid and Bumps. A chip bump map with fewer pads
over the slice, or pads off its M9 straps, needs a new drop analysis.

The static IR drop limit is 3% per rail for the slice. It is shared out as
1.0% inside a partition and 2.0% in the top, because the drops of the two
levels add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro power (estimate)
     - Each
     - Count
     - Total
   * - ``fakeregfile_64x64``
     - 2 mW
     - 16
     - 32 mW
   * - ``fakeram7_64x256``
     - 4 mW
     - 7
     - 28 mW
   * - All macros
     -
     -
     - 60 mW

The partition's power in the workload run is given in section Status. The
slice's power comes from the same run on its routed netlist.

Only RVT and LVT cells are used. The netlists hold no SLVT instance.


Status
======

Both levels pass the whole sign-off: the partition in run 10 and the slice,
on the partition's views, in run 11.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Partition (run 10)
     - Slice top (run 11)
   * - Commit
     - ``288ff3a``
     - ``0ed2ed3``
   * - Outline
     - 141.12 x 58.32 um, four instances
     - 161.856 x 405.0 um
   * - Setup slack, SS
     - +164.3 ps
     - +121.5 ps
   * - Hold slack, FF
     - +12.9 ps
     - +9.5 ps
   * - Clock
     - latency 152.0 ps, skew 12.5 ps
     - latency 272 ps, skew 34 ps (top registers)
   * - IR drop, worst rail
     - 0.37% (2.59 mV), share 1.0%
     - 1.32% (9.25 mV), share 2.0%
   * - Power, workload at the typical corner
     - 31.3 mW, 26.8 mW of it in the staging banks (estimate)
     - 185.1 mW, the partitions included
   * - Placed cells
     - 23,195, 53.2% utilization
     - 30,220, 74.1% of the free rows
   * - DRC
     - 0, on 36 of the die's 90 windows
     - 0, on 140 of the die's 697 windows

The slice's timing in sign-off takes each partition through its Liberty
views. Flat timing across both levels (run 11) gives setup +119.0 ps at SS
and hold +3.4 ps at FF. The slice holds 4 x 23,195 + 30,220 = 123,000 placed
cells. The macros have no layout, so LVS and DRC take them as their LEF pins,
and every figure that rests on macro timing or power is an estimate.
