Slice clock balance
===================

Run 10 passed sign-off with the top's registers 30.4 ps before the
partitions' mean at SS (nominal), 38.5 ps at the worst register, against the
plan's budget of 10 ps. The clock-tree step balances the register tree
against the partition spine on placement estimates. Against the extracted
wires these read the register tree 16.1 ps late and the partitions' registers
13.7 ps early, which the balance did not see.

The balance now aims the estimated register mean a fixed offset after the
partitions'. Aimed 29.8 ps later, the registers came 7.9 ps after the
partitions' mean, because the balance then delays the register tree instead
of the spine, and the estimate errs less on that tree. The offset was set to
the 21.9 ps that this measured. The pattern macro leaves, which hang on the
register tree, take the same offset. With the tree rebuilt, the wire from the
``scan_en`` port buffer to the trunk repeater gave that repeater 0.321 ns of
slew (limit 0.32 ns). A second repeater in the channel below ``u_group1``
splits it, and the worst slew is now 0.268 ns.

.. list-table::
   :header-rows: 1

   * - Flat clock check, SS, nominal
     - Budget or limit
     - Run 10
     - Offset 29.8 ps
     - Run 11 (offset 21.9 ps)
   * - Top registers and macros from the partitions' mean
     - 10 ps
     - 38.5 ps
     - 29.2 ps
     - 17.3 ps
   * - Slice skew
     - 50 ps
     - 62.7 ps
     - 50.5 ps
     - 42.5 ps
   * - Skew with derates
     - 100 ps
     - 90.8 ps
     - 79.0 ps
     - 70.4 ps
   * - Partition clock pins, SS / FF
     - 10 ps
     - 9.6 / 11.2 ps
     - 4.7 / 6.9 ps
     - 7.4 / 9.2 ps

The top's own register tree spreads 31 ps once routed, the gated ingress
select registers at both ends, so no placement of its mean brings every
register within 10 ps of the partitions' mean. That budget stays open in
signoff/pending at 17.3 ps (21.5 ps at FF).

The whole sign-off of the slice then passed again with ``--record`` on commit
``0ed2ed3``, and the own checks passed on the same databases.

.. code-block:: text

   SIGNOFF PASS sxm_slice: 29 passed
   figures: setup_slack_ns=0.12153 hold_slack_ns=0.009506 power_mw=185.12
   slack hold/func/FF 0.009506 ns, stream_in_data[966] to u_group3/in_data[198]
   electrical slew/func/SS: worst scan_en_branch_9/A 0.2677 ns (at most 0.32)
   ir drop/VDD 1.0234 %, drop/VSS 1.3211 % (at most 2)

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 11
   * - Slice setup, SS / hold, FF (sign-off)
     - +140.6 / +7.7 ps
     - +121.5 / +9.5 ps
   * - Flat func setup, SS / FF
     - +138.2 / +336.9 ps
     - +119.0 / +329.5 ps
   * - Flat func hold, SS / FF
     - +32.6 / +12.9 ps
     - +36.8 / +3.4 ps
   * - Flat shift setup, SS / FF
     - +284.9 / +747.3 ps
     - +272.6 / +741.7 ps
   * - Insertion, SS, nominal / derated
     - 250.3 to 312.9 / 237.7 to 328.6 ps
     - 257.7 to 300.2 / 244.8 to 315.2 ps
   * - Placed cells of the top
     - 30,374
     - 30,220

The worst flat hold at FF is now a stream input into ``u_group0``'s input
register, +3.4 ps against +12.9 ps in run 10. The input delays count from the
registers' mean clock arrival, and that reference moved against the
partitions' clock with the new balance. The scan shift flushed all nine chains of the routed slice, and the four-state
simulation found no unknown control output after reset.

A clean clone at commit ``3b08c43`` then ran ``make signoff`` with ten
threads and an empty home folder. It rebuilt both levels from synthesis with
final DEFs identical to these, and both whole sign-offs passed with the same
figures (partition +164.3 / +12.9 ps, slice +121.5 / +9.5 ps, 185.12 mW). The
own checks, the Vt count (RVT 136,194, LVT 4,520, SLVT 0 over every netlist)
and the floorplan checks of both levels passed in the same run. Before that
commit, ``make signoff`` synthesized the slice before the partition's views
existed, and its slice netlist differed from the signed-off one.
