Hand-off fixes and clean rebuild
================================

The views of run 12 were read back as a neighbour slice and the column would
see them, and three faults turned up. The slice was then rebuilt and signed
off from a clean checkout by ``make signoff``.

Changes after run 12
--------------------

* ``stream_out_valid`` left the east edge below lane 0, 191 um from the west
  edge's ``stream_in_valid``, so two abutted slices could not join their
  valid bits. It now leaves level with ``stream_in_valid`` at y = 205.98 um.
* 317 stream inputs of lane groups 2 and 3 showed a sending slice up to
  12.8 fF in the slow Liberty view, against the 4 fF that the constraints
  give the sender. Their hold buffers stood 44 um inside and counted as the
  port buffer. A load more than 5 um from its pin now also gets a port
  buffer at the pin: 2,156 port buffers where there were 901, and every
  stream input shows 1.01 to 1.14 fF.
* The port buffers fill the west and east strips, and the routed slice then
  broke the 0.32 ns slew limit: a scan enable trunk buffer that fed 15
  branches over the whole band (0.47 ns), flops up to 150 um from the scan
  enable leaf that they took at the first global placement (0.34 ns), and
  a partition output (0.338 ns). The east branches of each trunk get a
  repeater, a flop more than 30 um from its leaf moves to the nearest leaf
  (110 flops), emptied leaves are removed, and the tree step's slew repair
  keeps a 20% margin. The cloned gates take their test enable from a branch.
* The clock tuning first gives the driver of the earliest partition clock pin,
  or the split of its half, the slower flavour while that narrows the four
  pins' spread and keeps hold at FF at 10 ps.

The partition pins still spread 10.7 ps (SS) and 15.9 ps (FF), against the
plan's budget of 10 ps. Once routed, the spine's north split reaches its
drivers 11.5 ps earlier than the south split, and a slower north split would
take flat hold at FF below 10 ps. The row ``clock_pin_skew`` in
signoff/pending keeps it open.

Views read back
---------------

``make handoff`` built the slice's LEF and Liberty views from the final
database. The LEF's check against the routed DEF passed: 2,162 of 2,162
signal pins as in the DEF, ``stream_in_data`` on the west edge and
``stream_out_data`` on the east edge on M4 in ascending lane order from
14.796 to 399.324 um, the south edge's ports on M5 and the scan pins on M3,
the supply pins as the 74 and 29 ``VDD`` and 75 and 30 ``VSS`` straps on M8
and M9, and M1 to M7 blocked over the die.

The Liberty figures below are the worst over each port group, read at a
clock slew of 20 ps, a data slew of 15 ps and 4 fF, and count from the
``clk`` pin. A neighbour slice's budget counts from the mean clock arrival
at the registers, 296.7 ps (SS) and 175.5 ps (FF) after the pin in the
views' own sessions, so the margin against a budget is the period less
35 ps of uncertainty, the setup and that arrival, less the budget. Hold
margins are against an input delay of 0 with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Liberty figure, worst
     - SS
     - FF
     - Margin against the budget, SS / FF
   * - ``stream_in_data`` setup / hold
     - -32.1 / 202.1 ps
     - -53.8 / 130.9 ps
     - 346 / 489 ps of 530; hold 87 / 37 ps
   * - ``instr_*`` setup / hold
     - -73.7 / 197.0 ps
     - -67.1 / 126.8 ps
     - 278 / 393 ps of 640; hold 92 / 41 ps
   * - ``stream_out_data`` clock to output, latest / earliest
     - 610.1 / 458.2 ps
     - 316.5 / 259.5 ps
     - 298 / 470 ps of 530; hold 154 / 76 ps
   * - ``stream_out_valid`` clock to output, latest
     - 632.9 ps
     - 350.9 ps
     - 275 / 434 ps of 530
   * - ``clk`` clock tree path, shortest / longest
     - 289.5 / 332.7 ps
     - 167.0 / 210.4 ps
     - flat insertion 291.0 to 326.1 / 166.2 to 199.8 ps
   * - Input capacitance of ``stream_in_data``
     - 1.01 to 1.14 fF
     -
     - 4 fF assumed for a sending slice

