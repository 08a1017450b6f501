Release 1.1
===========

Release 1.1 is commit ``fa754fd``: the flow's extraction made equal to
sign-off's (run 15), the drawn clock spine (run 16), the flat checks that
fail on a missed plan budget, and the bench's crossbar sweep. Its sign-off
figures were first written with ``--record`` from make signoff's steps on a
clean clone of ``6f7f4b7``, whose flow is the same, and committed in
``fa754fd``.

The release run took a clean clone of ``fa754fd`` with an empty build
folder and nothing but ``PATH`` in the environment (``HOME`` empty), and ran
``make signoff THREADS=14 RELEASE=1`` and then ``make handoff THREADS=14``.
Every figure in the README, the Specification and the Integration Notes that
names run 17 comes from this run.

Sign-off
--------

.. code-block:: text

   signoff run signoff/sxm_lane_group.toml -j 14 --release --out build/signoff/sxm_lane_group
   PASS  record       21 of 21 items passed, 0 s
   figures: ... die_area_um2=8230.1 ... power_mw=31.255 period_ns=1.176 setup_slack_ns=0.16428 hold_slack_ns=0.012918
   SIGNOFF PASS sxm_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/sxm_slice.toml -j 14 --release --out build/signoff/sxm_slice
   PASS  record       22 of 22 items passed, 0 s
   figures: ... die_area_um2=65552 ... power_mw=185.16 period_ns=1.176 setup_slack_ns=0.12771 hold_slack_ns=0.011932
   SIGNOFF PASS sxm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels' figures equal the record, and the final DEFs of both levels are
byte for byte those of the recording build. The antenna check is not
applicable at either level, because the kit has no antenna rules. The
partition's layout is the same as
in run 13 (setup +164.3 ps, hold +12.9 ps, 23,195 cells). The slice's top
holds 30,588 cells (31,947 in run 13), 17,613 of them buffers. Its setup
slack fell from +149.1 to +127.7 ps, because the partitions now clock later
than the top registers that feed them.

Own checks
----------

.. code-block:: text

   scan_shift: sxm_lane_group passed, 8 chains of 341 342 342 342 342 342 342 342 flops
   scan_shift: sxm_slice passed, 9 chains of 1907 1911 1911 1912 1911 1911 1911 1912 82 flops
   clock_check    skew between partition clock pins                  1.9 budget   10 within
   clock_check    top registers and macros from partition mean       6.8 budget   10 within
   clock_check    slice skew                                        27.8 budget   50 within
   clock_check    skew between partition clock pins                  1.9 budget   10 within
   clock_check    top registers and macros from partition mean       9.0 budget   20 within
   clock_check    slice skew                                        21.5 budget   60 within
   flat_timing: slow func: setup WNS 126.1 ps TNS 0.0 ps, hold WNS 38.2 ps TNS 0.0 ps
   flat_timing: slow shift: setup WNS 331.8 ps TNS 0.0 ps, hold WNS 38.2 ps TNS 0.0 ps
   flat_timing: fast func: setup WNS 331.7 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 34.7 ps, floor 10 ps, within
   flat_timing: fast shift: setup WNS 755.0 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps
   four_state: smoke passed in 1 s
   four_state: reset_core passed in 1 s
   own-checks: failed: none
   5 passed, 0 failed
   SLVT CHECK PASS (every netlist of both levels)
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed

The first three clock lines are at SS and the next three at FF. The own
checks time both levels flat on the sign-off run's parasitics.

Clock figures
-------------

.. list-table::
   :header-rows: 1

   * - Flat clock check, on sign-off's parasitics
     - Budget or limit
     - Release 1.0 (run 15)
     - Release 1.1
   * - Partition clock pin spread, SS / FF
     - 10 ps
     - 12.5 / 17.5 ps
     - 1.9 / 1.9 ps
   * - Top registers from the partitions' mean, SS / FF
     - 10 / 20 ps
     - 10.6 / 13.1 ps
     - 6.8 / 9.0 ps
   * - Slice skew, SS nominal / derated
     - 50 / 100 ps
     - 36.9 / 67.9 ps
     - 27.8 / 57.7 ps
   * - Latest insertion, SS derated
     - 595 ps
     - 344.5 ps
     - 328.0 ps
   * - Flat setup at SS / hold at FF, func
     - 0
     - +147.6 / +12.1 ps
     - +126.1 / +11.9 ps
   * - Stream input hold at FF
     - 10 ps
     - +18.6 ps
     - +34.7 ps

The release 1.0 column is the release 1.0 flow rebuilt and timed flat on
sign-off's parasitics (run 15).

Slice Liberty against flat timing
---------------------------------

Release 1.0 quoted the slice Liberty view's clock tree path (289.5 to
332.7 ps at SS) beside the flat insertion (291.0 to 326.1 ps), 1.5 ps below
and 6.6 ps above it. The two were not counted alike. The view is written
without the constraints' driving cells, so its table starts at the ``clk``
pin with no transition, while the flat insertion counts from the clock
source through the ``BUFx8_ASAP7_75t_R`` driver, which takes 15.0 ps at SS
to the pin and leaves a transition of 52.8 ps there. Read at that
transition and taken from the pin, the two agree within 2.3 ps:

.. list-table::
   :header-rows: 1

   * - ``clk`` pin to flops and macros
     - Liberty, at the pin's transition
     - Flat, less the driver
   * - SS, shortest / longest
     - 272.0 / 299.1 ps
     - 269.6 / 297.4 ps
   * - FF, shortest / longest
     - 157.5 / 179.9 ps
     - 157.3 / 178.8 ps

The rest lies in the partitions, which the view times by their own Liberty
views rather than cell by cell. The partition view's longest clock tree path
at the pin's transition (18.5 ps at SS) reads about 154 ps, against 150.3 ps
in flat timing. That last part was not traced further.

Hand-off
--------

.. code-block:: text

   handoff: sxm_lane_group passed its sign-off
   handoff: sxm_slice passed its sign-off
   sxm_lane_group.gds  49,738,446    sxm_slice.gds  149,884,568
   sxm_lane_group.lef     218,281    sxm_slice.lef      373,457
   sxm_lane_group_slow.lib 3,830,893 sxm_slice_slow.lib 5,474,184
   sxm_lane_group_fast.lib 3,878,255 sxm_slice_fast.lib 5,570,352
   sxm_lane_group_slow.spef 61,375,884 sxm_slice_slow.spef 90,493,417
   sxm_slice.def 95,396,551, netlists, typical Liberty and the SDC of both modes

The whole run took 70 minutes for ``make signoff`` and 3 minutes for
``make handoff``.

Not run
-------

The DRC deck ran on the command's sample of windows (36 of
90 and 140 of 697). Antennas are not checked, because the kit has no antenna
rules. The partition-to-band crossings' hold was not measured apart from the
flat hold over every path.
