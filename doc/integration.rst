=======================================
Vector Switch Slice Integration Notes
=======================================

The slice is delivered as one hard block, ``sxm_slice``, with four placed
instances of the hardened partition ``sxm_lane_group`` inside it. You place
eight of them in the functional-slice column by their LEF, time the stream
paths from slice to slice with their Liberty, and check the column's GDS with
theirs. Each slice takes vectors from its west neighbour and hands its output
to its east neighbour, and each hop between slices takes one cycle. The
pattern table has the default depth of 64 entries, and the slice contains 23
macros.

Figures marked run 17 come from the routed databases and sign-off of both
levels that the views are built from, rebuilt from a clean checkout by
``make signoff RELEASE=1`` for release 1.1.


Outline and Abutment
====================

The outline is 161.856 x 405.0 um (65,552 um²), with its origin at the
south-west corner. From south to north it holds a south strip of 10.05 um with
the instruction, register and scan pins, ``u_group0``, ``u_group1``, the centre
band with the pattern macros, ``u_group2`` and ``u_group3``. Each partition is
141.12 x 58.32 um and stands between a west and an east strip of 10.368 um.
The layout of the regions is given in the Vector Switch Slice Specification,
section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_group0``
     - 10.368, 10.048
     - R0
   * - ``u_group1``
     - 10.368, 76.352
     - R0
   * - ``u_group2``
     - 10.368, 279.312
     - MX
   * - ``u_group3``
     - 10.368, 345.616
     - MX

The origins are those of the routed DEF (run 17).

Streams enter on the west edge and leave on the east edge. Every bit of
``stream_out_data`` leaves at exactly the height at which the same bit of
``stream_in_data`` enters, and ``stream_out_valid`` leaves at the height of
``stream_in_valid`` (y = 205.98 um, beside ``clk``). When two slices abut in
the same orientation, the east edge of one therefore meets the west edge of
the next pin for pin. The output load assumed by the constraints (section
Drivers, Loads and Budgets) allows for about 20 um of wire across the
abutment.

The top routes signals on M2 to M7 and its supply mesh covers the whole
outline on M7, M8 and M9. The partitions route on M2 to M6.


Pins
====

Every signal pin is on the outline. Positions are pin centres in um from the
south-west corner, read from the routed DEF (run 17).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Ports
     - Side
     - Layer
     - Pitch (um)
     - Position (um)
   * - ``stream_in_data[1023:0]``
     - west
     - M4
     - 0.192
     - y = 14.796 to 399.324, in four lane groups (below)
   * - ``stream_out_data[1023:0]``
     - east
     - M4
     - 0.192
     - the same heights as ``stream_in_data``
   * - ``stream_in_valid``
     - west
     - M4
     -
     - y = 205.98
   * - ``clk``
     - west
     - M4
     -
     - y = 206.94
   * - ``stream_out_valid``
     - east
     - M4
     -
     - y = 205.98
   * - ``instr_valid``, ``instr_op[1:0]``, ``instr_pattern[6:0]``
     - south
     - M5
     - 0.48
     - x = 4.62 to 8.94, in that order
   * - ``rst_n``, ``scan_en``
     - south
     - M5
     - 0.48
     - x = 9.42 and 9.90
   * - ``regclk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``
     - south
     - M5
     - 0.48
     - x = 10.86 to 12.78, in that order
   * - ``reg_addr[11:0]``
     - south
     - M5
     - 0.48
     - x = 13.26 to 18.54
   * - ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - south
     - M5
     - 0.96 each, interleaved
     - bit i of ``reg_wdata`` at x = 19.02 + 0.96i, of ``reg_rdata`` 0.48 um
       east of it
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 7
     - south
     - M3
     - 17.64 between chains
     - ``scan_in[k]`` at x = 19.773 + 17.64k, ``scan_out[k]`` 0.288 um west
       of it
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - M3
     -
     - x = 49.725 and 50.013
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - 5.4 each
     - straps over the whole height (section Supplies and Bumps)

The stream pins are 0.084 um deep and 0.024 um wide, and the south pins on M5
and M3 are 0.084 um and 0.038 um deep.

Stream Lanes
------------

