=================================
Vector Switch Slice Specification
=================================

The vector switch slice takes one 1,024-bit vector of 128 byte lanes per cycle
and returns one vector per cycle. It either permutes the lanes through a
three-stage Clos network or transposes 16 x 16 tiles of 16-bit elements inside
each 32-byte lane group. Both latencies are fixed and nothing stalls. The slice
runs at 850 MHz in ASAP7 with RVT and LVT cells only. A second grade runs
the same design at 1 GHz (section 1 GHz Grade).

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
       ``PATTERN_DEPTH`` is 64 or 128 and defaults to 64, which the layout
       flow reads from the RTL.
   * - ``sxm_lane_group``
     - ``u_group0`` to ``u_group3``
     - Ingress crossbar, egress crossbar, output stage, corner turn register
       and four staging banks. Instance p serves lanes 32p to 32p+31. The
       partition has no parameters.

SRAMs, clock gates and synchronizers sit behind wrappers. The slice contains
23 macros, the 16 staging banks of the four partitions and the seven pattern
macros of the top.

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
op and an out-of-range index give no output for the vectors they cover. At
the default depth an index of 64 or more is out of range. At depth 128 every
7-bit index names an entry.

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

The 1,664-bit entries are held in seven ``fakeram7_64x256`` macros, one set,
with entry e at word e of every macro. At depth 128 a second set of seven is
built and bit 6 of the entry number picks the set. The macros are not reset,
so the table keeps its contents across either reset.

The register port writes the table through a 256-bit buffer, because the
macros have no write mask. You select an entry and a macro, fill the eight
buffer words and issue a COMMIT. A LOAD reads the selected macro word into the
buffer first, so a partial update is a read-modify-write. There is no
auto-increment, so a transfer repeated after a reset of the register port
writes the same bits again.

A LOAD gathers the word along a chain through the macro wrappers, one chain
per set. Each wrapper ORs its read word into the chain in the cycle after the
edge that performs its LOAD, and the buffer takes the end of the chain (the
ends of both chains at depth 128). The chain keeps the buffer from collecting
the read data of every macro in one place, which crowded the band's logic
columns (the Design Review, finding R15).

The addresses and fields of the register map do not depend on the depth.
They are given in the Interface, section Register Map.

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
* Macro k means the physical macro of the entry's set.

The queue holds no copy of the command. The macro address, the set and the
write word are taken from SELECT and the buffer at the edge that serves the
command. They cannot change before then, because accesses to SELECT, COMMAND
and the buffer words are held while PENDING is 1. A held access is performed
at the first ``clk`` edge after PENDING clears, so a LOAD has loaded the buffer
and a COMMIT has written its word before the next access changes either.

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
wait, and INFO, MODE, STATUS, ERROR and ERROR_INFO stay readable meanwhile.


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


Error Registers
===============

The register file keeps the five sticky ERROR bits on ``clk``. A bit is set
by its event and cleared by a write of 1, and the set wins in a cycle that
has both. COLLISION is set from ``u_group0.collision``, registered once more
in the top. The top takes it only while its copy of the partitions' reset
(``rst_n`` registered twice) is high, because a partition resets one cycle
after the top and can still register a collision at the edge at which the
top resets. BAD_OP and BAD_INDEX are set at S0 from the instruction register,
ENTRY_BUSY at S0 by the pattern table, and BAD_SELECT in the cycle that
performs the COMMAND write.

From release 1.3 on, the register file also holds ERROR_INFO, the record of
the first error since ERROR was last zero (the Interface, section Error
Info). It was added to the released layouts as an ECO. Its cause and index
are loaded in every cycle in which ``error_set`` is not zero and
``error & ~error_clear`` is, that is where an error sets and no ERROR bit
survives the cycle's write of 1s. A priority chain takes the lowest bit that
sets. VALID is not stored, because it equals ERROR != 0. The read returns 0
while ERROR is zero, so the cause and index flops need no reset.

The index needs no new pipeline register, because a registered copy is there
in the cycle in which each bit sets.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Cause
     - Index taken from
     - Cycle
   * - BAD_INDEX
     - Instruction register (``stage_index[0]``, the pattern index of S0),
       carried from the instruction pipe as ``pattern_index``
     - S0
   * - ENTRY_BUSY
     - SELECT.ENTRY. The PERMUTE sets the bit only when its index matches
       SELECT.ENTRY, which cannot change while the COMMIT is pending.
     - S0
   * - BAD_SELECT
     - SELECT.ENTRY
     - The cycle that performs the COMMAND write
   * - COLLISION, BAD_OP
     - None, the index is 0
     -

The ECO adds 10 flops to the top's ``clk`` domain (3 for the cause and 7 for
the index, each with a load enable), the load condition, the priority chain,
the index select and one more entry of the read select, and a 7-bit port on
the register file. From release 1.3.1 it also adds the copy of the
partitions' reset that gates COLLISION, and removes the ``rst_n`` terms of
the request synchronizer and the core acknowledge. The instruction pipe, the
pattern table and the partition are unchanged.

The new flops are clocked from the released ``clk`` tree of the top, with no
new clock cell. Each hangs on the nearest free-running leaf whose sinks and
new flops, with the added load, stay within 70% of the plan's budget for the
top registers (10 ps at SS, 20 ps at FF from the partitions' mean, section
Clocking), as the leaf's offsets in the released slice and the ECO step's
estimates of the change give them (run 25).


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
   * - Several errors, or an error and a write of 1s, in one cycle
     - Every bit that sets is set, and the set wins over the clear.
       ERROR_INFO takes the lowest bit that sets if no ERROR bit survives
       the write (section Error Registers).
   * - Reset of one clock domain alone
     - The four-phase handshake recovers from either reset. ``rst_n`` leaves
       the core's side of it alone, so each transfer is performed once. A
       transfer that ``reg_rst_n`` cuts after it was forwarded is performed
       once or twice (section Resets).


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

