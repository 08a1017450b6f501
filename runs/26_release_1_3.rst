Release 1.3
===========

This run took one clean clone of commit ``fbf23f4``, placed beside the
locked copies, with an empty build folder and nothing but ``PATH`` in the
environment. In that one checkout it ran, in this order, ``make signoff
GRADE=1ghz THREADS=14 RELEASE=1``, ``make handoff GRADE=1ghz THREADS=14``,
``make eco-pictures GRADE=1ghz``, ``make signoff THREADS=14 RELEASE=1``,
``make handoff THREADS=14``, ``make eco-pictures``, ``make site-check`` and
``make site-check-bad``. ``make signoff`` builds both levels, signs them off,
runs the own checks, then makes the ERROR_INFO ECO on the slice, signs the
ECO'd slice off with its own configuration, and runs its own checks and its
site check. The whole sequence took 3 h 32 min: 107 minutes for the 1 GHz
grade's ``make signoff``, under a minute each for its hand-off and
pictures, 104 minutes for the 850 MHz grade's, and under a minute each for the
rest.

A first attempt from commit ``5c09566`` stopped at the 850 MHz hand-off,
after that grade's ``make signoff`` had passed. The hand-off points the
top's parasitics at the ECO'd slice, and the rule for the ECO's leaf offsets
took those names for the released slice's, so make timed the ECO'd slice as
the base, failed on its partly annotated nets, and removed the offsets; the
pictures step then began to make the ECO again. Commit ``fbf23f4`` names the
released slice's netlists and parasitics apart in that rule, and this run
started again from an empty build folder.

Base DEFs
---------

The final DEFs of both base levels at both grades are byte for byte those
of release 1.2.1 (run 23), and the 850 MHz ECO'd slice's equals that of run
25, made in the working checkout. The layout pictures that ``make
eco-pictures`` wrote are byte for byte the committed ones.

.. code-block:: text

   9923ba6e26f9b08aca1339744e857cde  build/sxm_lane_group/final/final.def
   402d07f68785b9da46bc800ba93647d5  build/sxm_lane_group_1ghz/final/final.def
   7a738f626cfd29f772d2ca2d8502f87b  build/sxm_slice/final/final.def
   af9a8db34dc3652b66115d776c8479a2  build/sxm_slice_1ghz/final/final.def
   7b52acaba8ddc69656ec066f1e3ebfff  build/sxm_slice_1ghz_eco/final/final.def
   6a3d0f81d71e7061112a07960328360a  build/sxm_slice_eco/final/final.def

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - 850 MHz
     - 1 GHz
   * - Partition (``sxm_lane_group``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Base slice (``sxm_slice``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ECO'd slice (``sxm_slice_eco``, ``sxm_slice_1ghz_eco``)
     - SIGNOFF PASS, 31 checks, frozen and record among them
     - SIGNOFF PASS, 31 checks, frozen and record among them
   * - Own checks of the base slice and the ECO'd slice
     - 6 of 6 and 6 of 6
     - 6 of 6 and 6 of 6
   * - Site check of the ECO'd slice against the base
     - same size and every pin
     - same size and every pin

ECO figures
-----------

The ``[frozen]`` figures, slack, area and power are the sign-off command's;
the chain lengths are the scan shift check's on the final netlists; the
clock offsets are the flat clock check's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Cells added, removed
     - 180, 62
     - 175, 61
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets routed again
     - 1,588
     - 1,788
   * - Setup at SS, base to ECO (ps)
     - +127.7 to +125.1
     - +59.5 to +45.8
   * - Hold at FF, base to ECO (ps)
     - +11.9 to +11.6
     - +10.1 to +10.2
   * - Top cell area (um2)
     - 4,201.1 to 4,216.0
     - 4,442.3 to 4,456.7
   * - Power (mW)
     - 185.2 to 185.2
     - 218.6 to 218.6
   * - Top registers from the partitions' mean, SS and FF (ps)
     - 6.8 and 9.0 to 7.3 and 9.0
     - 8.9 and 14.1 to 8.6 and 13.8
   * - Chains that changed
     - 1: 1,911 to 1,914; 2: 1,911 to 1,918
     - 2: 1,911 to 1,921
   * - ECO layout stage, from the patch to the GDS
     - about 4.7 min (patch 27 s, place 4 s, offsets 9 s, scan 11 s,
       route 13 s, repair 104 s, final 55 s, GDS 60 s)
     - about 5.5 min (patch 31 s, place 5 s, offsets 13 s, scan 21 s,
       route 30 s, repair 117 s, final 54 s, GDS 57 s)

At 1 GHz the scan step hung nine flops on ``clknet_leaf_74_clk``, 2.3 to
4.6 um from its nearest sink, and ``info_cause[0]`` on
``clknet_leaf_155_clk``, 23.6 um from its nearest sink, each within 0.7 of
the budgets by the step's estimate. At 850 MHz the flops went on five leaves
as in run 25.

The record rows of ``sxm_slice_1ghz_eco`` were run 24's, made before the
leaf change of run 25, and this run's figures lay within their bounds (the
record check passed): setup 45.8 ps against 39.7 recorded, within 20 ps;
hold 10.2 ps against 9.1; area, power and wire length within 0.1%. After the
release steps, ``signoff run signoff/sxm_slice_1ghz_eco.toml --only
size,placement,routing,power,slack --record`` on this run's build wrote
this run's figures into those rows (SIGNOFF PARTIAL, 5 passed, as an
``--only`` run gives).