Lane l is bits [8l+7:8l] of a stream port. The stream pins stand in lane order
with bit 0 at the south, each lane taking eight pins over 1.536 um. Each lane
group stands level with the partition that serves it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 18 32

   * - Lane group
     - Lanes
     - Bits
     - Partition
     - y of bits (um)
   * - 0
     - 0 to 31
     - 0 to 255
     - ``u_group0``
     - 14.796 to 63.756
   * - 1
     - 32 to 63
     - 256 to 511
     - ``u_group1``
     - 81.084 to 130.044
   * - 2
     - 64 to 95
     - 512 to 767
     - ``u_group2``
     - 284.076 to 333.036
   * - 3
     - 96 to 127
     - 768 to 1023
     - ``u_group3``
     - 350.364 to 399.324

Bit b of lane group p is at the group's first height plus 0.192 (b - 256p) um.
The groups are 17.328 um apart across each channel and 154.032 um apart
across the band.

Drivers, Loads and Budgets
--------------------------

Inside the slice every switching port meets only a buffer, a
``BUFx4f_ASAP7_75t_R`` within 5 um of its pin, and ``scan_en`` drives a
``BUFx12f_ASAP7_75t_R``. A stream input shows a sending slice 1.01 to 1.12 fF
in the slice's slow Liberty view (run 17). The constraints assume these drivers and loads
outside the slice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Driver or load outside the slice
   * - ``clk``
     - ``BUFx8_ASAP7_75t_R``, the last buffer of the column's clock spine
   * - ``regclk``
     - ``BUFx4_ASAP7_75t_R``
   * - Every other input
     - ``BUFx4_ASAP7_75t_R``, the port buffer of a neighbour slice or of the
       control column
   * - ``stream_out_valid``, ``stream_out_data``
     - 4 fF, the next slice's port buffer and about 20 um of wire
   * - ``reg_ack``, ``reg_rdata``, ``scan_out``
     - 10 fF, a repeater of the control column about 50 um away

Your logic outside the slice must fit within these budgets. Each is set
against the mean arrival of its clock at the slice's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Clock
     - Budget outside the slice
   * - ``stream_in_*``
     - ``clk``
     - 530 ps input delay
   * - ``stream_out_*``
     - ``clk``
     - 530 ps output delay
   * - ``instr_*``, ``rst_n``
     - ``clk``
     - 640 ps input delay
   * - ``reg_*``, ``reg_rst_n``
     - ``regclk``
     - 4 ns input delay and 4 ns output delay

The minimum input and output delays are 0. The instruction port carries the
op three cycles ahead of the first vector that it covers.


Clock
=====

``clk`` enters on the west edge at y = 206.94 um on M4, at the centre line of
the band. The constraints drive it from a ``BUFx8_ASAP7_75t_R``, the last
buffer of the column's clock spine. A root buffer at the pin drives a spine to
the four partition clock pins and the top's own register tree, as given in the
Vector Switch Slice Specification, section Clocking.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - West edge, M4. In the ``shift`` mode it runs at 10 ns.
   * - ``regclk``
     - 10 ns (100 MHz)
     - South edge, M5, at x = 10.86 um. Asynchronous to ``clk``, and its
       period must be longer than three ``clk`` periods.

Every stream register of the slice sits in a partition, so a path from one
slice to the next starts and ends behind the top's spine and a partition's
tree. The flat clock check of both levels gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure, ``clk``
     - SS / FF
     - Run
   * - Insertion, ``clk`` pin to flops and macros
     - 284.6 to 312.4 / 162.9 to 184.4 ps
     - 17
   * - Insertion with derates
     - 270.3 to 328.0 / 154.8 to 193.6 ps
     - 17
   * - Skew, nominal and with derates
     - 27.8 and 57.7 / 21.5 and 38.9 ps
     - 17
   * - ``clk`` pin to the partition clock pins
     - 161.6 / 94.7 ps, spread 1.9 / 1.9 ps
     - 17
   * - Partition, clock pin to flops and macros
     - 150.3 / 89.8 ps, skew 11.0 ps
     - 17
   * - Top registers and macros from the partitions' mean
     - 6.8 / 9.0 ps
     - 17