The ``regclk`` logic is small and sits at the south-west corner of the band,
beside the instruction port registers. Two
signals cross between the domains, each through ``sxm_sync``. The forward
request ``fwd`` crosses into ``clk``, and the core acknowledge crosses into
``regclk``. The hold registers (write flag, address and write data) are read
by ``clk`` logic only while the synchronized request is 1, and the core read
data is read by ``regclk`` logic only while the synchronized acknowledge is 1.
These qualified crossings are the only paths between the domains.

The hold registers load only at the ``regclk`` edge that sets ``fwd``, which
needs ``fwd`` = 0 and the synchronized acknowledge = 0, so they stay still
from that edge until the core's synchronized request has fallen. The core
drops its acknowledge at most three ``clk`` cycles (3.5 ns) after ``fwd``
falls. That is within the ``regclk`` cycle in which ``reg_ack`` rises, and
the next request is captured two ``regclk`` edges later at the earliest. The
first synchronizer flop therefore holds no acknowledge of a finished access
when a new request is captured. This needs a ``regclk`` period longer than
three ``clk`` periods.

``rst_n`` resets neither the request synchronizer nor the core acknowledge,
and the core performs no access while it is in reset. Each forwarded access
is therefore performed once, and the core read data stays still from the
core acknowledge until the request falls, whenever ``rst_n`` pulses. This is
the condition under which ``regclk`` may load ``reg_rdata`` from the core read
data, a path that the constraints bound to one ``clk`` period.

Resets
------

Both resets are synchronous and active low. The top registers ``rst_n`` once
(``rst_q``) and each partition registers it again, so the reset fan-out gets a
full cycle. ``reg_rst_n`` is registered once on ``regclk`` (``reg_rst_q``).
Only control state is reset. This covers the valids, tokens, the op in force,
tile counters, the tile slot, PENDING, the ``regclk`` handshake flops, MODE
and ERROR. The core's request synchronizer and acknowledge are cleared by the
request falling, not by ``rst_n`` (section Clocks). ERROR_INFO reads 0 with
ERROR, and its cause and index flops are not reset. STATUS.CORE_RESET is the
exception, because ``rst_n`` sets it and software clears it. Data registers,
SELECT, the buffer and all macros are not reset. SELECT is unknown at power-up
and keeps its value across ``rst_n``, so you must write it before the first
command.

Power-up. Both resets must be asserted together and held for at least three
``regclk`` cycles (30 ns), so that ``fwd`` is cleared and the core's
synchronized request and acknowledge have fallen before either domain leaves
reset. Otherwise a power-up value of the forwarded request can reach the core
once it leaves reset and perform an access from the unreset hold registers.
The rules for a reset of one domain alone hold once both domains have been
reset.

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
     - The core performs no access while it is in reset, so a request that it
       has not yet performed gets no ``reg_ack`` until after reset, and a
       request still held is served then. A queued command that has not
       reached its macro is discarded, and STATUS.CORE_RESET is set so that
       software can repeat the command. A core access that was performed but
       not yet seen by ``regclk`` is not performed again, and ``regclk`` ends
       it as usual. Instructions, vectors, tiles and pending rows in flight
       are discarded.
   * - ``reg_rst_n`` alone
     - The request is not forwarded (``fwd`` = 0, ``reg_ack`` = 0). The core
       drops its acknowledge once the synchronized request falls. A request
       held across the reset is forwarded again afterwards and performed a
       second time with the same result. The stream is not affected.

No auto-increment and directly addressed buffer words make a transfer that
``reg_rst_n`` repeats write the same bits again (the Design Review, finding
R5). The write-1-to-clear bits are the exception: a repeated write of 1s to
ERROR or STATUS.CORE_RESET also clears what set between the two performances,
and ERROR_INFO follows ERROR. SELECT has no reset, so a command that software
repeats after ``rst_n`` acts on the same entry and macro as the first time.
The Interface, section Resets in Mid-Traffic, gives the outcome for each
register.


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
stitched by location after the first global placement. No chain mixes the two
clocks and no chain ends on the first stage of a synchronizer.

Each partition has eight chains on ``clk`` of 341 or 342 flops. Chain k takes
the k-th of eight stripes of equal flop count across the partition. It runs
from its ``scan_in`` pin on the band-facing edge away from the band through
the west half of the stripe and back through the east half, and ends in a
``DLLx1_ASAP7_75t_R`` lockup latch that drives ``scan_out``.

The slice has nine chains.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
   * - k = 0 to 7
     - ``clk``
     - ``scan_in[k]``, chain k of ``u_group3``, chain k of ``u_group2``,
       chain k of ``u_group1``, chain k of ``u_group0``, then stripe k of the
       top's ``clk`` flops, which climbs the band's west half and comes back
       down its east half, ``scan_out[k]``
   * - 8
     - ``regclk``
     - ``scan_in[8]``, the 82 ``regclk`` flops, ``scan_out[8]``

A lockup latch launches on the falling edge, so the hop that starts at it has
half a cycle. Every such hop is short in this order: the latches of
``u_group3``, ``u_group2`` and ``u_group1`` feed the partition below across a
channel or the band, and the latch of ``u_group0`` feeds the south end of the
band. The top's stripe ends on its last flop near the band's south end, which
drives ``scan_out`` on a full cycle. The partitions stay in the order that the
RTL wires, so the layout changes only the scan outputs. An earlier order put
the top's stripe between ``u_group2`` and ``u_group1``, which rewired the scan
inputs of ``u_group1`` and failed the equivalence check of its macro inputs.

In the RTL the partition's ``scan_in`` is unread and its ``scan_out`` is 0.
The top wires chain k from ``scan_in[k]`` through ``u_group3``, ``u_group2``,
``u_group1`` and ``u_group0`` to ``scan_out[k]``, leaves ``scan_in[8]`` unread
and ties ``scan_out[8]`` to 0. Stitching puts stripe k of the top's flops
after ``u_group0``, ahead of ``scan_out[k]``, and builds chain 8.


