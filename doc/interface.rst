=============================
Vector Switch Slice Interface
=============================

The slice has four ports. The stream port takes and returns one 1,024-bit
vector per ``clk`` cycle, with a valid and no backpressure. The instruction
port sets the operation for the vectors that follow it. The register port, on
its own clock ``regclk``, loads the pattern table and reads the mode, status
and error registers. The scan port serves test.

The function behind the ports (Clos semantics, pattern layout, transpose
order) is given in the Specification, sections Permute and Transpose.

In the timing tables, cycle k is the cycle that ends with clock edge k. A
signal "in cycle k" is sampled at edge k, and a register "loaded in cycle k"
changes at edge k.


Top Ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset of the core domain, active low
   * - ``regclk``
     - in
     - 1
     -
     - Register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``regclk``
     - Synchronous reset of the register port domain, active low
   * - ``stream_in_valid``
     - in
     - 1
     - ``clk``
     - Vector valid
   * - ``stream_in_data``
     - in
     - 1024
     - ``clk``
     - Lane l at bits [8l+7:8l]
   * - ``stream_out_valid``
     - out
     - 1
     - ``clk``
     - Output vector valid
   * - ``stream_out_data``
     - out
     - 1024
     - ``clk``
     - Lane l at bits [8l+7:8l], all zero in every cycle with
       ``stream_out_valid`` low
   * - ``instr_valid``
     - in
     - 1
     - ``clk``
     - Instruction valid
   * - ``instr_op``
     - in
     - 2
     - ``clk``
     - 0 IDLE, 1 PERMUTE, 2 TRANSPOSE, 3 undefined
   * - ``instr_pattern``
     - in
     - 7
     - ``clk``
     - Pattern index, read for PERMUTE only
   * - ``reg_req``
     - in
     - 1
     - ``regclk``
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``regclk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - ``regclk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``regclk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``regclk``
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``regclk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 9
     -
     - Chains 0 to 7 on ``clk``, chain 8 on ``regclk``
   * - ``scan_out``
     - out
     - 9
     -
     - Chains 0 to 7 on ``clk``, chain 8 on ``regclk``

In the RTL chain k runs from ``scan_in[k]`` through ``u_group3``,
``u_group2``, ``u_group1`` and ``u_group0`` to ``scan_out[k]``. Until the
chains are stitched, ``scan_in[8]`` is unread and ``scan_out[8]`` is 0. The
stitched chain order is given in the Integration Notes, section Scan.


Partition Ports
===============

Every partition port is on ``clk``. The cycle column gives the pipeline cycle
of the register that drives or receives the port, counted as in the
Specification, section Pipeline.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 62

   * - Port
     - Dir
     - Width
     - Cycle
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Reset, already registered once in the top and registered again here
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chains (unread in the RTL)
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chains (0 in the RTL)
   * - ``in_valid``
     - in
     - 1
     - 0
     - Straight from ``stream_in_valid``
   * - ``in_data``
     - in
     - 256
     - 0
     - Straight from ``stream_in_data[256p +: 256]`` for partition p
   * - ``out_valid``
     - out
     - 1
     - 6
     - Output register
   * - ``out_data``
     - out
     - 256
     - 6
     - Output register
   * - ``ing_start``
     - in
     - 1
     - -1
     - Start token. The vector now on ``in_data`` is the first under a new
       instruction.
   * - ``ing_op``
     - in
     - 2
     - -1
     - Decoded op of that instruction (0 none, 1 permute, 2 transpose), read
       with ``ing_start``
   * - ``ing_sel``
     - in
     - 160
     - -1
     - Ingress selects, output byte o at [5o +: 5], read with ``ing_start``
   * - ``xbar_data``
     - out
     - 256
     - 1
     - Ingress crossbar output register, byte m to middle switch m
   * - ``mid_data``
     - in
     - 256
     - 3
     - Middle switch outputs for this partition, byte m from middle switch m
   * - ``egr_start``
     - in
     - 1
     - 3
     - Start token at the egress stage
   * - ``egr_sel``
     - in
     - 160
     - 3
     - Egress selects, output lane o at [5o +: 5], read with ``egr_start``
   * - ``egr_mask``
     - in
     - 32
     - 3
     - Fill mask, bit o set for a lane that carries the fill byte, read with
       ``egr_start``
   * - ``fill``
     - in
     - 8
     -
     - MODE.FILL, from a top register
   * - ``collision``
     - out
     - 1
     -
     - Registered one-cycle pulse when a permuted vector is dropped at the
       output stage

