=================================
Vector Switch Slice Specification
=================================

The vector switch slice takes one 1,024-bit vector of 128 byte lanes per cycle
and returns one vector per cycle. It either permutes the lanes through a
three-stage Clos network or transposes 16 x 16 tiles of 16-bit elements inside
each 32-byte lane group. Both latencies are fixed and nothing stalls. The slice
runs at 850 MHz in ASAP7 with RVT and LVT cells only.

Lane l of a vector is bits [8l+7:8l]. Lanes 32p to 32p+31 form lane group p,
which is handled by partition p. What you see at the ports and registers is
given in the Interface, and how the block is delivered to the chip in the
Integration Notes.


Levels and Instances
====================

The design has two levels. The partition is hardened once and placed four
times. The top holds everything that is shared between lane groups.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Instances
     - Contents
   * - ``sxm_slice``
     - top
     - Instruction port, register port, 32 middle switches, pattern table,
       select output registers, ``regclk`` logic and port buffers. Parameter
       ``PATTERN_DEPTH`` is 64 or 128 and defaults to 64.
   * - ``sxm_lane_group``
     - ``u_group0`` to ``u_group3``
     - Ingress crossbar, egress crossbar, output stage, corner turn register
       and four staging banks. Instance p serves lanes 32p to 32p+31. The
       partition has no parameters.

SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Wrapper
     - Cell or macro
     - Use
   * - ``sxm_pattern_ram``
     - ``fakeram7_64x256``
     - Pattern table, single port 64 x 256
   * - ``sxm_staging_bank``
     - ``fakeregfile_64x64``
     - Transpose staging, 1R1W 64 x 64, write mask tied to all ones
   * - ``sxm_clock_gate``
     - ``ICGx1_ASAP7_75t_L``
     - Select register clock gates
   * - ``sxm_sync``
     - two flops, resettable
     - The two clock domain crossings of the register port


Permute
=======

Clos Network
------------

The network has three stages. Each partition holds one 32 x 32 byte ingress
crossbar and one 32 x 32 byte egress crossbar. The top holds 32 middle switches
of 4 x 4 bytes. Middle switch m takes byte m of every ingress crossbar and
feeds byte m of every egress crossbar. With 32 middle switches the network is
rearrangeably non-blocking, so every permutation has a setting. Broadcast also
works because every crossbar output can pick any input.

A pattern sets four fields. I[p][o] is the local input lane that ingress
crossbar p puts on its output byte o. M[m][q] is the input (the partition
number) that middle switch m puts on its output q. E[q][o] is the input byte
that egress crossbar q puts on its output lane o. F[q][o] is the fill mask.

Output lane 32q + o then carries input lane 32p + I[p][m], with m = E[q][o]
and p = M[m][q]. A lane with F[q][o] = 1 carries the fill byte MODE.FILL
instead. Shifts use the fill mask, and rotations, permutations and broadcasts
leave it clear.

Pattern Layout
--------------

A pattern holds 1,664 bits. Each partition uses 352 of them (160 ingress
select bits, 160 egress select bits and a 32-bit fill mask), and the middle
switches use 256, so 1,664 = 4 x 352 + 256. The bits are grouped by the stage
that reads them, in seven 256-bit macro words per entry.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Macro
     - Field
     - Layout
   * - 0
     - I[255:0]
     - Ingress selects. The select of partition p, output byte o, is
       I[(32p+o)*5 +: 5].
   * - 1
     - I[511:256]
     - Ingress selects, continued.
   * - 2
     - I[639:512]
     - Bits [127:0] hold I[639:512]. Bits [255:128] are spare. They are stored
       and read back but never used.
   * - 3
     - M[255:0]
     - Middle selects. The select of switch m, output q, is M[(4m+q)*2 +: 2].
   * - 4
     - E[255:0]
     - Egress field. Partition q owns E[192q +: 192]. Within it the select of
       output lane o is at [5o +: 5] and fill mask bit F[q][o] at [160 + o].
   * - 5
     - E[511:256]
     - Egress field, continued.
   * - 6
     - E[767:512]
     - Egress field, continued.

The table stores 1,792 bits per entry, of which 1,664 are used and 128 are
spare.

Pipeline
--------