Floorplan
=========

Outline and Regions
-------------------

The outline is 161.856 x 405.0 um, 2.5 times as tall as wide. From south to
north it holds the south strip, ``u_group0``, ``u_group1``, the centre band,
``u_group2`` and ``u_group3``. The two upper partitions are mirrored about the
x axis (MX), so every partition faces the band with the same edge. The west
and east strips flank the partitions, and the band spans the full width. The
floorplan scripts derive every size from the synthesized netlists and the
macros' LEF (section Sizes and Margins).

The slice figures in this section are those of the routed slice at the
default depth of 64 (run 07, commit ``5f54fcb``), whose floorplan the later
runs keep. The partition's figures do not depend on the depth.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Region
     - Size
     - Contents
   * - Partition
     - 141.12 x 58.32 um
     - Two crossbars, corner turn, output stage, four staging banks
   * - Centre band
     - 161.856 x 144.64 um
     - Pattern macros, switch strip with the 32 middle switches, select
       output registers, instruction and register logic
   * - West and east strips
     - 10.368 um wide
     - Stream port wires and the lane re-ordering beside the mirrored
       partitions
   * - South strip
     - 10.05 um high
     - Pins of the instruction, register and scan ports, ``regclk`` and both
       resets
   * - Channels
     - about 8 um (7.98 um)
     - Between ``u_group0`` and ``u_group1``, and between ``u_group2`` and
       ``u_group3``

The heights add up to the outline, 10 + 58.32 + 8 + 58.32 + 144.64 + 58.32 + 8
+ 58.32 + 1.08 = 405.0 um, where 1.08 um is the core margin above
``u_group3``. The partitions' origins snap to the placement grid, so the
south strip and the channels differ from 10 and 8 um by a few hundredths. The
width is 141.12 um of partition plus two strips of 10.368 um.

Partition
---------

The staging banks (``fakeregfile_64x64``, 8.36 x 28 um) stand in two stacks of
two, one at the partition's west end and one at its east end. A bank has its
pins on one 28 um edge. The west stack is mirrored (MY) and the east stack is
not (R0), so both pin edges face the corner turn in the middle of the
partition, each across a 5 um column kept for hold delay cells. The stacks
fill the core height of 57.24 um.

A bank blocks M1 to M4 over its whole area, and M5 runs north and south, so a
wire can cross a stack from west to east only on M6. With the stacks at the
ends only the stream port wires cross them, and the partition's stream pins
are on M6 for that reason. With the stacks beside the corner turn every
west-east net of the crossbars had to cross one (the Design Review, finding
R12).

The corner turn is held in a region about 22 um wide in the middle of the
partition, between the stacks. Its registers feed all four banks, and
unguided they settle beside the input register at the west end.

Centre Band
-----------

From south to north the band holds a 2.025 um gap at the edge of
``u_group1``, a channel of 9.72 um of logic rows, the lower row of four
pattern macros (0 to 3), the 27.54 um switch strip, the upper row of three
pattern macros (4 to 6), a second channel of 9.72 um and a 2.025 um gap at the
edge of ``u_group2``. The switch strip holds the middle switches, the select
output registers and the load gather of the register port.

A pattern macro (``fakeram7_64x256``, 33.25 x 46.8 um) has all its pins on
one 46.8 um edge, the west edge when it stands upright (R0). Its 256 read pins
fill the lowest 12.3 um of that edge. In each row the first and second macros
stand back to back as a pair, and so do the third and fourth, so that every
pin edge faces a logic column. The upper row stands upright on the switch
strip (R0 and MY). The lower row is mirrored about the x axis (MX, and R180
for the MY member of a pair) and hangs from the strip, so the read pins of
both rows lie next to the strip. Upright, the lower row had its read pins at
the band's bottom channel, and the read data of the outer macros crossed the
inner ones on M6 alone to reach the strip (the Design Review, finding R16).

The short row's lone macro stands upright at the core's east edge. Its pin
edge and that of macro 5 then face one opening of about 54 um in the middle of
the upper row, and no column is left at the east end of that row.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Macro
     - Row
     - Orientation
     - Origin (um)
     - Pin edge faces
   * - 0
     - lower
     - MX
     - 7.506, 146.424
     - west column
   * - 1
     - lower
     - R180
     - 40.756, 146.424
     - centre column
   * - 2
     - lower
     - MX
     - 87.858, 146.424
     - centre column
   * - 3
     - lower
     - R180
     - 121.108, 146.424
     - east column
   * - 4
     - upper
     - R0
     - 7.506, 220.752
     - west column
   * - 5
     - upper
     - MY
     - 40.756, 220.752
     - opening
   * - 6
     - upper
     - R0
     - 128.034, 220.752
     - opening

The origins are those of the routed slice (run 07). A column is sized by the
pin edges that it faces. The columns at the core edges face one and are
6.926 um wide, and the column between the pairs faces two and is 13.852 um
wide (section Sizes and Margins).

No logic is placed in the gaps between the macros of a row. Each gap wider
than 1 um (the centre column of the lower row and the opening of the upper
row) carries a placement blockage as tall as the row, so the gaps serve as
routing channels and their nets can cross the macros on M5 to M7. The
columns at the core edges are not blocked. Without the blockages the lower
centre column held 2,340 repeaters, mostly on register outputs bound for
``u_group1`` and ``u_group0``.

A macro's pins lie on M4 tracks when its origin is on the M4 grid of
0.048 um. Mirrored about the x axis, they fall half a pitch off the tracks,
and the router finds no access to them. The origins of the mirrored row
therefore take an offset of 0.024 um, which the floorplan script derives from
the pin geometry. The centre of ``rd_out[0]`` is 0.060 um above the macro's
origin, and (2 x 0.060 - 46.8) mod 0.048 = 0.024 um.

