First placement of both levels at depth 64
==========================================

The partition and then the top were placed on the flow of commit ``c9a82d1``,
the top with the placed partition's abstract views. Timing is at the slow
corner with 5% OCV, the SDC's uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Placed cells
     - Buffers
     - WNS (ps)
     - TNS (ps)
   * - ``sxm_lane_group``
     - 138.24 x 59.40
     - 51%
     - 20,581
     - 1,341
     - +185.5
     - 0
   * - ``sxm_slice``
     - 158.24 x 395.82
     - 77% (partitions as macros)
     - 25,627
     - 12,662
     - +88.9
     - 0

The partition's worst paths are the ingress crossbar's output registers to the
band-facing pins (96 um of wire against the 700 ps output budget) and the
drain step registers to the staging banks' write data (about 420 ps of select
logic and 200 ps of wire). At the top the worst are the partition chain ends
to ``scan_out`` (344 um in half a cycle, since the lockup latch launches on
the falling edge) and ``instr_pattern`` to the instruction register (214 um
from the south edge).

Three changes came from reading the first top run, which had 26,000
repeaters. Netlist repair during global placement was turned off, wire
estimates were taken from the kit's extraction rules, and setup repair was
allowed to remove spare repeaters. The count fell to 12,700. Without a fence
the corner turn settled west of the west bank stack, behind that stack's
pins. A fence between the stacks moved it, and a second setup repair after
legalization recovered the 130 ps that legalization had cost.

Not run: clock tree, routing and hold. The fast corner was not timed.
