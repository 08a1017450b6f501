Slice clock offset and stream input hold
========================================

Run 11 left the top's registers and pattern macros up to 17.3 ps (SS) and
21.5 ps (FF) from the partitions' mean clock arrival, against the plan's
budget of 10 ps, and the worst flat hold at FF at +3.4 ps on a stream input.
All figures below are flat, across both levels, on the routed databases of
this session, nominal unless marked. The flow of run 11, rebuilt here on the
same partition, gave 16.9 ps (SS) and 19.7 ps (FF) and a worst flat hold at
FF of +8.0 ps.

Cause
-----

The four clock gates of the top stood in the middle of the band, and the
pattern table's ingress and egress gates each drove registers in both
channels and both halves of the band. Each gated tree therefore crossed a
partition. Grouped by gate, the top registers' offsets at SS were:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Offset from the partitions' mean
   * - Free-running
     - 2,426
     - -11.0 to +9.5 ps
   * - Ingress gate
     - 640
     - -13.3 to +20.1 ps
   * - Egress gate
     - 768
     - -13.3 to +2.2 ps
   * - Middle-switch select gate
     - 256
     - -6.7 to -0.9 ps
   * - Pattern middle gate
     - 256
     - -3.0 to +2.0 ps

The latest registers hung on one branch of the ingress tree, a buffer in the
east strip beside ``u_group2`` whose leaves lay 64 um apart, on both sides
of that partition, and the earliest on the same tree's leaves in the north
channel. A free-running branch in the west strip that fed the south channel
and the band's south edge came next (+6 to +9.5 ps).

Fix
---

* Each clock gate is kept for its largest region and cloned beside the
  registers of every other region (south channel, band halves, north
  channel), with its test enable from the nearest scan enable leaf and its
  enable from a buffer beside it. As routed, the top registers then spread
  -17.5 to +3.9 ps at SS.
* A tuning stage between routing and the final database extracts both
  levels, times them flat at SS and FF, and gives clock cells the regular
  threshold flavour, which delays them without new wires, where a register
  below is early. A swap is kept only while no register becomes late and the
  worst hold at FF stays at 10 ps. Without that hold check, the first tuning
  took the slice's sign-off hold at FF to +0.8 ps on scan hops between top
  registers.
* The stream inputs are repaired to 10 ps more hold margin than the rest.

The tuning centres the top registers at SS, but from SS to FF the partitions'
mean arrival falls to 0.605 of its value and the top registers' to 0.563, so
at FF they sit 12 ps earlier than at SS. The tuning can only delay cells,
and it delays them more at SS, so this attempt does not bring FF within
10 ps. The Specification, section Clocking, derives the budget at FF again
from this tree (20 ps, slice skew 60 ps) and shows the margins that remain.

.. list-table::
   :header-rows: 1

   * - Flat figure
     - Budget or limit
     - Run 11 flow, rebuilt
     - Run 12
   * - Top registers from the partitions' mean, SS
     - 10 ps
     - 16.9 ps
     - 7.2 ps
   * - Top registers from the partitions' mean, FF
     - 20 ps (was 10)
     - 19.7 ps
     - 16.7 ps
   * - Slice skew, SS, nominal / derated
     - 50 / 100 ps
     - 43.0 / 70.9 ps
     - 29.0 / 57.1 ps
   * - Slice skew, FF, nominal / derated
     - 60 / 100 ps
     - 40.4 / 57.1 ps
     - 31.2 / 47.9 ps
   * - Latest insertion, SS, derated
     - 595 ps
     - 314.8 ps
     - 310.0 ps
   * - Worst hold, FF
     - 0
     - +8.0 ps
     - +12.3 ps
   * - Worst stream input hold, FF
     - 10 ps
     - +8.0 ps (42 inputs under 10 ps)
     - +20.3 ps
   * - Worst stream input setup, SS
     - 0
     - +230.1 ps
     - +252.4 ps
   * - Partition-to-band crossings, hold at FF
     - 0
     - not measured
     - +36.9 ps and +36.8 ps
   * - Worst setup, SS
     - 0
     - +126.2 ps
     - +150.3 ps

Checks not run here: the run 11 flow was not signed off again in this
session, and its crossings were not measured.

Both whole sign-offs passed with ``--record`` on these databases: the
partition (unchanged since run 10) on commit ``5345008`` and the slice on
commit ``d51455f``. The slice's top holds 30,613 placed cells (29,206 RVT,
1,407 LVT), so the slice holds 4 x 23,195 + 30,613 = 123,393.

.. code-block:: text

   goals die_area_um2 pass 8230.1 (at most 8231)
   SIGNOFF PASS sxm_lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack hold/func/FF pass 0.009603 ns (at least 0)
   ir drop/VSS pass 1.3213 % (at most 2), 9.25 mV at u_group1 (80.919, 104.405)
   goals die_area_um2 pass 65552 (at most 65552)
   figures: setup_slack_ns=0.15024 hold_slack_ns=0.009603 power_mw=185.23
   SIGNOFF PASS sxm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
