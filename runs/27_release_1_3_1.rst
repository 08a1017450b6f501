Release 1.3.1
=============

Release 1.3.1 mends two faults of the top's register file that a ``rst_n``
of one cycle showed, as a second patch of the register-file ECO, and makes
``make signoff`` count the Vt mix of the ECO'd slice. The release run took
one clean clone of commit ``16599af``, placed beside the locked copies, with
an empty build folder and nothing but ``PATH`` in the environment. In that
one checkout it ran, in this order, ``make signoff GRADE=1ghz THREADS=14
RELEASE=1``, ``make handoff GRADE=1ghz THREADS=14``, ``make eco-pictures
GRADE=1ghz``, ``make signoff THREADS=14 RELEASE=1``, ``make handoff
THREADS=14``, ``make eco-pictures``, ``make site-check`` and ``make
site-check-bad``. Every step ended with status 0. The whole sequence took
1 h 44 min: 53 minutes for the 1 GHz grade's ``make signoff``, 51 minutes for
the 850 MHz grade's, and under a minute for each of the rest. ``make
signoff`` builds both levels, signs them off, runs the own checks, then makes
the ECO on the slice, counts its Vt mix, signs the ECO'd slice off with its
own configuration, and runs its own checks and its site check.

A first release run from commit ``73bbd25`` was stopped during the 1 GHz
partition's sign-off, because the mutant draw of the 1 GHz ECO configuration
had shown a survivor that needed a new bench step (section Bench). This run
started again from an empty build folder.

Faults and mends
----------------

A one-cycle ``rst_n`` left ERROR.COLLISION set. The register file resets at
edge r+1 and each partition, which registers the reset once more, at r+2. A
partition's ``collision`` flop is still live at r+1, and its pulse reached
``collision_q`` at r+2, after the register file had left reset, and set ERROR
at r+3. In the Interface's collision example with ``rst_n`` low in one cycle
r from 21 to 33, ERROR read 0x00000001 and ERROR_INFO 0x80000000 afterwards.
The register file now registers its reset once more (``group_rst_q``, a copy
of the partitions' reset) and takes ``collision`` only while that copy is 1.

A read could be performed twice across a short ``rst_n``. The register file
reset the request synchronizer and the core acknowledge with ``rst_n``, so a
read whose acknowledge ``regclk`` had already taken was performed again once
the synchronized request rose again, and ``core_rdata`` changed within the
1,176 ps that the crossing allows before ``regclk`` loads ``reg_rdata``. In
zero-delay simulation the read returned the second performance's value
wherever that came before the loading edge; in silicon each bit could take
either value. ``rst_n`` now resets neither, and the core performs no access
while in reset, so each forwarded access is performed once. A read held
through ``rst_n`` is now performed in cycle n+1 rather than n+3, because its
synchronized request no longer has to rise again.

Both mends are in ``eco/short_reset.patch``, which applies after
``eco/error_info.patch``. The partitions and the base RTL are unchanged.

Bench
-----

``test=reset_core`` has two new steps. The first reads STATUS with a COMMIT
queued behind a stream and pulses ``rst_n`` for one cycle at every ``clk``
edge from the one before the core's performance of the read to the first one
after the ``regclk`` edge that loads ``reg_rdata``, with the request edge at
1/8, 3/8, 5/8 and 7/8 of a ``clk`` period after a ``clk`` edge. It expects
0x1 (the value of the one performance) where the pulse follows the
performance, 0x2 where it comes before, either at the edge of the
performance, and one acknowledge per read. The second runs the collision
example with ``rst_n`` low in cycle r = 21 to 33, for one cycle and for two,
and reads ERROR and ERROR_INFO as 0. The step that read ERROR_INFO held
through ``rst_n`` now expects 0 in cycle n+1 and the record on a second read,
and its twin for an error in cycle n+2 was dropped. The model performs a
write or a command across ``rst_n`` at most once.

The new bench on the RTL of release 1.3 (``eco/error_info.patch`` alone)
fails ``test=reset_core`` at every period, and passes the other eleven runs:

.. code-block:: text

   depth 64 clk 1.176 ns +test=reset_core FAIL: 74 of 102 STATUS reads across a one-cycle rst_n returned a value other than that of their one performance
   depth 64 clk 1.000 ns +test=reset_core FAIL: 92 of 120 ...
   depth 64 clk 0.800 ns +test=reset_core FAIL: 122 of 150 ...

The first wrong read at 1.176 ns had its request edge 0.147 ns after a
``clk`` edge and the pulse one edge after the performance, and returned
0x00000002. The collision steps come after the sweep, so in a scratch copy
with the sweep left out every one-cycle case from r = 21 to 33 failed
("register 0x003 read ... expected 00000000 ... got 00000001") and every
two-cycle case passed.

On the 1.3.1 sources all twelve runs pass at 1.176, 1.000 and 0.800 ns, at
depths 64 and 128 (72 of 72, ``tests/bench_periods.sh -s build/eco/src``).
Cycle counts at 1.176 ns and depth 64:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.3
     - 1.3.1
   * - ``smoke``, ``permute``, ``transpose``, ``mixed``
     - 20,135, 201,087, 985, 11,291
     - same
   * - ``table``, ``arbitration``
     - 55,804, 49,208
     - same
   * - ``errors``
     - 36,189
     - 36,597
   * - ``reset_core``
     - 180,152
     - 217,017
   * - ``reset_reg``, ``workload``
     - 13,570, 20,330
     - same
   * - ``random`` seeds 1 and 2
     - 28,077, 28,256
     - 28,162, 28,256

The 1.3 column is the 1.3 bench on the 1.3 RTL. ``random`` seed 1 changes
with the RTL alone (the new bench on the 1.3 RTL gives 28,077), because a
read held through ``rst_n`` now ends earlier.

CI now draws mutants in both ECO'd configurations. The 1 GHz draw held a
survivor at line 101 of the patched register file, ``write_access`` inverted
in ``error_write``, which clears ERROR from the held write data in every
cycle without a write access while the held address is ERROR. ``test=errors``
gained the step "undefined op after a write of 1s to ERROR, with no register
access between: BAD_OP stays set" (408 more cycles), which fails on that
mutant (bad-RTL case ``eco_error_clear_unwritten``), and the draw then caught
28 of 30. The two left set ``scan_en`` at clock gates' test enables (Design
Review, section Surviving Mutants).