Cycle 0 is the cycle in which the vector is on ``stream_in_data``. Each
register below is loaded at the end of the cycle given.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Place
     - Register loaded
   * - -3
     - top
     - Instruction register (``instr_valid``, op and index)
   * - -2
     - top
     - Pattern macros 0 to 2 clocked for a read at the instruction's index
   * - -1
     - top
     - Ingress select output register (640 bits, on the start token only),
       ``ing_start`` and ``ing_op`` registers
   * - 0
     - partition
     - Input register (``in_valid``, ``in_data``), ``ing_start`` and
       ``ing_op`` registered, ingress select register (on the token)
   * - 0
     - top
     - Pattern macro 3 clocked (middle selects)
   * - 1
     - partition
     - Ingress crossbar output register (``xbar_data``) and the vector tag
       (valid and the op in force)
   * - 1
     - top
     - Middle select output register
   * - 2
     - top
     - Middle switch input register, middle select register (on the token),
       pattern macros 4 to 6 clocked
   * - 3
     - top
     - Middle switch output register (``mid_data``), egress select output
       register (768 bits) and ``egr_start``
   * - 4
     - partition
     - Egress input register, egress select register and mask staging
       register (on ``egr_start``)
   * - 5
     - partition
     - Egress crossbar output register, fill mask register (when the token
       reaches this stage)
   * - 6
     - partition
     - Output register
   * - 7
     - port
     - Vector on ``stream_out_data``

Permute latency is exactly 7 cycles. Every crossing between a partition and
the top starts at a register and ends at a register, or at a clock gate's
enable for the two start tokens, so none carries logic. The middle and egress
macros are read two cycles before their select registers load, from the index
delayed in a short shift register.

Instructions and Select Registers
---------------------------------

An instruction on the port in cycle t applies to every vector from cycle t+3
up to, but not including, cycle u+3, where u is the cycle of the next
instruction. Instructions may come in consecutive cycles. IDLE, an undefined
op and an out-of-range index give no output for the vectors they cover.

A start token travels with the first vector under each instruction. A select
register loads only when the token reaches its stage, so a stream keeps its
pattern without reading the table again. Each macro is therefore read once per
PERMUTE instruction. IDLE, TRANSPOSE and rejected instructions read nothing.

The fill mask arrives with the egress selects at cycle 4 but is applied at
cycle 6. It is staged at cycle 4 and loaded again into the fill mask register
at cycle 5, when the token reaches that stage. The last vector under the old
instruction therefore keeps the old mask and the first vector under the new
one gets the new mask (the Design Review, finding R2).


Pattern Table
=============

Storage
-------

``PATTERN_DEPTH`` entries of 1,664 bits are held in seven ``fakeram7_64x256``
macros. At depth 128 a second set of seven macros is added and bit 6 of the
entry number picks the set. The macros are not reset, so the table keeps its
contents across either reset.

The register port writes the table through a 256-bit buffer, because the
macros have no write mask. You select an entry and a macro, fill the eight
buffer words and issue a COMMIT. A LOAD reads the selected macro word into the
buffer first, so a partial update is a read-modify-write. There is no
auto-increment, so a transfer repeated after a reset of the register port
writes the same bits again. The register map does not depend on depth. It is
given in the Interface, section Register Map.

Arbitration
-----------

Stream reads always win. A command is queued and acknowledged at once, and
STATUS.PENDING stays 1 until the command has reached its macro. Only one
command can be queued.

The stages of a PERMUTE instruction are named from the cycle after its
instruction register loads. S0 is cycle -2, whose end clocks macros 0 to 2. S2
is cycle 0, whose end clocks macro 3. S4 is cycle 2, whose end clocks macros 4
to 6.

* A queued COMMIT to macro k, entry e, is written at the end of the first
  cycle in which macro k is not read by the stream at that edge and no PERMUTE
  instruction naming entry e is in S0 to S4. PENDING clears at that edge.
* A queued LOAD from macro k is performed at the end of the first cycle in
  which macro k is not read by the stream. The buffer holds the word one cycle
  later, and PENDING clears when the buffer is loaded.
* At depth 128, macro k means the physical macro of the entry's set.

An instruction therefore never sees a mix of old and new contents. An
instruction in S0 while a COMMIT to its entry is pending sets ERROR.ENTRY_BUSY
and reads the old contents in full, because the COMMIT waits until that
instruction has left S4. An instruction whose S0 comes after the COMMIT's
write edge reads the new contents. You must not name an entry while a COMMIT
to it is pending, and the error bit shows when this rule was broken.

