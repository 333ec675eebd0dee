Macro, first whole sign-off run
===============================

The whole sign-off run was made on the routed macro of ``top_route_2``, with
the tile as signed off in ``tile_route_2``, in 25 minutes at 8 jobs. Every
check that judges the design passed. The run fails on its record alone::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mlse_top: run once with --record, and commit it
    SIGNOFF FAIL mlse_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check compares a run with the figures that an earlier run wrote
into ``runs/signoff.csv``, and the file holds only the tile's rows so far.
The tile's first run failed the same item for the same reason. The fix is a
run with ``--record`` on the same layout, whose rows are then committed, and
then the whole run again. No layout change is asked for.

Figures
-------

===============================  ==========  ==========  ==========
Timing (tiles by their views)    SS          TT          FF
===============================  ==========  ==========  ==========
setup slack, func                +94.7 ps    +248.5 ps   +331.7 ps
hold slack, func                 +32.5 ps    +17.7 ps    +10.4 ps
setup slack, shift               +8,652 ps   +8,909 ps   +9,040 ps
hold slack, shift                +32.5 ps    +17.7 ps    +10.4 ps
mean register arrival            424.4 ps    319.0 ps    257.9 ps
===============================  ==========  ==========  ==========

=================================  ===========================================
Figure                             Value
=================================  ===========================================
clock skew, port skew              23.6 ps, 15.5 ps
clock slew at TT                   22.9 ps
throughput, latency, spread        768 symbols per 56 cycles, 140 cycles, 0
line and branch coverage           100%, 100%
mutants caught                     96.7% in all, 80% in control
power at TT on the workload        120.6 mW, of which 118.1 mW in the tiles
IR drop at TT, against 1.5%        VDD 1.15% (8.02 mV), VSS 1.28% (8.97 mV)
top's own cells                    1,165 synthesized, 3,405 placed
cells over both levels             297,130, buffers and ties aside
router violations, DRC             0, 0 judged
=================================  ===========================================

Both IR maxima lie in tiles (tile 6 for VDD, tile 0 for VSS), each tile
drawing the 7.38 mW of its own run. With the tile's own 0.19% the drop adds to
about 1.47% of the 2% per rail. The power of 120.6 mW over 0.140 mm2 is about
0.86 W/mm2.

The mutant survivors are the five of the top-level draw described in
``mutants``.

Not checked
-----------

- DRC ran on 282 of the die's 1,408 windows. Its 440,720 markers lie in the 13
  rules that stock blocks break too, and are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has no
  LVS deck, and did not look inside the tiles.
- Slack is timed with the tiles by their views. Flat timing of the same
  layout is in ``top_route_2``.
- Survivors were not tried for differences that no output uses, because the
  design is too large for that proof.
