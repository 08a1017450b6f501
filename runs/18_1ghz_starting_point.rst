1 GHz Starting Point
====================

Release 1.1's layout (run 17, both levels' final netlists and sign-off
parasitics) was timed flat at 1.000 ns, with the slice's constraints of both
modes changed only in the ``clk`` period and the ``regclk``/``clk`` bound.
Each class of path was timed apart by ``scripts/flat_classes.tcl``, at SS and
FF, in ``func`` and ``shift``. Nothing was rebuilt.

No class has a failing endpoint at either corner or in either mode. The
slice as built for 850 MHz already meets 1.000 ns flat, with +37.6 ps of setup
at SS.

.. list-table:: Flat timing by path class at 1.000 ns, ``func`` (ps)
   :header-rows: 1

   * - Class
     - Setup WNS (SS)
     - Hold WNS (SS)
     - Hold WNS (FF)
     - Failing endpoints
   * - Inside a partition
     - +37.6
     - +39.7
     - +12.9
     - 0
   * - Partition to band
     - +235.7
     - +73.2
     - +33.2
     - 0
   * - Band to partition
     - +178.2
     - +110.1
     - +43.2
     - 0
   * - Inside the top
     - +118.1
     - +38.2
     - +11.9
     - 0
   * - Pattern macro outputs
     - +147.3
     - +155.2
     - +175.0
     - 0
   * - Pattern macro inputs
     - +141.2
     - +102.9
     - +22.6
     - 0
   * - Stream inputs
     - +43.7
     - +84.6
     - +34.7
     - 0
   * - Stream outputs
     - +63.6
     - +92.9
     - +47.2
     - 0
   * - Instruction port and ``rst_n``
     - +49.0
     - +75.8
     - +35.4
     - 0
   * - Register port inputs
     - +5,032.7
     - +72.1
     - +24.6
     - 0
   * - Register port outputs
     - +5,402.6
     - +263.5
     - +129.4
     - 0

TNS is 0 in every class. In ``shift`` every setup figure is above 155 ps and
the hold figures equal those of ``func``.

Why the level figures looked worse
----------------------------------

Taking 176 ps off each level's 850 MHz slack gives about -12 ps for the
partition and -50 ps for the slice. Neither is a path that the slice has.

- The partition's worst path at 850 MHz (+164.3 ps) is ``ing_start`` into the
  ingress clock gate's enable, behind an input budget of 700 ps. The top's
  real share of that crossing is 267 ps (``u_group0``), so at 1 GHz the
  partition's figure is set by its budget, not by its logic. The budgets are
  derived again from this run (section 1 GHz Grade of the Specification).
- The slice's worst paths at 850 MHz (+127.7 ps) run from the lockup latch at
  the end of one partition's scan chain to the next partition's scan input.
  They have half a cycle, so they lose only 88 ps at 1 GHz.

The three worst paths
---------------------

The worst setup path is the same in every copy: the transposer's drain
column register through the write-data mux into a staging bank. Its logic is
RVT but for two LVT ORs, and the staging macro is clocked 40 ps ahead of the
register that launches.

.. code-block:: text

   partition_internal setup: slack 37.6 ps, u_group0/u_transposer.drain_columns_q$_SDFFE_PP0P_/QN -> u_group0/u_transposer.g_bank[3].u_bank.u_bank/wdata_in[60]
       arrival   delta   kind pin                                        cell                 Vt    fanout
       444.1      +444.1 cell u_group0/u_transposer.drain_columns_q.../QN SDFHx2_ASAP7_75t_R   RVT   12
       489.2       +44.8 cell u_group0/_19240_/Y                          INVx1_ASAP7_75t_R    RVT   6
       541.3       +52.0 cell u_group0/_19254_/Y                          OR2x2_ASAP7_75t_L    LVT   4
       609.8       +64.4 cell u_group0/_19257_/Y                          OR2x4_ASAP7_75t_L    LVT   14
       689.2       +77.5 cell u_group0/load_slew26089/Y                   BUFx5_ASAP7_75t_R    RVT   29
       775.5       +76.8 cell u_group0/_20255_/Y                          OA332x1_ASAP7_75t_R  RVT   1
       865.3       +89.8 cell u_group0/_20256_/Y                          OA211x2_ASAP7_75t_R  RVT   2
       943.2       +72.3 cell u_group0/_20550_/Y                          AO32x1_ASAP7_75t_R   RVT   3
       1038.3      +94.9 cell u_group0/_20815_/Y                          AO32x1_ASAP7_75t_R   RVT   1
       1171.6     +129.2 cell u_group0/_20816_/Y                          INVx1_ASAP7_75t_R    RVT   1
       1179.3       +7.8 wire u_group0/u_transposer.g_bank[3].u_bank.u_bank/wdata_in[60]
       clock arrival at the launching register 318.1 ps (CLK), at the capturing register 278.1 ps (rclk)
   (u_group3 +37.6 ps and u_group1 +37.6 ps: the same path)

The worst stream path is ``stream_in_valid`` into ``u_group0``'s
``in_valid_q`` (+43.7 ps): five top buffers carry it about 200 um to the far
partition. The worst path inside the top is the pattern table's load capture
into its write buffer (+118.1 ps), a chain of AND gates and repeaters.

Hold at FF is as at 850 MHz, since no hold check depends on the period:
+11.9 ps inside the top, +12.9 ps inside a partition, +33.2 ps from the
partitions to the band and +43.2 ps back.