A command can wait a long time. PERMUTE instructions in every cycle read
every macro in every cycle and hold every command off until the stream stops.
PERMUTE instructions that name entry e at intervals of 5 cycles or less keep
one of them in S0 to S4 in every cycle and hold a COMMIT to entry e off. When
they come every 6 cycles or more and no other instruction reads the macro, a
COMMIT to the entry in use is written within one interval. PENDING shows the
wait, and INFO, MODE, STATUS and ERROR stay readable meanwhile.


Transpose
=========

Tiles
-----

Each partition transposes its own lane group. Element e of a row is bits
[16e +: 16] of the group's 256 bits, which are lanes 2e and 2e+1. A tile is 16
consecutive valid vectors under one TRANSPOSE instruction, and row i of the
tile is the i-th of them. Element i of output row j is element j of input row
i.

The first valid vector under a TRANSPOSE instruction is row 0. After 16 rows
the next valid vector starts a new tile. A cycle with ``stream_in_valid`` low,
or a new instruction, cuts a partial tile. A cut tile is dropped. Its rows are
never output and its slot is reused by the next tile, which starts at row 0
with the next valid vector (the Design Review, finding R11). Rows of a completed tile are output even if the instructions
that follow are IDLE. Only ``rst_n`` stops them.

Corner Turn and Bank Mapping
----------------------------

The corner turn register holds 4 rows (1,024 bits). Its orientation alternates
on each completed group of four rows, so one group is written in while the
previous group drains out. Segment (g, c) holds the elements of rows 4g to
4g+3 at column c as 64 bits, with row 4g+r at bits [16r +: 16].

The four staging banks are ``fakeregfile_64x64`` macros with one read and one
write port each. Tile slots s = 0 and 1 alternate on each completed tile.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Rule
   * - Segment (g, c) is written to
     - bank (g + c + c/4) mod 4, word 16s + 4g + c/4
   * - Row-wise group, k-th drain cycle
     - columns 4k to 4k+3
   * - Column-wise group, i-th drain cycle
     - columns i, i+4, i+8 and i+12
   * - Output row j reads
     - segment (g, j) from bank (g + j + j/4) mod 4, word 16s + 4g + j/4,
       for g = 0 to 3
   * - Output row j is rotated back by
     - (j + j/4) mod 4 segment positions, so segment g lands at bits
       [64g +: 64]

In a row-wise drain cycle the banks are (g + k + r) mod 4 for r = 0 to 3. In a
column-wise drain cycle they are (g + i + t) mod 4 for t = 0 to 3. A read of
row j uses (g + j + j/4) mod 4 for g = 0 to 3. Each set covers the four banks
once, so no bank sees more than one write and one read per cycle (the Design
Review, finding R1). The testbench asserts this limit.

Transpose Timing
----------------

Row i of a tile is on the port in cycle i.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Event
   * - i
     - Row i is loaded into the partition input register at the end of the
       cycle.
   * - i + 1
     - Row i is loaded into the corner turn register at the end of the cycle.
   * - 4g+5 to 4g+8
     - Group g drains, with one write per bank at the end of each cycle.
   * - 18 + j
     - Output row j is read from the four banks at the end of the cycle.
   * - 19 + j
     - Output row j is loaded into the output register at the end of the
       cycle.
   * - 20 + j
     - Output row j is on ``stream_out_data``.

Transpose latency is exactly 20 cycles. The last group of a tile drains in
cycles 17 to 20, and column j is written by the end of cycle 17 + (j mod 4),
before its read at the end of cycle 18 + j. The next tile's first write lands
in the other slot at the end of cycle 21, and the tile after that reuses this
slot from the end of cycle 37, after its last read at the end of cycle 33. Rows
of back-to-back tiles therefore leave in consecutive cycles.


Output Stage and Collisions
===========================

The output register loads a transposed row if one is due. Otherwise it loads
the permuted vector with its masked lanes set to MODE.FILL. Otherwise it loads
zero with valid low.

Because the two latencies differ, a transposed row and a permuted vector can
be due in the same cycle. The transposed row is output, the permuted vector is
dropped and ERROR.COLLISION is set. Each partition sends a one-cycle pulse
(``collision``) to the top, which keeps the sticky bit. All four partitions
behave identically, so the top takes ``stream_out_valid`` and the collision
pulse from ``u_group0``.