The limits are 595 ps of insertion and 100 ps of skew. The figures are those
of the flat clock check in ``make signoff``, on sign-off's parasitics, and
they count from the ``clk`` source through the ``BUFx8_ASAP7_75t_R`` that
the constraints put at the pin. That driver takes 15.0 ps at SS and 5.6 ps at
FF to the pin, where the transition is 52.8 ps and 24.1 ps. ``regclk``
reaches its 82 flops in 156.9 to 160.4 ps at SS and 98.0 to 102.7 ps at FF
(run 17, nominal). In flat timing of both levels the stream inputs hold by
34.7 ps at FF (run 17).

The slice's Liberty view gives the insertion of ``clk`` as its clock tree
path, a table over the transition at the ``clk`` pin, counted from the pin.
At the transitions above it reads 272.0 ps (shortest) to 299.1 ps (longest)
at SS and 157.5 to 179.9 ps at FF (run 17). The flat figures less the
driver's delay are 269.6 to 297.4 ps at SS and 157.3 to 178.8 ps at FF, so
the view lies up to 2.3 ps above flat timing. The view times each partition
by its own Liberty view, which is where that difference comes from. The
table's first entry, at no transition, reads 259.8 to 286.7 ps at SS. The
port budgets count from the mean arrival at the slice's registers instead,
273.6 ps at SS and 164.5 ps at FF after the ``clk`` pin at no transition,
which the log of each view gives.


Supplies and Bumps
==================

The slice has one supply, ``VDD`` with its ground ``VSS``. Its supply pins
are the straps on M8 and M9. The partitions put their supply pins on M6, and the top's mesh
joins them through M7. The M8 and M9 straps cover the whole outline.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Layer
     - Direction
     - Width
     - Pitch of a net
     - Position (um, run 17)
   * - M9
     - vertical
     - 1.6 um
     - 5.4 um
     - ``VDD`` at x = 5.328 to 156.528 (29 straps), one of them on the
       centre line at x = 80.928. ``VSS`` 2.7 um west of each, x = 2.628 to
       159.228 (30 straps). ``VDD`` runs from y = 0.531 to 404.469 and
       ``VSS`` to 404.94. These straps are the supply pins.
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - ``VSS`` at y = 4.54 to 404.14 (75 straps), ``VDD`` 2.7 um north of
       each, y = 7.24 to 401.44 (74 straps), 1.1 um apart. ``VSS`` runs
       from x = 1.828 to 160.028, ``VDD`` from x = 4.528 to 157.344.
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - A ``VSS`` and ``VDD`` pair either side of the centre line

The drop figures assume bump pads of 16 um in the plan of the Vector Switch
Slice Specification, section Top Grid and Bumps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Pads
     - Rows (y, um)
     - Columns (x, um)
   * - ``VDD``
     - 27
     - 9 rows, y = 12 to 396, every 48 um
     - 37.728, 80.928 and 124.128
   * - ``VSS``
     - 24
     - 8 rows, y = 36 to 372, every 48 um
     - 35.028, 78.228 and 121.428

The rows alternate between ``VDD`` and ``VSS`` every 24 um. Each pad lands on
the three M9 straps of its net under it, and sign-off feeds each of them at
three points 6 um apart. A chip bump map with fewer pads over the slice, or
with pads off its M9 straps, needs a new drop analysis.

The static IR drop limit is 3% per rail for the slice. It is shared out as
1.0% inside a partition and 2.0% in the top, because the drops of the two
levels add.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Figure, workload at the typical corner (0.7 V)
     - Value
     - Run
   * - Slice power, the partitions included
     - 185.2 mW
     - 17
   * - Slice current
     - about 265 mA
     - 17
   * - Partition power, each
     - 31.3 mW, 26.8 mW of it in the staging banks
     - 17
   * - Partition current, each
     - about 45 mA
     - 17
   * - Slice IR drop, ``VDD`` / ``VSS``
     - 1.02% (7.17 mV) / 1.32% (9.25 mV)
     - 17
   * - Partition IR drop, ``VDD`` / ``VSS``
     - 0.37% (2.59 mV) / 0.36% (2.52 mV)
     - 17

Each current is the power divided by 0.7 V. Every power figure contains the
macros' estimates (section Estimates).


Power-Up and Reset
==================

Both resets are synchronous and active low, so each needs its clock running
while it is low. ``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the
``regclk`` domain. Each is registered at the slice's pin and timed as an
ordinary input of its clock.