Every crossing between a partition and the top starts at a register and ends
at a register, or at a clock gate's enable for ``ing_start`` and
``egr_start``. The top drives ``stream_out_valid`` from
``u_group0.out_valid`` and sets ERROR.COLLISION from ``u_group0.collision``.
All four partitions behave identically.


Stream and Instruction Ports
============================

Instructions
------------

An instruction is taken in every cycle with ``instr_valid`` high. An
instruction in cycle t applies to every vector from cycle t+3 up to, but not
including, cycle u+3, where u is the cycle of the next instruction.
Instructions may come in consecutive cycles. A cycle with ``instr_valid`` low
leaves the instruction in force.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``instr_op``
     - Effect on the vectors it covers
   * - 0 IDLE
     - No output.
   * - 1 PERMUTE
     - Each valid vector is permuted with pattern ``instr_pattern`` and
       leaves 7 cycles later. An index of 64 or more sets
       ERROR.BAD_INDEX and acts as IDLE, with no table read. At depth 128
       every index is in range.
   * - 2 TRANSPOSE
     - Valid vectors form tiles of 16 rows. Row j of the transposed tile
       leaves 20 cycles after row 0 entered, plus j. ``instr_pattern`` is
       ignored.
   * - 3
     - Sets ERROR.BAD_OP and acts as IDLE.

A vector with ``stream_in_valid`` low under PERMUTE gives no output. Under
TRANSPOSE it cuts a partial tile. ``stream_out_data`` is zero in every cycle
in which ``stream_out_valid`` is low.

Permute Timing
--------------

The table shows three instructions and the vectors they cover. Vector A is
the first under PERMUTE 5, D is the first under PERMUTE 9 and E is the first
under IDLE.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Instruction port
     - ``stream_in``
     - ``stream_out``
   * - 10
     - PERMUTE, pattern 5
     - invalid
     - invalid
   * - 13
     - PERMUTE, pattern 9
     - A
     - invalid
   * - 14
     -
     - B
     - invalid
   * - 15
     - IDLE
     - C
     - invalid
   * - 16
     -
     - D
     - invalid
   * - 17
     -
     - invalid
     - invalid
   * - 18
     -
     - E
     - invalid
   * - 20
     -
     -
     - A with pattern 5
   * - 21
     -
     -
     - B with pattern 5
   * - 22
     -
     -
     - C with pattern 5
   * - 23
     -
     -
     - D with pattern 9, including its fill mask
   * - 24 and later
     -
     -
     - invalid

The change of pattern, fill mask included, is exact to the vector.

Transpose Timing
----------------

TRANSPOSE is on the instruction port in cycle -3, and the vectors of cycles 0
to 31 are valid. They form two tiles.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cycle
     - ``stream_in``
     - ``stream_out``
   * - 0 to 15
     - tile 0, rows 0 to 15
     - invalid
   * - 16 to 19
     - tile 1, rows 0 to 3
     - invalid
   * - 20 to 31
     - tile 1, rows 4 to 15
     - tile 0, output rows 0 to 11
   * - 32 to 35
     -
     - tile 0, output rows 12 to 15
   * - 36 to 51
     -
     - tile 1, output rows 0 to 15

A cut tile never appears at the output. If ``stream_in_valid`` is low in cycle
10 of the example, rows 0 to 9 are dropped. The next valid vector, say in cycle
11, is row 0 of a new tile, whose output row 0 leaves in cycle 31.

Collision Timing
----------------

TRANSPOSE is on the instruction port in cycle -3 and PERMUTE in cycle 13, so
tile 0 (cycles 0 to 15) is complete and the vectors from cycle 16 on are
permuted.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cycle
     - ``stream_in``
     - ``stream_out``
   * - 0 to 15
     - tile 0, rows 0 to 15
     - invalid
   * - 16 to 19
     - P16 to P19
     - invalid
   * - 20 to 22
     - P20 to P22
     - tile 0, output rows 0 to 2
   * - 23 to 28
     - P23 to P28
     - tile 0, output rows 3 to 8. P16 to P21 are dropped.
   * - 29 to 35
     - P29 to P35
     - tile 0, output rows 9 to 15. P22 to P28 are dropped.
   * - 36 on
     - P36 on
     - P29 on