Worst path through the new logic
--------------------------------

The ECO's repair step reports, after its last repair, the worst path that
ends at a new or changed register, timed by the layout tool on its own
extraction at SS (``build/sxm_slice_1ghz_eco/repair/new_logic_repaired.rpt``).
At 1 GHz it starts at ``u_register_port.hold_addr[0]`` on ``regclk`` and ends
at ``u_registers.info_index[5]``, under the register port's 1 ns
``max_delay``:

.. code-block:: text

   Delay   Time   Stage (cell, Vt)                     Logic
   103.7  103.7   hold_addr[0] clock to QN (SDFHx1, R)  released
    61.2  164.9   _17099_ INVx1, R                      released
    56.2  221.1   _17100_ AND2x2, R                     released
    47.2  268.4   _17101_ INVx1, R                      released
    65.2  333.5   _17102_ OR3x1, R                      released
    65.9  399.5   _17108_ AO331x1, R                    released
    50.9  450.3   _17109_ AND4x1, L                     released
    50.1  500.4   eco_18746 AND3x2, L                   new
    23.7  524.1   eco_18747 INVx6, L                    new
    27.2  551.3   eco_24315 NOR2x2, L                   new
    32.7  584.0   eco_rebuffer331430 BUFx6f, L          new (repair)
    61.6  645.5   eco_24332 AO21x2, L                   new
    61.9  707.4   eco_24346 AND3x4, L                   new
    53.6  761.0   eco_24347 AO32x1, L                   new
    28.6  789.6   eco_rebuffer331434 BUFx6f, L          new (repair)
    48.1  837.6   eco_24348 AND3x4, L                   new
    19.2  856.9   eco_24351 INVx5, L                    new
    34.2  891.0   eco_24380 AO32x1, L                   new
    28.7  919.7   eco_rebuffer331445 BUFx6f, L          new (repair)
     6.9  926.6   info_index[5] D, wire                 new flop
                  required 1000.0 - setup 29.7 = 970.3; slack +43.6 ps