At power-up you must:

#. Start both clocks.
#. Assert ``rst_n`` and ``reg_rst_n`` together and hold each for at least
   three ``regclk`` cycles (30 ns).
#. Release both resets.
#. Write 1 to STATUS.CORE_RESET, write SELECT, and write every pattern
   entry that an instruction will name before you issue it.

Until both domains have been reset once, the handshake flops of one domain
are unknown to the other, and a power-up value of the forwarded request could
otherwise perform an access from the unreset hold registers. SELECT, the
buffer words and the pattern table have no reset and are unknown at power-up.

Let edge n be the first ``clk`` edge that samples ``rst_n`` = 1. The first
instruction is accepted at edge n+1, and the first vector that it can cover
is the one at edge n+4. Let edge n be the first ``regclk`` edge that samples
``reg_rst_n`` = 1. A request sampled at edge n+1 or later is forwarded.

After power-up either reset can be applied alone while the other domain runs.
Let edge r be the first ``clk`` edge that samples ``rst_n`` = 0.
``stream_out_valid`` can still be 1 in cycles r+1 and r+2, so the next
slice can still receive vectors in those cycles, and it is 0 from cycle r+3
until the first instruction after reset produces output. MODE returns to 0 on
every ``rst_n``, so you must write it again after a core reset if you use a
fill byte. The pattern table, the buffer and SELECT keep their contents. The
outcome of each reset in mid-traffic is given in the Vector Switch Slice
Interface, section Resets.


Registers
=========

The register port runs on ``regclk`` with a four-phase handshake (``reg_req``
and ``reg_ack``), a 12-bit word address and 32-bit data. Its registers hold
the pattern depth, the fill byte, the status and error bits, the selection of
a pattern word, the command and the buffer through which the pattern table is
written.

The addresses, fields and reset values are given in the Vector Switch Slice
Interface, section Register Map, and the handshake in its section Register
Port Handshake. The sequence that repeats a command discarded by a core reset
is given in its section Commands.

Release 1.3 adds one register to the map. Every other address, field and
reset value is as before.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Register
     - Change
   * - 0x006
     - ERROR_INFO
     - New, read-only, served at once like ERROR. VALID (bit 31) is 1 while
       ERROR is not zero, CAUSE (bits 2:0) and INDEX (bits 22:16) name the
       first error since ERROR was last zero. Earlier releases read 0 here,
       as at any unmapped address. Writes are acknowledged and have no
       effect, as before.

The register was added to the released layouts of both grades as an ECO.
The outline, every pin and the partitions are unchanged, so a column built on
release 1.2.1 takes the ECO'd slice without change. The rules of the new
register are in the Interface, section Error Info.


Scan
====

The slice has nine scan chains, stitched by location after the first global
placement. Each partition has eight chains on ``clk``, each ending in a
``DLLx1_ASAP7_75t_R`` lockup latch that drives the partition's ``scan_out``.
Slice chain k (k = 0 to 7) runs from ``scan_in[k]`` through chain k of
``u_group3``, ``u_group2``, ``u_group1`` and ``u_group0``, then through stripe
k of the top's ``clk`` flops, which climbs the band's west half and comes back
down its east half, to ``scan_out[k]``. Chain 8 holds the 82 ``regclk`` flops
alone.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 16 16 16

   * - Chain
     - Clock
     - Partition chains
     - Top stripe
     - Flops
     - Lockup latches
   * - 0
     - ``clk``
     - 4 x 341
     - 543
     - 1,907
     - 4
   * - 1, 2, 4, 5, 6
     - ``clk``
     - 4 x 342
     - 543
     - 1,911
     - 4
   * - 3, 7
     - ``clk``
     - 4 x 342
     - 544
     - 1,912
     - 4
   * - 8
     - ``regclk``
     -
     - 82
     - 82
     - none

