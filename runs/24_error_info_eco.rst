ERROR_INFO ECO
==============

Release 1.3 adds ERROR_INFO (the Interface, section Error Info) to the
released slice of both grades as an ECO. This run built it on the layouts of
release 1.2.1 (run 23), whose final DEFs the ECO's ``[frozen]`` table takes
as its start, and judged it with the ECO's own sign-off configurations. It
was made in the working checkout from commit ``7131010`` on, not from a
clean checkout and not under the release bars.

Function
--------

``eco/error_info.patch`` adds 10 flops to the register file (cause and
index, with a load enable), the load condition, a priority chain, the index
select and one more read-select entry, and wires the S0 instruction index to
the register file. VALID is not stored, because it equals ERROR != 0. The
patched bench and model check every rule of section Error Info. On the
patched copy all twelve runs pass at 1.176, 1.000 and 0.800 ns at both
depths, coverage is 314 of 314 lines and 122 of 122 branches, and the
mutant draw, which leaves out the modules that the ECO does not change,
catches 28 of 30 and 20 of 20, eight of them in the new logic. The two
survivors each change only a clock gate's test enable, which every run
holds at 0. Three bad-RTL cases (``make eco-bench-cases``) are caught by
``test=errors``.

Layout
------

``make eco-layout`` (``GRADE=1ghz``) runs six steps, each saving a database.
The patch step compares the base's and the ECO's synthesized netlists by the
structure of every register's cone, and settles the 554 cones that
synthesis had merely rebuilt by proving them equal with z3. 543 were equal,
and 11 changed: ``u_registers.core_rdata`` bits 0 to 2, 16 to 22 and 31.
Those cones and the 10 new flops are copied into the routed database, and
the old cones' gates that nothing reads any more are removed. The new cells
go to the centre of their pins with every released cell locked. The new
flops become scan flops, each inserted between the chain neighbours that it
lengthens least, and take the nearest clock leaf of the register file. The
touched nets are routed again incrementally, and only misses on the new
logic are repaired, with the released cells locked. The flow's own final
stage and GDS merge then write the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Cells added (patch and repair)
     - 178
     - 174
   * - Cells removed
     - 62
     - 61
   * - Cells moved, resized
     - 0, 0
     - 0, 0
   * - Nets routed again
     - 1,611
     - 1,706
   * - Setup at SS, base to ECO (ps)
     - +127.7 to +125.6
     - +59.5 to +39.7
   * - Hold at FF, base to ECO (ps)
     - +11.9 to +10.5
     - +10.1 to +9.1
   * - Top cell area (um2)
     - 4,201.1 to 4,215.8
     - 4,442.3 to 4,456.6
   * - Chains that changed
     - 1: 1,911 to 1,914; 2: 1,911 to 1,918
     - 2: 1,911 to 1,921
   * - ECO stage run time
     - about 3 min
     - about 4 min

The figures are the sign-off command's (``[frozen]`` figures, slack, area),
except the chain lengths, which come from the scan shift check on the ECO's
final netlists (both pass, every chain). The router moved wires of
neighbouring nets, so many more nets were routed again than the ECO
touched (about 380).

At 1 GHz the worst path through the new logic runs from
``u_register_port.hold_addr[0]`` on ``regclk`` through the released address
decode and nine new gates to ``u_registers.info_index[4]``, under the 1 ns
``max_delay`` of the register port's crossing, with 39.7 ps to spare at SS.
It is now the grade's worst setup path, where the base's worst was 59.5 ps.
The worst hold through the new logic is 49.1 ps at FF (``core_rdata[0]``).

Sign-off
--------

Each ECO configuration ran whole with ``--record`` in the working checkout,
which wrote its rows of runs/signoff.csv. A first whole run of each failed
only ``levels``, because the partition's own report in that build folder
came from another run than its GDS; with the partition's report of run 23 in
place the check passed, and the runs were made again.

