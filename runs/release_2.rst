Release run 2: clean make signoff at b2644ac
============================================

We ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of b2644ac
with an empty ``build/``. It rebuilt both levels from the RTL and ran the
whole sign-off on the tile and then on the macro (41 minutes)::

    SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass every check that judges the design. The record check only
wrote the figures, as it does under ``--record``; they are committed in
``runs/signoff.csv``. The own checks then stopped at the Liberty check of the
macro::

    LIBERTY FAIL: build/top/mlse_top_SS.lib is missing

No step of ``make signoff`` had built the macro's views. The target now builds
them ahead of the checks (commit after b2644ac), and we ran the remaining
steps in the same clone and build, ``make views-top checks-routed checks
handoff`` (2 minutes). Every check passed, and the hand-off folder holds 17
files with their manifest. The sign-off runs were not repeated after the
Makefile change, which touches no layout.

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
   * - flat timing, all paths, func
     - setup 60.8 ps at SS, hold 10.3 ps at FF
     -
   * - worst chain hop, flat, hold at FF
     - 57.1 ps between tiles, 28.2 ps input stage to tile 0
     -
   * - clock insertion, latest register, SS / TT / FF
     - 227.6 ps mean at SS (sign-off)
     - 440.3 / 334.3 / 274.8 ps
   * - clock skew over the macro, SS / TT / FF
     - 28.9 ps (sign-off)
     - 32.8 / 26.6 / 22.2 ps
   * - neighbour skew at the tile clock pins
     -
     - 2.8 / 2.7 / 2.5 ps
   * - Liberty view against flat timing, widest gap
     - setup 1.6 ps, hold 1.2 ps
     - setup 2.7 ps, hold 2.1 ps
   * - power at TT, workload
     - 7.38 mW
     - 120.6 mW (118.1 in the tiles)
   * - static IR drop
     - 0.19%
     - 1.28%
   * - SLVT share
     - 1.8% (390 of 21,634)
     - 1.8% (6,240 of 349,189, tiles included)
   * - cells, synthesized / placed
     - 18,503 / 21,634
     - 1,165 / 3,045 (297,130 over both levels)
   * - scan chains traced
     - 4 chains, 6,715 flops
     - 65 chains, 107,908 flops

The macro skew row above holds other rows of the clock check's table (the
tiles' row at SS and the top's own rows at TT and FF). The macro's row reads
32.9 / 29.7 / 29.4 ps, as given by ``signoff_3`` and ``release_1_0``.

DRC ran on the windows that the command draws (282 of 1,408 at the macro) and
judges only rules that stock blocks do not break. ASAP7 has no LVS deck, so
lvs traced the metal to every pin and extracted no device.