The sign-off of the slice counts input budgets from its reference register's
late arrival for setup and early arrival for hold, about 20 ps either side of
the mean at SS, so its slacks at the inputs read up to about 20 ps less than
the margins above. On the views of run 12, timed alone with those arrivals,
the view agreed with sign-off within 4.3 ps at the inputs and 8 ps at the
outputs. The clock tree paths of the view lie 1.5 ps below and 6.6 ps above
the flat insertion at SS; the cause was not traced.

Clean rebuild
-------------

Commit ``5aeb805`` was cloned afresh with an empty ``build/`` (a link to an
empty folder) and run with an empty HOME and nothing in the environment but
PATH: ``make signoff THREADS=14 RECORD=1``. It took 33 minutes. Both levels'
final DEFs are identical to those that the figures of the Specification and
of this record were measured on, and both whole sign-offs passed with the
outline goals in. The own checks passed on the same databases: scan shift
through the 8 partition and 9 slice chains, the flat clock check, flat timing
in both modes at SS and FF, and the four-state simulation (5 of 5), the Vt
count (SLVT 0) and the floorplan checks (62 of 62 and 71 of 71).

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 10 and 11
     - Run 13
   * - Partition setup at SS / hold at FF
     - +164.3 / +12.9 ps
     - +164.3 / +12.9 ps
   * - Partition IR drop, power
     - 0.37%, 31.3 mW
     - 0.37%, 31.3 mW
   * - Partition die area (goal 8,231 um2)
     - 8,230.1 um2, no goal
     - 8,230.1 um2
   * - Slice setup at SS / hold at FF
     - +121.5 / +9.5 ps
     - +149.1 / +12.1 ps
   * - Slice IR drop VDD / VSS, power
     - 1.02% / 1.32%, 185.1 mW
     - 1.02% / 1.32%, 185.7 mW
   * - Slice die area (goal 65,552 um2)
     - 65,552 um2, no goal
     - 65,552 um2
   * - Flat func setup at SS / hold at FF
     - +119.0 / +3.4 ps
     - +150.5 / +12.0 ps
   * - Flat shift setup at SS / hold at FF
     - +272.6 / +3.4 ps
     - +301.4 / +12.0 ps
   * - Worst stream input hold at FF, flat
     - +3.4 ps
     - +23.2 ps
   * - Top registers from the partitions' mean, SS / FF
     - 17.3 / 21.5 ps
     - 6.5 / 10.3 ps
   * - Partition clock pins, spread SS / FF
     - 7.4 / 9.2 ps
     - 10.7 / 15.9 ps
   * - Slice skew, nominal / with derates, SS
     - 42.5 / 70.4 ps
     - 35.1 / 65.9 ps
   * - Latest insertion with derates, SS
     - 315.2 ps
     - 342.4 ps
   * - Placed cells
     - 4 x 23,195 + 30,220 = 123,000
     - 4 x 23,195 + 31,947 = 124,727
   * - Vt mix of the routed slice
     - RVT 136,194, LVT 4,520 (all netlists)
     - RVT 119,539, LVT 5,188, SLVT 0
   * - Mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

.. code-block:: text

   goals die_area_um2 8230.1 (at most 8231)
   SIGNOFF PASS sxm_lane_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.1491 ns (at least 0), u_group2/scan_out[5] to u_group1/scan_in[5]
   slack hold/func/FF 0.012111 ns (at least 0), u_middle.switch_input[259]$_DFF_P_/QN to u_middle.switch_input[0]$_DFF_P_/SI
   ir drop/VSS 1.3214 % (at most 2), 9.25 mV at u_group1 (80.919, 104.405)
   goals die_area_um2 65552 (at most 65552)
   SIGNOFF PASS sxm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: failed: none
   5 passed, 0 failed
   all netlists: RVT 191354, LVT 6981, SLVT 0, SRAM 0, other 60
   SLVT CHECK PASS
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed

The Vt count line covers every netlist that the build holds, synthesis and
placement ones included, and so does the figure of runs 10 and 11 in the
table. The figure of run 13 there is the routed slice alone.