At depth 128 the fourteen macros stand in rows of five, five and four. The
two rows of five are mirrored below the strip, the fifth macro of each stands
at the east end of its row, facing the column east of the second pair, and
the joint of the two stacked rows gets a channel as well. This arrangement
has not been built at depth 128.

The switch strip is sized to hold the 32 middle switches in one row. Middle
switch m sits at the x of crossing column m of the partitions, so its wires
to every partition run straight north or south.

The instruction port registers and the reset register (``instr_valid``,
``instr_op``, ``instr_pattern`` and ``rst_q``, 11 flops) are held in a small
region of about 9.8 x 2.7 um at the band's south-west corner, straight above
their pins on the south edge. Their input wires climb straight up the west
strip, and the hop on into the band has a whole cycle. The ``regclk`` logic of
the register port sits beside them.

Pins
----

A partition's band-facing edge carries its 864 crossing pins, its clock pin
and its 31 other control, reset and scan pins. The crossing pins stand in 32
columns of 4.41 um, one for each middle switch. Column m holds byte m of
``xbar_data`` and of ``mid_data`` and the selects of output byte or lane m,
27 pins on M5, at the same x in every partition, and middle switch m sits at
that x in the band. The crossings are then straight M7 wires. Those of
``u_group0`` and ``u_group3`` pass over the near partition. The clock pin is
on M5 at the middle of the edge, with the reset, scan enable, token, op, fill
and collision pins beside it on M3. The scan pins of chain k stand on M3 at
the chain's stripe.

A partition's stream pins are on its west (input) and east (output) edges, on
M6 in lane order, so that their wires cross the bank stacks on M6.

Stream inputs enter the slice on the west edge and outputs leave on the east
edge, on M4 in lane order with lane 0 at the south. Each lane group stands
level with its partition's stream pins. The mirrored partitions reverse their
lane order, so the strips beside ``u_group2`` and ``u_group3`` re-order those
wires. ``clk`` and ``stream_in_valid`` enter on the west edge at the band's
centre line, and ``stream_out_valid`` leaves on the east edge at the height of
``stream_in_valid``, so that it meets the east neighbour's ``stream_in_valid``
where the slices abut.

The other ports are on the south edge. The instruction port, ``rst_n`` and
``scan_en`` enter under the west strip, straight below their registers. The
register port with ``regclk`` and ``reg_rst_n`` follows east of them under
``u_group0``, with chain 8 beside it. The scan pins of chains 0 to 7 stand
straight below the ``scan_out`` pins of ``u_group0``, which end those chains.

Every switching port whose net reaches logic, or a buffer more than 5 um
away, gets a port buffer (``BUFx4f_ASAP7_75t_R``) beside its pin, so that its
net holds nothing but the pin and one near buffer, and a sending slice sees
little more than one buffer's input. Most stream inputs would otherwise run straight into
a partition. ``scan_en`` is left out of the repairs because it is held by
case analysis, so its pin drives a ``BUFx12f_ASAP7_75t_R`` at the south edge
and a second one halfway to the three buffers of its trunk, which stand 210
to 340 um from the pin. The port buffers, the two ``scan_en`` buffers and
their nets are kept from later repairs.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Routing
     - Supply
   * - Partition
     - M2 to M6, clock M4 to M6
     - Rails on M1 and M2, straps on M5 and M6, bank straps on M5, supply
       pins on M6
   * - Top
     - M2 to M7, clock M4 to M7
     - Rails on M1 and M2, straps on M5 and M6, mesh on M7, M8 and M9,
       supply pins on M9


Clocking
========

The ``clk`` tree of the top has three parts: a register tree, a leaf buffer
for each pattern macro, and a spine to the four partition clock pins. The
pattern macros and the partitions are taken off the clock net before the
register tree is built, because the tree builder would otherwise clock them
on a separate macro tree, apart from the registers.

* Register tree. It is built for the top's flops and clock gates from a
  ``BUFx12f_ASAP7_75t_L`` root with ``BUFx4f`` to ``BUFx12f`` buffers and a
  20 ps skew target. A gated clock that the builder leaves without a tree
  is given a buffer. Before the tree is built, each clock gate whose
  registers lie in more than one region (the south channel, the south and
  north halves of the band, the north channel) is kept for its largest
  region and cloned beside the registers of each other region, so that no
  gated tree crosses a partition.
* Pattern macro leaves. A macro's clock pin loads a leaf buffer like about 40
  register pins, so each macro gets a leaf buffer at its clock pin, driven
  from the same parent net as the nearest free-running leaf of the register
  tree. Each leaf is sized so that the macro's arrival comes nearest the
  partitions' mean.
* Spine. A root buffer at the ``clk`` pin drives a centre buffer at the
  band's middle, at the x of the partition clock pins, which feeds a north
  and a south split. Each split drives two partition drivers, one for the
  near partition at the band's edge and one for the far partition in the
  channel beside its clock pin. The north half is the mirror image of the
  south half: its cells stand on the rows that mirror the south half's about
  the centre buffer's row, as the partitions' pins do. Both halves use the
  same cells. The splits, the near drivers and the far drivers are sized in
  pairs, so that the four pins spread least.
* Spine wires. The trunks are drawn on M7 before routing, on the track
  nearest the die's centre line, between the two supply straps that
  straddle that line. The middle trunk runs from split to split past the
  centre buffer, and each half trunk from the near driver to the far driver,
  over the near partition. They are 0.16 um wide, the next width that M7
  allows, and every spine net has a rule of double spacing. The router then
  only connects the pins to the trunks, so both halves get the same wire.

