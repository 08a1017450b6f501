Slice IR drop
=============

Run 08 failed the slice's drop at 6.52% on VDD and 7.07% on VSS against the
top's share of 2.0%. The worst nodes were the partitions'. The drop analysis
draws a partition's current at the centre of each of its M6 supply pins, so
each outer partition put 46 mA on 11 points a rail, all at x = 80.92 um. The
nearest VDD M7 strap was 1.7 um away, and the current files show 5.7 mA on
that stretch of a 0.288 um M6 pin. Above M7, the M8 and M9 straps of a net
came every 21.6 um, and one bump point carried 19.5 mA.

Each variant below rebuilt the top's grid on the routed database of run 08
and ran the router's static drop analysis with the same instance power, layer
resistances and bump points as sign-off. The bump rows of run 08 were VSS at
24 um and VDD at 48 um, 48 um apart for each net, with one strap under each
pad. Setting a group of layers to a near-zero resistance showed where the drop
built up. With the third variant, ideal M8 and M9 left 0.67% at the
partitions, so most of the drop lay in the upper mesh. With an ideal grid
above M6, one top cell above a pattern macro still dropped 1.7%. The core's
M5 straps stopped at the macro's halo, and the rows next to the macro were
fed along M1.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - run 08 grid and bumps
     - 6.52%
     - 7.07%
   * - M8 and M9 of a net every 10.8 um
     - 4.70%
     - 4.24%
   * - and M7 every 5.4 um, a VDD strap on the centre line
     - 3.56%
     - 3.35%
   * - and bump columns about the centre line, M8 and M9 2.0 um wide
     - 2.20%
     - 2.49%
   * - and bump rows from 12 um, pattern macro halo on pin edges only
     - 1.24%
     - 2.23%
   * - M8 and M9 of a net every 5.4 um (1.6 um wide), M7 pair straddling
       the centre line every 5.4 um
     - 1.04%
     - 1.47%
   * - and each pad on the three straps of its net under it
     - 0.92%
     - 1.17%
   * - the same with the pattern macro halo on all edges
     - 1.78%
     - 1.17%
   * - the same with M7 every 10.8 um (kept)
     - 1.02%
     - 1.33%
   * - kept, with VSS pads staggered 24.3 um west of the VDD columns
     - 1.02%
     - 1.77%

The kept grid and bump plan are in the Specification, section Top Grid and
Bumps. M7 stays at its run 08 pitch, so the top's signal tracks on M7 are
unchanged, and only its offset moves. The staggered bumps, which keep the run
08 spacing between VDD and VSS pads, left too little margin on VSS.

These figures come from the analysis of a rebuilt grid on an old routing and
are not sign-off results. Run 10 gives the sign-off of the rebuilt slice.
