=======================================
Vector Switch Slice Integration Notes
=======================================

The slice is delivered as one hard block, ``sxm_slice``, with four placed
instances of the hardened partition ``sxm_lane_group`` inside it. You place it
in the functional-slice column, where it exchanges streams with its neighbours
in one cycle. The pattern table has the default depth of 64 entries, and the
slice contains 23 macros. These notes record no routing or sign-off result
of the slice yet, and figures will be added per run.


Hand-off Views
==============

The Makefile will build every view from a clean checkout. The hand-off set
has not been built yet. The views below are delivered for the top and, where the top's
views refer to them, for the partition.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - Levels
     - Content
   * - GDS
     - ``sxm_slice``
     - Full layout, with the partitions and the macros merged in
   * - LEF
     - ``sxm_slice``, ``sxm_lane_group``
     - Abstract with pins, blockages and supply pins
   * - Liberty
     - ``sxm_slice``
     - Timing model per corner, slow (SS, 0.63 V, 100 C) and fast (FF,
       0.77 V, 0 C)
   * - Netlist
     - ``sxm_slice``, ``sxm_lane_group``
     - Verilog after scan stitching, clock tree and hold fixing
   * - SPEF
     - ``sxm_slice``, ``sxm_lane_group``
     - Extracted parasitics per corner
   * - SDC
     - ``sxm_slice``
     - Constraints per mode, ``func`` and ``shift``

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
Every arc of the slice's Liberty that passes through a macro is therefore an
estimate.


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
entry.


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
on M5 at 0.48 um and the scan pins on M3.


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
     - ``scan_in[k]``, chain k of ``u_group3``, chain k of ``u_group2``, a
       stripe of the top's ``clk`` flops from the north end of the band to
       its south end, a lockup latch, chain k of ``u_group1``, chain k of
       ``u_group0``, ``scan_out[k]``
   * - 8
     - ``regclk``
     - ``scan_in[8]``, the 82 ``regclk`` flops alone, ``scan_out[8]``

A hop launched by a lockup latch has half a cycle, and in this order every
such hop is short. The pins of chains 0 to 7 stand on the south edge below
``u_group0``, which ends them. No chain mixes the two clocks and no chain ends
on the first stage of a synchronizer. ``scan_en`` is also the test enable of
every clock gate, so the gated select registers shift with the rest. A
``clk`` chain holds 1,907 to 1,912 flops and five lockup latches, and chain 8
holds 82 flops. At 100 MHz one load takes about 19 us.


Power
=====

The partitions put their supply pins on M6. The top's grid runs on M7, M8 and
M9, and the slice's supply pins are on M9. The top routes signals on M2 to M7.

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

Logic power has not been estimated yet. It will come from the activity of the
sustained workload run on the routed netlist.

Only RVT and LVT cells are used. The netlists hold no SLVT instance.


Status
======

Both levels have been placed and the partition has been routed. Slice
routing at depth 64 is not yet complete, the hand-off views above are not
built yet, and no routed timing, IR drop, DRC or LVS figure of the slice is
given. Figures will be added per run. The slice floorplan may still change
while its routing is closed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - 161.856 x 405.0 um, from the floorplan at commit ``8e025a1``
   * - Partition outline
     - 141.12 x 58.32 um, four instances
   * - Top cells after the clock tree
     - 28,985 (run 04b, commit ``9ff1656``)
   * - Partition cells after the clock tree
     - 23,199
   * - Slice cells after the clock tree
     - 4 x 23,199 + 28,985 = 121,781
   * - Insertion, skew and power
     - Estimates from the Specification, sections Clocking and Power
