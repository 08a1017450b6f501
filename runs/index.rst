Runs
====

Each run that decided something has a record of its own. Timing is at the
slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold,
with 5% OCV and the SDC's uncertainty. Placement figures use ideal clocks and
estimated wires, later stages propagated clocks and extracted or global-route
wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Commit
   * - 01
     - both
     - synthesis
     - +132.4 / +91.6
     - 0
     - not run
     - not run
     - not run
     - 18,982 / 12,966
     - ``08ab683``
   * - 02
     - partition, top (depth 64)
     - placement
     - +185.5 / +88.9
     - 0 / 0
     - not run
     - not run
     - not run
     - 20,581 / 25,627
     - ``c9a82d1``
   * - 02b
     - top (depth 128)
     - placement
     - +115.2
     - 0
     - not run
     - not run
     - not run
     - 43,475
     - ``44e7874``
   * - 03
     - partition
     - sign-off (ir, electrical, record failed)
     - +181.4
     - 0
     - +12.9
     - 1,506, within free tracks
     - 0
     - 23,464
     - ``5aa0bb5``
   * - 04
     - top (depth 128)
     - global route (failed)
     - -239.9
     - -10,416
     - -7.0
     - 176,391 tracks over 115%
     - not run
     - 46,850
     - ``4d0e47e``
   * - 04b
     - top (depth 64)
     - global route (failed), scratch run
     - +104.6
     - 0
     - 0.0
     - 14,484 tracks over 115%
     - not run
     - 28,985
     - ``9ff1656``
   * - 05
     - partition
     - power and IR sign-off checks
     - +164.7
     - 0
     - +12.7
     - within free tracks
     - 0
     - 23,199
     - ``ee35d96``
   * - 06
     - partition
     - whole sign-off: SIGNOFF PASS
     - +164.3
     - 0
     - +12.9
     - within free tracks
     - 0
     - 23,195
     - ``ee35d96``
   * - 07
     - top (depth 64)
     - routed, GDS
     - +152.9
     - 0
     - +12.4
     - 342 after iterations, all free
     - 0 router violations
     - 29,689
     - ``5f54fcb``
   * - 08
     - top (depth 64)
     - whole sign-off: 28 checks pass, ir fails
     - +125.3
     - 0
     - +2.7
     - all free
     - 0
     - 29,905
     - ``0703323``
   * - 09
     - top (depth 64)
     - drop analysis of grid variants on the run 08 database
     - not run
     - not run
     - not run
     - not run
     - not run
     - 29,905
     - ``0703323``
   * - 10
     - both (depth 64)
     - whole sign-off: SIGNOFF PASS on both levels
     - +164.3 / +140.6
     - 0 / 0
     - +12.9 / +7.7
     - all free
     - 0
     - 23,195 / 30,374
     - ``a098a7d``
   * - 11
     - top (depth 64)
     - clock balance, whole sign-off: SIGNOFF PASS
     - +121.5
     - 0
     - +9.5
     - all free
     - 0
     - 30,220
     - ``0ed2ed3``
   * - 12
     - top (depth 64)
     - cloned clock gates, clock tuning, stream hold margin: SIGNOFF PASS
     - +150.2
     - 0
     - +9.6
     - all free
     - 0
     - 30,613
     - ``d51455f``
   * - 13
     - both (depth 64)
     - hand-off fixes, clean make signoff: SIGNOFF PASS on both levels
     - +149.1
     - 0
     - +12.1
     - all free
     - 0
     - 31,947
     - ``5aeb805``
   * - 14
     - both (depth 64)
     - release 1.0, make signoff RELEASE=1 and make handoff: SIGNOFF PASS
     - +149.1
     - 0
     - +12.1
     - all free
     - 0
     - 31,947
     - ``c8238b2``
   * - 15
     - both (depth 64)
     - flow extraction against sign-off's, flat clock check
     - +149.1
     - 0
     - +12.1
     - all free
     - 0
     - 31,947
     - ``dd63ca8``
   * - 16
     - top (depth 64)
     - symmetric clock spine drawn on M7, sign-off slack, electrical, parasitics, routing
     - +133.0
     - 0
     - +11.3
     - all free
     - 0
     - 32,358
     - ``ccbfc94``
   * - 17
     - both (depth 64)
     - release 1.1, make signoff RELEASE=1 and make handoff: SIGNOFF PASS
     - +127.7
     - 0
     - +11.9
     - all free
     - 0
     - 30,588
     - ``fa754fd``
   * - 18
     - both (depth 64), 1 GHz
     - run 17's layout timed flat at 1.000 ns by path class
     - +37.6
     - 0
     - +11.9
     - not run
     - not run
     - 30,588
     - ``d2396a3``
   * - 19
     - both (depth 64), 1 GHz
     - 1 GHz grade: partition SIGNOFF PASS; slice open on the locked bench's ``test=errors``
     - +47.4 / +59.5
     - 0
     - +14.2 / +10.1
     - all free
     - 0
     - 31,638
     - ``098b855``
   * - 20
     - both (depth 64), both grades
     - release 1.2: 850 MHz SIGNOFF PASS under the release bars; 1 GHz partition SIGNOFF PASS, slice open on ``test=errors``
     - +127.7 / +59.5
     - 0
     - +11.9 / +10.1
     - all free
     - 0
     - 30,588 / 31,638
     - ``fe295fc``
   * - 21
     - both (depth 64), 1 GHz
     - release 1.2, 1 GHz rerun: partition SIGNOFF PASS; slice SIGNOFF OPEN on ``test=errors``; own checks 6 of 6; hand-off
     - +47.4 / +59.5
     - 0
     - +14.2 / +10.1
     - all free
     - 0
     - 31,638
     - ``75bb369``
   * - 22
     - testbench, RTL of both levels
     - twelve runs at 1.176, 1.000 and 0.800 ns at depths 64 and 128, all pass; bench, coverage and mutants of all four configurations pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``a7f7a05``

   * - 23
     - both (depth 64), both grades
     - release 1.2.1: SIGNOFF PASS at both levels and both grades under the release bars; own checks 6 of 6 each; hand-off; site check
     - +127.7 / +59.5
     - 0
     - +11.9 / +10.1
     - all free
     - 0
     - 30,588 / 31,638
     - ``b87f731``

   * - 24
     - top (depth 64), both grades, ECO
     - ERROR_INFO ECO on the released slices: SIGNOFF PASS of both ECO configurations (no release bars), frozen placement and clock tree kept; own checks 6 of 6 at 1 GHz, 5 of 6 at 850 MHz (top registers 14.4 ps at SS)
     - +125.6 / +39.7
     - 0
     - +10.5 / +9.1
     - not run
     - 0
     - 178 / 174 added
     - ``7131010``

   * - 25
     - top (depth 64), both grades, ECO
     - ECO clock leaves chosen by the released leaves' offsets: 850 MHz ECO SIGNOFF PASS (no release bars), own checks 6 of 6, top registers 7.3 ps at SS; 1 GHz ECO layout only
     - +125.1 / not run
     - 0
     - +11.6 / not run
     - not run
     - 0
     - 180 / not run added
     - ``9439891``

   * - 26
     - both (depth 64), both grades, base and ECO
     - release 1.3: SIGNOFF PASS of both levels and of the ECO'd slice at both grades under the release bars; own checks 6 of 6 each; hand-off of the ECO'd slice; site checks; base DEFs as in release 1.2.1
     - +125.1 / +45.8 (ECO)
     - 0
     - +11.6 / +10.2 (ECO)
     - all free
     - 0
     - 180 / 175 added
     - ``fbf23f4``

   * - 27
     - both (depth 64), both grades, base and ECO
     - release 1.3.1: the reset mends as a second ECO patch; SIGNOFF PASS of both levels and of the ECO'd slice at both grades under the release bars; own checks 6 of 6 each; Vt count of the ECO'd netlists; hand-off of the ECO'd slice; site checks
     - +122.0 / +10.0 (ECO)
     - 0
     - +11.8 / +10.1 (ECO)
     - all free
     - 0
     - 190 / 164 added
     - ``16599af``

Records:

.. toctree::

   01_first_synthesis
   02_first_placement
   03_partition_back_end
   04_slice_routing
   05_partition_ir
   06_partition_signoff
   07_slice_routing_64
   08_slice_signoff
   09_slice_ir
   10_signoff_both_levels
   11_clock_balance
   12_clock_offset
   13_clean_rebuild
   14_release_1_0
   15_extraction_correlation
   16_clock_spine
   17_release_1_1
   18_1ghz_starting_point
   19_1ghz_closure
   20_release_1_2
   21_release_1_2_1ghz
   22_bench_clock_ratio
   23_release_1_2_1
   24_error_info_eco
   25_eco_clock_leaves
   26_release_1_3
   27_release_1_3_1
