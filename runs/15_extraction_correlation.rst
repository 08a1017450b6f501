Flow extraction against sign-off
================================

Release 1.0 was rebuilt from a clean checkout with ``make signoff
THREADS=14 RELEASE=1``. Both levels gave SIGNOFF PASS with run 14's figures,
but the flat clock check of that run did not give the clock figures that the
documents quoted. The top registers sat 10.6 ps (SS) from the partitions'
mean, over the 10 ps budget, and the check still passed, because a missed
plan budget only printed "over".

Cause
-----

The flat clock check reads the sign-off run's parasitics where they are
newer than the routed database, and the flow's own extraction otherwise. The
figures in the documents came from the flow's extraction, and so did the
clock tuning that set the final tree. The two extractions were compared on
run 14's routed partition (24,339 nets), net by net:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Resistance against sign-off (median)
     - Capacitance against sign-off (median)
   * - Layout tool's own, as in runs 12 to 14
     - 0.98
     - 1.13
   * - OpenROAD with the platform's rules, no cut resistance
     - 0.42
     - 1.00
   * - OpenROAD with the platform's rules and cut resistances (this run)
     - 1.000
     - 1.000

The layout tool's extraction took 13% more capacitance than sign-off's, and
setting cut resistances on the technology changed nothing in its output
(the files were byte for byte the same). Sign-off extracts in OpenROAD from
the DEF, with the platform's extraction rules and a resistance for every cut
layer (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohms).
Without those cut resistances a net's resistance falls to 0.42 of sign-off's.

Fix
---

Every extraction of the flow (the final reports, the clock tuning's
parasitics, the partition's and the slice's timing views, and the flat
checks' parasitics where sign-off has written none) now writes the layout as
DEF and runs OpenROAD on it with the platform's rules and its cut
resistances, from one script (``flow/extract_def.tcl``). The layout tool
reads the result back. Sign-off's parasitics and the flow's are now equal on
both levels, net by net (resistance and capacitance ratios 1.000, 36,916
nets of the slice).

The flat clock check and the flat timing check now fail when a figure is
over its plan budget, unless ``signoff/pending`` lists that figure's key
(``clock_`` and the budget's name, or ``flat_stream_hold``). A pending row
whose figure is within its budget at both corners also fails the clock check.

Correlation
-----------

One routed database, built here with the release 1.0 flow, timed flat three
ways: on the flow's extraction as it was, on
the sign-off run's parasitics, and on the flow's extraction as it is now.
Clock arrivals are at SS with the constraints' 5% derates, late.

.. list-table::
   :header-rows: 1

   * - Pin
     - Flow as it was (ps)
     - Sign-off (ps)
     - Flow now (ps)
   * - ``u_group0`` clock pin
     - 184.7
     - 186.7
     - 186.7
   * - ``u_group1`` clock pin
     - 176.7
     - 177.5
     - 177.5
   * - ``u_group2`` clock pin
     - 173.4
     - 173.6
     - 173.6
   * - ``u_group3`` clock pin
     - 175.5
     - 179.2
     - 179.2
   * - ``u_group0`` register ``collision``
     - 338.6
     - 340.0
     - 340.0
   * - ``u_group3`` register ``collision``
     - 329.6
     - 332.6
     - 332.6
   * - Top register ``rst_q``
     - 326.4
     - 322.3
     - 322.3
   * - Top register ``u_middle.mid_data[126]``
     - 332.1
     - 328.7
     - 328.7
   * - Top register ``u_middle.mid_data[937]``
     - 329.6
     - 325.8
     - 325.8

.. list-table::
   :header-rows: 1

   * - Flat clock check, nominal
     - Budget
     - Flow as it was
     - Sign-off and flow now
   * - Top registers from the partitions' mean, SS / FF
     - 10 / 20 ps
     - 6.4 / 10.4 ps
     - 10.6 / 13.1 ps
   * - Partition clock pin spread, SS / FF
     - 10 ps
     - 10.7 / 15.9 ps
     - 12.5 / 17.5 ps
   * - Slice skew, SS nominal / derated
     - 50 / 100 ps
     - 35.5 / 66.4 ps
     - 36.9 / 67.9 ps
   * - Latest insertion, SS derated
     - 595 ps
     - 343.7 ps
     - 344.5 ps

On the extraction as it is now, the clock check fails on this database, as
it must:

.. code-block:: text

   clock_check    top registers and macros from partition mean      10.6 budget   10 over
   clock_check: FAIL: slow corner: top registers and macros from partition mean 10.6 ps
   over the plan budget of 10 ps (key clock_top_offset)

``make budget-checks-bad`` shows both checks failing on a bad input with an
empty pending list: a spine driver held 15 ps slow for the clock check, and
the stream inputs moved earlier for the flat timing check (29.7 ps at FF),
so that their hold is left at 5 ps. On the run 17 build it gave:

.. code-block:: text

   clock_check: FAIL: slow corner: skew between partition clock pins 18.5 ps over the plan budget of 10 ps (key clock_pin_skew)
   clock_check: FAIL: fast corner: skew between partition clock pins 16.5 ps over the plan budget of 10 ps (key clock_pin_skew)
   flat_timing: FAIL: fast corner, func mode: stream input hold 5.0 ps under the plan floor of 10 ps (key flat_stream_hold)
   clock-check and flat-timing fail on a missed plan budget with no pending row, as they must

The figures of the flow as it was are those that runs 13 and 14 recorded, and
the sign-off figures are those of the clean rebuild of release 1.0, so this
database stands for both. Run 16 tunes the tree again on this extraction and
takes up the pin spread.

Not run
-------

The timing views were not compared arc by arc between the two extractions.
The setup and hold figures of sign-off itself did not change, because it
always extracted its own parasitics.