The spine is balanced against the register tree. A partition pin's arrival
plus the partition's insertion, read from its slow Liberty view, is aimed
2 ps before the estimated mean arrival of the top's registers. Routed, this
puts the partitions near the late end of the top's registers, because the
estimate reads the register tree late against the extracted wires, and the
tuning below can only delay cells. Delay buffers are added ahead of the
centre buffer where the partitions come early, or ahead of the register tree
where they come late, until the two agree within 5 ps. The spine and the
macro leaves are then fixed in place and kept from the repairs. The
``regclk`` tree is local to the band's south-west corner, where the register
port logic sits.

The balance rests on placement estimates, so the tree is tuned again once it
is routed. Both levels are extracted as at sign-off and timed flat at SS and
FF, and clock
cells take the regular threshold flavour, which delays them without new
wires. The driver of the earliest partition clock pin comes first, while
that narrows the four pins' spread. Spine cells come next, to move the
partitions toward the latest top registers, and then the top's tree cells from the root down, wherever a
register below is early and none becomes late, by more than 7 ps at SS or
12 ps at FF.
A cell is not swapped where the worst hold at FF would fall below 10 ps.
The final database takes these cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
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
     - within 10 ps of the partitions' mean at SS, 20 ps at FF
   * - Slice, ``clk`` pin to any flop or macro
     - at most 595 ps
     - 50 ps at SS, 60 ps at FF

The insertion budgets add up to 530 ps at SS, which leaves 65 ps of the
595 ps limit. The skew budgets add up to 50 ps at SS (30 + 10 + 10) and 60 ps
at FF (30 + 10 + 20).

The budget of the top registers is wider at FF because the two levels' trees
scale differently between the corners, and the tuning, which can only delay
cells, delays them more at SS than at FF. It centres the top registers at SS,
and FF then follows from the tree. The release tree gives 6.8 ps at SS and
9.0 ps at FF on sign-off's parasitics (run 17), and the trial tree of run 16
gave 12.2 ps at FF. Over the trees of runs 12 and 13, on the flow's former
extraction, the figure at FF lay between 10.3 and 19.0 ps, so the budget at
FF stays at 20 ps.

The partition clock pins of the release tree spread 1.9 ps at SS and at FF
(run 17), within their budget of 10 ps. Routed like any other net, the
spine's south half went round other M7 wires in the band, about 58 um longer
than the north half, and the pins spread 12.5 ps at SS and 17.5 ps at FF on
sign-off's parasitics (run 15). The drawn trunks give both halves the same
wire (run 16).

The 5% derates widen the skew that setup and hold see by about a tenth of the
unshared tree. Up to about 500 ps of a path can be unshared at SS (a
partition's own tree and the spine's last branches), which adds up to about
50 ps, so the slice skew budget of 50 ps nominal meets the 100 ps limit. At
FF the unshared tree is at most about 300 ps and adds 30 ps to the 60 ps
budget. With the wider budget every path holds by 11.9 ps at FF in flat
timing, and the stream inputs by 34.7 ps (run 17). The tuning keeps every
hold path at FF at 10 ps or more, because the flow repaired hold before it.
Skew and insertion are measured in flat timing at every corner, with and
without the derates (the Design Review, finding R7).

The routed levels give these figures in the flat clock check of
``make signoff``, on sign-off's parasitics, nominal unless marked. A figure
over its budget fails the check unless signoff/pending lists it.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - SS / FF
     - Run
   * - Slice insertion, ``clk`` pin to flops and macros
     - 284.6 to 312.4 / 162.9 to 184.4 ps
     - 17
   * - Slice insertion with derates
     - 270.3 to 328.0 / 154.8 to 193.6 ps
     - 17
   * - Slice skew, nominal and with derates
     - 27.8 and 57.7 / 21.5 and 38.9 ps
     - 17
   * - Top, ``clk`` pin to the partition clock pins
     - 161.6 / 94.7 ps, spread 1.9 / 1.9 ps
     - 17
   * - Partition, clock pin to flops and macros
     - 150.3 / 89.8 ps, skew 11.0 ps
     - 17
   * - Top registers and macros from the partitions' mean
     - 6.8 / 9.0 ps
     - 17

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

The partition's grid has rails on M1 and M2, straps on M5 and M6 every
5.4 um, and its supply pins on M6. The staging banks bring their supply pins
out as M4 stripes and draw most of the partition's current (26.8 of 31.3 mW
in the workload run, an estimate). The core's M5 straps cross a bank of
8.36 um only once or twice, so each bank has M5 straps of its own every
1.08 um over its area, joined to its M4 pins and to the M6 straps above. With
the core's straps alone the drop was 1.43% (run 05).

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Partition IR drop, worst rail
     - 0.37% (2.59 mV), share 1.0%
     - 06
   * - Partition power, workload at the typical corner
     - 31.3 mW, staging banks 26.8 mW (estimate)
     - 06
   * - Slice IR drop, worst rail (VSS)
     - 1.32% (9.25 mV), share 2.0%
     - 11
   * - Slice power, workload at the typical corner
     - 185.1 mW, the four partitions 125.0 mW
     - 11


Sign-off counts each macro at its Liberty power plus the estimate in the
table above (4.70 + 2.0 mW a staging bank and 2.42 + 4.0 mW a pattern macro in
the workload run), so it never counts less than the estimates, and every macro
power figure is an estimate.

Top Grid and Bumps
------------------

The slice is fed from bump pads of 16 um in rows 24 um apart. The rows
alternate between VDD and VSS, starting with VDD 12 um from the south edge,
which gives 9 VDD rows and 8 VSS rows. Each row has three pads 43.2 um apart,
centred on the die's centre line (x = 80.93 um). A VSS pad sits 2.7 um west
of the VDD column, on its own straps. Each pad lands on the three M9 straps of
its net under it. ``scripts/bump_sources.py`` writes the feed points of the
sign-off configuration from these rules, three points 6 um apart on each
strap.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - Layer
     - Direction
     - Width
     - Pitch of a net
     - Placement
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - VSS and VDD centred 0.544 um either side of the centre line
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - 1.1 um between VDD and VSS
   * - M9
     - vertical
     - 1.6 um
     - 5.4 um
     - VDD on the centre line, VSS 2.7 um west

