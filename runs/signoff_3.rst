Sign-off run 3: clean make signoff at 72d42b0, record compared
===============================================================

We ran ``make signoff SIGNOFF_ARGS=--release`` once, in a fresh clone of
72d42b0 with an empty ``build/``, on a machine that had never built the
design. The commit adds the outline goals on die area to the limits. The run
compared its figures with ``runs/signoff.csv`` (no ``--record``) and took
38 minutes::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels (17 and 18 items), and every figure
equals the one recorded from ``release_2`` on the previous machine, so the
flow rebuilt the same layouts at eight threads. The lock check had nothing to
compare in a clone outside the project's home, and ``signoff lock`` passes
in the project itself.

The macro failed one item, its new die-area goal::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 1.399e+05 (at most 1.399e+05)

The outline fixed at RTL freeze is 875.232 x 159.840 um, which is
139,897.08 um2, and the locked bound is 139,897 um2. The bound was written for
that outline and rounds its area down by 0.08 um2. We keep the outline, since
it is fixed with the RTL and every derivation of the floorplan rests on it,
and list the item in ``signoff/pending`` until the bound is corrected. Every
other check of the macro passed, on the release bars.

Because the failed top run stopped ``make signoff``, the own checks and the
hand-off ran in a second call in the same build (``make views-top
checks-routed checks handoff``, 4 minutes), after the hand-off commits
(3faaecc). Every own check passed. The target has since been changed to build
the hand-off and run the checks whatever a level's verdict, and to fail at its
end, so that one call shows every miss.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Macro
   * - setup slack, func, SS / TT / FF
     - 64.3 / 133.4 / 160.7 ps
     - 150.0 / 292.7 / 364.8 ps (tiles by their views)
   * - hold slack, func and shift, SS / TT / FF
     - 21.9 / 17.7 / 10.3 ps
     - 28.9 / 16.3 / 8.9 ps
   * - flat timing of the routed macro, all paths, func
     -
     - setup 60.8 ps at SS, hold 10.3 ps at FF
   * - worst chain hop, flat, hold at FF
     -
     - 57.1 ps between tiles (LLR, tile 7 to 8), 28.2 ps input stage to tile 0
   * - clock insertion, earliest and latest register, SS / TT / FF
     -
     - 407.4 to 440.3 / 304.7 to 334.3 / 245.3 to 274.8 ps
   * - clock skew over the macro's 107,908 registers, SS / TT / FF
     - 28.9 ps at SS (sign-off)
     - 32.9 / 29.7 / 29.4 ps
   * - neighbour skew at the tile clock pins, SS / TT / FF
     -
     - 2.8 / 2.7 / 2.5 ps
   * - Liberty view against flat timing, widest gap at SS
     - setup 1.6 ps, hold 1.2 ps (10,231 paths)
     - setup 2.4 ps, hold 2.0 ps (325 paths)
   * - power at TT, workload
     - 7.38 mW
     - 120.6 mW (118.1 in the tiles)
   * - static IR drop
     - 0.19%
     - 1.28%
   * - SLVT share
     - 1.8%
     - 1.8% (6,240 of 349,189)
   * - cells, synthesized / placed
     - 18,503 / 21,634
     - 1,165 / 3,045 own; 297,213 / 349,189 with 16 tiles
   * - scan chains traced
     - 4 chains, 6,715 flops
     - 65 chains, 107,908 flops
   * - die area
     - 6,928.4 um2 (goal at most 6,928.5)
     - 139,897.08 um2 (goal at most 139,897, failed)

The clock skew of ``release_2`` was written as 32.8 / 26.6 / 22.2 ps. Those
are the tiles' row at SS and the top's own rows at TT and FF of the clock
check's table. The macro's row, which the specification's skew limit is
about, reads 32.9 / 29.7 / 29.4 ps in both runs.

Not checked
-----------

- DRC ran on the windows that the command draws (36 of 75 at the tile, 282 of
  1,408 at the macro). It judges only rules that stock blocks do not break.
- ASAP7 has no LVS deck, so lvs traced metal and vias to the cells' pins and
  extracted no device.
- The Liberty agreement compares functional paths only. Scan pins and the
  shift mode are not compared.