Thirteen permuted vectors (P16 to P28) are dropped. ERROR.COLLISION is loaded
in cycle 24, the cycle after P16 was due, as it is in the cycle after any
dropped vector was due. To avoid a collision, leave 13 cycles between the last
row of a completed tile and the first vector to be permuted.


Register Map
============

``reg_addr`` is a 32-bit word address. Addresses not listed read 0, and writes
to them are acknowledged and ignored. Unused bits read 0. A write to a
read-only register is acknowledged and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Address
     - Name
     - Access
     - Reset value
     - Reset by
   * - 0x000
     - INFO
     - RO
     - ``PATTERN_DEPTH``
     - constant
   * - 0x001
     - MODE
     - RW
     - 0x00000000
     - ``rst_n``
   * - 0x002
     - STATUS
     - RO, bit 1 RW1C
     - 0x00000002
     - ``rst_n``
   * - 0x003
     - ERROR
     - RW1C
     - 0x00000000
     - ``rst_n``
   * - 0x004
     - SELECT
     - RW
     - unknown at power-up
     - not reset
   * - 0x005
     - COMMAND
     - WO, reads 0
     - none
     -
   * - 0x006
     - ERROR_INFO
     - RO
     - 0x00000000
     - ``rst_n``
   * - 0x008 to 0x00F
     - BUFFER0 to BUFFER7
     - RW
     - unknown at power-up
     - not reset

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 55

   * - Register
     - Bits
     - Field
     - Meaning
   * - INFO
     - [7:0]
     - PATTERN_DEPTH
     - 64 (0x40) at the default depth, 128 (0x80) at depth 128
   * - MODE
     - [7:0]
     - FILL
     - Byte put into the lanes whose fill mask bit is set
   * - STATUS
     - [0]
     - PENDING
     - A COMMIT or LOAD is queued and has not reached its macro
   * - STATUS
     - [1]
     - CORE_RESET
     - ``rst_n`` was asserted since the bit was last cleared. It is set
       while ``rst_n`` is low, so it reads 1 after power-up.
   * - ERROR
     - [0]
     - COLLISION
     - A permuted vector was dropped for a transposed row
   * - ERROR
     - [1]
     - BAD_OP
     - An instruction had ``instr_op`` = 3
   * - ERROR
     - [2]
     - BAD_INDEX
     - A PERMUTE had ``instr_pattern`` at or above ``PATTERN_DEPTH``, 64 or
       more at the default depth. At depth 128 the bit is never set and
       reads 0.
   * - ERROR
     - [3]
     - ENTRY_BUSY
     - A PERMUTE reached S0 while a COMMIT to its entry was pending
   * - ERROR
     - [4]
     - BAD_SELECT
     - A COMMIT or LOAD had SELECT.ENTRY of 64 or more or SELECT.MACRO = 7.
       At depth 128 only SELECT.MACRO = 7 sets it.
   * - ERROR_INFO
     - [2:0]
     - CAUSE
     - ERROR bit number of the recorded error, 0 (COLLISION) to 4
       (BAD_SELECT)
   * - ERROR_INFO
     - [22:16]
     - INDEX
     - Index of the recorded error (section Error Info)
   * - ERROR_INFO
     - [31]
     - VALID
     - 1 while ERROR is not zero. The whole register reads 0 while VALID
       is 0.
   * - SELECT
     - [6:0]
     - ENTRY
     - Pattern entry, 0 to ``PATTERN_DEPTH`` - 1
   * - SELECT
     - [10:8]
     - MACRO
     - Macro 0 to 6 of the entry
   * - COMMAND
     - [1:0]
     - CMD
     - 1 COMMIT (buffer to macro word), 2 LOAD (macro word to buffer), 0 and
       3 no action
   * - BUFFERw
     - [31:0]
     - DATA
     - Bits [32w+31:32w] of the 256-bit macro word

The ERROR bits and STATUS.CORE_RESET are sticky. Writing 1 to a bit clears
it, and writing 0 leaves it. Writing STATUS.PENDING has no effect. The layout
of a macro word is given in the Specification, section Pattern Layout.

