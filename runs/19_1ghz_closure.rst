1 GHz Closure
=============

The 1 GHz grade was built by the same flow from the same RTL, with the
grade's constraints (``GRADE=1ghz``): the period of 1,000 ps, and the
partition's port budgets derived from run 18. Every stage ran at 12 threads
or fewer in ``build/LEVEL_1ghz``.

Partition
---------

Synthesis to 1,000 ps gave 18,475 cells (18,982 at 1,176 ps). The first
layout sized its own outline from that smaller netlist, 140.544 um wide in
place of 141.12 um. The slice then came out 161.280 x 403.380 um, and 1,101
of the partition's 1,412 pins had moved, so the grade no longer fitted the
column site. The grade now takes the released partition width, and the new
site check compares both levels' abstracts with the 850 MHz grade's:

.. code-block:: text

   site_check: sxm_lane_group in build/sxm_lane_group_1ghz/views/sxm_lane_group.lef against .../sxm_lane_group.lef
   site_check: 1412 pins with 1432 shapes, size 140.544 x 58.32 um
   site_check: FAIL: size 140.544 x 58.32 um, not 141.12 x 58.32 um
   site_check: FAIL: 1101 pins differ in direction, use, layer or shape, first VDD

At the released width the partition closed in its first layout: +31.7 ps
setup and +15.0 ps hold in the flow's final timing. Its whole sign-off passed:

.. code-block:: text

   signoff run signoff/sxm_lane_group_1ghz.toml -j 10 --record
   figures: ... synth_cells=18475 die_area_um2=8230.1 ... power_mw=36.669 period_ns=1 setup_slack_ns=0.047431 hold_slack_ns=0.014201
   SIGNOFF PASS sxm_lane_group_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is ``egr_start`` into the egress clock gate's enable
(+28.6 ps, behind the 650 ps budget), then the transposer's drain into a
staging bank (+41.1 ps). Routed, the partition holds 22,794 cells, RVT 22,366
and LVT 428.

Slice
-----

The slice's first layout on the 1 GHz partition met timing (+44.2 ps setup,
+10.5 ps hold in the flow), but the flat clock check failed the plan's budget
for the top registers:

.. code-block:: text

   clock_check    top registers and macros from partition mean      22.3 budget   10 over
   clock_check: FAIL: slow corner: top registers and macros from partition mean 22.3 ps over the plan budget of 10 ps (key clock_top_offset)

Routed, the top's clock pins spread from 38.8 ps before to 3.9 ps after the
partitions' mean at SS. The gated trees were the earliest (-38.8 to -21.4 ps),
then the free-running leaves (-31.8 to -9.4 ps), with one pattern macro late
(+3.9 ps). The tree step's estimate had seen them balanced (8.1 ps of skew).
The tuning after routing can only make cells slower, and it left the top
registers 23.4 ps early. At 850 MHz the same spread was 23 ps, and the tuning
closed it.

The fix delays each top clock gate by one buffer ahead of its clock pin,
after the tree is built and before the repairs, in the 1 GHz grade only:

.. list-table:: Top clock pins against the partitions' mean at SS (ps)
   :header-rows: 1

   * - Attempt
     - As routed
     - After tuning, SS
     - After tuning, FF
     - Setup, hold in the tuning
   * - No gate delay
     - -38.8 to +3.9
     - -23.4 to +6.8
     - -16.3 to +10.2
     - +44.7, +10.5
   * - BUFx2 ahead of each gate
     - -36.4 to +8.1
     - -19.7 to +8.1
     - -14.1 to +6.9
     - +52.4, +10.2
   * - BUFx12f ahead of each gate
     - -33.3 to -3.2
     - -9.4 to +6.6
     - -12.0 to +11.5
     - +56.1, +10.1

The BUFx2 moved the gated trees about 35 ps later, past the free leaves
(gated -12.0 to +8.1 ps, free -36.4 to -17.0 ps as routed). The BUFx12f moved
them about half as far. The budgets are 10 ps at SS and 20 ps at FF. The flow
keeps the BUFx12f.

The slice's sign-off on that layout passed every layout and timing check
(slack, clocks, constrained, exceptions, IR, DRC, LVS, routing). It failed the
bench, coverage, mutant and netlist-simulation items that run
``test=errors``:

.. code-block:: text

   test=errors step 6: commit and load at once while bad indexes come in every cycle: no macro is read (cycle 23843)
   test=errors FAIL at 26493.217 ns: the stream of bad indexes ended before the table accesses

Step 6 sends 2,000 cycles of bad indexes and then makes two commits and two
macro reads on the 10 ns ``regclk``, and it checks that the stream is still
running when they end. At 1.176 ns the stream lasts 2,352 ns and outlasts
them. At 1.000 ns it lasts 2,000 ns and ends first, so the step stops on its
own precondition. No output of the design was wrong. The testbench is
locked, so these items stay open in signoff/pending with that reason, and the
grade's slice signs off OPEN.

Port budgets against the layout
-------------------------------

``make flat-budgets GRADE=1ghz`` timed the final 1 GHz layout flat on
sign-off's parasitics. Every group's share outside the partition stays within
the budget derived from run 18:

.. list-table:: Top's share of each crossing at SS, 1 GHz layout (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - Measured
     - Worst pin
   * - ``rst_n``, ``ing_*``, ``egr_*``, ``mid_data``, ``fill``
     - 650
     - 615.2
     - ``u_group3/rst_n``
   * - ``xbar_data``, ``collision``
     - 400
     - 376.1
     - ``u_group3/xbar_data[53]``
   * - ``in_data``
     - 670
     - 656.9
     - ``u_group3/in_data[173]``
   * - ``in_valid``
     - 760
     - 706.1
     - ``u_group0/in_valid``
   * - ``out_valid``, ``out_data``
     - 780
     - 723.5
     - ``u_group0/out_valid``

The own checks of the grade (scan shift, flat clock check, flat timing, flat
timing by class and the four-state run) were run on this layout before the
release run and passed. Their figures are those of run 20.