The drop analysis draws each partition's current at the centre of each of its
M6 supply pins, that is at 11 points a rail on the die's centre line, about
4 mA each. The grid is laid out about that line so that these points are fed
from straps directly above them: the centre bump column, an M9 VDD strap on
the line and the M7 pair beside it. The pattern macros' grid keeps a halo on
their pin edges only, so the core's M5 straps also reach the rows just above
and below each macro. Without them those rows were fed along M1 and dropped
1.7% with an ideal grid above M6 (run 09).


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


1 GHz Grade
===========

The slice also comes in a 1 GHz grade. It is built from the same RTL, in the
same outline, with the same pins and partition boundary, and it passes the
same testbench. The table below is this specification's requirement for the
grade, given against the 850 MHz grade. The measured figures in the other
sections are those of the 850 MHz grade.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Item
     - 1 GHz grade
     - 850 MHz grade
   * - ``clk`` in ``func``
     - 1.000 ns at SS (0.63 V, 100 C), hold at FF, with the derates of the
       850 MHz grade. Setup uncertainty 35 ps, hold uncertainty 8 ps.
     - 1.176 ns, otherwise the same
   * - ``regclk``, and every clock in ``shift``
     - 10 ns each. ``regclk`` is asynchronous to ``clk``.
     - Same
   * - Port budgets in ``func``
     - ``stream_in_*`` and ``stream_out_*`` 0.530 ns, ``instr_*``
       0.640 ns, ``reg_*`` 4.0 ns each way on ``regclk``. The neighbours'
       budgets are absolute, not a share of the period.
     - Same
   * - Clock tree
     - Insertion at most 595 ps and skew within 100 ps. The budgets of
       section Clocking hold as they are. The partition clock pins spread
       10 ps at most, the top registers stay within 10 ps of the
       partitions' mean at SS and 20 ps at FF, and the stream inputs hold by
       at least 10 ps at FF.
     - Same
   * - Latency and throughput
     - Permute 7 cycles and transpose 20 cycles, both fixed (limits 7 and
       24). One vector per cycle.
     - Same
   * - Threshold voltage
     - No SLVT instance in any netlist. The mix of RVT and LVT is recorded
       per level.
     - Same
   * - Outline, pins and layers
     - As release 1.1. Slice 161.856 x 405.0 um (die area at most
       65,552 um²), partition die area at most 8,231 um², channels at most
       10 um, pins on the same edges in lane order. Routing on M1 to M6 in
       the partition and M1 to M7 in the top, the top's supply straps on M8
       and M9.
     - Same
   * - IR drop
     - 3% per rail, shared as 1.0% in the partition and 2.0% in the top
     - Same
   * - Macro power (estimate)
     - 2.353 mW per staging bank and 4.706 mW per pattern macro, the
       850 MHz estimates scaled with the clock
     - 2.0 mW and 4.0 mW
   * - Cells
     - At most 56,000 in the partition and 28,000 in the top
     - Same

The period and the macro power are the only differences between the sign-off
limits of the two grades. The grade's sign-off reads them from limits of its
own, the 1 GHz grade's limits, and the 850 MHz grade's limits stay as
released. A ``regclk``
period of 10 ns is still longer than three ``clk`` periods, as the register
port needs (section Clocks).

Partition Port Budgets
----------------------

The slice's port budgets are absolute and do not change with the grade. The
partition's budgets are not locked, and at 1 GHz they are set again. A
crossing between a partition and the top, or between a partition and a
neighbour slice, has the period less the setup uncertainty, 1,000 - 35 =
965 ps.

The 1 GHz budgets were derived from the top's timing as built. The layout of
release 1.1 (run 17) was timed flat at 1.000 ns on sign-off's parasitics at
SS. For each group of ports the share outside the partition is the latest
arrival at the first cell inside a partition copy (inputs), or the earliest
required time at the last cell inside it (outputs). Both count from that
copy's mean register clock arrival. Each budget is set above its measured
share, and the partition keeps the rest of the crossing.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 20 20

   * - Ports (ps)
     - 850 MHz budget
     - 1 GHz budget
     - Measured outside (run 17 at 1.000 ns)
     - Left to the partition
   * - From top registers (``rst_n``, ``ing_*``, ``egr_*``, ``mid_data``,
       ``fill``)
     - 700
     - 650
     - 636
     - 315
   * - To top registers (``xbar_data``, ``collision``)
     - 700
     - 400
     - 343
     - 565
   * - ``in_data``
     - 580
     - 670
     - 654
     - 295
   * - ``in_valid``
     - 700
     - 760
     - 743
     - 205
   * - ``out_valid``, ``out_data``
     - 580
     - 780
     - 771
     - 185

From the top's registers the latest arrival is ``ing_op`` into ``u_group3``,
which passes the top's hold buffers. ``rst_n`` arrives at 633 ps, ``fill`` at
580 ps, ``egr_*`` at 524 ps and ``mid_data`` at 445 ps. The 315 ps left to
the partition covers its clock gates' enables, about 280 ps with the gates
clocked ahead of the registers. Toward the top's registers the top needs up
to 343 ps after the partition's pin.

The stream figures include the slice's own 530 ps. The inputs add the port
buffer, the re-ordering wire beside the mirrored partitions and the top's
hold buffers. ``in_valid`` leaves one slice pin for all four partitions, and
the table gives its arrival at the farthest. The outputs add the top's wire
and buffers to the stream pins.

The 850 MHz budgets were derived from the plan, before layout, and the
1 GHz budgets from the layout. The 1 GHz layout's own shares are measured
again by the flat budget report (``make flat-budgets GRADE=1ghz``) and
recorded in the run record of the 1 GHz build. The scan ports keep their
token budget of 100 ps in ``func`` and the ``shift`` budgets of the 850 MHz
grade.

