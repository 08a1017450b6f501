Testbench at Any Clock Ratio
============================

Release 1.2 left the 1 GHz slice open on ``test=errors``: the step "commit
and load at once while bad indexes come in every cycle" sent 2,000 cycles of
bad indexes that had to outlast two commits with their status reads and two
macro reads on ``regclk``. At 1.000 ns the stream ended first (finding R26
of the Design Review). The cause is general. Many steps queue a stream of a
fixed number of ``clk`` cycles and then do register work on the 10 ns
``regclk`` that the stream must cover, so the faster ``clk`` runs, the less
of that work falls inside the stream. Where a step checked this, it stopped
on its precondition. Where it did not, the step went on and tested less than
its name says. At 1.176 ns, for instance, the second LOAD of "LOAD while
instructions come every 2 cycles" came after the stream had ended, and the
SELECT read that "commit during stream" holds off came so close to the end
of the stream that it would have been acknowledged after the end even if
nothing had held it.

Fix
---

The testbench now has open streams. An open stream starts with the
instructions of the old step, at least its old length, and then goes on in
the same way, keeping 32 cycles queued, until the step closes it. A step
closes it once the register work that the stream must cover has ended, or,
where the stream must hold an access off, once that access has waited 8
``regclk`` edges, which is longer than any access takes when it is not
held. At 1.176 ns most streams were already long enough, so most runs keep
their cycle counts. Every step, precondition check, expected value and seed
is kept. The table lists each place where a count of ``clk`` cycles had to
cover work on ``regclk``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run, step
     - Old rule
     - New rule
   * - permute, change MODE.FILL while a shift streams
     - 300 vectors, MODE written 20 cycles in, not checked
     - Vectors until the MODE write ends (at least 300), then checked that
       the shift still runs
   * - mixed, change MODE.FILL under a shift, then transpose after permute
     - 200 vectors and the transpose queued at once, MODE written 30 cycles
       in, not checked
     - Vectors until the MODE write ends (at least 200), checked, then the
       transpose
   * - table, inputs changed after the capture edge
     - 600 instructions. COMMIT, STATUS read (PENDING expected) and a held
       buffer write had to fit in them
     - Instructions until the held buffer write has waited 8 edges (at least
       600)
   * - arbitration, six steps "commit to entry ... while the stream names
       it" (spacings 1, 2, 4, 1, 6, 6)
     - 420 cycles. PENDING checked only if the STATUS read ended 20 cycles
       before the end, the held SELECT read judged against the fixed end
     - Instructions until the SELECT read has waited 8 edges (at least 420
       cycles). The PENDING check's condition is kept, and the end counts as
       never while the stream is open
   * - arbitration, depth 128, commits and loads in one set while
       instructions name the other
     - 2,000 instructions each, with the precondition that the stream
       outlasts the accesses
     - Instructions until the accesses end (at least 2,000), precondition
       kept
   * - arbitration, depth 64, commit held until the stream stops
     - 600 instructions, PENDING expected, precondition that the stream
       outlasts the commit
     - Instructions until the STATUS read ends (at least 600), precondition
       kept
   * - arbitration, commit to an entry the stream does not name
     - 200 instructions every 2 cycles. Thirteen accesses, of which the
       LOAD and buffer reads came after the stream at 1.176 ns
     - Instructions until the macro read ends (at least 200), then checked
       that the stream still runs
   * - arbitration, LOAD while instructions come every cycle
     - 300 instructions, PENDING expected, held buffer read
     - Instructions until the held read has waited 8 edges (at least 300)
   * - arbitration, LOAD from each macro while instructions name one entry
     - 300 instructions for each macro, held buffer read
     - Instructions until the held read has waited 8 edges (at least 300)
   * - arbitration, LOAD while instructions come every 2 cycles
     - 200 instructions. Of the two macro reads, the second came after the
       stream at 1.176 ns
     - Instructions until both macro reads end (at least 200), then checked
       that the stream still runs
   * - arbitration, commands queued behind bursts
     - Bursts of 900, 500, 900, 900 and 300 instructions, each followed by
       one cycle without one, all queued at once. Each command had to come
       100 cycles before its burst's end, which failed at 0.800 ns
     - Each burst goes on until the access that it holds off has waited 8
       edges (at least its old length), then comes the one-cycle gap and
       the next burst. The precondition is that the burst is still open when
       its command is written
   * - errors, commit and load at once while bad indexes come in every cycle
     - 2,000 instructions, precondition that they outlast the accesses,
       which failed at 1.000 ns
     - Instructions until the second COMMIT's STATUS read ends (at least
       2,000), precondition kept
   * - errors, instruction naming an entry with a commit pending
     - 400 instructions. ERROR and STATUS (PENDING expected) read inside
     - Instructions until the STATUS read ends (at least 400)
   * - reset_core, register request raised while ``rst_n`` is low
     - ``rst_n`` for 30 cycles, request raised 4 cycles in, not checked
     - ``rst_n`` for two ``regclk`` periods and 8 cycles, at least 30, and
       checked that the request rose while ``rst_n`` was low
   * - reset_core, ``rst_n`` discards a commit that the stream holds off
     - 200 instructions, STATUS read with PENDING expected, which failed at
       0.800 ns
     - Instructions until the STATUS read ends (at least 200)
   * - reset_core, commit queued behind a stream, ``rst_n`` alone
     - 300 instructions and ``rst_n`` queued at once, COMMIT written 20
       cycles in, not checked
     - Instructions until the COMMIT is acknowledged (at least 300), checked
       that the stream still runs, then ``rst_n``
   * - reset_core, ``rst_n`` right after a stream discards a commit to each
       macro
     - 300 instructions, gap and ``rst_n`` queued at once, precondition that
       10 cycles remain once the commit is queued
     - Instructions until the STATUS read ends (at least 300), precondition
       kept, then gap and ``rst_n``
   * - reset_reg, ``reg_rst_n`` alone in mid-traffic
     - The traffic's last 40 instructions every 3 cycles, not checked
     - The last part goes on until the MODE read after ``reg_rst_n`` ends,
       and it is checked that the stream still runs when ``reg_rst_n`` ends
   * - random, register traffic while each segment streams
     - At least 350 cycles, then six register actions, most of which came
       after the segment at 1.176 ns
     - The segment's random mix goes on until the six actions end
   * - Every run, waits in ``regclk`` cycles for held accesses
     - No acknowledge within 400 ``regclk`` cycles fails, STATUS polled at
       most 50 times, watchdog 400 us
     - 400 cycles plus the stream still queued, 50 polls plus one for every
       four ``regclk`` cycles of queued stream, and a watchdog that grows
       with the ``clk`` period above 1.176 ns

