ECO clock leaves
================

Run 24 left the 850 MHz ECO over the plan's clock budget: the clock check of
own checks put the top registers 14.4 ps from the partitions' mean at SS,
where section Clocking of the Specification allows 10 ps. This run changed
the ECO's clock step and made both grades' ECO layouts again in the working
checkout from commit ``9439891``, on the layouts of release 1.2.1. It was
not a clean checkout and not under the release bars; the 1 GHz ECO's
sign-off after the change is run 26's.

Cause
-----

The scan step of run 24 hung each new flop on the register-file leaf
nearest to it by distance alone. At 850 MHz five flops went on
``clknet_leaf_25_clk``, 10 to 12 um from its nearest sink. That leaf's
released sinks already sat about 5 ps late, and the load of five flops and
their wires made them 10 to 11 ps late and the new flops 14.0 to 14.4 ps.

Change
------

A new step (``scripts/eco/leaf_offsets.tcl``) times the released slice flat
at SS and FF, on the base netlists and the sign-off run's parasitics, and
writes for each top ``clk`` leaf its sinks and their lowest and highest
offset from the partitions' mean. The scan step then takes for each new flop
the free-running ``clk`` leaves whose nearest released sink lies within
10 um of the nearest one's, estimates each leaf's arrivals from placement
with and without the flop, and scores a leaf by its worst predicted offset
over the budget (10 ps at SS, 20 ps at FF). It takes the nearest leaf that
scores 0.7 or less, else the best one. The step is deterministic: a second
850 MHz run in another build folder gave the same final DEF and netlist,
byte for byte.

Leaf offsets of the released slice (ps from the partitions' mean, lowest to
highest over all top leaves):

.. list-table::
   :header-rows: 1

   * - Grade
     - SS
     - FF
   * - 850 MHz
     - -6.8 to +6.4
     - -9.0 to +3.8
   * - 1 GHz
     - -8.9 to +6.3
     - -14.1 to +10.5

Results
-------

At 850 MHz the ten flops went on five leaves (``clknet_leaf_95``, ``26``,
``25``, ``123`` and six on ``124``), 0.4 to 2.0 um from each leaf's nearest
sink. At 1 GHz nine went on ``clknet_leaf_74`` (``clknet_leaf_72``, nearer,
scored 0.97) and ``info_cause[0]`` on ``clknet_leaf_155``, 23.6 um from its
nearest sink. The scan chains are as in run 24: at 850 MHz chain 1 is 1,914
and chain 2 1,918 flops long, at 1 GHz chain 2 is 1,921.

850 MHz, whole sign-off with ``--record`` (``-j 8``) and own checks:

.. code-block:: text

   SIGNOFF PASS sxm_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: cells_added 180, cells_removed 62, cells_resized 0, cells_moved 0, nets_rerouted 1588,
            setup_slack_ns 0.125146, hold_slack_ns 0.011582, power_mw 185.18, cell_area_um2 4216.01
   clock_check    top registers and macros from partition mean       7.3 budget   10 within   (SS)
   clock_check    top registers and macros from partition mean       9.0 budget   20 within   (FF)
   flat_timing: slow func: setup WNS 123.6 ps, fast func: hold WNS 11.6 ps
   flat_timing: fast func: stream input hold 34.6 ps, floor 10 ps, within
   6 passed, 0 failed

The top registers went from 14.4 ps (run 24) to 7.3 ps at SS; at FF they
stayed at 9.0 ps. Setup at SS is 0.5 ps lower than in run 24 and hold at FF
1.1 ps higher. The record rows of ``sxm_slice_eco`` in runs/signoff.csv are
this run's.

Run times of the 850 MHz ECO's steps at 14 threads: patch 2 s, place 3 s,
leaf offsets about 20 s, scan 15 s, route 18 s, repair 115 s, final 57 s,
GDS merge about 150 s.

The ECO's repair report times the new logic at the layout tool's own
extraction. At 850 MHz its worst path through the new logic runs from
``u_register_port.hold_addr[10]`` (``regclk``) through the released address
decode and the new gates to ``u_registers.info_index[5]`` under the
register port's 1.176 ns ``max_delay``, with 182.9 ps to spare; within
``clk`` the worst is ``u_pattern.load_capture[3]`` to ``info_index[5]``
at 127.9 ps, and the worst hold is ``core_rdata[2]`` at 44.8 ps at FF. At
1 GHz the worst is ``hold_addr[0]`` to ``info_index[5]`` under the 1 ns
``max_delay`` with 43.6 ps.

Not done in this run: the 1 GHz ECO's sign-off after the change (the
session ended during it; run 26 made it), and its own checks.

Problems met
------------

``[frozen]`` was tried again with the base's final database as its start,
under sign-off command 1.6d: it still stops with ``incompatible database
schema revision 0.139 > 0.129``, so the start stays the base's final DEF.
