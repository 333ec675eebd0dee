Release 1.1: clean make signoff at 88765b3 on the compact outline
=================================================================

Release 1.1 keeps the RTL and the tile of release 1.0 and moves the macro to a
compact outline: 1.08 um channels (a 49.680 um tile pitch), the built end
margins of 8.208 um and 8.424 um, a 10.80 um control strip and a 2.16 um north
margin, 810.432 x 155.520 um (126,038.4 um2). The specification derives each
dimension (Floorplan, Macro size and Strip height), ``compact_1`` judged the
floorplan at global routing, and ``signoff_4`` recorded the macro's new
figures.

We ran ``make signoff SIGNOFF_ARGS=--release RUN=release_1_1`` once, in the
project's own checkout at 88765b3, from a clean working tree and an empty
``build/``. The one call rebuilt both levels from the RTL, ran the whole
sign-off on the tile and then on the macro on the release bars, with the lock
and the record compared, then the project's checks on the routed levels, the
hand-off folder and the array trial (79 minutes)::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every level signed off, every own check passed

Both levels are signed off on the release bars. The record check passed at
both levels: the tile's 17 figures equal its 1.0 rows, and the macro's 18
equal the rows that ``signoff_4`` wrote. The macro is 126,038.4 um2, under the
130,000 um2 target of this release and the locked bound of 139,897.1 um2.

Every own check passed in the same call::

    SCAN SHIFT PASS: 65 chains, 107908 flops
    FLAT TIMING PASS: func at SS
    FLAT TIMING PASS: func at FF
    CLOCK PASS: FF
    LIBERTY PASS: macro view at FF in shift
    HANDOFF PASS: 19 files in build/array_trial/good/handoff, each in SHA256SUMS
    ARRAY TRIAL PASS: 5 stacked instances, views at SS, TT, FF, port budgets met
    handoff_folder: fails as it should
    array_trial: fails as it should
    array_trial_abutted: fails as it should

The floorplan check held the placed macro to the tile-corner grid, one pitch
and its end margins::

    channels: 15, 1.080 um wide
    tile pitch: 49.680 um
    end margins: 8.208 um west, 8.424 um east
    FLOORPLAN PASS

The array trial stacked five instances at the new pitch::

    array: 5 rows of mlse_top, 810.432 x 155.520 um, pitch 164.160 um, channel 8.640 um
    matched offsets: 1615 pins in 5 rows against the pin order, base 10.800 um, worst offset mismatch 0.000 um

The hand-off folder names the commit, the run and both verdicts::

    design mlse_top
    commit 88765b3dfc8057b0017e28befc4d01ffd5eebddf
    run release_1_1
    signoff mlse_tile SIGNOFF PASS mlse_tile: 28 passed; ... (release bars, signoff 1.6d)
    signoff mlse_top SIGNOFF PASS mlse_top: 30 passed; ... (release bars, signoff 1.6d)

Figures, 1.0 against 1.1
------------------------

The 1.0 column is ``release_1_0b`` (cf6f447). The tile is the same database in
both, and its sign-off figures are compared with the same record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - outline
     - 875.232 x 159.840 um, 139,897.08 um2
     - 810.432 x 155.520 um, 126,038.4 um2
   * - channel, strip
     - 5.400 um, 15.120 um
     - 1.080 um, 10.800 um
   * - macro setup slack, func, SS / TT / FF, tiles by their views
     - 150.0 / 292.7 / 364.8 ps
     - 153.3 / 281.6 / 350.5 ps
   * - macro hold slack, func and shift, SS / TT / FF
     - 28.9 / 16.3 / 8.9 ps
     - 34.6 / 19.2 / 11.5 ps
   * - flat timing of the routed macro, all paths, func
     - setup 60.8 ps at SS, hold 10.3 ps at FF
     - setup 60.8 ps at SS, hold 10.3 ps at FF
   * - worst chain hop between tiles, flat, hold at FF
     - 57.1 ps
     - 60.3 ps
   * - input stage to tile 0, flat, hold at FF
     - 28.2 ps
     - 36.0 ps
   * - clock insertion, latest register, SS / TT / FF
     - 440.3 / 334.3 / 274.8 ps
     - 430.6 / 326.0 / 267.4 ps
   * - macro skew, SS / TT / FF
     - 32.9 / 29.7 / 29.4 ps
     - 35.3 / 23.4 / 21.7 ps
   * - neighbour skew at the tile clock pins, SS / TT / FF
     - 2.8 / 2.7 / 2.5 ps
     - 5.1 / 4.2 / 3.6 ps
   * - port registers from the mean arrival
     - 19.6 ps
     - 14.3 ps
   * - static IR drop at the top, VDD / VSS (share 1.5%)
     - 1.12% / 1.28%
     - 1.40% / 0.72%
   * - bump model
     - 54 VDD and 51 VSS pads, grid from (25, 25) and (50, 50) um
     - 48 VDD and 48 VSS pads, grid from (17, 15) and (42, 40) um, every pad
       inside the outline
   * - SLVT share of the macro
     - 1.8% (6,240 of 349,189)
     - 1.8% (6,240 of 349,366)
   * - top cells, synthesized / placed
     - 1,165 / 3,045
     - 1,165 / 3,222
   * - power at TT, workload, without glitch power
     - 120.6 mW
     - 120.6 mW
   * - top's wire length
     - 99,923 um
     - 78,479 um
   * - DRC, windows drawn, judged markers
     - 282 of 1,408, none
     - 263 of 1,312, none
   * - Liberty view against flat timing, widest gap, both modes, SS / TT / FF
     - macro 2.7 ps, tile 1.6 ps
     - macro 2.7 ps, tile 1.7 ps
   * - array trial, pitch and worst slack through the views
     - 168.48 um, setup 212.6 ps at SS, hold 27.6 ps at FF
     - 164.16 um, setup 216.4 ps at SS, hold 16.6 ps at FF

Every other figure of the macro, and every figure of the tile, is the same in
both releases.

Not checked
-----------

The notes of the sign-off command are those of ``release_1_0b``, which lists
each with what covers it, with these figures for 1.1:

- rtl, tile: 48 of 20,475 compare points rest on 20,000 random cycles.
  ``make equiv-tile-final`` on this run's ``build/tile/final.v`` (the same file
  as in 1.0) proved it equal to the RTL at its outputs.
- ir, macro: static, with ideal supplies at the 384 VDD and 432 VSS points of
  the 1.1 bump model. VDD keeps 0.10% of the top's 1.5% share, and the mesh
  was not strengthened.
- power: the activity comes from a run without cell delays, so glitch power
  is left out.
- drc: the deck ran on 36 of the tile's 75 windows and 263 of the macro's
  1,312, and 14,052 and 397,124 markers in rules that stock blocks also break
  were not judged.
- lvs: ASAP7 has no LVS deck, so metal and vias were traced to the cells' and
  tiles' pins, and no device was extracted.
- Mutants: 30 of 30 and 16 of 20 at the tile, 29 of 30 and 16 of 20 at the
  macro, the same survivors as in ``release_1_0b``.
- The array trial routes no chip wire, so the channel under each instance is
  still sized by track count only.
- The 12.96 um fallback strip and channels narrower than 1.08 um were not
  tried.