These places were examined and left as they were. The power-up reset is
already derived from both periods. ``settle`` and ``drain`` wait for work in
``clk``. The workload's busy window holds only stream work and no register
access, so its 2,000-cycle floor holds at any ratio, and sign-off takes its
power window in nanoseconds from the run. The ``rst_n`` pulses inside
acknowledge windows are placed in nanoseconds after the request and the
``reg_rst_n`` pulses in ``regclk`` edges. The ERROR read across an undefined
op counts ``clk`` edges from a ``regclk`` edge on the core side only.

Repeated write-1-to-clear
-------------------------

The Interface, section Resets in Mid-Traffic, said that an access repeated
after ``reg_rst_n`` leaves the same result because no register clears on
access. ERROR is write-1-to-clear, so a repeated write of 1s also clears an
error of those bits that set between the two performances. The rows now say
so, also for ``rst_n`` and STATUS.CORE_RESET (finding R28). A new step at the
end of ``test=reset_reg`` sets BAD_OP, writes 1 to it, asserts ``reg_rst_n``
two ``regclk`` edges after the request, sets BAD_OP again by an undefined op
while ``reg_rst_n`` is low, checks from the model that the error set after
the first performance and before ``reg_rst_n`` ended, and then reads ERROR
with BAD_OP clear and COLLISION still set.

Results
-------

