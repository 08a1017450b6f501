Register File ECO
=================

The delivered slice of both grades is the released base slice with an ECO of
its register file. The frozen design's RTL, testbench, constraints and flow
stay as they are, so ``make signoff`` still rebuilds the base layouts byte
for byte. The partitions are not touched.

This folder holds the change as two patches, which apply in order with
``patch -p1`` to a copy of ``rtl/``, ``models/`` and ``tb/``. Each changes
the register file, the reference model and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``error_info.patch``
     - The register ERROR_INFO (the Interface, section Error Info) and its
       instance in the top
   * - ``short_reset.patch``
     - ``rst_n`` leaves the core's side of the register-port handshake
       alone, and ERROR.COLLISION ignores a partition's pulse from before
       the partition's reset (the Design Review, findings R34 and R35)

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
     - Bad register-file logic that the patched bench must catch
   * - ``tests/bench_periods.sh -s build/eco/src``
     - The patched bench's twelve runs at several ``clk`` periods

The sign-off configurations ``signoff/sxm_slice_eco.toml`` and
``signoff/sxm_slice_1ghz_eco.toml`` take each grade's limits and name the
patched copy as the design, so the bench, coverage, mutant, equivalence and
RTL checks judge the changed function. Their mutant draw leaves out the
modules that the ECO does not change.

Layout
------

``make eco-layout`` (``GRADE=1ghz``) runs the ECO on the grade's released
routed slice, each step saving a database in ``build/sxm_slice_eco`` or
``build/sxm_slice_1ghz_eco`` and starting again from the step whose inputs
changed. The scripts are in ``scripts/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - What it does
   * - patch
     - Compares the base's and the patched copy's synthesized netlists by
       the structure of every register's cone, with registers paired by
       their source name, proves the rebuilt cones
       equal with ``z3``, copies the changed registers' cones and the new
       flops into the routed database and removes the gates that nothing
       reads any more
   * - place
     - Places the new cells at the centre of their pins, every released
       cell locked
   * - offsets
     - Times the released slice flat at SS and FF and writes each top clock
       leaf's offsets from the partitions' mean (``leaf_offsets.tcl``)
   * - scan
     - Swaps the new flops to scan flops, hangs each on the nearest
       free-running ``clk`` leaf that keeps its sinks within 70% of the
       plan's budget for the top registers, inserts it between the chain
       neighbours that it lengthens least, and repairs the new logic on
       placement estimates
   * - route
     - Routes the touched nets again incrementally and fills the rows
   * - repair
     - Times both corners on extracted wires and mends misses on the new
       logic only, released cells locked
   * - final
     - The flow's own final stage and GDS merge

``make eco-slvt`` then counts the Vt mix of the ECO'd slice's synthesized
and final netlists and fails on any SLVT instance. ``make signoff`` runs it
after the ECO's layout, ahead of the ECO's sign-off.
