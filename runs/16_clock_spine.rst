Symmetric clock spine
=====================

On sign-off's parasitics (run 15) the four partition clock pins spread
12.5 ps at SS and 17.5 ps at FF, against the plan's budget of 10 ps, and the
top registers sat 10.6 ps from the partitions' mean at SS, against 10 ps.
Two earlier attempts on the pin spread (runs 12 and 13) resized the spine's
buffers and moved them.

Cause
-----

The routed spine of run 15's database was read from its DEF. The centre
buffer's net ran straight north on M7 to the north split, about 72 um. Its
south branch left the same trunk going north, turned east on M6 and came back
south on four M7 segments at x 82.4 to 95.8 um, about 130 um in all. The band
is full of M7 wires (the crossings of ``u_group0`` and ``u_group3`` and the
band's own nets), and the router took the spine around them like any other
net. The splits and drivers also stood at different distances from their
partition pins in the two halves (1.0 um south, 1.9 um north), because each
was placed at an offset from its pin and then legalized.

Fix
---

* The spine's cells stand on rows mirrored about the band's middle, the
  centre buffer on the middle row. The partitions are mirrored about the
  same line.
* Both halves use the same cells. The splits, the near drivers and the far
  drivers are sized as pairs.
* The trunks are drawn on M7 before routing: the middle trunk from split to
  split, and each half trunk from its near driver to its far driver. They
  run on the M7 track nearest the die's centre line (x 80.912 um), between
  the VSS and VDD straps that straddle it, at 0.16 um. A first try at
  0.064 um broke the M7 width table (allowed widths 0.032, 0.16, 0.288 um and
  up) on all three trunks. Every spine net carries a rule of double spacing.
  The router kept the drawn trunks and only connected the pins to them
  (0 violations after routing).
* With the faster trunk the partitions came out earlier against the top
  registers, and the tuning, which only delays cells, could not bring the
  top registers in. The balance now aims the partitions 2.0 ps before the
  estimated register mean, not 21.9 ps. Routed, the top registers then lay
  26.5 to 1.5 ps before the partitions' mean at SS, and the tuning delayed
  the early ones with 64 flavour swaps and two spine steps.

Results
-------

Flat clock check on the flow's extraction, which equals sign-off's, nominal
unless marked. The build is a trial of the flow committed as ``ccbfc94``,
with the partition's timing views still written from the former extraction.
Run 17 rebuilt everything from a clean checkout and gave the figures of the
README.



.. list-table::
   :header-rows: 1

   * - Figure
     - Budget or limit
     - Run 15
     - Run 16
   * - Partition clock pin spread, SS / FF
     - 10 ps
     - 12.5 / 17.5 ps
     - 2.1 / 2.1 ps
   * - Top registers from the partitions' mean, SS / FF
     - 10 / 20 ps
     - 10.6 / 13.1 ps
     - 6.6 / 12.2 ps
   * - Slice skew, SS nominal / derated
     - 50 / 100 ps
     - 36.9 / 67.9 ps
     - 29.1 / 60.6 ps
   * - Latest insertion, SS derated
     - 595 ps
     - 344.5 ps
     - 345.8 ps
   * - Flat setup at SS, func
     - 0
     - not run
     - +134.2 ps
   * - Flat hold at FF, func
     - 0
     - not run
     - +11.3 ps
   * - Stream input hold at FF
     - 10 ps
     - not run
     - +34.3 ps

A sign-off run of the slice on this build with ``--only slack, electrical,
parasitics, routing`` passed all four groups. It notes that nets with a
non-default rule were held to the LEF's spacing, not to the rule's. The
whole sign-off of both levels is run 17.

Flat setup at SS fell from +150.5 ps (run 13) to +134.2 ps, because the
partitions now clock later than the top registers that feed them.
