Slice routing at depth 128
==========================

The slice was placed, given its clock tree and globally routed on the final
views of the partition, at PATTERN_DEPTH 128, on the flow of commit
``4d0e47e``. Placement met setup with +112.0 ps, and after the clock tree
the slow corner had +72.2 ps of setup and +15.0 ps of hold, with the slice
insertion at 334 ps and the four partition clock pins within 7.7 ps. Global
routing then failed.

.. code-block:: text

   [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill,
     up to 602% near (84.4, 231) um
   [ERROR GRT-0116] Global routing finished with congestion.
   setup on the global routes: -239.9 ps (TNS -10,416 ps), hold at FF -7.0 ps

Most of the overflow sits in the 8.3 um logic column between the first two
pattern macro pairs, which 6,194 nets must cross over 3,838 tracks. In a box of
16 x 30 um there stood 1,250 repeaters, 786 of them on pattern macro read
data. The pattern table's 3,584 read bits meet their set select, the select
output registers and the write buffer in the band's narrow logic columns, and
over the macros only M5 to M7 are free, with M6 the one horizontal layer. The
repeaters are not an estimate artifact: on the global routes the 40 longest
repeater nets carry 1.41 times the load and 1.72 times the wire delay that
placement estimated.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tracks over 115% at global route
   * - Plan floorplan
     - 217,369
   * - Channels between stacked macro rows (kept)
     - 116,008 to 176,391 (moves with the partition views)
   * - Both sets of each macro index on one column
     - 194,781
   * - Same, repeaters removed and repaired at M6 wire values
     - 141,542
   * - Four macros a row in four rows
     - 120,864
   * - Write buffer fenced along the switch strip
     - 301,477
   * - Placement density 0.45
     - 122,426
   * - Load chain through the macros (commit ``9ff1656``)
     - 175,489
   * - The same flow and RTL at PATTERN_DEPTH 64
     - 14,484 (22,390 overflow after the router's iterations)

At depth 64 the band holds seven macros in two rows, has no set select, and
overflows twelve times less. Depth 128 was chosen because it comes nearer the
planned cell count (run 01), which it does by about 2%. The slice does not
route at 128 with this pattern table, so the next step is to return to depth
64, which the architecture accepts, and to close the remaining overflow in
the band there. Not run: detailed routing, GDS and sign-off of the slice.