The lengths are those of the scan stitching of both levels (run 17). The
register-file ECO inserts its 11 new flops (ERROR_INFO's ten and the copy of
the partitions' reset) into the nearest chains, so these chains of the table
above grow at each grade (the scan shift check of release 1.3.1, run 27,
passes at these lengths).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Grade
     - Chain
     - Top stripe
     - Flops
   * - 850 MHz
     - 1
     - 547
     - 1,915
   * - 850 MHz
     - 2
     - 550
     - 1,918
   * - 1 GHz
     - 2
     - 554
     - 1,922

A lockup latch launches on the falling edge, so the hop that starts at it has
half a cycle, and in this order every such hop is short. No chain mixes the
two clocks and no chain ends on the first stage of a synchronizer.

In the ``shift`` mode both clocks run at 10 ns (100 MHz), so one load of the
longest chain takes 1,918 cycles at the 850 MHz grade and 1,922 at the
1 GHz grade, about 19 us. The budget outside the slice
is 4 ns for each scan input and output in that mode. In the ``func`` mode the
scan ports carry nothing and have 100 ps outside. In flat timing of both
levels the ``shift`` mode holds setup by 331.8 ps at SS and hold by 11.9 ps
at FF (run 17).

``scan_en`` is also the test enable of every clock gate, so the gated select
registers shift with the rest. Both modes hold it by case analysis, at 0 in
``func`` and at 1 in ``shift``, so no path from it is timed. You must change
it only with time to settle before the next edge of either clock.


Hand-off Views
==============

``make handoff`` builds the views of both levels after ``make signoff`` and
writes them to ``build/handoff/LEVEL/``. It stops unless each level's layout
is up to date and passed a sign-off run made after it. The views are not
committed. The views described here come from run 17.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - View
     - ``sxm_lane_group``
     - ``sxm_slice``
     - Corners and content
   * - GDS
     - yes
     - yes
     - Routed layout. The slice's GDS holds the partition's GDS. Macros are
       empty cells.
   * - LEF
     - yes
     - yes
     - Abstract with the signal pins. The partition blocks the layers that
       it uses and has its supply pins on M6. The slice blocks M1 to M7 over
       the whole die, so your routes cross it on M8 and M9 only, between its
       supply straps, which are its ``VDD`` and ``VSS`` pins. The slice's LEF
       is checked against its routed DEF when it is written.
   * - Liberty
     - yes
     - yes
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), and a typical view (0.7 V,
       25 C). Each is written in a session of its own corner, from the
       ``func`` SDC without its driving cells, on the built tree and the
       wires extracted as sign-off extracts them. The arcs count from the clock pin, so they hold the
       clock insertion. ``scan_en`` is 0 in that mode, so no scan arc is
       given.
   * - Verilog netlist
     - yes
     - yes
     - After scan stitching, clock tree and hold repair, without fill and
       tap cells. The slice's netlist instantiates the partition four times.
   * - SPEF
     - yes
     - yes
     - SS and FF, each level's own wires only, from the sign-off run. The
       kit has one set of extraction rules, so both hold the same wires.
   * - SDC
     - yes
     - yes
     - One file per mode, ``func`` and ``shift``
   * - DEF
     - no
     - yes
     - Routed design

The kit holds no layout of the macros, so both GDS views leave them as empty
cells, and you must merge the macros' layout before tape-out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Count
     - Use
   * - ``fakeram7_64x256``
     - 7
     - Pattern table in the top
   * - ``fakeregfile_64x64``
     - 16
     - Transpose staging, four per partition

The SDC gives times in ps, as the cell Liberty does. The slice's SDC sets its
port delays against the mean clock arrival at its registers with a procedure
(``at_mean_arrival``) that the sign-off installation supplies, so you must
read it where that procedure is defined.

1 GHz Grade
-----------

The 1 GHz grade drops into the same site of the column as the 850 MHz grade.
Its outline, pins, layers, supply straps and bump plan are the same, so its
LEF shows the same abstract, and what this document gives on the outline,
pins, supplies and bumps holds for it as written. ``clk`` runs at 1.000 ns,
and ``regclk`` and the ``shift`` mode stay at 10 ns. The figures marked run
17 are those of the 850 MHz grade.

The grade has its own timing views (Liberty and SPEF), netlists and SDCs for
the ``func`` and ``shift`` modes, and its own GDS and DEF from its layout.
``make handoff GRADE=1ghz`` writes them to ``build/handoff_1ghz/LEVEL/``, and
it stops unless both levels of the grade have passed ``make signoff
GRADE=1ghz``. You time the column at 1.000 ns with these views.

