Partition sign-off
==================

The routed partition of run 05 (commit ``ee35d96``, bench of commit
``d510094``) went through the whole sign-off command with six cores in 23
minutes, recorded with ``--record`` into runs/signoff.csv.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed    (compared only with scan_en = 0)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        4 of 4 items passed    (tested as dut.u_group0 to dut.u_group3)
   PASS  gatesim      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed    (17639 markers in 12 stock rules, not judged)
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PASS sxm_lane_group: 27 passed; not applicable: frozen, antenna, rebuilt,
                levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - 164.3 / 252.6 / 305.1 ps
   * - Hold slack, func, SS / TT / FF
     - 32.2 / 21.6 / 12.9 ps
   * - Setup slack, shift, SS
     - 844.6 ps
   * - Clock latency, skew, port skew
     - 152.0 ps, 12.5 ps, 7.2 ps
   * - IR drop
     - 0.37% (2.59 mV), limit 1.0%
   * - Power (workload, typical corner)
     - 31.3 mW, of which the staging banks 26.8 mW (estimate)
   * - Placed cells, utilization
     - 23,195, 53.2% (die 141.12 x 58.32 um)
   * - Router violations, DRC
     - 0, 0
   * - Mutants, control mutants
     - 93.3%, 100%

The DRC deck ran on 36 of the die's 90 windows, as the command draws them.
The staging banks have no layout, so LVS and DRC take them as their LEF pins,
and their timing and power rest on a typical-only view and the
specification's 2 mW each: those figures are estimates.