``make eco-bench-cases`` catches the three new bad-RTL cases, two of which
undo one mend each, and the three of release 1.3:

.. code-block:: text

   eco_error_clear_unwritten: caught by test=errors at 1.176 ns: ... register 0x003 read between cycles 19934 and 19968: expected 00000002 (mask ffffffff) got 00000000
   eco_reset_collision_pulse: caught by test=reset_core at 1.176 ns: ... register 0x003 read between cycles ... expected 00000000 (mask ffffffff) got 00000001
   eco_reset_read_again: caught by test=reset_core at 1.176 ns: ... 74 of 102 STATUS reads across a one-cycle rst_n returned a value other than that of their one performance

ECO layout
----------

The ECO is laid out again from each grade's released base slice with both
patches. Two faults of the ECO's patch step showed on the way:

* Synthesis names a flop by its source and its kind, and the request
  synchronizer's flops lost their reset, so they were renamed
  (``$_SDFF_PP0_`` to ``$_DFF_P_``). The structural hash took them for new
  leaves, found 324 register ends changed and stopped on a leaf with no net
  in the layout. The step now gives an ECO register the base's instance name
  where both have the same source; 15 ends then differ (the 11 read-data
  bits of release 1.3, ``collision_q``, ``core_ack`` and the two
  synchronizer flops).
* At 850 MHz the new collision gate read ``u_group0/collision`` at the
  partition's pin, the three buffers of that net were swept as unread, and
  sign-off's electrical check failed on that net (347 ps slew against
  320 ps at SS). Where buffers have made copies of a net, the step now takes
  the copy whose driver lies nearest to the register being patched, and the
  three buffers stay (66 cells removed instead of 69).

The 1 GHz ECO'd slice keeps +10.0 ps of setup slack at SS (+45.8 in release
1.3). Its worst path starts at ``rst_q``, passes the register file's access
decode (released, 565 ps with the late launch leaf) and ERROR_INFO's load
enable (new, 350 ps) and ends at ``info_index[6]``, whose leaf is 22.5 ps
earlier than the launch after pessimism removal. The new cells sit at the
centre of the pins that they connect to, and the load-enable logic landed
beside ``error[0]`` to ``error[2]``, south of the pattern macro
``u_pattern.g_set[0].g_macro[1]``, while the access decode and the index
flops lie north of it, so the path crosses the macro twice, about 50 um each
way (the detail picture shows the two groups of new cells). With the
nearest-to-source copy of the first attempt, the same grade had ended at
+24.6 ps, but that rule broke the 850 MHz slew limit. Other placements were
tried on the 1 GHz ECO and none was kept:

.. list-table::
   :header-rows: 1

   * - Placement of the new cells
     - Setup at SS, placed
     - Setup at SS, routed and repaired
   * - Centre of all connected pins (kept)
     - -123.6
     - +9.4
   * - Each input counted by its driver alone
     - -204.0
     - -45.4
   * - New flops by their data side alone
     - -200.1
     - -12.0
   * - Pins weighted by their slack on placement estimates
     - -162.6
     - not routed
   * - Timing-driven global placement of the new cells
     - -257.4
     - not routed
   * - Centre of all pins, each flop on the leaf that leaves its data the
       most slack
     - -123.6
     - +10.6, hold 7.0 (against 10.1)

