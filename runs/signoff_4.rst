Sign-off 4: the 1.1 macro, figures recorded
===========================================

The macro's figures move with the compact outline, so we wrote its rows of
``runs/signoff.csv`` in a run of its own. At commit f35d19c, in a clone with
the layout of ``compact_1``, we ran ``make signoff-top
SIGNOFF_ARGS=--record``. The tile was not rebuilt: its database and sign-off
folder were copied from ``release_1_0b``, whose tile run had passed with its
record compared, and the tile's rows of ``runs/signoff.csv`` were left as they
were. ``release_1_1`` runs the tile again and compares it with those rows.

::

    SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The lock check was not applicable in a clone outside the project's home, and
the record check only wrote. Seven of the macro's rows changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - die area
     - 139,897 um2
     - 126,038 um2
   * - core area (the strip's rows)
     - 12,760.9 um2
     - 8,315.0 um2
   * - cell area of the top's own cells
     - 410.5 um2
     - 419.8 um2
   * - wire length
     - 99,923 um
     - 78,479 um
   * - setup slack, worst mode and corner, tiles by their views
     - 150.0 ps
     - 153.3 ps
   * - hold slack, worst mode and corner
     - 8.9 ps
     - 11.5 ps
   * - power at TT, workload
     - 120.57 mW
     - 120.63 mW

The bench figures, the synthesized cells, the period and the timed endpoints
are unchanged, as they should be with the same RTL and netlist of the top.
The project's checks ran on the same layout afterwards (``make
checks-routed``, ``make handoff``, ``make array-trial``, ``make
array-trial-bad``) and passed. Their figures are those of ``release_1_1``.