Verification
------------

The testbench runs ``clk`` at the grade's period and ``regclk`` at 10 ns, as
at 850 MHz. No step depends on the ratio of the two clocks. A stream that
must cover register work goes on until that work has ended, or until the
access that it holds off has waited 8 ``regclk`` edges (Design Review,
findings R26 and R27). ``make bench-periods`` runs all twelve runs at 1.176,
1.000 and 0.800 ns at both depths, of which 0.800 ns is no grade. At
1.000 ns the slice reaches 100% of lines and branches and its mutant draw
catches 29 of 30 and 19 of 20, as at 850 MHz (run 22).

Building the Grade
------------------

Every make target takes ``GRADE=1ghz``, which selects the grade's
constraints, sign-off configurations, design descriptions and build folders
(``build/sxm_lane_group_1ghz`` and ``build/sxm_slice_1ghz``). Without it the
850 MHz grade is built as released. ``make signoff GRADE=1ghz``
builds both levels of the grade and signs them off against the 1 GHz grade's
limits.


Sizes and Margins
=================

The floorplan scripts derive the sizes below from the synthesized netlists,
the macros' LEF and the kit's rows and tracks. Synthesis and placement
figures come from the first synthesis (run 01) and the first placement (run
02). Cell counts of the routed levels come from the release build of both
levels (run 17). Figures marked as
estimates come from the plan. The macros' Liberty holds one typical view,
which every corner uses, so every figure that rests on macro timing is an
estimate.

Every size is rounded up to the kit's grid. Widths are whole steps of
0.576 um, a whole number of M3, M5 and M7 tracks. Heights are whole pairs of
rows (0.54 um). A core keeps a margin of two rows (0.54 um) on each side.

Partition
---------

The core is as tall as a stack of two banks. Two banks of 28 um, the 0.5 um
gap between them and the 0.5 um keep-out make 57 um, rounded up to 57.24 um,
and the margins make the partition 58.32 um tall.

The width follows from the area at 48% utilization. The netlist holds
2,897 um² of cells, with each of its 2,735 flops counted at the area of its
scan flop (0.3645 um²), and 936 um² of banks. The core then needs (2,897 +
936) / 0.48 = 7,986 um². Divided by 57.24 um and with the margins added this
gives 140.6 um, rounded up to 141.12 um. Nothing of the band enters, so the
partition outline does not depend on the depth.

Band and Outline
----------------

The band's derivation starts from four quantities.

* Switch strip. The 32 middle switches hold 2,304 registers (1,024 input,
  1,024 output and 256 select bits), 840 um² as scan flops. The selector
  cells between the input and output registers are added, the sum is spread
  over the partition's width of 141.12 um at 48%, and the height is rounded
  up to a pair of rows. This gives 17.82 um.
* Logic column. A column between two pairs faces the pin edges of two
  macros, whose read-data registers are 2 x 256 scan flops or 187 um². Along
  the macro's height of 46.8 um at 48% this is 8.31 um, rounded up to two
  sites, 8.316 um. A column at a core edge faces one pin edge and needs half
  of that.
* Edge gap. A partition has 31 pins on M3. Where one comes under a macro it
  jogs on M4 to a free column, one 0.048 um track each. The gap at each
  partition edge of the band is the 0.5 um keep-out plus 31 x 0.048 um,
  1.99 um, rounded up to half a row, 2.025 um.
* Fixed height. The south strip, the four partitions, the two channels and
  the core margins take 10 + 4 x 58.32 + 2 x 8 + 1.08 = 260.36 um.

The number of macros a row is the fewest that let a die 2.5 times as tall as
wide hold the band above the fixed height. The partition and two 10 um strips
make the die at least 161.12 um wide, and so at least 402.8 um tall. With
three a row, seven macros need three rows and a band of 3 x 46.8 + 17.82 + 2
x 2.025 = 162.27 um, and 260.36 + 162.27 = 422.63 um exceeds 402.8 um. With
four a row, two rows need a band of 2 x 46.8 + 17.82 + 2 x 2.025 = 115.47
um, and 260.36 + 115.47 = 375.83 um fits.

A row of four macros and its three logic columns need 4 x 33.25 + 3 x 8.316
= 157.95 um, or 159.08 um with the core margins and one site. This is less
than 161.12 um, so the partition sets the width. The side strips of 10 um are
rounded up to the 0.576 um grid, 10.368 um, and the die is 141.12 + 2 x
10.368 = 161.856 um wide. It is 2.5 x 161.856 = 404.64 um tall, rounded up
to 405.0 um.

The band takes what the rest leaves, 405.0 - 1.08 - 134.64 - 116.64 - 8 =
144.64 um, where 134.64 um is the south strip, two partitions and a channel.
That is 29.17 um more than the macros, the strip and the gaps need. The
spare height is shared out equally between the two band-edge channels and the
switch strip, because the strip takes the read data of every macro row. Each
share is 29.17 / 3 = 9.72 um, so the channels are 9.72 um and the switch strip
is 17.82 + 9.72 = 27.54 um. Stacked macro rows on the same side of the strip
would take a share each for a channel at their joint.

The columns take the core width that the macros leave. The core is 160.758 um
wide (161.856 um less the margins, rounded down to whole sites), and a row of
four leaves 160.758 - 0.054 - 4 x 33.25 = 27.704 um after one site for the
snapping of the macro origins. This is shared by the pin edges that a column
faces: one share at each core edge and two between the pairs, four in all.
The columns at the core edges are 27.704 / 4 = 6.926 um and the column
between the pairs is 13.852 um, both above their minimums of 4.158 um and
8.316 um. The macros' origins snap up to whole sites in x and to the M4 grid
in y, so the built positions differ from these sums by a few hundredths of a
micron.

