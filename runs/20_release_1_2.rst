Release 1.2
===========

The release run took a clean clone of commit ``fe295fc`` (release 1.1's
design with the 1 GHz grade of runs 18 and 19) with an empty build folder
and nothing but ``PATH`` in the environment (``HOME`` empty), and ran in that
one checkout:

#. ``make signoff THREADS=14 RELEASE=1`` and ``make handoff THREADS=14``
   for the 850 MHz grade,
#. ``make signoff GRADE=1ghz THREADS=14`` and ``make handoff GRADE=1ghz
   THREADS=14`` for the 1 GHz grade,
#. ``make site-check`` and ``make site-check-bad``.

The 1 GHz grade was not run under the release bars. Its slice has four open
items, and a release run allows none.

The clone did not stand beside the locked copies of the limits and the
testbench, so sign-off found nothing to compare and reported the lock as not
applicable in every run. A second clean clone of ``fe295fc``, placed beside
them, passed the lock alone for all four configurations (3 of 3 items for
each 850 MHz level, 2 of 2 for each 1 GHz level).

850 MHz grade
-------------

.. code-block:: text

   signoff run signoff/sxm_lane_group.toml -j 14 --release --out build/signoff/sxm_lane_group
   PASS  record       21 of 21 items passed, 0 s
   figures: ... die_area_um2=8230.1 ... power_mw=31.255 period_ns=1.176 setup_slack_ns=0.16428 hold_slack_ns=0.012918
   SIGNOFF PASS sxm_lane_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/sxm_slice.toml -j 14 --release --out build/signoff/sxm_slice
   PASS  record       22 of 22 items passed, 0 s
   figures: ... die_area_um2=65552 ... power_mw=185.16 period_ns=1.176 setup_slack_ns=0.12771 hold_slack_ns=0.011932
   SIGNOFF PASS sxm_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels' final DEFs are byte for byte those of run 17, and every
sign-off figure equals the record. The own checks, now six with flat timing
by class of path:

.. code-block:: text

   clock_check    top registers and macros from partition mean       6.8 budget   10 within     (SS)
   clock_check    top registers and macros from partition mean       9.0 budget   20 within     (FF)
   flat_timing: slow func: setup WNS 126.1 ps TNS 0.0 ps, hold WNS 38.2 ps TNS 0.0 ps
   flat_timing: fast func: setup WNS 331.7 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 34.7 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         33.2          0.0        0
   flat_classes: fast func: band_to_partition    hold         43.2          0.0        0
   6 passed, 0 failed
   all netlists: RVT 186982, LVT 7139, SLVT 0, SRAM 0, other 60
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed

``make handoff`` wrote the GDS, LEF, Liberty of three corners, netlist,
SPEF of both corners and the SDC of both modes for each level.

1 GHz grade
-----------

Both levels' final DEFs are byte for byte those of run 19.

.. code-block:: text

   signoff run signoff/sxm_lane_group_1ghz.toml -j 14 --out build/signoff/sxm_lane_group_1ghz
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=18475 die_area_um2=8230.1 ... power_mw=36.669 period_ns=1 setup_slack_ns=0.047431 hold_slack_ns=0.014201
   SIGNOFF PASS sxm_lane_group_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/sxm_slice_1ghz.toml -j 14 --out build/signoff/sxm_slice_1ghz
   OPEN  bench        15 of 16 items passed, 102 s
   OPEN  coverage     1 of 2 items passed, 106 s
   OPEN  mutants      0 of 1 items passed, 189 s
   OPEN  gatesim      22 of 24 items passed, 280 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sxm_slice_1ghz: run once with --record, and commit it
   figures: ... synth_cells=12957 die_area_um2=65552 ... power_mw=218.61 period_ns=1 setup_slack_ns=0.059503 hold_slack_ns=0.010109
   SIGNOFF FAIL sxm_slice_1ghz (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, faults

The partition passes. The slice's four open items are the rows of
signoff/pending for ``test=errors`` (run 19). Its one failure is the record:
the slice's figures of run 19 had not been committed in ``fe295fc``. They
were committed afterwards (``0328d6c``), and this run's figures equal them.
Every layout, timing, power and IR check of the slice passed.

The failed sign-off stopped ``make signoff GRADE=1ghz`` before the own
checks. Those ran on run 19's build of the same layouts (byte-identical
DEFs) and on sign-off's parasitics, and passed:

.. code-block:: text

   clock_check    top registers and macros from partition mean       8.9 budget   10 within     (SS)
   clock_check    top registers and macros from partition mean      14.1 budget   20 within     (FF)
   flat_timing: slow func: setup WNS 56.1 ps TNS 0.0 ps, hold WNS 28.8 ps TNS 0.0 ps
   flat_timing: fast func: setup WNS 204.4 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 29.3 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         32.8          0.0        0
   flat_classes: fast func: band_to_partition    hold         44.5          0.0        0
   own-checks: failed: none
   6 passed, 0 failed
   all netlists: RVT 189112, LVT 5331, SLVT 0, SRAM 0, other 60

Two faults of the make file showed after that. ``make handoff GRADE=1ghz``
looked for ``build//final/final.gds``, because the shell read
``$level_1ghz`` as one variable name (fixed in ``75bb369``). And each ``make
signoff`` set up the kit again, which dated every stage of the other grade in
the same checkout, so ``make site-check`` began to rebuild the 850 MHz slice
and was stopped (fixed in ``4d43936``).

The site check was therefore made on the abstracts that the two grades'
builds had written, with ``scripts/site_check.py``: run 20's 850 MHz hand-off
LEFs against run 19's 1 GHz LEFs, whose layouts are those of this run.

.. code-block:: text

   site_check: 1412 pins with 1432 shapes, size 141.12 x 58.32 um
   site_check: sxm_lane_group passed, the same size and pins as the reference
   site_check: 2164 pins with 2370 shapes, size 161.856 x 405 um
   site_check: sxm_slice passed, the same size and pins as the reference

On the 1 GHz slice abstract with two lanes' pins swapped and one VDD strap
removed (the damage of ``make site-check-bad``), the check fails with "3
pins differ in direction, use, layer or shape, first VDD".

Not done in this run: the 1 GHz grade's own checks and hand-off in the
release checkout, ``make site-check`` and ``make site-check-bad`` as make
targets. The release bars were not applied to the 1 GHz grade.
