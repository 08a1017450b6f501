Sign-off of both levels at the RTL freeze
=========================================

The RTL gained STATUS.CORE_RESET (commit ``d9dca47``, review finding R20),
which changes the top alone. The partition's layout was not rebuilt, but its
sign-off ran again because its bench is the slice's. The slice was rebuilt
from synthesis with the grid and bump plan of run 09 and the scan enable
repeater at the trunk buffers' centroid (commit ``a098a7d``). Both whole runs
used fourteen cores and ``--record``: the partition first, at commit
``288ff3a``, and the slice at ``a098a7d``.

.. code-block:: text

   sxm_lane_group
   SIGNOFF PASS sxm_lane_group: 27 passed
   figures: power_mw=31.255 setup_slack_ns=0.16428 hold_slack_ns=0.012918

   sxm_slice
   PASS  electrical   13 of 13     PASS  slack        36 of 36
   PASS  ir           2 of 2       PASS  drc          3 of 3
   PASS  lvs          7 of 7       PASS  levels       1 of 1
   SIGNOFF PASS sxm_slice: 29 passed
   figures: setup_slack_ns=0.14063 hold_slack_ns=0.007747 power_mw=185.18
   ir drop/VDD pass 1.0234 % (at most 2), 7.16 mV at u_group1 (80.919, 104.789)
   ir drop/VSS pass 1.3211 % (at most 2), 9.25 mV at u_group1 (80.919, 104.405)

The slice's first run on this RTL failed on two points. Its IR rows in
signoff/pending had nothing left to list once the drop passed, and the far
scan enable trunk buffer saw 0.355 ns of slew (limit 0.32 ns). The repeater
meant for halfway to the trunk had fallen inside ``u_group1`` and was
legalized into the channel below it, 270 um from that buffer. With the
repeater at the centroid the electrical check passed alone, and the whole run
then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Slice setup, SS
     - +125.3 ps
     - +140.6 ps
   * - Slice hold, FF
     - +2.7 ps
     - +7.7 ps (``stream_in_data[992]`` into ``u_group3``)
   * - IR drop, VDD / VSS
     - 6.52% / 7.07%
     - 1.02% / 1.32%
   * - Power, workload
     - 184.7 mW
     - 185.2 mW
   * - Placed cells of the top
     - 29,905
     - 30,374

The project's own checks ran on the same databases with the sign-off's
parasitics (``make own-checks``, 5 passed, 0 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - partition 8 chains of 341 and 342 flops; slice 8 chains of 1,907 to
       1,912 flops and chain 8 of 82 ``regclk`` flops; every pattern intact
   * - Flat timing, func, SS / FF
     - setup +138.2 / +336.9 ps, hold +32.6 / +12.9 ps, TNS 0
   * - Flat timing, shift, SS / FF
     - setup +284.9 / +747.3 ps, hold +32.6 / +12.9 ps
   * - Clock insertion, SS, nominal / derated
     - 250.3 to 312.9 ps / 237.7 to 328.6 ps (limit 595)
   * - Clock skew, SS, nominal / derated
     - 62.7 / 90.8 ps (limit 100)
   * - Plan budgets at SS
     - top to partition pins 162.6 ps (250), between partition pins 9.6 ps
       (10), partition 151.5 ps (280), within a partition 11.0 ps (30); over
       budget: top registers and macros 38.5 ps from the partitions' mean
       (10) and slice skew 62.7 ps (50)
   * - Four-state simulation
     - no unknown control output after reset in smoke and reset_core

At the fast corner the partition clock pins spread 11.2 ps, over their 10 ps
budget. The top registers' mean came 30.4 ps before the partitions' at SS,
nominal: the clock-tree step balances on placement estimates, which read the
register tree 16.1 ps later and the partitions' registers 13.7 ps earlier
than the extracted wires.

Not run here: the deck's DRC covers 140 of the die's 697 windows, as the
command draws them, and the macros' timing and power rest on typical views
and estimates.