The figures of this table are the layout tool's on its own extraction, in
the working checkout. A routed repair with a setup margin of 30 ps ended at
+8.3 ps, since it may touch the new logic alone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - 850 MHz
     - 1 GHz
   * - Partition (``sxm_lane_group``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Base slice (``sxm_slice``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ECO'd slice (``sxm_slice_eco``, ``sxm_slice_1ghz_eco``)
     - SIGNOFF PASS, 31 checks, frozen and record among them
     - SIGNOFF PASS, 31 checks, frozen and record among them
   * - Own checks of the base slice and the ECO'd slice
     - 6 of 6 and 6 of 6
     - 6 of 6 and 6 of 6
   * - Vt count of every netlist, the ECO'd slice's final one among them
     - SLVT 0
     - SLVT 0
   * - Site check of the ECO'd slice against the base
     - same size and every pin
     - same size and every pin

``make site-check`` passed (the 1 GHz abstracts of both levels equal the
850 MHz grade's in size and every pin) and ``make site-check-bad`` failed on
the damaged slice abstract, as it must. The record rows of both ECO'd
configurations were renewed before this run by whole runs with ``--record``
on the same layouts in the working checkout (commit ``73bbd25``).

The final DEFs of both base levels at both grades are byte for byte those of
release 1.2.1, and the ECO'd slices' equal those of the working checkout from
which the record rows came:

.. code-block:: text

   9923ba6e26f9b08aca1339744e857cde  build/sxm_lane_group/final/final.def
   402d07f68785b9da46bc800ba93647d5  build/sxm_lane_group_1ghz/final/final.def
   7a738f626cfd29f772d2ca2d8502f87b  build/sxm_slice/final/final.def
   af9a8db34dc3652b66115d776c8479a2  build/sxm_slice_1ghz/final/final.def
   42a2f418cc85b526ff17ced2a7a40db0  build/sxm_slice_eco/final/final.def
   43a26b06e3f59ec4606013809945d9d3  build/sxm_slice_1ghz_eco/final/final.def

ECO figures
-----------

The ``[frozen]`` figures, slack, area and power are the sign-off command's;
the chain lengths are the scan shift check's on the final netlists; the
clock offsets are the flat clock check's; the Vt mix is ``make eco-slvt``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - Cells added, removed
     - 190, 66
     - 164, 61
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets routed again
     - 1,703
     - 1,343
   * - Setup at SS, base to ECO (ps)
     - +127.7 to +122.0
     - +59.5 to +10.0
   * - Hold at FF, base to ECO (ps)
     - +11.9 to +11.8
     - +10.1 to +10.1
   * - Flat setup at SS, hold at FF, ECO'd slice (ps)
     - +121.5, +11.8
     - +9.4, +10.1
   * - Top cell area (um2)
     - 4,201.1 to 4,215.6
     - 4,442.3 to 4,455.7
   * - Power (mW)
     - 185.2 to 185.2
     - 218.6 to 218.6
   * - Top registers from the partitions' mean, SS and FF (ps)
     - 6.8 and 9.0 to 7.8 and 9.1
     - 8.9 and 14.1 to 8.8 and 14.0
   * - Chains that changed
     - 1: 1,911 to 1,915; 2: 1,911 to 1,918
     - 2: 1,911 to 1,922
   * - Vt mix of the final netlist (RVT, LVT, SLVT)
     - 29,281, 1,431, 0
     - 30,464, 1,277, 0
   * - Vt mix of the synthesized netlist
     - 13,004, 17, 0
     - 12,996, 26, 0

The 11 new flops are ERROR_INFO's ten and ``group_rst_q``. At 850 MHz
``group_rst_q`` went into chain 1 and the ten into chains 1 and 2 as in
release 1.3; at 1 GHz all eleven went into chain 2.

CI
--

``.ci/run`` on a clean clone of commit ``16599af``, with an empty ``HOME``,
nothing but ``PATH`` set, ``THREADS=2`` and ``SIGNOFF_JOBS=4``, passed 34 of
34 steps in 28 minutes, beside this release run (21 minutes on an idle
machine for commit ``8b75144``, before the new bench step). Coverage and
mutants in CI:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines, branches
     - Mutants, all and control
   * - Base slice
     - 295 of 295, 112 of 112
     - 29 of 30, 19 of 20
   * - Partition
     - 148 of 148, 50 of 50
     - 29 of 30, 20 of 20
   * - ECO'd slice, 850 MHz
     - 314 of 314, 121 of 121
     - 28 of 30, 20 of 20
   * - ECO'd slice, 1 GHz
     - 314 of 314, 121 of 121
     - 28 of 30, 20 of 20

What was not run
----------------

No formal tool checked the reasoning for the surviving mutants, as before.
The sweep of one-cycle pulses is a bench of zero-delay RTL and netlist
simulation at four clock phases; the crossing's 1,176 ps bound itself is
checked by static timing alone. The release run built the ECO's layout again
from the base, so the ECO'd slices of release 1.3 were not patched in place.
DRC ran on the sign-off command's sample of windows. The ``[frozen]`` start
is still the base's final DEF, since the OpenROAD that the sign-off command
runs still refuses the layout tool's database (schema 0.139 against 0.129,
seen again in this session with sign-off 1.6d).
