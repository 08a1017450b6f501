Partition IR drop
=================

The partition's first whole sign-off (run 03) failed its share of the static
drop, 1.0% per rail:

.. code-block:: text

   FAIL  ir   drop/VDD 1.43% (10.0 mV), drop/VSS 1.34% (9.4 mV), limit 1.0%
              worst at u_transposer.g_bank[3] (135.1, 43.0) um

The four staging banks draw 26.8 of the partition's 31.2 mW (the macros'
Liberty energy and the specification's 2 mW each, both estimates). Their supply
pins are M4 stripes, and the core's M5 straps, 5.4 um apart, crossed each
8.36 um bank only once or twice, so each bank's current funnelled through a
few vias. The feed was already every M6 supply pin of the partition. Each bank
now has M5 straps of its own every 1.08 um, joined to its M4 pins and to the
core's M6 straps (commit ``ee35d96``). The partition was then rebuilt from the
floorplan, and sign-off's power and IR checks were run alone on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop (worst rail)
     - 1.43%
     - 0.37% (2.59 mV)
   * - Power
     - 31.2 mW
     - 31.3 mW
   * - Setup WNS at SS (flow extraction)
     - +181.4 ps
     - +164.7 ps
   * - Hold WNS at FF (flow extraction)
     - +12.9 ps
     - +12.7 ps
   * - Router violations
     - 0
     - 0

Not run on this database at the time of the record: the whole sign-off.
