=================================
Vector Switch Slice Design Review
=================================

The plan was reviewed once, by reading, against the requirements, before any
design work. The review covered the function, the pipeline, the pattern table,
transpose, resets, scan, the floorplan, clocking and the budgets. It worked
concrete cases through the plan step by step and recomputed its budgets. Each
of three passes hunted one kind of failure: ordinary operation, then limits,
errors and mode changes, then budgets. Only faults shown with a failing case
were kept. The plan was fixed for every finding, and the Specification
describes the fixed design. Nothing was simulated or placed for the review.

Testbench runs are selected with the plusarg ``+test=NAME``. No run has been
made yet, so every status below reads "not yet run" until the run is made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - With bank (g + c) mod 4, a column-wise group drains columns i, i+4,
       i+8 and i+12 into one 1R1W bank. In tile 0, group 1, cycle 9 bank 1
       gets four writes, so three of four segments are lost in 8 of every 16
       cycles.
     - Bank (g + c + c/4) mod 4 and read rotation (j + j/4) mod 4. Both drain
       orders hit four banks and latency stays 20.
     - Testbench run ``test=transpose``. Back-to-back tiles of distinct
       values checked against the model, with an assertion of at most one
       write and one read per bank per cycle.
     - not yet run
   * - R2
     - serious
     - The fill mask was loaded with the egress selects at cycle 4 but
       applied at cycle 6. When a shift with fill is followed by a rotate,
       the last shifted vector lost its fill lane, and the reverse.
     - The mask is staged at cycle 4 and loaded into its own register at
       cycle 5, when the new instruction's token reaches the output stage.
     - Testbench runs ``test=permute`` and ``test=mixed``. Instruction
       changes between patterns with different masks, checked vector by
       vector at the boundary.
     - not yet run
   * - R3
     - serious
     - Waiting for any free cycle let a commit land between the ingress and
       egress reads of one instruction, which then used a mixed pattern.
       Waiting until no instruction was in flight starved the register port
       with instructions every 4 cycles and left status unreadable.
     - Per-macro arbitration. A commit waits only while its own macro is read
       and never lands between the reads of an instruction naming its entry.
       It is acknowledged when queued, PENDING shows it, and ENTRY_BUSY flags
       an instruction that names an entry with a commit pending.
     - Testbench run ``test=arbitration``. Commits during streams with
       instructions every 1, 2, 4 and 6 cycles, including the entry in use,
       with status reads during the stream.
     - not yet run
   * - R4
     - serious
     - The ``regclk`` registers had no scan chain. Chains 0 to 7 pass
       through the partitions on ``clk`` and no chain may mix clocks, so the
       ``regclk`` flops were never scanned.
     - Chain 8 (``scan_in[8]``, ``scan_out[8]``) holds only the ``regclk``
       registers and shifts on ``regclk``.
     - Scan shift simulation ``scripts/scan_shift.tcl`` through all nine
       chains.
     - planned, not yet run
   * - R5
     - serious
     - With auto-increment, a window write performed but not yet
       acknowledged when either reset pulsed was performed again at the next
       word, so every later word shifted by one.
     - No auto-increment. Buffer words are addressed directly and commit and
       load are explicit commands, so a repeated transfer writes the same
       bits again.
     - Testbench runs ``test=reset_core`` and ``test=reset_reg``. Each reset
       alone pulsed inside the acknowledge window of a buffer write and of a
       commit, then the entry read back.
     - not yet run
   * - R6
     - serious
     - At depth 128 the fourteen pattern macros need about 21,800 um², more
       than the 165 x 120 um band, and rows of four make the outline about
       3:1.
     - The floorplan script derives the band and the outline from
       ``PATTERN_DEPTH``. At depth 128 the die is about 190 um wide with five
       macros a row.
     - Floorplan check ``scripts/check_floorplan.tcl`` in CI, at the depth
       that the first synthesis sets.
     - not yet run
   * - R7
     - serious
     - Partition flops at 460 to 530 ps nominal insertion read 437 to 557 ps
       with 5% derates, so the 70 ps nominal spread grows past the 100 ps
       limit before the top's registers count. The crossings' hold delay
       also grows with skew.
     - Slice skew budget of 50 ps nominal (partition 30, pins 10, top within
       10 ps of the partitions' mean), one spine to the four partition clock
       pins, measured in flat timing with and without derates.
     - Clock tree check ``scripts/clock_check.tcl`` on the flat routed
       slice, at every corner.
     - planned, not yet run
   * - R8
     - serious
     - With the staging banks in one abutted row, two banks had their pin
       edge against a neighbour's back (416 pins without access), and their
       hold delay cells (about 80 switching inputs a bank) had no room.
     - Two stacks of two banks with their pin edges facing the corner turn,
       a 5 um column at each pin edge, write masks tied, and the delay cells
       counted in the partition's cells and utilization.
     - Placement of the partition (pin access, no overflow) and hold at the
       fast corner.
     - placement in CI, not yet run. Hold not yet run.
   * - R9
     - minor
     - Without a write mask, changing one 32-bit word committed whatever the
       other 224 buffer bits held.
     - A LOAD command reads the macro word into the buffer first, so a
       partial update is a read-modify-write.
     - Testbench run ``test=table``. One fill mask in an entry changed and
       the whole entry read back.
     - not yet run
   * - R10
     - minor
     - The registered reset shifted the ports' first accepted cycle by one
       or two cycles, so an instruction in the first cycle after ``rst_n``
       rose was lost without notice.
     - The Interface, section First Accepted Cycle, gives the first
       accepted cycle of each port after its reset.
     - Testbench runs ``test=reset_core`` and ``test=reset_reg``. A transfer
       in exactly that cycle on the stream, instruction and register ports.
     - not yet run
   * - R11
     - minor
     - A tile cut at row 10 overlapped the next tile's reads and output rows,
       with two reads of one bank and two rows due in one cycle.
     - A cut tile is dropped. Its rows are never output and its slot is
       freed.
     - Testbench run ``test=transpose``. Tiles cut by a new instruction and
       by a missing ``stream_in_valid``, followed at once by full tiles.
     - not yet run

The review found these parts sound: the Clos bit count (1,664 = 4 x 352 +
256) and a non-blocking setting for every permutation and for broadcast, the
permute latency of 7 and the transpose latency of 20, tile slot reuse, the
outline and partition utilization estimates at depth 64, the pin pitch on
every edge, the M7 capacity over the near partition, the lane re-ordering
strips, the crossing and pattern read timing at the slow corner, the port
budgets, and the IR drop split of 1.0% and 2.0%.

Later work that changes the architecture gets the same review, and its
findings are added to this table.
