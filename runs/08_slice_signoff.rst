Slice sign-off and the project's own checks
===========================================

The slice was routed again after its scan chains were stitched with the top's
flops at the end of each chain (commit ``0703323``): no router violation,
setup +129.7 ps at SS and hold +11.2 ps at FF in the flow's extraction. The
whole sign-off command then ran on it with twelve cores and ``--record``.

.. code-block:: text

   PASS  structure    6 of 6       PASS  equiv        6 of 6
   PASS  crossings    6 of 6       PASS  rtl          6 of 6
   PASS  bench        16 of 16     PASS  gatesim      24 of 24
   PASS  coverage     3 of 3       PASS  mutants      2 of 2
   PASS  slack        36 of 36     PASS  clocks       16 of 16
   PASS  electrical   13 of 13     PASS  routing      6 of 6
   PASS  lvs          7 of 7       PASS  sdc          21 of 21
   FAIL  ir           0 of 2
         fail drop/VDD: 6.5213 % (at most 2), 45.6 mV at u_group0 (80.919, 38.485)
         fail drop/VSS: 7.0736 % (at most 2), 49.5 mV at u_group3 (80.919, 375.883)
   PASS  drc          3 of 3       PASS  levels       1 of 1
   SIGNOFF FAIL sxm_slice (not signed off): 28 passed; failed: ir
   figures: setup_slack_ns=0.125 hold_slack_ns=0.0027 power_mw=184.65
            placed_cells=29905 utilisation_pct=74.0 clock_latency_ns=0.261

The first attempts failed on three causes that were mended before this run.
The scan enable nets carried their buffers' names, so 267 nets had no
parasitics; the clock-tree stage renames them. The register port's crossings
had no entries; they are listed as two synchronizers and two qualified
groups. The top's flops and a lockup latch sat between ``u_group2`` and
``u_group1`` in each chain, so eight scan inputs of ``u_group1`` differed
from the synthesized netlist; the top's stripe now ends each chain.

The IR drop is open. The partition alone drops 0.37% (run 06), and the worst
nodes of the slice lie inside the outer partitions, which draw their power
through the top's grid into their M6 supply pins. Where the drop builds up
between the bumps and those pins is not yet diagnosed.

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
     - setup +124.0 / +330.9 ps, hold +39.4 / +13.6 ps, TNS 0
   * - Flat timing, shift, SS / FF
     - setup +328.1 / +753.8 ps, hold +39.4 / +13.6 ps
   * - Clock insertion, SS, nominal / derated
     - 242.3 to 300.7 ps / 230.2 to 315.8 ps (limit 595)
   * - Clock skew, SS, nominal / derated
     - 58.4 / 85.6 ps (limit 100)
   * - Plan budgets at SS
     - top to partition pins 149.3 ps (250), between partition pins 6.7 ps
       (10), partition 152.7 ps (280), within a partition 11.5 ps (30); over
       budget: top registers and macros 35.3 ps from the partitions' mean
       (10) and slice skew 58.4 ps (50)
   * - Four-state simulation
     - no unknown control output after reset in smoke and reset_core