``tests/bench_periods.sh`` (``make bench-periods``) builds the bench as
sign-off does and runs the twelve runs at each period. The table gives each
run's ``clk`` cycles before and after the change at depth 64, the default,
where "fail" is a run of the old bench that stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.176 ns old
     - 1.176 ns new
     - 1.000 ns old
     - 1.000 ns new
     - 0.800 ns old
     - 0.800 ns new
   * - smoke
     - 20,067
     - 20,067
     - 23,572
     - 23,572
     - 29,430
     - 29,430
   * - permute
     - 201,087
     - 201,087
     - 236,282
     - 236,282
     - 295,055
     - 295,055
   * - transpose
     - 985
     - 985
     - 1,052
     - 1,052
     - 1,168
     - 1,168
   * - mixed
     - 11,223
     - 11,223
     - 13,062
     - 13,062
     - 16,130
     - 16,130
   * - table
     - 55,109
     - 55,109
     - 64,652
     - 64,652
     - 80,580
     - 80,580
   * - arbitration
     - 48,655
     - 49,208
     - 55,562
     - 56,662
     - fail
     - 69,930
   * - errors
     - 33,392
     - 33,392
     - fail
     - 38,782
     - fail
     - 48,318
   * - reset_core
     - 179,352
     - 179,403
     - 210,492
     - 210,522
     - fail
     - 263,230
   * - reset_reg
     - 12,065
     - 12,363
     - 14,082
     - 14,422
     - 17,455
     - 17,868
   * - workload
     - 20,330
     - 20,330
     - 23,522
     - 23,522
     - 28,855
     - 28,855
   * - random, seed 1
     - 26,776
     - 26,946
     - 31,422
     - 32,022
     - 39,268
     - 40,655
   * - random, seed 2
     - 27,346
     - 27,048
     - 32,072
     - 31,132
     - 40,080
     - 39,168

At depth 128 every run of the new bench passes at all three periods as well
(cycles at 1.176, 1.000 and 0.800 ns: arbitration 55,220, 63,002, 77,493;
errors 25,381, 29,712, 37,030; reset_core 186,589, 218,552, 272,980;
reset_reg 12,363, 14,422, 17,868; random 26,997, 32,352, 40,218 and 27,788,
32,012, 39,043; the other runs as at depth 64 except table 57,830, 67,852,
84,580). The old bench failed at depth 128 and 0.800 ns in arbitration ("the
set 0 stream ended before the set 1 accesses") and reset_core (STATUS read
0, PENDING expected).

.. code-block:: text

   bench_periods: depth 64 clk 1.000 ns +test=errors             pass   38782 cycles
   bench_periods: depth 64: 0 failed
   bench_periods: depth 128: 0 failed
   bench_fixed_error_stream: caught by test=errors at 1.000 ns: test=errors FAIL at 26493.217 ns:
     the stream of bad indexes ended before the table accesses

The bad bench ``tests/cases/bench_fixed_error_stream.patch`` puts the fixed
2,000-instruction stream back into that one step, and at 1.000 ns it stops
with the precondition message (``make bench-cases-stream``). The workload
run keeps its cycles, busy window and latencies at both grades, so the
figures of the record do not move.

Sign-off's bench, coverage and mutants
--------------------------------------

``signoff run --only bench,coverage,mutants`` on the RTL of each
configuration, and ``--only gatesim`` as well for the 1 GHz slice on the
netlists of release 1.2 (its routed DEF ``af9a8db...`` by checksum). The
four rows of the 1 GHz slice then failed only as rows under which nothing
fails, and were taken out of signoff/pending, which is now empty.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - sxm_lane_group (1.176 ns)
     - 5 of 5
     - 148 of 148
     - 50 of 50
     - 29 of 30
     - 20 of 20
   * - sxm_lane_group_1ghz (1.000 ns)
     - 5 of 5
     - 148 of 148
     - 50 of 50
     - 29 of 30
     - 20 of 20
   * - sxm_slice (1.176 ns)
     - 16 of 16
     - 295 of 295
     - 112 of 112
     - 29 of 30
     - 19 of 20
   * - sxm_slice_1ghz (1.000 ns)
     - 16 of 16
     - 295 of 295
     - 112 of 112
     - 29 of 30
     - 19 of 20

.. code-block:: text

   PASS  bench        16 of 16 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 407 s
   SIGNOFF PARTIAL sxm_slice_1ghz (not signed off): 4 passed; not run: lock, design, size, ...

The survivors are those of run 17 (partition 18, slice 18 and 107), which
the Design Review, section Surviving Mutants, argues. The figures of the
record (workload cycles, vectors per cycle, latencies 7 and 20, busy
window) are unchanged at both grades, so runs/signoff.csv is not renewed.
The release run of both grades follows in run 23.