For a completed tile whose row 0 is on the port in cycle f, a permuted vector
on the port in a cycle from f+16 to f+28 collides with one of its rows. A
permuted vector before the tile never collides. To avoid collisions, the
schedule leaves 13 cycles between the last row of a tile and the first vector
to be permuted.


Hazards
=======

Every place where requests meet on one resource is settled by a rule. The
outcomes that you see at the ports are given in the Interface, section Where
Requests Meet.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Hazard
     - Settlement
   * - Output collision
     - The transposed row wins, the permuted vector is dropped and
       ERROR.COLLISION is set.
   * - COMMIT against stream reads
     - Per-macro arbitration as in section Arbitration. Stream reads win and
       an instruction never sees a mix of old and new contents.
   * - Instruction naming an entry with a COMMIT pending
     - ERROR.ENTRY_BUSY is set and the instruction reads the old contents.
   * - Tile cut short
     - The partial tile is dropped and its slot is freed.
   * - Undefined op (``instr_op`` = 3)
     - ERROR.BAD_OP is set at S0 and the instruction acts as IDLE.
   * - PERMUTE index at or above ``PATTERN_DEPTH``
     - ERROR.BAD_INDEX is set at S0 and the instruction acts as IDLE.
   * - COMMIT or LOAD with an invalid selection
     - Nothing is queued and ERROR.BAD_SELECT is set.
   * - Register access while a command is pending
     - Accesses to SELECT, COMMAND and BUFFER0 to BUFFER7 are held without an
       acknowledge until PENDING clears.
   * - Staging bank ports
     - At most one write and one read per bank per cycle, by the bank mapping.
   * - Reset of one clock domain alone
     - The four-phase handshake recovers from either reset, and a cut
       transfer is performed once or twice (section Resets).


Clocks and Resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns
     - Core clock, 850 MHz
   * - ``regclk``
     - 10 ns
     - Register port, asynchronous to ``clk``

The functional mode is ``func``. In the scan shift mode ``shift`` both clocks
run at 10 ns and ``scan_en`` is 1.

The ``regclk`` logic is small and sits in the top near the south edge. Two
signals cross between the domains, each through ``sxm_sync``. The forward
request ``fwd`` crosses into ``clk``, and the core acknowledge crosses into
``regclk``. The hold registers (write flag, address and write data) are read
by ``clk`` logic only while the synchronized request is 1, and the core read
data is read by ``regclk`` logic only while the synchronized acknowledge is 1.
These qualified crossings are the only paths between the domains.

Resets
------

Both resets are synchronous and active low. The top registers ``rst_n`` once
(``rst_q``) and each partition registers it again, so the reset fan-out gets a
full cycle. ``reg_rst_n`` is registered once on ``regclk`` (``reg_rst_q``).
Only control state is reset. This covers the valids, tokens, the op in force,
tile counters, the tile slot, PENDING, the handshake flops, MODE and ERROR.
Data registers, SELECT, the buffer and all macros are not reset.

First accepted cycle. Let edge n be the first ``clk`` edge that samples
``rst_n`` = 1. The instruction port accepts an instruction sampled at edge n+1
or later, and the first vector under such an instruction is the one sampled at
edge n+4. For the register port, let edge n be the first ``regclk`` edge that
samples ``reg_rst_n`` = 1. A request sampled at ``regclk`` edge n+1 or later
is forwarded.

After ``rst_n`` no operation is in force, and ``stream_out_valid`` stays low
until the first instruction after reset produces output. Because the
partitions' reset is two registers deep, ``stream_out_valid`` can still be
high at the first two ``clk`` edges after the edge that first samples
``rst_n`` = 0. From the third such edge it is 0.

Each reset alone:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core gives no acknowledge while it is in reset, so ``reg_ack``
       stays 0, and a request still held is served after reset. A queued
       command that has not reached its macro is discarded. A core access
       that was performed but not yet seen by ``regclk`` is performed again
       after reset from the same hold registers. Instructions, vectors, tiles
       and pending rows in flight are discarded.
   * - ``reg_rst_n`` alone
     - The request is not forwarded (``fwd`` = 0, ``reg_ack`` = 0). The core
       drops its acknowledge once the synchronized request falls. A request
       held across the reset is forwarded again afterwards and performed a
       second time with the same result. The stream is not affected.

