Release 1.0: clean make signoff at cf6f447 on the corrected die-area bound
==========================================================================

The locked die-area bound of the macro now reads at most 139,897.1 um2, which
admits the outline frozen at RTL freeze (875.232 x 159.840 um =
139,897.08 um2). Commit cf6f447 takes that bound from the lock and drops the
pending row that listed the old one. We then ran
``make signoff SIGNOFF_ARGS=--release RUN=release_1_0b`` once, in the project's
own checkout at cf6f447, from a clean working tree and an empty ``build/``. The
one call rebuilt both levels from the RTL, ran the whole sign-off on the tile
and then on the macro on the release bars, with the lock and the record
compared, then the project's checks on the routed levels, the hand-off folder
and the array trial (82 minutes)::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every level signed off, every own check passed

Both levels are signed off. Against ``release_1_0`` the lock check now runs
(``PASS lock 3 of 3``) and the macro's goals pass (``5 of 5``). The record
check passed at both levels (17 and 18 items), so every recorded figure equals
the one in ``runs/signoff.csv``, and the figures of the project's checks below
equal those of ``release_1_0`` digit for digit.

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

The hand-off folder names the commit, the run and both verdicts::

    design mlse_top
    commit cf6f447f2a70ce80dd348ad036d41d0b7785338b
    run release_1_0b
    signoff mlse_tile SIGNOFF PASS mlse_tile: 28 passed; ... (release bars, signoff 1.6d)
    signoff mlse_top SIGNOFF PASS mlse_top: 30 passed; ... (release bars, signoff 1.6d)

The target's last line used to name a level twice when both its exit code and
its report failed it. It now names each level once. We saw it in a scratch
copy of 53943e9 on a copy of this run's ``build/``, with the tile's die-area
goal lowered to 6,000 um2 and
``make signoff SIGNOFF_ARGS="--only placement,goals,parasitics"``. Both levels
failed (the tile on that goal, the macro on goals whose figures the partial
run does not make), the project's checks and the array trial still ran, and
the call ended::

    make signoff: not signed off: mlse_tile mlse_top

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
   * - power at TT, workload, without glitch power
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
     - 139,897.08 um2 (goal at most 139,897.1)
   * - mutants caught, all and control; coverage
     - 30 of 30 and 16 of 20; 100% lines and branches
     - 29 of 30 and 16 of 20; 100% lines and branches
   * - array trial, worst slack through the views
     -
     - setup 212.6 ps at SS, hold 27.6 ps at FF, at a 168.48 um pitch

Two figures that the record does not hold moved against ``release_1_0``. Both
come from proofs that the command bounds in time, and this run took 82
minutes against 37, on a replaced machine:

- The tile's control draw caught 16 of 20 mutants, against 17 of 20. Mutant
  102 was proved to change no output and was replaced, and mutant 99 (the
  tail store's read enable held on at backward index 8) survived. Index 8 is
  the last step of a backward pass. The value it reads would serve a step
  that ``backward_step`` does not take, and the next pass loads the read
  register from the forward loop (``tail_hold``) before any use, so no output
  changes. By that reasoning no test can catch it, and the bars (70%) still
  pass. The mutant
  tables of ``release_1_0`` were not kept, so we cannot tell whether mutant 99
  was caught there or not drawn.
- The tile's rtl check left 48 of 20,475 compare points on random cycles,
  against 40.

Not checked
-----------

Each note below is printed by the sign-off command and bounds what a check
shows. Where something else covers it, the run is named.

- rtl, tile: 48 of 20,475 compare points between the RTL and the final netlist
  (``u_forward_acs.g_q[0][0]`` and 47 more) rest on 20,000 random cycles, not a
  proof. The project's own equivalence proof covers them on that netlist:
  ``make equiv-tile-final`` (commit 53943e9) on this run's
  ``build/tile/final.v`` ended ``Verdict: EQUIVALENT (exit 0)``, with registers
  free and ``scan_en`` at 0. It proves equality at the tile's outputs, not
  point by point.
- equiv and rtl, both levels: compared only with ``scan_en`` at 0, and the
  ``scan_out`` ports are not compared. The scan shift simulation
  (``SCAN SHIFT PASS: 65 chains, 107908 flops``) covers the chains.
- power, both levels: the activity comes from a run without cell delays, so
  glitch power is left out of 7.38 mW and 120.6 mW. Nothing covers it. At the
  macro each tile counts with the 7.382 mW of its own run.
- ir, both levels: static, with ideal supplies, at the tile over its nine M5
  supply pins and at the macro at the 420 VDD and 468 VSS points of the bump
  model. The chip's grid above the bumps is not included.
- slack, macro: the tiles are timed by their Liberty views, not flat. The
  flat timing check covers it (setup 60.8 ps at SS, hold 10.3 ps at FF) and
  the Liberty agreement bounds the views' error at 2.7 ps.
- crossings, both levels: ``scan_en`` and ``scan_in`` are taken as 0, so paths
  along the scan chains are not searched, and inputs timed against ``clk`` are
  taken as synchronous. The design has one clock.
- routing, macro: nets with a non-default rule (the clock trunk's double
  spacing) were held to the LEF's spacing, not to the rule's.
- drc: the deck ran on 36 of the tile's 75 windows and 282 of the macro's
  1,408, and 14,052 and 439,400 markers in rules that stock blocks also break
  were not judged.
- lvs: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. At the macro the tiles were traced
  to their pins and not inside.
- corners: one set of RC rules serves the slow and the fast corner.
- electrical: neither Liberty nor the SDC limits fanout.
- size, macro: cells inside the tiles are not counted by the top's size check.
  The macro's placed count (349,189) adds sixteen tiles to the top.
- bench, tile: the tile is tested through the top's bench, at each of its
  sixteen instances.
- The array trial routes no chip wire, so the channel under each instance is
  sized by track count only.
