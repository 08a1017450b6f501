Release 1.2, 1 GHz Rerun
========================

Run 20 left the 1 GHz grade without a clean-checkout run of its own checks
and hand-off. This run took a clean clone of commit ``75bb369`` (the record
row of the 1 GHz slice and both make-file fixes of run 20), placed beside the
locked copies, with an empty build folder and nothing but ``PATH`` in the
environment, and ran ``make signoff GRADE=1ghz THREADS=14`` and then ``make
handoff GRADE=1ghz THREADS=14``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sxm_lane_group_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN sxm_slice_1ghz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   clock_check    top registers and macros from partition mean       8.9 budget   10 within     (SS)
   clock_check    top registers and macros from partition mean      14.1 budget   20 within     (FF)
   flat_timing: slow func: setup WNS 56.1 ps TNS 0.0 ps, hold WNS 28.8 ps TNS 0.0 ps
   flat_timing: fast func: setup WNS 204.4 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   flat_classes: fast func: partition_to_band    hold         32.8          0.0        0
   flat_classes: fast func: band_to_partition    hold         44.5          0.0        0
   four_state: 23570 clk and 2354 regclk samples after reset, 0 unknown
   6 passed, 0 failed
   all netlists: RVT 189112, LVT 5331, SLVT 0, SRAM 0, other 60
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed
   handoff: sxm_lane_group_1ghz passed its sign-off
   handoff: the sign-off of sxm_slice_1ghz is OPEN; these rows of signoff/pending stay open:

The slice's only open items are the four rows for ``test=errors`` (run 19).
Every other check passes, the record among them, and the figures equal those
of runs 19 and 20. The own checks pass 6 of 6, the four-state run now at
1.000 ns. ``make handoff`` wrote the GDS, LEF, Liberty of three corners,
netlist, SPEF of both corners and the 1 GHz SDC of both modes for each level
into ``build/handoff_1ghz``. ``scripts/site_check.py`` on this hand-off's
LEFs against run 20's 850 MHz hand-off passes for both levels.

Not done: ``make site-check`` as a make target in a checkout holding both
grades, and the release bars for the 1 GHz grade, which its open rows fail
by definition.