The budgets of section Drivers, Loads and Budgets do not change with the
grade (530 ps for the stream ports, 640 ps for the instruction port and 4 ns
each way on the register port). They are absolute, not a share of the
period, so your logic outside the slice must still fit within them in the
shorter cycle.


Threshold Voltage Mix
=====================

Only RVT and LVT cells are used. The counts are those of each level's routed
netlist (run 17), without macros, fill and tap cells.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Level
     - RVT
     - LVT
     - SLVT
     - Cells
   * - ``sxm_lane_group``, one instance
     - 22,236
     - 959
     - 0
     - 23,195
   * - ``sxm_slice``, top alone
     - 29,168
     - 1,420
     - 0
     - 30,588
   * - Slice with four partitions
     - 118,112
     - 5,256
     - 0
     - 123,368


Estimates
=========

Several figures rest on estimates rather than on the macros' or the die's
full data.

Macro timing. The macros' Liberty holds one typical view, which every corner
uses. The constraints derate the macros' cell delays by 10% instead of the 5%
of other cells. Every timing figure of a path through a macro is an estimate,
in the partition's and the slice's Liberty as well.

Macro power. Sign-off counts each macro at its Liberty power plus the
estimate of the Vector Switch Slice Specification, section Power, so it never
counts less than the estimate. Every power and IR drop figure therefore rests
on estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Estimate, each
     - Count
     - Total
   * - ``fakeregfile_64x64``
     - 2 mW
     - 16
     - 32 mW
   * - ``fakeram7_64x256``
     - 4 mW
     - 7
     - 28 mW
   * - All macros
     -
     - 23
     - 60 mW

In the partition's sign-off (run 17) each staging bank counts 4.71 mW from its
Liberty plus the 2 mW estimate.

The activity comes from a simulation without cell delays, so glitch power is
left out.

DRC and LVS. The sign-off command runs the DRC deck on a sample of the die's
windows, 36 of the partition's 90 and 140 of the slice's 697 (run 17).
Markers of the rules that the kit's own cells break too are not judged. The
macros have no layout, so DRC and LVS take them as their LEF pins. The kit has
no LVS deck, so LVS traces the metal and vias of the GDS to the cells' pins
and extracts no device. Your check of the column's GDS should cover the
windows that the sample left out.


Status
======

Both levels pass the whole sign-off under the release bars, rebuilt from a
clean checkout by ``make signoff RELEASE=1`` (run 17). The slice's sign-off
times each partition through its Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Partition (run 17)
     - Slice top (run 17)
   * - Verdict
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
   * - Outline
     - 141.12 x 58.32 um, four instances
     - 161.856 x 405.0 um
   * - Setup slack, SS
     - +164.3 ps
     - +127.7 ps
   * - Hold slack, FF
     - +12.9 ps
     - +11.9 ps
   * - IR drop, worst rail
     - 0.37% (2.59 mV), share 1.0%
     - 1.32% (9.25 mV), share 2.0%
   * - Power, workload at the typical corner
     - 31.3 mW, 26.8 mW of it in the staging banks (estimate)
     - 185.2 mW, the partitions included
   * - Placed cells
     - 23,195
     - 30,588
   * - DRC
     - 0, on 36 of the die's 90 windows
     - 0, on 140 of the die's 697 windows
   * - Antennas
     - not applicable
     - not applicable

Sign-off reports the antenna check as not applicable at both levels, because
the ASAP7 technology LEF states no antenna rules, and no other antenna check
was made. Nets that cross the slice's edge or a partition's edge were
therefore never checked for antennas, and your check of the column must
cover them if your rules ask for it.

Flat timing across both levels (run 17) gives setup +126.1 ps at SS and hold
+11.9 ps at FF in the ``func`` mode. Every clock figure is within the plan's
budgets (the Vector Switch Slice Specification, section Clocking), and no
item of the plan is open.

The table gives the base slice. The slice that you receive is the ECO'd one
of release 1.3.1, with the same outline, pins and partitions. Its top has
setup +122.0 ps at SS, hold +11.8 ps at FF and 4,215.6 um² of cells at
850 MHz, and +10.0 ps, +10.1 ps and 4,455.7 um² at 1 GHz, and passes its own
sign-off under the release bars at both grades (run 27).
