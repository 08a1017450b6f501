ERROR_INFO ECO
==============

Release 1.3 adds the register ERROR_INFO (the Interface, section Error Info)
to the released slice of both grades as an ECO. The frozen design's RTL,
testbench, constraints and flow stay as they are, so ``make signoff`` still
rebuilds the base layouts byte for byte. The partitions are not touched.

This folder holds the change. ``error_info.patch`` changes the register file
and its instance in the top, the reference model and the testbench. It
applies with ``patch -p1`` to a copy of ``rtl/``, ``models/`` and ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Result
   * - ``make eco-src``
     - The patched copy in ``build/eco/src``
   * - ``make eco-synth`` (``GRADE=1ghz``)
     - The patched copy synthesized for the grade into
       ``build/sxm_slice_eco/synth`` or ``build/sxm_slice_1ghz_eco/synth``,
       with the partition timed by its released slow view
   * - ``make eco-bench-cases``
     - Bad ERROR_INFO logic that the patched bench must catch
   * - ``tests/bench_periods.sh -s build/eco/src``
     - The patched bench's twelve runs at several ``clk`` periods

The sign-off configurations ``signoff/sxm_slice_eco.toml`` and
``signoff/sxm_slice_1ghz_eco.toml`` take each grade's limits and name the
patched copy as the design, so the bench, coverage, mutant, equivalence and
RTL checks judge the changed function. Their mutant draw leaves out the
modules that the ECO does not change.
