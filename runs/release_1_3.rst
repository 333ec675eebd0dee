Release 1.3: the LLR scale as an ECO on release 1.2
===================================================

Release 1.3 is commit e485a7e. One call of ``make signoff
SIGNOFF_ARGS=--release RUN=release_1_3`` in the project's own checkout, from
an empty ``build/``, built release 1.2 at both levels from its sources, then
the tile ECO on the routed 1.2 tile and the macro ECO on the routed 1.2 macro,
and ran the whole sign-off on all four configurations on the release bars. It
started at 03:39 and ended at 05:20 (1 h 41 min on 15 cores)::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlse_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make eco-levels: both ECO levels signed off, every own check passed
    make signoff: every level signed off, every own check passed

In the same call every own check passed on both releases (pins, floorplan,
four-state reset, scan shift through every chain, utilization, SLVT share,
flat timing at SS and FF in both modes, clock insertion and skew, Liberty
agreement), the project's own equivalence proof of the ECO'd tile's final
netlist against the patched RTL ended ``EQUIVALENT (exit 0)``, both hand-off
folders were built, and the array trial with its routed column passed on
each. The record check compared both ECO configurations with the rows that
``tile_eco_1`` and ``top_eco_1`` wrote, and the 1.2 levels with theirs. The
1.3 hand-off's ``MANIFEST`` names release 1.3, the ECO, commit e485a7e, this
run and the four verdicts. ``mlse_tile_eco_routed.png`` is drawn from the
ECO'd tile's final DEF of this run.

1.2 and 1.3 side by side
------------------------

Both columns are from this run. Flat timing, clock and Liberty figures are
the project's own checks on sign-off's netlists and parasitics, in
functional mode. Flat timing at TT is not part of ``make signoff``; it was run
for both releases in ``top_eco_1`` (+192.0 ps setup, +17.2 ps hold, both).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - tile setup slack, SS / TT / FF
     - +45.6 / +101.9 / +132.8 ps
     - +45.5 / +102.5 / +133.1 ps
   * - tile hold slack, SS / TT / FF
     - +21.7 / +17.1 / +9.7 ps
     - +21.8 / +17.1 / +9.7 ps
   * - macro setup slack by views, SS / TT / FF
     - +81.6 / +197.9 / +259.1 ps
     - +81.6 / +197.9 / +259.1 ps
   * - macro hold slack by views, SS / TT / FF
     - +34.3 / +19.2 / +11.5 ps
     - +34.3 / +19.2 / +11.5 ps
   * - flat, all paths, setup / hold at SS
     - +40.9 / +27.5 ps
     - +40.2 / +27.8 ps
   * - flat, all paths, setup / hold at FF
     - +244.9 / +9.8 ps
     - +247.6 / +9.8 ps
   * - flat, macro inputs / outputs, setup at SS
     - +239.3 / +105.5 ps
     - +239.4 / +116.4 ps
   * - reversal write class, routed tile at SS (router extraction)
     - +149.7 ps (``reversal_trial``)
     - +31.1 ps
   * - forward step, tail / ACS half (router extraction)
     - +32.7 / +48.6 ps
     - +32.7 / +39.8 ps
   * - worst chain hop, flat hold at FF
     - +42.1 ps (LLR hop, tile 7 to 8)
     - +42.1 ps (the same hop)
   * - input stage to tile 0 / tile 15 to output stage, flat hold at FF
     - +29.6 / +64.9 ps
     - +29.5 / +65.0 ps
   * - clock insertion, SS / TT / FF
     - 418.6 / 317.3 / 260.5 ps
     - 418.7 / 317.4 / 260.5 ps
   * - macro skew, SS / TT / FF
     - 23.4 / 20.0 / 21.0 ps
     - 22.3 / 18.7 / 21.1 ps
   * - neighbour skew at the tile clock pins, SS / TT / FF
     - 5.7 / 4.5 / 3.9 ps
     - 5.7 / 4.5 / 3.9 ps
   * - static IR drop at TT, macro VDD / VSS
     - 0.98% / 0.79%
     - 1.00% / 0.80%
   * - static IR drop at TT, tile
     - 0.23%
     - 0.21%
   * - power at TT, macro
     - 135.0 mW
     - 137.8 mW
   * - of which clock / sequential / combinational / leakage
     - 19.7 / 50.6 / 64.7 / 0.7 mW
     - 19.8 / 50.9 / 67.1 / 0.8 mW
   * - energy per symbol
     - 9.84 pJ
     - 10.04 pJ
   * - power at TT, tile
     - 8.27 mW
     - 8.44 mW
   * - SLVT share, tile / macro
     - 4.0% / 3.9%
     - 5.4% / 5.3%
   * - cells, tile synthesized / placed
     - 18,808 / 21,922
     - 19,169 / 22,307
   * - cells, macro placed
     - 354,196
     - 360,356
   * - scan chains of a tile, flops
     - 1,709 / 1,696 / 1,682 / 1,628
     - 1,711 / 1,704 / 1,682 / 1,628
   * - scan flops in the macro (65 chains)
     - 107,908
     - 108,068
   * - Liberty views against flat timing, widest gap
     - tile 1.8 ps, macro 1.9 ps
     - tile 1.8 ps, macro 1.9 ps
   * - DRC at the macro, judged markers on 263 of 1,312 windows
     - none (596,025 in stock rules)
     - none (597,292 in stock rules)
   * - array trial, worst slack through the views
     - +105.1 ps setup SS, +29.0 ps hold FF
     - +106.2 ps setup SS, +29.0 ps hold FF
   * - mutants, tile / macro (all, control)
     - 30 of 30, 17 of 20 / 29 of 30, 16 of 20
     - 30 of 30, 17 of 20 / 28 of 30, 16 of 20

