Release 1.0
===========

The release candidate, commit ``c8238b2``, was cloned afresh with an empty
``build/`` and run with an empty HOME and nothing in the environment but
PATH: ``make signoff THREADS=14 RELEASE=1``, which applies the release bars
to both whole sign-offs and runs the own checks, then ``make handoff``. It
took 37 minutes. Both levels' final DEFs are identical to those of run 13,
and every figure equals run 13's.

.. code-block:: text

   SIGNOFF PASS sxm_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sxm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: failed: none
   5 passed, 0 failed
   SLVT CHECK PASS
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed
   handoff: sxm_lane_group passed its sign-off
   handoff: sxm_slice passed its sign-off

The record check compared both levels' figures with runs/signoff.csv of run
13 and passed. The own checks are the scan shift through the 8 partition and
9 slice chains, the flat clock check, flat timing in both modes at SS and FF,
and the four-state simulation.

.. list-table:: Hand-off files in build/handoff
   :header-rows: 1

   * - File
     - Bytes
   * - ``sxm_lane_group/sxm_lane_group.gds``
     - 49,738,446
   * - ``sxm_lane_group/sxm_lane_group.lef``
     - 218,281
   * - ``sxm_lane_group/sxm_lane_group.v``
     - 3,151,761
   * - ``sxm_lane_group/sxm_lane_group_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 3,818,487, 3,893,067, 3,882,698
   * - ``sxm_lane_group/sxm_lane_group_slow.spef``, ``_fast.spef``
     - 61,375,884 each
   * - ``sxm_lane_group/sxm_lane_group_func.sdc``, ``_shift.sdc``
     - 3,780, 2,990
   * - ``sxm_slice/sxm_slice.gds``
     - 149,521,604
   * - ``sxm_slice/sxm_slice.def``
     - 95,110,359
   * - ``sxm_slice/sxm_slice.lef``
     - 373,457
   * - ``sxm_slice/sxm_slice.v``
     - 3,896,018
   * - ``sxm_slice/sxm_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 5,556,410, 5,514,579, 5,708,815
   * - ``sxm_slice/sxm_slice_slow.spef``, ``_fast.spef``
     - 90,543,197 each
   * - ``sxm_slice/sxm_slice_func.sdc``, ``_shift.sdc``
     - 5,157, 5,002

The SS and FF parasitics of each level are the same file, because the kit
has one set of extraction rules. The macros have no layout in the kit, so both
GDS files leave them as empty cells.

Open at the release: the plan's budget of 10 ps between the partition clock
pins (row ``clock_pin_skew`` in signoff/pending), at 10.7 ps (SS) and 15.9 ps
(FF). The sign-off command does not judge this budget, and its verdict is
PASS, but the design is not signed off against the plan on that item.