No auto-increment and directly addressed buffer words make a repeated
transfer write the same bits again (the Design Review, finding R5). SELECT
has no reset, so a COMMAND write repeated after ``rst_n`` acts on the same
entry and macro as the first time. The Interface, section Resets in
Mid-Traffic, gives the outcome for each register.


Scan and Clock Gating
=====================

Clock Gating
------------

The select registers load only on their start token. Each group is clocked
through ``sxm_clock_gate`` with the token as enable and ``scan_en`` as test
enable.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Level
     - Register
     - Bits
     - Enable
   * - partition
     - Ingress select register
     - 160
     - ``ing_start``
   * - partition
     - Egress select and mask staging registers
     - 192
     - ``egr_start``
   * - partition
     - Fill mask register
     - 32
     - token at cycle 5
   * - top
     - Ingress select output register
     - 640
     - token at cycle -1
   * - top
     - Middle select output register
     - 256
     - token at cycle 1
   * - top
     - Middle select register
     - 256
     - token at cycle 2
   * - top
     - Egress select output register
     - 768
     - token at cycle 3

The gated bits are 384 per partition and 1,920 in the top.

Scan
----

Full scan uses ``SDFH`` flops. They are swapped in after the floorplan and
stitched by location after the first global placement. Each partition has
eight chains on ``clk``. The slice has nine.

* Slice chain k (k = 0 to 7) runs from ``scan_in[k]`` through the top's share
  of ``clk`` registers, then chain k of ``u_group0``, ``u_group1``,
  ``u_group2`` and ``u_group3``, to ``scan_out[k]``.
* Chain 8 holds the ``regclk`` registers alone and shifts on ``regclk``.
* A lockup latch ends each partition chain.
* No chain mixes the two clocks and no chain ends on the first stage of a
  synchronizer.

In the RTL the partition's ``scan_in`` is unread and its ``scan_out`` is 0.
The top wires chain k through the partitions, leaves ``scan_in[8]`` unread and
ties ``scan_out[8]`` to 0 until stitching.


Floorplan
=========

Outline and Regions
-------------------

The outline is a tall rectangle of about 165 x 415 um. From south to north it
holds the south strip, ``u_group0``, ``u_group1``, the centre band,
``u_group2`` and ``u_group3``. The two upper partitions are mirrored about the
x axis (MX), so every partition faces the band with the same edge. The
channels between partitions are 8 um.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Region
     - Size (estimate)
     - Contents
   * - Partition
     - about 145 x 66 um at 48% utilization
     - Two crossbars, corner turn, output stage, four staging banks
   * - Centre band
     - about 165 x 120 um
     - 32 middle switches, pattern table, instruction, select and control
       registers
   * - West and east strips
     - 10 um wide
     - Stream port buffers and the lane re-ordering beside the mirrored
       partitions
   * - South strip
     - 10 um high
     - Instruction, register and scan port buffers, ``regclk`` logic

The regions add up to 410 um of height (10 + 66 + 8 + 66 + 120 + 66 + 8 +
66), which leaves about 5 um of the outline as slack. The width is 145 um of
partition plus two 10 um strips. The ratio of height to width is 2.5.

Macros
------

The staging banks (``fakeregfile_64x64``, 8.36 x 28 um) stand in two stacks
of two, one on each side of the corner turn. Their pins are on one 28 um edge,
and each stack is oriented so that this edge faces the corner turn. A column
of about 5 um at each pin edge is kept for hold delay cells. The stacks are
56 um high in a 66 um partition.

The pattern macros (``fakeram7_64x256``, 33.25 x 46.8 um) stand in the band
in one row of four and one row of three. They are placed as back-to-back R0
and MY pairs, so every pin edge faces a logic column. The row of four is
133 um wide and the two rows are 93.6 um high, which leaves 32 um of width and
26.4 um of height in the band for logic.

Pins
----

A partition's band-facing edge carries its 864 crossing pins, its clock pin
and its 31 other control, reset and scan pins. Byte m of ``xbar_data`` and of
``mid_data``, with the selects of output byte or lane m, stands at the same x
in every partition, and middle switch m sits at that x in the band. The
crossings are then straight M7 wires. Those of ``u_group0`` and ``u_group3``
pass over the near partition.

