Release 1.2.1
=============

This run took one clean clone of commit ``b87f731`` (the open streams of run
22 and signoff/pending emptied), placed beside the locked copies, with an
empty build folder and nothing but ``PATH`` in the environment. In that one
checkout it ran, in this order, ``make signoff THREADS=14 RELEASE=1``,
``make handoff THREADS=14``, ``make signoff GRADE=1ghz THREADS=14
RELEASE=1``, ``make handoff GRADE=1ghz THREADS=14``, ``make site-check`` and
``make site-check-bad``.  The whole sequence took
2 h 10 min: 65 minutes for the 850 MHz grade's build, sign-off and own
checks, 2 for its hand-off, 61 for the 1 GHz grade's, 2 for its hand-off,
and under a minute for the site checks, which found both grades' views
current and compared them.

850 MHz
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sxm_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sxm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: sxm_lane_group passed, 8 chains of 341 342 342 342 342 342 342 342 flops
   scan_shift: sxm_slice passed, 9 chains of 1907 1911 1911 1912 1911 1911 1911 1912 82 flops
   clock_check    top registers and macros from partition mean       6.8 budget   10 within     (SS)
   clock_check    top registers and macros from partition mean       9.0 budget   20 within     (FF)
   flat_timing: slow func: setup WNS 126.1 ps TNS 0.0 ps, hold WNS 38.2 ps TNS 0.0 ps
   flat_timing: fast func: setup WNS 331.7 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 34.7 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         33.2          0.0        0
   flat_classes: fast func: band_to_partition    hold         43.2          0.0        0
   four_state: 20065 clk and 2357 regclk samples after reset, 0 unknown
   6 passed, 0 failed
   all netlists: RVT 186982, LVT 7139, SLVT 0, SRAM 0, other 60
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed

1 GHz
-----

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sxm_lane_group_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sxm_slice_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: sxm_lane_group passed, 8 chains of 341 342 342 342 342 342 342 342 flops
   scan_shift: sxm_slice passed, 9 chains of 1907 1911 1911 1912 1911 1911 1911 1912 82 flops
   clock_check    top registers and macros from partition mean       8.9 budget   10 within     (SS)
   clock_check    top registers and macros from partition mean      14.1 budget   20 within     (FF)
   flat_timing: slow func: setup WNS 56.1 ps TNS 0.0 ps, hold WNS 28.8 ps TNS 0.0 ps
   flat_timing: fast func: setup WNS 204.4 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 29.3 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         32.8          0.0        0
   flat_classes: fast func: band_to_partition    hold         44.5          0.0        0
   four_state: 23570 clk and 2354 regclk samples after reset, 0 unknown
   6 passed, 0 failed
   all netlists: RVT 189112, LVT 5331, SLVT 0, SRAM 0, other 60
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed
   handoff: sxm_lane_group_1ghz passed its sign-off
   handoff: sxm_slice_1ghz passed its sign-off

Site and layouts
----------------

.. code-block:: text

   make[1]: Nothing to be done for 'top-views'.
   site_check: sxm_lane_group passed, the same size and pins as the reference
   site_check: sxm_slice passed, the same size and pins as the reference
   site_check: FAIL: 3 pins differ in direction, use, layer or shape, first VDD
   site_check fails on the slice abstract with two lanes swapped, as it must

Both levels' final DEFs are byte for byte those of release 1.2 at both
grades (MD5 ``9923ba6e...`` and ``7a738f62...`` at 850 MHz as in runs 17 and
20, ``402d07f6...`` and ``af9a8db3...`` at 1 GHz as in run 21), because
nothing that the layout reads changed. Every sign-off figure equals that of
runs 20 and 21, so the record was not renewed. ``make handoff`` wrote every
view of both levels for each grade into ``build/handoff`` and
``build/handoff_1ghz``.

Not run here: depth 128, which the bench ran in run 22 only and no layout
has. No ``RECORD=1`` run was needed, since no figure of the record moved.