SELECT and the buffer words have no reset. They are unknown at power-up and
keep their values across both resets, so you must write SELECT before the
first command.

Error Info
----------

ERROR_INFO exists from release 1.3 on. It was added as an ECO of the
released layouts of both grades, and earlier releases read 0 at its address
as at any unmapped one.

ERROR_INFO records the first error since ERROR was last zero, so that you
can tell which error came first and which instruction or command caused it.
It is loaded in every cycle in which an error bit sets and no ERROR bit is
left set by that cycle's write of 1s to ERROR. It then takes VALID = 1 and
the CAUSE and INDEX of the lowest-numbered bit that sets in that cycle. In
every other cycle it holds. VALID is cleared in the cycle in which ERROR
becomes zero, so it always equals ERROR != 0.

A later error therefore leaves the record alone until every ERROR bit has
been cleared. If you clear the recorded bit alone while another bit stays
set, ERROR_INFO keeps naming the cleared bit. Read ERROR_INFO before you
write 1s to ERROR.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - CAUSE
     - INDEX
   * - 0 COLLISION
     - 0
   * - 1 BAD_OP
     - 0, whatever ``instr_pattern`` was
   * - 2 BAD_INDEX
     - ``instr_pattern`` of the PERMUTE that set the bit
   * - 3 ENTRY_BUSY
     - ``instr_pattern`` of the PERMUTE that set the bit, which is the entry
       of the pending COMMIT
   * - 4 BAD_SELECT
     - SELECT.ENTRY of the COMMIT or LOAD that set the bit

The table gives the outcome where ERROR_INFO meets other events. Edge n is
the first ``clk`` edge that samples ``rst_n`` = 1, as in section First
Accepted Cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Several errors set in one cycle while ERROR is zero
     - ERROR_INFO takes the lowest-numbered of them. ERROR shows them all.
   * - A write of 1s to ERROR in the cycle in which an error sets, and no
       other ERROR bit is left set
     - The new error is recorded, also when its bit is one that the write
       clears and was set before. ERROR keeps that bit, because the set
       wins.
   * - The same write with another ERROR bit left set
     - ERROR_INFO keeps its record.
   * - A read of ERROR_INFO performed in the cycle in which it is loaded
     - The read returns the value from before, 0 or the earlier record. A
       read performed in the next cycle or later returns the new record. A
       read of ERROR behaves the same way.
   * - An error from the first accepted instruction after ``rst_n``
     - An instruction in cycle n+1 that sets BAD_OP or BAD_INDEX loads ERROR
       and ERROR_INFO in cycle n+2 (its S0), as in any other cycle. No
       error can set in cycle n+1.
   * - A read of ERROR_INFO held through ``rst_n``
     - It is performed in cycle n+1 if its request was synchronized during
       the reset, and then returns 0, because the error of an instruction in
       cycle n+1 is recorded in cycle n+2.
   * - A write of 1s to ERROR performed twice around ``reg_rst_n`` (section
       Resets in Mid-Traffic)
     - Each performance acts as a write of its own. An error of the written
       bits that sets between the two is cleared again by the second, in
       ERROR and so in ERROR_INFO, which reads 0 after it if no other bit is
       set. If ERROR was zero after the first performance, an error of a
       bit not written that sets between the two is recorded and stays.

Commands
--------

To write a pattern word, you write SELECT, write BUFFER0 to BUFFER7 and write
COMMAND with 1. To change part of a word, you write SELECT, write COMMAND with
2, then change the buffer words you need and commit. A command is acknowledged
as soon as it is queued, with STATUS.PENDING = 1. A COMMIT writes all 256 bits
of the word, the spare bits of macro 2 included.

While PENDING is 1, accesses to SELECT, COMMAND and BUFFER0 to BUFFER7 (reads
and writes) are held without an acknowledge until PENDING clears. They are
then performed. A read of a buffer word after a LOAD therefore returns the
loaded word, and a write to SELECT or a buffer word right after a command
cannot change what the command writes or loads. INFO, MODE, STATUS, ERROR
and ERROR_INFO are served at once, so they stay readable during a stream.

A COMMIT or LOAD whose selection is out of range does nothing, is not queued
and sets ERROR.BAD_SELECT. The write to COMMAND is acknowledged as usual.

