Release 1.0: clean make signoff with the release bars at 8caa8b4
================================================================

We ran ``make signoff SIGNOFF_ARGS=--release RUN=release_1_0`` once, in a
fresh clone of 8caa8b4 with an empty ``build/``. The one call rebuilt both
levels from the RTL, ran the whole sign-off on the tile and then on the macro
on the release bars, with the record compared, then the project's checks on
the routed levels, the hand-off folder and the array trial (37 minutes)::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: not signed off: mlse_top mlse_top

The tile is signed off. The macro fails one item, as in ``signoff_3``::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 1.399e+05 (at most 1.399e+05)
    PASS  record       18 of 18 items passed, 0 s

The frozen outline, 875.232 x 159.840 um, is 139,897.08 um2, and the locked
bound is 139,897 um2. The item stands in ``signoff/pending``, but the release
bars admit no open item, so the verdict is FAIL rather than OPEN. Every other
check of the macro passed. The record check passed at both levels (17 and 18
items), and every figure of both sign-off reports equals the one of
``signoff_3``, so two builds of the flow on this machine agree exactly.

Every own check passed in the same call::

    SCAN SHIFT PASS: 65 chains, 107908 flops
    FLAT TIMING PASS: shift at FF
    CLOCK PASS: FF
    LIBERTY PASS: macro view at FF in shift
    HANDOFF PASS: 19 files in build/array_trial/good/handoff, each in SHA256SUMS
    ARRAY TRIAL PASS: 5 stacked instances, views at SS, TT, FF, port budgets met
    handoff_folder: fails as it should
    array_trial: fails as it should
    array_trial_abutted: fails as it should

The hand-off folder names the commit, the run and both verdicts::

    design mlse_top
    commit 8caa8b42c55f3197aee20b3f07f55449140acc86
    run release_1_0
    signoff mlse_tile SIGNOFF PASS mlse_tile: 27 passed; ... (release bars, signoff 1.6d)
    signoff mlse_top SIGNOFF FAIL mlse_top: 28 passed; failed: goals (die_area_um2); ... (release bars, signoff 1.6d)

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
     - 57.1 ps between tiles, 28.2 ps input stage to tile 0
   * - clock insertion, earliest and latest register, SS / TT / FF
     -
     - 407.4 to 440.3 / 304.7 to 334.3 / 245.3 to 274.8 ps
   * - clock skew over the macro, SS / TT / FF
     - 28.9 ps at SS (sign-off)
     - 32.9 / 29.7 / 29.4 ps
   * - neighbour skew at the tile clock pins, SS / TT / FF
     -
     - 2.8 / 2.7 / 2.5 ps
   * - Liberty view against flat timing, widest gap, both modes, SS / TT / FF
     - setup 1.6 ps, hold 1.2 ps
     - setup 2.7 ps, hold 2.1 ps
   * - power at TT, workload
     - 7.38 mW
     - 120.6 mW (118.1 in the tiles)
   * - static IR drop
     - 0.19%
     - 1.28%
   * - SLVT share
     - 1.8%
     - 1.8%
   * - cells, synthesized / placed
     - 18,503 / 21,634
     - 1,165 / 3,045 own; 297,213 / 349,189 with 16 tiles
   * - die area
     - 6,928.4 um2 (goal at most 6,928.5)
     - 139,897.08 um2 (goal at most 139,897, failed)
   * - mutants killed, all and control; coverage
     - 30 of 30 and 17 of 20; 100% lines and branches
     - 29 of 30 and 16 of 20; 100% lines and branches
   * - array trial, worst slack through the views
     -
     - setup 212.6 ps at SS, hold 27.6 ps at FF, at a 168.48 um pitch

Not checked
-----------

- DRC ran on the windows that the command draws (36 of 75 at the tile, 282 of
  1,408 at the macro) and judges only rules that stock blocks do not break.
- ASAP7 has no LVS deck, so lvs traced metal and vias to the cells' pins and
  extracted no device.
- The lock check had nothing to compare in a clone outside the project's
  home. ``signoff lock`` passes in the project itself.
- The array trial routes no chip wire, so the channel under each instance is
  sized by track count only.