Stream inputs enter on the west edge and outputs leave on the east edge, in
lane order with lane 0 at the south. The mirrored partitions reverse their
lane order, so the strips beside ``u_group2`` and ``u_group3`` re-order those
wires. ``clk`` enters on the west edge at the band's centre line. The
instruction, register and scan ports, ``regclk`` and both resets are on the
south edge. A partition's stream pins are on its west (input) and east
(output) edges, in lane order.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Routing
     - Supply
   * - Partition
     - M1 to M6
     - Supply pins on M6
   * - Top
     - M1 to M7
     - Grid on M7, M8 and M9


Clocking
========

One clock spine runs from the ``clk`` pin along the band and feeds the four
partition clock pins, so that most of the tree is shared. The spine to
``u_group0`` and ``u_group3`` passes over the near partition. The ``regclk``
tree is local to the south strip.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget at the slow corner
     - Insertion
     - Nominal skew
   * - Top, ``clk`` pin to the partition clock pins
     - 250 ps
     - 10 ps between pins
   * - Partition, clock pin to flops and macros
     - 280 ps
     - 30 ps
   * - Top registers and macros
     - matched
     - within 10 ps of the partitions' mean
   * - Slice, ``clk`` pin to any flop or macro
     - at most 595 ps
     - 50 ps

The insertion budgets add up to 530 ps, which leaves 65 ps of the 595 ps
limit. The skew budgets add up to 50 ps (30 + 10 + 10).