At depth 128 the fourteen macros need five a row, in three rows. A row of
five and its three columns then set the width (192.33 um with the core
margins, side strips of 25.92 um), and the die is 192.96 x 482.76 um with a
band of 222.4 um.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Quantity
     - Value
     - Basis
   * - Outline
     - 161.856 x 405.0 um = 65,552 um²
     - floorplan script
   * - Partition
     - 141.12 x 58.32 um = 8,230 um², core 140.02 x 57.24 um
     - floorplan script
   * - Staging banks per partition
     - 4 x 8.36 x 28 um = 936 um²
     - LEF
   * - Hold cell columns per partition
     - 4 x 5 x 28 um = 560 um², part of the row area
     - plan
   * - Partition cells
     - 18,982 synthesized, 2,698 um²
     - run 01
   * - Partition cells placed
     - 20,581 at 51% utilization (outline 138.24 x 59.40 um)
     - run 02
   * - Partition cells at sign-off
     - 23,195 at 53.2% utilization, hold repair included
     - run 17
   * - Band
     - 161.856 x 144.64 um = 23,411 um²
     - floorplan script
   * - Pattern macros
     - 7 x 33.25 x 46.8 um = 10,893 um², 47% of the band
     - LEF
   * - Top cells
     - 12,966 synthesized, 1,999 um²
     - run 01
   * - Top cells placed
     - 25,627 (in an earlier floorplan of 158.24 x 395.82 um)
     - run 02
   * - Top cells routed
     - 30,588 without fill and taps, 17,613 of them buffers
     - run 17
   * - Slice cells routed
     - 4 x 23,195 + 30,588 = 123,368, against 126,000 planned
     - sum of the two

The partition holds 2,735 flops. As scan flops they take 997 um², about a
third of its cell area. The top holds 4,428 flops, 4,346 on ``clk`` and 82 on
``regclk``, which take 1,614 um² as scan flops.

Pins and Tracks
---------------

The crossing count per partition is 864 = 256 (``xbar_data``) + 256
(``mid_data``) + 160 (``ing_sel``) + 160 (``egr_sel``) + 32 (``egr_mask``), or
27 per middle switch column of 141.12 / 32 = 4.41 um. Pin pitches are whole
tracks of the pin's layer. The layer pitches are M3 0.036 um, M4 0.048 um,
M5 0.048 um, M6 0.064 um and M7 0.064 um.

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 16 20

   * - Edge
     - Pins
     - Span
     - Pitch
     - Tracks per pin
   * - Partition, band-facing
     - 864
     - 27 in each 4.41 um column
     - 0.096 um
     - 2 on M5
   * - Partition, west or east
     - 257
     - 57.24 um core height
     - 0.192 um
     - 3 on M6
   * - Slice, west
     - 1,026
     - 4 x 57.24 um, level with the partitions
     - 0.192 um
     - 4 on M4
   * - Slice, east
     - 1,025
     - 4 x 57.24 um, level with the partitions
     - 0.192 um
     - 4 on M4
   * - Slice, south
     - 93
     - 44.6 um
     - 0.48 um
     - 10 on M5
   * - Slice, south (scan)
     - 18
     - below ``u_group0``
     - 0.288 um
     - 8 on M3

The other 32 pins of a partition's band-facing edge are the clock on M5 and
31 control, reset and scan pins on M3. The stream pins of a partition take
the core height, 57.24 / 257 = 0.223 um, rounded down to whole tracks. Over
the near partition the 896 wires of the far partition use 896 of the 2,205 M7
tracks across 141.12 um (41%), before the grid's M7 straps.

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
       inputs per macro (56 for 7 macros)

The hold delay cells are counted in the cell and utilization estimates.

Scan Chain Length
-----------------

Slice chain k holds four partition chains of 341 or 342 flops and a stripe of
543 or 544 top flops, 1,907 to 1,912 flops in all, and four lockup latches
(one at the end of each partition chain).
One load takes 1,912 shift cycles, about 19 us at 100 MHz. The register-file
ECO adds its 11 flops to the nearest chains: chains 1 and 2 hold 1,915 and
1,918 flops at 850 MHz, and chain 2 holds 1,922 at 1 GHz, so one load takes
1,918 or 1,922 cycles. Chain 8 holds the
82 ``regclk`` flops (``reg_rst_q``, ``fwd``, 45 hold register bits,
``reg_ack``, the two synchronizer flops and 32 bits of ``reg_rdata``).

Depth 128
---------

Depth 128 is the parameter's other legal value. The table then has two sets
of seven pattern macros, and bit 6 of the entry number picks the set. INFO
reads 128, every ``instr_pattern`` is in range, and only SELECT.MACRO = 7 sets
ERROR.BAD_SELECT. The floorplan scripts derive the band and the outline from
the depth in the same way, and the partition and the switch strip do not
change. The default is 64 because, counted after the clock tree, it comes
nearer the planned cell count, and because the slice does not route at 128
(the Design Review, findings R13 and R15).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Quantity
     - Depth 64 (default)
     - Depth 128
   * - Pattern macros
     - 7 in rows of 4 and 3
     - 14 in rows of 5, 5 and 4
   * - Macros in the slice
     - 23
     - 30
   * - Die
     - 161.856 x 405.0 um
     - 192.96 x 482.76 um
   * - Side strips
     - 10.368 um
     - 25.92 um
   * - Band height
     - 144.64 um
     - 222.4 um
   * - INFO
     - 64
     - 128
   * - ERROR.BAD_INDEX
     - set by ``instr_pattern`` 64 to 127
     - never set, reads 0
   * - ERROR.BAD_SELECT
     - set by SELECT.ENTRY 64 to 127 or SELECT.MACRO = 7
     - set by SELECT.MACRO = 7
   * - Top cells synthesized (run 01)
     - 12,966
     - 15,279
   * - Pattern macro power (estimate)
     - 28 mW
     - 56 mW