The scaler costs the reversal writes 118.6 ps, and the tile's worst path is
still the forward step's tail half. The ACS half lost 8.8 ps though none of
its cells changed; the router moved wires near it when it routed the ECO's
nets. The flat output paths of the macro gained 10.9 ps. Both were traced
after this release, in ``timing_shifts_1_3``. Power rose by 0.17 mW a tile, most of it in
the scaler's combinational logic, and the macro's VDD drop by 0.02 points.

The ECO's own figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile ECO
     - Bound
     - Macro ECO
   * - cells added
     - 385
     - 430
     - 0
   * - cells removed
     - 0
     - 0
     - 0
   * - cells resized
     - 40
     - 40
     - 0
   * - cells moved
     - 21
     - 40
     - 0
   * - nets rerouted
     - 900
     - 1,100
     - 0

The tile ECO cut the twelve LLR bits at their saturation gates, added the
scale logic (10 flops, 301 gates and inverters) and resized the 40 buffers
and inverters of the LLR fanout trees to SLVT, as ``tile_eco_1`` describes.
The frozen check of the tile passed with the ten new clock sinks and the 21
moved tree cells under ``except``, and the macro's with nothing under it.

What was not run or not met
---------------------------

* The macro's mutant draw leaves survivor 18, one bit of the scaler's table
  in tile 3 (``scaled`` bit 3 of the entry for -14). That bit is 0 at every
  code, so the mutant changes no output. The sign-off command did not try a
  proof, because the macro is too large for it. The bench run
  ``scale_values``, which has every tile deliver every LLR value at every
  code, was written after this run (commit 8dd9c00, records in
  ``runs/mutants.rst`` and ``runs/bench_cases.rst``). It does not catch
  survivor 18, and it was taken out again because it made CI's bench builds
  several times slower, so the bench is the one of this run. A scaler table
  fault that changes an output in one tile only, which that run caught,
  is not caught by the bench.
* Flat timing at TT and the path classes of the 1.2 tile are not part of
  ``make signoff`` and were taken from ``top_eco_1`` and ``reversal_trial``.
* DRC is judged on the windows that sign-off draws, LVS traces metal to pins
  only, and IR is static with ideal supplies, as in release 1.2.
