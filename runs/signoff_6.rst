Sign-off 6: the 1.000 ns macro, figures recorded
================================================

The macro's period, slack and power move with the 1.000 ns grade, so we wrote
its rows of ``runs/signoff.csv`` in a run of its own, on the tile of
``signoff_5`` and the grid of ``mesh_1``. In the project's checkout we ran
``make top`` and then ``make signoff-top SIGNOFF_ARGS=--record``.

The first such run, with the grid as committed in a39f762, failed on DRC
alone::

    FAIL  drc          3 of 4 items passed, 1434 s
        fail rule/V6.S.1-2-3: 266 of 'Min. spacing between V6 : 45nm' at (106.60, 63.22) in mlse_top, ...

The markers were in the 1.08 um channels. The top's M6 grid still drew a
short strap across each channel, at the top's own M6 offsets, and where an
M7 strap crossed both that stub and the end of a tile's M6 strap the grid
generator placed two or three via arrays side by side, less than 45 nm
apart (at (106.584, 63.45), (106.741, 63.45) and (106.898, 63.45) um, for
example). The tiles' grid now has a halo of 0.54 um to the west and east,
which together cover each channel, so the top's M6 draws nothing there. A
short script over the DEF's via arrays found 156 such pairs in the failing
layout and none in the new one. The second run passed::

    PASS  ir           2 of 2 items passed
        drop/VDD 0.98386 % (at most 1.5), 6.89 mV at gen_tile[2].u_tile (131.94, 82.08)
        drop/VSS 0.78671 % (at most 1.5), 5.51 mV at gen_tile[9].u_tile (479.508, 82.08)
    PASS  drc          3 of 3 items passed, 1372 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in this run, on the macro bound of 126,038.4 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``signoff_4``)
     - 1.2 (this run)
   * - period
     - 1.111 ns
     - 1.000 ns
   * - setup slack, worst mode and corner, tiles by their views
     - +153.3 ps
     - +81.6 ps
   * - hold slack, worst mode and corner
     - +11.5 ps
     - +11.5 ps
   * - power at TT, workload
     - 120.6 mW
     - 135.0 mW (tiles 132.3 mW)
   * - static IR drop, VDD / VSS
     - 1.40% / 0.72%
     - 0.98% / 0.79%
   * - cell area of the top's own cells
     - 419.8 um2
     - 421.6 um2
   * - wire length
     - 78,479 um
     - 78,621 um

The bench figures, the synthesized cells, the die and core area and the timed
endpoints are unchanged.
