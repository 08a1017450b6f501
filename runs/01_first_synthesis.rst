First synthesis and the pattern-table depth
===========================================

Both levels were synthesized from the RTL of commit ``08ab683``
(PATTERN_DEPTH 64) with their functional-mode constraints, at the
slow corner with RVT and LVT cells. Registers keep their names and polarity,
flops map to ``DFFHQN`` so that they can be swapped for scan flops, and the
RTL's clock gates are kept. At the top the partitions are black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Macros
     - Cell area (um2)
     - Slack, ideal clock (ps)
     - Vt mix
   * - ``sxm_lane_group``
     - 18,982
     - 2,735
     - 4
     - 2,697.6
     - +132.4
     - RVT 97.3%, LVT 2.7%, SLVT 0
   * - ``sxm_slice``, depth 64
     - 12,966
     - 4,427
     - 7
     - 1,998.8
     - +91.6
     - RVT 99.8%, LVT 0.2%, SLVT 0
   * - ``sxm_slice``, depth 128
     - 15,279
     - 4,446
     - 14
     - 2,313.7
     - -50.3
     - not counted

The depth-128 run is a synthesis of the same RTL with the parameter set to
128. Its -50.3 ps comes from the unbuffered fan-out of the registered reset
into the buffer's load enable, which placement repairs.

Both levels were then placed at depth 64 (run 02). The partition placed
20,581 cells and the top 25,627 (12,662 of them repeaters on the crossings),
so the slice places about 107,900 cells at depth 64. Depth 128 adds the second
set of seven macros, the set select on 1,664 bits (about 2,300 cells at
synthesis) and longer wires in a taller die, so it places more cells and
comes nearer the planned 126,000. The architecture accepts 64 to 128 entries,
so PATTERN_DEPTH was set to 128 (commit ``f4019d1``). The slice then holds 30
macros: sixteen staging banks and fourteen pattern macros.

Both depths fall short of the plan's 126,000 cells because the partition
synthesizes to about 19,000 cells against an estimate of 28,000. The
partition's size does not depend on the depth.

These counts come from before the clock tree and hold repair. The Design
Review, finding R15, gives the recount after both, on which PATTERN_DEPTH went
back to 64 (commit ``8e025a1``).
