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
describes the fixed design. Nothing was simulated or placed for that review
(findings R1 to R11).

Later changes of the architecture are reviewed in the same way. The change
and the run that prompted it are read against the requirements, the failing
case is worked through, and the finding is added to the table with its fix
and the run that covers it (findings R12 on).

A second review of the plan raised four cases on the register port and the
command queue (findings R17 to R20). Each case was run as a directed test on
the design as it stood before anything was changed. Three passed, so the
design was left as it was and the row names the test that shows the case. The
fourth failed and was fixed.

Testbench runs are selected with the plusarg ``+test=NAME``. A status names
the run that covered the finding once its record is written. Until then it
reads "not yet recorded", or "planned" where the check does not exist yet.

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
     - Passed in all twelve bench runs at commit ``d510094``.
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
     - Passed in all twelve bench runs at commit ``d510094``.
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
     - Passed in all twelve bench runs at commit ``d510094``.
   * - R4
     - serious
     - The ``regclk`` registers had no scan chain. Chains 0 to 7 pass
       through the partitions on ``clk`` and no chain may mix clocks, so the
       ``regclk`` flops were never scanned.
     - Chain 8 (``scan_in[8]``, ``scan_out[8]``) holds only the ``regclk``
       registers and shifts on ``regclk``.
     - Scan shift simulation ``scripts/scan_shift.tcl`` through all nine
       chains.
     - Scan shift through every chain of the routed partition passed
       (``make scan-shift``). The slice's chains are checked once its routed
       netlist is in the run record.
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
     - Passed in all twelve bench runs at commit ``d510094``.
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
     - Floorplan check passes on both levels in CI. It also passed at depth
       128 on the placement of commit ``44e7874`` (die 192.96 x 482.76 um,
       macro rows of 5, 5 and 4). See also R13, R15 and R16.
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
     - Run 17, in ``make signoff`` on sign-off's parasitics. Insertion 284.6
       to 312.4 ps nominal and skew 57.7 ps with derates at SS, within 595
       and 100 ps, and slice skew 27.8 ps nominal. Every plan budget is met:
       partition clock pins 1.9 ps apart, top registers and macros 6.8 ps
       (SS) and 9.0 ps (FF) from the partitions' mean. The check fails on a
       missed budget that signoff/pending does not list.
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
     - Partition hold at FF +12.9 ps with the 50 ps macro hold (run 06). The
       stacks moved to the partition's ends (R12).
   * - R9
     - minor
     - Without a write mask, changing one 32-bit word committed whatever the
       other 224 buffer bits held.
     - A LOAD command reads the macro word into the buffer first, so a
       partial update is a read-modify-write.
     - Testbench run ``test=table``. One fill mask in an entry changed and
       the whole entry read back.
     - Passed in all twelve bench runs at commit ``d510094``.
   * - R10
     - minor
     - The registered reset shifted the ports' first accepted cycle by one
       or two cycles, so an instruction in the first cycle after ``rst_n``
       rose was lost without notice.
     - The Interface, section First Accepted Cycle, gives the first
       accepted cycle of each port after its reset.
     - Testbench runs ``test=reset_core`` and ``test=reset_reg``. A transfer
       in exactly that cycle on the stream, instruction and register ports.
     - Passed in all twelve bench runs at commit ``d510094``.
   * - R11
     - minor
     - A tile cut at row 10 overlapped the next tile's reads and output rows,
       with two reads of one bank and two rows due in one cycle.
     - A cut tile is dropped. Its rows are never output and its slot is
       freed.
     - Testbench run ``test=transpose``. Tiles cut by a new instruction and
       by a missing ``stream_in_valid``, followed at once by full tiles.
     - Passed in all twelve bench runs at commit ``d510094``.

   * - R12
     - serious
     - With the two bank stacks beside the corner turn in the middle of the
       partition, every west-east net of the crossbars had to cross a stack.
       A bank blocks M1 to M4 over the whole core height and M5 runs north
       and south, so these nets had only M6. Global routing of the partition
       overflowed by 49,390 tracks on M2, M4 and M6.
     - The stacks stand at the partition's west and east ends, their pin
       edges still facing the corner turn in the middle across 5 um
       hold-cell columns. The stream pins are on M6 on the west and east
       edges, so only their wires cross the stacks, on M6.
     - The partition's routing run, with no global-routing overflow and no
       detailed-routing violation.
     - Run 03 (global route within free tracks, no router violation) and
       run 06 (whole sign-off passed, no router or DRC violation).
   * - R13
     - minor
     - Follow-up of R6, which left the depth open between 64 and 128. At
       depth 64 the slice falls well short of its planned size. The first
       placement placed 20,581 partition cells and 25,627 top cells, about
       107,900 for the slice against the planned 126,000.
     - ``PATTERN_DEPTH`` was set to 128 (commit ``f4019d1``), with 14 macros
       in rows of five, five and four. The choice rested on cell counts
       from before the clock tree and hold repair. It is withdrawn, and the
       depth is 64 again (R15). The flow reads the depth from the RTL, and
       128 stays a legal value.
     - Placement of the top at depth 128.
     - Top placed at depth 128 in commit ``44e7874`` (43,475 cells, about
       125,800 for the slice). Superseded by R15.
   * - R14
     - minor
     - With chain k running from the top's flops through ``u_group0`` to
       ``u_group3``, the hop from the lockup latch of ``u_group3`` to
       ``scan_out`` on the south edge crossed 344 um in half a cycle. It was
       among the worst paths of the top in the first placement, and at depth
       128 the die is 87 um taller.
     - Chain k runs ``scan_in[k]``, ``u_group3``, ``u_group2``, ``u_group1``,
       ``u_group0``, then a stripe of the top's ``clk`` flops that climbs the
       band and comes back to its south end, ``scan_out[k]``. Every hop
       launched by a lockup latch spans at most one channel or the band, and
       the partitions keep the RTL's order, so the layout rewires only the
       scan outputs. (An order with the top's stripe between ``u_group2``
       and ``u_group1`` failed sign-off's equivalence of the partition's
       scan inputs.)
     - Floorplan check of the placed slice (chain order, one clock a chain)
       and timing of the placed top in both modes.
     - Chain order passed the floorplan check on the placement of commit
       ``44e7874``, top setup WNS +115.2 ps at the slow corner in the
       functional mode. Shift mode in run 17: flat setup +331.8 ps at SS and
       hold +11.9 ps at FF, and the scan shift simulation flushes all nine
       chains of the routed slice.

   * - R15
     - serious
     - Depth 128 does not route in the band. The slice's global route
       overflowed by 176,391 tracks over 115% in the band's logic columns,
       where the 3,584 read bits of 14 macros meet their set select, the
       select output registers and the write buffer, and by at least
       116,008 in every variant tried. Counted after the clock tree and hold
       repair, the slice also holds 139,646 cells at depth 128 (4 x 23,199
       partition cells + 46,850 top cells) against 121,781 at depth 64
       (top 28,985), so 64 comes nearer the planned 126,000.
     - ``PATTERN_DEPTH`` is 64 (commit ``8e025a1``), with seven macros in
       rows of four and three and 23 macros in the slice. A LOAD gathers its
       word along a chain through the macro wrappers, one chain per set
       (commit ``9ff1656``). The same flow at depth 64 overflowed by 14,484
       tracks over 115%.
     - Run 04, and the slice's routing run at depth 64, with no
       global-routing overflow and no detailed-routing violation.
     - Run 04 (depth 128 does not route), run 04b (depth 64 on the old band,
       14,484 tracks over 115%) and run 07 (depth 64 on the band of R16,
       routed with no violation).

   * - R16
     - serious
     - At depth 64 the band still overflowed, by 32,238 tracks over 115% at
       the first global route (worst 441%), in the lower centre column. A
       macro's read pins fill the lowest 12.3 um of its pin edge, and the
       upright lower row put them at the band's bottom channel, far from the
       switch strip. The read data of the outer macros crossed the inner
       ones on M6 alone, and the narrow column between the pairs also held
       2,340 repeaters, mostly on register outputs bound for ``u_group1``
       and ``u_group0``.
     - The band of the Specification, section Centre Band (commit
       ``5f54fcb``). The lower row is mirrored
       about the x axis (MX and R180), the short row's lone macro stands at
       the core's east edge, columns are sized by the pin edges they face
       (6.926 um at the core edges, 13.852 um between pairs), the switch
       strip takes a share of the band's spare height (27.54 um, channels
       of 9.72 um), no logic is placed in the gaps between macros, and the
       mirrored row's origins take a 0.024 um offset that puts their pins on
       M4 tracks.
     - The slice's routing run at depth 64, with global routing closed and
       no detailed-routing violation.
     - Run 07. Global route closed with 342 tracks of overflow after the
       router's iterations, all within free tracks, and detailed routing
       ended with no violation.

   * - R17
     - none
     - Suspected: the queue keeps no copy of a command, so a COMMIT to entry
       5 held off by a stream that reads its macro in every cycle, followed
       at once by a SELECT of entry 6 and a write of BUFFER0, would write
       entry 6 or the new buffer word. A second COMMIT or a LOAD queued the
       same way would go astray likewise.
     - None needed. Accesses to SELECT, COMMAND and the buffer words are
       held while PENDING is 1, so a command acts on the SELECT and buffer
       that it was issued with. The Specification, section Arbitration, now
       states this.
     - Testbench run ``test=arbitration``. Bursts of instructions in every
       cycle with one free cycle between bursts. A COMMIT followed by a
       SELECT write, a second COMMIT followed by a BUFFER0 write, and two
       LOADs followed by a SELECT and a BUFFER0 write. Each follower must
       wait for the end of its burst, and macro 3 of entries 5, 6 and 7 and
       the loaded buffer are read back.
     - Run 10. The slice's sign-off bench passes all twelve runs,
       ``test=arbitration`` among them.
   * - R18
     - none
     - Suspected: the core could read the hold registers (``reg_write``,
       ``reg_addr``, ``reg_wdata``) while they change, or after a later
       change of the port's inputs.
     - None needed. The hold registers load only at the edge that sets
       ``fwd``, and the core first reads them two ``clk`` edges after the
       first synchronizer flop takes ``fwd``. The 1,176 ps bound on the
       ``regclk`` to ``clk`` paths is checked by static timing, not by
       simulation.
     - An assertion in the register file, active in every bench run, that
       the hold registers keep still between two ``clk`` edges that both
       see ``fwd`` or the synchronized request high. Testbench run
       ``test=table`` changes ``reg_write``, ``reg_addr`` and ``reg_wdata``
       0.1 ns after the capture edge for writes, reads and held accesses.
     - Run 10. The slice's sign-off bench passes all twelve runs with the
       assertion active, ``test=table`` among them.
   * - R19
     - none
     - Suspected: ``rst_n`` pulsed after the first acknowledge synchronizer
       flop took the core acknowledge of read A clears that acknowledge, the
       core serves A again, and the second acknowledge completes the next
       read B with A's data.
     - None needed for B. The core drops its acknowledge within three
       ``clk`` cycles of ``fwd`` falling, and the next request is captured
       two ``regclk`` edges later at the earliest. The Specification,
       section Clocks, gives the rule. Since R35, ``rst_n`` no longer clears
       the core acknowledge, so the core serves A once.
     - Testbench run ``test=reset_core``. ``rst_n`` pulses of 1, 4 and 9
       cycles start 0 to 29.9 ns after the request of read A, in 0.1 ns
       steps, and read B of another register follows at once. Both values
       and exactly one acknowledge per read are checked (900 pulses).
     - Run 10. The slice's sign-off bench passes all twelve runs,
       ``test=reset_core`` among them.
   * - R20
     - serious
     - ``rst_n`` discards a COMMIT or LOAD that was acknowledged while
       queued. STATUS then reads as after a completed command, so software
       cannot know that the pattern table did not change.
     - STATUS.CORE_RESET (bit 1) is set by ``rst_n``, so also at power-up,
       and cleared by writing 1. Software reads STATUS until PENDING is 0
       after each command and repeats the command if CORE_RESET is 1 (the
       Interface, section Commands).
     - Testbench run ``test=reset_core``. A COMMIT queued behind a stream
       of instructions in every cycle, ``rst_n`` alone, STATUS read as
       CORE_RESET alone, the COMMIT repeated by that sequence and the macro
       word read back. Every run checks the power-up value.
     - Run 10. The slice's sign-off bench passes all twelve runs,
       ``test=reset_core`` among them, and a bad-RTL case that keeps the
       bit at 0 is caught.
   * - R21
     - serious
     - The flow's own extraction read 13% more capacitance than sign-off's
       and ignored cut resistances, so the clock tuning balanced a tree that
       sign-off does not see. On sign-off's parasitics the top registers
       sat 10.6 ps from the partitions' mean (budget 10 ps), where the
       flow's figure was 6.4 ps, and the check printed "over" and passed.
     - Every extraction of the flow runs OpenROAD on the DEF with
       sign-off's rules and cut resistances. The flat checks fail on a
       missed plan budget unless signoff/pending lists it.
     - Net-by-net comparison of the parasitics, the flat clock check on
       both extractions, and ``make budget-checks-bad``.
     - Run 15. Resistance and capacitance ratios 1.000 on every net of both
       levels, and the flat clock check gives sign-off's figures. Both
       checks fail on their bad inputs.
   * - R22
     - serious
     - Routed like any other net, the spine's south half went round the
       band's M7 wires and came out about 58 um longer than the north half,
       so the partition clock pins spread 12.5 ps at SS and 17.5 ps at FF
       against the 10 ps budget.
     - Spine cells on rows mirrored about the band's middle, the same cells
       in both halves, and trunks drawn on M7 before routing, 0.16 um wide
       between the centre supply straps, with double spacing on every spine
       net.
     - Flat clock check in ``make signoff`` at SS and FF.
     - Run 17. Partition clock pins 1.9 ps apart at SS and FF, top
       registers 6.8 ps and 9.0 ps from the partitions' mean.
   * - R23
     - minor
     - The hold of the crossings between the partitions and the top was
       only seen inside the flat hold figure over all paths, so a crossing
       with little margin could hide behind a worse path elsewhere.
     - Flat timing by class of path: inside a partition, partition to band
       and back, inside the top, the pattern macros and each kind of port,
       each with its worst setup and hold and its failing endpoints.
     - ``make flat-classes`` among the own checks of ``make signoff`` at
       both grades, and ``make flat-checks-bad``.
     - Runs 18 and 20. At FF the partition-to-band crossings hold by
       +33.2 ps and the band-to-partition ones by +43.2 ps at 850 MHz, and
       by +32.8 ps and +44.5 ps at 1 GHz.
   * - R24
     - serious
     - Built from its own, smaller netlist, the 1 GHz partition sized its
       outline 140.544 um wide instead of 141.12 um. The slice shrank to
       161.280 x 403.380 um and 1,101 of the partition's 1,412 pins moved,
       so the grade no longer fitted the column site.
     - The 1 GHz grade takes the released partition width, from which the
       slice's outline and pins follow.
     - ``make site-check``, which compares both levels' abstracts of the two
       grades, and ``make site-check-bad``.
     - Runs 19 and 20. Both levels' abstracts equal the 850 MHz grade's in
       size and in every pin.
   * - R25
     - serious
     - At 1 GHz the slice's routed gated clock trees came out up to 38.8 ps
       ahead of the partitions' mean, where the tree builder's estimate saw
       them balanced, and the tuning after routing left the top registers
       23.4 ps early against the plan's 10 ps.
     - In the 1 GHz grade a BUFx12f ahead of each top clock gate, before the
       repairs. A BUFx2 overshot by about 35 ps.
     - Flat clock check in ``make signoff GRADE=1ghz`` at SS and FF.
     - Runs 19 and 20. Top registers 8.9 ps (SS) and 14.1 ps (FF) from the
       partitions' mean, within 10 and 20 ps.
   * - R26
     - minor
     - The testbench's ``test=errors``, step 6, sends 2,000 cycles of bad
       indexes and needs them to outlast two commits and two macro reads on
       the 10 ns ``regclk``. At 1.000 ns the stream ends first, and the step
       stops on its own precondition, so it cannot show at 1 GHz that a
       commit and a load during bad indexes read no macro.
     - None in the design, whose outputs stay correct. The stream now goes
       on until the accesses end (R27).
     - Sign-off's bench, coverage, mutant and netlist-simulation items of
       the 1 GHz slice, and the bad bench ``bench_fixed_error_stream``,
       which puts the fixed stream back and stops at 1.000 ns.
     - Run 22. The step passes at 1.176, 1.000 and 0.800 ns.
   * - R27
     - serious
     - Steps of the testbench queue a stream of a fixed number of ``clk``
       cycles for register work counted in ``regclk`` cycles. The faster
       ``clk`` runs, the less of the work falls inside the stream. At
       0.800 ns three runs stopped on their preconditions or expected
       PENDING, and at 1.176 ns two steps already did part of their work
       after the stream, unchecked, and a held SELECT read came so late that
       it would have ended after the stream unheld.
     - Open streams that go on until the register work that they cover has
       ended, or until the access that they hold off has waited 8
       ``regclk`` edges, each at least its old length. Waits on held
       accesses count the stream still queued.
     - ``make bench-periods``: all twelve runs at 1.176, 1.000 and
       0.800 ns, at depths 64 and 128, in CI.
     - Run 22. 72 of 72 runs pass. The old bench failed 3 runs at
       0.800 ns at depth 64, 2 at depth 128, and ``test=errors`` at
       1.000 ns.
   * - R28
     - minor
     - The Interface said that an access repeated after ``reg_rst_n``, or
       after ``rst_n`` before the acknowledge is seen, leaves the same
       result because no register clears on access. ERROR and
       STATUS.CORE_RESET are write-1-to-clear, so a repeated write of 1s
       also clears what set between the two performances, after ``rst_n``
       the CORE_RESET flag that this reset set among them.
     - The Interface, section Resets in Mid-Traffic, and the Specification
       say so for ``reg_rst_n``. Since R35, ``rst_n`` performs each access
       once, so the case no longer arises after ``rst_n``.
     - ``test=reset_reg``, last step: a write of 1 to ERROR.BAD_OP,
       ``reg_rst_n`` before its acknowledge, BAD_OP set again between the
       two performances (checked from the model), then ERROR read with
       BAD_OP clear. The ``rst_n`` and CORE_RESET case has no step of its
       own; the model allows either outcome there.
     - Run 22. The step passes at all three periods and both depths.
   * - R29
     - serious
     - ERROR_INFO (release 1.3) meets a write of 1s to ERROR in the cycle in
       which another error sets. If the record only loaded while ERROR was
       zero, a write that clears the recorded bit as a new error sets would
       leave ERROR non-zero and VALID set over a stale record.
     - The record loads in every cycle in which an error sets and no ERROR
       bit survives that cycle's write, so the write records the new error.
     - ``test=errors``, steps "writes of 1s while errors set in every cycle"
       and "clearing the recorded bit alone keeps the record", and the
       bad-RTL case ``eco_info_clear_ignored``.
     - Run 24, on the ECO's copy of the RTL.
   * - R30
     - minor
     - Two errors in one cycle, or in two cycles in a row, need a rule for
       which one ERROR_INFO names.
     - The lowest bit that sets in the cycle of the load, and otherwise the
       earlier error.
     - ``test=errors``, steps "collision and a bad index in the same cycle"
       and "in the cycle before", both checked against the model's edges,
       and the bad-RTL cases ``eco_info_every_error`` and
       ``eco_info_index_late``.
     - Run 24.
   * - R31
     - minor
     - An error from the first accepted instruction after ``rst_n``, and a
       read of ERROR_INFO in the cycle in which it loads, each need an
       outcome that software can rely on.
     - The Interface, section Error Info, gives both: the error of an
       instruction in cycle n+1 is recorded in cycle n+2, and a read
       performed in the capture cycle returns the value from before.
     - ``test=reset_core``, steps "rst_n alone in mid-traffic clears
       ERROR_INFO" and "ERROR_INFO read held through rst_n is performed in
       the first accepted cycle and reads 0". Since R35 a read held through
       ``rst_n`` is performed in cycle n+1, before any error can set, so the
       step that read ERROR_INFO in the cycle of its load after a reset was
       dropped.
     - Runs 24 and 27.
   * - R32
     - minor
     - A write of 1s to ERROR repeated after ``reg_rst_n`` alone also clears
       an error of those bits that set between the two performances (R28),
       and so changes ERROR_INFO too.
     - The Interface, sections Error Info and Resets in Mid-Traffic, say so.
       ERROR_INFO follows ERROR and needs no logic of its own for it.
     - ``test=reset_reg``, the repeated-write step with ERROR_INFO checked,
       "the same with ERROR zero before BAD_OP" and "reg_rst_n alone while
       errors set in every cycle", and a request to ERROR_INFO in the first
       accepted ``regclk`` cycle after ``reg_rst_n``.
     - Run 24.
   * - R33
     - serious
     - The ECO's clock step (release 1.3) hung each new flop on the nearest
       register-file leaf by distance alone. At 850 MHz five flops went on
       one leaf 10 to 12 um from its sinks, whose released sinks already sat
       5 ps late, and the top registers reached 14.4 ps from the partitions'
       mean at SS, over the plan's 10 ps.
     - The step takes each top leaf's offsets in the released slice from a
       flat session at each corner, estimates each candidate leaf's arrivals
       with and without the flop, and hangs the flop on the nearest
       free-running leaf that stays within 70% of the budget at SS and FF.
     - The flat clock check of own checks on the ECO'd slice at both grades.
     - Runs 25 and 26: 7.3 ps at SS and 9.0 ps at FF at 850 MHz; 8.6 ps
       and 13.8 ps at 1 GHz (run 26).
   * - R34
     - serious
     - A ``rst_n`` of one cycle in cycle r, 21 to 33, of the Interface's
       collision example left ERROR = 0x00000001 and ERROR_INFO =
       0x80000000 after the reset. The register file resets at edge r+1 and
       each partition at r+2, so a partition's ``collision`` flop is still
       live at r+1 and its pulse set ERROR after the top had left reset.
     - The register file registers its reset once more, as each partition
       does, and takes ``collision`` only while that copy is 1. The
       partitions are unchanged.
     - ``test=reset_core``, steps "rst_n in cycle r for L cycles while tile
       0 and permuted vectors collide", r = 21 to 33, L = 1 and 2, and the
       bad-RTL case ``eco_reset_collision_pulse``.
     - Run 27. Every r fails on the RTL of release 1.3 with L = 1 and
       passes with L = 2; all pass on release 1.3.1.
   * - R35
     - serious
     - ``rst_n`` reset the core's request synchronizer and acknowledge. A
       read that the core had performed and whose acknowledge ``regclk`` had
       taken was performed again after a short reset, and ``core_rdata``
       could change within the 1,176 ps that the crossing allows before
       ``regclk`` loads ``reg_rdata``. A read could return bits of two
       values (STATUS 0x0 for 0x1 and 0x2), and software would then take a
       discarded COMMIT as done.
     - ``rst_n`` resets neither the request synchronizer nor the core
       acknowledge, and the core performs no access while in reset. Each
       forwarded access is performed once, and ``core_rdata`` stays still
       from the acknowledge until the request falls. The Interface, section
       Resets in Mid-Traffic, gives the outcome.
     - ``test=reset_core``, step "one-cycle rst_n swept across a STATUS read
       at four phases": one-cycle pulses from the edge before the core's
       performance to the first edge after the one that loads ``reg_rdata``,
       with the request edge at four phases of ``clk``, each read checked
       for the value of its one performance and one acknowledge; the
       bad-RTL case ``eco_reset_read_again``.
     - Run 27. The RTL of release 1.3 returns the second performance's
       value in 74 of 102 reads at 1.176 ns, 92 of 120 at 1.000 ns and 122
       of 150 at 0.800 ns; release 1.3.1 returns the first in every read.
   * - R36
     - minor
     - ``make signoff`` counted Vt only in the base levels' netlists, before
       the ECO, so the final netlist of the ECO'd slice, with its scan flops,
       repair buffers and clock cells, was never counted.
     - ``make eco-slvt`` counts the ECO'd slice's synthesized and final
       netlists after the ECO's layout and fails on any SLVT instance.
     - ``make signoff`` at both grades.
     - Run 27. Final netlists: RVT 29,281, LVT 1,431, SLVT 0 at 850 MHz;
       RVT 30,464, LVT 1,277, SLVT 0 at 1 GHz.
   * - R37
     - minor
     - CI ran coverage and mutants on the base slice configuration alone,
       where the partition is a hardened macro, so neither the partition's
       crossbars and transposer nor the delivered register file was mutated
       or measured.
     - CI runs coverage and mutants on the partition and on both ECO'd
       slice configurations as well.
     - ``make ci``.
     - Run 27. 34 of 34 steps in 28 minutes; the partition and both ECO'd
       configurations 100% of lines and branches; mutants 29 of 30 and 20 of
       20 (partition), 28 of 30 and 20 of 20 (each ECO'd configuration).

The review found these parts sound: the Clos bit count (1,664 = 4 x 352 +
256) and a non-blocking setting for every permutation and for broadcast, the
permute latency of 7 and the transpose latency of 20, tile slot reuse, the
outline and partition utilization estimates at depth 64, the pin pitch on
every edge, the M7 capacity over the near partition, the lane re-ordering
strips, the crossing and pattern read timing at the slow corner, the port
budgets, and the IR drop split of 1.0% and 2.0%.

Known weaknesses of the tests for R17 to R20:

* The queue keeps no copy of a command, so R17 holds only while every path
  that writes SELECT or the buffer passes through the register file's hold.
  A later path around it would need its own test.
* The step of ``test=table`` that changes ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` after capture breaks the Interface's rule that they stay
  stable while ``reg_req`` is 1. It shows the design's margin, not a case
  that you may rely on. The 1,176 ps bound of the crossing is checked by
  static timing alone.
* The repeat sequence of R20 is safe only if software waits for PENDING = 0
  before it changes SELECT or the buffer, as the Interface says. Otherwise a
  buffer write queued behind a discarded LOAD lands on the old word.
* Two of the bad-RTL cases are caught by an earlier check than the one they
  target: a CORE_RESET that never sets fails the power-up read, and a SELECT
  write that is not held fails the wait check before the read-back.

Surviving Mutants
-----------------

The function sign-off draws 30 mutants over all modules and 20 in control
logic at each level, from each level's own RTL. Both levels run the slice
testbench, with the partition's mutants placed in ``u_group0``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - Slice
     - 29 of 30
     - 19 of 20
     - ``sxm_transposer.sv`` line 61, ``sxm_corner_turn.sv`` line 25
   * - Partition
     - 29 of 30
     - 20 of 20
     - ``sxm_lane_group.sv`` line 157
   * - ECO'd slice, each grade
     - 28 of 30
     - 20 of 20
     - ``sxm_slice.sv`` lines 112 and 167 (of the patched copy)

The partition's draw also held a survivor at ``rtl/sxm_byte_crossbar.sv``
line 26, bit 81 of the ingress crossbar's input bytes stuck at 1. The
workload run never routed that bit's byte to an output while the bit was 0.
The run ``test=crossbar`` now kills it. It streams 32 patterns in which every
ingress and egress output takes every input byte in turn, with lane numbers,
walking ones and their complements, so that every bit of every byte reaches
every output at both values. The slice's ``test=permute`` run ends with the
same sweep, because the slice already has twelve runs. The bad-RTL case
``bench_crossbar_stuck_bit`` shows that the sweep fails on a stuck bit that
``test=workload`` misses.

The ECO'd slice's draw falls on the register file and the top alone. The
1 GHz configuration's draw also held a survivor at line 101 of the patched
register file, ``write_access`` inverted in ``error_write``: ERROR is then
cleared by the held write data in every cycle without a write access while
the held address is ERROR. No step set an error after a write of 1s to ERROR
without another access in between. The ``test=errors`` step "undefined op
after a write of 1s to ERROR, with no register access between" now kills it,
and the bad-RTL case ``eco_error_clear_unwritten`` shows that it fails.

No survivor below changes an output of the slice in two-state simulation,
for the reasons given, so no slice test can kill it. The sign-off's own
proof did not finish on the two base slice survivors, proved none of the
ECO'd slice's two equal, and cannot remove the partition's, which is seen at
the partition's own ports. All five stay counted as survivors. The reasoning
was not checked by a formal tool.

* ``rtl/sxm_transposer.sv`` line 61, reset of ``orientation_q`` lost. The
  orientation decides how a group of four rows is written into the corner
  turn, and the same register, copied into ``drain_columns_q`` at the
  group's last row, decides how it is drained. The bank address of a segment
  is the same for either orientation (section Corner Turn and Bank Mapping
  of the Specification). After ``rst_n`` the drain state is cleared and the
  next group writes all 64 cells before it drains, so either start value
  gives the same output. The two values differ only from an unknown power-up
  state, which the two-state bench cannot show.
* ``rtl/sxm_corner_turn.sv`` line 25, ``write_enable`` stuck at 1. The cells
  then take ``row_data`` in every cycle at ``row_index``, also without a
  valid row. While a group drains, the low bits of ``row_index`` count from 0
  at most by one a cycle, so a cycle without a valid row writes only cells
  that the drain has read, and the next group writes all of its cells before it drains. The
  enable saves power and changes no output.
* ``rtl/sxm_lane_group.sv`` line 157, ``egr_start_q`` stuck at 1. The
  register only enables the fill mask's clock gate. Stuck at 1, the fill
  mask takes the staged mask at every edge rather than at the edge after
  ``egr_start``. The staged mask loads only when ``egr_start`` is high, and
  ``egr_start_q`` is ``egr_start`` one cycle later whenever the partition's
  ``rst_q`` is high, so the fill mask takes the same value at the same edge,
  and loading it again changes nothing. The two differ only when
  ``egr_start`` is high at an edge where the partition's ``rst_q`` is low.
  In the slice, ``egr_start`` is the top's ``stage_token[6]``, which the
  top's ``rst_q`` clears, and the partition's ``rst_q`` follows the top's
  one cycle later, so ``egr_start`` is low whenever the partition's
  ``rst_q`` is. At the partition's own ports the two inputs are independent,
  and the mutant can be seen there, but no testbench drives the partition
  alone. The run ``test=crossbar`` checks the first vector after ``rst_n``
  and after an idle gap under a new mask (latency 7, masked lanes filled).
  With this mutant it passed from zero and from four random start states.
  The bad-RTL case ``bench_fill_mask_unstaged``, which loads the mask a
  cycle early, fails it.
* ECO'd slice, ``sxm_slice.sv`` line 112, ``scan_en`` stuck at 1 at
  ``u_middle``. The middle stage's select register then loads
  ``middle_select`` at every edge rather than on ``stage_token[4]``. The
  pattern table loads ``middle_select`` only on the token of the stage
  before, which reaches stage 4 at the next edge unless ``rst_n`` clears it,
  so the register takes the same value at the same edge. It differs only
  after a reset cuts the tokens, when no output is valid.
* ECO'd slice, ``sxm_slice.sv`` line 167, ``scan_en`` stuck at 0 at
  ``u_group0``. In the RTL ``scan_en`` only drives the test enables of the
  partition's clock gates, and every bench run holds it at 0, so the mutant
  equals the design in every run. The chains exist only in the layout, where
  the scan shift check of own checks drives ``scan_en``.
