Slice routing at depth 64
=========================

With PATTERN_DEPTH back at 64 (commit ``8e025a1``) the slice's first global
route on the committed flow still overflowed, by 32,238 tracks over 115%
(worst 441%), in the lower centre column between the two inner macros of the
lower row. A macro's 256 read pins fill the lowest 12.3 um of its pin edge.
Upright below the switch strip, those pins sat at the band's bottom channel,
far from the load gather and the select output registers in the strip, so the
outer macros' read data crossed the inner macros on M6 alone. The column also
held 2,340 repeaters, mostly on register outputs bound for u_group1 and
u_group0. GRT-1285 counted 2,889 nets that had to cross the column over 1,496
tracks.

Each change was judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tracks over 115%
     - Overflow after the router's iterations
   * - B0
     - committed flow
     - 32,238
     - 39,010
   * - M1
     - rows below the strip mirrored, read pins toward the strip
     - 15,511
     - 25,579
   * - A2
     - M1, the lone macro of the short row at the core's east edge
     - 12,468
     - stopped
   * - B
     - A2, columns sized by the pin edges they face (6.93 and 13.85 um)
     - 9,335
     - 7,206
   * - C
     - B, the switch strip takes a share of the band's spare height (27.54 um)
     - 1,961
     - 3,498
   * - D1
     - B, no logic in the gaps between macros
     - not read
     - 10,250
   * - CD1 (kept)
     - C and D1
     - 0
     - 342, all within free tracks

Two later stops were mended. A repair of slew and length on the global
routes added 20,757 buffers and 76,911 tracks of overflow, so only setup and
hold are repaired there. The mirrored macros' pins fell half an M4 pitch off
the tracks, and detailed routing stopped on 2,084 pins without access (DRT-0073);
the mirrored rows' origins now take the 0.024 um offset that the pin geometry
gives (commit ``5f54fcb``). The sign-off checks of placement, grid, macros,
slack, routing and clocks passed on the first routed database, and electrical
failed on ``scan_en`` (0.49 ns slew against 0.32 ns, as repairs skip a port under
case analysis) and on 738 unbuffered stream ports; the clock-tree stage now
buffers both, and all seven checks pass.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, final)
     - Value
   * - Setup WNS, SS / FF
     - +152.9 / +295.7 ps, TNS 0
   * - Hold WNS, SS / FF
     - +40.2 / +12.4 ps
   * - Register tree, partition clock pins
     - 290.5 to 297.7 ps; four pins within 4.4 ps
   * - Pattern macro clock pins
     - 317.5 to 322.4 ps
   * - Slice insertion
     - 315 ps (limit 595)
   * - Cells without fill and taps
     - 29,689 (16,717 buffers), no SLVT
   * - Router and antenna violations
     - 0 and 0

The whole sign-off of the slice is run 08.