A command that reaches its macro at edge r (section Entering Reset) is still
performed, and a LOAD that read its macro at edge r still loads the buffer at
r+1. A command still queued after edge r is discarded, and PENDING then reads
0 as it does after a completed command. STATUS.CORE_RESET tells the
two apart. Write 1 to it once after power-up, and issue every COMMIT and LOAD
as follows:

#. Write COMMAND.
#. Read STATUS until PENDING is 0.
#. If CORE_RESET is 1, write 1 to it and go back to step 1.

A repeated command acts on the same SELECT and buffer words, because neither
is reset, so it writes or loads the same word again. Wait for step 3 before
you change SELECT or the buffer. Note that ``rst_n`` also clears MODE, which
you must write again.


Register Port Handshake
=======================

The handshake is four-phase on levels. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, wait for ``reg_ack`` =
1, drop ``reg_req`` and wait for ``reg_ack`` = 0. The inputs must stay stable
while ``reg_req`` is 1.

``reg_rdata`` changes only at the ``regclk`` edge that raises ``reg_ack``.
After a read it holds the register's value. After a write it is loaded with
zero. It holds its value at every other edge, also while ``reg_rst_n`` is
low, and is not reset.

Inside the slice, the ``regclk`` side sets a forward flop ``fwd`` when it
samples ``reg_req`` = 1, ``reg_ack`` = 0 and the synchronized acknowledge = 0,
and captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` into hold registers
at that edge. ``fwd`` passes two flops into ``clk``. The core performs the
access in one ``clk`` cycle, loads its read data register and raises its
acknowledge, which passes two flops into ``regclk``. ``reg_ack`` rises with
the load of ``reg_rdata`` and ``fwd`` clears at the same edge. The core drops
its acknowledge when the synchronized request falls, and ``reg_ack`` falls
when ``reg_req`` = 0 and the synchronized acknowledge = 0.

Write or Read Timing
--------------------

The table counts ``regclk`` edges for an access that is not held. The ``clk``
side needs three or four ``clk`` edges (at most about 4.7 ns) to synchronize
and perform the access, less than one ``regclk`` period, so the ``regclk``
count is exact.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 16 10 24

   * - Edge
     - Port
     - ``fwd``
     - Synchronized acknowledge
     - ``reg_ack``
     - Core
   * - R1
     - ``reg_req`` = 1 sampled
     - 1
     - 0
     - 0
     - Access performed three or four ``clk`` edges after R1
   * - R2
     -
     - 1
     - 0
     - 0
     -
   * - R3
     -
     - 1
     - 1
     - 0
     -
   * - R4
     - ``reg_rdata`` loaded
     - 0
     - 1
     - 1
     - Acknowledge falls within a ``regclk`` cycle
   * - R5
     - ``reg_req`` = 0 sampled
     - 0
     - 1
     - 1
     -
   * - R6
     -
     - 0
     - 0
     - 1
     -
   * - R7
     - ``reg_req`` = 0 sampled
     - 0
     - 0
     - 0
     -
   * - R8
     - next ``reg_req`` = 1 sampled
     - 1
     - 0
     - 0
     - Next access

Each column shows the value after the edge. ``reg_ack`` rises at the third
edge after the one that sets ``fwd`` and falls at the first edge from R7 on
that samples ``reg_req`` = 0. A transfer takes at least 7 ``regclk`` cycles
(70 ns). A held access is performed at the first ``clk`` edge after PENDING
clears, and ``reg_ack`` then rises two or three ``regclk`` edges later,
depending on the phase of the two clocks.


Pattern Table Access
====================

The stages of a PERMUTE instruction on the port in cycle t are S0 = t+1 (end
clocks macros 0 to 2), S1 = t+2, S2 = t+3 (end clocks macro 3), S3 = t+4 and
S4 = t+5 (end clocks macros 4 to 6). A command queued at the end of cycle q is
first considered in cycle q+1.

* A COMMIT to macro k, entry e, is written at the end of the first such cycle
  in which macro k is not read and no PERMUTE naming e is in S0 to S4.
  PENDING reads 0 from the next cycle.
* A LOAD from macro k is performed at the end of the first such cycle in
  which macro k is not read. The buffer holds the word at the end of the next
  cycle, and PENDING reads 0 from the cycle after that.
* Macro k is one physical macro at the default depth. At depth 128 it is
  the macro of the entry's set, and bit 6 of the entry picks the set.

Commit Timing
-------------

In this example instructions A, B and C are PERMUTE instructions that name
entry 5, on the port in cycles 10, 14 and 20. A COMMIT to macro 4, entry 5, is
queued at the end of cycle 12. No other instruction is issued.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 28 10 10

   * - Cycle
     - A
     - B
     - C
     - Macros read at the end
     - PENDING
     - ENTRY_BUSY
   * - 11
     - S0
     -
     -
     - 0 to 2 for A
     - 0
     - 0
   * - 12
     - S1
     -
     -
     -
     - 0
     - 0
   * - 13
     - S2
     -
     -
     - 3 for A
     - 1
     - 0
   * - 14
     - S3
     -
     -
     -
     - 1
     - 0
   * - 15
     - S4
     - S0
     -
     - 4 to 6 for A, 0 to 2 for B
     - 1
     - 0
   * - 16
     -
     - S1
     -
     -
     - 1
     - 1
   * - 17
     -
     - S2
     -
     - 3 for B
     - 1
     - 1
   * - 18
     -
     - S3
     -
     -
     - 1
     - 1
   * - 19
     -
     - S4
     -
     - 4 to 6 for B
     - 1
     - 1
   * - 20
     -
     -
     -
     - COMMIT writes macro 4
     - 1
     - 1
   * - 21
     -
     -
     - S0
     - 0 to 2 for C
     - 0
     - 1

A and B read the old contents of entry 5 in full. B sets ERROR.ENTRY_BUSY
because it reached S0 while the COMMIT was pending. C reads the new contents.


Where Requests Meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A transposed row and a permuted vector are due in the same cycle
     - The row is output, the vector is dropped and ERROR.COLLISION is set.
   * - A COMMIT and stream reads of the same macro
     - The COMMIT waits for a cycle in which the macro is not read. The
       stream is never delayed.
   * - A COMMIT and a PERMUTE naming the same entry in S0 to S4
     - The COMMIT waits until the instruction has left S4. The instruction
       reads the old contents in full.
   * - A PERMUTE reaches S0 while a COMMIT to its entry is pending
     - ERROR.ENTRY_BUSY is set and the instruction reads the old contents in
       full. You must not name an entry while a COMMIT to it is pending.
   * - A LOAD and stream reads of the same macro
     - The LOAD waits for a cycle in which the macro is not read.
   * - A LOAD and a PERMUTE naming the same entry
     - No conflict. The LOAD reads the stored word.
   * - Two PERMUTE instructions in consecutive cycles
     - No conflict. Each stage reads its own macros, so each macro is read by
       at most one instruction per cycle.
   * - A new instruction or a cycle with ``stream_in_valid`` low during a tile
     - The partial tile is dropped and never output. Completed tiles are
       output in full.
   * - ``instr_op`` = 3
     - ERROR.BAD_OP is set at S0 and the instruction acts as IDLE. It ends
       the previous instruction and cuts a partial tile.
   * - PERMUTE with ``instr_pattern`` at or above ``PATTERN_DEPTH`` (64 or
       more at the default depth)
     - ERROR.BAD_INDEX is set at S0 and the instruction acts as IDLE. No
       macro is read.
   * - COMMIT or LOAD with SELECT.ENTRY of 64 or more or SELECT.MACRO = 7
       (at depth 128, SELECT.MACRO = 7 only)
     - Acknowledged, nothing queued, ERROR.BAD_SELECT set.
   * - Access to SELECT, COMMAND or a buffer word while PENDING is 1
     - Held without an acknowledge until PENDING clears, then performed.
   * - Access to INFO, MODE, STATUS, ERROR or ERROR_INFO while PENDING is 1
     - Served at once.
   * - A write of 1 to an ERROR bit in the cycle in which an event sets it
     - The event wins and the bit reads 1 afterwards, so no event is lost.
   * - Several error events in one cycle
     - Every bit concerned is set.
   * - A write to MODE while vectors with fill lanes are in flight
     - Every vector carries one fill byte in all its lanes, old or new.
       Which vector is the first with the new byte is free, but every vector
       that leaves after ``reg_ack`` rises for the write carries the new
       byte, and no vector after the first with it carries the old.
   * - ``reg_rdata`` after a write
     - Zero from the edge that raises ``reg_ack``.


Resets
======

First Accepted Cycle
--------------------

Let edge n be the first ``clk`` edge that samples ``rst_n`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``clk`` edge
     - Port behaviour
   * - n
     - ``rst_q`` is loaded with 1. An instruction in this cycle is ignored.
   * - n + 1
     - First cycle in which an instruction is accepted.
   * - n + 4
     - First vector that an instruction can cover (the instruction of cycle
       n+1).
   * - n + 11
     - First cycle in which that vector, if permuted, is on
       ``stream_out_data``.