Six released gates decode the register port's held address; the new
logic takes it from there, since whether ERROR_INFO loads depends on that
cycle's write of 1s to ERROR (section Error Info of the Interface). Within
``clk`` the worst path through the new logic is ``u_pattern.queued[5]`` to
``info_index[6]`` with 49.2 ps, and the worst hold at FF is the scan input
of ``info_cause[0]`` with 25.8 ps (the repair step's log).

At 850 MHz the same report gives the path of run 25, unchanged: from
``u_register_port.hold_addr[10]`` on ``regclk`` through eight released gates
(the address decode and its buffers, 622.8 ps with the launching flop) and
ten new ones (337.6 ps with the last wire) to ``u_registers.info_index[5]``, under the register port's
1.176 ns ``max_delay`` with 182.9 ps to spare. Within ``clk`` the worst is
``u_pattern.load_capture[3]`` to ``info_index[5]`` with 127.9 ps, and the
worst hold at FF is ``u_registers.core_rdata[2]`` with 44.8 ps.

.. code-block:: text

   Delay   Time   Stage (cell, Vt)                     Logic
    96.0   96.0   hold_addr[10] clock to QN (SDFHx1, R) released
    72.4  168.4   _18653_ AND4x2, R                     released
    94.9  263.2   _18654_ AND5x1, R                     released
    56.7  320.0   rebuffer337697 BUFx3, R               released
    45.8  365.8   _18715_ AO32x1, R                     released
    18.6  384.4   _18716_ INVx1, R                      released
    77.7  462.0   _18719_ OA21x2, R                     released
    72.3  534.4   rebuffer337715 BUFx5, R               released
    88.4  622.8   _24076_ INVx1, R                      released
    47.3  670.1   eco_18747 OR3x2, L                    new
    31.0  701.1   eco_rebuffer343896 BUFx6f, L          new (repair)
    25.7  726.8   eco_24326 NOR2x2, L                   new
    28.6  755.4   eco_rebuffer343908 BUFx6f, L          new (repair)
    27.1  782.4   eco_24331 AO21x1, L                   new
    24.6  807.1   eco_24338 AND4x1, L                   new
    38.1  845.2   eco_24339 AND3x4, L                   new
    18.5  863.7   eco_24341 INVx5, L                    new
    50.2  913.9   eco_24369 AO32x2, L                   new
    37.2  951.1   eco_rebuffer343904 BUFx6f, L          new (repair)
     9.4  960.4   info_index[5] D, wire                 new flop
                  required 1176.0 - setup 32.7 = 1143.3; slack +182.9 ps

Excerpts
--------

1 GHz, ``make signoff GRADE=1ghz THREADS=14 RELEASE=1``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sxm_lane_group_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sxm_slice_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: sxm_lane_group passed, 8 chains of 341 342 342 342 342 342 342 342 flops
   scan_shift: sxm_slice passed, 9 chains of 1907 1911 1911 1912 1911 1911 1911 1912 82 flops
   clock_check    top registers and macros from partition mean       8.9 budget   10 within
   clock_check    top registers and macros from partition mean      14.1 budget   20 within
   flat_timing: slow func: setup WNS 56.1 ps TNS 0.0 ps, hold WNS 28.8 ps TNS 0.0 ps
   flat_timing: slow func: stream input hold 80.1 ps, floor 10 ps, within
   flat_timing: fast func: setup WNS 204.4 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 29.3 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         32.8          0.0        0
   flat_classes: fast func: band_to_partition    hold         44.5          0.0        0
   2 passed, 0 failed
   6 passed, 0 failed
   all netlists: RVT 189112, LVT 5331, SLVT 0, SRAM 0, other 60
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed
   eco_patch: 554 of 15342 ends differ in structure; proving each
   eco_patch: 543 ends proved equal by function, 11 differ
   eco_patch: 10 new registers: u_registers.info_cause[0], u_registers.info_cause[1], u_registers.info_cause[2], u_registers.info_index[0], u_registers.i
   eco_patch: 11 changed registers: u_registers.core_rdata[0], u_registers.core_rdata[16], u_registers.core_rdata[17], u_registers.core_rdata[18], u_regi
   ECO scan: chains of 543 543 543 544 543 543 543 544 82 top flops before, 543 543 553 544 543 543 543 544 82 after
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 250 s
      note: placement: frozen.except allows 61 changes
      note: clock_tree: frozen.except allows 10 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sxm_slice_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan_shift: sxm_lane_group passed, 8 chains of 341 342 342 342 342 342 342 342 flops
   scan_shift: sxm_slice passed, 9 chains of 1907 1911 1921 1912 1911 1911 1911 1912 82 flops
   clock_check    top registers and macros from partition mean       8.6 budget   10 within
   clock_check    top registers and macros from partition mean      13.8 budget   20 within
   flat_timing: slow func: setup WNS 42.3 ps TNS 0.0 ps, hold WNS 28.9 ps TNS 0.0 ps
   flat_timing: slow func: stream input hold 81.8 ps, floor 10 ps, within
   flat_timing: fast func: setup WNS 204.6 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 29.2 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         32.6          0.0        0
   flat_classes: fast func: band_to_partition    hold         44.5          0.0        0
   2 passed, 0 failed
   6 passed, 0 failed
   site_check: sxm_slice passed, the same size and pins as the reference

850 MHz, ``make signoff THREADS=14 RELEASE=1``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sxm_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sxm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift: sxm_lane_group passed, 8 chains of 341 342 342 342 342 342 342 342 flops
   scan_shift: sxm_slice passed, 9 chains of 1907 1911 1911 1912 1911 1911 1911 1912 82 flops
   clock_check    top registers and macros from partition mean       6.8 budget   10 within
   clock_check    top registers and macros from partition mean       9.0 budget   20 within
   flat_timing: slow func: setup WNS 126.1 ps TNS 0.0 ps, hold WNS 38.2 ps TNS 0.0 ps
   flat_timing: slow func: stream input hold 84.6 ps, floor 10 ps, within
   flat_timing: fast func: setup WNS 331.7 ps TNS 0.0 ps, hold WNS 11.9 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 34.7 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         33.2          0.0        0
   flat_classes: fast func: band_to_partition    hold         43.2          0.0        0
   2 passed, 0 failed
   6 passed, 0 failed
   all netlists: RVT 186982, LVT 7139, SLVT 0, SRAM 0, other 60
   check_floorplan: 62 passed, 0 failed
   check_floorplan: 71 passed, 0 failed
   eco_patch: 584 of 15342 ends differ in structure; proving each
   eco_patch: 573 ends proved equal by function, 11 differ
   eco_patch: 10 new registers: u_registers.info_cause[0], u_registers.info_cause[1], u_registers.info_cause[2], u_registers.info_index[0], u_registers.i
   eco_patch: 11 changed registers: u_registers.core_rdata[0], u_registers.core_rdata[16], u_registers.core_rdata[17], u_registers.core_rdata[18], u_regi
   ECO scan: chains of 543 543 543 544 543 543 543 544 82 top flops before, 543 546 550 544 543 543 543 544 82 after
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 326 s
      note: placement: frozen.except allows 62 changes
      note: clock_tree: frozen.except allows 10 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sxm_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan_shift: sxm_lane_group passed, 8 chains of 341 342 342 342 342 342 342 342 flops
   scan_shift: sxm_slice passed, 9 chains of 1907 1914 1918 1912 1911 1911 1911 1912 82 flops
   clock_check    top registers and macros from partition mean       7.3 budget   10 within
   clock_check    top registers and macros from partition mean       9.0 budget   20 within
   flat_timing: slow func: setup WNS 123.6 ps TNS 0.0 ps, hold WNS 37.2 ps TNS 0.0 ps
   flat_timing: slow func: stream input hold 84.5 ps, floor 10 ps, within
   flat_timing: fast func: setup WNS 329.9 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
   flat_timing: fast func: stream input hold 34.6 ps, floor 10 ps, within
   flat_classes: fast func: partition_to_band    hold         32.7          0.0        0
   flat_classes: fast func: band_to_partition    hold         43.1          0.0        0
   2 passed, 0 failed
   6 passed, 0 failed
   site_check: sxm_slice passed, the same size and pins as the reference

Hand-off and site:

.. code-block:: text

   handoff: sxm_lane_group_1ghz passed its sign-off
   handoff: sxm_slice_1ghz_eco passed its sign-off
   handoff: sxm_lane_group passed its sign-off
   handoff: sxm_slice_eco passed its sign-off
   eco_image: 180 listed ECO cells, 180 in the layout
   eco_image: wrote runs/slice_eco_layout.png and runs/slice_eco_detail.png
   site_check: sxm_lane_group passed, the same size and pins as the reference
   site_check: sxm_slice passed, the same size and pins as the reference
   site_check: FAIL: 3 pins differ in direction, use, layer or shape, first VDD
   site_check fails on the slice abstract with two lanes swapped, as it must

Not done in this run: nothing that the release steps name was left out.