The 5% derates widen the skew that setup and hold see by about a tenth of the
unshared tree. Up to about 500 ps of a path can be unshared (a partition's own
tree and the spine's last branches), which adds up to about 50 ps. The slice
skew budget is therefore 50 ps nominal against the 100 ps limit. Skew and
insertion are measured in flat timing at every corner, with and without the
derates (the Design Review, finding R7).


Power
=====

The static IR drop limit is 3% per rail. The drops of the two levels add, so
the limit is shared out as 1.0% for the partition and 2.0% for the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro power (estimate)
     - Each
     - Count
     - Total
   * - Staging bank
     - 2 mW
     - 16
     - 32 mW
   * - Pattern macro
     - 4 mW
     - 7
     - 28 mW
   * - All macros
     -
     -
     - 60 mW

At depth 128 the pattern macros take 56 mW and all macros 88 mW. Logic power
comes from the activity of the sustained workload run.


Port Budgets
============

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Ports
     - Clock
     - Budget outside
     - Left to the slice
   * - ``stream_in_*``
     - ``clk``
     - 530 ps input delay
     - 646 ps
   * - ``stream_out_*``
     - ``clk``
     - 530 ps output delay
     - 646 ps
   * - ``instr_*``
     - ``clk``
     - 640 ps input delay
     - 536 ps
   * - ``reg_*``
     - ``regclk``
     - 4 ns each way
     - 6 ns

The share left to the slice is before the 35 ps setup uncertainty.


Threshold Voltage
=================

Only RVT and LVT cells are used. At set-up every SLVT cell is removed from the
libraries, the LEF and the cell lists taken from the kit. No netlist may hold
an SLVT instance, clock tree and hold buffers included. The mix of RVT and LVT
is recorded per level. The clock gate cell ``ICGx1_ASAP7_75t_L`` is LVT.


Sizes and Margins
=================

The sizes below are derived from the plan's estimates, the macros' LEF and
the register list of the pipeline. Figures marked as estimates will be
replaced by measured figures per run. The macros' Liberty holds one typical
view, which every corner uses, so every figure that rests on macro timing is
an estimate.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - Derivation
     - Basis
   * - Outline
     - 165 x 415 um = 68,475 um²
     - estimate
   * - Partition
     - 145 x 66 um = 9,570 um²
     - estimate
   * - Staging banks per partition
     - 4 x 8.36 x 28 um = 936 um²
     - LEF
   * - Hold cell columns per partition
     - 4 x 5 x 28 um = 560 um², part of the row area
     - plan
   * - Cell area per partition at 48%
     - 0.48 x (9,570 - 936) um² = 4,144 um²
     - estimate
   * - Average cell in the partition
     - 4,144 um² / 28,000 cells = 0.148 um²
     - estimate
   * - Band
     - 165 x 120 um = 19,800 um²
     - estimate
   * - Pattern macros
     - 7 x 33.25 x 46.8 um = 10,893 um², 55% of the band
     - LEF
   * - Top cells
     - 14,000 cells, about 2,800 um², about a third of the 8,907 um² beside
       the macros
     - estimate

The partition holds about 2,700 register bits (the registers of the pipeline
table and 1,024 bits of corner turn). As ``SDFHx1`` flops of 0.365 um² they
take about 986 um², about a quarter of the cell area. The remaining 25,300
cells must then average about 0.125 um², which is the size of an ``AO22x1``.
This is the tightest area margin in the plan. The top holds about 4,300
``clk`` register bits and 82 ``regclk`` bits, which take about 1,570 um² as
scan flops. Its other 9,700 cells at 0.125 um² take about 1,210 um².

Pins and Tracks
---------------

The crossing count per partition is 864 = 256 (``xbar_data``) + 256
(``mid_data``) + 160 (``ing_sel``) + 160 (``egr_sel``) + 32 (``egr_mask``), or
27 per middle switch column of 4.53 um. The pitches below are against the
layer pitches M4 0.048 um, M5 0.048 um, M6 0.064 um and M7 0.064 um.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 14 30

   * - Edge
     - Pins
     - Length
     - Pitch
     - Tracks per pin
   * - Partition, band-facing
     - 896
     - 145 um
     - 0.162 um
     - 3.4 on M5
   * - Partition, west or east
     - 257
     - 66 um
     - 0.257 um
     - 5.3 on M4, 4.0 on M6
   * - Slice, west
     - 1,026
     - 415 um
     - 0.404 um
     - 8.4 on M4, 6.3 on M6
   * - Slice, east
     - 1,025
     - 415 um
     - 0.405 um
     - 8.4 on M4, 6.3 on M6
   * - Slice, south
     - 111
     - 165 um
     - 1.49 um
     - 31 on M5, 23 on M7

If the stream pins are kept beside the partitions (264 um of each side edge),
their pitch is 0.26 um, still 4 M6 tracks. Over the near partition the 896
wires of the far partition use 896 of about 2,265 M7 tracks (40%), before the
grid's M7 straps.

Macro Timing and Hold
---------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity (estimate)
     - Value
   * - Macro clock to output
     - 218 ps
   * - Macro setup and hold
     - 50 ps each
   * - Pattern read to the select output register
     - 1,176 - 218 - 35 = 923 ps for wires and buffers
   * - Staging read to the output register
     - 923 ps for the rotation, the output select and wires
   * - Hold delay per switching macro input
     - about 28 ps (50 ps hold + 8 ps uncertainty - 30 ps launch at the fast
       corner)
   * - Switching inputs per staging bank
     - 78 (64 data, 12 address, 2 enables)
   * - Hold delay cells, partition
     - at least 312 inputs (4 banks)
   * - Hold delay cells, top
     - 256 write data trunks shared by the macros, plus 8 address and control
       inputs per macro (56)

The hold delay cells are counted in the cell and utilization estimates.

Scan Chain Length
-----------------

Slice chain k holds about 540 top flops and 4 x 340 partition flops, about
1,900 in all (estimate). One load takes about 19 us at 100 MHz. Chain 8 holds
the 82 ``regclk`` flops (``reg_rst_q``, ``fwd``, 45 hold register bits,
``reg_ack``, the two synchronizer flops and 32 bits of ``reg_rdata``).

Depth 128
---------

Fourteen pattern macros need 14 x 1,556 um² = 21,785 um², more than the
19,800 um² band. Rows of four would make the outline about 3:1. The floorplan
script therefore derives the band and the outline from ``PATTERN_DEPTH``
(the Design Review, finding R6).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity (estimate)
     - Depth 64
     - Depth 128
   * - Pattern macros
     - 7 in rows of 4 and 3
     - 14 in 3 rows of 5
   * - Macro rows
     - 133 x 93.6 um
     - 166.25 x 140.4 um
   * - Die width
     - 165 um
     - 190 um
   * - Partition
     - 145 x 66 um
     - 170 x 56 um
   * - Band height at a 415 um outline
     - 120 um
     - 165 um
   * - Ratio of height to width
     - 2.5
     - 2.2
   * - Partition band-facing pitch
     - 0.162 um
     - 0.190 um (4.0 M5 tracks)
   * - Partition side pitch
     - 0.257 um
     - 0.218 um (3.4 M6 tracks)