The testbench issues an instruction in exactly cycle n+1 and a vector in
cycle n+4 (the Design Review, finding R10).

Let edge n be the first ``regclk`` edge that samples ``reg_rst_n`` = 1. A
request sampled at edge n+1 or later is forwarded, and a request sampled at
edge n+1 is acknowledged at edge n+4.

The register port keeps forwarding while ``rst_n`` is low, but the core
performs no access until it is out of reset. A request held through ``rst_n``
is then performed at the first ``clk`` edge at which the synchronized request
is 1 and the core is out of reset.

Entering Reset
--------------

Let edge r be the first ``clk`` edge that samples ``rst_n`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``clk`` edge
     - Port behaviour
   * - r
     - ``rst_q`` is loaded with 0. Every instruction from this cycle on is
       discarded.
   * - r + 1
     - The top's control state is reset. The vector or row due in this cycle
       leaves as usual.
   * - r + 2
     - The partitions' control state is reset. The vector or row due in this
       cycle leaves as usual.
   * - r + 3
     - ``stream_out_valid`` is 0 and stays 0 until the first instruction
       after reset produces output.

Resets in Mid-Traffic
---------------------

Each reset can be applied alone while the other domain runs. It may last one
cycle of its own clock or longer, and the outcomes below hold for every
length.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` during a stream
     - Instructions, vectors, partial and completed tiles in flight are
       discarded. No operation is in force after reset. MODE, ERROR and
       ERROR_INFO read 0 and STATUS reads 0x00000002. SELECT, the pattern
       table and the buffer keep their contents.
   * - ``rst_n`` with a request forwarded but not yet performed
     - ``reg_ack`` stays 0 while the core is in reset. The access is
       performed once after reset.
   * - ``rst_n`` after the core performed an access that ``regclk`` has not
       yet seen
     - The access is not performed again. ``rst_n`` leaves the core's
       acknowledge and read data alone, so ``regclk`` ends the transfer as
       usual. A read returns the value that the register held when the core
       performed it, before the reset, and a write has acted once, before
       the reset. A COMMAND write has queued its command, which the reset
       discards unless it reached its macro by edge r (section Commands).
   * - ``rst_n`` with a command queued
     - The command is discarded and PENDING reads 0, although the command
       was acknowledged. STATUS.CORE_RESET reads 1, and you issue the
       command again (section Commands).
   * - ``reg_rst_n`` before the request is forwarded
     - The request is not forwarded and ``reg_ack`` stays 0. A request still
       held is forwarded from the first accepted ``regclk`` edge.
   * - ``reg_rst_n`` after the request was forwarded
     - ``fwd`` and ``reg_ack`` are cleared, and the core drops its
       acknowledge once the synchronized request falls. The core has
       performed the access, unless it is an access to SELECT, COMMAND or a
       buffer word held while PENDING is 1. A held access is performed only
       if PENDING clears before the synchronized request falls. A request
       still held is forwarded again and performed, once PENDING clears if it
       is held. Where the first forward was performed, the second
       performance has the same result, except for a write of 1s to ERROR,
       which also clears any error of those bits that set between the two
       performances, in ERROR and so in ERROR_INFO. A repeated COMMIT is held
       until the first has reached its macro and then writes the same word
       again.
   * - ``reg_rst_n`` with ``reg_ack`` = 1
     - ``reg_ack`` falls and ``reg_rdata`` keeps its value. A request still
       held is performed a second time with the same result, except for a
       write of 1s to ERROR, which also clears any error of those bits that
       set between the two performances, in ERROR and so in ERROR_INFO.
   * - ``reg_rst_n`` during a stream
     - The stream is not affected, and ERROR and ERROR_INFO keep their
       values.

No transfer is performed with a different address or data, because there is
no auto-increment and the hold registers are loaded only when ``fwd`` sets.