.. code-block:: text

   SIGNOFF PASS sxm_slice_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   figures: cells_added 174, cells_removed 61, cells_moved 0, cells_resized 0, nets_rerouted 1706,
            setup_slack_ns 0.039739, hold_slack_ns 0.009058, power_mw 218.636, synth_cells 13028
   SIGNOFF PASS sxm_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: cells_added 178, cells_removed 62, cells_moved 0, cells_resized 0, nets_rerouted 1611,
            setup_slack_ns 0.125604, hold_slack_ns 0.010507, power_mw 185.184, synth_cells 13022

Own checks of the ECO'd slices (``make eco-own-checks``) and their site
checks (``make eco-site-check``):

.. code-block:: text

   1 GHz   scan_shift: sxm_slice passed, 9 chains of 1907 1911 1921 1912 1911 1911 1911 1912 82 flops
   1 GHz   clock_check    top registers and macros from partition mean       8.6 budget   10 within   (SS)
   1 GHz   clock_check    top registers and macros from partition mean      13.9 budget   20 within   (FF)
   1 GHz   flat_timing: slow func: setup WNS 34.6 ps TNS 0.0 ps, hold WNS 28.9 ps TNS 0.0 ps
   1 GHz   flat_timing: fast func: setup WNS 204.6 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   1 GHz   flat_classes: fast func: partition_to_band    hold         32.7          0.0        0
   1 GHz   four_state: 23650 clk and 2362 regclk samples after reset, 0 unknown
   1 GHz   6 passed, 0 failed
   1 GHz   site_check: sxm_slice passed, the same size and pins as the reference
   850     scan_shift: sxm_slice passed, 9 chains of 1907 1914 1918 1912 1911 1911 1911 1912 82 flops
   850     clock_check    top registers and macros from partition mean      14.4 budget   10 over     (SS)
   850     clock_check: FAIL: slow corner: top registers and macros from partition mean 14.4 ps over the plan budget of 10 ps
   850     clock_check    top registers and macros from partition mean       9.0 budget   20 within   (FF)
   850     flat_timing: slow func: setup WNS 124.0 ps TNS 0.0 ps, hold WNS 37.3 ps TNS 0.0 ps
   850     flat_timing: fast func: setup WNS 330.2 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps
   850     5 passed, 1 failed
   850     site_check: sxm_slice passed, the same size and pins as the reference

``make handoff GRADE=1ghz`` then wrote the 1 GHz hand-off with the ECO'd
slice; its DEF is the ECO's final DEF.

At 850 MHz the clock check fails at SS. The ECO hung five of its new flops
on ``clknet_leaf_25_clk``, 10 to 12 um from that leaf's nearest sink, because
the step takes the nearest leaf that clocks register-file flops. The extra
load made the leaf's released sinks (register file, pattern queue and
middle-switch inputs) 10.0 to 11.0 ps late against the partitions' mean, and
the new flops themselves 14.0 to 14.4 ps, where the base kept every top
register within 8 ps. At 1 GHz the nearest leaf was 1 to 3 um away for nine
of the ten flops and the check passes. The step needs to pick leaves by
their arrival and load, not only by distance, and spread the flops over
them.

Problems met
------------

``[frozen]`` with the base's final database as its start stopped, because
the sign-off command's OpenROAD cannot read the layout tool's newer schema
(``incompatible database schema revision 0.139 > 0.129``). The start is the
base's final DEF, which the flow writes from the same database. A first
repair moved one released cell by 0.054 um, which ``[frozen]`` placement
caught. The repairs now run with every released cell locked. A repair with a
setup margin on the routed ECO left 19 nets without wires; the routed repair
now mends misses only, and a step fails if any net is left without wires.
``[frozen]`` placement does not count fill: all fill cells were removed and
placed again, and only the removed logic cells are listed as changes.

Not done in this run: the release run from a clean checkout with the ECO
inside ``make signoff`` and under the release bars, the 850 MHz hand-off of
the ECO'd slice, and the layout picture that marks the ECO's cells. The
850 MHz ECO does not meet the plan's 10 ps for the top registers at SS.
