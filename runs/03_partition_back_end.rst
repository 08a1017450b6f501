Partition clock tree, routing and first sign-off
================================================

The partition was taken from placement through the clock tree, routing, fill
and the GDS merge on the flow of commit ``5aa0bb5``, after the staging banks
moved to its ends (commit ``aaac25d``). Timing is from the flow's own
extraction at each corner with 5% OCV.

With the bank stacks beside the corner turn, global routing overflowed by
49,390 tracks on M2, M4 and M6. The banks block M1 to M4 over the whole core
height, and 2,125 nets crossed the west stack and 1,664 the east one with only
M6 free. No setting of the routing stage closed it (38,290 tracks with no layer
adjustment at all). With the stacks at the ends only the stream pins' nets
cross them, on M6, and the first global route overflowed by 1,223 tracks, all
within the router's free tracks. Detailed routing ended with no violation
after eight iterations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - Router violations
     - Cells
   * - Clock tree
     - +174.9 / +308.4
     - +31.3 / +15.0
     -
     -
     - 2,358 hold buffers, 130 clock buffers
   * - Global route
     - +176.6 / +310.5
     - +30.0 / +14.0
     - 1,506 (within free tracks)
     -
     - 44 more hold buffers
   * - Final, extracted
     - +181.4 / +313.8
     - +28.2 / +12.9
     -
     - 0
     - 23,464 placed, 54% utilization

The clock insertion with derates is 137.3 to 177.9 ps at the slow corner and
76.8 to 105.0 ps at the fast one, against the partition's budget of 280 ps.

The first whole sign-off run (31 minutes, four cores) passed 25 checks and
failed three:

.. code-block:: text

   FAIL  ir           drop/VDD 1.43% (10.0 mV), drop/VSS 1.34% (9.4 mV), limit 1.0%
   FAIL  electrical   port_buffers: egr_start met the clock gate beside a setup repair buffer
   FAIL  record       no row in runs/signoff.csv
   figures: setup func SS 0.201 ns, FF 0.320 ns; hold func SS 0.032 ns, FF 0.0136 ns;
            shift setup SS 0.845 ns; clock latency 0.156 ns, skew 0.013 ns;
            power 31.2 mW; 23,460 placed cells; DRC 0

The drop is worst at ``u_transposer.g_bank[3]``. The four banks draw 26.8 of
the 31.2 mW through their M4 pin stripes, which meet the M5 straps only every
5.4 um, and the logic alone drops 0.63%. The port buffer miss was mended in
the clock-tree stage, which now buffers every port whose net reaches anything
but a buffer or inverter. The drop is open in the pending list.
