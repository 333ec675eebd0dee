Release run 1: clean make signoff at 84762c0
============================================

We ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 84762c0
with an empty ``build/``. It rebuilt both levels from the RTL, ran the whole
sign-off on the tile and then on the macro, and then the project's checks on
the routed levels. It took 45 minutes.

Both sign-off runs passed::

    SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check only wrote the figures, as it does under ``--record``. Flat
timing passed in both modes at SS and FF, and the clock check passed at every
corner (neighbour skew at the tile clock pins 2.5 to 2.8 ps). The Liberty
agreement check then failed on the tile's view at SS::

    setup: 10231 paths compared, widest gap -10.9 ps at gen_tile[5].u_tile/sample_out_data[67]
    fault: gen_tile[0].u_tile/sample_out_data[67] setup: view 738.0 ps, flat 748.9 ps
    LIBERTY FAIL: 60 faults, tile view at SS

The run stopped there, so the macro's views, TT and FF, and the hand-off
target were not reached.

Cause
-----

The check reads flat timing from sign-off's own parasitics, while the views
had been written from the router's extraction. On the same layout the two
differ: the router's extraction has no coupling capacitance and reads the
paths from the sample chain register to the east pins about 11 ps slower.
Earlier runs of the check had compared the views with flat timing on the
router's parasitics, where the gap was at most 1.7 ps, so they could not show
this.

Fix
---

The views and the hand-off now take their parasitics from an OpenROAD
extraction of the final DEF, with the platform's via resistances set on the
cut layers (``flow/extract.tcl``, commit b2644ac). On the tile that extraction
gives the same SPEF as sign-off's, byte for byte apart from the date. The
macro's placement reruns on the new tile views.

.. list-table::
   :header-rows: 1

   * - Widest gap, view against flat
     - Before (router's parasitics for the views)
     - After
   * - tile view, setup at SS
     - -10.9 ps
     - -1.6 ps
   * - tile view, hold at SS
     - 9.6 ps
     - 1.2 ps
   * - macro view, setup at SS, TT, FF
     - not reached
     - -2.4, -2.7, -2.4 ps
   * - macro view, hold at SS, TT, FF
     - not reached
     - 2.0, 2.0, 2.1 ps

The "after" figures come from ``make checks-routed FLAT_SOURCE=flow`` on the
rebuilt levels, whose flow parasitics are now the OpenROAD extraction. The
second release run repeats the whole sequence on b2644ac.
